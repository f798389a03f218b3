source flow/common/session.tcl
source flow/common/scan.tcl
source flow/common/floorplan.tcl
source flow/acq_chip/settings.tcl
source flow/acq_chip/pad_neighbours.tcl

open_stage [build_path synth.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# ABC BUFFERS
set synthesized_area [cell_area]
set abc_buffers [remove_abc_buffers]

# SCAN FLOPS
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
lassign [insert_scan_flops $scan_enable $scan_excluded] flops kept

# TIE CELLS
repair_ties
set total_area [cell_area]

# PAD ORDER
lassign [master_size sg13g2_IOPadIn] pad_width pad_depth

proc pad_side {name} {
  foreach {side patterns} $::pad_sides {
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        return $side
      }
    }
  }
  utl::error FLW 40 "Pad $name matches no side."
}

proc supply_pad {inst} {
  return [regexp {^sg13g2_IOPad(IO)?V(dd|ss)$} [[$inst getMaster] getName]]
}

foreach {side patterns} $pad_sides {
  set signals($side) {}
  set supplies($side) {}
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match PAD* [[$inst getMaster] getType]]} {
    continue
  }
  set side [pad_side $name]
  if {[supply_pad $inst]} {
    lappend supplies($side) $name
  } else {
    lappend signals($side) $name
  }
}

# Supplies are spread evenly among the signal pads of each side. West and east run
# bottom to top, north and south left to right. A supply pad keeps $supply_gap um
# from each pad beside it (see settings.tcl), so a side needs its pads' widths and
# those gaps.
foreach {side patterns} $pad_sides {
  set order($side) [lsort -dictionary $signals($side)]
  set count [llength $supplies($side)]
  set total [expr {[llength $order($side)] + $count}]
  set index 0
  foreach supply [lsort -dictionary $supplies($side)] {
    set order($side) [linsert $order($side) [expr {int(($index + 0.5) * $total / $count)}] $supply]
    incr index
  }
  set gaps($side) {}
  set previous ""
  foreach name $order($side) {
    set inst [$block findInst $name]
    lappend gaps($side) [expr {$previous ne "" && ([supply_pad $inst] || [supply_pad $previous])
      ? $supply_gap : 0.0}]
    set previous $inst
  }
  set side_length($side) [tcl::mathop::+ {*}$gaps($side) {*}[lmap name $order($side) {
    um [[[$block findInst $name] getMaster] getWidth]}]]
}
set longest [lindex [lsort -real -decreasing -stride 2 -index 1 [array get side_length]] 0]

# DIE
# The pad ring sets the die unless the partitions side by side, the channel between them,
# the west capture strip and the east corridor need a wider core, or the partitions, the
# north and south strips and the band a taller one.
lassign [master_size $partition_master] partition_width partition_height
set partitions [instances_of $partition_master]
set pad_limited [expr {$side_length($longest) + 2 * $pad_depth + 2 * $io_offset}]
set inset [expr {$io_offset + $pad_depth + $ring_allowance}]
set row_width [expr {$capture_strip + 2 * $partition_width + $partition_channel + $east_corridor}]
set band_min [expr {$total_area / $band_utilization / $row_width}]
set column_height [expr {$capture_strip + $south_strip + 2 * $partition_height + $band_min}]
set die_width [expr {$row_width + 2 * $inset > $pad_limited
  ? [snap [expr {$row_width + 2 * $inset}] $site_width] : $pad_limited}]
set die_height [snap [expr {max($pad_limited, $column_height + 2 * $inset)}] 0.005]
puts "Die derivation for $design:"
puts [format "  synthesized cell area %10.0f um2, %d ABC buffers removed, %d scan flops\
  (%d kept plain), cells %.0f um2" $synthesized_area $abc_buffers $flops $kept $total_area]
puts [format "  pad-limited die       %10.2f um (%s side: %d pads, %.0f um of supply gaps;\
  corners %.0f um, offset %.0f um)" $pad_limited $longest [llength $order($longest)] \
  [tcl::mathop::+ {*}$gaps($longest)] $pad_depth $io_offset]
puts [format "  core inset            %10.2f um (pads, offset and core ring)" $inset]
puts [format "  core width needed     %10.2f um = strip %.0f + 2 x partition %.2f + channel %.0f\
  + corridor %.0f" $row_width $capture_strip $partition_width $partition_channel $east_corridor]
puts [format "  core height needed    %10.2f um = strips %.0f + %.0f + 2 x partition %.2f + band %.2f" \
  $column_height $capture_strip $south_strip $partition_height $band_min]
puts [format "  core width available  %10.2f um, %.2f um to spare" [expr {$pad_limited - 2 * $inset}] \
  [expr {$pad_limited - 2 * $inset - $row_width}]]
puts [format "  die %.2f x %.2f um, %.2f um wider and %.2f um taller than the pad-limited die" \
  $die_width $die_height [expr {$die_width - $pad_limited}] [expr {$die_height - $pad_limited}]]

set core_box [list [snap $inset $site_width] [snap $inset $row_height] [expr {$die_width - $inset}] \
  [expr {$die_height - $inset}]]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source flow/common/tracks.tcl
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# PAD RING
add_global_connection -net VDD -power -pin_pattern {^vdd$}
add_global_connection -net VSS -ground -pin_pattern {^vss$}
add_global_connection -net IOVDD -power -pin_pattern {^iovdd$}
add_global_connection -net IOVSS -ground -pin_pattern {^iovss$}

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# Places a row's pads in order and spreads them as the pad placer's uniform mode does, with
# equal spare room before, between and after them, on the row's sites. Each pad also keeps
# its gap from the pad before it. Every pad is read back at its place.
proc place_side {row_name order gaps} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row NULL
  foreach candidate [$block getRows] {
    if {[$candidate getName] eq $row_name} {
      set row $candidate
    }
  }
  if {$row eq "NULL"} {
    utl::error FLW 42 "No pad row $row_name."
  }
  set box [$row getBBox]
  set vertical [expr {[$row getDirection] eq "VERTICAL"}]
  set start [expr {$vertical ? [$box yMin] : [$box xMin]}]
  set length [expr {$vertical ? [$box dy] : [$box dx]}]
  set site [$row getSpacing]
  set widths [lmap name $order {[[$block findInst $name] getMaster] getWidth}]
  set gaps [lmap gap $gaps {expr {round($gap * $dbu)}}]
  set spare [expr {$length - [tcl::mathop::+ {*}$widths {*}$gaps]}]
  if {$spare < 0} {
    utl::error FLW 43 [format "Row %s is %.3f um short of its pads and gaps." $row_name \
      [expr {-$spare / double($dbu)}]]
  }
  set step [expr {$spare / double([llength $order] + 1)}]
  set offset [expr {double($start)}]
  foreach name $order width $widths gap $gaps {
    set offset [expr {$offset + $step + $gap}]
    set location [expr {$start + int(($offset - $start) / $site) * $site}]
    place_pad -row $row_name -location [expr {$location / double($dbu)}] $name
    set placed [[$block findInst $name] getBBox]
    if {($vertical ? [$placed yMin] : [$placed xMin]) != $location} {
      utl::error FLW 44 [format "Pad %s is at (%.3f, %.3f) um, not at %.3f um along %s." $name \
        [expr {[$placed xMin] / double($dbu)}] [expr {[$placed yMin] / double($dbu)}] \
        [expr {$location / double($dbu)}] $row_name]
    }
    set offset [expr {$offset + $width}]
  }
}

foreach {side patterns} $pad_sides {
  puts [format "Pads %s: %d signals, %d supplies, %.0f um" $side [llength $signals($side)] \
    [llength $supplies($side)] $side_length($side)]
  place_side IO_[string toupper $side] $order($side) $gaps($side)
}
place_corners sg13g2_Corner
foreach {side patterns} $pad_sides {
  place_io_fill -row IO_[string toupper $side] {*}$io_fillers
}
connect_by_abutment
lassign [master_size bondpad_70x70] bond_size
place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 [expr {-$bond_size}]]
remove_io_rows

# The ports land on the bond pads' TopMetal2. They move to TopMetal1 of the same pads,
# since no signal may use TopMetal2, which carries the top's power grid.
set top_metal1 [[[ord::get_db] getTech] findLayer TopMetal1]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes [lmap box [$bpin getBoxes] {
      expr {[[$box getTechLayer] getName] eq "TopMetal2"
        ? [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] : [continue]}}]
    if {[llength $boxes] == 0} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $moved $top_metal1 {*}$box
    }
    $moved setPlacementStatus $status
  }
}

# PARTITIONS
# Two rows with the band between them, pins facing the band. The south row is mirrored, so
# one layout serves all four.
set x_west [snap [expr {$core_lx + $capture_strip}] $site_width]
set x_east [snap_down [expr {$x_west + $partition_width + $partition_channel}] $site_width]
set y_north [expr {$core_ly + floor(($core_uy - $capture_strip - $partition_height - $core_ly)
  / $row_height) * $row_height}]
set y_south [expr {$core_ly + ceil($south_strip / $row_height) * $row_height}]
foreach name $partitions x [list $x_west $x_east $x_west $x_east] \
    y [list $y_north $y_north $y_south $y_south] \
    orientation [list $north_orientation $north_orientation $south_orientation $south_orientation] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}
set band_ly [expr {$y_south + $partition_height}]
set band_uy $y_north
set band_cy [expr {($band_ly + $band_uy) / 2}]
set band_cx [expr {($core_lx + $capture_strip + $core_ux) / 2}]

# EDGE TABLE
# In the band west of the clock unit, pins facing the south row.
lassign [master_size $sram_master] sram_width sram_height
set sram [instances_of $sram_master]
set sram_x [snap [expr {$band_cx - [lindex $clock_region 1] - $sram_halo - $sram_width}] $site_width]
set sram_y [snap [expr {$band_cy - $sram_height / 2}] $row_height]
place_macro -macro_name $sram -location [list $sram_x $sram_y] -orientation R0 -exact
[$block findInst $sram] setPlacementStatus FIRM

# Partitions keep only a narrow halo, since their own core margin lies inside them. The
# edge table keeps a wide one for its pins.
# A placement blockage for the halo would count against every region in global placement,
# so the rows are cut instead.
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo
set box [[$block findInst $sram] getBBox]
set halo [expr {round($sram_halo * $dbu)}]
set keep_lx [expr {[$box xMin] - $halo}]
set keep_ux [expr {[$box xMax] + $halo}]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] <= [$box yMin] - $halo || [$row_box yMin] >= [$box yMax] + $halo
      || [$row_box xMax] <= $keep_lx || [$row_box xMin] >= $keep_ux} {
    continue
  }
  set site [$row getSite]
  set site_dx [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$row_box yMin]
  set pieces [list [list [$row_box xMin] [expr {min($keep_lx, [$row_box xMax])}]] \
    [list [expr {max($keep_ux, [$row_box xMin])}] [$row_box xMax]]]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece lx ux
    set start [expr {[$row_box xMin] + int(ceil(double($lx - [$row_box xMin]) / $site_dx)) * $site_dx}]
    set sites [expr {($ux - $start) / $site_dx}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_[incr index] $site $start $y $orient HORIZONTAL $sites $site_dx
    }
  }
}

# PAD NEIGHBOURS
# Each data input pad drives a buffer of its own. The buffers and the host link's output
# registers are placed beside the pads and fixed before any other cell. The top's scan
# inputs get theirs once the chains exist. The photomultiplier bits' hold gates go beside
# their buffers, with both nets ahead of them left alone, so that hold repair puts its
# delay cells behind the gates, where they stop while acquisition is off.
buffer_input_pads
lassign [place_pad_neighbours FIRM] pad_buffers host_cells hold_gates

# REGIONS
# A pad neighbour joins the region that its place lies in, and no other.
set neighbours [concat [dict values $pad_buffers] $hold_gates $host_cells]
set neighbour_names [lmap inst $neighbours {$inst getName}]

proc fence {name box insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $::dbu)}}]
  set group [odb::dbGroup_create $region $name]
  lassign [lmap value $box {expr {round($value * $::dbu)}}] lx ly ux uy
  set members {}
  foreach inst $insts {
    if {[$inst getName] ni $::neighbour_names} {
      lappend members $inst
    }
  }
  foreach inst $::neighbours {
    set cell [$inst getBBox]
    if {[$cell xMin] >= $lx && [$cell xMax] <= $ux && [$cell yMin] >= $ly && [$cell yMax] <= $uy} {
      lappend members $inst
    }
  }
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Region %s: %d cells in (%.2f %.2f) (%.2f %.2f)" $name [llength $members] {*}$box]
}

# Capture registers are the first registers behind each data pad, past the hold gates.
set hold_outputs [dict create]
foreach gate $hold_gates {
  dict set hold_outputs [[$gate findITerm A] getNet] [[$gate findITerm X] getNet]
}
foreach side {west north} {
  set members($side) {}
  foreach name $signals($side) {
    set net [[[$block findInst $name] findITerm p2c] getNet]
    lappend members($side) {*}[first_registers $net]
    foreach iterm [$net getITerms] {
      if {![string match pad_buffer_* [[$iterm getInst] getName]]} {
        continue
      }
      set buffer_net [[[$iterm getInst] findITerm X] getNet]
      if {[dict exists $hold_outputs $buffer_net]} {
        lappend members($side) {*}[first_registers [dict get $hold_outputs $buffer_net]]
      }
    }
  }
}
fence west_capture [list $core_lx $core_ly [expr {$core_lx + $capture_strip}] $core_uy] \
  $members(west)
fence north_capture [list [expr {$core_lx + $capture_strip}] [expr {$core_uy - $capture_strip}] \
  $core_ux $core_uy] $members(north)

proc unit_cells {patterns} {
  set cells {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet -hierarchical $pattern] {
      lappend cells [sta::sta_to_db_inst $cell]
    }
  }
  return $cells
}

# The host link holds the east end of the band, the clock unit its centre.
lassign $host_region patterns width height
fence host_link [list [expr {$core_ux - $width}] [expr {$band_cy - $height / 2}] $core_ux \
  [expr {$band_cy + $height / 2}]] [unit_cells $patterns]
lassign $clock_region patterns width height
fence clock_unit [list [expr {$band_cx - $width / 2}] [expr {$band_cy - $height / 2}] \
  [expr {$band_cx + $width / 2}] [expr {$band_cy + $height / 2}]] [unit_cells $patterns]

# SYNCHRONIZERS
mark_synchronizers

connect_supplies

report_design_area
finish_stage floorplan 0
