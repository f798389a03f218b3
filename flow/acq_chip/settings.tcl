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
# The kit's supply pads break its rules where they abut another pad: IOVDD's contacts
# come within Cnt.b of the next pad's, and VDD and IOVDD beside each other break Cnt.b and
# TV2.b. So a supply pad keeps one I/O site from each pad beside it, which a 1 um filler
# fills. West and north then need 36 pads and 12 um of gaps.
set supply_gap 1.0
# Outside the pads lie the bond pad (70 um), the bond pad's clearance to the seal ring
# (Pad.dR, 25 um) and the seal ring (36.4 um): 131.4 um of the offset.
set io_offset 134.0
set ring_allowance 21.0                ;# core ring between the pads and the core
set capture_strip 30.0
set south_strip 15.0                   ;# pad buffers below the south partitions
set partition_channel 30.0
set east_corridor 20.0                 ;# host output registers beside their pads
set sram_halo 10.0
set partition_halo 1.0
set pad_reach 60.0                     ;# a pad's buffer or register from its pin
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
set strap_topmetal1 {width 3.0 pitch 50.0}
set strap_topmetal2 {width 5.0 pitch 75.0 offset 20.0}
set core_ring {width 5.0 spacing 2.0 offset 2.0}

# Rows in the west strip and in the channel between partitions reach the supply only
# through the TopMetal1 straps that cross them, so a pair of straps must lie in each. The east
# corridor's rails reach the core ring, and it must keep room beside the straps for a host
# output register. The pitch nearest the nominal one at which some offset does all three
# is taken, with the offset that centres the pairs best. Returns {offset pitch}.
proc topmetal1_straps {block} {
  set dbu [$block getDbUnitsPerMicron]
  set box0 [[$block findInst u_channel0] getBBox]
  set box1 [[$block findInst u_channel1] getBBox]
  set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set core_ux [expr {[[$block getCoreArea] xMax] / double($dbu)}]
  set gaps [list [list $core_lx [expr {[$box0 xMin] / double($dbu)}]] \
    [list [expr {[$box0 xMax] / double($dbu)}] [expr {[$box1 xMin] / double($dbu)}]]]
  set corridor_lx [expr {[$box1 xMax] / double($dbu)}]
  dict with ::strap_topmetal1 {
    set pair [expr {3 * $width}]
    set nominal $pitch
  }
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
    set pitch [expr {$nominal + $step * $::site_width}]
    set best ""
    for {set offset 0.0} {$offset < $pitch} {set offset [expr {$offset + $::site_width}]} {
      set worst 0.0
      foreach gap $gaps {
        lassign $gap lx ux
        set centred ""
        for {set x [expr {$core_lx + $offset}]} {$x < $ux} {set x [expr {$x + $pitch}]} {
          if {$x >= $lx + 2.0 && $x + $pair <= $ux - 2.0} {
            set centred [expr {abs($x + $pair / 2 - ($lx + $ux) / 2)}]
          }
        }
        set worst [expr {$centred eq "" ? 1e9 : max($worst, $centred)}]
      }
      set free 0.0
      set edge $corridor_lx
      for {set x [expr {$core_lx + $offset}]} {$x < $core_ux} {set x [expr {$x + $pitch}]} {
        if {$x + $pair > $corridor_lx} {
          set free [expr {max($free, $x - $edge)}]
          set edge [expr {max($edge, $x + $pair)}]
        }
      }
      set free [expr {max($free, $core_ux - $edge)}]
      if {$worst < 1e9 && $free >= 20.0 && ($best eq "" || $worst < [lindex $best 1])} {
        set best [list $offset $worst]
      }
    }
    if {$best ne ""} {
      utl::info FLW 45 [format "TopMetal1 straps at a %.2f um pitch from %.2f um past the core's\
        west edge." $pitch [lindex $best 0]]
      return [list [lindex $best 0] $pitch]
    }
  }
  utl::error FLW 44 "No TopMetal1 strap pitch and offset put a pair in the west strip and the\
    channel and leave the corridor free."
}

# PLACEMENT
set place_density 0.55
set routing_layers Metal2-TopMetal1
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set scan_lockup_master sg13g2_dllrq_1
set legalize_reach {800 800}          ;# repeaters over a partition move past its edge

# SPARES (flow/common/spares.tcl)
set spare_min_groups 18                ;# about 1% of the top's standard-cell area
set spare_reach 500.0                  ;# um, Manhattan, from any register to a group's centre

# CLOCK TREE
set clock_routing_layers Metal3-TopMetal1
set clock_estimate_layer Metal5
set clock_buffer_distance 150
set trunk_step 300.0
set strip_reach 100.0                   ;# capture strip registers lie this close to the core's edge
