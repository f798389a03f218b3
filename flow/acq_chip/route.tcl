source flow/common/session.tcl
source flow/common/place.tcl
source flow/acq_chip/settings.tcl

set ::clock_tree_built 1
open_stage [build_path cts.odb]

# WIRE RC OF THE ESTIMATE
# The kit's flow values (setRC.tcl) give Metal2 2.54 and Metal3 1.54 ohm/um, against
# 0.44 in this chip's extraction, and 1.3 to 1.8 times its capacitance on Metal2 to Metal4.
# On the capture clock's long nets that made the global-route estimate of mode A hold 1.0
# ns worse than sign-off's (runs/capture-hold.rst): the sample clock's pad net alone read
# 0.518 ns of wire delay against 0.097. The route stage takes the layer values fitted to
# the extraction instead (scripts/fit_layer_rc.py, make layer-rc).
source flow/acq_chip/layer_rc.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# A diode for a net into a pad or across a partition can land more than 100 rows from
# any row, where the placer inside repair_antennas gives up (DPL-0036). Such diodes are
# removed again, and the net is left to the diode round after detailed routing. The diodes
# that stay are returned, and the caller legalizes them.
proc repair_antennas_in_rows {args} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set failed [catch {repair_antennas sg13g2_antennanp {*}$args} message]
  set diodes {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend diodes $inst
    }
  }
  if {!$failed} {
    return $diodes
  }
  utl::warn FLW 61 "Antenna repair stopped: $message"
  set rows [lmap row [$block getRows] {$row getBBox}]
  set kept {}
  foreach inst $diodes {
    set box [$inst getBBox]
    set inside 0
    foreach row $rows {
      if {[$box xMin] >= [$row xMin] && [$box xMax] <= [$row xMax]
          && [$box yMin] >= [$row yMin] && [$box yMax] <= [$row yMax]} {
        set inside 1
        break
      }
    }
    if {$inside} {
      lappend kept $inst
    } else {
      odb::dbInst_destroy $inst
    }
  }
  utl::info FLW 62 "[expr {[llength $diodes] - [llength $kept]}] diodes outside the rows removed."
  return $kept
}

# PARTITION INPUTS
# The partition's abstract carries no antenna values, so a net into it could break the rule
# in the GDS while check_antennas passed (ratio 1591 on Metal4 at cfg_baseline_shift[3] of
# u_channel0 in the stricter deck). Each signal input is given the gate area of the smallest
# input that the flow puts behind a port (the A pin of sg13g2_dlygate4sd3_1), so the
# repairs and checks below judge these nets as well. The partition's own metal behind the
# pin is not counted. An abstract that brings its own values keeps them.
set partition_gate_area 0.1092   ;# um2
foreach mterm [[[ord::get_db] findMaster $partition_master] getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"
      && ![$mterm hasDefaultAntennaModel]} {
    [$mterm createDefaultAntennaModel] addGateAreaEntry $partition_gate_area
  }
}

# PARTITION PIN DIODES
# Each partition input gets a diode beside its pin, and each gate that a partition output
# drives gets one beside it, since the outputs carry no diffusion area either.
proc place_diode {net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set inst [odb::dbInst_create $block $master partition_diode_[incr ::diode_count]]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
set ::diode_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      place_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load ne $iterm && [$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          place_diode $net $x $y
        }
      }
    }
  }
}
utl::info FLW 60 "$::diode_count diodes placed at partition pins."
global_connect
legalize $legalize_reach

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir [build_path reports]
global_route -congestion_report_file [build_path reports/congestion.rpt] -verbose

# REPAIR
estimate_parasitics -global_routing
report_stage_timing global_route
global_route -start_incremental
# Timing is repaired in the clock tree stage and the routed ECO, which see one corner at
# a time. With both loaded, the generated clocks carry the slow corner's latency into the
# fast one, and a setup repair here removed 212 of the hold buffers for host paths that
# only that mix fails.
repair_design -cap_margin 40 -slew_margin 10

# CAPTURE HOLD
# The clock tree stage's hold repair stops at its estimate of mode B's setup on the capture
# inputs. That estimate read at least 1.4 ns worse than sign-off in R16, where four capture
# registers kept a mode A hold miss of up to 0.43 ns at the slow corner with 2.0 ns of mode
# B setup to spare. Capture registers short of the target at the slow corner get delay
# cells ahead of their data pin, judged with the fitted wire RC above.
set hold_target 0.35
array set cell_delay {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd2_1 0.33 sg13g2_dlygate4sd1_1 0.25}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set hold_cells 0
foreach pin [get_pins u_capture/*/D] {
  set paths [find_timing_paths -to $pin -path_delay min -scenes slow]
  if {[llength $paths] == 0} {
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  if {$slack >= $hold_target} {
    continue
  }
  set missing [expr {$hold_target - $slack}]
  set cells {}
  foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1} {
    while {$missing > 0.5 * $cell_delay($cell)} {
      lappend cells $cell
      set missing [expr {$missing - $cell_delay($cell)}]
    }
  }
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  set load $pin
  foreach cell $cells {
    set inserted [insert_buffer -buffer_cell $cell -load_pins $load \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name capture_hold]
    set load [get_pins -of_objects $inserted -filter "direction==input"]
    incr hold_cells
  }
  utl::info FLW 90 [format "%s: hold %.3f ns at slow, %s" [get_full_name $pin] $slack $cells]
}
utl::info FLW 91 "$hold_cells capture hold cells inserted."

# CAPTURE CHAIN DIODES
# Behind the photomultiplier hold gates the chains of hold cells have no pad diffusion
# on their nets, and the stricter reading of the kit's deck found gates there over the
# ratio (R53, two hold cells in the west strip). Every input on those nets gets a diode
# beside it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set capture_diodes 0
foreach gate [[ord::get_db_block] getInsts] {
  if {![string match u_capture/gen_hold* [$gate getName]]} {
    continue
  }
  set net [[$gate findITerm X] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[$load getInst] getMaster] eq $diode_master} {
        continue
      }
      lassign [[$load getInst] getLocation] x y
      set diode [odb::dbInst_create [ord::get_db_block] $diode_master capture_diode_[incr capture_diodes]]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      if {[string match sg13g2_dlygate* [[[$load getInst] getMaster] getName]]} {
        set next [[[$load getInst] findITerm X] getNet]
      }
    }
    set net $next
  }
}
utl::info FLW 92 "$capture_diodes diodes placed on the photomultiplier capture chains."
global_connect
legalize $legalize_reach
global_route -end_incremental -congestion_report_file [build_path reports/congestion_repair.rpt]

# ANTENNAS
repair_antennas_in_rows -iterations 5 -ratio_margin 30
legalize $legalize_reach
check_placement

# DECAP AND FILL
set decap_cells {sg13g2_decap_8 0.028 sg13g2_decap_4 0.014}   ;# pF, gate area at 10 fF/um2
analyze_power_grid -net VDD
insert_decap -target_cap 100 -cells $decap_cells
legalize $legalize_reach
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc [build_path reports/route_drc.rpt] -droute_end_iter 64 -verbose 1

# The router inserts jumpers only into global routes, so a violation left after detailed
# routing gets a diode round and another route. Only the new diodes may move then. A routed
# cell that the legalizer moves leaves its wires short of the pin: a mux beside a diode
# moved 12 um inside the clock unit's fence, and its clock net failed DRT-0206.
set rounds 0
while {[set violations [check_antennas -report_file [build_path reports/antenna.rpt]]] > 0
       && $rounds < 3} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set diodes {}
  foreach diode [repair_antennas_in_rows -iterations 1] {
    dict set diodes $diode 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $diodes $inst]} {
      $inst setPlacementStatus FIRM
      lappend locked $inst
    }
  }
  legalize $legalize_reach
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc [build_path reports/route_drc.rpt] -droute_end_iter 64 -verbose 1
  incr rounds
}
if {$violations > 0} {
  utl::warn FLW 63 "$violations nets break the antenna rule after $rounds diode rounds."
}

global_connect
check_power_nets
report_design_area
finish_stage route
