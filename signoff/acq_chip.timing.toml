# MODES
[[mode]]
name = "mode_a"
sdc = ["constraints/acq_chip/mode_a.sdc"]

[[mode]]
name = "mode_b"
sdc = ["constraints/acq_chip/mode_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_chip/shift.sdc"]

# PAD VIEWS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# PORT BUDGETS
# Outside shift scan_in is timed on core_clk with the scan budget, and the
# path to scan_out is only bounded by set_max_delay.
[[timing.port]]
name = ["scan_in"]
modes = ["mode_a", "mode_b"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_out"]
modes = ["mode_a", "mode_b"]
output_ns = [0.0, 0.0]

# In shift the tester holds the functional inputs, which reach registers only in a
# capture cycle, and these get the scan budget.
[[timing.port]]
name = ["adc_data", "ring_frame", "ring_in"]
modes = ["shift"]
input_pct = [0.0, 40.0]

# Board loads are 1 pF to 15 pF on adc_clk_out and 5 pF on every other output.
[[timing.port]]
name = ["adc_clk_out"]
load_ff = 15000

[[timing.port]]
name = ["*"]
load_ff = 5000

# BOARD LOADS ON PADS
[[timing.macro_pin]]
name = ["u_pad_host_*/pad", "u_pad_adc_clk_out/pad", "u_pad_ring_out/pad", "u_pad_scan_out_*/pad"]
reason = "the output pads drive board loads of 5 pF (15 pF on adc_clk_out), above their Liberty limit of about 2 pF but inside their delay tables"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_smp_mux.u_sync_a.q", "u_clocks.u_smp_mux.u_sync_b.q", "u_ring.clk_sel"]
gated_by = ["u_ring.clk_sel", "u_clocks.u_smp_mux.u_sync_a.q", "u_clocks.u_smp_mux.u_sync_b.q"]
reason = "the sample clock multiplexer, where each side's enable is requested by CLK_SEL only while the other side's enable is low, through a two-flop synchronizer on its own source, and the enables return to the ring through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.core_request", "u_ring.smp_request", "u_ring.u_core.ack", "u_ring.u_smp.ack", "u_ring.u_smp.acq_idle", "u_control.core_idle", "u_control.buf_busy", "u_boundary.smp_active"]
reason = "request and acknowledge levels of the ring handshakes, and the acquisition state flags between the sample and core sides, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.smp_addr", "u_ring.smp_wdata", "u_ring.smp_write", "u_ring.core_addr", "u_ring.u_smp.rdata", "u_ring.u_smp.refused", "u_ring.u_core.rdata"]
reason = "ring command and response words, held while a request is open and taken only once its synchronized request or acknowledge arrives"

[[crossing]]
scheme = "other"
from = ["u_resets.u_core_sync.stage2", "u_resets.u_smp_sync.stage2"]
to = ["u_channel*.core_rst_n", "u_channel*.smp_rst_n"]
reason = "the partitions take each domain reset into the other domain through their own reset synchronizers, which the partition's configuration lists"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_ring.ring_core_rst", "u_ring.ring_smp_rst", "u_resets.u_core_sync.stage2", "u_resets.u_smp_sync.stage2"]
modes = ["mode_a", "mode_b"]
reason = "the pad reset and the ring's RESET bits enter each domain through its reset synchronizer, and the ring sees the core and sample resets through its own"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the top chains are stitched at placement, and the partitions' chains come out on scan_out"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["mode_a", "mode_b"]
reason = "in the functional modes scan_en holds every scan multiplexer away from scan_in, inside the partitions too, so no register takes it"

[[crossing]]
scheme = "static"
from = ["adc_data", "ring_frame", "ring_in"]
modes = ["shift"]
reason = "sign-off takes these inputs as asynchronous in shift, because the shift constraints bound them with a 40 ns maximum delay and no hold check on top of their scan_clk input delay; with scan_en free their paths reach the data pins of the capture registers and of the ring's scan_clk registers in the capture cycle, and the tester holds them through that cycle, since while scan_en is high every scan multiplexer takes its scan input"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in shift rst_n drives the asynchronous reset of every register directly, on scan_clk; the tester holds rst_n high through shift and capture, and its release is bounded to 20 ns with recovery timed"

# OFFSET PORT REGISTERS
[[timing.offset]]
name = ["u_host/direct$_DFF_NN0_"]
reason = "host_clk's toggle register, clocked on the falling edge beside the host_clk pad so that the half period sets the forwarded edge's lag; in shift it heads scan chain 5 (falling-edge flops go first in a chain), and its arrival there includes the scan_clk pad's fall delay, 0.86 ns longer than its rise delay at the slow corner"
