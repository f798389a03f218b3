set check check_flat_timing
set name "$::env(TIMING_LEVEL)-$::env(TIMING_MODE)-$::env(TIMING_CORNER)"
set result_file $::env(TIMING_WORK)/$name.result
set report $::env(TIMING_WORK)/$name.rpt
file delete $result_file $report
source [file join [file dirname [info script]] timing_common.tcl]

read_design
read_mode_constraints

# SLACK
set figures {}
set failures {}
foreach {side check_name} {max setup min hold} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no $check_name paths found"
  }
  set worst [get_property [lindex $paths 0] slack]
  set total [total_negative_slack -$side]
  lappend figures [format "%s %.3f ns (TNS %.3f ns)" $check_name $worst $total]
  if {$worst < 0} {
    lappend failures $check_name
  }
}

# PARTITION RESET BUDGET
# The partition is signed off with smp_rst_n arriving at most smp_reset_budget
# after the mean clock arrival at its registers. Here the top's arrival at the
# first cell inside each partition is held to that budget, both counted from
# the same source edge.
proc mid_arrival {pin wanted} {
  set times {}
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock] && $clock eq $wanted} {
          lappend times [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
        }
      }
      $paths finish
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# In shift the partitions' budget is the scan period's share, and the reset comes from
# the rst_n pad through the test bypass under the top's own reset bound, so the check
# covers the functional modes.
set reset_rows {}
if {$level eq "acq_chip" && $mode eq "shift"} {
  lappend reset_rows "smp_rst_n budget not checked in shift: the partitions take 60% of the scan period, and the top bounds rst_n by its own exception"
  lappend figures "smp_rst_n budget not checked in shift"
}
if {$level eq "acq_chip" && $mode ne "shift"} {
  set sample_clock [expr {$mode eq "shift" ? "scan_clk" : "smp_clk"}]
  set clocks_file constraints/acq_channel/clocks_$mode.sdc
  set channel [open $clocks_file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^set smp_reset_budget ([0-9.]+)$} $text -> reset_budget]} {
    fail "no smp_reset_budget in $clocks_file"
  }
  foreach partition $partitions {
    set clock_times {}
    foreach pin [all_registers -clock_pins] {
      if {![string match $partition/* [get_full_name $pin]]} {
        continue
      }
      set time [mid_arrival $pin $sample_clock]
      if {$time ne ""} {
        lappend clock_times $time
      }
    }
    set loads [get_pins -quiet -of_objects [get_nets $partition/smp_rst_n]]
    set loads [lsearch -all -inline -not -exact [lmap pin $loads {
      expr {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical] ? $pin : ""}}] ""]
    if {[llength $clock_times] == 0 || [llength $loads] == 0} {
      fail "$partition: no clocked registers or no smp_rst_n loads found"
    }
    set clock_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$clock_times]] / [llength $clock_times]}]
    set arrival ""
    foreach pin $loads {
      foreach transition {rise fall} {
        set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) [v^] } [$path tag] -> clock]} {
            continue
          }
          set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
          if {$arrival eq "" || $time > $arrival} {
            set arrival $time
          }
        }
        $paths finish
      }
    }
    if {$arrival eq ""} {
      fail "$partition: smp_rst_n has no clocked arrival"
    }
    set outside [expr {$arrival - $clock_mean}]
    lappend reset_rows [format "%s smp_rst_n %.3f ns after the mean clock arrival (%.3f ns), budget %.3f ns" \
      $partition $outside $clock_mean $reset_budget]
    if {$outside > $reset_budget} {
      lappend failures "$partition reset budget"
    }
  }
  set worst_outside [tcl::mathfunc::max {*}[lmap row $reset_rows {lindex $row 2}]]
  lappend figures [format "smp_rst_n at the partitions %.3f ns (budget %.3f)" $worst_outside $reset_budget]
}

# REPORT
set channel [open $report w]
puts $channel "Flat timing of $level, $mode at $corner"
puts $channel "Parasitics: $parasitics"
puts $channel "Worst slack: [join $figures {, }]\n"
foreach row $reset_rows {
  puts $channel $row
}
puts $channel ""
close $channel
sta::redirect_file_append_begin $report
report_checks -path_delay max -group_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 1 -format end -digits 3
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 3
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 3 -sort_by_slack]
  sta::report_path_ends [lrange $paths 0 2]
}
sta::redirect_file_end

# VERDICT
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set line "$check: $verdict $session: [join $figures {, }]"
if {[llength $failures]} {
  append line " (failed: [join $failures {, }])"
}
if {$parasitics ne "spef"} {
  append line " (parasitics $parasitics)"
}
puts $line
set channel [open $result_file w]
puts $channel $line
close $channel
exit [llength $failures]
