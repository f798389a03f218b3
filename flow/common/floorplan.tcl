proc cell_area {} {
  set block [ord::get_db_block]
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  return [expr {$area / double([$block getDbUnitsPerMicron]) ** 2}]
}

# Only buffers that synthesis made are removed, because an empty list strips every buffer.
proc remove_abc_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]
        && [regexp {^_[0-9]+_$} [lindex [split [$inst getName] /] end]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

# Scan flops replace the rest before the power grid, after which scan_replace crashes on
# this kit. Registers that match an excluded pattern keep their plain flop.
proc insert_scan_flops {scan_enable {excluded {}}} {
  set kept {}
  foreach pattern $excluded {
    foreach cell [get_cells -quiet -hierarchical $pattern] {
      if {[is_register [sta::sta_to_db_inst $cell]]} {
        lappend kept $cell
      }
    }
  }
  if {[llength $kept] > 0} {
    set_dont_touch $kept
  }
  scan_replace
  if {[llength $kept] > 0} {
    unset_dont_touch $kept
  }

  # The clock gates have an SCE pin too, which keeps its RTL connection.
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      $enable connect $scan_enable
      incr flops
    }
  }
  return [list $flops [llength $kept]]
}

proc repair_ties {} {
  foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    repair_tie_fanout -separation 5 [lindex [get_lib_pins */$cell/$port] 0]
  }
}

proc mark_synchronizers {} {
  foreach inst [synchronizer_first_stages [build_path synth.v] $::design] {
    odb::dbBoolProperty_create $inst synchronizer_first_stage 1
  }
}

proc connect_supplies {} {
  add_global_connection -net VDD -power -pin_pattern {^VDD$}
  add_global_connection -net VDD -power -pin_pattern {^VDD!$}
  add_global_connection -net VDD -power -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -ground -pin_pattern {^VSS$}
  add_global_connection -net VSS -ground -pin_pattern {^VSS!$}
  global_connect
}

# First registers behind a net, through buffers, inverters and delay cells
proc first_registers {net} {
  set registers {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_register $inst]} {
        lappend registers $inst
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_[0-9]+$} [[$inst getMaster] getName]]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend pending [$pin getNet]
          }
        }
      }
    }
  }
  return $registers
}
