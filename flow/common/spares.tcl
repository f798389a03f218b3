# SPARE CELLS
# Groups of spare cells for a later change in metal only. They are created after global
# placement, with every input tied low through the group's own tie cell and every output
# left without a net, kept from repair (dont_touch, the tie nets too), placed as a small
# cluster at each group's point, legalized with the design, then fixed (FIRM).
#
# The spare flops are plain reset flops (sg13g2_dfrbpq_1), left free: the clock pin is
# tied low, so no tree reaches them, and they are on no scan chain. A flop on the tree
# would need the tree builder to connect a dont_touch cell, which it refuses, and a flop
# on a chain needs a running clock. An ECO that uses a spare flop therefore connects its
# CLK to a leaf net of the tree, its RESET_B to the reset of that domain and its D to the
# new logic; the flop then adds a sink to that leaf and is not scanned. With RESET_B tied
# low, an unused spare flop holds 0, so it shows no unknown value in simulation either.
#
# Names: spare_GG_ROLE, GG the group's number. A cell of that name without dont_touch is
# not a spare, and the dead-output check fails it.

# Role, master and input pins of one group's cells
set spare_group_cells {
  ff0   sg13g2_dfrbpq_1
  ff1   sg13g2_dfrbpq_1
  nand0 sg13g2_nand2_1
  nand1 sg13g2_nand2_1
  nor0  sg13g2_nor2_1
  nor1  sg13g2_nor2_1
  inv0  sg13g2_inv_1
  inv1  sg13g2_inv_1
  mux   sg13g2_mux2_1
  xor   sg13g2_xor2_1
  ao    sg13g2_a21o_1
  oa    sg13g2_o21ai_1
  buf   sg13g2_buf_2
  dly   sg13g2_dlygate4sd3_1
}
set spare_tie_master sg13g2_tielo
set spare_rows 3                       ;# rows a group's cluster spans

proc spare_name {group role} {
  return [format "spare_%02d_%s" $group $role]
}

# Area of one group, tie cell included, in um2
proc spare_group_area {} {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach {role master} [concat $::spare_group_cells [list tie $::spare_tie_master]] {
    set m [$db findMaster $master]
    set area [expr {$area + double([$m getWidth]) * [$m getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Points (um) of a columns x rows grid over a box {lx ly ux uy} (um), each at its cell's
# centre, in row-major order from the south-west.
proc spare_grid_points {box columns rows} {
  lassign $box lx ly ux uy
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$lx + ($ux - $lx) * ($column + 0.5) / $columns}] \
        [expr {$ly + ($uy - $ly) * ($row + 0.5) / $rows}]]
    }
  }
  return $points
}

# Locations {name x y} (um) of the design's registers, spares left out, sorted by name
proc spare_register_locations {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach inst [$block getInsts] {
    if {![is_register $inst] || [is_spare $inst]} {
      continue
    }
    set box [$inst getBBox]
    lappend found [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return [lsort -index 0 $found]
}

# Greedy k-centre over the registers (Manhattan distance): the first point is the register
# nearest the start point, each next one the register farthest from the points so far
# (ties to the first name). Points are added until there are at least min_groups and no
# register is farther than max_distance from one. Returns {points farthest}.
proc spare_cover_points {registers start min_groups max_distance} {
  lassign $start sx sy
  set best ""
  foreach entry $registers {
    lassign $entry name x y
    set d [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$best eq "" || $d < $best_d} {
      set best $entry
      set best_d $d
    }
  }
  set points [list [lrange $best 1 2]]
  set distances {}
  foreach entry $registers {
    lassign $entry name x y
    lappend distances [expr {abs($x - [lindex $best 1]) + abs($y - [lindex $best 2])}]
  }
  while 1 {
    set far -1
    set far_d -1.0
    set index 0
    foreach d $distances {
      if {$d > $far_d} {
        set far $index
        set far_d $d
      }
      incr index
    }
    if {[llength $points] >= $min_groups && $far_d <= $max_distance} {
      return [list $points $far_d]
    }
    lassign [lindex $registers $far] name px py
    lappend points [list $px $py]
    set new {}
    foreach entry $registers d $distances {
      lassign $entry name x y
      lappend new [expr {min($d, abs($x - $px) + abs($y - $py))}]
    }
    set distances $new
  }
}

# Creates one group at a point (um): its cells in spare_rows rows of about equal width,
# centred on the point, inputs on the tie cell's net. Returns the group's instances.
proc create_spare_group {group point} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  lassign $point px py
  set cells [concat $::spare_group_cells [list tie $::spare_tie_master]]
  set total 0
  foreach {role master} $cells {
    incr total [[$db findMaster $master] getWidth]
  }
  set row_width [expr {$total / $::spare_rows}]
  set row_height [[$db findMaster $::spare_tie_master] getHeight]
  set x0 [expr {round($px * $dbu - $row_width / 2.0)}]
  set y0 [expr {round($py * $dbu - $::spare_rows * $row_height / 2.0)}]

  set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_master] [spare_name $group tie]]
  set tie_net [odb::dbNet_create $block [spare_name $group tie_lo]]
  [$tie findITerm L_LO] connect $tie_net

  set insts {}
  set x $x0
  set row 0
  foreach {role master} $cells {
    if {$role eq "tie"} {
      set inst $tie
    } else {
      set inst [odb::dbInst_create $block [$db findMaster $master] [spare_name $group $role]]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
    }
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x0 + $row_width * 1.15 && $row < $::spare_rows - 1} {
      incr row
      set x $x0
    }
    $inst setLocation $x [expr {$y0 + $row * $row_height}]
    $inst setPlacementStatus PLACED
    incr x $width
    lappend insts $inst
  }
  return $insts
}

# Creates the groups at the given points, numbered from 0. Returns every spare instance.
proc create_spares {points} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      utl::error FLW 120 "[$inst getName] exists before the spares are created."
    }
  }
  set spares {}
  set group 0
  foreach point $points {
    lappend spares {*}[create_spare_group $group $point]
    incr group
  }

  # Kept from repair only once connected, supplies too: a dont_touch cell or net refuses
  # new connections.
  global_connect
  foreach inst $spares {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
      }
    }
  }
  utl::info FLW 121 [format "%d spare groups of %d cells, %.1f um2 each, %.1f um2 in all." \
    $group [expr {[llength $spares] / max($group, 1)}] [spare_group_area] \
    [expr {$group * [spare_group_area]}]]
  return $spares
}

# After legalization the spares are fixed, so that later legalization leaves the groups
# where they are.
proc fix_spares {spares} {
  foreach inst $spares {
    $inst setPlacementStatus FIRM
  }
}
