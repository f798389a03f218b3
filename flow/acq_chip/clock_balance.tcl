# TRUNKS
# A chain of strong buffers from a net's driver to one of its load pins, one buffer every
# step um along a path through the given waypoints, each leg horizontal and then vertical.
# The first buffer sits beside the driver, so a weak root gate drives only its input.
proc build_trunk {net_name load_pin_name buffer step prefix {waypoints {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [get_nets $net_name]
  set driver [sta::sta_to_db_pin [get_pins -of_objects $net -filter "direction==output"]]
  set load [sta::sta_to_db_pin [get_pins $load_pin_name]]
  lassign [$driver getAvgXY] - x0 y0
  lassign [$load getAvgXY] - x1 y1
  set points [list [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]] {*}$waypoints \
    [list [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]]

  # Corners of the path, and its length
  set corners [list [lindex $points 0]]
  foreach point [lrange $points 1 end] {
    lassign [lindex $corners end] x y
    lappend corners [list [lindex $point 0] $y] $point
  }
  set length 0.0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set stages [expr {max(1, int(ceil($length / $step)))}]

  # From the load back to the driver, each new buffer driving the one inserted before it
  set loads [list $load_pin_name]
  for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
    set distance [expr {$length * $stage / $stages}]
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
      lassign $from xa ya
      lassign $to xb yb
      set leg [expr {abs($xb - $xa) + abs($yb - $ya)}]
      if {$distance <= $leg} {
        set fraction [expr {$leg > 0 ? $distance / $leg : 0.0}]
        set location [list [expr {$xa + ($xb - $xa) * $fraction}] [expr {$ya + ($yb - $ya) * $fraction}]]
        break
      }
      set distance [expr {$distance - $leg}]
    }
    set inserted [insert_buffer -buffer_cell $buffer -load_pins $loads -location $location \
      -buffer_name ${prefix}_$stage -net_name ${prefix}_${stage}_net]
    set loads [list [get_full_name $inserted]/A]
  }
  utl::info FLW 80 "Trunk $prefix: $stages buffers over [format %.0f $length] um."
}

# STRIPS
# Register and latch clock pins below a clock net, through buffers and inverters but not
# through clock gates
proc clock_sinks {net} {
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_name [get_lib_cells -of_objects $cell]]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      lappend sinks {*}[clock_sinks [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]]
    } elseif {[regexp {^sg13g2_(sdf|df|dll|dlh)} $master]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# The sinks below a clock net that lie in a box leave the tree for a buffer at their
# centre, fed by a trunk from the net's driver, and clusters of at most eight get a buffer
# each. Buffers left with no load are removed. Returns how many sinks moved.
proc feed_box {net_name box step prefix waypoints} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x_min y_min x_max y_max
  set moved {}
  foreach pin [clock_sinks [get_nets $net_name]] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] - x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      lappend moved [list $iterm $x $y $pin]
    }
  }
  if {[llength $moved] == 0} {
    return 0
  }

  # New leaf net with a root buffer at the sinks' centre
  set leaf [odb::dbNet_create $block ${prefix}_leaf]
  $leaf setSigType CLOCK
  set xs {}
  set ys {}
  foreach entry $moved {
    lassign $entry iterm x y
    $iterm disconnect
    $iterm connect $leaf
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set centre_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  set centre_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ${prefix}_root]
  $root setLocation [expr {int($centre_x * $dbu)}] [expr {int($centre_y * $dbu)}]
  $root setPlacementStatus PLACED
  [$root findITerm X] connect $leaf
  [$root findITerm A] connect [sta::sta_to_db_net [get_nets $net_name]]
  # The tree's buffers above the moved sinks may be left with no load: any cell, not only
  # the tree builder's clkbuf_*, since its net repair names its buffers wire*.
  remove_dead_buffers "strip $prefix"

  # Clusters along the strip's long side
  set axis [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set ordered [lsort -real -index $axis $moved]
  set clusters [expr {int(ceil([llength $ordered] / 8.0))}]
  set size [expr {int(ceil([llength $ordered] / double($clusters)))}]
  for {set start 0} {$start < [llength $ordered]} {incr start $size} {
    set group [lrange $ordered $start [expr {$start + $size - 1}]]
    set pins [lmap entry $group {lindex $entry 3}]
    set cx [expr {([lindex $group 0 1] + [lindex $group end 1]) / 2}]
    set cy [expr {([lindex $group 0 2] + [lindex $group end 2]) / 2}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net ${prefix}_leaf -load_pins $pins \
      -location [list $cx $cy] -buffer_name ${prefix}_cluster
  }

  build_trunk $net_name ${prefix}_root/A sg13g2_buf_16 $step $prefix $waypoints
  return [llength $moved]
}

# ARRIVALS
# The latest arrival of the source's rising edge at a pin, in ns, at one corner, as the
# project's insertion and skew check takes it
proc balance_arrival {pin corner clock_name} {
  set latest ""
  if {$::balance_timing_stale} {
    worst_slack -max
    set ::balance_timing_stale 0
  }
  foreach transition {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> path_corner clock mark]} {
        continue
      }
      if {$path_corner ne $corner || $clock ne $clock_name || $mark ne "^"} {
        continue
      }
      set arrival [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    $paths finish
  }
  return $latest
}

# TREE
# Each clock net maps to its child nets (through buffers, inverters, delay cells and clock
# gates) and to its sinks, as {pin arrival low high}. Partition pins count with the
# partition's own insertion.
proc balance_walk {net} {
  set children {}
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_name [get_lib_cells -of_objects $cell]]
    set pin_name [get_full_name $pin]
    if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master]} {
      if {[regexp {/(GATE|SCE)$} $pin_name]} {
        continue
      }
      set output [get_pins -of_objects $cell -filter "direction==output"]
      lappend children [get_nets -of_objects $output]
      balance_walk [lindex $children end]
      continue
    }
    set offset ""
    if {$master eq $::partition_master} {
      set port [lindex [split $pin_name /] end]
      if {[dict exists $::partition_insertion $port]} {
        set offset [dict get $::partition_insertion $port]
      }
    } elseif {[regexp {^(sg13g2_(sdf|df|dll|dlh)|RM_IHPSG13_)} $master] && [regexp {/(CLK|GATE_N|GATE|A_CLK)$} $pin_name]} {
      set offset 0.0
    }
    if {$offset eq ""} {
      continue
    }
    set excluded 0
    foreach pattern $::scan_excluded {
      if {[string match $pattern [get_full_name $cell]]} {
        set excluded 1
      }
    }
    if {$excluded} {
      continue
    }
    set arrival [balance_arrival $pin $::balance_corner $::balance_clock]
    if {$arrival eq ""} {
      continue
    }
    set arrival [expr {$arrival + $offset}]
    set window [dict get $::balance_windows default]
    foreach {pattern group_window} [dict get $::balance_windows groups] {
      if {[string match $pattern [get_full_name $cell]]} {
        set window $group_window
      }
    }
    set fixed 0
    foreach pattern $::balance_fixed {
      if {[string match $pattern [get_full_name $cell]]} {
        set fixed 1
      }
    }
    lappend sinks [list $pin_name $arrival {*}$window $fixed $pin]
  }
  set ::balance_children([get_full_name $net]) $children
  set ::balance_sinks([get_full_name $net]) $sinks
}

# How far each subtree lies below its floor (need) and under its ceiling (room)
proc balance_bounds {net_name} {
  set need -1e9
  set room 1e9
  set fixed 1
  foreach sink $::balance_sinks($net_name) {
    lassign $sink - arrival low high sink_fixed
    set need [expr {max($need, $low - $arrival)}]
    set room [expr {min($room, $high - $arrival)}]
    set fixed [expr {$fixed && $sink_fixed}]
  }
  foreach child $::balance_children($net_name) {
    lassign [balance_bounds [get_full_name $child]] child_need child_room child_fixed
    set need [expr {max($need, $child_need)}]
    set room [expr {min($room, $child_room)}]
    set fixed [expr {$fixed && $child_fixed}]
  }
  set ::balance_need($net_name) $need
  set ::balance_room($net_name) $room
  set ::balance_unit($net_name) $fixed
  return [list $need $room $fixed]
}

# DELAY INSERTION
# A strong buffer takes over the given loads, and delay cells go ahead of it beside the
# net's driver. The cells' delays are rough figures for the slow corner with a light
# load, so each pass measures again.
array set ::balance_cell_delay {
  sg13g2_buf_16 0.15
  sg13g2_dlygate4sd3_1 0.62
  sg13g2_dlygate4sd2_1 0.33
  sg13g2_dlygate4sd1_1 0.25
}

proc balance_delay {net_name loads delay} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver [sta::sta_to_db_pin [get_pins -of_objects [get_nets $net_name] -filter "direction==output"]]
  lassign [$driver getAvgXY] - x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set index [incr ::balance_count]
  set inserted [insert_buffer -buffer_cell sg13g2_buf_16 -net $net_name -load_pins $loads \
    -location $location -buffer_name clk_balance_$index -net_name clk_balance_${index}_net]
  set next [get_full_name $inserted]/A
  set remaining [expr {$delay - $::balance_cell_delay(sg13g2_buf_16)}]
  set cells {}
  foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1} {
    while {$remaining > 0.75 * $::balance_cell_delay($cell)} {
      lappend cells $cell
      set remaining [expr {$remaining - $::balance_cell_delay($cell)}]
    }
  }
  set stage 0
  foreach cell $cells {
    set name clk_balance_${index}_[incr stage]
    set inserted [insert_buffer -buffer_cell $cell -load_pins [list $next] -location $location \
      -buffer_name $name -net_name ${name}_net]
    set next [get_full_name $inserted]/A
  }
  incr ::balance_cells [expr {[llength $cells] + 1}]
}

proc balance_visit {net_name} {
  set tolerance 0.08
  set need $::balance_need($net_name)
  set room $::balance_room($net_name)
  if {$need <= $tolerance} {
    return
  }
  set loads [get_pins -of_objects [get_nets $net_name] -filter "direction==input"]
  if {$need <= $room} {
    balance_delay $net_name $loads [expr {min($room, $need + 0.05)}]
    return
  }

  # A subtree of fixed sinks only moves as a whole. Otherwise sinks on this net below
  # their floor get a delay of their own, and children are visited.
  if {$::balance_unit($net_name)} {
    return
  }
  set late {}
  set need_here -1e9
  set room_here 1e9
  foreach sink $::balance_sinks($net_name) {
    lassign $sink - arrival low high - pin
    if {$low - $arrival > $tolerance} {
      lappend late $pin
      set need_here [expr {max($need_here, $low - $arrival)}]
      set room_here [expr {min($room_here, $high - $arrival)}]
    }
  }
  if {[llength $late] > 0} {
    balance_delay $net_name $late [expr {max(0.1, min($room_here, $need_here + 0.05))}]
  }
  foreach child $::balance_children($net_name) {
    balance_visit [get_full_name $child]
  }
}

# BALANCE
# Raises the early parts of each tree into a window below its latest sink, at one corner,
# in a few passes. Each root is given as {net clock width groups reference}: groups is a list
# of {instance pattern, width} with narrower windows of their own, and a root with a
# reference takes that root's window.
proc balance_clock_trees {roots passes} {
  set ::balance_count 0
  estimate_parasitics -placement
  set ::balance_timing_stale 1
  foreach root $roots {
    lassign $root net clock width groups reference
    set ::balance_windows [dict create default {-1e9 1e9} groups {}]
    set ::balance_clock $clock
    balance_walk [get_nets $net]
    set sinks [balance_all_sinks $net]
    set latest -1e9
    foreach sink $sinks {
      set latest [expr {max($latest, [lindex $sink 1])}]
    }
    set floor [expr {$latest - $width}]
    set windows($net) [dict create default [list $floor $latest] groups {}]

    # A group given a width gets a window that ends at its latest sink, inside the root's
    # window. A group given two offsets gets that window from the root's latest sink.
    foreach {pattern group_width} $groups {
      if {[llength $group_width] == 2} {
        lassign $group_width low high
        dict lappend windows($net) groups $pattern [list [expr {$latest + $low}] [expr {$latest + $high}]]
        continue
      }
      set top -1e9
      foreach sink $sinks {
        if {[string match $pattern [file dirname [lindex $sink 0]]]} {
          set top [expr {max($top, [lindex $sink 1])}]
        }
      }
      set top [expr {max($top, $floor + $group_width)}]
      dict lappend windows($net) groups $pattern [list [expr {$top - $group_width}] $top]
    }
  }
  foreach root $roots {
    lassign $root net clock width groups reference
    if {$reference ne ""} {
      set windows($net) $windows($reference)
    }
    lassign [dict get $windows($net) default] low high
    utl::info FLW 84 [format "Clock balance window of %s: %.3f to %.3f ns at %s" $net $low $high \
      $::balance_corner]
  }

  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    set ::balance_timing_stale 1
    set ::balance_cells 0
    array unset ::balance_children
    array unset ::balance_sinks
    foreach root $roots {
      lassign $root net clock
      set ::balance_windows $windows($net)
      set ::balance_clock $clock
      balance_walk [get_nets $net]
      lassign [balance_bounds $net] need room
      utl::info FLW 81 "Clock balance pass $pass, $net: [llength [balance_all_sinks $net]] sinks,\
        [format %.3f $need] ns below the floor at most, [format %.3f $room] ns of room."
    }
    foreach root $roots {
      balance_visit [lindex $root 0]
    }
    utl::info FLW 82 "Clock balance pass $pass: $::balance_cells cells inserted."
    if {$::balance_cells == 0} {
      break
    }
    legalize $::legalize_reach
  }
  set ::balance_final_windows [array get windows]
}

proc balance_all_sinks {net_name} {
  set sinks $::balance_sinks($net_name)
  foreach child $::balance_children($net_name) {
    lappend sinks {*}[balance_all_sinks [get_full_name $child]]
  }
  return $sinks
}

# The earliest and latest sink of each root, and how many lie outside their window
proc balance_report {roots} {
  estimate_parasitics -placement
  set ::balance_timing_stale 1
  array set windows $::balance_final_windows
  array unset ::balance_children
  array unset ::balance_sinks
  foreach root $roots {
    lassign $root net clock
    set ::balance_windows $windows($net)
    set ::balance_clock $clock
    balance_walk [get_nets $net]
    set sinks [lsort -real -index 1 [balance_all_sinks $net]]
    set below 0
    set above 0
    foreach sink $sinks {
      lassign $sink - arrival low high
      incr below [expr {$arrival < $low - 0.08}]
      incr above [expr {$arrival > $high + 0.08}]
    }
    utl::info FLW 83 [format "Clock %s at %s: %d sinks, %.3f to %.3f ns, %d below and %d above their window" \
      $net $::balance_corner [llength $sinks] [lindex $sinks 0 1] [lindex $sinks end 1] $below $above]
  }
}

# The partition's own insertion at each clock pin, from its timing view
proc partition_clock_insertion {lib_file ports} {
  set channel [open $lib_file r]
  set text [read $channel]
  close $channel
  set insertion {}
  foreach port $ports {
    set start [string first "pin(\"$port\")" $text]
    set arc [string first max_clock_tree_path $text $start]
    if {$start < 0 || $arc < 0
        || ![regexp -start $arc {values\("([0-9.]+)"\)} $text -> value]} {
      utl::error FLW 85 "No clock tree insertion for $port in $lib_file."
    }
    dict set insertion $port $value
  }
  return $insertion
}
