set view $::env(SPEED_GRADE_VIEW)
set corner $::env(SPEED_GRADE_CORNER)
set period $::env(SPEED_GRADE_PERIOD)
set build [expr {[info exists ::env(SPEED_GRADE_BUILD)] ? $::env(SPEED_GRADE_BUILD) : "build"}]
set level [expr {$view eq "partition" ? "acq_channel" : "acq_chip"}]
set ::env(FLOW_LEVEL) $level
set ::env(FLOW_SDC) constraints/$level/flow.sdc
source flow/common/session.tcl
source flow/acq_channel/settings.tcl
source flow/acq_chip/settings.tcl
set ::clock_tree_built 1
# The partition's views come from the measured build.
set liberty($corner) [lmap lib $liberty($corner) {regsub {^build/} $lib "$build/"}]

set out build/speed_grade/widths
file mkdir $out
set name ${view}_${corner}_$period

# CONSTRAINTS
source scripts/speed_grade_constraints.tcl
set mode_sdc [speed_grade_sdc $level $period $out/${name}_sdc]

# DESIGN
# The top and the partition are read from their routed databases. The flat view
# links both final netlists, so that the partitions' own sinks see the pulse
# that the top delivers, and reads the partition's SPEF into each copy.
set chip_spef $build/acq_chip/final_$corner.spef
set channel_spef $build/acq_channel/final_$corner.spef
if {$view eq "flat"} {
  foreach lib $liberty($corner) {
    if {![string match acq_channel_* [file tail $lib]]} {
      read_liberty $lib
    }
  }
  read_verilog $build/acq_chip/final.v
  read_verilog $build/acq_channel/final.v
  link_design acq_chip
  set spefs [list $chip_spef]
  foreach partition {u_channel0 u_channel1 u_channel2 u_channel3} {
    lappend spefs [list -path $partition $channel_spef]
  }
} else {
  read_db $build/$level/final.odb
  foreach lib $liberty($corner) {
    read_liberty $lib
  }
  set spefs [list [expr {$level eq "acq_chip" ? $chip_spef : $channel_spef}]]
}
proc read_parasitics {} {
  foreach spef $::spefs {
    read_spef {*}$spef
  }
}
read_parasitics
read_sdc $mode_sdc
# The port loads set by the constraints reach the nets' reduced models only on a
# second read.
read_parasitics
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
report_parasitic_annotation

# SINKS
# Every pin with a minimum pulse width arc in its Liberty view, with the width
# needed for a high pulse (opened by a rising edge) and a low one.
proc needed_widths {pin} {
  set needed {}
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ne "width"} {
        continue
      }
      foreach arc [$edge timing_arcs] {
        set width [tcl::mathfunc::max {*}[$edge arc_delays $arc]]
        set key [$arc from_edge_name]
        if {![dict exists $needed $key] || $width > [dict get $needed $key]} {
          dict set needed $key $width
        }
      }
    }
    $edges finish
  }
  return $needed
}

proc kind_of {cell} {
  switch -glob $cell {
    RM_IHPSG13_* { return sram }
    sg13g2_*lgcp* { return gate }
    sg13g2_dl* { return latch }
    sg13g2_*df* { return flop }
    default { return other }
  }
}

# Rising and falling arrivals at the pin for each clock, early and late, in ns.
# Only the clock's own tags are read. report_arrival also lists the tags that
# time a generated clock's source latency, whose falling arrivals leave out the
# edge's time, so that a pin on host_clk's or smp_clk's source path would show
# a low phase 5 ns too short.
proc arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) [\^v] \(clock (?:prop|ideal)\)} $tag -> clock]} {
          continue
        }
        set arrival [expr {[$path arrival] * 1e9}]
        set key [list $clock $transition $side]
        if {![dict exists $found $key]
            || ($side eq "min" && $arrival < [dict get $found $key])
            || ($side eq "max" && $arrival > [dict get $found $key])} {
          dict set found $key $arrival
        }
      }
      $paths finish
    }
  }
  set clocks {}
  dict for {key arrival} $found {
    lassign $key clock transition side
    dict set clocks $clock $transition $side $arrival
  }
  return $clocks
}

# WIDTHS
# A pulse is measured between the opening and closing edges at the pin itself,
# both early or both late, since they travel the same tree. The narrower of the
# two is kept, and the pessimistic width (early close against late open) is
# kept beside it.
proc phase {open close period} {
  return [expr {fmod($close - $open + 2.0 * $period, $period)}]
}

set table [open $out/$name.tsv w]
puts $table [join {pin cell kind clock period needed_high needed_low high low high_pessimistic
  low_pessimistic slack_high slack_low} \t]
set sinks 0
set unclocked 0
set one_edge {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction==input"] {
    set needed [needed_widths $pin]
    if {![dict size $needed]} {
      continue
    }
    # Reset pins carry width arcs too, and their arrivals are data.
    if {![llength [get_property $pin clocks]]} {
      incr unclocked
      continue
    }
    set found [arrivals $pin]
    if {![dict size $found]} {
      error "no clock arrival read at [get_full_name $pin]"
    }
    dict for {clock edges} $found {
      if {![dict exists $edges rise] || ![dict exists $edges fall]} {
        lappend one_edge "[get_full_name $pin] $clock"
        continue
      }
      set clock_period [get_property [get_clocks $clock] period]
      set rise_early [dict get $edges rise min]
      set rise_late [dict get $edges rise max]
      set fall_early [dict get $edges fall min]
      set fall_late [dict get $edges fall max]
      set high [expr {min([phase $rise_early $fall_early $clock_period], \
        [phase $rise_late $fall_late $clock_period])}]
      set low [expr {min([phase $fall_early $rise_early $clock_period], \
        [phase $fall_late $rise_late $clock_period])}]
      set high_pessimistic [phase $rise_late $fall_early $clock_period]
      set low_pessimistic [phase $fall_late $rise_early $clock_period]
      set needed_high [expr {[dict exists $needed rise] ? [dict get $needed rise] * 1e9 : 0.0}]
      set needed_low [expr {[dict exists $needed fall] ? [dict get $needed fall] * 1e9 : 0.0}]
      puts $table [join [list [get_full_name $pin] $master [kind_of $master] $clock \
        [format %.3f $clock_period] [format %.4f $needed_high] [format %.4f $needed_low] \
        [format %.4f $high] [format %.4f $low] [format %.4f $high_pessimistic] \
        [format %.4f $low_pessimistic] [format %.4f [expr {$high - $needed_high}]] \
        [format %.4f [expr {$low - $needed_low}]]] \t]
      incr sinks
    }
  }
}
close $table
if {[llength $one_edge]} {
  error "[llength $one_edge] sinks see only one edge of their clock: [lrange $one_edge 0 9]"
}
puts "speed grade widths: $sinks clocked sinks, $unclocked pins with a width arc and no clock, $out/$name.tsv"
