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

The routed chip of release 1.0 (run R23, drawn from its filled GDS): the pad
ring with bond pads outside, the four partitions in two rows with their three
SRAMs each along the outer edges, and the band between them with the edge
table. The routed partition alone is `runs/acq_channel_routed.png` (R23).

## Release 1.0

Release 1.0 is commit 055f9fb. `make signoff` from a clean clone of it (run
R23, `runs/release-1.0.rst`) built both levels from RTL to filled GDS and the
hand-off views, and gave:

- `acq_channel`: SIGNOFF PASS with `--record` (29 passed) and with `--release`
  (29 passed);
- `acq_chip`: SIGNOFF PASS with `--record` (29 passed). Its `--release` run,
  which the script of that commit ran beside the record run, failed only on
  `record`: it compared its figures with the previous record in
  `runs/signoff.csv` (R17's) before the record run had written R23's. Run
  again in the same checkout once the record was written, it gave SIGNOFF
  PASS, 30 passed, `record` among them. Commit c956e22 puts each release run
  after its record run;
- the own checks: all pass (four-state reset, multiplexer switch with and
  without SDF, scan shift, insertion and skew, flat timing, idle power,
  outline, density).

Release 1.0 is signed off: both levels are SIGNOFF PASS with `--record` and
`--release` (the chip's release from the second run above), and every own
check passes. `signoff/pending` is empty. What stays open is listed at the end
of `runs/release-1.0.rst`, first among it that the chip's flow does not repeat
exactly between runs at a fixed thread count; the ECO stage measures each
run's own route and closes what that moves.

## Targets and measured results

Figures come from run R23 (commit 055f9fb, `runs/README.rst`): `signoff run`
on both levels, and "own" figures from the project's own checks on R23's final
netlists and parasitics.

| target | limit | measured | source | state |
|---|---|---|---|---|
| search cycles of a line pair | at most 12,500 | 11,542 | chip bench workload | met |
| tracker loop latency | at most 9 sample cycles | 6 (bench and model bit-exact) | bench, R4 | met |
| sustained sample intake | one sample a cycle, no stall | no pair dropped at 4 kHz | chip bench | met |
| coverage of the RTL | 90% of lines and branches | partition 100% lines, 99.2% branches; chip 98.9% lines, 98.3% branches | sign-off | met |
| mutants caught | 85% (26 of 30), control 70% | partition 28 of 30 (93.3%), control 100%; chip 29 of 30 (96.7%), control 80% | sign-off, also at the release | met |
| partition setup, every mode, slow and fast, OCV | slack at least 0 | +0.292 ns (slow) | sign-off | met |
| partition hold, every mode | slack at least 0 | +0.065 ns (fast) | sign-off | met |
| partition utilization and outline | 52% of the core less the SRAMs and halos, 2:1 | 1,383.48 x 691.74 um | own (`make check-outline`) and sign-off goals | met |
| partition IR drop, DRC, LVS, antennas | 1.0%, clean | 0.037%, clean | sign-off | met |
| chip setup, every mode, slow and fast | slack at least 0 | +0.321 ns (mode_a, slow), +0.598 ns (mode_b, slow), +0.390 ns (fast) | sign-off | met |
| chip hold, every mode | slack at least 0 | +0.116 ns (fast) | sign-off | met |
| host link outputs (DR-1) | slack at least 0 both edges | setup +0.390 ns (fast, host_valid), +1.204 ns (slow); hold +0.502 ns (slow, host_data[11]), +1.717 ns (fast) | sign-off | met |
| clock pin slew, port skew | 150 ps typical; 2% of the period or 0.3 ns (3% or 0.5 with macros) | 118 ps; 0.493 ns worst | sign-off | met |
| insertion delay, slow | at most 6.0 ns | 4.385 ns (core_clk), 4.244 ns (smp_clk, mode A), 5.596 ns (smp_clk, mode B) | own | met |
| skew across partitions and top | 0.8 ns | 0.281 ns (core_clk), 0.459 ns (smp_clk), slow; inside each partition 0.047 and 0.147 ns against 0.6 | own | met |
| skew across capture registers | 0.5 ns | 0.088 ns (slow) | own | met |
| flat timing across the hierarchy | slack at least 0 | every mode and corner met; worst setup +0.316 ns (mode_a, slow), hold +0.065 ns (fast) | own | met |
| idle standard-cell power | at most 15% of full load | 11.00 against 88.24 mW (12.47%), mode A | own (`runs/idle-power.rst`) | met |
| chip static IR drop | 1.5% | 0.918% | sign-off | met |
| chip LVS, DRC with density, antennas | clean | clean; 0 router markers, 0 deck markers (filled, with seal ring) | sign-off | met |
| chip density after fill | the kit's density rules | 0 markers from the kit's density deck on the filled GDS; Metal1 to Metal5 at 45.0, 39.1, 45.9, 50.4 and 49.8%, Activ 36.0% | own (`make check-density`) | met |
| channels between partitions | at most 40 um | 29.64 um | floorplan | met |
| pad-limited die | 3.52 x 3.52 mm (goal at most 12,390,400 um2) | 3,520 x 3,520 um | sign-off goals | met |
| input pad slew and loads | Liberty limits | all within at every corner | sign-off electrical | met |
| mux switch, zero delay | no phase under 6.25 ns, no lost or repeated sample | 6.250 ns minimum phase, 17 switches, no sample lost or repeated | own (`runs/mux-switch.rst`) | met |
| mux switch with SDF | no phase shorter at the mux output than at its input | met at slow and fast: shortest phase at the output 5.491 ns against 5.461 at the input (adc_dclk, slow) | own | met |
| four-state reset | no control output unknown after reset | pass on both levels' final netlists | own | met |
| scan shift | every chain shifts, lengths match the scan flops | all six chains, lengths 1,783 x 4, 1,260 and 1,261 | own | met |
| sign-off (`signoff run`) | SIGNOFF PASS at every level | both levels SIGNOFF PASS with --record; partition --release SIGNOFF PASS; chip --release SIGNOFF PASS, 30 passed, `record` among them | sign-off | met |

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
The thread count is pinned (`THREADS`, default 8). At a fixed count the
partition repeats exactly; the chip does not (R20, R21 and R23 differ from
the legalization after scan stitching on, cause not found), which is why the
ECO stage measures each run's own route.

`make signoff` rebuilds both levels and runs `signoff run` on each, then the
project's own checks on the final netlists: four-state reset
(`make check-reset-x`), the clock multiplexer switch with and without SDF
(`make check-mux-switch`), scan shift through every chain
(`make check-scan-shift`), insertion and skew (`make check-clock-tree`), flat
timing (`make check-flat-timing`), idle power (`make check-idle-power`), the
partition's outline (`make check-outline`) and the chip's density after fill
(`make check-density`). It took 2 h 40 min at 8 threads for release 1.0
(`runs/release-1.0.rst`) and runs outside CI. The floorplan
checks are `make acq_channel-check` and `make acq_chip-check`.
