source flow/common/session.tcl
source flow/acq_chip/settings.tcl

set ::clock_tree_built 1
open_stage [build_path eco.odb]
set_propagated_clock [all_clocks]

# DATABASE, DEF AND NETLIST
# Extraction drops the router's patches, so these come first.
finish_stage final
write_def [build_path final.def]
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_Filler*} [build_path final.v]

# GDS
# The partition's GDS brings its own cells, SRAMs and fill. The metal and active fill of the
# top is added to this stream afterwards.
set lyt [build_path final.lyt]
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/sg13g2.lyt --output $lyt --reference-dir [build_path ""] \
  --lef-files {*}$lefs --map-files $platform_dir/sg13g2.map
set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds $platform_dir/gds/sg13g2_io.gds \
  $platform_dir/gds/bondpad_70x70.gds $platform_dir/gds/$sram_master.gds $partition_gds]
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_.*}
exec klayout -zz -rd design_name=$design -rd in_def=[build_path final.def] \
  -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=[build_path final_nofill.gds] \
  -rd tech_file=$lyt -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py \
  >@ stdout 2>@ stderr

# PARASITICS
# As in the partition, one nominal extraction is scaled by 12% each way for the corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach {corner factor} {typ 1.0 slow 1.12 fast 0.88} {
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  write_spef [build_path final_$corner.spef]
}

# TIMING
foreach corner {slow fast} {
  read_spef -corner $corner [build_path final_$corner.spef]
}
report_stage_timing final
foreach corner {slow fast} {
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack -scenes $corner]
    puts [format "final: worst %s slack at %s %.3f ns, total %.3f ns" \
      [dict get {max setup min hold} $side] $corner [get_property [lindex $paths 0] slack] \
      [sta::total_negative_slack -scene $corner -$side]]
  }
}
report_clock_skew -setup -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
