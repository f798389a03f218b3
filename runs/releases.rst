Releases
========

Each release is a tag on the commit that its release run built from a clean
clone. The README carries the current release; this record keeps every
release before it, newest first, as the README gave it at the time.

Release 3.2.1
-------------

Release 3.2.1 is tag ``v3.2.1``, commit f2de183. It keeps release 3.2's RTL,
constraints, flow and layouts at both levels, and corrects documents, the
chip bench and CI. R66, ``make signoff`` of a clean clone of 541c17d (whose
layout inputs are release 3.2's) at 8 threads, gave SIGNOFF PASS at both levels with ``--record`` (partition 28 passed, chip 29) and with ``--release`` (partition 29, chip 30). Every own check of its ``make signoff`` passed as well, the mux switch's SDF runs within the 2,700 s time-out, so ``make signoff`` passed as a whole, in 5 h 31 min beside other runs (rc 0).
R66 gave the same files as R65, the clean build of release 3.2, in all 57
stage outputs and hand-off files (``runs/repeat-R65-R66.txt``). R67 ran
``signoff run --release`` of f2de183 on R66's layout: SIGNOFF PASS at the
partition (29 passed) and at the chip (30 passed), whose gate-level runs
include the changed ``control`` run. ``runs/release-3.2.1.rst`` is the record.

Found after the tag: every supply pad of its ring abuts the next pad, and the
two joints of IOVDD with the input pad after it (west at y = 640 um, north at
x = 640 um) break the kit's Cnt.b, 164 markers that sign-off's ``drc`` does not
read (R69, ``runs/pad-ring.rst``). Release 3.3 mends the ring.

Against release 3.2 it changes:

- Interface note, Acquisition: when the sample gates open, the baseline takes
  the 8 samples held in the delay line since the last stop (k + 21 to
  k + 28), then new samples from sample m + 4. The note said 6.
- Specification and design review K-1: a buffer claim that no hold ends lasts
  256 gated sample cycles. They said 255.
- Chip bench ``control``: the core domain's reset is held across a whole pair,
  so two buffer claims end by their time-out, and the run requires
  ``PAIRS_DROPPED`` = 0 after the core side rejoins. No run reached the
  time-out before (``runs/claim-timeout.rst``).
- CI runs the chip's function check (12 jobs) beside the partition's checks
  and the flow steps (3 jobs each), and prints each step's time.

After the tag, 3cacb65 makes ``short_lines`` count the pairs started at short
line times, each of which must be sent or counted in ``PAIRS_DROPPED``. A claim
that ends after 2 cycles, which passed every run before, fails it. It passes
on the RTL and on R66's final netlist (R68).

``flow/acq_chip/eco_metal.tcl``, the metal-only change script of release 1.3,
stays in the tree outside the build and CI. It runs with its patch, targets
and sign-off configuration at tag ``v1.3`` (commit 41dbb3c), by ``make
signoff-eco`` there.

Release 3.2
-----------

Release 3.2 is tag ``v3.2``, commit 5a5a330. It mends two faults of release
3.1's top and keeps its partition, equal to release 3.1's in all 20 stage
outputs. Run R64, ``make signoff`` of 5a5a330 at 8 threads, gave SIGNOFF PASS at both levels with ``--record`` (partition 28 passed, chip 29) and with ``--release`` (partition 29, chip 30).
R64 ran in the clone of R63, the first build of the mends, moved to
5a5a330, so its partition and its chip up to the place stage are R63's
builds of the same inputs. R65, a clean clone of 5a5a330 built to GDS, gave
the same files in 56 of 57 stage outputs and hand-off files, the final
layouts among them. Its chip place stage put one buffer in another
orientation, and every stage output from the clock tree stage on was equal
again (``runs/repeat-R64-R65.txt``). Every own check passes on R65's build (the same final files), the stricter antenna reading with 0 markers on R64's layout, so ``signoff/pending`` is empty. In R64's own ``make signoff`` run the mux switch's first SDF run ran out of the check's 900 s time-out, so that run did not pass as a whole; ``make check-mux-switch`` now allows 2,700 s, as R65's passing runs had, and has not yet run inside ``make signoff``. ``runs/release-3.2.rst`` is the record.

Against release 3.1 it changes:

- Edge table reset copy. The synchronous reset of the ring's edge table
  registers comes through an ``acq_sync`` (its own reset tied off) in place of
  two plain flops, so every synchronizer is a wrapper instance. The cycle
  behaviour is the same.
- Synchronizer rule. The floorplan check, and ``make check-synchronizers`` on
  its own, fail a register outside ``acq_sync`` and ``acq_reset_sync`` that
  samples an asynchronously asserted reset from another source than its own
  clock or reset, or data only from other clock roots. It fails on release
  3.1's chip synthesis and on two fixtures, and runs in CI and in ``make
  signoff``.
- Stricter antenna reading in the route ECO. Every gate on a net without a
  diode is held to a cumulative ratio of 180 by ``check_antennas -verbose``
  and gets a diode beside it where it is over, for up to six rounds. The
  stricter deck finds 0 markers on R64's layout (10 on release 3.1's).
- Fast-corner hold repair in the chip's clock tree stage leaves alone the
  nets within 1.4 ns of failing setup at the slow corner, which a hold cell
  for a scan input had cost the tracker's integrator 0.64 ns in R63. The
  routed ECO mends what it leaves ahead of the endpoints' pins.

Release 3.1
-----------

Release 3.1 is tag ``v3.1``, commit a834c12. It mends two defects of release
3.0's top and keeps its partition, which R62 rebuilt equal to release 3.0's
in all 20 stage outputs. Run R62, ``make signoff`` from a clean clone of
a834c12 at 8 threads, gave SIGNOFF PASS at both levels with ``--record``
(partition 28 passed, chip 29) and with ``--release`` (partition 29, chip
30). Every own check passes on R62's build but one:
the stricter antenna reading finds 10 markers on one hold cell's input and is
open (``signoff/pending``). ``runs/release-3.1.rst`` is the record.

Against release 3.0 it changes:

- Buffer claims. The boundary generator claims each line buffer that it
  hands out until the core side's hold on it shows, or for 255 cycles, and
  the core side takes a backward start only while at most one job waits. At
  line starts closer than the core side's view can follow (mirror turns of a
  few samples), pairs are dropped and no buffer goes to two lines, so no pair
  is dropped once the line time is back at 12,500 cycles. Release 3.0 handed
  a buffer out twice there, overran its job queue and then dropped every
  pair until ``RESET[0]``.
- Edge table inputs. The ring's table registers reset synchronously from a
  two-flop copy of the sample reset, and the prefetch and the registers that
  enable it have no reset, so a reset asserted in mid-cycle reaches the
  macro's ``A_MEN``, ``A_WEN``, ``A_ADDR`` and ``A_DIN`` only at a clock edge.
- The chip's clock tree stage repairs functional setup to a 0.45 ns margin,
  which covers the tracker integrator's loss between that stage and the
  extracted layout (R60 missed by 0.238 ns there with the 0.1 ns margin).
- Chip bench runs ``short_lines`` and ``table_reset``, with a monitor bound to
  the edge table (``make check-top-runs``, on the RTL in CI and on the RTL and
  final netlist in ``make signoff``). Both fail on release 3.0's RTL.
- The equivalence proof with release 2.2 compares the ring's table outputs
  once the reset has been high at two edges (``tests/equiv/README.rst``).

``flow/acq_chip/eco_metal.tcl``, the metal-only change script of release 1.3,
stays in the tree outside the build and CI. It runs with its patch, targets
and sign-off configuration at tag ``v1.3`` (commit 41dbb3c), by ``make
signoff-eco`` there.

Release 3.0
-----------

Release 3.0 is tag ``v3.0``, commit c98bf1a. It runs mode A's sample clock at
10.0 ns (a 100 MHz digitizer) behind the same 4 kHz mirror, with release
2.2's function and cycle behaviour, and the locked limits and sign-off's
bench runs are at 10 ns. Run R59, ``make signoff`` from a clean clone of
c98bf1a at 8 threads, gave SIGNOFF PASS at both levels with ``--record``
(partition 28 passed, chip 29) and with ``--release`` (partition 29, chip
30). The own checks ran on R59's build beside the chip's sign-off:
all 13 passed (SDF at both corners, tracker equivalence, four-state reset, stricter antenna reading, mux switch at both rates, scan shift and capture, insertion and skew, flat timing, idle power at both rates, both benches at 80 MHz, the partition's outline and density after fill). R59 equals R58 in all 57 stage outputs and hand-off files.
``runs/release-3.0.rst`` is the record.

Against release 2.2 it changes:

- The tracker's stages 3, 5 and 6: the preset's frequency limits in
  registers written with the preset, the integrator as two 32-bit halves with
  a pending carry, carry-save steps, and parallel-prefix adds. A k-induction
  proof (``make check-equivalence``) shows the tracker and the ring's sample
  side equal to release 2.2's from reset.
- An AND gate beside each photomultiplier input's pad buffer, which holds the
  bit low while the photomultiplier gate is closed, so that the capture
  chains behind it stop toggling in idle, and a diode at every input on those
  chains.
- The partition's ``smp_rst_n`` budget at 4.5 ns, from the top's measured
  arrival, and every SRAM input driven by an ``sg13g2_buf_4`` or stronger.
- A route ECO that re-times its own insertions, protects their loads from
  antenna violations and buffers any standard-cell output over its
  capacitance or slew limit on the extracted layout.
- Own checks at both rates (mux switch, idle power, the 80 MHz bench runs).

Since the tag, the chip bench has fine step probes that catch chip mutant 1
(``runs/mutants.rst``, section Chip mutant 1); sign-off's draw then gives 29
of 30 at the chip. That bench has run in sign-off's function checks and CI
only, not in a release run.

Release 2.2
-----------

Release 2.2 is tag ``v2.2``, commit 89dc849. Run R49, ``make signoff`` from a
clean clone of that commit at 8 threads, gave SIGNOFF PASS at both levels
with ``--record`` (partition 28 passed, chip 29) and then with ``--release`` (29
and 30), and all 11 own checks passed. R48, a clean build of 697f6bc, which
differs from 89dc849 only in simulation code, equals R49 in all 57 stage
outputs and hand-off files, and so does R47, the first run of 697f6bc, whose
chip failed its gate-level simulation on a test assertion that 89dc849 mends. ``runs/release-2.2.rst`` is the record, and
``runs/releases.rst`` keeps every earlier release.

Its design is release 2.1.1's. It adds:

- Both benches run the next grade, a 100 MHz digitizer behind the same 4 kHz
  mirror, from plusargs (``+adc_period_ns=10 +mirror_hz=4000`` in the chip
  bench, ``+smp_period_ns=10 +mirror_hz=4000`` in the partition's), and every
  run of both passes there on the RTL (``runs/bench-rate.rst``). Sign-off's
  bench stays at 12.5 ns. The chip bench reports its own power windows.
- A chip run that stops ``core_clk`` in mid-line and pulls ``rst_n`` in
  mid-traffic (``+test=interrupts``), which catches the FIFO-full mutant, a
  partition run with a pixel as long as the half line, and assertions for the
  survivors that no port can show (design review J-2 to J-7,
  ``runs/mutants.rst``).
- ``scan_en`` free in the chip's shift mode, so sign-off times it and the
  capture cycle there, with the shift crossings listed by cause.
- A timing probe of mode A at a 10 ns sample clock (``make speed-probe``,
  ``runs/speed-probe.rst``): the chip fails setup at the slow corner on 52
  tracker endpoints, worst -2.148 ns, and the partition on 16 recovery checks
  from ``smp_rst_n``. No design change follows from it in this release.

Release 2.1.1
-------------

Release 2.1.1 is tag ``v2.1.1``, commit ff7a286. Run R43, ``make signoff`` from a
clean clone of that commit at 8 threads, gave SIGNOFF PASS at both levels with
``--record`` (partition 28 passed, chip 29) and then with ``--release`` (29 and
30), and every own check passed: SDF at two corners, four-state reset, the
clock multiplexer switch, scan shift and capture, insertion and skew, flat
timing, idle power, the partition's outline, density after fill and the
stricter antenna reading. It is release 2.1's design with two flow changes:

- The top's clock tree builder takes ``sg13g2_buf_8`` as its root buffer, so
  the ungated ``core_clk`` register tree holds no ``sg13g2_buf_16``. Idle power is
  8.989 mW against 62.126 mW at full load, 14.47% against the 15%
  limit that release 2.1 missed with 15.06%.
- The partition's route stage puts a diode beside each SRAM input whose net
  spans 100 um or more (137 in each partition). A stricter reading of the
  kit's antenna deck had found one SRAM data input in each partition at a
  ratio of 205.2 against 200, where the net joins its driver only through
  Metal5. The kit's rule and sign-off passed it. That reading is now an own
  check (``make check-antenna-strict``), and it finds 0 markers on R43's chip.

R41, ``make signoff`` of e5a10e9 (the tree setting alone), passed every check
too. R44 and R42, second clean builds of the two commits, equal R43 and R41 in
all 57 stage outputs and hand-off files; ``runs/release-2.1.1-base.sha256``
holds the new base. ``runs/release-2.1.1.rst`` is the record.

After the tag, ``main`` leaves ``scan_en`` free in the chip's shift mode, so
sign-off times it to every scan register and to the root gates' test enables
(commits 43f9e95 and 7fd00e6). The chip's timing group passed on R43's build
with it (E6, worst setup +0.134 ns). A rebuild of the chip with it (E7) gave a
full chip sign-off of 28 passing checks. ``record`` failed there against R43's
record, as a run with 2,500 more timed endpoints must. ``crossings`` failed until
the functional inputs were listed as a static crossing in shift, and passed
once they were. No release run has signed ``main`` off since the tag.

Release 2.1
-----------

Release 2.1 is tag ``v2.1``, commit 675ab68. Run R39, ``make signoff`` from a
clean clone of that commit, gave SIGNOFF PASS at both levels with ``--record``
(partition 28 passed, chip 29) and then with ``--release`` (29 and 30). Of the
ten own checks nine pass. **The idle power check fails**: idle draws 9.419 mW
against 62.545 mW at full load, 15.06% of it against the 15% limit (release
2.0: 14.26%), so ``make signoff`` ended "1 failed" and release 2.1 is not
signed off in full. The top's ungated ``core_clk`` register tree came out of the
tree builder with 33 ``sg13g2_buf_16`` where release 2.0's had 1, which costs
0.417 mW at idle. The row stands in ``signoff/pending``, and
``runs/release-2.1.rst`` gives the trace and what was tried. With the tree
builder's root buffer an ``sg13g2_buf_8`` (experiment E4, the chip rerun from
its clock tree stage on a copy of R39's build) idle fell to 14.47% of full
load, and the own clock tree check and every chip sign-off check but
``record`` passed there (the record is R39's). That
setting is on ``main`` after the tag, so ``main``'s chip flow differs from tag
``v2.1`` in that one line. Release 2.1.1 (above) carries it and passes the
check.

The change for test: the FIFO's and correlator's bank gates and the root
gates take ``scan_en`` as their test enable, so scan capture clocks each bank by
its own enable. The scan check now adds a capture cycle with each gate's
enable low and high, on the final netlists of both levels; it passes on R39's
and fails on release 2.0's. The benches gained the FIFO overflow case at every
entry, a relock count and an observed clearing-write cycle for the lock-lost
flag, and the sample clock's period as a plusarg (``runs/bench-rate.rst`` gives
the probe at 10 ns). The chip's ECO stage now buffers a long net from a weak
driver on a path short of setup. R40, a second clean build, equals R39 in all
57 stage outputs and hand-off files, and ``runs/release-2.1-base.sha256`` holds
the new base.

Release 2.0
-----------

Release 2.0 is a full rebuild with release 1.3's lock-lost flag in the RTL
(its two registers are now scan flops) and recovered power. Standard cells
draw 63.278 mW at full load and 9.020 mW at idle, against release 1.3's 88.031
and 10.736 mW (-28.1% and -16.0%; idle is 14.26% of full load). The trees of
both levels now use ``sg13g2_buf_8`` and ``sg13g2_buf_4`` below the root where the
tree builder had put ``sg13g2_buf_16`` everywhere, and clock gates stop the
partitions' FIFO storage entries, FIFO read register and correlator
accumulators whenever they hold. ``runs/power-recovery.rst`` breaks release
1.3's power down by unit and class and gives the reason for each change, and
``runs/release-2.0.rst`` is the release record. Run R36 (``make signoff`` from a
clean clone) gave SIGNOFF PASS with ``--record`` and then ``--release`` at both
levels; its first partition run failed ``crossings`` on a stale crossing entry,
mended in c1cd3ef, which is no input of the flow, and the sign-off was run
again on the same build. R37, a second clean build, equals R36 in every stage
output, and ``runs/release-2.0-base.sha256`` records the base for later
metal-only changes. The benches are the locked ones; one mutant in the new
gate enables and three weaknesses of the chip bench stand in
``signoff/pending`` with the test each needs.

Release 1.3
-----------

Release 1.3 adds ``ACQ_STATUS[4]``, a sticky lock-lost flag (write one to clear;
the interface note, section Tracker), to release 1.2's chip in metal only. The
RTL, model and bench change is a patch applied to a copy of the sources
(``eco/lock_lost/source.patch``); the layout change maps the changed logic onto
11 cells of one spare group (``eco/lock_lost/patch.txt``, derived in
``eco/lock_lost/README.rst``) and is applied by ``make eco`` to release 1.2's
final database once that equals its recorded SHA-256 figures. No cell was
added, removed, moved or resized, and every layer below Metal1 is equal to
release 1.2's (``runs/mask-changes-1.3.txt``); 13 layers from Metal1 to Metal5,
their fill included, changed. Run R32 (commit e2b6210, ``runs/release-1.3.rst``)
gave SIGNOFF PASS with ``--record`` at both levels (``acq_channel`` 28 passed on release 1.2's partition, ``acq_chip_eco`` 30 passed, ``frozen`` and ``equiv`` among them), then with ``--release`` (29 and 31 passed, ``record`` among them), and every own check passing on the changed netlists. Tag ``v1.3`` is commit 41dbb3c, the record of R32 on e2b6210's flow and patch. From a clean clone at tag ``v1.3``, ``make signoff-eco`` rebuilds tag ``v1.2`` in a
checkout of its own, makes the change and signs it off; the integration notes
say how to make such a change (section Metal-only changes). From release 2.0
the flag is in the RTL (its two registers are scan flops), and the sources on
``main`` are release 1.3's with the patch applied.

Release 1.2
-----------

Release 1.2 is tag ``v1.2`` (commit 13251bf; its flow is commit 5341960): both
levels carry spare cells for a later change in metal only, 12 groups in the
partition and 18 at the top, each of two reset flops, NAND2, NOR2, inverters,
a multiplexer, XOR, AND-OR, OR-AND, a buffer and a hold delay cell, about 1% of
each level's standard-cell area, with no register more than 500 um from a
group (``runs/spares.rst``). It changes no RTL, constraint or limit. `make
signoff`` from a clean clone (run R30, ``runs/release-1.2.rst`) gave SIGNOFF PASS
with ``--record`` at both levels (``acq_channel`` 28 passed, ``acq_chip`` 29) and
with ``--release`` (``acq_channel`` 29 passed, ``acq_chip`` 30, ``record`` among
them). Of the own checks, eight passed in R30 and three (insertion and skew,
flat timing, idle power) failed because they counted the spares' open outputs
as drivers without parasitics; with that mended in commit e2b6210 they pass on
the same build (R31), so R30's ``make signoff`` itself ended "3 failed".
A second build of the same flow (R31) is equal to R30 in every stage output
and hand-off file, and ``runs/release-1.2-base.sha256`` records the SHA-256 of
each level's final database and GDS, which identify its base layers.

Release 1.1.1
-------------

Release 1.1.1 is commit 554053f (tag ``v1.1.1``): release 1.1's design and flow
with hand-off views that repeat. The timing-model writer filled the self-timed
arcs of the top's forwarded clock outputs (``adc_clk_out``, ``host_clk``) with
values it never set; the top's Liberty views are now written without those
generated clocks, the partition hands off the views the top was signed off
with, and ``make handoff`` checks every view it writes (``runs/repeat.rst``).
``make signoff SIGNOFF_RECORD=0`` from a clean clone of it (run R29,
``runs/release-1.1.rst``) gave SIGNOFF PASS with ``--release`` against the
committed record at both levels (``acq_channel`` 29 passed, ``acq_chip`` 30
passed, ``record`` among them) and every own check passing, in 1 h 50 min at 8
threads; every stage output of both levels and every hand-off file is equal
to R26's (``runs/repeat-R29-R26.txt``), so R26's figures below stand for it.

Release 1.1
-----------

Release 1.1 is commit 59f2c67 (tag ``v1.1``). ``make signoff`` from a clean clone
of it (run R26, ``runs/release-1.1.rst``) built both levels from RTL to filled
GDS and the hand-off views, and gave:

- ``acq_channel``: SIGNOFF PASS with ``--record`` (28 passed) and with
  ``--release`` (29 passed, ``record`` among them);
- ``acq_chip``: SIGNOFF PASS with ``--record`` (29 passed) and then with ``--release``
  (30 passed, ``record`` among them: 20 of 20 figures within 2% of the record);
- the own checks: all pass (four-state reset, multiplexer switch with and
  without SDF, scan shift, insertion and skew, flat timing, idle power,
  outline, density); the run ended "0 failed" after 2 h 25 min at 8 threads.

Against release 1.0 it changes no RTL, constraint or limit; the flow now
removes clock buffers left without a load and stops any stage on a cell
output that drives nothing, repeats exactly at a fixed thread count (R26 and
R27, two clean builds, are equal in every stage output of both levels,
``runs/repeat.rst``), and estimates wire delay at the top's global route with
values fitted to the extraction, so that the capture hold cells put in at
route need no removal after it (29 cells, none taken out by the ECO stage,
``runs/capture-hold.rst``). What stays open is listed at the end of
``runs/release-1.1.rst``. Its top's Liberty hand-off views do not repeat in the
self-timed arcs of the forwarded clock outputs; release 1.1.1 mends that.

Release 1.0 (commit 055f9fb, tag ``v1.0``, run R23, ``runs/release-1.0.rst``)
stays at its tag, unchanged; it builds with the same tools and kit, and was
last built from it in R23 (R24 built db3886c, the same design and flow).
