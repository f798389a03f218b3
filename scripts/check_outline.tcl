set db_file $::env(OUTLINE_DB)
set fixture [expr {[info exists ::env(OUTLINE_FIXTURE)] ? $::env(OUTLINE_FIXTURE) : ""}]

# TARGETS
# The outline is the one derived from the floorplan's cells. Utilization is of
# the design's own cells over the core less the SRAMs and their halos, as the
# outline was sized, with the placement check's tolerance.
set outline_um {1383.48 691.74}
set grid_um 0.005
set aspect_ratio 2.0
set ratio_tolerance 0.01
set utilization_pct 52.0
set utilization_tolerance 1.5
set sram_master RM_IHPSG13_1P_1024x32_c2_bm_bist
set sram_count 3
set sram_halo 10.0

if {![file exists $db_file]} {
  puts "OUTLINE CHECK FAIL: missing $db_file"
  exit 1
}
read_db $db_file
if {$fixture ne ""} {
  puts "Bad input: $fixture"
  source $fixture
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name passed detail} {
  puts [format "%-4s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# OUTLINE
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set ratio [expr {$width / $height}]
lassign $outline_um target_width target_height
result outline [expr {abs($width - $target_width) <= $grid_um && abs($height - $target_height) <= $grid_um}] \
  [format "%.2f x %.2f um (%.2f x %.2f)" $width $height $target_width $target_height]
result aspect [expr {abs($ratio - $aspect_ratio) <= $ratio_tolerance}] \
  [format "%.3f:1 (%.1f:1)" $ratio $aspect_ratio]

# LOGIC AREA
# The core less each SRAM grown by its halo, clipped to the core
set core [$block getCoreArea]
set halo [expr {round($sram_halo * $dbu)}]
set blocked 0.0
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    incr srams
    set box [$inst getBBox]
    set lx [expr {max([$box xMin] - $halo, [$core xMin])}]
    set ly [expr {max([$box yMin] - $halo, [$core yMin])}]
    set ux [expr {min([$box xMax] + $halo, [$core xMax])}]
    set uy [expr {min([$box yMax] + $halo, [$core yMax])}]
    set blocked [expr {$blocked + [um [expr {$ux - $lx}]] * [um [expr {$uy - $ly}]]}]
  }
}
if {$srams != $sram_count} {
  result utilization 0 "$srams of $sram_count instances of $sram_master, so the logic area is unknown"
  puts "OUTLINE CHECK FAIL: $failures of the checks above failed for $db_file"
  exit 1
}
set logic_area [expr {[um [$core dx]] * [um [$core dy]] - $blocked}]

# STANDARD CELLS
# Fill, decap and antenna diodes are left out. Buffers from timing repair,
# clock tree synthesis and hold repair are counted apart by their names.
set own_area 0.0
set added_area 0.0
set added_cells 0
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  # Spares (flow/common/spares.tcl): named spare_* and dont_touch
  if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_cells
  } elseif {[regexp {(^|/)((fanout|load_slew|wire|rebuffer|split|clone|hold|max_length|input|output|place)[0-9]+|clkbuf_.*|clkload[0-9]+|delaybuf_.*)$} \
      [$inst getName]]} {
    set added_area [expr {$added_area + $area}]
    incr added_cells
  } else {
    set own_area [expr {$own_area + $area}]
  }
}
# Judged with the spares counted
set bare_pct [expr {100 * $own_area / $logic_area}]
set own_pct [expr {100 * ($own_area + $spare_area) / $logic_area}]
set all_pct [expr {100 * ($own_area + $spare_area + $added_area) / $logic_area}]
result utilization [expr {abs($own_pct - $utilization_pct) <= $utilization_tolerance}] \
  [format "%.1f%% of %.0f um2 by the design's cells and %d spares (%.1f%% +/- %.1f), %.1f%%\
    without spares, %.1f%% with %d flow buffers" $own_pct $logic_area $spare_cells \
    $utilization_pct $utilization_tolerance $bare_pct $all_pct $added_cells]

if {$failures > 0} {
  puts "OUTLINE CHECK FAIL: $failures of the checks above failed for $db_file"
  exit 1
}
puts "OUTLINE CHECK PASS: $db_file"
