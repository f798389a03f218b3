# Kirkham-ACQ

Kirkham-ACQ is a resonant-galvo scan resampler and line-phase tracker in IHP
SG13G2. A phase tracker locks an NCO to the mirror's position signal, a
boundary generator turns the NCO phase into pixel-close events, and four
channel partitions integrate photomultiplier samples into pixels, store forward
and backward lines in SRAM, find the line-phase offset by correlation and
stream aligned 16-bit pixels to the host over a DDR link. The chip is one top
(`acq_chip`, with its pad ring) and four copies of one hardened partition
(`acq_channel`), with 13 SRAMs.

![routed chip acq_chip](runs/acq_chip_routed.png)

The routed chip of release 2.1.1 (run R43), drawn from its unfilled GDS without
text: the pad ring and bond pads (grey), the four partitions in two rows
(blue) with their three SRAMs each (green), the edge table between them
(orange), the capture registers along the west and north core edges
(magenta), the host link's registers on the east side (purple) and the top's
18 spare groups (cyan, drawn enlarged), over the routed metal.
`runs/acq_chip_density.png` and `runs/acq_channel_density.png` map the
placement density of each level, and `runs/acq_channel_routed.png` is the
routed partition (`runs/README.rst` says how they are drawn).

## Releases

Tags and commits: `v1.0` 055f9fb, `v1.1` 59f2c67, `v1.1.1` 554053f, `v1.2`
13251bf, `v1.3` 41dbb3c, `v2.0` 5ebb2b1 (its design, flow and checks are
those of c1cd3ef; R36 built 6165089, which differs from it only in the
sign-off configuration and documents), `v2.1` 675ab68 (the commit that R39
built and signed off; the records of R39 came after it), `v2.1.1` ff7a286
(the commit that R43 built and signed off; its records came after it).

## Release 2.1.1

Release 2.1.1 is tag `v2.1.1`, commit ff7a286. Run R43, `make signoff` from a
clean clone of that commit at 8 threads, gave SIGNOFF PASS at both levels with
`--record` (partition 28 passed, chip 29) and then with `--release` (29 and
30), and every own check passed: SDF at two corners, four-state reset, the
clock multiplexer switch, scan shift and capture, insertion and skew, flat
timing, idle power, the partition's outline, density after fill and the
stricter antenna reading. It is release 2.1's design with two flow changes:

- The top's clock tree builder takes `sg13g2_buf_8` as its root buffer, so
  the ungated `core_clk` register tree holds no `sg13g2_buf_16`. Idle power is
  8.989 mW against 62.126 mW at full load, 14.47% against the 15%
  limit that release 2.1 missed with 15.06%.
- The partition's route stage puts a diode beside each SRAM input whose net
  spans 100 um or more (137 in each partition). A stricter reading of the
  kit's antenna deck had found one SRAM data input in each partition at a
  ratio of 205.2 against 200, where the net joins its driver only through
  Metal5. The kit's rule and sign-off passed it. That reading is now an own
  check (`make check-antenna-strict`), and it finds 0 markers on R43's chip.

R41, `make signoff` of e5a10e9 (the tree setting alone), passed every check
too. R44 and R42, second clean builds of the two commits, equal R43 and R41 in
all 57 stage outputs and hand-off files; `runs/release-2.1.1-base.sha256`
holds the new base. `runs/release-2.1.1.rst` is the record.

After the tag, `main` leaves `scan_en` free in the chip's shift mode, so
sign-off times it to every scan register and to the root gates' test enables
(commits 43f9e95 and 7fd00e6). The chip's timing group passed on R43's build
with it (E6, worst setup +0.134 ns). A rebuild of the chip with it (E7) gave a
full chip sign-off of 28 passing checks. `record` failed there against R43's
record, as a run with 2,500 more timed endpoints must. `crossings` failed until
the functional inputs were listed as a static crossing in shift, and passed
once they were. No release run has signed `main` off since the tag.

## Release 2.1

Release 2.1 is tag `v2.1`, commit 675ab68. Run R39, `make signoff` from a
clean clone of that commit, gave SIGNOFF PASS at both levels with `--record`
(partition 28 passed, chip 29) and then with `--release` (29 and 30). Of the
ten own checks nine pass. **The idle power check fails**: idle draws 9.419 mW
against 62.545 mW at full load, 15.06% of it against the 15% limit (release
2.0: 14.26%), so `make signoff` ended "1 failed" and release 2.1 is not
signed off in full. The top's ungated `core_clk` register tree came out of the
tree builder with 33 `sg13g2_buf_16` where release 2.0's had 1, which costs
0.417 mW at idle. The row stands in `signoff/pending`, and
`runs/release-2.1.rst` gives the trace and what was tried. With the tree
builder's root buffer an `sg13g2_buf_8` (experiment E4, the chip rerun from
its clock tree stage on a copy of R39's build) idle fell to 14.47% of full
load, and the own clock tree check and every chip sign-off check but
`record` passed there (the record is R39's). That
setting is on `main` after the tag, so `main`'s chip flow differs from tag
`v2.1` in that one line. Release 2.1.1 (above) carries it and passes the
check.

The change for test: the FIFO's and correlator's bank gates and the root
gates take `scan_en` as their test enable, so scan capture clocks each bank by
its own enable. The scan check now adds a capture cycle with each gate's
enable low and high, on the final netlists of both levels; it passes on R39's
and fails on release 2.0's. The benches gained the FIFO overflow case at every
entry, a relock count and an observed clearing-write cycle for the lock-lost
flag, and the sample clock's period as a plusarg (`runs/bench-rate.rst` gives
the probe at 10 ns). The chip's ECO stage now buffers a long net from a weak
driver on a path short of setup. R40, a second clean build, equals R39 in all
57 stage outputs and hand-off files, and `runs/release-2.1-base.sha256` holds
the new base.

## Release 2.0

Release 2.0 is a full rebuild with release 1.3's lock-lost flag in the RTL
(its two registers are now scan flops) and recovered power. Standard cells
draw 63.278 mW at full load and 9.020 mW at idle, against release 1.3's 88.031
and 10.736 mW (-28.1% and -16.0%; idle is 14.26% of full load). The trees of
both levels now use `sg13g2_buf_8` and `sg13g2_buf_4` below the root where the
tree builder had put `sg13g2_buf_16` everywhere, and clock gates stop the
partitions' FIFO storage entries, FIFO read register and correlator
accumulators whenever they hold. `runs/power-recovery.rst` breaks release
1.3's power down by unit and class and gives the reason for each change, and
`runs/release-2.0.rst` is the release record. Run R36 (`make signoff` from a
clean clone) gave SIGNOFF PASS with `--record` and then `--release` at both
levels; its first partition run failed `crossings` on a stale crossing entry,
mended in c1cd3ef, which is no input of the flow, and the sign-off was run
again on the same build. R37, a second clean build, equals R36 in every stage
output, and `runs/release-2.0-base.sha256` records the base for later
metal-only changes. The benches are the locked ones; one mutant in the new
gate enables and three weaknesses of the chip bench stand in
`signoff/pending` with the test each needs.

## Release 1.3

Release 1.3 adds `ACQ_STATUS[4]`, a sticky lock-lost flag (write one to clear;
the interface note, section Tracker), to release 1.2's chip in metal only. The
RTL, model and bench change is a patch applied to a copy of the sources
(`eco/lock_lost/source.patch`); the layout change maps the changed logic onto
11 cells of one spare group (`eco/lock_lost/patch.txt`, derived in
`eco/lock_lost/README.rst`) and is applied by `make eco` to release 1.2's
final database once that equals its recorded SHA-256 figures. No cell was
added, removed, moved or resized, and every layer below Metal1 is equal to
release 1.2's (`runs/mask-changes-1.3.txt`); 13 layers from Metal1 to Metal5,
their fill included, changed. Run R32 (commit e2b6210, `runs/release-1.3.rst`)
gave SIGNOFF PASS with `--record` at both levels (`acq_channel` 28 passed on release 1.2's partition, `acq_chip_eco` 30 passed, `frozen` and `equiv` among them), then with `--release` (29 and 31 passed, `record` among them), and every own check passing on the changed netlists. Tag `v1.3` is commit 41dbb3c, the record of R32 on e2b6210's flow and patch. From a clean clone at tag `v1.3`, `make signoff-eco` rebuilds tag `v1.2` in a
checkout of its own, makes the change and signs it off; the integration notes
say how to make such a change (section Metal-only changes). From release 2.0
the flag is in the RTL (its two registers are scan flops), and the sources on
`main` are release 1.3's with the patch applied.

## Release 1.2

Release 1.2 is tag `v1.2` (commit 13251bf; its flow is commit 5341960): both
levels carry spare cells for a later change in metal only, 12 groups in the
partition and 18 at the top, each of two reset flops, NAND2, NOR2, inverters,
a multiplexer, XOR, AND-OR, OR-AND, a buffer and a hold delay cell, about 1% of
each level's standard-cell area, with no register more than 500 um from a
group (`runs/spares.rst`). It changes no RTL, constraint or limit. `make
signoff` from a clean clone (run R30, `runs/release-1.2.rst`) gave SIGNOFF PASS
with `--record` at both levels (`acq_channel` 28 passed, `acq_chip` 29) and
with `--release` (`acq_channel` 29 passed, `acq_chip` 30, `record` among
them). Of the own checks, eight passed in R30 and three (insertion and skew,
flat timing, idle power) failed because they counted the spares' open outputs
as drivers without parasitics; with that mended in commit e2b6210 they pass on
the same build (R31), so R30's `make signoff` itself ended "3 failed".
A second build of the same flow (R31) is equal to R30 in every stage output
and hand-off file, and `runs/release-1.2-base.sha256` records the SHA-256 of
each level's final database and GDS, which identify its base layers.

## Release 1.1.1

Release 1.1.1 is commit 554053f (tag `v1.1.1`): release 1.1's design and flow
with hand-off views that repeat. The timing-model writer filled the self-timed
arcs of the top's forwarded clock outputs (`adc_clk_out`, `host_clk`) with
values it never set; the top's Liberty views are now written without those
generated clocks, the partition hands off the views the top was signed off
with, and `make handoff` checks every view it writes (`runs/repeat.rst`).
`make signoff SIGNOFF_RECORD=0` from a clean clone of it (run R29,
`runs/release-1.1.rst`) gave SIGNOFF PASS with `--release` against the
committed record at both levels (`acq_channel` 29 passed, `acq_chip` 30
passed, `record` among them) and every own check passing, in 1 h 50 min at 8
threads; every stage output of both levels and every hand-off file is equal
to R26's (`runs/repeat-R29-R26.txt`), so R26's figures below stand for it.

## Release 1.1

Release 1.1 is commit 59f2c67 (tag `v1.1`). `make signoff` from a clean clone
of it (run R26, `runs/release-1.1.rst`) built both levels from RTL to filled
GDS and the hand-off views, and gave:

- `acq_channel`: SIGNOFF PASS with `--record` (28 passed) and with
  `--release` (29 passed, `record` among them);
- `acq_chip`: SIGNOFF PASS with `--record` (29 passed) and then with `--release`
  (30 passed, `record` among them: 20 of 20 figures within 2% of the record);
- the own checks: all pass (four-state reset, multiplexer switch with and
  without SDF, scan shift, insertion and skew, flat timing, idle power,
  outline, density); the run ended "0 failed" after 2 h 25 min at 8 threads.

Against release 1.0 it changes no RTL, constraint or limit; the flow now
removes clock buffers left without a load and stops any stage on a cell
output that drives nothing, repeats exactly at a fixed thread count (R26 and
R27, two clean builds, are equal in every stage output of both levels,
`runs/repeat.rst`), and estimates wire delay at the top's global route with
values fitted to the extraction, so that the capture hold cells put in at
route need no removal after it (29 cells, none taken out by the ECO stage,
`runs/capture-hold.rst`). What stays open is listed at the end of
`runs/release-1.1.rst`. Its top's Liberty hand-off views do not repeat in the
self-timed arcs of the forwarded clock outputs; release 1.1.1 mends that.

Release 1.0 (commit 055f9fb, tag `v1.0`, run R23, `runs/release-1.0.rst`)
stays at its tag, unchanged; it builds with the same tools and kit, and was
last built from it in R23 (R24 built db3886c, the same design and flow).

## Targets and measured results

Figures come from run R43 (release 2.1.1: `make signoff` from a clean clone
of commit ff7a286, `runs/release-2.1.1.rst`): `signoff run` on both levels,
and "own" figures from the project's own checks on R43's final netlists and
parasitics, unless a row names another run. Release 2.1's and earlier
figures are in their records.

| target | limit | measured | source | state |
|---|---|---|---|---|
| search cycles of a line pair | at most 12,500 | 11,542 | chip bench workload (sign-off goals) | met |
| tracker loop latency | at most 9 sample cycles | 6 (bench and model bit-exact), measured in R4; R43's bench checks the model bit-exact | bench | met |
| sustained sample intake | one sample a cycle, no stall | no pair dropped at 4 kHz (chip bench workload) | sign-off bench | met |
| coverage of the RTL | 90% of lines and branches | partition 100% lines (441 of 441), 99.2% branches; chip 99.3% lines (1,452 of 1,462), 99.0% branches (580 of 586) | sign-off | met |
| mutants caught | 85% (26 of 30), control 70% | partition 28 of 30 (93.3%), control 20 of 20 (100%); chip 29 of 30 (96.7%), control 16 of 20 (80%) | sign-off | met |
| full-load standard-cell power | at most 79.2 mW (release 2.0's target, 10% below release 1.3's 88.031) | 62.126 mW (62.545 in release 2.1) | own (`make check-idle-power`, typical corner, extracted, the bench's windows) | met |
| idle standard-cell power | at most 9.66 mW (release 2.0's target) | 8.989 mW (9.419 in release 2.1, 9.020 in release 2.0) | own, as above | met |
| idle standard-cell power against full load | at most 15% | 8.989 against 62.126 mW, 14.47%, mode A (15.06% in release 2.1) | own | met |
| partition setup, every mode, slow and fast, OCV | slack at least 0 | +0.257 ns (slow, recovery of a FIFO reset synchronizer); data paths +0.719 ns | sign-off | met |
| partition hold, every mode | slack at least 0 | +0.077 ns (fast, an SRAM data input) | sign-off | met |
| partition utilization and outline | 52% of the core less the SRAMs and halos, 2:1 | 1,383.48 x 691.74 um; 51.3% with the spares, 50.7% without | own (`make check-outline`) and sign-off goals | met |
| partition IR drop, DRC, LVS, antennas | 1.0%, clean | 0.027%, clean | sign-off | met |
| chip setup, every mode, slow and fast | slack at least 0 | +0.271 ns (mode_a, slow), +0.596 ns (mode_b, slow), +0.402 ns (fast, `host_valid` output) | sign-off | met |
| chip hold, every mode | slack at least 0 | +0.103 ns (fast), +0.298 ns (slow, a capture register in mode A) | sign-off | met |
| host link outputs (DR-1) | slack at least 0 both edges | setup +0.402 ns (fast, host_valid), +1.200 ns (slow); hold +0.473 ns (slow, host_data[9]), +1.704 ns (fast) | sign-off | met |
| clock pin slew, port skew | 150 ps typical; 2% of the period or 0.3 ns (3% or 0.5 with macros) | 115.3 ps (chip), 68.2 ps (partition); port skew chip 0.243 ns (capture registers, mode A, slow), partition 0.184 ns, 0.375 ns in shift (limit 1.2) | sign-off | met |
| insertion delay, slow | at most 6.0 ns | 4.646 ns (core_clk), 4.328 ns (smp_clk, mode A), 5.640 ns (smp_clk, mode B) | own (`make check-clock-tree`) | met |
| skew across partitions and top | 0.8 ns | 0.432 ns (core_clk), 0.418 ns (smp_clk), slow; inside each partition 0.246 and 0.118 ns against 0.6 | own | met |
| skew across capture registers | 0.5 ns | 0.091 ns (smp_clk, slow, modes A and B), 0.027 ns (fast) | own | met |
| flat timing across the hierarchy | slack at least 0 | every mode and corner met; worst setup +0.265 ns (mode_a, slow), +0.405 ns (fast), hold +0.074 ns (fast) | own | met |
| chip static IR drop | 1.5% | 0.636% (VDD), 0.567% (VSS) | sign-off | met |
| chip LVS, DRC with density, antennas | clean | clean; 0 router violations, 0 deck markers (filled, with seal ring) | sign-off | met |
| chip density after fill | the kit's density rules | 0 markers from the kit's density deck on the filled GDS | own (`make check-density`) | met |
| antennas by a stricter reading of the kit's deck | no gate over the ratio of 200 where no diffusion is joined yet | 0 markers on the unfilled chip GDS (release 2.1, R39: ten, on one SRAM data input in each partition, ratio 205.2) | own (`make check-antenna-strict`, `runs/antenna-strict.rst`) | met |
| channels between partitions | at most 40 um | 29.64 um, rows 40 um apart or less | floorplan (`make acq_chip-check`) | met |
| pad-limited die | 3.52 x 3.52 mm (goal at most 12,390,400 um2) | 3,520 x 3,520 um | sign-off goals | met |
| input pad slew and loads | Liberty limits | all within at every corner | sign-off electrical | met |
| mux switch, zero delay | no phase under 6.25 ns, no lost or repeated sample | 6.250 ns minimum phase, 17 switches, no sample lost or repeated | own (how the check works: `runs/mux-switch.rst`) | met |
| mux switch with SDF | no phase shorter at the mux output than at its input | met at slow and fast: shortest phase at the output 5.451 ns against 5.441 at the input (adc_dclk, slow) | own | met |
| four-state reset | no control output unknown after reset | pass on both levels' final netlists | own | met |
| scan shift and capture | every chain shifts, lengths match the scan flops; a capture cycle holds a gate's registers with its enable low and loads them with it high | all six chains, lengths 1,783 x 4, 1,261 and 1,262; 10 bank gates (600 registers) and 12 root gates (64 registers each) held and loaded | own (`make check-scan-shift`) | met |
| repeatable build | two clean builds at a fixed thread count give equal outputs | R43 and R44: all 57 stage outputs and hand-off files equal (`runs/repeat-R43-R44.txt`) | own (`make compare-builds`, `runs/repeat.rst`) | met |
| no dead cells | no cell output without a load | every stage of R43 passed its check (a stage stops on one), which passes a spare only by name and `dont_touch` | flow, `make acq_chip-check` | met |
| capture hold estimate at global route | the routed ECO removes no capture hold cell | 36 cells at route, 0 taken out, 0 hold cells added | flow (`runs/capture-hold.rst`) | met |
| sign-off (`signoff run`) | SIGNOFF PASS at every level | release 2.1.1 (R43): both levels SIGNOFF PASS with --record (partition 28 passed, chip 29) and then with --release (29 and 30 passed, `record` among them) | sign-off | met |
| spare cells | about 1% of each level's standard-cell area, every register within a stated distance of a group | partition 12 groups, 1.02%, farthest register 197.8 um; top 18 groups, 1.25% (1.45% with 21 groups in release 2.0), 496.3 um; against 500 um (`runs/spares.rst`) | own (`make acq_channel-check`, `make acq_chip-check`) | distance met; top's share above 1% |
| lock-lost flag | a sticky `ACQ_STATUS[4]`, in the RTL from release 2.0 | bench `+test=lock_lost` passes on RTL and netlists, with the relock held to 4,096 samples and the clearing write's cycle observed | sign-off bench, gatesim | met |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface (pins, registers, formats), design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and tracker loop study |
| `constraints/` | SDC per level and mode (`mode_a`, `mode_b`, `shift`) and the flow's merged SDC |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `tests/cases/` | test inputs generated here, with their generators |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the IHP SG13G2
platform, OpenROAD, Yosys with its built-in slang front end, Verilator 5,
Icarus Verilog, KLayout, Python 3 and `jq`.

## Commands

The test command, which CI runs through `.ci/run`:

    make test

Flow stages run by level and stage, each redone only when the content of its
inputs changed: `make acq_channel-views` (synthesis to GDS and timing views of
the partition), `make acq_chip-final` (the top to its database, GDS and
parasitics), `make handoff` (GDS, LEF, Liberty per corner, netlist, SPEF and SDC
per mode of both levels, in `build/handoff/`). The chip's last stage before
`final` is `eco` (`flow/acq_chip/eco.tcl`), which measures the extracted route
mode by mode and corner by corner and fixes its last setup and hold misses.
The thread count is pinned (`THREADS`, default 8), and at a fixed count both
levels repeat exactly: `make compare-builds OTHER_BUILD=FOLDER` compares
`build/` with another build folder stage by stage and names the first output
that differs (`runs/repeat.rst`). Every stage stops on a cell output that
drives nothing. The top's route stage estimates wire delay with per-layer
values fitted to the extraction (`flow/acq_chip/layer_rc.tcl`, written by
`make layer-rc` from a routed build; `runs/capture-hold.rst`). `make
pictures` draws the release pictures into `runs/`. `make check-idle-power
POWER_BREAKDOWN=1` also writes each window's power by level, unit and class
(`scripts/power_breakdown.tcl`); `scripts/power_tables.py` makes the tables of
`runs/power-recovery.rst` from them.

`make signoff` rebuilds both levels and runs `signoff run` on each, then the
project's own checks on the final netlists: four-state reset
(`make check-reset-x`), the clock multiplexer switch with and without SDF
(`make check-mux-switch`), scan shift through every chain and a capture
cycle through every clock gate (`make check-scan-shift`), insertion and skew (`make check-clock-tree`), flat
timing (`make check-flat-timing`), idle power (`make check-idle-power`), the
partition's outline (`make check-outline`), the chip's density after fill
(`make check-density`) and, from commit ff7a286 on, a stricter reading of the
kit's antenna deck on the chip's unfilled GDS (`make check-antenna-strict`,
`runs/antenna-strict.rst`); `make handoff` checks every Liberty view it writes
(`make check-liberty-views`). For release 1.1 it took 2 h 25 min at 8 threads
(`runs/release-1.1.rst`: 42 min of builds, 72 min of sign-off, each level's
`--record` run followed by its `--release` run, and 32 min of own checks) and
runs outside CI. With a record committed for the same design, `make signoff
SIGNOFF_RECORD=0` runs only the `--release` checks against it, which the
repeatable build makes valid: R28, a clean clone of 8b028ce, passed that way in
1 h 53 min, and R29 (release 1.1.1) in 1 h 50 min. The floorplan
checks are `make acq_channel-check` and `make acq_chip-check`.

Release 1.3 is rebuilt from its tag by one command: in a clean clone,
`git checkout v1.3` and then `make signoff-eco`, which builds tag `v1.2` in a
checkout of its own, checks it against release 1.2's recorded SHA-256 figures,
makes the metal-only change, writes the mask change list and signs off both
levels with the own checks on the changed netlists. From release 2.0 the
lock-lost flag is in the RTL, so these targets stay at tag `v1.3`. Run R34
(`runs/release-2.0.rst`, section Release 1.3 rebuilt from its tag) ran it
once in a clean clone of 41dbb3c: the base's figures equal release 1.2's,
`frozen` reports 0 changes, the mask change list equals release 1.3's, and
both levels gave SIGNOFF PASS with `--record` and `--release`
(`acq_chip_eco` 30 and 31 passed), with every own check passing.
