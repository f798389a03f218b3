kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = ["core_clk*"]
modes = ["mode_a", "mode_b"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["adc_dclk*", "smp_clk*"]
modes = ["mode_a"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["smp_clk*"]
modes = ["mode_b"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = ["div2*", "host_clk", "adc_clk_out"]
modes = ["mode_a", "mode_b"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = ["ring_clk*"]
modes = ["mode_a", "mode_b"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

[[timing.port]]
name = ["adc_data"]
modes = ["mode_a"]
input_ns = [1.0, 5.5]
against = "pin"

[[timing.port]]
name = ["adc_data"]
modes = ["mode_b"]
input_ns = [2.0, 10.0]
against = "pin"

[[timing.port]]
name = ["host_data", "host_valid", "host_line_start"]
modes = ["mode_a", "mode_b"]
output_ns = [-1.5, 4.5]
both_edges = true
against = "pin"

[[timing.port]]
name = ["ring_frame", "ring_in", "ring_out"]
modes = ["mode_a", "mode_b"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = ["scan_in", "scan_out", "scan_en", "test_mode"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "pin"

[[goal]]
figure = "bench_search_cycles"
max = 12500

[[goal]]
figure = "die_area_um2"
max = 12390400
