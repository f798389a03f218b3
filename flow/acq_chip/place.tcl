source flow/common/session.tcl
source flow/common/place.tcl
source flow/acq_chip/settings.tcl

open_stage [build_path global_place.odb]

set_routing_layers -signal $routing_layers
estimate_parasitics -placement

# CLOCK DEFINITION CELLS
# Generated clocks sit on these cells' outputs. Repair cloned the divider's buffer once,
# and the clone then drove the adc_clk_out pad, which left that clock without a path from
# its master. The host clock's delay line keeps its sized cells.
set_dont_touch [get_cells {u_clocks/u_div2_buf/u_cell u_clocks/u_smp_mux/u_or u_host/u_host_clk_delay/*}]

# HOST CLOCK TRIM
# With the four delay cells alone, the forwarded edge missed the host's setup by 0.06 ns at
# the fast corner while hold kept 0.60 ns at the slow corner, since the cells slow down with
# the corner more than the pads do. A short delay cell after the line adds about 0.10 ns at
# the fast corner and 0.22 ns at the slow corner.
set line_end [sta::sta_to_db_inst [get_cells u_host/u_host_clk_delay/gen_stage*3*]]
lassign [$line_end getLocation] x y
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins u_pad_host_clk/c2p \
  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name host_clk_trim
global_connect
set_dont_touch [get_cells host_clk_trim*]

# REPAIR
buffer_macro_outputs sg13g2_buf_2

# INPUT PAD BUFFERS
# Capture registers sit up to 600 um along the strip from their pads, which loaded two
# pads with 860 fF against their limit of 512 fF. Every data input pad drives a buffer
# beside its pin. The clock pads feed the tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach pad [$block getInsts] {
  set name [$pad getName]
  if {[[$pad getMaster] getName] ne "sg13g2_IOPadIn"
      || [regexp {^u_pad_(core_clk|adc_dclk|ring_clk|scan_clk)$} $name]} {
    continue
  }
  set output [$pad findITerm p2c]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
    continue
  }
  lassign [$output getAvgXY] - x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name [string map {u_pad_ pad_buffer_} $name]
}
legalize $legalize_reach

# Repair leaves a constant net alone, and test_mode, held at 0 in every mode, reaches the
# test multiplexers, reset synchronizers, clock gates and partitions across the die, so it
# is repaired with its case analysis lifted.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
legalize $legalize_reach
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
legalize $legalize_reach
optimize_mirroring
check_placement -verbose
global_connect
check_power_nets

estimate_parasitics -placement
report_stage_timing place
report_design_area
finish_stage place
