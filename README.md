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

The routed chip of release 2.2 (run R48, whose layout equals R47's), drawn from its unfilled GDS without
text: the pad ring and bond pads (grey), the four partitions in two rows
(blue) with their three SRAMs each (green), the edge table between them
(orange), the capture registers along the west and north core edges
(magenta), the host link's registers on the east side (purple) and the top's
18 spare groups (cyan, drawn enlarged), over the routed metal.
`runs/acq_chip_density.png` and `runs/acq_channel_density.png` map the
placement density of each level, and `runs/acq_channel_routed.png` is the
routed partition (`runs/README.rst` says how they are drawn).

## Release 3.0, under way

Release 3.0 runs mode A's sample clock at 10.0 ns (a 100 MHz digitizer) behind
the same 4 kHz mirror, with release 2.2's function and cycle behaviour. The
locked limits and sign-off's bench runs are at 10 ns. It is not tagged yet:
`runs/release-3.0.rst` keeps its changes and runs, and the targets table
below still gives release 2.2, the signed-off release.

| target at 10 ns | limit | measured | source | state |
|---|---|---|---|---|
| sign-off at a 10 ns sample clock | SIGNOFF PASS at both levels | both levels SIGNOFF PASS with `--record` in R55 (c4249e1), the partition also with `--release`; R56 (d01c685) failed at the partition on one SRAM input's slew (0.635 ns against 0.60) | sign-off | met on R55; open for the release run; the SRAM input drivers are mended in 3ae82f6 (`runs/release-3.0.rst`) |
| chip setup and hold, every mode and corner | slack at least 0 | mode A +0.142 ns setup (slow), +0.082 ns hold (fast); mode B +0.485; shift +0.607 | sign-off, R55 | met |
| partition setup and hold | slack at least 0 | +0.186 ns setup, +0.086 ns hold | sign-off, R55 | met |
| tracker equivalence with release 2.2 | proof by induction from reset | 50 of 50 properties in 11 s; fixtures fail | own (`make check-equivalence`, d01c685) | met |
| both benches at 10 ns and 12.5 ns on the RTL | every run passes unchanged | chip 6 of 6 and partition 5 of 5 at each rate | sign-off bench; chip bench at 12.5 ns by hand (18efb28) | met |
| mutants at 10 ns | 26 of 30, control 14 of 20 | partition 28 of 30 (20 of 20), chip 28 of 30 (17 of 20) | sign-off, R55 | met; chip survivor 1 is new and has no reason yet |
| gate-level runs from random starts | pass | 12 of 12 at the chip (R55) after the correlator's gate was opened in reset | sign-off, R55 | met |
| stricter antenna reading | 0 markers | 24 in R53; 0 on a local build of 13ed0bd (with the capture chain diodes) | own | open until a release run |
| idle against full load at 10 ns and 12.5 ns | at most 15% at each rate | 15.89% at 10 ns and 14.48% at 12.5 ns on release 2.2's netlists; with the hold gates (estimated 12.7% at 10 ns) not yet measured on a build | own | open |
| mux switch at 80 and 100 MHz | no phase under 6.25 and 5.0 ns; none shorter at the output with SDF | met on release 2.2's netlists at both rates (`runs/checks-both-rates.rst`) and in R53 | own | met on R53 |

## Release 2.2

Release 2.2 is tag `v2.2`, commit 89dc849. Run R49, `make signoff` from a
clean clone of that commit at 8 threads, gave SIGNOFF PASS at both levels
with `--record` (partition 28 passed, chip 29) and then with `--release` (29
and 30), and all 11 own checks passed. R48, a clean build of 697f6bc, which
differs from 89dc849 only in simulation code, equals R49 in all 57 stage
outputs and hand-off files, and so does R47, the first run of 697f6bc, whose
chip failed its gate-level simulation on a test assertion that 89dc849 mends. `runs/release-2.2.rst` is the record, and
`runs/releases.rst` keeps every earlier release.

Its design is release 2.1.1's. It adds:

- Both benches run the next grade, a 100 MHz digitizer behind the same 4 kHz
  mirror, from plusargs (`+adc_period_ns=10 +mirror_hz=4000` in the chip
  bench, `+smp_period_ns=10 +mirror_hz=4000` in the partition's), and every
  run of both passes there on the RTL (`runs/bench-rate.rst`). Sign-off's
  bench stays at 12.5 ns. The chip bench reports its own power windows.
- A chip run that stops `core_clk` in mid-line and pulls `rst_n` in
  mid-traffic (`+test=interrupts`), which catches the FIFO-full mutant, a
  partition run with a pixel as long as the half line, and assertions for the
  survivors that no port can show (design review J-2 to J-7,
  `runs/mutants.rst`).
- `scan_en` free in the chip's shift mode, so sign-off times it and the
  capture cycle there, with the shift crossings listed by cause.
- A timing probe of mode A at a 10 ns sample clock (`make speed-probe`,
  `runs/speed-probe.rst`): the chip fails setup at the slow corner on 52
  tracker endpoints, worst -2.148 ns, and the partition on 16 recovery checks
  from `smp_rst_n`. No design change follows from it in this release.

## Targets and measured results

Figures come from run R49 (release 2.2: `make signoff` from a clean clone of
commit 89dc849, `runs/release-2.2.rst`): `signoff run` on both levels, and
"own" figures from the project's own checks on R49's final netlists and
parasitics, unless a row names another run. Earlier releases' figures are in
their records.

| target | limit | measured | source | state |
|---|---|---|---|---|
| search cycles of a line pair | at most 12,500 | 11,542 | chip bench workload (sign-off goals) | met |
| tracker loop latency | at most 9 sample cycles | 6 (bench and model bit-exact), measured in R4; R49's bench checks the model bit-exact | bench | met |
| sustained sample intake | one sample a cycle, no stall | no pair dropped at 4 kHz (chip bench workload) | sign-off bench | met |
| benches ready for a 100 MHz digitizer | every run of both benches runs at a 10 ns sample clock behind a 4 kHz mirror | chip 6 of 6 and partition 5 of 5 runs pass on the RTL at `+adc_period_ns=10` (`+smp_period_ns=10`) `+mirror_hz=4000`; search 11,542 cycles against 12,500 | benches (`runs/bench-rate.rst`) | met |
| mode A at a 10 ns sample clock (next grade) | slack at least 0 | chip -2.148 ns (slow, 52 tracker endpoints), partition -0.081 ns (16 recovery checks from `smp_rst_n`); fast met | own (`make speed-probe` on R48, `runs/speed-probe.rst`) | open, for the next grade |
| coverage of the RTL | 90% of lines and branches | partition 100% lines (457 of 457), 99.3% branches (133 of 134); chip 99.3% lines (1,483 of 1,493), 99.0% branches (600 of 606) | sign-off | met |
| mutants caught | 85% (26 of 30), control 70% | partition 28 of 30 (93.3%), control 20 of 20 (100%); chip 29 of 30 (96.7%), control 17 of 20 (85%); every survivor has its reason and assertion (design review J-2 to J-7) | sign-off | met |
| full-load standard-cell power | at most 79.2 mW (release 2.0's target, 10% below release 1.3's 88.031) | 62.116 mW (62.126 in release 2.1.1) | own (`make check-idle-power`, typical corner, extracted, the bench's windows) | met |
| idle standard-cell power | at most 9.66 mW (release 2.0's target) | 8.980 mW (8.989 in release 2.1.1) | own, as above | met |
| idle standard-cell power against full load | at most 15% | 8.980 against 62.116 mW, 14.46%, mode A (14.47% in release 2.1.1) | own | met |
| partition setup, every mode, slow and fast, OCV | slack at least 0 | +0.257 ns (slow, recovery of a FIFO reset synchronizer); data paths +0.719 ns | sign-off | met |
| partition hold, every mode | slack at least 0 | +0.077 ns (fast, an SRAM data input) | sign-off | met |
| partition utilization and outline | 52% of the core less the SRAMs and halos, 2:1 | 1,383.48 x 691.74 um; 51.3% with the spares, 50.7% without | own (`make check-outline`) and sign-off goals | met |
| partition IR drop, DRC, LVS, antennas | 1.0%, clean | 0.027%, clean | sign-off | met |
| chip setup, every mode, slow and fast | slack at least 0 | +0.283 ns (mode_a, slow), +0.589 ns (mode_b, slow), +0.094 ns (shift, slow, `scan_en` to a falling-edge register), +0.401 ns (fast, `host_valid` output) | sign-off | met |
| chip hold, every mode | slack at least 0 | +0.103 ns (fast), +0.285 ns (slow, a capture register in mode A) | sign-off | met |
| host link outputs (DR-1) | slack at least 0 both edges | setup +0.401 ns (fast, host_valid), +1.199 ns (slow); hold +0.473 ns (slow, host_data[9]), +1.704 ns (fast) | sign-off | met |
| clock pin slew, port skew | 150 ps typical; 2% of the period or 0.3 ns (3% or 0.5 with macros) | 115.6 ps (chip), 68.2 ps (partition); port skew chip 0.243 ns (capture registers, mode A, slow), partition 0.184 ns, 0.513 ns in shift (limit 1.2; the `scan_en` registers now count there) | sign-off | met |
| insertion delay, slow | at most 6.0 ns | 4.642 ns (core_clk), 4.343 ns (smp_clk, mode A), 5.636 ns (smp_clk, mode B) | own (`make check-clock-tree`) | met |
| skew across partitions and top | 0.8 ns | 0.432 ns (core_clk), 0.416 ns (smp_clk), slow; inside each partition 0.246 and 0.118 ns against 0.6 | own | met |
| skew across capture registers | 0.5 ns | 0.091 ns (smp_clk, slow, modes A and B), 0.027 ns (fast) | own | met |
| flat timing across the hierarchy | slack at least 0 | every mode and corner met; worst setup +0.094 ns (shift, slow), +0.277 ns (mode_a, slow), +0.404 ns (fast), hold +0.074 ns (fast) | own | met |
| chip static IR drop | 1.5% | 0.636% (VDD), 0.567% (VSS) | sign-off | met |
| chip LVS, DRC with density, antennas | clean | clean; 0 router violations, 0 deck markers (filled, with seal ring) | sign-off | met |
| chip density after fill | the kit's density rules | 0 markers from the kit's density deck on the filled GDS | own (`make check-density`) | met |
| antennas by a stricter reading of the kit's deck | no gate over the ratio of 200 where no diffusion is joined yet | 0 markers on the unfilled chip GDS (release 2.1, R39: ten, on one SRAM data input in each partition, ratio 205.2) | own (`make check-antenna-strict`, `runs/antenna-strict.rst`) | met |
| channels between partitions | at most 40 um | 29.64 um, rows 40 um apart or less | floorplan (`make acq_chip-check`) | met |
| pad-limited die | 3.52 x 3.52 mm (goal at most 12,390,400 um2) | 3,520 x 3,520 um | sign-off goals | met |
| input pad slew and loads | Liberty limits | all within at every corner | sign-off electrical | met |
| mux switch, zero delay | no phase under 6.25 ns, no lost or repeated sample | 6.250 ns minimum phase, 17 switches, no sample lost or repeated | own (how the check works: `runs/mux-switch.rst`) | met |
| mux switch with SDF | no phase shorter at the mux output than at its input | met at slow and fast: shortest phase at the output 5.450 ns against 5.440 at the input (adc_dclk, slow) | own | met |
| four-state reset | no control output unknown after reset | pass on both levels' final netlists | own | met |
| scan shift and capture | every chain shifts, lengths match the scan flops; a capture cycle holds a gate's registers with its enable low and loads them with it high | all six chains, lengths 1,783 x 4, 1,261 and 1,262; 10 bank gates (600 registers) and 12 root gates (64 registers each) held and loaded | own (`make check-scan-shift`) | met |
| repeatable build | two clean builds at a fixed thread count give equal outputs | R48 and R49, and R47 and R48: all 57 stage outputs and hand-off files equal (`runs/repeat-R48-R49.txt`, `runs/repeat-R47-R48.txt`) | own (`make compare-builds`, `runs/repeat.rst`) | met |
| no dead cells | no cell output without a load | every stage of R49 passed its check (a stage stops on one), which passes a spare only by name and `dont_touch` | flow, `make acq_chip-check` | met |
| capture hold estimate at global route | the routed ECO removes no capture hold cell | 36 cells at route, 0 taken out, 0 hold cells added | flow (`runs/capture-hold.rst`) | met |
| sign-off (`signoff run`) | SIGNOFF PASS at every level | release 2.2 (R49): both levels SIGNOFF PASS with --record (partition 28 passed, chip 29) and then with --release (29 and 30 passed, `record` among them) | sign-off | met |
| spare cells | about 1% of each level's standard-cell area, every register within a stated distance of a group | partition 12 groups, 1.02%, farthest register 197.8 um; top 18 groups, 1.25% (1.45% with 21 groups in release 2.0), 496.3 um; against 500 um (`runs/spares.rst`) | own (`make acq_channel-check`, `make acq_chip-check`) | distance met; top's share above 1% |
| lock-lost flag | a sticky `ACQ_STATUS[4]`, in the RTL from release 2.0 | bench `+test=lock_lost` passes on RTL and netlists, with the relock held to 4,096 samples and the clearing write's cycle observed | sign-off bench, gatesim | met |

## Releases

| release | tag | commit | run | record |
|---|---|---|---|---|
| 2.2 | `v2.2` | 89dc849 | R49 (R48 and R47 built 697f6bc, equal to it) | `runs/release-2.2.rst` |
| 2.1.1 | `v2.1.1` | ff7a286 | R43 (R44) | `runs/release-2.1.1.rst` |
| 2.1 | `v2.1` | 675ab68 | R39 (R40), idle power missed | `runs/release-2.1.rst` |
| 2.0 | `v2.0` | 5ebb2b1 (design, flow and checks of c1cd3ef; R36 built 6165089) | R36 (R37) | `runs/release-2.0.rst` |
| 1.3 | `v1.3` | 41dbb3c | R32, rebuilt from its tag in R34 | `runs/release-1.3.rst` |
| 1.2 | `v1.2` | 13251bf | R30 (R31) | `runs/release-1.2.rst` |
| 1.1.1 | `v1.1.1` | 554053f | R29 | `runs/release-1.1.rst` |
| 1.1 | `v1.1` | 59f2c67 | R26 (R27) | `runs/release-1.1.rst` |
| 1.0 | `v1.0` | 055f9fb | R23 (R24) | `runs/release-1.0.rst` |

`runs/releases.rst` gives what each release changed and how it was signed
off, and `runs/README.rst` holds the table of every run.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface (pins, registers, formats), integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `tests/` | the partition's testbench, the own checks' benches, and generated test inputs with their generators |
| `model/` | Python reference model and tracker loop study |
| `constraints/` | SDC per level and mode (`mode_a`, `mode_b`, `shift`) and the flow's merged SDC |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table, run records and release pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the IHP SG13G2
platform, OpenROAD, Yosys with its built-in slang front end, Verilator 5,
Icarus Verilog, KLayout, Python 3 and `jq`.

## Commands

The test command, which CI runs through `.ci/run`:

    make test

| command | what it does |
|---|---|
| `make signoff` | rebuilds both levels, runs `signoff run` on each (`--record`, then `--release`) and every own check; about 2 h 50 min at 8 threads |
| `make handoff` | both levels to GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode, in `build/handoff/` |
| `make acq_channel-views`, `make acq_chip-final` | one level through its stages; a stage is redone only when the content of its inputs changed |
| `make compare-builds OTHER_BUILD=FOLDER` | compares `build/` with another build stage by stage (`runs/repeat.rst`) |
| `make check-reset-x`, `check-mux-switch`, `check-scan-shift`, `check-clock-tree`, `check-flat-timing`, `check-idle-power`, `check-outline`, `check-density`, `check-antenna-strict`, `check-bench-80`, `check-equivalence` | the own checks that `make signoff` runs on the final netlists and layouts; the mux switch and idle power checks run at 12.5 and 10 ns |
| `make check-equivalence` | sequential equivalence of the tracker and the ring's sample side with release 2.2's RTL, by induction (`tests/equiv/README.rst`) |
| `make check-bench-80`, `make check-bench-rate BENCH_PERIOD=10` | every run of both benches at one sample rate, on the RTL and the final netlists (`runs/checks-both-rates.rst`) |
| `make speed-probe` | mode A of both levels at a chosen sample period, figures only (`runs/speed-probe.rst`) |
| `make -f scripts/speed_grade.mk speed-grade SPEED_GRADE_BUILD=FOLDER` | bench time, pulse widths and tracker placement of a build (`runs/speed-grade.rst`) |
| `make pictures` | the release pictures in `runs/` |
| `make acq_channel-check`, `make acq_chip-check` | the floorplan checks |

The thread count is pinned (`THREADS`, default 8); at a fixed count both
levels repeat exactly. With a record committed for the same design, `make
signoff SIGNOFF_RECORD=0` runs only the `--release` checks against it.
Release 1.3 is rebuilt from its tag by `make signoff-eco` (`runs/releases.rst`).
