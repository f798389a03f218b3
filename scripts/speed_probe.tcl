set level $::env(PROBE_LEVEL)
set corner $::env(PROBE_CORNER)
set period $::env(PROBE_PERIOD)
set ::env(FLOW_LEVEL) $level
set ::env(FLOW_SDC) constraints/$level/flow.sdc
source flow/common/session.tcl
source flow/$level/settings.tcl
set ::clock_tree_built 1

set out build/speed_probe/${level}_$period
file mkdir $out

# PROBE CONSTRAINTS
# Mode A with the sample clock's period and its setup uncertainty (3%) replaced,
# everything else as signed off.
if {$level eq "acq_chip"} {
  set sample_clock adc_dclk
  set expected_uncertainty 2
} else {
  set sample_clock smp_clk
  set expected_uncertainty 1
}
set uncertainty [format %.3f [expr {0.03 * $period}]]
set channel [open constraints/$level/clocks_mode_a.sdc]
set text [read $channel]
close $channel
set periods [regsub -all "(create_clock -name $sample_clock -period) \[0-9.\]+ " $text "\\1 $period " text]
set setups [regsub -all {(set_clock_uncertainty -setup) [0-9.]+ (\[get_clocks (?:adc_dclk|smp_clk)\])} $text \
  "\\1 $uncertainty \\2" text]
if {$periods != 1 || $setups != $expected_uncertainty} {
  error "clocks_mode_a.sdc of $level: $periods periods and $setups setup uncertainties replaced"
}
set channel [open $out/clocks_mode_a.sdc w]
puts -nonewline $channel $text
close $channel

set channel [open constraints/$level/mode_a.sdc]
set text [read $channel]
close $channel
set roots [regsub {set constraints \[file dirname \[info script\]\]} $text \
  "set constraints [file normalize constraints/$level]" text]
set sources [regsub {source \$constraints/clocks_mode_a.sdc} $text \
  "source [file normalize $out/clocks_mode_a.sdc]" text]
if {$roots != 1 || $sources != 1} {
  error "mode_a.sdc of $level: the constraints folder or the clocks file not found"
}
set probe_sdc $out/mode_a.sdc
set channel [open $probe_sdc w]
puts -nonewline $channel $text
close $channel

# TIMING
read_db [build_path final.odb]
foreach lib $liberty($corner) {
  read_liberty $lib
}
read_spef [build_path final_$corner.spef]
read_sdc $probe_sdc
# The port loads set by the constraints reach the nets' reduced models only on a
# second read.
read_spef [build_path final_$corner.spef]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_timing_derate -early 0.95
set_timing_derate -late 1.05
report_parasitic_annotation

set report [open $out/$corner.txt w]
puts $report "level $level corner $corner sample period $period ns, setup uncertainty $uncertainty ns"
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  puts $report "clock $clock period [get_property [get_clocks $clock] period]"
}

# ENDPOINTS BY GROUP AND UNIT
# One path for each endpoint; the group is the capture clock, or the kind of
# check where no clock captures.
proc unit_of {pin} {
  set name [get_full_name $pin]
  set parts [split $name /]
  if {[llength $parts] > 1 && [string match u_* [lindex $parts 0]]} {
    return [lindex $parts 0]
  }
  return top
}

foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set failing 0
  array unset worst
  array unset count
  array unset fails
  set failures {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "INF" || $slack eq "-INF"} {
      continue
    }
    set endpoint [get_property $path endpoint]
    set clock [get_property $path endpoint_clock]
    set group [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
    if {[get_ports -quiet [get_full_name $endpoint]] ne ""} {
      set key "$group port"
    } else {
      set key "$group [unit_of $endpoint]"
    }
    incr count($key)
    incr fails($key) 0
    if {$slack < 0} {
      incr failing
      incr fails($key)
      lappend failures [list $slack [get_full_name $endpoint] [get_full_name [get_property $path startpoint]]]
    }
    if {![info exists worst($key)] || $slack < [lindex $worst($key) 0]} {
      set start [get_full_name [get_property $path startpoint]]
      set worst($key) [list $slack [get_full_name $endpoint] $start]
    }
  }
  puts $report "\n$side paths: [llength $paths] endpoints, $failing failing"
  foreach key [lsort [array names worst]] {
    lassign $worst($key) slack endpoint start
    puts $report [format "%-6s %-22s %6d endpoints %5d failing  worst %8.3f  %s <- %s" $side $key \
      $count($key) $fails($key) $slack $endpoint $start]
  }
  foreach failure [lsort -real -index 0 $failures] {
    lassign $failure slack endpoint start
    puts $report [format "%-6s failing %8.3f  %s <- %s" $side $slack $endpoint $start]
  }
}

# NAMED PATHS
proc worst_to {label side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  set best ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$best eq "" || $slack < [lindex $best 0]} {
      set best [list $slack [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]]]
    }
  }
  if {$best eq ""} {
    error "$label: no path found"
  }
  lassign $best slack endpoint start
  puts $::report [format "%-6s %-40s %8.3f  %s <- %s" $side $label $slack $endpoint $start]
}

proc registers_named {pattern} {
  set cells [lsearch -all -inline -regexp [lmap cell [all_registers -cells] {get_full_name $cell}] $pattern]
  if {![llength $cells]} {
    error "no register matches $pattern"
  }
  return [get_cells $cells]
}

puts $report ""
foreach side {max min} {
  worst_to "smp_clk, register to register" $side -from [all_registers -clock_pins] \
    -to [get_clocks smp_clk]
}
if {$level eq "acq_chip"} {
  # Mode A capture: data valid from 5.5 ns after one adc_dclk edge to 1.0 ns after the next
  foreach side {max min} {
    worst_to "capture, adc_data to u_capture" $side -from [get_ports adc_data*]
  }

  # Tracker loop: n + 1 to n + 6 from the capture register output to the NCO increment
  set stages {
    "loop stage 1, table look-up" {^u_tracker/(position|sine|cosine|double_sine)[\[$]}
    "loop stage 2, mix" {^u_tracker/(mix_q|mix_i|ripple)[\[$]}
    "loop stage 3, ripple removal" {^u_tracker/(quadrature|amplitude)[\[$]}
    "loop stage 4, low-pass filter" {^u_tracker/filtered[\[$]}
    "loop stage 5, PI filter" {^u_tracker/(prop|integ|error_magnitude)[\[$]}
    "loop stage 6, frequency and NCO" {^u_tracker/(preset|nco_freq|nco_phase)[\[$]}
  }
  # Each stage's worst path overall, then its worst from the loop's own registers,
  # leaving out the ring's configuration registers.
  set loop_cells [registers_named {^u_capture/pos_data[\[$]}]
  foreach {label pattern} $stages {
    set loop_cells [concat $loop_cells [registers_named $pattern]]
  }
  foreach {label pattern} $stages {
    set cells [registers_named $pattern]
    foreach side {max min} {
      worst_to "$label ([llength $cells] registers)" $side -to $cells
      worst_to "$label, from the loop" $side -from $loop_cells -to $cells
    }
  }
}
close $report
puts "speed probe: $out/$corner.txt"
