# Needs flow/common/scan.tcl for synchronizer_paths, is_register and is_buffer.

proc is_clock_gate {inst} {
  return [regexp {^sg13g2_s?lgcp_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_tie {inst} {
  return [regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# CLOCK ROOTS
# A clock is followed up through buffers, inverters, clock gates and dividers, so that
# registers behind a gate or on a divided clock share their source's root.
proc clock_root {net} {
  set seen {}
  while {$net ne "NULL" && [lsearch -exact $seen $net] < 0} {
    lappend seen $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[is_buffer $inst] || [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      set next [input_net $inst A]
    } elseif {[is_clock_gate $inst] || [is_register $inst]} {
      set next [input_net $inst CLK]
    } else {
      break
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  return [$net getName]
}

# Root of an instance's clock pin, or "" for a cell without one
proc instance_domain {inst} {
  if {[is_register $inst]} {
    set net [input_net $inst CLK]
    return [expr {$net eq "NULL" ? "" : [clock_root $net]}]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [regexp {(^|_)CLK$} [[$iterm getMTerm] getName]]
        && [$iterm getNet] ne "NULL"} {
      return [clock_root [$iterm getNet]]
    }
  }
  return ""
}

# ASYNCHRONOUS RESETS
# Every net that reaches a register's asynchronous reset or set through buffers alone
proc asynchronous_reset_nets {} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin {RESET_B SET_B} {
      set net [input_net $inst $pin]
      while {$net ne "NULL" && ![dict exists $nets $net]} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [is_tie [$driver getInst]]} {
          break
        }
        dict set nets $net 1
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
          break
        }
        set net [input_net [$driver getInst] A]
      }
    }
  }
  return $nets
}

# RESET ASSERTION SOURCES
# Ports and clock roots from which a reset net can fall: through logic, and through the
# asynchronous clear of each register on the way. A reset synchronizer's own clocked
# edges only release, so only its clear counts.
proc assertion_sources {net} {
  if {[info exists ::assertion($net)]} {
    return $::assertion($net)
  }
  set ::assertion($net) {}
  set sources {}
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      lappend sources port:[$bterm getName]
    }
  } else {
    set inst [$driver getInst]
    set inputs {}
    if {[is_register $inst]} {
      if {![in_reset_synchronizer $inst]} {
        lappend sources [instance_domain $inst]
      }
      foreach pin {RESET_B SET_B} {
        lappend inputs [input_net $inst $pin]
      }
    } elseif {![is_tie $inst] && ![[$inst getMaster] isSequential]
              && [[$inst getMaster] getType] ne "BLOCK"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs [$iterm getNet]
        }
      }
    }
    foreach input $inputs {
      if {$input ne "NULL"} {
        lappend sources {*}[assertion_sources $input]
      }
    }
  }
  set ::assertion($net) [lsort -unique $sources]
  return $::assertion($net)
}

proc in_reset_synchronizer {inst} {
  set name [plain_name [$inst getName]]
  foreach path $::reset_synchronizers {
    if {[string first $path/ $name] == 0} {
      return 1
    }
  }
  return 0
}

# DATA CONES
# Clock roots of the registers and macros that start the combinational fan-in of a
# net, and the reset nets inside it. Ports start no domain.
proc net_cone {net} {
  if {[info exists ::cone($net)]} {
    return $::cone($net)
  }
  set ::cone($net) {{} {}}
  set domains {}
  set resets [expr {[dict exists $::reset_nets $net] ? [list $net] : {}}]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_register $inst] || [$master getType] eq "BLOCK"} {
      set domain [instance_domain $inst]
      if {$domain ne ""} {
        lappend domains $domain
      }
    } elseif {![is_tie $inst] && ![$master isSequential]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lassign [net_cone [$iterm getNet]] more more_resets
          lappend domains {*}$more
          lappend resets {*}$more_resets
        }
      }
    }
  }
  set ::cone($net) [list [lsort -unique $domains] [lsort -unique $resets]]
  return $::cone($net)
}

# SYNCHRONIZERS OUTSIDE THE WRAPPERS
# A register outside acq_sync and acq_reset_sync may sample a reset only where every
# assertion of it comes from its own clock or also resets the register itself, and may
# take another clock root's registers only together with one of its own (an enable, as
# for data taken after a synchronized request). Returns one line for each register
# that breaks either rule.
proc plain_synchronizers {netlist top} {
  array unset ::cone
  array unset ::assertion
  set ::reset_nets [asynchronous_reset_nets]
  set wrappers [synchronizer_paths $netlist $top]
  set modules $::synchronizer_modules
  set ::synchronizer_modules {acq_reset_sync}
  set ::reset_synchronizers [synchronizer_paths $netlist $top]
  set ::synchronizer_modules $modules
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set name [plain_name [$inst getName]]
    set inside 0
    foreach path $wrappers {
      if {[string first $path/ $name] == 0} {
        set inside 1
        break
      }
    }
    set data [input_net $inst D]
    if {$inside || $data eq "NULL"} {
      continue
    }
    set domain [instance_domain $inst]
    lassign [net_cone $data] domains resets
    set own [list $domain]
    foreach pin {RESET_B SET_B} {
      set net [input_net $inst $pin]
      if {$net ne "NULL"} {
        lappend own {*}[assertion_sources $net]
      }
    }
    set sampled {}
    foreach net $resets {
      lappend sampled {*}[assertion_sources $net]
    }
    set uncovered [lsearch -all -inline -not -exact [lmap source [lsort -unique $sampled] {
      expr {$source in $own ? "" : $source}}] ""]
    if {[llength $uncovered] > 0} {
      lappend faults "$name on [list $domain] samples a reset asserted from [join $uncovered {, }]"
    } elseif {[llength $domains] > 0 && $domain ni $domains} {
      lappend faults "$name on [list $domain] samples only [join $domains {, }]"
    }
  }
  return $faults
}
