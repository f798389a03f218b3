# SCAN CLOCK
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# TEST MODE
# test_mode puts scan_clk on every root and bypasses the reset synchronizers.
# scan_en stays free, as in the partition's shift mode, so that this mode times
# both the shift cycles and the capture cycle between them: scan_en from its pad
# to every scan register and to the clock gates' test enables (scan.sdc gives its
# budget), and the functional paths that capture takes.
set_case_analysis 1 [get_ports test_mode]

# FUNCTIONAL CLOCKS
# The tester holds the functional clock pins during shift. Only the divider
# and the multiplexer's select registers, which stay off the chains, run on
# them ahead of the test multiplexers.
set_case_analysis 0 [get_ports {core_clk adc_dclk ring_clk}]

# The timer carries no constant through the divider register, so div2 and
# adc_clk_out are held low at the buffer after it.
set_case_analysis 0 [get_pins u_clocks/u_div2_buf/u_cell/X]
