# TEST PINS
# test_mode low keeps the functional clock at every root, the clock gates under
# their enables and the reset synchronizers in the path.
set_case_analysis 0 [get_ports test_mode]

# scan_clk reaches only the test multiplexers, which test_mode has turned away
# from it, so the pad is held low.
set_case_analysis 0 [get_ports scan_clk]

# SCAN PORTS
# Outside shift, scan_en is timed on the core clock, which shares the tree with
# scan_clk below the test multiplexers.
set_input_delay -clock core_clk -max 4.0 [get_ports {scan_en scan_in*}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_en scan_in*}]

# scan_out carries data only while the chains shift on scan_clk, and the last register
# of a chain may be on any functional clock. Outside shift the output has no clock: its
# path through the pad is bounded to the shift budget (24 ns, 60% of the scan period).
set_max_delay 24.0 -to [get_ports scan_out*]
