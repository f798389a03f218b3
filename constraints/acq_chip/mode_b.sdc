set constraints [file dirname [info script]]
source $constraints/clocks_mode_b.sdc
source $constraints/test.sdc

# SCAN ENABLE
# Functional modes hold scan_en low, so no register takes its scan input.
set_case_analysis 0 [get_ports scan_en]

# SCAN PORTS
# With scan_en low, every scan multiplexer, those inside the partitions too, is turned
# away from scan_in, so scan_in is a static input in the functional modes. It keeps the
# shift budget (24 ns, 60% of the scan period) as its bound and no hold check.
set_max_delay -ignore_clock_latency 24.0 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]

source $constraints/derates.sdc
source $constraints/pads.sdc
source $constraints/adc.sdc
source $constraints/host.sdc
source $constraints/ring.sdc
source $constraints/reset.sdc
source $constraints/crossings.sdc
