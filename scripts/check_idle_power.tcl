foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design acq_chip
read_sdc $::env(POWER_SDC)

# PARASITICS
# The partition's own extraction is read into each of its four instances.
if {$::env(POWER_TOP_SPEF) ne ""} {
  read_spef $::env(POWER_TOP_SPEF)
}
if {$::env(POWER_PARTITION_SPEF) ne ""} {
  foreach partition {u_channel0 u_channel1 u_channel2 u_channel3} {
    read_spef -path $partition $::env(POWER_PARTITION_SPEF)
  }
}

# The nets between the ports and the pads' bond side have no wires in the
# extraction, and only pad power depends on them, so they are not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set parasitics [sta::redirect_string_end]
# An output that drives nothing (a spare's) has no wire either.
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
set unannotated_top 0
set unannotated_partitions 0
set section none
foreach line [split $parasitics "\n"] {
  if {[regexp {^Found [0-9]+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially eq "" ? "unannotated" : "partial"}]
  } elseif {$section eq "unannotated" && [regexp {^\s*(u_channel[0-3]/\S+)} $line -> driver]} {
    if {![drives_nothing $driver]} {
      incr unannotated_partitions
    }
  } elseif {$section eq "unannotated" && [regexp {^\s*(\S+)\s*$} $line -> driver]
      && ![regexp {^([^/]+|u_pad_[^/]+/pad)$} $driver] && ![drives_nothing $driver]} {
    incr unannotated_top
  }
}

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
regexp {vcd\s+([0-9]+)} $annotation -> annotated
regexp {unannotated\s+([0-9]+)} $annotation -> unannotated

# POWER BY CELL CLASS
# Standard cells are every cell of the kit's core library, clock tree and
# fill included. The SRAMs and the pad ring are summed apart.
set scene [sta::cmd_scene]
foreach class {standard sram pad other} {
  set power($class) 0.0
  set cells($class) 0
}
foreach part {top partitions} {
  set standard($part) 0.0
}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  set master [get_property $inst ref_name]
  if {[string match sg13g2_IOPad* $master] || [string match bondpad_* $master]
      || [regexp {^sg13g2_(Corner|Filler[0-9]+)$} $master]} {
    set class pad
  } elseif {[string match RM_IHPSG13_* $master]} {
    set class sram
  } elseif {[string match sg13g2_* $master]} {
    set class standard
  } else {
    set class other
  }
  set total [lindex [sta::instance_power $inst $scene] 3]
  set power($class) [expr {$power($class) + $total}]
  incr cells($class)
  if {$class eq "standard"} {
    set part [expr {[string match u_channel*/* [get_full_name $inst]] ? "partitions" : "top"}]
    set standard($part) [expr {$standard($part) + $total}]
  }
}

puts [format "power: standard_mw %.4f top_mw %.4f partitions_mw %.4f sram_mw %.4f pad_mw %.4f\
  standard_cells %d srams %d pads %d other %d annotated %d unannotated %d\
  unannotated_top_drivers %d unannotated_partition_drivers %d adc_period_ns %.3f" \
  [expr {1e3 * $power(standard)}] [expr {1e3 * $standard(top)}] [expr {1e3 * $standard(partitions)}] \
  [expr {1e3 * $power(sram)}] [expr {1e3 * $power(pad)}] \
  $cells(standard) $cells(sram) $cells(pad) $cells(other) $annotated $unannotated \
  $unannotated_top $unannotated_partitions [get_property [get_clocks adc_dclk] period]]
report_power
