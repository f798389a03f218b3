set check check_clock_tree
set name "$::env(TIMING_LEVEL)-$::env(TIMING_MODE)-$::env(TIMING_CORNER)"
set result_file $::env(TIMING_WORK)/$name.rows
set report $::env(TIMING_WORK)/$name.rpt
file delete $result_file $report
source [file join [file dirname [info script]] timing_common.tcl]

read_design
read_mode_constraints

# LIMITS
# Skew and insertion bind the functional trees. Insertion counts from the
# pad, so it is judged on the flat chip at the slow corner only.
set judged_clocks {core_clk smp_clk}
set partition_skew 0.6
set chip_skew 0.8
set capture_skew 0.5
set insertion_limit 6.0

# Registers on the raw sources ahead of the roots, the same that are kept off
# the scan chains, are no sinks of the balanced trees.
set source_registers $scan_excluded

# LATE ARRIVALS
# The latest arrival at the pin of each clock's rising edge at its source, in
# ns. Every register is measured from the same source edge, so the lockup
# latches and the negative-edge registers, which act on the falling edge, are
# compared like with like and the input pad's slower falling edge stays out of
# the skew. A generated clock counts from its master's pad.
proc late_arrivals {pin} {
  set found {}
  foreach transition {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]

      # Source paths of generated clocks are searched apart, and a pin held by
      # case analysis is unclocked. Neither carries a clock arrival.
      if {[regexp { \(genclk\) |^\S+ \S+ \S+ unclocked } [$path tag]]} {
        continue
      }
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
        lappend ::unparsed "[get_full_name $pin]: [$path tag]"
        continue
      }
      if {$mark ne "^"} {
        continue
      }
      set arrival [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
      if {![dict exists $found $clock] || $arrival > [dict get $found $clock]} {
        dict set found $clock $arrival
      }
    }
    $paths finish
  }
  return $found
}

proc register_groups {instance is_sram} {
  if {$is_sram} {
    return sram
  }
  if {$::level eq "acq_channel"} {
    return partition
  }
  foreach pattern $::source_registers {
    if {[string match $pattern $instance]} {
      return source
    }
  }
  set groups chip
  foreach partition $::partitions {
    if {[string match $partition/* $instance]} {
      lappend groups $partition
    }
  }
  if {[string match u_capture/* $instance] && ![string match u_capture/pmt_open* $instance]} {
    lappend groups capture
  }
  return $groups
}

# MEASUREMENT
set unparsed {}
set unclocked 0
set pins [all_registers -clock_pins]
if {[llength $pins] == 0} {
  fail "no register clock pins found"
}
foreach pin $pins {
  set pin_name [string map {\\ {}} [get_full_name $pin]]
  set instance [file dirname $pin_name]
  set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  set is_sram [string match RM_IHPSG13_* $cell]              ;# kit SRAM macros
  set arrivals [late_arrivals $pin]
  if {[dict size $arrivals] == 0} {
    incr unclocked
    continue
  }
  dict for {clock arrival} $arrivals {
    foreach group [register_groups $instance $is_sram] {
      lappend measured($clock,$group) [list $arrival $pin_name]
    }
  }
}
if {[llength $unparsed]} {
  fail "[llength $unparsed] clock arrivals with a path tag that was not understood:\n[join [lrange $unparsed 0 4] \n]"
}

# REQUIRED GROUPS
if {$mode eq "shift"} {
  set required_clocks scan_clk
} else {
  set required_clocks $judged_clocks
}
if {$level eq "acq_chip"} {
  set required_groups [concat chip $partitions]
} else {
  set required_groups partition
}
foreach clock $required_clocks {
  set groups $required_groups
  if {$level eq "acq_chip" && $clock ne "core_clk"} {
    lappend groups capture
  }
  foreach group $groups {
    if {![info exists measured($clock,$group)]} {
      fail "$clock reaches no register in $group"
    }
  }
}

# TABLE
set group_order [concat $partitions partition chip capture sram source]
set rows {}
set details {}
set failed 0
set clocks [lsort -unique [lmap key [array names measured] {lindex [split $key ,] 0}]]
foreach clock $clocks {
  foreach group $group_order {
    if {![info exists measured($clock,$group)]} {
      continue
    }
    set sorted [lsort -real -index 0 $measured($clock,$group)]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set skew [expr {$latest - $earliest}]

    set row_skew_limit -
    set row_insertion_limit -
    if {$clock in $judged_clocks} {
      if {$group in [concat $partitions partition]} {
        set row_skew_limit $partition_skew
      } elseif {$group eq "chip"} {
        set row_skew_limit $chip_skew
      } elseif {$group eq "capture"} {
        set row_skew_limit $capture_skew
      }
      if {$level eq "acq_chip" && $corner eq "slow" && $group ne "source"} {
        set row_insertion_limit $insertion_limit
      }
    }

    set result -
    if {$row_skew_limit ne "-" || $row_insertion_limit ne "-"} {
      set result PASS
      if {($row_skew_limit ne "-" && $skew > $row_skew_limit) || ($row_insertion_limit ne "-" && $latest > $row_insertion_limit)} {
        set result FAIL
        incr failed
      }
    }
    if {$row_skew_limit ne "-"} {
      set row_skew_limit [format %.2f $row_skew_limit]
    }
    if {$row_insertion_limit ne "-"} {
      set row_insertion_limit [format %.2f $row_insertion_limit]
    }
    lappend rows [format "%-11s %-9s %-7s %-6s %-10s %9d %9.3f %6.3f %10s %15s  %s" \
      $level $clock $mode $corner $group [llength $sorted] $latest $skew $row_skew_limit $row_insertion_limit $result]
    lappend details [format "%s %s %s: earliest %.3f ns at %s, latest %.3f ns at %s" \
      $clock $group $corner $earliest $earliest_pin $latest $latest_pin]
  }
}

set channel [open $report w]
puts $channel "Clock arrivals of $level, $mode at $corner (late arrivals, parasitics: $parasitics)"
puts $channel "Register clock pins: [llength $pins], with no propagated clock: $unclocked\n"
puts $channel [join $details \n]
close $channel

if {$parasitics ne "spef"} {
  set rows [lmap row $rows {string cat $row " (parasitics $parasitics)"}]
}
puts [join $rows \n]
set channel [open $result_file w]
puts $channel [join $rows \n]
close $channel
exit [expr {$failed > 0}]
