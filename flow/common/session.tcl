set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sdc_file $::env(FLOW_SDC)

# KIT VIEWS
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
set liberty(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set liberty(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set row_height 3.78
set site_width 0.48

source [file join [file dirname [info script]] checks.tcl]

proc build_path {name} {
  return build/$::design/$name
}

proc open_stage {db_file} {
  read_db $db_file
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::liberty($corner) {
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use $::dont_use
  read_constraints
  source $::platform_dir/setRC.tcl
}

proc read_constraints {} {
  utl::teeStringBegin
  set failed [catch {read_sdc $::sdc_file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "Reading $::sdc_file failed: $message"
  }
  set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $log]
  if {[llength $unmatched] > 0} {
    utl::error FLW 2 "Constraints in $::sdc_file match nothing:\n[join $unmatched \n]"
  }

  # OCV at sign-off is 5% early and late on cells and nets.
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

# Worst setup slack at the slow corner of the paths that each clock captures
proc report_stage_timing {stage} {
  set report [build_path reports/$stage.timing.rpt]
  file mkdir [file dirname $report]
  set channel [open $report w]
  foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    set paths [find_timing_paths -to [get_clocks $clock] -path_delay max -group_path_count 1 \
      -sort_by_slack -corner slow]
    set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    puts "$stage: worst setup slack at slow, $clock: $slack ns"
    puts $channel "$clock $slack"
  }
  close $channel
  report_checks -path_delay max -group_path_count 3 -corner slow -format full_clock_expanded \
    > [build_path reports/$stage.paths.rpt]
  report_tns -digits 3
  report_wns -digits 3
}

# Once the chains are stitched, no cell output may drive nothing: before that, scan
# flops whose only load will be the chain have none.
proc finish_stage {stage {chain_stitched 1}} {
  if {$chain_stitched} {
    check_dead_outputs "the nets of stage $stage"
  }
  check_supplies
  check_macros
  check_endpoints $chain_stitched
  write_db [build_path $stage.odb]
}
