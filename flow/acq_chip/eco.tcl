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
#   than 150 um from a standard cell weaker than sg13g2_buf_4 gets an sg13g2_buf_4 beside
#   that driver for all of the net's loads. In R38 u_tracker/_14006_, an o21ai_1, drove
#   381 um to u_tracker/nco_freq[11] with a 1.31 ns slew, and mode A setup at slow missed by
#   0.061 ns.
# * a standard cell's or a pad's core-side output over its capacitance or slew limit at the
#   slow corner gets an sg13g2_buf_4 beside it (beside the pin, for a pad) for all of the
#   net's loads. In R70 u_pad_adc_data_37/p2c drove 750 um to a capture hold cell that the
#   route stage had placed in the band, with a 1.219 ns slew against 1.2 at sign-off. In
#   R57 the route stage's repair buffer on u_capture/pmt_data[34] was legalized 1.2 mm
#   from the register, beyond the partition in its way, and the register's
#   sg13g2_sdfrbpq_1 drove 326.9 fF against 300 at sign-off, after the estimate had seen
#   the buffer beside the path.
# The new and the merged nets are then routed again, and nothing else moves. The result is
# extracted and measured again in every mode and corner, and each change is compared with
# the same paths before the ECO. A change that gains nothing or does harm is taken out, and
# a hold chain that costs setup loses cells from its driver's end. The stage then routes
# and measures once more.
set eco_dir [build_path eco]
set eco_script [info script]
set setup_target 0.15
set hold_target 0.10
set hold_fix_below 0.05
set hold_fix_to 0.10
set setup_fix_below 0.05
set worse_by 0.005
set long_net_um 150
set pad_slew_share 0.85
set antenna_rounds 6
set strong_drivers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode_cell sg13g2_antennanp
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

# The I/O library's default slew limit at the slow corner, which its core-side outputs
# take, from the Liberty file
proc pad_slew_limit {} {
  foreach lib $::liberty(slow) {
    if {[string match *sg13g2_io_* [file tail $lib]]} {
      set file [open $lib r]
      set text [read $file]
      close $file
      if {[regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> limit]} {
        return $limit
      }
    }
  }
  utl::error FLW 122 "No default_max_transition in the I/O library at the slow corner."
}

proc read_corner_views {corner} {
  foreach lib $::liberty($corner) {
    read_liberty $lib
  }
}

# A pin by its full name, whose brackets are no pattern
proc named_pin {name} {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    utl::error FLW 99 "No pin $name."
  }
  return $pin
}

# The worst slack of a list of paths, or an empty string
proc worst_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A session's database, extraction and results belong to a round: route for the stage's
# input, edit and final for its own results.
if {[info exists ::env(ECO_SESSION)]} {
  set round_dir $eco_dir/$::env(ECO_ROUND)
  set measure $::env(ECO_MEASURE)
}

if {[info exists ::env(ECO_SESSION)] && $::env(ECO_SESSION) eq "extract"} {
  # EXTRACTION
  # As in the final stage: one nominal extraction, scaled 12% each way.
  read_db $::env(ECO_DB)
  read_corner_views slow
  define_process_corner -ext_model_index 0 X
  foreach {corner factor} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
    write_spef $round_dir/$corner.spef
  }
  exit
}

if {[info exists ::env(ECO_SESSION)]} {
  # MEASUREMENT
  lassign [split $::env(ECO_SESSION) /] mode corner
  read_db $::env(ECO_DB)
  read_corner_views $corner
  set ::clock_tree_built 1
  set ::sdc_file [file dirname $::sdc_file]/$mode.sdc
  read_constraints
  set_propagated_clock [all_clocks]
  read_spef $round_dir/$corner.spef

  # Each line: to or through, pin, max or min, the worst slack of the paths
  if {"pins" in $measure} {
    set out [open $round_dir/${mode}_${corner}_pins.tsv w]
    set list [open $eco_dir/watched.txt r]
    while {[gets $list line] >= 0} {
      lassign [split $line \t] how name
      set pin [named_pin $name]
      foreach side {max min} {
        set slack [worst_slack [find_timing_paths -$how $pin -path_delay $side -sort_by_slack]]
        if {$slack ne ""} {
          puts $out [join [list $how $name $side $slack] \t]
        }
      }
    }
    close $list
    close $out
  }

  # Each line: pin, max or min, slack. The capture registers' data pins on both sides, and
  # every endpoint within 0.3 ns of the hold target or 0.5 ns of the setup target.
  if {"tables" in $measure} {
    set out [open $round_dir/${mode}_$corner.tsv w]
    foreach pin [get_pins u_capture/*/D] {
      foreach side {max min} {
        set slack [worst_slack [find_timing_paths -to $pin -path_delay $side -sort_by_slack]]
        if {$slack ne ""} {
          puts $out [join [list [get_full_name $pin] $side $slack] \t]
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

    # Each line: max or min, the worst slack, its endpoint
    set out [open $round_dir/${mode}_${corner}_worst.tsv w]
    foreach side {max min} {
      set worst ""
      foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
        if {$worst eq "" || [get_property $path slack] < [lindex $worst 0]} {
          set worst [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
      }
      if {$worst ne ""} {
        puts $out [join [concat $side $worst] \t]
      }
    }
    close $out
  }

  # Each line: pin, capacitance or slew, value, limit. A pad's board side is left out,
  # since the constraints hold it to the board's load and not to the cell's limit; its
  # core side is judged like any cell's, as sign-off judges it.
  if {"electrical" in $measure && $corner eq "slow"} {
    set out [open $round_dir/${mode}_${corner}_electrical.tsv w]
    foreach check {capacitance slew} {
      sta::redirect_string_begin
      report_check_types -max_$check -violators
      set text [sta::redirect_string_end]
      foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\(VIOLATED\)} $line \
                -> name limit value]} {
          continue
        }
        set pin [named_pin $name]
        if {[string first / $name] >= 0} {
          set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
          set net [[sta::sta_to_db_pin $pin] getNet]
          if {[string match PAD* [$master getType]]
              && ($net eq "NULL" || [llength [$net getBTerms]] > 0)} {
            continue
          }
        }
        puts $out [join [list $name $check $value $limit] \t]
      }
    }
    # A pad's core-side output over pad_slew_share of its limit counts as over it. In R70
    # sign-off read 1.219 ns at u_pad_adc_data_37/p2c, which drives 750 um, and this
    # stage 1.094 ns; the cause of the difference has not been traced.
    set limit [pad_slew_limit]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match PAD* [[$inst getMaster] getType]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getBTerms]] > 0} {
          continue
        }
        set name [$inst getName]/[[$iterm getMTerm] getName]
        set value [get_property [named_pin $name] slew_max]
        if {$value > $::pad_slew_share * $limit && $value <= $limit} {
          puts $out [join [list $name slew $value [expr {$::pad_slew_share * $limit}]] \t]
        }
      }
    }
    close $out
  }

  # Each line: endpoint short of setup, the driver of the longest net on its path, the
  # net's span in um (the half perimeter of its cells' origins)
  if {"long" in $measure} {
    set out [open $round_dir/${mode}_${corner}_long.tsv w]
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
  }
  exit
}

# SESSIONS
proc run_session {session round db measure} {
  exec env ECO_SESSION=$session ECO_ROUND=$round ECO_DB=$db ECO_MEASURE=$measure openroad \
    -no_init -threads $::env(THREADS) -exit $::eco_script >@ stdout 2>@ stderr
}

proc measure_sessions {round db measure} {
  foreach mode $::modes {
    foreach corner $::corners {
      run_session $mode/$corner $round $db $measure
    }
  }
}

proc measure_round {round db measure} {
  file mkdir $::eco_dir/$round
  run_session extract $round $db {}
  measure_sessions $round $db $measure
}

# Endpoint slacks as {pin mode corner side}, the worst of each
proc read_tables {round} {
  set slacks {}
  foreach mode $::modes {
    foreach corner $::corners {
      set channel [open $::eco_dir/$round/${mode}_$corner.tsv r]
      while {[gets $channel line] >= 0} {
        lassign [split $line \t] pin side value
        set key [list $pin $mode $corner $side]
        if {![dict exists $slacks $key] || $value < [dict get $slacks $key]} {
          dict set slacks $key $value
        }
      }
      close $channel
    }
  }
  return $slacks
}

# Watched pins' slacks as {how pin side mode corner}
proc read_watched {round} {
  set slacks {}
  foreach mode $::modes {
    foreach corner $::corners {
      set channel [open $::eco_dir/$round/${mode}_${corner}_pins.tsv r]
      while {[gets $channel line] >= 0} {
        lassign [split $line \t] how pin side value
        dict set slacks [list $how $pin $side $mode $corner] $value
      }
      close $channel
    }
  }
  return $slacks
}

# Worst slack and endpoint as {mode corner side}
proc read_worst {round} {
  set worst {}
  foreach mode $::modes {
    foreach corner $::corners {
      set channel [open $::eco_dir/$round/${mode}_${corner}_worst.tsv r]
      while {[gets $channel line] >= 0} {
        lassign [split $line \t] side value endpoint
        dict set worst [list $mode $corner $side] [list $value $endpoint]
      }
      close $channel
    }
  }
  return $worst
}

# Pins over a limit at the slow corner as {pin check} with value, mode and limit, the
# worst of the modes
proc read_electrical {round} {
  set pins {}
  foreach mode $::modes {
    set channel [open $::eco_dir/$round/${mode}_slow_electrical.tsv r]
    while {[gets $channel line] >= 0} {
      lassign [split $line \t] pin check value limit
      set key [list $pin $check]
      if {![dict exists $pins $key] || $value > [lindex [dict get $pins $key] 0]} {
        dict set pins $key [list $value $mode $limit]
      }
    }
    close $channel
  }
  return $pins
}

# MEASUREMENT OF THE ROUTE
file mkdir $eco_dir [build_path reports]
measure_round route [build_path route.odb] {tables long electrical}
set slack [read_tables route]

# The endpoints short of hold anywhere, with their worst hold slack. A port gets no cells.
set hold_pins {}
dict for {key value} $slack {
  lassign $key pin mode corner side
  if {$side eq "min" && $value < $hold_fix_below && [string first / $pin] < 0} {
    utl::warn FLW 116 [format "Port %s: hold %.3f ns in %s at %s, not fixed here." $pin $value \
      $mode $corner]
  } elseif {$side eq "min" && $value < $hold_fix_below} {
    if {![dict exists $hold_pins $pin] || $value < [dict get $hold_pins $pin]} {
      dict set hold_pins $pin $value
    }
  }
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

# The driver of a pin's net by its timing name, or an empty string for a port. The
# database escapes the brackets in flattened instance names, and the timer does not.
proc net_driver {pin_name} {
  set driver [get_pins -of_objects [get_nets -of_objects [named_pin $pin_name]] \
    -filter "direction==output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [get_full_name $driver]
}

# SETUP CANDIDATES
# The driver of each long net on a path short of setup, with the endpoint that found it
set drivers {}
foreach mode $modes {
  set channel [open $eco_dir/route/${mode}_slow_long.tsv r]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] endpoint driver span value
    if {[string match u_capture/*/D $endpoint]} {
      continue
    }
    dict set drivers $driver [list $span $endpoint $mode $value]
  }
  close $channel
}
set buffer_drivers {}
foreach driver [lsort [dict keys $drivers]] {
  lassign [dict get $drivers $driver] span endpoint mode value
  set master [[[sta::sta_to_db_pin [named_pin $driver]] getInst] getMaster]
  if {$span < $long_net_um || [$master getName] in $strong_drivers || [$master isBlock]} {
    utl::warn FLW 102 [format "%s: %s setup %.3f ns at slow, longest net %.1f um from %s (%s), not buffered" \
      $endpoint $mode $value $span $driver [$master getName]]
    continue
  }
  dict set buffer_drivers $driver [list $span $endpoint $mode $value [$master getName]]
}

# ELECTRICAL CANDIDATES
# A standard cell's or a pad's core-side output over its limit. A driver that gets a setup
# buffer anyway, a strong one, an input pin or a port is reported and left to sign-off.
set electrical_drivers {}
dict for {key record} [read_electrical route] {
  lassign $key pin check
  lassign $record value mode limit
  set fixable 0
  if {[string first / $pin] >= 0 && [get_property [named_pin $pin] direction] eq "output"} {
    set master [[sta::sta_to_db_inst [get_cells -of_objects [named_pin $pin]]] getMaster]
    set fixable [expr {![$master isBlock] && [$master getName] ni $strong_drivers
      && ![dict exists $buffer_drivers $pin]}]
  }
  if {!$fixable} {
    utl::warn FLW 117 "$pin: $check $value over $limit in $mode at slow, not buffered here."
    continue
  }
  dict set electrical_drivers $pin [list $check $value $limit $mode [$master getName]]
}

# WATCHED PINS
# Each endpoint that a change is for, and the driver of the net that the change splits.
# Their setup and hold are measured before and after the change.
set watched {}
foreach pin [dict keys $hold_pins] {
  dict set watched [list to $pin] 1
  set driver [net_driver $pin]
  if {$driver ne ""} {
    dict set watched [list through $driver] 1
  }
}
dict for {driver record} $buffer_drivers {
  dict set watched [list to [lindex $record 1]] 1
  dict set watched [list through $driver] 1
}
foreach driver [dict keys $electrical_drivers] {
  dict set watched [list through $driver] 1
}
dict for {key value} $slack {
  lassign $key pin mode corner side
  if {$mode eq "mode_b" && $corner eq "slow" && $side eq "max" && [string match u_capture/*/D $pin]
      && $value < $setup_target} {
    dict set watched [list to $pin] 1
  }
}
set channel [open $eco_dir/watched.txt w]
foreach item [lsort [dict keys $watched]] {
  puts $channel [join $item \t]
}
close $channel
set before {}
if {[dict size $watched] > 0} {
  measure_sessions route [build_path route.odb] pins
  set before [read_watched route]
}

# Setup slack of a pin at the slow corner, the worst over the modes that time it
proc setup_at_slow {pin} {
  set worst ""
  foreach mode $::modes {
    set key [list to $pin max $mode slow]
    if {[dict exists $::before $key] && ($worst eq "" || [dict get $::before $key] < $worst)} {
      set worst [dict get $::before $key]
    }
  }
  if {$worst eq ""} {
    utl::error FLW 100 "$pin has no setup path at the slow corner."
  }
  return $worst
}

proc remove_fillers {} {
  foreach inst [$::block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

remove_fillers
global_route -start_incremental

# A buffer or delay cell goes: its output net's pins move to its input net, which keeps its
# name. Returns the two nets' names.
proc remove_cell {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  set names [list [$in_net getName] [$out_net getName]]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  foreach bterm [$out_net getBTerms] {
    $bterm disconnect
    $bterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return $names
}

# A chain of cells ahead of a pin, the first nearest the pin. Returns their names.
proc insert_chain {pin_name cells name} {
  set sta_pin [named_pin $pin_name]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $sta_pin]] getLocation] x y
  set load $sta_pin
  set names {}
  foreach cell $cells {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $load \
      -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] -buffer_name $name]
    lappend names [get_full_name $buffer]
    set load [get_pins -of_objects $buffer -filter "direction==input"]
  }
  return $names
}

# Each change is a dict: kind (capture, hold or setup), endpoint, driver, cells (in order from
# the endpoint), masters (of cells taken out) and diodes (for each cell, those it brought).
set changes {}
set touched {}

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

set removed 0
foreach key [lsort [dict keys $slack]] {
  lassign $key pin mode corner side
  if {$mode ne "mode_b" || $corner ne "slow" || $side ne "max" || ![string match u_capture/*/D $pin]
      || [dict get $slack $key] >= $setup_target} {
    continue
  }
  set setup [dict get $slack $key]
  set holds {}
  foreach hold_mode {mode_a mode_b} {
    foreach hold_corner $corners {
      set hold_key [list $pin $hold_mode $hold_corner min]
      if {![dict exists $slack $hold_key]} {
        utl::error FLW 95 "$pin has no hold slack in $hold_mode at $hold_corner."
      }
      lappend holds $hold_corner [dict get $slack $hold_key]
    }
  }
  set taken {}
  set masters {}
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
    lappend masters $master
    lassign [remove_cell $inst] in_name out_name
    dict unset touched $out_name
    dict set touched $in_name 1
    incr removed
  }
  if {[llength $taken] > 0} {
    lappend changes [dict create kind capture endpoint $pin driver "" cells {} masters $masters \
      diodes {}]
  }
  utl::info FLW 92 [format "%s: mode B setup %.3f ns at slow, %d capture hold cells out: %s" \
    $pin [dict get $slack $key] [llength $taken] [join $taken]]
}

# HOLD CELLS IN
set hold_cells 0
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
  set driver [net_driver $pin]
  set names [insert_chain $pin $cells eco_hold]
  lappend changes [dict create kind hold endpoint $pin driver $driver cells $names masters {} \
    diodes {}]
  incr hold_cells [llength $names]
  utl::info FLW 94 [format "%s: hold %.3f ns, setup at slow %.3f ns, %s in" $pin $worst $setup $cells]
}
utl::info FLW 96 "$removed capture hold cells out, $hold_cells hold cells in."

# SETUP BUFFERS
set buffered 0
dict for {driver record} $buffer_drivers {
  lassign $record span endpoint mode value master
  set sta_pin [named_pin $driver]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $sta_pin]]
  set loads [get_pins -of_objects [get_nets -of_objects $sta_pin] -filter "direction==input"]
  lassign [$inst getLocation] x y
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_setup]
  lappend changes [dict create kind setup endpoint $endpoint driver $driver \
    cells [list [get_full_name $buffer]] masters {} diodes {}]
  incr buffered
  utl::info FLW 101 [format "%s: %s setup %.3f ns at slow, %.1f um net from %s (%s) buffered" \
    $endpoint $mode $value $span $driver $master]
}
utl::info FLW 103 "$buffered setup buffers in."

# DRIVE BUFFERS
set driven 0
dict for {driver record} $electrical_drivers {
  lassign $record check value limit mode master
  set sta_pin [named_pin $driver]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $sta_pin]]
  set loads [get_pins -of_objects [get_nets -of_objects $sta_pin] -filter "direction==input"]
  lassign [$inst getLocation] x y
  if {[string match PAD* [[$inst getMaster] getType]]} {
    # The point of the core nearest the pad's pin, inside the top row, so that the
    # buffer joins the capture strip's fence there and is legalized beside the pad
    lassign [[sta::sta_to_db_pin $sta_pin] getAvgXY] - x y
    set core [$::block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - round(10 * $dbu))}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - round(4 * $dbu))}]
  }
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_drive]
  lappend changes [dict create kind electrical endpoint "" driver $driver \
    cells [list [get_full_name $buffer]] masters {} diodes {}]
  incr driven
  utl::info FLW 119 [format "%s (%s): %s %s over %s in %s at slow, buffered" $driver $master \
    $check $value $limit $mode]
}
utl::info FLW 120 "$driven drive buffers in."

# ANTENNA DIODES
# A new cell's input takes the driver's wire, which can be long: in R21 the cell ahead of
# u_ring/ring_out reached an antenna ratio of 733 on Metal2 against 200. Each new cell gets
# a diode beside its input. A partition or SRAM input on a new net gets one beside its pin
# unless a diode moved there with it, as the route stage gives them, because the checks do
# not see the block's own wiring behind the pin.
set diode_master [[ord::get_db] findMaster $diode_cell]
set diode_count 0
proc place_diode {net x y} {
  set diode [odb::dbInst_create $::block $::diode_master eco_diode_[incr ::diode_count]]
  $diode setLocation [expr {int($x)}] [expr {int($y)}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  return [$diode getName]
}

proc has_diode {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $::diode_master} {
      return 1
    }
  }
  return 0
}

set inserted {}
set index 0
foreach change $changes {
  set diodes {}
  foreach name [dict get $change cells] {
    set inst [$block findInst $name]
    lappend inserted $name
    lassign [$inst getLocation] x y
    set beside [list [place_diode [[$inst findITerm A] getNet] $x $y]]
    set out_net [[$inst findITerm X] getNet]
    if {![has_diode $out_net]} {
      foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
          lassign [$iterm getAvgXY] found x y
          lappend beside [place_diode $out_net $x $y]
        }
      }
    }
    dict set diodes $name $beside
    lappend inserted {*}$beside
  }
  lset changes $index [dict replace $change diodes $diodes]
  incr index
}
global_connect

# PLACEMENT
# Only the named new cells move.
proc place_new {names} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $names} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize $::legalize_reach
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
place_new $inserted

# ROUTING
# The named nets lose their wires and are routed again with the others, which the
# incremental global route started before the edits.
proc route_again {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 98 "Net $name of the ECO is gone."
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc [build_path reports/eco_drc.rpt] -droute_end_iter 64 -verbose 1
}

# Signal nets of the named cells
proc cell_nets {names} {
  set nets {}
  foreach name $names {
    foreach iterm [[$::block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}

foreach name [cell_nets $inserted] {
  dict set touched $name 1
}
route_again [dict keys $touched]

# ANTENNA CHECK
# Each net that the ECO made or split is checked on its routed wires. A net that breaks the
# rule gets a diode beside every gate it drives and is routed again. In R46 a setup buffer's
# new net to u_tracker/nco_freq[12] reached a ratio of 370 on Metal3 against 200 with the
# only diode at the buffer's input. A net that the router moved without being asked is
# found by the full count and repaired alike.
proc antenna_failures {names} {
  set total [check_antennas -report_file [build_path reports/eco_antenna.rpt]]
  set failing {}
  foreach name $names {
    if {[$::block findNet $name] ne "NULL" && [ant::check_net_violation $name]} {
      lappend failing $name
    }
  }
  if {$total > [llength $failing]} {
    set failing {}
    foreach net [$::block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"
          && [ant::check_net_violation [$net getName]]} {
        lappend failing [$net getName]
      }
    }
  }
  return [lsort $failing]
}

# STRICTER READING
# The kit's rule lets a driver's diffusion raise a gate's cumulative limit from 200 to
# over 3,000 once any metal joins them, and the stricter antenna reading of the GDS does
# not, so a hold or repair cell far from its driver can pass here and fail there. Every
# gate on a net without a diode, over all nets and not only the ECO's, is held to the
# plain limit with a tenth to spare for the deck's larger areas, and gets a diode beside
# it where it is over. Returns {net pin} pairs.
set strict_ratio_limit 180
proc strict_antenna_pins {} {
  set report [build_path reports/eco_antenna_strict.rpt]
  check_antennas -verbose -report_file $report
  set channel [open $report r]
  set over [dict create]
  set net ""
  set pin ""
  set metal 0
  set ratio ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net: (.*\S)\s*$} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s+Layer: (\S+)} $line -> layer]} {
      set metal [string match *Metal* $layer]
    } elseif {[regexp {^\s+Cumulative area ratio:\s+(\S+)} $line -> ratio]} {
    } elseif {[string match {*(Cumulative area)*} $line]} {
      if {$ratio eq ""} {
        utl::error FLW 122 "Antenna report line without a ratio ahead of it: $line"
      }
      if {$metal && $ratio > $::strict_ratio_limit} {
        dict set over $net $pin 1
      }
      set ratio ""
    }
  }
  close $channel
  set pins {}
  dict for {name found} $over {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 120 "Antenna report names net $name, which is not in the design."
    }
    if {[has_diode $net]} {
      continue
    }
    set known [dict create]
    foreach iterm [$net getITerms] {
      dict set known [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm
    }
    foreach pin [dict keys $found] {
      if {![dict exists $known $pin]} {
        utl::error FLW 123 "Antenna report names pin $pin, which is not on net $name."
      }
      lappend pins [list $name $pin]
    }
  }
  return $pins
}

proc pin_location {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
  } else {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc protect_antennas {names} {
  set rounds 0
  while {1} {
    set failing [antenna_failures $names]
    set strict [strict_antenna_pins]
    if {[llength $failing] == 0 && [llength $strict] == 0} {
      break
    }
    if {$rounds == $::antenna_rounds} {
      utl::error FLW 97 "[llength $failing] nets break the antenna rule and [llength $strict]\
        gates the stricter reading after $rounds diode rounds of the ECO: [join $failing]\
        [join [lmap entry $strict {lindex $entry 1}]]"
    }
    incr rounds
    global_route -start_incremental
    remove_fillers
    set diodes {}
    foreach name $failing {
      set net [$::block findNet $name]
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || $master eq $::diode_master} {
          continue
        }
        lappend diodes [place_diode $net {*}[pin_location $iterm]]
      }
    }
    set strict_nets [dict create]
    foreach entry $strict {
      lassign $entry name pin
      if {$name in $failing} {
        continue
      }
      set net [$::block findNet $name]
      foreach iterm [$net getITerms] {
        if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" eq $pin} {
          lappend diodes [place_diode $net {*}[pin_location $iterm]]
        }
      }
      dict set strict_nets $name 1
    }
    utl::info FLW 107 "Antenna round $rounds: [llength $diodes] diodes on [llength $failing] nets\
      over the rule and [dict size $strict_nets] over the stricter reading:\
      [join [concat $failing [dict keys $strict_nets]]]"
    global_connect
    place_new $diodes
    route_again [lsort -unique [concat $failing [dict keys $strict_nets]]]
  }
  utl::info FLW 108 "No antenna violation, by the rule or the stricter reading, after $rounds\
    diode rounds of the ECO."
}
protect_antennas [dict keys $touched]

# TIMING OF THE EDITS
write_db $eco_dir/edit.odb
measure_round edit $eco_dir/edit.odb {tables pins electrical}
set after [read_watched edit]

# Slack of a watched pin, over the given modes and corners, before or after
proc watched_slack {values how pin side modes corners} {
  set worst ""
  foreach mode $modes {
    foreach corner $corners {
      set key [list $how $pin $side $mode $corner]
      if {[dict exists $values $key] && ($worst eq "" || [dict get $values $key] < $worst)} {
        set worst [dict get $values $key]
      }
    }
  }
  return $worst
}

# JUDGEMENT
# A setup buffer is judged by the worst setup through its driver at the slow corner, which
# covers every load of the split net. One of those endpoints can lose a little while the
# worst gains: on R49's route with mode A at 10.0 ns, the buffer on cfg_freq_load took the
# worst through it from -2.149 to -1.784 ns and its own endpoint nco_freq[28] from -1.398
# to -1.473. A hold chain is judged by the worst hold at its endpoint. Any other watched
# path that is more than 0.005 ns worse and short of the target, or that misses and did
# not, counts as harm. A drive buffer is kept unless a path through its driver misses
# that did not, since it mends a limit and not a path. Returns keep, undo or trim with a
# reason, and for trim the setup that is missing.
proc judge {change} {
  set endpoint [dict get $change endpoint]
  set driver [dict get $change driver]
  set kind [dict get $change kind]
  switch $kind {
    setup {
      set gain_item [list through $driver max]
      set gain_corners slow
    }
    hold {
      set gain_item [list to $endpoint min]
      set gain_corners $::corners
    }
    capture {
      set gain_item [list to $endpoint max]
      set gain_corners slow
    }
    electrical {
      set gain_item [list through $driver max]
      set gain_corners slow
    }
  }
  lassign $gain_item how pin side
  set was [watched_slack $::before $how $pin $side $::modes $gain_corners]
  set now [watched_slack $::after $how $pin $side $::modes $gain_corners]
  if {$was eq "" || $now eq ""} {
    utl::error FLW 109 "$pin has no $side path before or after the ECO."
  }
  set gain [format "%s %s %s %.3f ns before, %.3f after" $how $pin $side $was $now]
  if {$kind ni {capture electrical} && $now < $was + $::worse_by} {
    return [list undo $gain 0]
  }

  set items {}
  if {$endpoint ne ""} {
    lappend items [list to $endpoint]
  }
  if {$driver ne ""} {
    lappend items [list through $driver]
  }
  set harm {}
  set missing 0.0
  foreach item $items {
    lassign $item how pin
    foreach {side target} [list max $::setup_target min $::hold_target] {
      foreach mode $::modes {
        foreach corner $::corners {
          set was [watched_slack $::before $how $pin $side $mode $corner]
          set now [watched_slack $::after $how $pin $side $mode $corner]
          if {$was eq "" || $now eq ""} {
            continue
          }
          set new_miss [expr {$now < 0 && $was >= 0}]
          set judged [expr {$kind ne "electrical"
            && !($kind eq "setup" && $side eq "max" && $corner in $gain_corners)}]
          if {!$new_miss && !($judged && $now < $was - $::worse_by && $now < $target)} {
            continue
          }
          lappend harm [format "%s %s %s %s %s %.3f ns before, %.3f after" \
            $how $pin $side $mode $corner $was $now]
          if {$side eq "min" || $kind ne "hold"} {
            return [list undo [lindex $harm end] 0]
          }
          set missing [expr {max($missing, min($was, $target) - $now)}]
        }
      }
    }
  }
  if {[llength $harm] > 0} {
    return [list trim [lindex $harm 0] $missing]
  }
  return [list keep $gain 0]
}

set undone {}
set put_back {}
set merged {}
set kept 0
foreach change $changes {
  lassign [judge $change] verdict reason missing
  set kind [dict get $change kind]
  set endpoint [dict get $change endpoint]
  if {$endpoint eq ""} {
    set endpoint [dict get $change driver]
  }
  set cells [dict get $change cells]
  if {$verdict eq "keep"} {
    incr kept
    utl::info FLW 104 "$endpoint: $kind change [join $cells] kept, $reason."
    continue
  }
  if {$kind eq "capture"} {
    dict set put_back $endpoint [dict get $change masters]
    utl::info FLW 105 "$endpoint: capture hold cells [dict get $change masters] put back, $reason."
    continue
  }
  # A hold chain gives up cells from its driver's end until their least delay covers the
  # setup that is missing.
  set drop $cells
  if {$verdict eq "trim"} {
    set drop {}
    set gained 0.0
    foreach name [lreverse $cells] {
      if {$gained >= $missing} {
        break
      }
      lappend drop $name
      set gained [expr {$gained + $least_slow([[[$block findInst $name] getMaster] getName])}]
    }
  }
  foreach name $drop {
    lappend undone $name {*}[dict get $change diodes $name]
  }
  utl::info FLW 105 "$endpoint: $kind change, [llength $drop] of [llength $cells] cells out\
    ([join $drop]), $reason."
}

# UNDO
set final_round edit
if {[llength $undone] > 0 || [dict size $put_back] > 0} {
  global_route -start_incremental
  remove_fillers
  foreach name $undone {
    set inst [$block findInst $name]
    if {[$inst getMaster] eq $diode_master} {
      odb::dbInst_destroy $inst
      continue
    }
    lassign [remove_cell $inst] in_name out_name
    dict set merged $in_name 1
  }
  # A chain that loses several cells merges nets that a later removal destroys.
  set merged [dict filter $merged script {name value} {expr {[$block findNet $name] ne "NULL"}}]
  set restored {}
  dict for {pin masters} $put_back {
    lappend restored {*}[insert_chain $pin $masters capture_hold]
  }
  global_connect
  place_new $restored
  foreach name [cell_nets $restored] {
    dict set merged $name 1
  }
  route_again [lsort [dict keys $merged]]
  set checked {}
  foreach name [concat [dict keys $touched] [dict keys $merged]] {
    if {[$block findNet $name] ne "NULL"} {
      dict set checked $name 1
    }
  }
  protect_antennas [dict keys $checked]
  write_db $eco_dir/final.odb
  measure_round final $eco_dir/final.odb {tables electrical}
  set final_round final
}
utl::info FLW 113 "[llength $changes] ECO changes, $kept kept, [expr {[llength $changes] - $kept}]\
  undone or trimmed."

# TIMING BEFORE AND AFTER
# Each line of eco_timing.tsv: mode, corner, max or min, worst slack before and after, and
# the endpoint after. An endpoint that misses after the ECO and did not before is a new miss.
set worst_before [read_worst route]
set worst_after [read_worst $final_round]
set out [open [build_path reports/eco_timing.tsv] w]
foreach mode $modes {
  foreach corner $corners {
    foreach side {max min} {
      set key [list $mode $corner $side]
      if {![dict exists $worst_before $key] || ![dict exists $worst_after $key]} {
        utl::error FLW 115 "No $side path in $mode at $corner before or after the ECO."
      }
      lassign [dict get $worst_before $key] was
      lassign [dict get $worst_after $key] now endpoint
      puts $out [join [list $mode $corner $side $was $now $endpoint] \t]
      utl::info FLW 114 [format "%s %s %s: worst slack %.3f ns before the ECO, %.3f after (%s)" \
        $mode $corner $side $was $now $endpoint]
    }
  }
}
close $out
set final [read_tables $final_round]
set new_misses {}
dict for {key value} $final {
  if {$value < 0 && (![dict exists $slack $key] || [dict get $slack $key] >= 0)} {
    lappend new_misses [concat $key $value]
  }
}
if {[llength $new_misses] > 0} {
  utl::warn FLW 106 "[llength $new_misses] endpoints miss after the ECO and did not before:\
    [join [lsort $new_misses] {, }]"
}

# LIMITS AFTER THE ECO
set left [read_electrical $final_round]
dict for {key record} $left {
  lassign $key pin check
  lassign $record value mode limit
  utl::warn FLW 118 "$pin: $check $value over $limit in $mode at slow after the ECO."
}
utl::info FLW 121 "[dict size $left] pins over a capacitance or slew limit after the ECO."

global_connect
check_power_nets
finish_stage eco
