# SAMPLE AND CORE DOMAINS
# The two domains meet only at the pixel FIFO, whose Gray pointers pass
# two-flop synchronizers and whose words are read under the synchronized
# pointer, and at reset synchronizers. Each path is bounded to one core period
# so that the bits of a pointer arrive within one cycle of each other. Hold is
# left to the synchronizers.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]

# RESET INTO THE OTHER DOMAIN
# The sample reset reaches the core side only at the first stages of the FIFO's
# and the line writer's synchronizers. Its arrival already holds the port's
# outside budget, so its bound is that budget plus one core period.
set smp_reset_bound [expr {$smp_reset_budget + 10.0}]
set_max_delay $smp_reset_bound -ignore_clock_latency -from [get_ports smp_rst_n] -to [get_clocks core_clk]
