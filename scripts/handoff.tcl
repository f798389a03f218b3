set level $::env(HANDOFF_LEVEL)
set ::env(FLOW_LEVEL) $level
set ::env(FLOW_SDC) constraints/$level/flow.sdc
source flow/common/session.tcl
source flow/$level/settings.tcl

set out build/handoff/$level
set step [expr {[info exists ::env(HANDOFF_STEP)] ? $::env(HANDOFF_STEP) : "files"}]
set ::clock_tree_built 1

switch $step {
  files {
    file mkdir $out
    read_db [build_path final.odb]
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    file copy -force [build_path final.gds] [build_path final.v] $out
    foreach corner {slow typ fast} {
      file copy -force [build_path final_$corner.spef] $out
    }

    # Each mode's constraints and each corner's timing model come from a session of their
    # own, since the modes differ in case analysis and several corners mix the latencies.
    # The timing models are written on one thread: at 8 the top's arcs of its forwarded
    # clock outputs (adc_clk_out and host_clk, each timed against itself) came out in
    # another order and with other values in 2 of 9 runs from the same database (R27),
    # and on one thread 14 of 14 runs there gave the same file. One thread does not cure
    # it: R28's view, on one thread, holds -3.9e33 ns for adc_clk_out's falling-edge arc
    # to itself (runs/repeat.rst). Those arcs of the top's views stay listed as open.
    foreach {next arguments threads} [list sdc {mode_a mode_b shift} $::env(THREADS) \
        lib {slow typ fast} 1] {
      foreach argument $arguments {
        exec env HANDOFF_STEP=$next HANDOFF_ARG=$argument openroad -no_init \
          -threads $threads -exit [info script] >@ stdout 2>@ stderr
      }
    }
  }
  sdc {
    set mode $::env(HANDOFF_ARG)
    read_db [build_path final.odb]
    foreach lib $liberty(slow) {
      read_liberty $lib
    }
    read_sdc constraints/$level/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $out/${design}_$mode.sdc
  }
  lib {
    set corner $::env(HANDOFF_ARG)
    if {$corner eq "typ"} {
      set liberty(typ) [string map {slow_1p08V_125C typ_1p20V_25C slow_1p08V_3p0V_125C typ_1p2V_3p3V_25C
        acq_channel_slow acq_channel_typ} $liberty(slow)]
    }
    read_db [build_path final.odb]
    foreach lib $liberty($corner) {
      read_liberty $lib
    }
    read_sdc constraints/$level/mode_a.sdc
    set_propagated_clock [all_clocks]
    read_spef [build_path final_$corner.spef]
    write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
  }
}
