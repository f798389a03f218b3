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

The routed chip of release 3.3 (run R71, drawn from its final database and
unfilled GDS) without text: the pad ring and bond pads (grey), the four partitions in two rows
(blue) with their three SRAMs each (green), the edge table between them
(orange), the capture registers along the west and north core edges
(magenta), the host link's registers on the east side (purple) and the top's
19 spare groups (cyan, drawn enlarged), over the routed metal.
`runs/acq_chip_density.png` and `runs/acq_channel_density.png` map the
placement density of each level, and `runs/acq_channel_routed.png` is the
routed partition (`runs/README.rst` says how they are drawn).

## Release 3.3

Release 3.3 mends the chip's pad ring. Up to release 3.2.1 every supply pad
abutted the pads beside it, and the kit's IOVDD pad has contacts within Cnt.b
(0.18 um) of the next pad's: the kit's main rule deck finds 164 Cnt.b
markers at the two joints of IOVDD with the input pad after it (west at
y = 640 um, north at x = 640 um). Sign-off's `drc` reads no cut inside a pad,
so it did not show them. Release 3.3 keeps release 3.2's RTL, constraints and
partition (equal to release 3.2's in its final database and GDS) and changes:

- Pad ring: every supply pad keeps one 1 um I/O site from each pad beside it,
  filled with `sg13g2_Filler200`. West and north then need 36 pads and 12 um of
  gaps. The die stays 3,520 um and the core box is unchanged: the pads lie
  134 um from the die edge instead of 140 (bond pad 70 um, Pad.dR 25 um and
  the seal ring 36.4 um take 131.4), and the core ring's allowance is 21 um
  instead of 15. The floorplan places each side's pads itself and reads each
  one back.
- Pad ring check (`make check-pad-ring`, in `make signoff` and in CI): the
  kit's main deck (`ihp-sg13g2.drc`) and extra deck (`sg13g2_maximal.drc`) on
  the ring's I/O cells, corners and fillers as placed, and on each of those
  cells alone; only what a kit cell gives alone is set aside
  (`runs/pad-ring.rst`). The floorplan check's new rule `supply_pad_gaps`
  holds each supply pad 1 um from its neighbours.
- Route ECO: a pad's core-side output over 85% of its slew limit gets a drive
  buffer beside the pad. With the pads 6 um further out, R70's sign-off read
  a 1.219 ns slew (limit 1.2) at `u_pad_adc_data_37/p2c`, which drives 750 um
  to a capture hold cell in the band; the ECO's own extraction had read
  1.094 ns there (why the two differ has not been traced).

Release 3.3 is tag `v3.3`, commit d01c16d. R70, `make signoff` of a clean
clone of 955fc2a at 8 threads, built the new ring: its partition has release
3.2's final database and GDS digests and gave SIGNOFF PASS (`--record` 28
passed, `--release` 29), and its chip missed sign-off's electrical check at
one pad output, which d01c16d mends in the route ECO. R71 copied R70's build
into a clean clone of d01c16d, redid the chip from its ECO stage, and ran
both levels' `signoff run` with `--record` and `--release` and every own
check of `make signoff`, the own checks beside the sign-off runs rather than
after them: SIGNOFF PASS at the partition (28 and 29 passed) and at the chip
(29 and 30 passed), every own check passed (16 of 16 steps, the pad ring check among them). R71 is therefore not one
`make signoff` of a clean clone, and the chip's new layout has not been built
a second time. `runs/release-3.3.rst` is the record; `runs/releases.rst`
keeps release 3.2.1 and earlier.

## Targets and measured results

Figures come from run R71 (release 3.3: commit d01c16d on R70's build of
955fc2a, `runs/release-3.3.rst`): `signoff run` on both levels at a 10 ns
sample clock, and "own" figures from the project's own checks on R71's final
netlists, parasitics and layouts, unless a row names another run. The
partition is release 3.2's, so its figures are those of release 3.2 (R64),
repeated by R70 and R71. Earlier releases' figures are in their records.

| target | limit | measured | source | state |
|---|---|---|---|---|
| search cycles of a line pair | at most 12,500 | 11,542 at a 10 ns sample clock | chip bench workload (sign-off goals) | met |
| tracker loop latency | at most 9 sample cycles | 6; the bench checks the model bit-exact, and the tracker is proved equal to release 2.2's | bench, `make check-equivalence` | met |
| sustained sample intake | one sample a cycle, no stall | no pair dropped at 4 kHz behind a 10 ns sample clock (chip bench workload) | sign-off bench | met |
| tracker and ring sample side against release 2.2 | equal from reset, the ring's table outputs once the reset has been high at two edges | 51 of 51 properties proved by k-induction (R71); two committed faulty copies fail | own (`make check-equivalence`) | met |
| both benches at 80 MHz | every run passes at a 12.5 ns sample clock | 55 of 55 runs pass at 12.5 ns behind a 4 kHz mirror: both benches on the RTL and on R71's final netlists from several starts | own (`make check-bench-80`) | met |
| coverage of the RTL | 90% of lines and branches | partition 100% lines (457 of 457), 99.3% branches (133 of 134); chip 99.4% lines (1,536 of 1,546), 99.0% branches (613 of 619) | sign-off | met |
| mutants caught | 85% (26 of 30), control 70% | partition 28 of 30 (93.3%), control 20 of 20; chip 28 of 30 (93.3%), control 17 of 20 (85%); chip survivors 16, 19, 104, 105 and 107 have their reasons and assertions (design review J-1 and J-4 to J-7) | sign-off | met |
| full-load standard-cell power | at most 79.2 mW (release 2.0's target) at 80 MHz | 63.567 mW at 12.5 ns (63.607 in release 3.2); 69.031 mW at 10 ns (69.054) | own (`make check-idle-power`, typical corner, extracted, the bench's windows) | met |
| idle standard-cell power | at most 9.66 mW (release 2.0's target) at 80 MHz | 8.587 mW at 12.5 ns (8.640 in release 3.2); 10.231 mW at 10 ns (10.280) | own, as above | met |
| idle standard-cell power against full load | at most 15% at each rate | 14.82% at 10 ns (10.231 against 69.031 mW) and 13.51% at 12.5 ns, mode A; release 3.2 gave 14.89% and 13.58% | own | met, 0.18 points to spare at 10 ns |
| partition setup, every mode, slow and fast, OCV | slack at least 0 | +0.244 ns (slow, recovery of the correlator's sums from `core_rst_n`) | sign-off | met |
| partition hold, every mode | slack at least 0 | +0.089 ns (fast, removal in shift); +0.109 ns in the functional modes | sign-off | met |
| partition utilization and outline | 52% of the core less the SRAMs and halos, 2:1 | 1,383.48 x 691.74 um; 52.3% with the spares, 51.7% without (R71) | own (`make check-outline`) and sign-off goals | met |
| partition IR drop, DRC, LVS, antennas | 1.0%, clean | 0.035%, clean | sign-off | met |
| chip setup, every mode, slow and fast | slack at least 0 | +0.118 ns (mode_a, slow, `cfg_ki_left` to the tracker's integrator), +0.991 ns (mode_b, slow), +0.973 ns (shift, slow), +0.409 ns (fast, `host_valid` output) | sign-off | met |
| chip hold, every mode | slack at least 0 | +0.093 ns (fast, every mode, a partition's `corr_sum[6]` to the peak unit), +0.245 ns (slow, a capture register in mode A) | sign-off | met |
| host link outputs (DR-1) | slack at least 0 both edges | setup +0.409 ns (fast, host_valid); hold +0.472 ns (slow, host_data[10]) | sign-off | met |
| clock pin slew, port skew | 150 ps typical; 0.5 ns (0.6 in mode B, 1.2 in shift) | 117.7 ps (chip), 73.8 ps (partition); port skew chip 0.217 ns (capture registers, mode A, slow), 0.214 ns in mode B, 0.652 ns in shift; partition 0.288 ns, 0.417 ns in shift | sign-off | met |
| insertion delay, slow | at most 6.0 ns | 4.919 ns (core_clk), 4.531 ns (smp_clk, mode A), 5.947 ns (smp_clk, mode B) | own (`make check-clock-tree`) | met, 0.053 ns to spare in mode B |
| skew across partitions and top | 0.8 ns | 0.519 ns (core_clk), 0.385 ns (smp_clk), slow; inside each partition 0.393 and 0.133 ns against 0.6 | own | met |
| skew across capture registers | 0.5 ns | 0.157 ns (smp_clk, slow, modes A and B), 0.070 ns (fast), over the 60 capture registers; the hold gates' enable register is left out of the group | own | met |
| flat timing across the hierarchy | slack at least 0 | every mode and corner met; worst setup +0.115 ns (mode_a, slow), +0.764 ns (mode_b, slow), +0.966 ns (shift, slow), +0.411 ns (fast), hold +0.078 ns (fast); `smp_rst_n` at the partitions 3.011 ns against the 4.5 ns budget | own | met |
| chip static IR drop | 1.5% | 0.715% (VDD), 0.600% (VSS) | sign-off | met |
| chip LVS, DRC with density, antennas, limits | clean | clean; 0 router violations, 0 deck markers (filled, with seal ring); no pin over a capacitance, slew or fanout limit | sign-off | met |
| chip density after fill | the kit's density rules | 0 markers from the kit's density deck on the filled GDS | own (`make check-density`) | met |
| antennas by a stricter reading of the kit's deck | no gate over the ratio of 200 where no diffusion is joined yet | 0 markers on R71's unfilled chip GDS (release 3.1: 10, on one hold cell's input) | own (`make check-antenna-strict`, `runs/antenna-strict.rst`) | met |
| channels between partitions | at most 40 um | rows 40 um apart or less | floorplan check | met |
| pad-limited die | 3.52 x 3.52 mm (goal at most 12,390,400 um2) | 3,520 x 3,520 um, with 1 um between each supply pad and the pads beside it (R71) | sign-off goals | met |
| pad ring against the kit's decks | no marker from the kit's main or extra deck at any joint of the ring; each supply pad 1 um or more from the pads beside it | R71: no marker from either deck on the ring's 128 pads, 4 corners and 203 I/O fillers (24 `metal1_pin_Offgrid` markers inside `sg13g2_IOPadOut30mA`'s clamps, which the cell gives alone, set aside); floorplan rule `supply_pad_gaps` passes (52 pads beside a supply pad). Release 3.2.1's ring (R69): 164 Cnt.b markers at two joints | own (`make check-pad-ring`, floorplan check, `runs/pad-ring.rst`) | met |
| input pad slew and loads | Liberty limits | all within at every corner | sign-off electrical | met |
| mux switch, zero delay | no phase under half the sample period, no lost or repeated sample | 6.250 ns at 12.5 ns and 5.000 ns at 10 ns minimum phase at the mux output, RTL and netlist, no sample lost or repeated | own (`runs/mux-switch.rst`) | met |
| mux switch with SDF | no phase shorter at the mux output than at its input | met at slow and fast at both rates: shortest phase at the output equal to the input's (5.451 ns at 12.5 ns, 4.201 ns at 10 ns, slow; R71); all eight runs within the check's 2,700 s time-out | own | met |
| four-state reset | no control output unknown after reset | pass on both levels' final netlists (R71) | own | met |
| synchronizers behind wrappers | no register outside `acq_sync` and `acq_reset_sync` samples another clock root's registers alone or an asynchronously asserted reset | pass on both levels' final databases (2,736 and 1,807 registers, R71) and on synthesis; fails on release 3.1's chip synthesis and on two fixtures | own (`make check-synchronizers`, floorplan check) | met |
| short lines and table resets | after line times of 8 samples, whole pairs with no pair dropped; at short line times every pair started is sent or counted as dropped; the edge table's inputs change only at `smp_clk` edges through resets, and the table reads back unchanged | R71: `short_lines` at 10 and 12.5 ns and `table_reset` pass on the RTL and R71's final netlist (6 of 6), with 2,609 pairs started at 10 ns, 2 sent and 2,607 dropped, on both; all three fail on release 3.0's RTL, and `short_lines` fails with claims that end after 2 cycles | own (`make check-top-runs`) | met |
| buffer claims | a buffer that no hold frees returns after its claim, so no pair is dropped across a core reset | bench `control` holds the core reset across a pair: two claims end by the time-out and `PAIRS_DROPPED` reads 0; it passes on the RTL (10 and 12.5 ns) and in R71's gate-level runs at the chip, and fails with claims that never end (`runs/claim-timeout.rst`) | sign-off bench, gatesim | met |
| scan shift and capture | every chain shifts, lengths match the scan flops; a capture cycle holds a gate's registers with its enable low and loads them with it high | all six chains, lengths 1,783 x 4, 1,343 and 1,344; 12 clock gates (752 registers) held with their enable low and loaded with it high (R71) | own (`make check-scan-shift`) | met |
| repeatable build | two clean builds at a fixed thread count give equal outputs | the partition of R70 (clean clone of 955fc2a) has release 3.2's final database and GDS digests (`runs/release-3.2-base.sha256`); release 3.3's chip was built once (R70 to its route stage, R71 from its ECO stage on) and not repeated; R66 equalled R65 in all 57 stage outputs (`runs/repeat-R65-R66.txt`) | own (`scripts/base_digest.py`, `make compare-builds`, `runs/repeat.rst`) | partition met; chip not repeated in release 3.3; the R63 place stage difference is not explained |
| no dead cells | no cell output without a load | every stage of R70 and R71 passed its check (a stage stops on one), which passes a spare only by name and `dont_touch` | flow, floorplan check | met |
| capture hold estimate at global route | the routed ECO removes no capture hold cell | R70/R71: 112 cells at route (85 in R64), 0 taken out, no hold cell added; one route-stage hold cell behind `u_pad_adc_data_37` lies in the band, 750 um from its pad, and the ECO now puts a drive buffer beside that pad | flow (`runs/capture-hold.rst`) | met |
| sign-off (`signoff run`) | SIGNOFF PASS at every level | R71 (d01c16d): both levels SIGNOFF PASS with --record (partition 28 passed, chip 29) and --release (partition 29, chip 30); R70 (955fc2a) missed at the chip's electrical check (one pad output's slew), which d01c16d mends | sign-off | met |
| spare cells | about 1% of each level's standard-cell area, every register within a stated distance of a group | partition 12 groups, 1.03%, farthest register 194.8 um; top 19 groups, 1.23%, 484.8 um; against 500 um (`runs/spares.rst`) | floorplan check on R58 | distance met; top's share above 1% |
| lock-lost flag | a sticky `ACQ_STATUS[4]` | bench `+test=lock_lost` passes on RTL and netlists at 10 ns, with the relock held to 4,096 samples and the clearing write's cycle observed | sign-off bench, gatesim | met |

## Releases

| release | tag | commit | run | record |
|---|---|---|---|---|
| 3.3 | `v3.3` | d01c16d | R71 on R70's build copied (R70 `make signoff` of 955fc2a, stopped at the chip's electrical miss) | `runs/release-3.3.rst` |
| 3.2.1 | `v3.2.1` | f2de183 (layout of 5a5a330) | R67 on R66's build (R66 `make signoff` of 541c17d) | `runs/release-3.2.1.rst` |
| 3.2 | `v3.2` | 5a5a330 | R64 (R65, a clean clone, equal from the clock tree stage on) | `runs/release-3.2.rst` |
| 3.1 | `v3.1` | a834c12 | R62 | `runs/release-3.1.rst` |
| 3.0 | `v3.0` | c98bf1a | R59 (R58 equal from its ECO stage) | `runs/release-3.0.rst` |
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
| `make signoff` | rebuilds both levels, runs `signoff run` on each (`--record`, then `--release`) and every own check; 5 h 31 min at 8 threads beside other runs (R66, on an earlier machine); on the present one R70 built both levels to hand-off in 66 min beside another run |
| `make handoff` | both levels to GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode, in `build/handoff/` |
| `make acq_channel-views`, `make acq_chip-final` | one level through its stages; a stage is redone only when the content of its inputs changed |
| `make compare-builds OTHER_BUILD=FOLDER` | compares `build/` with another build stage by stage (`runs/repeat.rst`) |
| `make check-reset-x`, `check-mux-switch`, `check-scan-shift`, `check-clock-tree`, `check-flat-timing`, `check-idle-power`, `check-outline`, `check-density`, `check-antenna-strict`, `check-bench-80`, `check-top-runs`, `check-equivalence`, `check-synchronizers`, `check-pad-ring` | the own checks that `make signoff` runs on the final netlists and layouts; the mux switch and idle power checks run at 12.5 and 10 ns |
| `make check-pad-ring` | the kit's main and extra rule decks on the chip's pad ring as placed in the filled GDS (`runs/pad-ring.rst`); `PAD_RING_FIXTURE` lays out a row of the kit's I/O cells instead |
| `make check-equivalence` | sequential equivalence of the tracker and the ring's sample side with release 2.2's RTL, by induction (`tests/equiv/README.rst`) |
| `make check-bench-80`, `make check-bench-rate BENCH_PERIOD=10` | every run of both benches at one sample rate, on the RTL and the final netlists (`runs/checks-both-rates.rst`) |
| `make speed-probe` | mode A of both levels at a chosen sample period, figures only (`runs/speed-probe.rst`) |
| `make -f scripts/speed_grade.mk speed-grade SPEED_GRADE_BUILD=FOLDER` | bench time, pulse widths and tracker placement of a build (`runs/speed-grade.rst`) |
| `make check-top-runs` | the chip bench's `short_lines` and `table_reset` runs with the edge-table monitor, on the RTL and, with `TOP_RUNS_NETLIST`, a netlist |
| `make pictures` | the release pictures in `runs/` |
| `make acq_channel-check`, `make acq_chip-check` | the floorplan checks |
| `make check-synchronizers` | the floorplan check's synchronizer rule on its own, on each level's database of one stage (`SYNC_STAGE`, default `synth`; `make signoff` runs it on `final`) |

The thread count is pinned (`THREADS`, default 8); at a fixed count both
levels repeat exactly. With a record committed for the same design, `make
signoff SIGNOFF_RECORD=0` runs only the `--release` checks against it.
Release 1.3 is rebuilt from its tag by `make signoff-eco` (`runs/releases.rst`).
