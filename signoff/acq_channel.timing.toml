# MODES
[[mode]]
name = "mode_a"
sdc = ["constraints/acq_channel/mode_a.sdc"]

[[mode]]
name = "mode_b"
sdc = ["constraints/acq_channel/mode_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_channel/shift.sdc"]

# PORT BUDGETS
# Data ports are registered on both sides of the boundary, and each side takes
# at most 40% of the period, so every outside delay is at least 60% of it.
# Budgets count from the mean clock arrival at the partition's registers.
[[timing.port]]
name = ["core_clk", "smp_clk"]
driver = "sg13g2_buf_8"

# smp_rst_n leaves one synchronizer at the top through a tree of its own, not a
# register beside the pin, so its budget is the top's measured arrival with a
# margin (constraints, sample reset), and the top's flat timing check holds the
# arrival to it.
[[timing.port]]
name = ["smp_rst_n"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 50

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.write_pointer", "u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers into the two-flop synchronizers of the other domain, and the write pointer's top bit, which synthesis shares with the Gray count"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_fifo.u_core_reset_sync.stage1", "u_fifo.u_core_reset_sync.stage2"]
modes = ["mode_a", "mode_b"]
reason = "the core reset also clears the FIFO's sample half, through a reset synchronizer on smp_clk"

[[crossing]]
scheme = "reset"
from = ["smp_rst_n"]
to = ["u_fifo.u_smp_reset_sync.stage1", "u_fifo.u_smp_reset_sync.stage2", "u_lines.u_smp_running_sync.stage1"]
modes = ["mode_a", "mode_b"]
reason = "the sample reset clears the FIFO's core half through a reset synchronizer on core_clk, and the line writer sees it through a two-flop synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan chain is stitched at placement"
