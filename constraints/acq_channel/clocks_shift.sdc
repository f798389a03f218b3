# SCAN CLOCK
# The top's test multiplexers put scan_clk on both clock ports.
create_clock -name scan_clk -period 40.0 [get_ports {core_clk smp_clk}]
set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# PORT CLOCKS
set core_clock scan_clk
set smp_clock scan_clk

# SAMPLE RESET BUDGET
# In shift the reset comes through the top's test bypass, and the outside
# keeps 60% of the scan period.
set smp_reset_budget 24.0
