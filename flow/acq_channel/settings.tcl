set design acq_channel

# VIEWS
set sram_master RM_IHPSG13_1P_1024x32_c2_bm_bist
lappend lefs $sram_dir/lef/$sram_master.lef
lappend liberty(slow) $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
lappend liberty(fast) $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib

# FLOORPLAN
set utilization 0.52                   ;# of the core outside the SRAM row and its halo
set aspect_ratio 2.0                   ;# width over height
set core_margin_x 4.8
set core_margin_y 3.78
set sram_count 3
set sram_orientation R0                ;# pins on the bottom edge, facing the logic
set sram_halo 10.0
set sram_channel_min 20.0
set gap_density 50.0                   ;# percent of a gap between SRAMs that cells may take
set pin_layer Metal4
set pin_size {0.24 0.96}
set pin_edge_margin 20.0
set pin_groups {
  core_clk smp_clk core_rst_n smp_rst_n smp_data* evt_* corr_* lag_* rd_* cfg_*
  scan_in scan_out scan_en test_mode
}

# POWER GRID
set rail_width 0.44
set strap_metal5 {width 2.0 pitch 25.0 offset 5.0}
set strap_topmetal1 {width 3.0 pitch 50.0 offset 32.0}
set supply_pin_layer TopMetal1

# PLACEMENT
set place_density 0.62
set routing_layers Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set scan_lockup_master sg13g2_dllrq_1

# SPARES (flow/common/spares.tcl)
set spare_grid {6 2}                   ;# columns and rows over the standard-cell area
set spare_reach 500.0                  ;# um, Manhattan, from any register to a group's centre
