# The nearest free site to a point for a cell of the given width, as {x y orientation} in
# database units, away from the sites in ::occupied and a site clear of the row's ends, so
# that repair can size the cell up in place
proc free_site {width x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [expr {round($::site_width * $dbu)}]
  set w [expr {round($width * $dbu)}]
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < $w} {
      continue
    }
    set row_x [expr {min(max(round($x * $dbu - $w / 2.0), [$box xMin]), [$box xMax] - $w)}]
    set distance [expr {abs($row_x + $w / 2.0 - $x * $dbu) + abs(([$box yMin] + [$box yMax]) / 2.0
      - $y * $dbu)}]
    lappend candidates [list $distance $row]
  }
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 20] {
    set row [lindex $candidate 1]
    set box [$row getBBox]
    foreach step {0 1 -1 2 -2 3 -3 4 -4} {
      set cell_x [expr {round($x * $dbu - $w / 2.0) + $step * $w}]
      set cell_x [expr {min(max($cell_x, [$box xMin] + $site), [$box xMax] - $w - $site)}]
      set cell_x [expr {[$box xMin] + (($cell_x - [$box xMin]) / $site) * $site}]
      set taken 0
      foreach used $::occupied {
        lassign $used lx ly ux uy
        if {$cell_x < $ux && $cell_x + $w > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
          set taken 1
          break
        }
      }
      if {!$taken} {
        return [list $cell_x [$box yMin] [$row getOrient]]
      }
    }
  }
  utl::error FLW 41 [format "No free site near (%.2f, %.2f) um." $x $y]
}

proc place_beside_pad {inst pin status} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$pin getAvgXY] - x y
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  lassign [free_site $width [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    cell_x cell_y orient
  $inst setOrient $orient
  $inst setLocation $cell_x $cell_y
  $inst setPlacementStatus $status
  set box [$inst getBBox]
  lappend ::occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Each data input pad's buffer, and each host output's register (the forwarded clock's
# toggle register and delay cells too), on the nearest free sites to the pad's core-side
# pin. Cells stay clear of the TopMetal1 straps, whose via stacks to the rails block pin
# access. Returns the buffers by pad and the host link cells.
proc place_pad_neighbours {status} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set ::occupied {}
  lassign [topmetal1_straps $block] strap_x strap_pitch
  set strap_x [expr {[$core xMin] / double($dbu) + $strap_x}]
  while {$strap_x < [$core xMax] / double($dbu)} {
    lappend ::occupied [list [expr {round($strap_x * $dbu)}] [$core yMin] \
      [expr {round(($strap_x + 3 * [dict get $::strap_topmetal1 width]) * $dbu)}] [$core yMax]]
    set strap_x [expr {$strap_x + $strap_pitch}]
  }

  set buffers {}
  set hold_gates {}
  foreach pad [lsort -dictionary [lmap inst [$block getInsts] {expr {
      [[$inst getMaster] getName] eq "sg13g2_IOPadIn" ? [$inst getName] : [continue]}}]] {
    set output [[$block findInst $pad] findITerm p2c]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match pad_buffer_* [$inst getName]]} {
        place_beside_pad $inst $output $status
        dict set buffers $pad $inst
        set buffer_output [$inst findITerm X]
        foreach load [[$buffer_output getNet] getITerms] {
          set gate [$load getInst]
          if {[string match u_capture/gen_hold* [$gate getName]]} {
            place_beside_pad $gate $buffer_output $status
            lappend hold_gates $gate
            $net setDoNotTouch 1
            [$buffer_output getNet] setDoNotTouch 1
          }
        }
      }
    }
  }

  set host_cells {}
  foreach pad [lsort -dictionary [lmap inst [$block getInsts] {expr {
      [[$inst getMaster] getName] eq "sg13g2_IOPadOut30mA" && [string match u_pad_host_* [$inst getName]]
      ? [$inst getName] : [continue]}}]] {
    set input [[$block findInst $pad] findITerm c2p]
    set net [$input getNet]
    while {1} {
      set driver [lindex [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      if {$driver eq ""} {
        utl::error FLW 42 "Net [$net getName] of $pad has no driver."
      }
      set inst [$driver getInst]
      if {![string match u_host/* [$inst getName]]} {
        utl::error FLW 43 "$pad is driven by [$inst getName], outside the host link."
      }
      if {![is_register $inst]} {
        $net setDoNotTouch 1
      }
      place_beside_pad $inst $input $status
      lappend host_cells $inst
      if {[is_register $inst]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  utl::info FLW 46 "Pad neighbours: [dict size $buffers] input buffers, [llength $hold_gates]\
    photomultiplier hold gates, [llength $host_cells] host link cells, $status."
  return [list $buffers $host_cells $hold_gates]
}

# A buffer beside each data input pad that drives anything and has none yet. The clock
# pads feed the tree.
proc buffer_input_pads {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  foreach pad [lsort -dictionary [lmap inst [$block getInsts] {expr {
      [[$inst getMaster] getName] eq "sg13g2_IOPadIn" ? [$inst getName] : [continue]}}]] {
    if {[regexp {^u_pad_(core_clk|adc_dclk|ring_clk|scan_clk)$} $pad]} {
      continue
    }
    set output [[$block findInst $pad] findITerm p2c]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2
        || [lsearch -glob [lmap iterm [$net getITerms] {[$iterm getInst] getName}] pad_buffer_*] >= 0} {
      continue
    }
    lassign [$output getAvgXY] - x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name [string map {u_pad_ pad_buffer_} $pad]
    incr inserted
  }
  return $inserted
}
