# CORE CLOCK
create_clock -name core_clk -period 10.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# SAMPLE CLOCK
create_clock -name smp_clk -period 20.0 [get_ports smp_clk]
set_clock_uncertainty -setup 0.60 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]

# PORT CLOCKS
set core_clock core_clk
set smp_clock smp_clk

# SAMPLE RESET BUDGET
# The reset tree is the one of mode A.
set smp_reset_budget 4.5
