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
    file copy -force [build_path final.gds] [build_path final.v] $out
    foreach corner {slow typ fast} {
      file copy -force [build_path final_$corner.spef] $out
    }

    # Each mode's constraints and each of the top's timing models come from a session of
    # their own, since the modes differ in case analysis and several corners mix the
    # latencies.
    set steps [list sdc {mode_a mode_b shift}]
    if {$level eq "acq_channel"} {
      # The partition hands off the abstract and the timing views that the top was built
      # and signed off with (flow/acq_channel/views.tcl: one session a corner, clock ports
      # without a driving cell).
      foreach view [list $design.lef ${design}_slow.lib ${design}_typ.lib ${design}_fast.lib] {
        file copy -force [build_path views/$view] $out
      }
    } else {
      write_abstract_lef -bloat_occupied_layers $out/$design.lef
      lappend steps lib {slow typ fast}
    }
    foreach {next arguments} $steps {
      foreach argument $arguments {
        exec env HANDOFF_STEP=$next HANDOFF_ARG=$argument openroad -no_init \
          -threads $::env(THREADS) -exit [info script] >@ stdout 2>@ stderr
      }
    }
    exec python3 scripts/check_liberty_view.py {*}[lsort [glob $out/*.lib]] >@ stdout 2>@ stderr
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

    # FORWARDED CLOCKS
    # adc_clk_out and host_clk are generated clocks defined on output ports. The timing-model
    # writer gives each such port an arc from itself to itself for each edge of its clock,
    # and fills the table of the transition that the edge does not make (a rising edge
    # makes a rising output) from a value it never set: the tables held -INF, -3.9e33 or
    # leftovers that changed from run to run (runs/repeat.rst). Those clocks only
    # constrain the digitizer's and the host's side of their buses, whose port delays the
    # writer leaves out anyway, so the views are written without them: host_clk then gets
    # its toggle register's clock-to-output arc from core_clk, and adc_clk_out, which the
    # divider's internal clock reaches, gets no arc.
    foreach clock [all_clocks] {
      if {![get_property $clock is_generated]} {
        continue
      }
      foreach source [get_property $clock sources] {
        if {[get_ports -quiet [get_full_name $source]] ne ""
            && [get_property $source direction] eq "output"} {
          utl::info FLW 131 "Timing view without the forwarded clock [get_name $clock]."
          delete_generated_clock $clock
          break
        }
      }
    }
    write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
  }
}
