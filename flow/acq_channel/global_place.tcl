source flow/common/session.tcl
source flow/common/place.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/acq_channel/settings.tcl

open_stage [build_path pdn.odb]

set_routing_layers -signal $routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -density $place_density -routability_driven -timing_driven

# SCAN CHAIN
set block [ord::get_db_block]
stitch_scan_chain partition [scan_flops] [[$block findBTerm scan_in] getNet] \
  [$block findBTerm scan_out] $scan_lockup_master

# SPARES
# On a grid over the standard-cell area: the core south of the SRAM row and its halo.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set sram_south [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set sram_south [expr {min($sram_south, [[$inst getBBox] yMin])}]
  }
}
set spare_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {$sram_south / double($dbu) - $sram_halo}]]
set spares [create_spares [spare_grid_points $spare_box {*}$spare_grid]]
global_connect

# A legal placement lets the checks judge keep-outs and the grid here.
legalize
fix_spares $spares
check_power_nets

estimate_parasitics -placement
report_stage_timing global_place
finish_stage global_place
