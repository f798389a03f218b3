set level $::env(SDF_LEVEL)
set corner $::env(SDF_CORNER)
set ::env(FLOW_LEVEL) $level
set ::env(FLOW_SDC) constraints/$level/flow.sdc
source flow/common/session.tcl
source flow/$level/settings.tcl

# One corner a session, since a generated clock's latency mixes loaded corners.
# SDF_DIR: the folder of final.odb and its SPEF (default build/LEVEL), SDF_OUT: of the SDF
set db_dir [expr {[info exists ::env(SDF_DIR)] ? $::env(SDF_DIR) : [file dirname [build_path final.odb]]}]
set out_dir [expr {[info exists ::env(SDF_OUT)] ? $::env(SDF_OUT) : "build/checks/sdf"}]
set ::clock_tree_built 1
read_db $db_dir/final.odb
foreach lib $liberty($corner) {
  read_liberty $lib
}
read_sdc constraints/$level/mode_b.sdc
read_spef $db_dir/final_$corner.spef
file mkdir $out_dir
write_sdf -no_timestamp -divider / $out_dir/${level}_$corner.sdf
