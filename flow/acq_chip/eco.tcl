source flow/common/session.tcl
source flow/common/place.tcl
source flow/acq_chip/settings.tcl

# ROUTED ECO
# The capture registers' hold cells go in at global route, from an estimate of mode A hold
# at the slow corner, and the clock tree stage's hold repair works from placement. Both
# estimates can read far from the extracted layout: in R21 the estimate for
# u_capture/pmt_data[44] read -1.255 ns, it took three dlygate4sd3_1 cells on top of six
# hold buffers, and sign-off found 1.93 ns (slow) and 1.43 ns (fast) of mode A hold left
# while its mode B setup at the slow corner missed by 0.079 ns. The shift hold repair left
# scan_in[4] to u_ring/ring_out 0.013 ns short at the fast corner.
#
# This stage measures the routed database, extracted, one mode and corner to a session:
# * a capture register short of the setup target in mode B at the slow corner loses capture
#   hold cells, one at a time, while its hold in both functional modes at both corners stays
#   above the hold target after the most that such a cell can delay;
# * an endpoint with less than 0.05 ns of hold in any mode and corner gets delay cells ahead
#   of its pin, for 0.10 ns, where its setup at the slow corner has room for them. This
#   stage's hold read up to 0.03 ns more than sign-off's (R21, ring_out: 0.014 against
#   -0.013 ns).
# * an endpoint short of setup at the slow corner, in any mode, whose path has a net longer
#   than 150 um from a cell weaker than sg13g2_buf_4 gets an sg13g2_buf_4 beside that driver
#   for all of the net's loads. In R38 u_tracker/_14006_, an o21ai_1, drove 381 um to
#   u_tracker/nco_freq[11] with a 1.31 ns slew, and mode A setup at slow missed by 0.061 ns.
# The new and the merged nets are then routed again, and nothing else moves.
set eco_dir [build_path eco]
set setup_target 0.15
set hold_target 0.10
set hold_fix_below 0.05
set hold_fix_to 0.10
set setup_fix_below 0.05
set long_net_um 150
set strong_drivers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set modes {mode_a mode_b shift}
set corners {slow fast}
# Per cell: the least it delays at the slow corner (what its removal gains in setup), and
# the most it delays at each corner (what its removal can cost in hold, or its insertion in
# setup). From the R21 sign-off paths: dlygate4sd3_1 0.63 to 0.76 ns at slow.
array set least_slow {sg13g2_dlygate4sd3_1 0.55 sg13g2_dlygate4sd2_1 0.25 sg13g2_dlygate4sd1_1 0.15}
array set most_slow {sg13g2_dlygate4sd3_1 0.90 sg13g2_dlygate4sd2_1 0.60 sg13g2_dlygate4sd1_1 0.50}
array set most_fast {sg13g2_dlygate4sd3_1 0.45 sg13g2_dlygate4sd2_1 0.30 sg13g2_dlygate4sd1_1 0.25}
# What an inserted cell delays at the fast corner, at least, for a hold miss
array set least_fast {sg13g2_dlygate4sd3_1 0.25 sg13g2_dlygate4sd2_1 0.15 sg13g2_dlygate4sd1_1 0.08}

proc read_corner_views {corner} {
  foreach lib $::liberty($corner) {
    read_liberty $lib
  }
}

if {[info exists ::env(ECO_SESSION)] && $::env(ECO_SESSION) eq "extract"} {
  # EXTRACTION
  # As in the final stage: one nominal extraction, scaled 12% each way.
  read_db [build_path route.odb]
  read_corner_views slow
  define_process_corner -ext_model_index 0 X
  foreach {corner factor} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
    write_spef $eco_dir/$corner.spef
  }
  exit
}

if {[info exists ::env(ECO_SESSION)]} {
  # MEASUREMENT
  # Each line: pin, max or min, slack. The capture registers' data pins on both sides, and
  # every endpoint within 0.3 ns of the hold target or 0.5 ns of the setup target.
  lassign [split $::env(ECO_SESSION) /] mode corner
  read_db [build_path route.odb]
  read_corner_views $corner
  set ::clock_tree_built 1
  set ::sdc_file constraints/acq_chip/$mode.sdc
  read_constraints
  set_propagated_clock [all_clocks]
  read_spef $eco_dir/$corner.spef
  if {[info exists ::env(ECO_PINS)]} {
    # Both sides of the listed pins only
    set out [open $eco_dir/${mode}_${corner}_pins.tsv w]
    set list [open $::env(ECO_PINS) r]
    while {[gets $list name] >= 0} {
      set pin [get_pins [string map {[ \\[ ] \\]} $name]]
      foreach side {max min} {
        set paths [find_timing_paths -to $pin -path_delay $side]
        if {[llength $paths] > 0} {
          puts $out [join [list $name $side [get_property [lindex $paths 0] slack]] \t]
        }
      }
    }
    close $list
    close $out
    exit
  }
  set out [open $eco_dir/${mode}_$corner.tsv w]
  foreach pin [get_pins u_capture/*/D] {
    foreach side {max min} {
      set paths [find_timing_paths -to $pin -path_delay $side]
      if {[llength $paths] > 0} {
        puts $out [join [list [get_full_name $pin] $side [get_property [lindex $paths 0] slack]] \t]
      }
    }
  }
  foreach {side limit} [list min [expr {$hold_target + 0.3}] max [expr {$setup_target + 0.5}]] {
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $limit] {
      set pin [get_property $path endpoint]
      puts $out [join [list [get_full_name $pin] $side [get_property $path slack]] \t]
    }
  }
  close $out

  # Each line: endpoint short of setup, the driver of the longest net on its path, the
  # net's span in um (the half perimeter of its cells' origins)
  set out [open $eco_dir/${mode}_${corner}_long.tsv w]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $setup_fix_below] {
    set longest ""
    set longest_um 0.0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
      if {$span > $longest_um} {
        set longest [get_full_name $pin]
        set longest_um $span
      }
    }
    if {$longest ne ""} {
      puts $out [join [list [get_full_name [get_property $path endpoint]] $longest \
        [format %.1f $longest_um] [get_property $path slack]] \t]
    }
  }
  close $out
  exit
}

# SESSIONS
file mkdir $eco_dir
foreach session [concat extract [lmap pair [lsort [concat {*}[lmap mode $modes {
    lmap corner $corners {list $mode $corner}}]]] {join $pair /}]] {
  exec env ECO_SESSION=$session openroad -no_init -threads $::env(THREADS) -exit [info script] \
    >@ stdout 2>@ stderr
}
foreach mode $modes {
  foreach corner $corners {
    set channel [open $eco_dir/${mode}_$corner.tsv r]
    while {[gets $channel line] >= 0} {
      lassign [split $line \t] pin side value
      set key [list $pin $mode $corner $side]
      if {![info exists slack($key)] || $value < $slack($key)} {
        set slack($key) $value
      }
    }
    close $channel
  }
}

# The endpoints short of hold anywhere, with their worst hold slack
set hold_pins {}
foreach key [array names slack] {
  lassign $key pin mode corner side
  if {$side eq "min" && $slack($key) < $hold_fix_below} {
    if {![dict exists $hold_pins $pin] || $slack($key) < [dict get $hold_pins $pin]} {
      dict set hold_pins $pin $slack($key)
    }
  }
}

# Their setup at the slow corner in every mode, in sessions of their own
if {[dict size $hold_pins] > 0} {
  set channel [open $eco_dir/hold_pins.txt w]
  puts $channel [join [lsort [dict keys $hold_pins]] \n]
  close $channel
  foreach mode $modes {
    exec env ECO_SESSION=$mode/slow ECO_PINS=$eco_dir/hold_pins.txt openroad -no_init \
      -threads $::env(THREADS) -exit [info script] >@ stdout 2>@ stderr
    set channel [open $eco_dir/${mode}_slow_pins.tsv r]
    while {[gets $channel line] >= 0} {
      lassign [split $line \t] pin side value
      if {$side eq "max"} {
        set pin_setup([list $pin $mode]) $value
      }
    }
    close $channel
  }
}

# Setup slack of a pin at the slow corner, the worst over the modes that time it
proc setup_at_slow {pin} {
  set worst ""
  foreach mode $::modes {
    set key [list $pin $mode]
    if {[info exists ::pin_setup($key)] && ($worst eq "" || $::pin_setup($key) < $worst)} {
      set worst $::pin_setup($key)
    }
  }
  if {$worst eq ""} {
    utl::error FLW 100 "$pin has no setup path at the slow corner."
  }
  return $worst
}

set ::clock_tree_built 1
open_stage [build_path route.odb]
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental

# A pin by its full name, whose brackets are no pattern
proc named_pin {name} {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    utl::error FLW 99 "No pin $name."
  }
  return $pin
}

# CAPTURE HOLD CELLS OUT
# The capture hold cells ahead of a data pin, nearest the pin first
proc capture_chain {pin_name} {
  set chain {}
  set iterm [sta::sta_to_db_pin [named_pin $pin_name]]
  while 1 {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
      break
    }
    set inst [$driver getInst]
    if {![string match *capture_hold* [$inst getName]]
        || ![string match sg13g2_dlygate4sd* [[$inst getMaster] getName]]} {
      break
    }
    lappend chain $inst
    set iterm [$inst findITerm A]
  }
  return $chain
}

set touched {}
set removed 0
foreach key [lsort [array names slack]] {
  lassign $key pin mode corner side
  if {$mode ne "mode_b" || $corner ne "slow" || $side ne "max" || ![string match u_capture/*/D $pin]
      || $slack($key) >= $setup_target} {
    continue
  }
  set setup $slack($key)
  set holds {}
  foreach hold_mode {mode_a mode_b} {
    foreach hold_corner $corners {
      set hold_key [list $pin $hold_mode $hold_corner min]
      if {![info exists slack($hold_key)]} {
        utl::error FLW 95 "$pin has no hold slack in $hold_mode at $hold_corner."
      }
      lappend holds $hold_corner $slack($hold_key)
    }
  }
  set taken {}
  foreach inst [capture_chain $pin] {
    if {$setup >= $setup_target} {
      break
    }
    set master [[$inst getMaster] getName]
    set fits 1
    set after {}
    foreach {hold_corner hold} $holds {
      set left [expr {$hold - [set most_${hold_corner}($master)]}]
      if {$left < $hold_target} {
        set fits 0
      }
      lappend after $hold_corner $left
    }
    if {!$fits} {
      break
    }
    set holds $after
    set setup [expr {$setup + $least_slow($master)}]
    lappend taken [$inst getName]
    # The cell's output net goes; its loads move to the input net, which is routed again.
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    odb::dbInst_destroy $inst
    dict unset touched [$out_net getName]
    odb::dbNet_destroy $out_net
    dict set touched [$in_net getName] 1
    incr removed
  }
  utl::info FLW 92 [format "%s: mode B setup %.3f ns at slow, %d capture hold cells out: %s" \
    $pin $slack($key) [llength $taken] [join $taken]]
}

# HOLD CELLS IN
set inserted {}
foreach pin [lsort [dict keys $hold_pins]] {
  set worst [dict get $hold_pins $pin]
  set missing [expr {$hold_fix_to - $worst}]
  set cells {}
  foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1} {
    while {$missing > 0.5 * $least_fast($cell)} {
      lappend cells $cell
      set missing [expr {$missing - $least_fast($cell)}]
    }
  }
  if {[llength $cells] == 0} {
    lappend cells sg13g2_dlygate4sd1_1
  }
  set cost 0.0
  foreach cell $cells {
    set cost [expr {$cost + $most_slow($cell)}]
  }
  set setup [setup_at_slow $pin]
  if {$setup - $cost < $setup_target} {
    utl::warn FLW 93 [format "%s: hold %.3f ns, but setup at slow %.3f ns has no room for %s" \
      $pin $worst $setup $cells]
    continue
  }
  set sta_pin [named_pin $pin]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $sta_pin]] getLocation] x y
  set load $sta_pin
  foreach cell $cells {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $load \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_hold]
    lappend inserted [get_full_name $buffer]
    set load [get_pins -of_objects $buffer -filter "direction==input"]
  }
  utl::info FLW 94 [format "%s: hold %.3f ns, setup at slow %.3f ns, %s in" $pin $worst $setup $cells]
}
utl::info FLW 96 "$removed capture hold cells out, [llength $inserted] hold cells in."

# SETUP BUFFERS
set drivers {}
foreach mode $modes {
  set channel [open $eco_dir/${mode}_slow_long.tsv r]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] endpoint driver span value
    if {[string match u_capture/*/D $endpoint]} {
      continue
    }
    dict set drivers $driver [list $span $endpoint $mode $value]
  }
  close $channel
}
set buffered 0
foreach driver [lsort [dict keys $drivers]] {
  lassign [dict get $drivers $driver] span endpoint mode value
  set sta_pin [named_pin $driver]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $sta_pin]]
  set master [[$inst getMaster] getName]
  if {$span < $long_net_um || $master in $strong_drivers} {
    utl::warn FLW 102 [format "%s: %s setup %.3f ns at slow, longest net %.1f um from %s (%s), not buffered" \
      $endpoint $mode $value $span $driver $master]
    continue
  }
  set net [[sta::sta_to_db_pin $sta_pin] getNet]
  set loads [get_pins -of_objects [get_nets -of_objects $sta_pin] -filter "direction==input"]
  lassign [$inst getLocation] x y
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_setup]
  lappend inserted [get_full_name $buffer]
  dict set touched [$net getName] 1
  incr buffered
  utl::info FLW 101 [format "%s: %s setup %.3f ns at slow, %.1f um net from %s (%s) buffered" \
    $endpoint $mode $value $span $driver $master]
}
utl::info FLW 103 "$buffered setup buffers in."

# ANTENNA DIODES
# A new cell's input takes the driver's wire, which can be long: in R21 the cell ahead of
# u_ring/ring_out reached an antenna ratio of 733 on Metal2 against 200. Each new cell gets
# a diode beside its input.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach name $inserted {
  set inst [$block findInst $name]
  set diode [odb::dbInst_create $block $diode_master eco_diode_[incr diodes]]
  lassign [$inst getLocation] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [[$inst findITerm A] getNet]
  lappend inserted [$diode getName]
}
global_connect

# PLACEMENT
# Only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $inserted} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize $legalize_reach
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTING
# The merged nets and the nets of the new cells lose their wires and are routed again.
foreach name $inserted {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 98 "Net $name of the ECO is gone."
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc [build_path reports/eco_drc.rpt] -droute_end_iter 64 -verbose 1
set violations [check_antennas -report_file [build_path reports/eco_antenna.rpt]]
if {$violations > 0} {
  utl::warn FLW 97 "$violations nets break the antenna rule after the ECO."
}

global_connect
check_power_nets
finish_stage eco
