# CORE CLOCK
create_clock -name core_clk -period 10.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# SAMPLE CLOCK
create_clock -name smp_clk -period 10.0 [get_ports smp_clk]
set_clock_uncertainty -setup 0.30 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]

# PORT CLOCKS
set core_clock core_clk
set smp_clock smp_clk

# SAMPLE RESET BUDGET
# The top's smp_rst_n reaches the partitions at most 2.61 ns after the mean
# clock arrival at their registers in release 2.2 and 3.35 ns in a first build
# at 10 ns (slow corner, flat timing check). The budget keeps about 1.1 ns on
# top of the later figure.
set smp_reset_budget 4.5
