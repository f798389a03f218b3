set synchronizer_modules {acq_sync acq_reset_sync}

# Instance paths of every synchronizer, from the hierarchical netlist of synthesis
proc synchronizer_paths {netlist top} {
  set channel [open $netlist r]
  set module ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^module\s+\\?(\S+?)\s*\(} $line -> name]} {
      set module $name
      set children($module) {}
    } elseif {$module ne "" && [regexp {^\s+\\?(\S+)\s+\\?(\S+)\s+\($} $line -> type instance]} {
      lappend children($module) $type $instance
    }
  }
  close $channel

  set paths {}
  set pending [list $top ""]
  while {[llength $pending] > 0} {
    set pending [lassign $pending module prefix]
    if {![info exists children($module)]} {
      continue
    }
    foreach {type instance} $children($module) {
      set path $prefix$instance
      if {[lindex [split $type \$] 0] in $::synchronizer_modules} {
        lappend paths $path
      } else {
        lappend pending $type $path/
      }
    }
  }
  return $paths
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# Flip-flops, not clock gates or latches
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$master findMTerm CLK] ne "NULL"
    && [$master findMTerm Q] ne "NULL"}]
}

# Flops whose D comes from outside their own synchronizer
proc synchronizer_first_stages {netlist top} {
  set paths [synchronizer_paths $netlist $top]
  set first {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set name [plain_name [$inst getName]]
    foreach path $paths {
      if {[string first $path/ $name] != 0} {
        continue
      }
      set from_inside 0
      set data [[$inst findITerm D] getNet]
      if {$data ne "NULL"} {
        foreach driver [$data getITerms] {
          if {[$driver isOutputSignal] && [is_register [$driver getInst]]
              && [string first $path/ [plain_name [[$driver getInst] getName]]] == 0} {
            set from_inside 1
          }
        }
      }
      if {!$from_inside} {
        lappend first $inst
      }
    }
  }
  return $first
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1)$} [[$inst getMaster] getName]]
}

# Net that drives a net through any chain of buffers
proc buffer_root {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Loads of a net and of the buffers behind it, as {iterms bterms}
proc buffered_loads {net} {
  set iterms {}
  set bterms [$net getBTerms]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [[lindex [lsearch -all -inline -not [lmap pin [$inst getITerms] {
          expr {[$pin isOutputSignal] ? $pin : ""}}] ""] 0] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
          lappend bterms {*}[$output getBTerms]
        }
      } else {
        lappend iterms $iterm
      }
    }
  }
  return [list $iterms $bterms]
}

# Net at the root of the clock branch that clocks a register, behind any buffers
proc clock_branch {inst} {
  return [buffer_root [[$inst findITerm CLK] getNet]]
}

# Centre of a port or an instance pin
proc pin_location {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Index of the entry of {inst x y} triples nearest to a point
proc nearest {entries x y} {
  set best -1
  set best_distance 0
  set index 0
  foreach entry $entries {
    lassign $entry inst ex ey
    set d [expr {abs($ex - $x) + abs($ey - $y)}]
    if {$best < 0 || $d < $best_distance} {
      set best $index
      set best_distance $d
    }
    incr index
  }
  return $best
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc falling_edge {flop} {
  return [regexp {\$_DFFE?_N} [$flop getName]]
}

proc first_stage {flop} {
  return [expr {[odb::dbBoolProperty_find $flop synchronizer_first_stage] ne "NULL"}]
}

# One chain from a source net to a sink pin through the given flops, ordered by location
# within each clock branch, with a lockup latch where the branch changes.
proc stitch_scan_chain {name flops source sink lockup_master} {
  set block [ord::get_db_block]
  # Branches are keyed and visited by net name. Keyed by the net's handle, which holds
  # its address and so differs from run to run, the order of the branches, and with it
  # the chain, changed between builds of the same commit.
  foreach flop $flops {
    lappend branch([[clock_branch $flop] getName]) [list $flop {*}[$flop getLocation]]
  }

  # No chain may end on the first stage of a synchronizer, nor on a falling-edge flop,
  # which would give the scan output half a shift cycle.
  set candidates {}
  foreach root [lsort [array names branch]] {
    foreach entry $branch($root) {
      if {![first_stage [lindex $entry 0]] && ![falling_edge [lindex $entry 0]]} {
        lappend candidates [list {*}$entry $root]
      }
    }
  }
  set last_entry [lindex $candidates [nearest $candidates {*}[pin_location $sink]]]
  lassign $last_entry last - - last_branch
  set branch($last_branch) [lsearch -all -inline -exact -not $branch($last_branch) [lrange $last_entry 0 2]]

  set driver [$source getFirstOutput]
  if {$driver eq "NULL"} {
    lassign [pin_location [lindex [$source getBTerms] 0]] x y
  } else {
    lassign [pin_location $driver] x y
  }
  set order {}
  # Falling-edge branches go first, so no rising-edge flop ever feeds a falling-edge one.
  set roots {}
  set rising {}
  foreach root [lsearch -all -inline -exact -not [lsort [array names branch]] $last_branch] {
    if {[falling_edge [lindex $branch($root) 0 0]]} {
      lappend roots $root
    } else {
      lappend rising $root
    }
  }
  lappend roots {*}$rising $last_branch
  foreach root $roots {
    set members $branch($root)
    set group {}
    while {[llength $members] > 0} {
      set index [nearest $members $x $y]
      lassign [lindex $members $index] next x y
      set members [lreplace $members $index $index]
      lappend group $next
    }
    if {$root eq $last_branch} {
      lappend group $last
    } else {
      # A lockup latch follows this group, and a synchronizer's first stage may feed
      # nothing but its second.
      set keep [lsearch -all -inline -not -exact [lmap flop $group {
        expr {[first_stage $flop] ? "" : $flop}}] ""]
      if {[first_stage [lindex $group end]] && [llength $keep] > 0} {
        set moved [lindex $keep end]
        set group [lsearch -all -inline -not -exact $group $moved]
        lappend group $moved
      }
    }
    lappend order $group
  }

  set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
  set latch_master [[ord::get_db] findMaster $lockup_master]
  set previous ""
  set latches 0
  foreach group $order {
    # A falling-edge flop reaches a rising-edge one half a cycle ahead, so it needs no latch.
    # A latch open on its clock would take the rising edge and add a stage.
    if {$previous ne "" && ([falling_edge [lindex $group 0]] || ![falling_edge $previous])} {
      incr latches
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${name}_$latches]
      set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_${name}_$latches]
      lassign [$previous getLocation] px py
      foreach cell [list $latch $tie] {
        $cell setLocation $px $py
        $cell setPlacementStatus PLACED
      }
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [output_net $tie L_HI]
      set source [output_net $latch Q]
    }
    foreach flop $group {
      [$flop findITerm SCD] connect $source
      set source [output_net $flop Q]
      set previous $flop
    }
  }

  # The RTL ties the scan output low until the chain exists.
  set old_net [$sink getNet]
  $sink disconnect
  foreach iterm [$old_net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$old_net getITerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  $sink connect $source

  utl::info FLW 20 "Scan chain $name: [llength $flops] flops, [llength $order] clock branches,\
    $latches lockup latches, ends on [$last getName]."
}
