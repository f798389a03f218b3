# SAMPLE AND CORE DOMAINS
# The sample and core domains, and the two sources of the sample clock
# multiplexer, meet only at two-flop synchronizers, reset synchronizers and the
# partitions' pixel FIFOs, whose words are read under a synchronized Gray
# pointer. Each path is bounded to one core period so that a pointer's bits
# arrive within one cycle of each other. Hold is left to the synchronizers.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $sample_clocks] -to [get_clocks $core_clocks]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $core_clocks] -to [get_clocks $sample_clocks]
set_false_path -hold -from [get_clocks $sample_clocks] -to [get_clocks $core_clocks]
set_false_path -hold -from [get_clocks $core_clocks] -to [get_clocks $sample_clocks]

# RING DOMAIN
# The ring's command and response words cross under request and acknowledge
# handshakes and stay unchanged until the synchronized request has taken them, so
# the sums formed on the way (the tracker's frequency limits) have the whole bound.
# The CLK_SEL and RESET bits and the reset status pass through synchronizers. The
# same one-core-period bound applies.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks [concat $core_clocks $sample_clocks]]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks [concat $core_clocks $sample_clocks]] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks [concat $core_clocks $sample_clocks]]
set_false_path -hold -from [get_clocks [concat $core_clocks $sample_clocks]] -to [get_clocks ring_clk]
