source flow/common/session.tcl
source flow/acq_chip/settings.tcl

# A change in metal only on the base's final database: spare pins are connected and the
# touched nets routed again. No cell is added, removed, moved or resized.
set base_db $::env(ECO_BASE_DB)
set patch_file $::env(ECO_PATCH)
set out_dir $::env(ECO_OUT)
set partition_gds $::env(ECO_PARTITION_GDS)
proc out_path {name} {
  return $::out_dir/$name
}

set ::clock_tree_built 1
open_stage $base_db
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# CELLS BEFORE
proc cell_table {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort -index 0 $cells]
}
set cells_before [cell_table]

# PATCH
# Lines: 'net NAME PIN' names the base's net on PIN; 'clock NAME PIN' names the leaf of
# PIN's clock tree whose buffer is nearest the spare pin first connected to it; 'connect
# PIN NAME' puts a spare's pin on a net, a new one if NAME is not declared; 'move PIN NAME'
# takes a pin of the design off its net and onto NAME. Every name and pin must resolve.
proc find_pin {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  set inst_name [string range $name 0 $slash-1]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    # The database keeps a bus bit's brackets escaped in register names.
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 130 "Patch: no instance for $name."
  }
  set iterm [$inst findITerm [string range $name $slash+1 end]]
  if {$iterm eq "NULL"} {
    utl::error FLW 131 "Patch: no pin $name."
  }
  return $iterm
}

set lines {}
set channel [open $patch_file]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 3 || [lindex $line 0] ni {net clock connect move}} {
    utl::error FLW 132 "Patch line $number not understood: $line"
  }
  lappend lines $line
}
close $channel

set nets {}
set clock_refs {}
foreach line $lines {
  lassign $line verb name pin
  if {$verb eq "net"} {
    set net [[find_pin $pin] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 133 "Patch: $pin has no net."
    }
    dict set nets $name $net
  } elseif {$verb eq "clock"} {
    dict set clock_refs $name [[find_pin $pin] getNet]
  }
}

# The clock leaf nearest the spare, among the leaves of the reference pin's tree
proc nearest_leaf {reference iterm} {
  if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$reference getName] -> root]} {
    utl::error FLW 134 "Patch: [$reference getName] is not a clock tree leaf."
  }
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet_leaf_*_$root [$net getName]]} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance
            || ($distance == $best_distance && [$net getName] < [$best getName])} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

global_route -start_incremental

set touched {}
set used {}
set new_nets 0
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}
foreach line $lines {
  lassign $line verb pin name
  if {$verb ni {connect move}} {
    continue
  }
  set iterm [find_pin $pin]
  set inst [$iterm getInst]
  if {$verb eq "connect" && ![is_spare $inst]} {
    utl::error FLW 135 "Patch: $pin is not a spare's pin; use move for the design's pins."
  }
  if {$verb eq "move" && [is_spare $inst]} {
    utl::error FLW 136 "Patch: $pin is a spare's pin; use connect."
  }
  if {[dict exists $clock_refs $name] && ![dict exists $nets $name]} {
    set leaf [nearest_leaf [dict get $clock_refs $name] $iterm]
    dict set nets $name $leaf
    utl::info FLW 137 "Patch: $name is [$leaf getName]."
  }
  if {![dict exists $nets $name]} {
    set net_name eco_$name
    if {[$block findNet $net_name] ne "NULL"} {
      utl::error FLW 138 "Patch: net $net_name exists in the base."
    }
    dict set nets $name [odb::dbNet_create $block $net_name]
    incr new_nets
  }
  set net [dict get $nets $name]
  set old [$iterm getNet]
  touch $old
  touch $net
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach wire_net [list $old $net] {
    if {$wire_net ne "NULL"} {
      $wire_net setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $keep
  if {[is_spare $inst]} {
    dict set used [$inst getName] [[$inst getMaster] getName]
  }
  utl::info FLW 139 "Patch: $pin from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$net getName]."
}

# Tie nets keep their dont_touch; a spare output left without load is a dead output.
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[string match spare_*_tie_lo $name]} {
    $net setDoNotTouch 1
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file [out_path congestion.rpt]
utl::info FLW 140 "[dict size $used] spare cells used, $new_nets new nets, [dict size $touched] nets to route again."

# ROUTING
detailed_route -output_drc [out_path route_drc.rpt] -droute_end_iter 64 -verbose 1
set antenna_violations [check_antennas -report_file [out_path antenna.rpt]]
global_connect
check_power_nets

# NO CELL CHANGED
set cells_after [cell_table]
if {$cells_after ne $cells_before} {
  set changed 0
  foreach before $cells_before after $cells_after {
    if {$before ne $after} {
      utl::warn FLW 141 "Cell changed: $before / $after"
      if {[incr changed] >= 10} {
        break
      }
    }
  }
  utl::error FLW 142 "The patch changed cells; a metal-only change may not."
}

# OUTPUTS
check_dead_outputs "the nets after the patch"
check_supplies
check_endpoints
write_db [out_path final.odb]
write_def [out_path final.def]
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_Filler*} [out_path final.v]
set report [open [out_path eco_summary.txt] w]
puts $report "base $base_db"
puts $report "patch $patch_file"
puts $report "spare cells used [dict size $used]"
dict for {name master} $used {
  puts $report "  $name $master"
}
puts $report "new nets $new_nets"
puts $report "nets routed again [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $report "  $name"
}
puts $report "antenna violations $antenna_violations"
close $report

# GDS
# As in the final stage: the partition's GDS brings its own cells, SRAMs and fill, and the
# top's metal and active fill is added to this stream afterwards.
set lyt [out_path final.lyt]
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/sg13g2.lyt --output $lyt --reference-dir [out_path ""] \
  --lef-files {*}$lefs --map-files $platform_dir/sg13g2.map
set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds $platform_dir/gds/sg13g2_io.gds \
  $platform_dir/gds/bondpad_70x70.gds $platform_dir/gds/$sram_master.gds $partition_gds]
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_.*}
exec klayout -zz -rd design_name=$design -rd in_def=[out_path final.def] \
  -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=[out_path final_nofill.gds] \
  -rd tech_file=$lyt -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py \
  >@ stdout 2>@ stderr

# TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach {corner factor} {typ 1.0 slow 1.12 fast 0.88} {
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  write_spef [out_path final_$corner.spef]
}
foreach corner {slow fast} {
  read_spef -corner $corner [out_path final_$corner.spef]
}
foreach corner {slow fast} {
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack -scenes $corner]
    puts [format "eco: worst %s slack at %s %.3f ns, total %.3f ns" \
      [dict get {max setup min hold} $side] $corner [get_property [lindex $paths 0] slack] \
      [sta::total_negative_slack -scene $corner -$side]]
  }
}
# The worst paths through each used spare's output
file delete [out_path eco_paths.rpt]
foreach name [lsort [dict keys $used]] {
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  foreach corner {slow fast} side {max min} {
    report_checks -through $outputs -path_delay $side -corner $corner -format full_clock_expanded \
      >> [out_path eco_paths.rpt]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
