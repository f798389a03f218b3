# Release 1.3: release 1.2's chip with ACQ_STATUS[4] made in metal only (make eco).
# The limits, modes, corners and port budgets are the chip's own.
include = ["signoff/acq_chip.limits.toml", "signoff/acq_chip.timing.toml"]
design = "build/eco/design.json"
patience = 4

[files]
synth = "build/eco/acq_chip/synth.v"
odb = "build/eco/acq_chip/final.odb"
gds = "build/eco/acq_chip/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_1024x32_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# The partition is release 1.2's, untouched.
[[macro]]
name = "acq_channel"
lef = "build/eco/base/acq_channel/views/acq_channel.lef"
gds = "build/eco/base/acq_channel/final.gds"
lib = { slow = "build/eco/base/acq_channel/views/acq_channel_slow.lib", typical = "build/eco/base/acq_channel/views/acq_channel_typ.lib", fast = "build/eco/base/acq_channel/views/acq_channel_fast.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree branch"

# METAL ONLY
# Against release 1.2's final database: every cell where it was, fill included, and the
# same pins, pin order and outline.
[frozen]
start = "build/eco/base/acq_chip/final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
reason = "ACQ_STATUS[4] is added on spare cells in metal only"

# The kit's extra rules take over an hour on this die; a release run leaves them out
# above 10,000 cells as well.
[decks]
extra_rules = false
