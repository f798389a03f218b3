# SPARES
# A spare is a cell named spare_* that is dont_touch (flow/common/spares.tcl). Its outputs
# have no net and its flops no clock; nothing else is passed so.
proc is_spare {inst} {
  return [expr {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]}]
}

# A pin of a spare, as a timing report names it (spare_00_ff0/D)
proc is_spare_pin {name} {
  if {![regexp {^(spare_[^/]+)/[^/]+$} $name -> inst_name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  return [expr {$inst ne "NULL" && [is_spare $inst]}]
}

# Scan data pins stay open from scan replacement until the chain is stitched, and a
# forwarded clock ends on the output port where it is defined.
proc check_endpoints {{chain_stitched 1}} {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set log [utl::redirectStringEnd]
  set open {}
  foreach line [split $log \n] {
    set object [string trim $line]
    if {![string match "  *" $line] || (!$chain_stitched && [string match */SCD $object])
        || $object in $clock_sources || [is_spare_pin $object]} {
      continue
    }
    lappend open $object
  }
  if {[llength $open] > 0} {
    puts [join $open \n]
    utl::error FLW 10 "[llength $open] endpoints or registers are unconstrained."
  }
}

proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open] > 0} {
    utl::error FLW 11 "[llength $open] supply pins are unconnected, for example\
      [join [lrange $open 0 9] {, }]."
  }
}

# Before placement only the grid itself and the macros are judged.
proc check_power_nets {{placed 1}} {
  set mode [expr {$placed ? "" : "-floorplanning"}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$mode} message]} {
      utl::error FLW 12 "Supply net $net is not connected to its grid: $message"
    }
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : ""}
  }] ""]

  set faults {}
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin]
          && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
        lappend faults "$name covers row [$row getName]"
        break
      }
    }
  }

  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }

  if {[llength $faults] > 0} {
    utl::error FLW 13 "Illegal macro placement:\n[join $faults \n]"
  }
}

# DEAD CELLS
# Cell outputs whose net has no load: no input or inout pin of a cell and no port. A pin
# left without a net (an unused Q_N, say) is not counted, nor is a macro's output: the top
# reads the line buffer status of channel 0 only, and the other partitions' pins stay
# unread. When all nets are searched, a standard cell none of whose outputs has a net is
# dead too (its pin is given as instance/* and its net as "none"), unless it is a spare:
# named spare_* and dont_touch. Returns {instance/pin net dbInst} triples in the order of
# the pin names.
proc dead_outputs {{nets {}}} {
  set dead {}
  if {[llength $nets] == 0} {
    set nets [[ord::get_db_block] getNets]
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![string match CORE* [$master getType]] || [is_spare $inst]} {
        continue
      }
      set outputs 0
      set connected 0
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "OUTPUT"} {
          incr outputs
          if {[$iterm getNet] ne "NULL"} {
            incr connected
          }
        }
      }
      if {$outputs > 0 && $connected == 0} {
        lappend dead [list [$inst getName]/* none $inst]
      }
    }
  }
  foreach net $nets {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set drivers {}
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend drivers $iterm
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach driver $drivers {
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        lappend dead [list [$inst getName]/[[$driver getMTerm] getName] [$net getName] $inst]
      }
    }
  }
  return [lsort -index 0 $dead]
}

# Buffers, inverters and delay cells whose output drives nothing are taken out, and their
# input nets looked at again, until none is left. Returns the number removed.
proc remove_dead_buffers {{label ""}} {
  set block [ord::get_db_block]
  set removed 0
  while 1 {
    set dead {}
    set gone {}
    foreach entry [dead_outputs] {
      lassign $entry pin net inst
      if {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_[0-9]+$} [[$inst getMaster] getName]]
          && ![$inst isDoNotTouch]} {
        lappend dead $inst
      }
    }
    if {[llength $dead] == 0} {
      break
    }
    # In the order of the pin names, never of the handles, so that runs repeat.
    foreach inst $dead {
      if {[$inst getName] in $gone} {
        continue
      }
      lappend gone [$inst getName]
      set names "[$inst getName] ([[$inst getMaster] getName])"
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
          lappend outputs [$iterm getNet]
        }
      }
      utl::info FLW 110 "$label: dead cell $names removed."
      odb::dbInst_destroy $inst
      foreach net $outputs {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
    }
  }
  return $removed
}

# Fails the stage if any cell output on the given nets (every net by default) drives
# nothing.
proc check_dead_outputs {what {nets {}}} {
  set dead [dead_outputs $nets]
  if {[llength $dead] > 0} {
    utl::error FLW 111 "[llength $dead] cell outputs on $what drive nothing, for example\
      [join [lmap entry [lrange $dead 0 9] {
        lassign $entry pin net
        expr {"$pin ($net)"}}] {, }]."
  }
}
