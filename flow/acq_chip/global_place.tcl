source flow/common/session.tcl
source flow/common/place.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/acq_chip/settings.tcl
source flow/acq_chip/pad_neighbours.tcl

open_stage [build_path pdn.odb]

set_routing_layers -signal $routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Timing-driven placement aborts in the timer's required-time search here, and the
# routability mode diverged (GPL-0305) on this sparse core, so the top is placed for wire
# length and repaired after.
global_placement -density $place_density

# SCAN CHAINS
# The top's flops are split at the median x, the west half on the first chain.
set block [ord::get_db_block]
set flops [lsort -integer -index 1 [lmap flop [scan_flops] {list $flop [lindex [$flop getLocation] 0]}]]
set half [expr {[llength $flops] / 2}]
foreach chain $scan_chains members [list [lrange $flops 0 $half-1] [lrange $flops $half end]] {
  set source [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
  set sink [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
  stitch_scan_chain $chain [lmap entry $members {lindex $entry 0}] $source $sink $scan_lockup_master
}

# The top's scan inputs drive their chains only now, so their pad buffers come here.
if {[buffer_input_pads] > 0} {
  place_pad_neighbours FIRM
}

# SPARES
# Beside the top's own logic: a greedy cover of its registers, the band's units, the
# capture strips on the west and north and the host registers on the east, from the
# register nearest the core's centre.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}] \
  [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]]
lassign [spare_cover_points [spare_register_locations] $centre $spare_min_groups $spare_reach] \
  spare_points farthest
utl::info FLW 122 [format "%d spare groups; no register farther than %.1f um from one." \
  [llength $spare_points] $farthest]
set spares [create_spares $spare_points]
global_connect

# A legal placement lets the checks judge keep-outs and the grid here.
legalize $legalize_reach
fix_spares $spares
check_power_nets

estimate_parasitics -placement
report_stage_timing global_place
finish_stage global_place
