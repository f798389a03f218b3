source flow/common/session.tcl
source flow/common/place.tcl
source flow/acq_chip/settings.tcl
source flow/acq_chip/clock_balance.tcl

# Each step that moves clock loads may leave a buffer that drives nothing (a rebuild
# of release 1.0 left the sg13g2_buf_16 u_capture/wire2077, from the tree builder's net
# repair, with no load after the capture strips). Such cells come out after each step,
# and a session that leaves any cell output without a load stops.
proc clean_dead_cells {step} {
  set removed [remove_dead_buffers $step]
  utl::info FLW 112 "After $step: $removed dead cells removed."
  check_dead_outputs "the nets after $step"
}

# SETUP-CRITICAL NETS
# A fast-corner session sees setup at that corner only, so its hold repair can put a delay
# cell ahead of a register output that also starts a path near failing at the slow corner
# (a scan input that shares the net with the tracker's integrator, say). Nets driven by a
# pin within critical_slack of failing setup at the slow corner are written out before each
# fast session, which keeps its hold repair off them. A hold miss left there is mended
# ahead of its endpoint's pin by the routed ECO.
set critical_slack 1.4
proc write_critical_nets {file} {
  set names {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack >= $::critical_slack} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net getSigType] eq "SIGNAL"} {
        lappend names [$db_net getName]
      }
    }
  }
  set channel [open $file w]
  puts $channel [join [lsort -unique $names] \n]
  close $channel
  utl::info FLW 124 "[llength [lsort -unique $names]] nets within $::critical_slack ns of setup at\
    the slow corner written to $file."
}

proc hold_critical_nets {file state} {
  set channel [open $file r]
  set count 0
  foreach name [split [string trim [read $channel]] \n] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 125 "Setup-critical net $name is not in the design."
    }
    $net setDoNotTouch $state
    incr count
  }
  close $channel
  return $count
}

# Generated clocks take their latency from one corner only when one is loaded, so the
# tree is built with both and the timing repair runs in a session for each corner.
if {![info exists ::env(REPAIR_CORNER)]} {
  open_stage [build_path place.odb]
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers
  set_wire_rc -clock -layer $clock_estimate_layer

  # CLOCK TREE
  # The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8
  # sinks.
  # Left to choose, the tree builder puts sg13g2_buf_16 on every level, and their internal
  # power made the tree the largest share of the level's power. The levels between root
  # and leaves take sg13g2_buf_8, and each leaf cluster an sg13g2_buf_4. The root buffer is
  # an sg13g2_buf_8 too: as sg13g2_buf_16 it filled the upper levels of the ungated
  # core_clk register tree in R39 (33 cells), which runs at idle and cost 0.42 mW there.
  repair_clock_inverters
  clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_8 \
    -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers $clock_buffer_distance -repair_clock_nets -dont_use_dummy_load

  # The tree builder's latency balancing chained 109 delay buffers on the roots (4.8 ns
  # on div2 alone), which pushed mode B's insertion past 20 ns at the slow corner, and
  # -delay_buffer_derate 0 did not stop it. They are taken out again.
  set delay_buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *delaybuf_* [$inst getName]]} {
      lappend delay_buffers [$inst getName]
    }
  }
  if {[llength $delay_buffers] > 0} {
    remove_buffers {*}$delay_buffers
  }

  # The tree builder splits a net with macro and register sinks by cloning its driver.
  # On div2 the clone took the adc_clk_out pad away from the cell that carries the
  # generated clock, so every clone's loads go back to its original.
  set block [ord::get_db_block]
  foreach clone [$block getInsts] {
    if {![regexp {^clone_[0-9]+_(.*)$} [$clone getName] -> original_name]} {
      continue
    }
    set original [$block findInst $original_name]
    set clone_output [lindex [lmap iterm [$clone getITerms] {
      expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set original_net [[$original findITerm [[$clone_output getMTerm] getName]] getNet]
    set clone_net [$clone_output getNet]
    foreach load [$clone_net getITerms] {
      if {$load ne $clone_output} {
        $load disconnect
        $load connect $original_net
      }
    }
    odb::dbInst_destroy $clone
    odb::dbNet_destroy $clone_net
    utl::info FLW 70 "Clone of $original_name removed."
  }
  clean_dead_cells "the tree, delay buffer removal and clone merging"
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  legalize $legalize_reach

  # PARTITION TRUNKS
  # The root gates beside the clock unit drove the partitions' clock pins over 1.3 mm of
  # unbuffered wire, 1.3 ns at the slow corner. Each pin gets a trunk of strong buffers.
  foreach partition {u_channel0 u_channel1 u_channel2 u_channel3} {
    set index [string index $partition end]
    foreach {port gate} {core_clk core smp_clk smp} {
      set gate_output [get_pins u_clocks/u_gate_${gate}_ch$index/u_cell/GCLK]
      build_trunk [get_full_name [get_nets -of_objects $gate_output]] $partition/$port \
        sg13g2_buf_16 $trunk_step clk_trunk_${partition}_$port
    }
  }
  clean_dead_cells "the partition trunks"

  # CAPTURE STRIPS
  # The tree builder put the strips' branch points over the partitions, and legalizing
  # moved them up to 1.3 mm away, so capture registers hung on 750 um leaf wires with
  # 0.58 ns of slew. Each strip's registers below the capture gate and the ungated sample
  # root leave the tree for a buffer at their centre, fed by a trunk. The north trunk runs
  # up the channel between the north partitions.
  set core [ord::get_db_core]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    expr {double($value) / $dbu}}]
  lassign $core_box x_min y_min x_max y_max
  set block [ord::get_db_block]
  set channel_x [expr {([[[$block findInst u_channel0] getBBox] xMax] \
    + [[[$block findInst u_channel1] getBBox] xMin]) / 2.0 / $dbu}]
  set strips [list \
    west [list $x_min $y_min [expr {$x_min + $strip_reach}] $y_max] {} \
    north [list $x_min [expr {$y_max - $strip_reach}] $x_max $y_max] \
      [list [list $channel_x [expr {$y_max - 20.0}]]]]
  foreach {root_pin branch} {u_clocks/u_gate_smp_pmt/u_cell/GCLK gated u_clocks/u_smp_tmux/u_cell/X ungated} {
    set net [get_full_name [get_nets -of_objects [get_pins $root_pin]]]
    foreach {strip box waypoints} $strips {
      set moved [feed_box $net $box $trunk_step clk_strip_${strip}_$branch $waypoints]
      utl::info FLW 86 "Capture strip $strip, $branch branch: $moved registers."
    }
  }
  clean_dead_cells "the capture strips"

  legalize $legalize_reach

  # PORT BUDGETS AND MODE B
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_design -cap_margin 20 -slew_margin 10
  clean_dead_cells "the tree's design repair"
  legalize $legalize_reach
  write_db [build_path cts_tree.odb]
  write_critical_nets [build_path cts_critical_nets.txt]

  foreach corner {balance balance_shift shift_slow shift_fast slow fast} {
    exec env REPAIR_CORNER=$corner openroad -no_init -threads $::env(THREADS) -exit [info script] \
      >@ stdout 2>@ stderr
  }
} elseif {$::env(REPAIR_CORNER) eq "balance"} {
  # BALANCE
  # With the tree builder's delay buffers gone, the ungated branches reached their registers
  # up to 2.5 ns before the partitions' registers. Delay cells lift each early subtree into
  # a window that ends at its clock's latest register. It is judged with the slow corner
  # alone, since with both loaded the sample clock's latency mixes them. The ring clock
  # takes the core clock's window, since both carry scan_clk in shift.
  set ::clock_tree_built 1
  read_db [build_path cts_tree.odb]
  foreach lib $liberty(slow) {
    read_liberty $lib
  }
  set_dont_use $dont_use
  read_constraints
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers
  set_wire_rc -clock -layer $clock_estimate_layer
  set_propagated_clock [all_clocks]

  set balance_corner default

  # The host link's output and forwarded clock registers share one branch, and their
  # relative arrival sets the output timing, so the branch only moves as a whole.
  set balance_fixed {u_host/*}
  set partition_insertion [dict map {port insertion} [partition_clock_insertion \
    $partition_views/acq_channel_slow.lib {core_clk smp_clk}] {expr {1.05 * $insertion}}]
  set balance_roots {}
  foreach {mux width groups reference} {
    core 0.3 {} {}
    smp 0.55 {u_capture/* 0.3} {}
    ring 0.3 {} core
  } {
    set root [get_full_name [get_nets -of_objects [get_pins u_clocks/u_${mux}_tmux/u_cell/X]]]
    set root_of($mux) $root
    if {$reference ne ""} {
      set reference $root_of($reference)
    }
    lappend balance_roots [list $root ${mux}_clk $width $groups $reference]
  }
  balance_clock_trees $balance_roots 4
  balance_report $balance_roots
  clean_dead_cells "the clock balance"
  write_db [build_path cts_balance.odb]
} elseif {$::env(REPAIR_CORNER) eq "balance_shift"} {
  # SHIFT BALANCE
  # In shift both clock ports of a partition carry scan_clk, each through its own test
  # multiplexer and tree, and the partition's own timing counts them aligned. The scan
  # input of the earlier multiplexer takes buffers until the ports' mean offset is under
  # half a buffer. Only test mode selects that input, so the functional trees keep their
  # balance.
  set ::clock_tree_built 1
  read_db [build_path cts_balance.odb]
  foreach lib $liberty(slow) {
    read_liberty $lib
  }
  set_dont_use $dont_use
  set ::sdc_file constraints/acq_chip/shift.sdc
  read_constraints
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers
  set_wire_rc -clock -layer $clock_estimate_layer
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  proc port_offsets {} {
    estimate_parasitics -placement
    set ::balance_timing_stale 1
    set offsets {}
    foreach partition {u_channel0 u_channel1 u_channel2 u_channel3} {
      set core [balance_arrival [get_pins $partition/core_clk] default scan_clk]
      set sample [balance_arrival [get_pins $partition/smp_clk] default scan_clk]
      lappend offsets [expr {$core - $sample}]
      utl::info FLW 90 [format "%s in shift: core_clk %.3f ns, smp_clk %.3f ns" $partition $core $sample]
    }
    return [expr {[tcl::mathop::+ {*}$offsets] / double([llength $offsets])}]
  }

  set offset [port_offsets]
  set inserted 0
  set step 0.0
  while {$inserted < 12} {
    set early [expr {$offset > 0 ? "smp" : "core"}]
    if {abs($offset) < $step / 2 || ($inserted > 0 && $early ne $first)} {
      break
    }
    if {$inserted == 0} {
      set first $early
    }
    set load u_clocks/u_${early}_tmux/u_cell/A1
    lassign [[sta::sta_to_db_pin [get_pins $load]] getAvgXY] - x y
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $load] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clk_shift_balance_[incr inserted] -net_name clk_shift_balance_${inserted}_net]]
    set before $offset
    set offset [port_offsets]
    set step [expr {abs($before - $offset)}]

    # A buffer that overshoots by more than the offset it took away comes out again.
    if {abs($offset) > abs($before)} {
      set input_net [[$buffer findITerm A] getNet]
      set output_net [[$buffer findITerm X] getNet]
      foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $buffer} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output_net
      incr inserted -1
      set offset [port_offsets]
      break
    }
  }
  utl::info FLW 91 [format "Shift balance: %d buffers, mean port offset %.3f ns" $inserted $offset]
  clean_dead_cells "the shift balance"
  legalize $legalize_reach
  write_db [build_path cts_balance_shift.odb]
} else {
  # Shift mode gets a hold repair of its own, since the flow's constraints time the scan
  # ports against the functional clocks, where most of their paths are crossings.
  set session $::env(REPAIR_CORNER)
  set corner [lindex [split $session _] end]
  set ::clock_tree_built 1
  read_db [build_path [dict get {shift_slow cts_balance_shift.odb shift_fast cts_shift_slow.odb
    slow cts_shift_fast.odb fast cts_slow.odb} $session]]
  foreach lib $liberty($corner) {
    read_liberty $lib
  }
  set_dont_use $dont_use
  if {[string match shift_* $session]} {
    set ::sdc_file constraints/acq_chip/shift.sdc
  }
  read_constraints
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers
  set_wire_rc -clock -layer $clock_estimate_layer
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_clock_latency -include_internal_latency -digits 3

  # REPAIR
  # The hold margin covers the later clocks of the routed tree, which took 0.6 ns of hold
  # from the capture registers between this stage and extraction. The setup margin covers
  # the routed wires of the tracker's integrator: in R60 its paths met the 0.1 ns margin
  # here, read +0.03 ns at global route and -0.242 ns extracted.
  if {$corner eq "fast"} {
    set held [hold_critical_nets [build_path cts_critical_nets.txt] 1]
    utl::info FLW 126 "$held setup-critical nets kept from the $session repair."
  }
  if {[string match shift_* $session]} {
    repair_timing -hold -setup_margin 0.5 -hold_margin 0.25 -max_buffer_percent 20
  } else {
    repair_timing -setup -hold -setup_margin 0.45 -hold_margin 0.25 -repair_tns 100 \
      -max_buffer_percent 20 -skip_buffer_removal
  }
  if {$corner eq "fast"} {
    hold_critical_nets [build_path cts_critical_nets.txt] 0
  }
  legalize $legalize_reach

  # In R15 a pad buffer legalized 785 um from its pad left the pad driving 513 fF against
  # 512 fF, so the slow sessions repair slew and load again after the hold repair.
  if {$corner eq "slow"} {
    estimate_parasitics -placement
    repair_design -cap_margin 20 -slew_margin 10
    legalize $legalize_reach
  }
  estimate_parasitics -placement
  report_wns -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_checks -path_delay min_max -group_path_count 3 -format end

  clean_dead_cells "the $session repair"
  if {$session eq "slow"} {
    write_critical_nets [build_path cts_critical_nets.txt]
  }
  if {$session ne "fast"} {
    write_db [build_path cts_$session.odb]
  } else {
    check_placement -verbose
    global_connect
    check_power_nets
    report_design_area
    finish_stage cts
  }
}
