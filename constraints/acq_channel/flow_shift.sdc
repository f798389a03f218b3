set constraints [file dirname [info script]]

# SCAN CLOCK ON EACH PORT
# The top's test multiplexers put scan_clk on both ports through separate trees, so at
# the top the two ports see it up to 0.2 ns apart, and 5% OCV acts on about 2.5 ns of
# each tree. Shift hold repair keeps that much margin on paths between the ports, as
# two clocks with the same waveform, and leaves the shift paths of one tree as they are.
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
create_clock -name scan_clk_smp -period 40.0 [get_ports smp_clk]
set_clock_uncertainty -setup 1.20 [get_clocks {scan_clk scan_clk_smp}]
set_clock_uncertainty -hold 0.05 [get_clocks {scan_clk scan_clk_smp}]
set_clock_uncertainty -hold 0.45 -from [get_clocks scan_clk] -to [get_clocks scan_clk_smp]
set_clock_uncertainty -hold 0.45 -from [get_clocks scan_clk_smp] -to [get_clocks scan_clk]

# PORT CLOCKS
set core_clock scan_clk
set smp_clock scan_clk_smp
set smp_reset_budget 24.0

# TEST PINS
# Shift and capture in test mode, as the top times them.
set_case_analysis 1 [get_ports test_mode]

source $constraints/derates.sdc
source $constraints/ports.sdc
source $constraints/test.sdc
