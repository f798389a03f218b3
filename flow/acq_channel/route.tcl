source flow/common/session.tcl
source flow/common/place.tcl
source flow/acq_channel/settings.tcl

set ::clock_tree_built 1
open_stage [build_path cts.odb]
set_propagated_clock [all_clocks]

# SRAM INPUT DIODES
# A long net into an SRAM input can rise to Metal4 or Metal5 beside its driver and come
# down near the SRAM, so that the lower metal at the SRAM's pin is etched while the net
# holds no diffusion. The kit's rule credits the driver's diffusion there, and
# repair_antennas with it; a stricter reading of the kit's deck, which credits no
# diffusion that only a higher metal joins, found a Metal3 ratio of 205 at one SRAM data
# input (runs/antenna-strict.rst). 200 times the smallest SRAM input gate (0.2 um2) is
# about 200 um of minimum-width Metal3, so each SRAM input whose net spans 100 um or more
# gets a diode beside its pin.
set sram_diode_span 100.0   ;# um, half-perimeter of the net's pins
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set sram_diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span < $sram_diode_span} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create [ord::get_db_block] $diode_master sram_diode_[incr sram_diodes]]
    $diode setLocation [expr {int($x)}] [expr {int($y)}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
  }
}
utl::info FLW 64 "$sram_diodes diodes placed at SRAM inputs."
global_connect
legalize

# GLOBAL ROUTE
set_routing_layers -signal $routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir [build_path reports]
global_route -congestion_report_file [build_path reports/congestion.rpt] -verbose

# REPAIR
# Setup reads worse here than after extraction, so only what global routing broke is
# repaired, and the moved cells are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
# The SRAM outputs drive 64 fF at most, and the antenna diodes and detailed
# wires added after this step took two of them to 77 fF from a 20% margin.
repair_design -cap_margin 40 -slew_margin 10

# SRAM INPUT DRIVERS
# The SRAMs allow 0.60 ns of slew at an input, and the estimate here read less than
# 90% of it where detailed routing then gave 0.70 ns behind a hold cell (R51) and
# 0.63 ns behind a buf_2 (R56). Every SRAM input is therefore driven by a buf_4 or
# stronger: a weaker buffer is resized, and any other driver gets a buf_4 beside the
# pin, created in the database and legalized once (insert_buffer legalizes the block
# for each). This runs before the hold repair, which times the new cells, and again
# after it for the hold cells it puts ahead of the pins.
proc drive_sram_inputs {round} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set strong [$db findMaster sg13g2_buf_4]
  set resized 0
  set buffered 0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "" || [$driver isDoNotTouch]} {
        continue
      }
      set master [[$driver getMaster] getName]
      if {[regexp {^sg13g2_buf_(4|8|16)$} $master]} {
        continue
      }
      if {[regexp {^sg13g2_buf_[12]$} $master]} {
        $driver swapMaster $strong
        incr resized
        continue
      }
      set name sram_drive_${round}_[incr buffered]
      set buffer [odb::dbInst_create $block $strong $name]
      set pin_net [odb::dbNet_create $block ${name}_net]
      $iterm disconnect
      $iterm connect $pin_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $pin_net
      lassign [$iterm getAvgXY] - x y
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
    }
  }
  global_connect
  legalize
  utl::info FLW 65 "SRAM inputs, $round: $resized drivers resized to sg13g2_buf_4, $buffered buffers inserted."
}

drive_sram_inputs before_hold
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.15 -repair_tns 100 \
  -max_buffer_percent 10
drive_sram_inputs after_hold
repair_design -cap_margin 40 -slew_margin 30
legalize
global_route -end_incremental -congestion_report_file [build_path reports/congestion_repair.rpt]

# ANTENNAS
# The margin leaves room for the longer wires of detailed routing.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement

# DECAP AND FILL
# Decap goes in before detailed routing, which then keeps Metal1 clear of it. The
# legalizer must see the decap before the fill cells close the rows, and they hold no decap.
set decap_cells {sg13g2_decap_8 0.028 sg13g2_decap_4 0.014}   ;# pF, gate area at 10 fF/um2
analyze_power_grid -net VDD
insert_decap -target_cap 100 -cells $decap_cells
legalize
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc [build_path reports/route_drc.rpt] -droute_end_iter 64 -verbose 1

# A violation left after detailed routing gets another diode round and another route.
# Only the fill cells make room for the diodes, since remove_fillers takes the decap too.
set rounds 0
while {[check_antennas -report_file [build_path reports/antenna.rpt]] > 0 && $rounds < 3} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  legalize
  repair_antennas sg13g2_antennanp -iterations 1
  legalize
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc [build_path reports/route_drc.rpt] -droute_end_iter 64 -verbose 1
  incr rounds
}

global_connect
check_power_nets
report_design_area
finish_stage route
