# Writes what scripts/release_pictures.py draws, from a level's database:
#   PICTURE_DB=build/LEVEL/final.odb PICTURE_LEVEL=LEVEL PICTURE_OUT=folder \
#     openroad -no_init -exit scripts/picture_data.tcl
# LEVEL_classes.txt: one line per instance drawn in a colour of its own, as
#   class xmin ymin xmax ymax (um), and a line 'die xmin ymin xmax ymax'.
# LEVEL_density.txt: placement density in bins of PICTURE_BIN um (default 20):
#   'bin SIZE' and then 'x y density' per bin, the standard-cell area (fill and
#   tap cells left out) over the bin's area less macros and pads.
set level $::env(PICTURE_LEVEL)
set out $::env(PICTURE_OUT)
set bin_um [expr {[info exists ::env(PICTURE_BIN)] ? $::env(PICTURE_BIN) : 20.0}]
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $out

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Spare cells (flow/common/spares.tcl)
proc is_spare_cell {inst} {
  return [expr {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]}]
}

# Instance classes. The top: partitions, the edge table (its SRAM), pads and bond pads, the
# capture registers and their strip clock cells, the host link's registers and the rest
# of the standard cells. The partition: SRAMs and standard cells.
proc instance_class {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  set type [$master getType]
  if {[$master getName] eq "acq_channel"} {
    return partition
  }
  if {[string match RM_IHPSG13_* [$master getName]]} {
    # The top's only SRAM is the edge table (u_boundary/u_fetch/u_table).
    return [expr {$::level eq "acq_chip" ? "edge_table" : "sram"}]
  }
  if {[string match PAD* $type] || [string match bondpad_* [$master getName]]
      || [string match sg13g2_Corner* [$master getName]] || [string match sg13g2_Filler* [$master getName]]} {
    return pad
  }
  if {![string match CORE* $type]} {
    return other
  }
  if {[is_spare_cell $inst]} {
    return spare
  }
  if {[regexp {^sg13g2_(fill|decap)_} [$master getName]] || [string match *tap* [$master getName]]} {
    return fill
  }
  if {$::level eq "acq_chip"} {
    if {[string match u_capture/* $name] || [string match clk_strip_* $name]} {
      return capture
    }
    if {[string match u_host/* $name] && [$master isSequential]} {
      return host_register
    }
  }
  return cell
}

set classes [open $out/${level}_classes.txt w]
set die [$block getDieArea]
puts $classes [format "die %.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set counts {}
foreach inst [$block getInsts] {
  set class [instance_class $inst]
  dict incr counts $class
  if {$class eq "fill"} {
    continue
  }
  set box [$inst getBBox]
  puts $classes [format "%s %.3f %.3f %.3f %.3f" $class [um [$box xMin]] [um [$box yMin]] \
    [um [$box xMax]] [um [$box yMax]]]
}
close $classes
puts "picture_data: $level classes $counts"

# PLACEMENT DENSITY
set bin [expr {int($bin_um * $dbu)}]
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set columns [expr {int(ceil(double([$core xMax] - $x0) / $bin))}]
set rows [expr {int(ceil(double([$core yMax] - $y0) / $bin))}]

# Area of a box inside each bin it overlaps, added to an array
proc spread {array_name box} {
  upvar $array_name area
  set b $::bin
  set c0 [expr {max(0, ([$box xMin] - $::x0) / $b)}]
  set c1 [expr {min($::columns - 1, ([$box xMax] - 1 - $::x0) / $b)}]
  set r0 [expr {max(0, ([$box yMin] - $::y0) / $b)}]
  set r1 [expr {min($::rows - 1, ([$box yMax] - 1 - $::y0) / $b)}]
  for {set c $c0} {$c <= $c1} {incr c} {
    set bx0 [expr {$::x0 + $c * $b}]
    set w [expr {min([$box xMax], $bx0 + $b) - max([$box xMin], $bx0)}]
    if {$w <= 0} {
      continue
    }
    for {set r $r0} {$r <= $r1} {incr r} {
      set by0 [expr {$::y0 + $r * $b}]
      set h [expr {min([$box yMax], $by0 + $b) - max([$box yMin], $by0)}]
      if {$h > 0} {
        set key $c,$r
        if {![info exists area($key)]} {
          set area($key) 0.0
        }
        set area($key) [expr {$area($key) + double($w) * $h}]
      }
    }
  }
}

array set cells {}
array set blocked {}
foreach inst [$block getInsts] {
  set class [instance_class $inst]
  set box [$inst getBBox]
  if {$class in {partition sram edge_table pad other}} {
    spread blocked $box
  } elseif {$class ne "fill"} {
    spread cells $box
  }
}
set density [open $out/${level}_density.txt w]
puts $density "bin $bin_um"
for {set c 0} {$c < $columns} {incr c} {
  for {set r 0} {$r < $rows} {incr r} {
    set key $c,$r
    set free [expr {double($bin) * $bin - ([info exists blocked($key)] ? $blocked($key) : 0.0)}]
    set used [expr {[info exists cells($key)] ? $cells($key) : 0.0}]
    if {$free < 0.1 * $bin * $bin} {
      continue
    }
    puts $density [format "%.3f %.3f %.3f" [um [expr {$x0 + $c * $bin}]] [um [expr {$y0 + $r * $bin}]] \
      [expr {min(1.0, $used / $free)}]]
  }
}
close $density
