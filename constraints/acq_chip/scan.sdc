# SCAN PORTS
# The tester takes 40% of the scan period on each side.
set_input_delay -clock scan_clk -max 16.0 [get_ports {scan_en test_mode scan_in*}]
set_input_delay -clock scan_clk -min 0.0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay -clock scan_clk -max 16.0 [get_ports scan_out*]
set_output_delay -clock scan_clk -min 0.0 [get_ports scan_out*]

# FUNCTIONAL INPUTS
# With scan_en free, these inputs reach the capture registers' data pins in a capture
# cycle, and the tester holds them from before that cycle until after it. They are
# static inputs here, bounded to one scan period, with no hold check. The scan shift
# check drives them with new random values on every shift cycle and the chains still
# deliver their patterns unchanged.
set_input_delay -clock scan_clk -max 16.0 [get_ports {adc_data* ring_frame ring_in}]
set_input_delay -clock scan_clk -min 0.0 [get_ports {adc_data* ring_frame ring_in}]
set_max_delay -ignore_clock_latency 40.0 -from [get_ports {adc_data* ring_frame ring_in}]
set_false_path -hold -from [get_ports {adc_data* ring_frame ring_in}]

# FUNCTIONAL OUTPUTS
set shift_outputs [get_ports {ring_out host_clk host_data* host_valid host_line_start}]
set_output_delay -clock scan_clk -max 16.0 $shift_outputs
set_output_delay -clock scan_clk -min 0.0 $shift_outputs

# The tester observes only scan_out during shift, so the functional outputs are
# not timed there. Their budgets are timed in mode_a and mode_b.
set_false_path -to $shift_outputs
