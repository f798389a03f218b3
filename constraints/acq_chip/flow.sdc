set constraints [file dirname [info script]]
source $constraints/clocks_mode_a.sdc

# MODE B SAMPLE CLOCK
# The flow times both functional modes. Mode B's sample clock joins mode A's on
# the multiplexer output once the tree is built, since the tree builder stops
# at two generated clocks on one pin (CTS-0114). Its side of the multiplexer is
# then opened again.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$tree_built} {
  unset_case_analysis [get_pins u_clocks/u_smp_mux/u_gate_b/u_cell/GATE]
  create_generated_clock -name smp_clk_b -add -combinational -source [get_pins u_clocks/u_div2_buf/u_cell/X] -master_clock div2 [get_pins u_clocks/u_smp_mux/u_or/X]
  set_clock_uncertainty -setup 0.60 [get_clocks smp_clk_b]
  set_clock_uncertainty -hold 0.05 [get_clocks smp_clk_b]
  lappend sample_clocks smp_clk_b
  lappend sample_sources div2
}

# TEST PINS
# scan_en stays free, so that the flow times the scan inputs and repairs hold
# on the shift paths with the rest.
source $constraints/test.sdc

# scan_en changes only between shift bursts, and the negative-edge host
# clock register would give it half a core cycle here. Its setup is judged in
# shift.sdc at the scan period, so the flow keeps only a short setup budget
# and the hold check that drives repair.
set_input_delay -clock core_clk -max 1.0 [get_ports scan_en]

# The functional modes hold scan_en constant, and shift times it on scan_clk, so
# its setup to the other domains' registers is never judged on their clocks. The
# flow leaves it untimed there too, since its tree to every scan flop of the die
# would otherwise be repaired against a crossing bound.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks {adc_dclk smp_clk div2 ring_clk}]

source $constraints/derates.sdc
source $constraints/pads.sdc
source $constraints/adc.sdc
source $constraints/host.sdc
source $constraints/ring.sdc
source $constraints/reset.sdc
source $constraints/crossings.sdc

# EXCLUSIVE SAMPLE CLOCKS
# The multiplexer drives one source at a time, so its two output clocks never
# meet. Each mode's bus is captured only by that mode's sample clock, so the
# launch clock of one mode is not timed against the capture of the other.
if {$tree_built} {
  set_clock_groups -physically_exclusive -group smp_clk -group smp_clk_b
  set_false_path -from [get_clocks adc_dclk] -to [get_clocks smp_clk_b]
  set_false_path -from [get_clocks adc_clk_out] -to [get_clocks smp_clk]
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks smp_clk_b]
}
