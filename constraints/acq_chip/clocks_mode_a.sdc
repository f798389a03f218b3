# CORE CLOCK
create_clock -name core_clk -period 10.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# DIVIDER
# div2 is created on the buffer after the divider register. A clock on the
# register's own output crashes the tree builder.
create_generated_clock -name div2 -source [get_ports core_clk] -divide_by 2 [get_pins u_clocks/u_div2_buf/u_cell/X]
set_clock_uncertainty -setup 0.60 [get_clocks div2]
set_clock_uncertainty -hold 0.05 [get_clocks div2]

# DIGITIZER CLOCK
create_clock -name adc_dclk -period 10.0 [get_ports adc_dclk]
set_clock_uncertainty -setup 0.30 [get_clocks adc_dclk]
set_clock_uncertainty -hold 0.05 [get_clocks adc_dclk]

# SAMPLE CLOCK
# smp_clk starts at the OR gate of the glitch-free multiplexer. It is
# combinational, so its latency runs through the selected source's gate and
# never through the register that enables the gate.
create_generated_clock -name smp_clk -combinational -source [get_ports adc_dclk] -master_clock adc_dclk [get_pins u_clocks/u_smp_mux/u_or/X]
set_clock_uncertainty -setup 0.30 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]

# Mode A selects adc_dclk, so the div2 side of the multiplexer is held off at
# its gate's enable.
set_case_analysis 0 [get_pins u_clocks/u_smp_mux/u_gate_b/u_cell/GATE]

# RING CLOCK
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
set_clock_uncertainty -setup 3.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# DOMAINS
set core_clocks {core_clk div2}
set sample_clocks {adc_dclk smp_clk}
set sample_sources {adc_dclk}
