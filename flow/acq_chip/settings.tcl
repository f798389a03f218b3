set design acq_chip

# VIEWS
set sram_master RM_IHPSG13_1P_1024x16_c2_bm_bist
set partition_master acq_channel
# The partition's views from its routed database. Synthesis may read the placed abstract
# instead (PARTITION_VIEWS), whose outline, pins and obstructions are the same, so that
# the top's synthesis needs no routed partition.
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views $::env(PARTITION_VIEWS)
} else {
  set partition_views build/acq_channel/views
}
set partition_gds build/acq_channel/final.gds
lappend lefs $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/bondpad_70x70.lef \
  $sram_dir/lef/$sram_master.lef $partition_views/acq_channel.lef
lappend liberty(slow) $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib $partition_views/acq_channel_slow.lib
lappend liberty(fast) $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib $partition_views/acq_channel_fast.lib
lappend dont_use sg13g2_IOPad*

# FLOORPLAN
set slots_per_side 36                  ;# 30 data pads and their supplies on the west and north
set io_offset 140.0                    ;# bond pad and seal ring outside the pads
set ring_allowance 30.0                ;# core ring between the pads and the core
set capture_strip 30.0
set partition_channel 40.0
set east_corridor 40.0
set sram_halo 10.0
set north_orientation R0
set south_orientation MX
set band_utilization 0.5
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
  sg13g2_Filler400 sg13g2_Filler200}

# Pad sides by instance name, the first match winning
set pad_sides {
  west  {^u_pad_adc_data_([0-9]|[12][0-9])$ _w[0-9]+$}
  north {^u_pad_adc_data_[3-5][0-9]$ _n[0-9]+$}
  east  {^u_pad_host_ _e[0-9]+$}
  south {^u_pad_}
}

# Units with a place of their own in the band, as {instance pattern, width, height}
set host_region {u_host/* 300.0 600.0}
set clock_region {{u_clocks/* u_resets/*} 120.0 120.0}

# SCAN
# The divider and the multiplexer's select registers run on the raw sources.
set scan_excluded {u_clocks/div2_q* u_clocks/u_div2_rst/* u_clocks/u_smp_mux/*}
set scan_chains {4 5}

# POWER GRID
set rail_width 0.44
set strap_metal5 {width 2.0 pitch 25.0 offset 5.0}
set strap_topmetal1 {width 3.0 pitch 50.0 offset 12.0}
set strap_topmetal2 {width 5.0 pitch 75.0 offset 20.0}
set core_ring {width 10.0 spacing 3.0 offset 4.0}

# PLACEMENT
set place_density 0.55
set routing_layers Metal2-TopMetal1
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set scan_lockup_master sg13g2_dllrq_1
set legalize_reach {800 800}          ;# repeaters over a partition move past its edge

# CLOCK TREE
set clock_routing_layers Metal3-TopMetal1
set clock_estimate_layer Metal5
set clock_buffer_distance 150
set trunk_step 300.0
set strip_reach 100.0                   ;# capture strip registers lie this close to the core's edge
