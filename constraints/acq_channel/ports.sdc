source /opt/signoff/sdc.tcl

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk smp_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.05 [all_outputs]

# SAMPLE PORTS
# Every data port is registered on both sides, and each side may take 40% of
# the period, so the outside gets 60%. Budgets count from the mean clock
# arrival at the registers, which follows the tree once it is built.
set smp_period [get_property [get_clocks $smp_clock] period]
set smp_outside [at_mean_arrival $smp_clock]
set smp_inputs [get_ports {smp_data* evt_* cfg_baseline_shift*}]
set_input_delay {*}$smp_outside -max [expr {0.6 * $smp_period}] $smp_inputs
set_input_delay {*}$smp_outside -min 0.0 $smp_inputs

# SAMPLE RESET
# In the functional modes smp_rst_n comes from one synchronizer at the top
# through a tree of its own, so its budget (smp_reset_budget, set with the
# clocks) is the top's measured arrival with a margin, not a share of the
# period. The top's flat timing check fails an arrival beyond it.
set_input_delay {*}$smp_outside -max $smp_reset_budget [get_ports smp_rst_n]
set_input_delay {*}$smp_outside -min 0.0 [get_ports smp_rst_n]

# CORE PORTS
set core_period [get_property [get_clocks $core_clock] period]
set core_outside [at_mean_arrival $core_clock]
set core_inputs [get_ports {core_rst_n corr_start corr_pass* corr_fbuf* corr_bbuf* rd_start rd_buf* rd_shift lag_value*}]
set_input_delay {*}$core_outside -max [expr {0.6 * $core_period}] $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set core_outputs [get_ports {corr_valid corr_sum* rd_valid rd_data* rd_line_* rd_pair_drop rd_idle}]
set_output_delay {*}$core_outside -max [expr {0.6 * $core_period}] $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
