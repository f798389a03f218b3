set level $::env(TIMING_LEVEL)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set work $::env(TIMING_WORK)
set parasitics [expr {[info exists ::env(TIMING_PARASITICS)] ? $::env(TIMING_PARASITICS) : "spef"}]
set session "$level $mode $corner"
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
file mkdir $work

# FAIL line to the result file, then stop
proc fail {message} {
  set line "$::check: FAIL $::session: $message"
  puts $line
  set channel [open $::result_file w]
  puts $channel $line
  close $channel
  exit 1
}

# A path from the environment, with {mode} and {corner} filled in
proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
  set path [string map [list "{mode}" $::mode "{corner}" $::corner] $::env($variable)]
  if {![file readable $path]} {
    fail "missing $path ($variable)"
  }
  return $path
}

proc capture_begin {} {
  sta::redirect_string_begin
}

proc capture_end {} {
  set log [sta::redirect_string_end]
  puts -nonewline $log
  return $log
}

if {$level ni {acq_chip acq_channel}} {
  fail "TIMING_LEVEL must be acq_chip or acq_channel"
}
if {$corner ni {slow fast}} {
  fail "TIMING_CORNER must be slow or fast"
}
if {$parasitics ni {spef partition none}} {
  fail "TIMING_PARASITICS must be spef, partition or none"
}

# KIT LIBERTY
# The flow's own lists for the corner, both levels' SRAMs included. The
# partition is read as its netlist, so its timing views are left out.
set ::env(FLOW_SDC) ""
source flow/common/session.tcl
source flow/acq_channel/settings.tcl
source flow/acq_chip/settings.tcl

proc read_design {} {
  foreach lib $::liberty($::corner) {
    if {[string match acq_channel_* [file tail $lib]]} {
      continue
    }
    if {![file readable $lib]} {
      fail "missing Liberty $lib"
    }
    read_liberty $lib
  }

  # NETLISTS
  set channel_netlist [input_file CHANNEL_TIMING_NETLIST]
  capture_begin
  if {$::level eq "acq_chip"} {
    read_verilog [input_file CHIP_TIMING_NETLIST]
  }
  read_verilog $channel_netlist
  set failed [catch {link_design $::level} message]
  set log [capture_end]
  if {$failed} {
    fail "link of $::level failed: $message"
  }

  # Pad fillers, corners and bond pads have no timing view and stay black boxes.
  set missing {}
  foreach {line module} [regexp -all -inline -line {module (\S+) not found} $log] {
    if {![regexp {^(sg13g2_Filler[0-9]+|sg13g2_Corner|bondpad_.*)$} $module]} {
      lappend missing $module
    }
  }
  if {[llength $missing]} {
    fail "no netlist or Liberty for [lsort -unique $missing]"
  }
  if {$::level eq "acq_chip"} {
    foreach partition $::partitions {
      if {[llength [get_cells -quiet $partition/*]] == 0} {
        fail "$partition is empty: the partition netlist does not define acq_channel"
      }
    }
  }

  # PARASITICS
  # Before the top is routed, development runs read no parasitics, or only
  # the partitions'.
  if {$::parasitics ne "spef"} {
    puts "$::check: note: parasitics $::parasitics, development figures only"
  }
  if {$::parasitics eq "none"} {
    return
  }
  set channel_spef [input_file CHANNEL_TIMING_SPEF]
  capture_begin
  if {$::level eq "acq_chip"} {
    if {$::parasitics eq "spef"} {
      read_spef [input_file CHIP_TIMING_SPEF]
    }
    foreach partition $::partitions {
      read_spef -path $partition $channel_spef
    }
  } else {
    read_spef $channel_spef
  }
  report_parasitic_annotation -report_unannotated
  set log [capture_end]
  set mismatches [regexp -all -inline -line {^Warning.*not found.*$} $log]
  if {[llength $mismatches]} {
    fail "SPEF does not match the netlist:\n[join [lrange $mismatches 0 9] \n]"
  }
  if {![regexp {Found ([0-9]+) unannotated drivers} $log -> unannotated]} {
    fail "parasitic annotation report not understood"
  }
  # A chip port and its pad's outer pin meet at the bond pad with no routed wire, so
  # those drivers carry no parasitics, nor does an output that drives nothing (a spare's).
  # Any other unannotated driver fails.
  set open {}
  foreach line [split $log \n] {
    if {[regexp {^ (\S+)$} $line -> driver]
        && !($::level eq "acq_chip" && ([string first / $driver] < 0 || [string match */pad $driver]))
        && ![drives_nothing $driver]} {
      lappend open $driver
    }
  }
  if {[llength $open] > 0 && $::parasitics eq "spef"} {
    fail "[llength $open] of $unannotated unannotated drivers have no parasitics: [lrange $open 0 9]"
  }
}

# An output pin with no net, or on a net with no load
proc drives_nothing {name} {
  if {[catch {get_pins $name} pin] || [llength $pin] != 1} {
    return 0
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return 1
  }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
    && [llength [get_ports -quiet -of_objects $net]] == 0}]
}

# CONSTRAINTS
proc read_mode_constraints {} {
  set sdc [input_file [expr {$::level eq "acq_chip" ? "CHIP_TIMING_SDC" : "CHANNEL_TIMING_SDC"}]]
  set ::clock_tree_built 1
  capture_begin
  set failed [catch {read_sdc $sdc} message]
  set log [capture_end]
  if {$failed} {
    fail "reading $sdc failed: $message"
  }
  set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $log]
  if {[llength $unmatched]} {
    fail "constraints in $sdc match nothing:\n[join $unmatched \n]"
  }

  # OCV at sign-off is 5% early and late on cells and nets.
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_propagated_clock [all_clocks]

  # A generated clock with no path from its master would be timed from an
  # ideal edge, so the first timing update must be clean of that warning.
  capture_begin
  worst_slack -max
  set log [capture_end]
  set lost [regexp -all -inline -line {^.*generated clock.*missing paths.*$} $log]
  if {[llength $lost]} {
    fail "generated clock without a path from its master:\n[join $lost \n]"
  }
}
