# Rows written to PMT_OUT, tab-separated:
#   pin BIT P2C_TRANSITIONS_PER_US
#   cell BIT NAME MASTER SCOPE KIND INTERNAL_MW SWITCHING_MW LEAKAGE_MW TOTAL_MW
#   sum GROUP SCOPE KIND CELLS INTERNAL_MW SWITCHING_MW LEAKAGE_MW TOTAL_MW
#   top NAME MASTER OUTPUT_NET TOTAL_MW, for every cell of the top's own logic above 0.1 uW
# GROUP is pmt for adc_data[47:0] and pos for adc_data[59:48]. SCOPE is pads for
# cells at the top's own level (the flow's pad buffers, wire buffers and hold
# cells) and u_capture for cells inside the capture unit.
foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design acq_chip
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_TOP_SPEF)
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
set scene [sta::cmd_scene]

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp {vcd\s+([0-9]+)} $annotation -> annotated] || $annotated == 0} {
  puts "power_rate_pmt: FAIL (no activity read from $::env(POWER_VCD))"
  exit 1
}

proc register_clock {inst} {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# PATH FROM EACH PAD
# Every cell from the pad's p2c to the first register, through buffers and
# delay cells, with the antenna diodes on the way. Anything else stops the script.
set out [open $::env(PMT_OUT) w]
set failures 0
array set sum {}
for {set bit 0} {$bit < 60} {incr bit} {
  set group [expr {$bit < 48 ? "pmt" : "pos"}]
  set p2c [get_pins u_pad_adc_data_$bit/p2c]
  puts $out [join [list pin $bit [format %.3f [expr {[lindex [get_property $p2c activity] 0] * 1e-6}]]] "\t"]
  set front [list $p2c]
  set reached {}
  set seen {}
  while {[llength $front] > 0} {
    set driver [lindex $front 0]
    set front [lrange $front 1 end]
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] == 0} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"] {
      set inst [get_cells -of_objects $load]
      set name [get_full_name $inst]
      if {[lsearch -exact $seen $name] >= 0} {
        continue
      }
      lappend seen $name
      set master [get_property $inst ref_name]
      set scope [expr {[string match u_capture/* $name] ? "u_capture" : "pads"}]
      set values [lrange [sta::instance_power $inst $scene] 0 3]
      if {[register_clock $inst] ne ""} {
        set kind register
        lappend reached "$name/[get_property $load lib_pin_name]"
      } elseif {[string match sg13g2_dlygate* $master]} {
        set kind hold
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set kind buffer
      } elseif {[regexp {^sg13g2_and2_} $master]} {
        set kind hold_gate
      } elseif {$master eq "sg13g2_antennanp"} {
        set kind diode
      } else {
        puts "power_rate_pmt: bit $bit reaches $name ($master), neither buffer, delay cell nor register"
        incr failures
        continue
      }
      puts $out [join [concat cell $bit $name $master $scope $kind \
        [lmap value $values {format %.5f [expr {1e3 * $value}]}]] "\t"]
      set key [list $group $scope $kind]
      if {![info exists sum($key)]} {
        set sum($key) {0 0.0 0.0 0.0 0.0}
      }
      set totals [list [expr {[lindex $sum($key) 0] + 1}]]
      foreach a [lrange $sum($key) 1 end] b $values {
        lappend totals [expr {$a + $b}]
      }
      set sum($key) $totals
      if {$kind ni {register diode}} {
        lappend front [get_pins -of_objects $inst -filter "direction == output"]
      }
    }
  }
  set expected [expr {$bit < 48 ? "pmt_data\\\[$bit\\\]" : "pos_data\\\[[expr {$bit - 48}]\\\]"}]
  if {[llength $reached] != 1 || ![regexp "^u_capture/${expected}.*/D\$" [lindex $reached 0]]} {
    puts "power_rate_pmt: bit $bit reaches {$reached}, not its capture register's D pin alone"
    incr failures
  }
}
foreach key [lsort [array names sum]] {
  set values [lrange $sum($key) 1 end]
  puts $out [join [concat sum $key [lindex $sum($key) 0] \
    [lmap value $values {format %.5f [expr {1e3 * $value}]}]] "\t"]
}

# TOP CELLS
# For sorting the top's remaining idle power by clock tree and unit.
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {[string match u_channel* $name] || ![string match sg13g2_* $master] || [string match sg13g2_IOPad* $master]} {
    continue
  }
  set total [lindex [sta::instance_power $inst $scene] 3]
  if {$total < 1e-7} {
    continue
  }
  set output [lindex [get_pins -quiet -of_objects $inst -filter "direction == output"] 0]
  set net [expr {$output eq "" ? "" : [get_full_name [get_nets -quiet -of_objects $output]]}]
  puts $out [join [list top $name $master $net [format %.5f [expr {1e3 * $total}]]] "\t"]
}
close $out
if {$failures > 0} {
  puts "power_rate_pmt: FAIL ($failures unexpected paths)"
  exit 1
}
puts "power_rate_pmt: [array size sum] sums of 60 pad paths, annotated pins $annotated"
