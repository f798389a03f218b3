set level $::env(FLOW_LEVEL)
set db_file $::env(CHECK_DB)
set ::env(FLOW_SDC) ""
source flow/common/session.tcl
source flow/common/scan.tcl
source flow/common/floorplan.tcl
source flow/common/spares.tcl
source flow/$level/settings.tcl
source scripts/check_pinout.tcl
source scripts/crossing_rules.tcl

read_db $db_file
if {[info exists ::env(CHECK_FIXTURE)] && $::env(CHECK_FIXTURE) ne ""} {
  puts "Bad input: $::env(CHECK_FIXTURE)"
  source $::env(CHECK_FIXTURE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name passed detail} {
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc is_standard_cell {inst} {
  return [string match CORE* [[$inst getMaster] getType]]
}

# Buffers and ties that repair adds after the outline was sized
proc is_repair_cell {inst} {
  return [regexp {(^|/)(fanout|load_slew|wire|rebuffer|split|clone|hold|max_length|input|output|place)[0-9]+$} \
    [$inst getName]]
}

# Side of the die that a box touches, or none
proc die_side {box} {
  set die [[ord::get_db_block] getDieArea]
  foreach {side touches} [list \
    south [expr {[$box yMin] <= [$die yMin]}] north [expr {[$box yMax] >= [$die yMax]}] \
    west [expr {[$box xMin] <= [$die xMin]}] east [expr {[$box xMax] >= [$die xMax]}]] {
    if {$touches} {
      return $side
    }
  }
  return none
}

# Cells from a source net to a sink pin along the scan data pins, as {ok cells} or {error text}
proc trace_chain {net sink} {
  set chain {}
  set seen {}
  while 1 {
    lassign [buffered_loads $net] iterms bterms
    set next ""
    foreach iterm $iterms {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
        if {$next ne ""} {
          return [list error "net [$net getName] feeds two scan inputs"]
        }
        set next $inst
      }
    }
    if {$sink in $iterms || $sink in $bterms} {
      if {$next ne ""} {
        return [list error "net [$net getName] feeds the scan output and a scan input"]
      }
      return [list ok $chain]
    }
    if {$next eq ""} {
      return [list error "the chain stops at net [$net getName] after [llength $chain] cells"]
    }
    if {[dict exists $seen $next]} {
      return [list error "the chain loops at [$next getName]"]
    }
    dict set seen $next 1
    lappend chain $next
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} {
      return [list error "[$next getName] drives no net"]
    }
  }
}

# PARTITION
proc check_partition {} {
  global block sram_master sram_count sram_halo pin_groups pin_layer routing_layers

  # Outline
  set die [$block getDieArea]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  result outline [expr {abs($ratio - 2.0) < 0.01}] \
    [format "%.2f x %.2f um, %.3f:1 (2:1)" [um [$die dx]] [um [$die dy]] $ratio]

  # SRAM row along the north edge, pins facing the logic
  set core [$block getCoreArea]
  set srams [instances_of $sram_master]
  set faults {}
  if {[llength $srams] != $sram_count} {
    lappend faults "[llength $srams] of $sram_count instances of $sram_master"
  }
  set row_bottom [expr {[$core yMax] - [[[ord::get_db] findMaster $sram_master] getHeight]}]
  foreach sram $srams {
    set box [$sram getBBox]
    if {[$sram getOrient] ne "R0"} {
      lappend faults "[$sram getName] is at [$sram getOrient]"
    }
    if {[$box yMax] != [$core yMax]} {
      lappend faults [format "%s ends at y = %.2f, not on the north core edge" [$sram getName] \
        [um [$box yMax]]]
    }
  }
  result sram_row [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join $faults "; "] \
    : "$sram_count $sram_master in one row at R0 (pins south) on the north core edge"}]

  # Halo keep-out: no cell within the halo of an SRAM
  set halo [expr {round($sram_halo * $::dbu)}]
  set intruders {}
  foreach inst [$block getInsts] {
    if {![is_standard_cell $inst]} {
      continue
    }
    set box [$inst getBBox]
    foreach sram $srams {
      set keep [$sram getBBox]
      if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
          && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  result sram_halo [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within $sram_halo um of an SRAM [lrange $intruders 0 4]"

  # Utilization of the core less the SRAMs and their halos
  set blocked 0.0
  foreach sram $srams {
    set keep [$sram getBBox]
    set lx [expr {max([$keep xMin] - $halo, [$core xMin])}]
    set ly [expr {max([$keep yMin] - $halo, [$core yMin])}]
    set ux [expr {min([$keep xMax] + $halo, [$core xMax])}]
    set uy [expr {min([$keep yMax] + $halo, [$core yMax])}]
    set blocked [expr {$blocked + [um [expr {$ux - $lx}]] * [um [expr {$uy - $ly}]]}]
  }
  set logic_area [expr {[um [$core dx]] * [um [$core dy]] - $blocked}]
  set design_area 0.0
  set placed_area 0.0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    if {[is_standard_cell $inst]} {
      set area [expr {[um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
      set placed_area [expr {$placed_area + $area}]
      if {[is_spare $inst]} {
        set spare_area [expr {$spare_area + $area}]
      } elseif {![is_repair_cell $inst]} {
        set design_area [expr {$design_area + $area}]
      }
    }
  }
  # Judged with the spares counted
  set utilization [expr {100 * ($design_area + $spare_area) / $logic_area}]
  result utilization [expr {abs($utilization - 52.0) <= 1.5}] [format \
    "%.1f%% of %.0f um2 with spares (52%%), %.1f%% without, %.1f%% with repair cells" \
    $utilization $logic_area [expr {100 * $design_area / $logic_area}] \
    [expr {100 * $placed_area / $logic_area}]]

  # Pins on the south edge, grouped in order
  set groups {}
  set order {}
  set faults {}
  set bterms {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend bterms [list $bterm [[$bterm getBBox] xMin]]
    }
  }
  set bterms [lsort -real -index 1 $bterms]
  foreach entry $bterms {
    set bterm [lindex $entry 0]
    set name [$bterm getName]
    set index -1
    foreach pattern $pin_groups {
      incr index
      if {[string match $pattern $name]} {
        break
      }
    }
    if {![string match [lindex $pin_groups $index] $name]} {
      set index -1
    }
    set box [$bterm getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {[die_side $box] ne "south"} {
      lappend faults "$name is on the [die_side $box] edge"
    }
    if {$layer ne $pin_layer} {
      lappend faults "$name is on $layer"
    }
    if {$index < 0} {
      lappend faults "$name is in no group"
    } elseif {[llength $order] == 0 || [lindex $order end] != $index} {
      lappend order $index
    }
  }
  set sorted [lsort -integer -unique $order]
  if {$order ne $sorted || [llength $order] != [llength $pin_groups]} {
    lappend faults "groups run in the order [lmap index $order {lindex $pin_groups $index}]"
  }
  result pins [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] \
    : "[llength $bterms] pins on the south edge in [llength $order] groups on $pin_layer"}]

  # Layers
  set supply_layers {}
  foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  result layers [expr {$routing_layers eq "Metal2-Metal5" && $supply_layers eq "TopMetal1"}] \
    "signals on $routing_layers, supply pins on $supply_layers"

  # Scan
  set missing [lsearch -all -inline -not [lmap port {scan_in scan_out scan_en test_mode} {
    expr {[$block findBTerm $port] eq "NULL" ? $port : ""}}] ""]
  result scan_ports [expr {[llength $missing] == 0}] "missing: [expr {[llength $missing] ? $missing : "none"}]"
  if {[llength $missing] > 0} {
    return
  }
  set flops [check_scan_flops [[$block findBTerm scan_en] getNet]]
  set chained [check_chain partition [[$block findBTerm scan_in] getNet] [$block findBTerm scan_out]]
  result chained_flops [expr {$chained == $flops}] "$chained of $flops scan flops on the chain"
}

# Every register is a scan flop on the scan enable, apart from the listed plain ones
proc check_scan_flops {enable {plain_patterns {}}} {
  set plain {}
  set flops 0
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst] || [is_spare $inst]} {
      continue
    }
    set name [plain_name [$inst getName]]
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      if {[llength [lsearch -all -inline [lmap pattern $plain_patterns {string match $pattern $name}] 1]] == 0} {
        lappend plain [$inst getName]
      }
    } else {
      incr flops
      if {[buffer_root [[$inst findITerm SCE] getNet]] ne $enable} {
        lappend loose [$inst getName]
      }
    }
  }
  result scan_flops [expr {[llength $plain] == 0 && [llength $loose] == 0}] \
    "$flops scan flops, [llength $plain] registers without scan [lrange $plain 0 4],\
    [llength $loose] not on scan_en"
  return $flops
}

# One chain: its flops, where it ends and its lockup latches. Returns the flops on it.
proc check_chain {label source sink} {
  lassign [trace_chain $source $sink] status cells
  if {$status ne "ok"} {
    result chain_$label 0 $cells
    return 0
  }
  set flops [lsearch -all -inline -not -glob [lmap cell $cells {$cell getName}] scan_lockup_*]
  set first_stages [synchronizer_first_stages [build_path synth.v] $::design]
  set last [lindex $cells end]
  set faults {}
  if {$last in $first_stages} {
    lappend faults "the chain ends on [$last getName], a synchronizer's first stage"
  }
  set previous ""
  foreach cell $cells {
    if {[string match scan_lockup_* [$cell getName]]} {
      set previous ""
      continue
    }
    # A falling-edge flop reaches a rising-edge one half a cycle ahead, so needs no latch.
    if {$previous ne "" && [clock_branch $previous] ne [clock_branch $cell]
        && !([falling_edge $previous] && ![falling_edge $cell])} {
      lappend faults "[$previous getName] to [$cell getName] changes clock branch with no lockup latch"
    }
    set previous $cell
  }
  result chain_$label [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join $faults "; "] \
    : "[llength $flops] flops and [expr {[llength $cells] - [llength $flops]}] lockup latches,\
      ends on [$last getName]"}]
  return [llength $flops]
}


# CHIP
# Pad side of each pad from its name, as the interface note lists the pins
proc expected_side {name} {
  if {[regexp {^u_pad_adc_data_([0-9]+)$} $name -> bit]} {
    return [expr {$bit < 30 ? "west" : "north"}]
  }
  if {[regexp {_([wnes])[0-9]+$} $name -> letter]} {
    return [dict get {w west n north e east s south} $letter]
  }
  if {[string match u_pad_host_* $name]} {
    return east
  }
  return south
}

# Die edge nearest to a box
proc nearest_side {box} {
  set die [[ord::get_db_block] getDieArea]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

proc check_chip {} {
  global block partition_master sram_master capture_strip partition_channel east_corridor \
    io_offset ring_allowance routing_layers scan_excluded pad_reach supply_gap

  # Pads
  set faults {}
  set count 0
  foreach inst [$block getInsts] {
    if {![string match PAD* [[$inst getMaster] getType]] || ![string match u_pad_* [$inst getName]]} {
      continue
    }
    incr count
    set side [nearest_side [$inst getBBox]]
    if {$side ne [expected_side [$inst getName]]} {
      lappend faults "[$inst getName] is on the $side side"
    }
  }
  result pad_sides [expr {[llength $faults] == 0 && $count > 0}] [expr {[llength $faults] \
    ? [join [lrange $faults 0 4] "; "] : "$count pads on their sides"}]

  # Supply pads: each keeps supply_gap from the pads beside it, since the kit's supply
  # pads break its rules where they abut another pad. A side's length is its pads'
  # widths and the gaps the rule asks for.
  set faults {}
  set gap [expr {round($supply_gap * $::dbu)}]
  set gaps 0
  foreach side {west north east south} {
    set row {}
    foreach inst [$block getInsts] {
      if {[string match PAD* [[$inst getMaster] getType]] && [string match u_pad_* [$inst getName]]
          && [nearest_side [$inst getBBox]] eq $side} {
        set pad_box [$inst getBBox]
        set along [expr {$side in {west east} ? [$pad_box yMin] : [$pad_box xMin]}]
        set length [expr {$side in {west east} ? [$pad_box getDY] : [$pad_box getDX]}]
        lappend row [list $along $length \
          [regexp {^sg13g2_IOPad(IO)?V(dd|ss)$} [[$inst getMaster] getName]] [$inst getName]]
      }
    }
    set side_needed($side) 0
    set previous {}
    foreach pad [lsort -integer -index 0 $row] {
      lassign $pad along length supply name
      set side_needed($side) [expr {$side_needed($side) + $length}]
      if {[llength $previous] > 0} {
        lassign $previous previous_along previous_length previous_supply previous_name
        set space [expr {$along - $previous_along - $previous_length}]
        if {$supply || $previous_supply} {
          incr gaps
          set side_needed($side) [expr {$side_needed($side) + $gap}]
          if {$space < $gap} {
            lappend faults [format "%s and %s are %.3f um apart" $previous_name $name [um $space]]
          }
        } elseif {$space < 0} {
          lappend faults [format "%s overlaps %s" $previous_name $name]
        }
      }
      set previous $pad
    }
  }
  result supply_pad_gaps [expr {[llength $faults] == 0 && $gaps > 0}] [expr {[llength $faults]
    ? [join [lrange $faults 0 4] "; "] : [format "%d pads beside a supply pad, each %.1f um or more\
    from it" $gaps $supply_gap]}]

  # Die: pad-limited unless the partition rows need a wider core
  set pad_depth [[[ord::get_db] findMaster sg13g2_IOPadIn] getHeight]
  set longest [tcl::mathfunc::max {*}[lmap side {west north east south} {set side_needed($side)}]]
  set pad_limited [expr {[um $longest] + 2 * [um $pad_depth] + 2 * $io_offset}]
  set partition [[ord::get_db] findMaster $partition_master]
  set needed [expr {$capture_strip + 2 * [um [$partition getWidth]] + $partition_channel
    + $east_corridor + 2 * ($io_offset + [um $pad_depth] + $ring_allowance)}]
  set die [$block getDieArea]
  set expected [expr {max($pad_limited, $needed)}]
  result die [expr {abs([um [$die dx]] - $expected) < 1.0 && abs([um [$die dy]] - $pad_limited) < 1.0}] \
    [format "%.2f x %.2f um; pad-limited %.2f, partition rows need %.2f" [um [$die dx]] \
      [um [$die dy]] $pad_limited $needed]

  # Partitions: north row R0, south row MX, at most 40 um apart in a row
  set faults {}
  foreach name {u_channel0 u_channel1 u_channel2 u_channel3} orient {R0 R0 MX MX} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition_master} {
      lappend faults "$name is missing"
      continue
    }
    if {[$inst getOrient] ne $orient} {
      lappend faults "$name is at [$inst getOrient]"
    }
    set box($name) [$inst getBBox]
  }
  if {[llength $faults] == 0} {
    foreach {west east} {u_channel0 u_channel1 u_channel2 u_channel3} {
      set gap [um [expr {[$box($east) xMin] - [$box($west) xMax]}]]
      if {$gap > 40.0 || $gap < 0 || [$box($east) yMin] != [$box($west) yMin]} {
        lappend faults [format "%s and %s are %.2f um apart" $west $east $gap]
      }
    }
    if {[$box(u_channel0) yMin] <= [$box(u_channel2) yMax]} {
      lappend faults "the north row is not above the south row"
    }
  }
  result partitions [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join $faults "; "] \
    : "u_channel0/1 north at R0, u_channel2/3 south at MX, rows 40 um apart or less"}]
  if {[llength $faults] > 0} {
    return
  }
  set band_ly [$box(u_channel2) yMax]
  set band_uy [$box(u_channel0) yMin]

  # Edge table in the band
  set faults {}
  foreach sram [instances_of $sram_master] {
    set sram_box [$sram getBBox]
    if {[$sram_box yMin] < $band_ly || [$sram_box yMax] > $band_uy} {
      lappend faults "[$sram getName] is outside the band"
    }
  }
  result edge_table [expr {[llength $faults] == 0 && [llength [instances_of $sram_master]] == 1}] \
    [expr {[llength $faults] ? [join $faults "; "] : "$sram_master between the partition rows"}]

  # Capture strips along the west and north pads, at most 30 um wide
  set core [$block getCoreArea]
  set strip [expr {round($capture_strip * $::dbu)}]
  set faults {}
  set registers 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_pad_adc_data_* $name]} {
      continue
    }
    set net [[$inst findITerm p2c] getNet]
    set found [first_registers $net]
    foreach iterm [$net getITerms] {
      if {![string match pad_buffer_* [[$iterm getInst] getName]]} {
        continue
      }
      foreach load [[[[$iterm getInst] findITerm X] getNet] getITerms] {
        if {[string match u_capture/gen_hold* [[$load getInst] getName]]} {
          lappend found {*}[first_registers [[[$load getInst] findITerm X] getNet]]
        }
      }
    }
    foreach register $found {
      incr registers
      set reg_box [$register getBBox]
      if {[expected_side $name] eq "west"} {
        set inside [expr {[$reg_box xMax] <= [$core xMin] + $strip}]
      } else {
        set inside [expr {[$reg_box yMin] >= [$core yMax] - $strip}]
      }
      if {!$inside} {
        lappend faults "[$register getName] behind $name is outside its strip"
      }
    }
  }
  result capture_strips [expr {[llength $faults] == 0 && $registers >= 60}] [expr {[llength $faults] \
    ? [join [lrange $faults 0 4] "; "] : "$registers capture registers within $capture_strip um\
      of the west and north core edges"}]

  # Pad neighbours: each data input pad's buffer, and each host output's register and
  # delay cells, within reach of the pad's core-side pin
  set faults {}
  set neighbours {}
  set buffers 0
  set registers 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_IOPadIn" && ![regexp {^u_pad_(core_clk|adc_dclk|ring_clk|scan_clk)$} $name]} {
      set pin [$inst findITerm p2c]
      set loads [lmap iterm [[$pin getNet] getITerms] {expr {$iterm eq $pin ? [continue] : $iterm}}]
      if {[llength $loads] == 0} {
        continue
      }
      set load [lindex $loads 0]
      if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
        lappend faults "$name drives [llength $loads] pins, not one buffer"
        continue
      }
      incr buffers
      set chain [list $load]
    } elseif {$master eq "sg13g2_IOPadOut30mA" && [string match u_pad_host_* $name]} {
      set pin [$inst findITerm c2p]
      set chain {}
      set net [$pin getNet]
      while {1} {
        set driver [lindex [lmap iterm [$net getITerms] {
          expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {$driver eq ""} {
          lappend faults "$name has no driver"
          break
        }
        lappend chain $driver
        set cell [$driver getInst]
        if {[is_register $cell]} {
          incr registers
          break
        }
        if {![string match sg13g2_dlygate* [[$cell getMaster] getName]]} {
          lappend faults "$name is driven by [[$cell getMaster] getName] [$cell getName]"
          break
        }
        set net [[$cell findITerm A] getNet]
      }
    } else {
      continue
    }
    lassign [$pin getAvgXY] - pad_x pad_y
    foreach iterm $chain {
      lassign [$iterm getAvgXY] - x y
      set distance [um [expr {abs($x - $pad_x) + abs($y - $pad_y)}]]
      if {$distance > $pad_reach} {
        lappend faults [format "%s is %.1f um from %s" [[$iterm getInst] getName] $distance $name]
      }
      lappend neighbours [$iterm getInst]
    }
  }
  result pad_neighbours [expr {[llength $faults] == 0 && $buffers >= 60 && $registers == 19}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : "$buffers input buffers and\
      $registers host output registers within $pad_reach um of their pads"}]

  # Host link at the east end of the band, but for its cells beside the pads
  set faults {}
  set cells 0
  foreach inst [$block getInsts] {
    if {![string match u_host/* [$inst getName]] || [is_repair_cell $inst] || $inst in $neighbours} {
      continue
    }
    incr cells
    set cell_box [$inst getBBox]
    if {[$cell_box yMin] < $band_ly || [$cell_box yMax] > $band_uy
        || [$cell_box xMin] < [$box(u_channel1) xMin]} {
      lappend faults "[$inst getName] is outside the east end of the band"
    }
  }
  result host_link [expr {[llength $faults] == 0 && $cells > 0}] [expr {[llength $faults] \
    ? [join [lrange $faults 0 4] "; "] : "$cells cells in the band east of the channel"}]

  # Pinout table against the placed pads
  if {[catch {check_pinout $block doc/pinout.rst} mismatches]} {
    result pinout 0 $mismatches
  } else {
    result pinout [expr {[llength $mismatches] == 0}] [expr {[llength $mismatches]
      ? [join [lrange $mismatches 0 4] "; "] : "doc/pinout.rst agrees with every placed pad"}]
  }

  # Layers: signals to TopMetal1, power on TopMetal2
  set power_layers {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          lappend power_layers [[$wire getTechLayer] getName]
        }
      }
    }
  }
  set power_layers [lsort -unique $power_layers]
  result layers [expr {$routing_layers eq "Metal2-TopMetal1" && "TopMetal2" in $power_layers}] \
    "signals on $routing_layers, power on $power_layers"

  # Scan: six chains, four through the partitions and two through the top
  set ports {scan_en test_mode}
  foreach chain {0 1 2 3 4 5} {
    lappend ports scan_in\[$chain\] scan_out\[$chain\]
  }
  set missing [lsearch -all -inline -not [lmap port $ports {
    expr {[$block findBTerm $port] eq "NULL" ? $port : ""}}] ""]
  result scan_ports [expr {[llength $missing] == 0}] "missing: [expr {[llength $missing] ? $missing : "none"}]"

  set enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
  set flops [check_scan_flops $enable $scan_excluded]
  set faults {}
  foreach chain {0 1 2 3} {
    set source [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
    set partition [$block findInst u_channel$chain]
    lassign [buffered_loads $source] iterms
    set sink_root [buffer_root [[[$block findInst u_pad_scan_out_$chain] findITerm c2p] getNet]]
    if {[$partition findITerm scan_in] ni $iterms} {
      lappend faults "scan_in\[$chain\] does not reach u_channel$chain"
    }
    if {$sink_root ne [[$partition findITerm scan_out] getNet]} {
      lappend faults "scan_out\[$chain\] is not driven by u_channel$chain"
    }
  }
  result partition_chains [expr {[llength $faults] == 0}] [expr {[llength $faults] \
    ? [join $faults "; "] : "chains 0 to 3 run through u_channel0 to u_channel3"}]
  set chained 0
  foreach chain {4 5} {
    set source [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
    set sink [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
    incr chained [check_chain $chain $source $sink]
  }
  result chained_flops [expr {$chained == $flops}] "$chained of $flops top scan flops on chains 4 and 5"
}

if {$level eq "acq_channel"} {
  check_partition
} else {
  check_chip
}

# SYNCHRONIZERS
# Every register that samples another clock root or an asynchronously asserted reset is
# inside acq_sync or acq_reset_sync, where the flow and its checks find it.
set plain [plain_synchronizers [build_path synth.v] $design]
result synchronizers [expr {[llength $plain] == 0}] [expr {[llength $plain] == 0
  ? "no register outside the wrappers samples another clock root or a reset"
  : "[llength $plain] outside the wrappers: [join [lrange $plain 0 4] {; }]"}]

# SPARES
# Every group whole: each role of flow/common/spares.tcl once, dont_touch and fixed, each
# input on the group's tie net and no output on a net. No register (spares aside) farther
# than spare_reach (Manhattan) from a group's centre. Area against the standard cells'.
proc check_spares {} {
  global block spare_group_cells spare_tie_master spare_reach
  set roles [concat [dict keys $spare_group_cells] tie]
  set faults {}
  set groups {}
  set cell_area 0.0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    if {![is_standard_cell $inst] || [[$inst getMaster] getMTermCount] <= 2} {
      continue
    }
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {^spare_([0-9]+)_([a-z0-9]+)$} [$inst getName] -> group role]} {
      continue
    }
    set spare_area [expr {$spare_area + $area}]
    dict lappend groups $group $role
    set expected [expr {$role eq "tie" ? $spare_tie_master
      : ([dict exists $spare_group_cells $role] ? [dict get $spare_group_cells $role] : "")}]
    if {[$master getName] ne $expected} {
      lappend faults "[$inst getName] is [$master getName]"
    }
    if {![$inst isDoNotTouch]} {
      lappend faults "[$inst getName] is not dont_touch"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    set tie_net [format "spare_%s_tie_lo" $group]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      if {$role eq "tie"} {
        if {$net eq "NULL" || [$net getName] ne $tie_net} {
          lappend faults "[$inst getName] does not drive $tie_net"
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        if {$net eq "NULL" || [$net getName] ne $tie_net} {
          lappend faults "[$inst getName]/[$mterm getName] is not on $tie_net"
        }
      } elseif {$net ne "NULL"} {
        lappend faults "[$inst getName]/[$mterm getName] drives [$net getName]"
      }
    }
  }
  set centres {}
  dict for {group found} $groups {
    if {[lsort $found] ne [lsort $roles]} {
      lappend faults "group $group holds [lsort $found]"
    }
    set lx {}; set ly {}; set ux {}; set uy {}
    foreach role $found {
      set box [[$block findInst [format "spare_%s_%s" $group $role]] getBBox]
      lappend lx [$box xMin]; lappend ly [$box yMin]; lappend ux [$box xMax]; lappend uy [$box yMax]
    }
    lappend centres [list $group [um [expr {([tcl::mathfunc::min {*}$lx] + [tcl::mathfunc::max {*}$ux]) / 2.0}]] \
      [um [expr {([tcl::mathfunc::min {*}$ly] + [tcl::mathfunc::max {*}$uy]) / 2.0}]]]
  }
  set farthest 0.0
  set far_name none
  foreach entry [spare_register_locations] {
    lassign $entry name x y
    set nearest ""
    foreach centre $centres {
      lassign $centre group gx gy
      set d [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$nearest eq "" || $d < $nearest} {
        set nearest $d
      }
    }
    if {$nearest eq ""} {
      set far_name $name
      set farthest inf
      break
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set far_name $name
    }
  }
  if {[dict size $groups] == 0} {
    lappend faults "no spare group"
  } elseif {$farthest eq "inf" || $farthest > $spare_reach} {
    lappend faults [format "register %s is %s um from the nearest group (%.0f)" $far_name \
      [expr {$farthest eq "inf" ? $farthest : [format %.1f $farthest]}] $spare_reach]
  }
  result spares [expr {[llength $faults] == 0}] [expr {[llength $faults] \
    ? [join [lrange $faults 0 4] "; "] : [format "%d groups, %.0f um2, %.2f%% of %.0f um2 of\
      standard cells; farthest register %.1f um from a group (%.0f)" [dict size $groups] \
      $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area $farthest $spare_reach]}]
}
check_spares

# Every cell output drives a load: a cell, a macro or a port. The scan chains are stitched
# by global placement, so from then on a flop's Q has at least the next flop's scan input.
set dead [dead_outputs]
result dead_outputs [expr {[llength $dead] == 0}] [expr {[llength $dead] == 0
  ? "every cell output on a net has a load"
  : "[llength $dead] cell outputs drive nothing: [join [lmap entry [lrange $dead 0 4] {
      lindex $entry 0}] {, }]"}]

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL: $failures of the checks above failed for $db_file"
  exit 1
}
puts "FLOORPLAN CHECK PASS: $db_file"
