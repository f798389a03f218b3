Release 1.1
===========

Release 1.1 is commit 59f2c67. Run R26 is ``make signoff`` from a clean clone
of it, with ``THREADS=8``, ``SIGNOFF_JOBS=12`` and an empty HOME, on a machine
of 15 cores and 47 GB, started at 03:36:52 on 2026-12-24. It built both levels
from RTL to filled GDS and the hand-off views (``make handoff``), ran
``signoff run --record`` and then ``--release`` on each level (the partition's
release beside the chip's record run), and the project's own checks on the
final netlists and parasitics. R27, a second clean clone of the same commit,
ran ``make handoff`` at ``THREADS=8`` side by side with R26's build, for the
repeat comparison.

Release 1.1 changes no RTL, constraint or limit. Against release 1.0 it
changes the flow in three places, each from a report:

* dead cells: buffers left without a load are removed after each step of the
  top's clock tree stage that moves clock loads, and every stage stops on a
  cell output that drives nothing (commit 3f32527; ``dead-cells.rst``;
  ``release-1.0.rst`` lists the weakness);
* repeatable builds: the scan stitching visits clock branches by net name, not
  by handle (commit 7b8a85c; ``repeat.rst``);
* the capture hold estimate: the top's route stage estimates wire delay with
  per-layer values fitted to the extraction (commit 59f2c67;
  ``capture-hold.rst``).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``acq_channel``, ``--record``
     - SIGNOFF PASS, 28 passed (lock, frozen, rebuilt, levels, faults and
       record not applicable; the clone has no lock to compare)
   * - ``acq_channel``, ``--release``
     - SIGNOFF PASS, 29 passed, ``record`` among them
   * - ``acq_chip``, ``--record``
     - SIGNOFF PASS, 29 passed (lock, frozen, rebuilt, faults and record not
       applicable)
   * - ``acq_chip``, ``--release``, after the record run
     - SIGNOFF PASS, 30 passed, ``record`` among them (20 of 20 figures
       within 2% of the record)
   * - ``make signoff``
     - "0 failed": every step of ``scripts/signoff_all.sh`` passed
       (``build/signoff_summary.txt``)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SDF at slow and fast (``scripts/write_sdf.tcl``)
     - written
   * - four-state reset (``make check-reset-x``)
     - PASS: ``host_data`` unknown in 0 of 27,417 samples; partition outputs
       unknown in 0 of 28,097
   * - multiplexer switch (``make check-mux-switch``), RTL, zero delay, SDF
       slow and fast
     - PASS in all four; with SDF the shortest phase at the output is
       5.472 ns against 5.462 ns at the input (adc_dclk low, slow), 5.701
       against 5.691 ns at fast
   * - scan shift (``make check-scan-shift``)
     - PASS: the partition's chain 1,783; the chip's six chains 1,783 x 4,
       1,260 and 1,261, each pattern unchanged
   * - insertion and skew (``make check-clock-tree``)
     - PASS: insertion at slow 4.421 ns (core_clk), 4.263 ns (smp_clk, mode
       A), 5.545 ns (smp_clk, mode B) against 6.0; skew 0.299 and 0.467 ns
       against 0.8; capture registers 0.075 ns against 0.5. No driver without
       parasitics (the check that failed on the dead buffer of a rebuild of
       release 1.0)
   * - flat timing (``make check-flat-timing``)
     - PASS in every mode at slow and fast: worst setup +0.276 ns (mode_a,
       slow), worst hold +0.065 ns (fast)
   * - idle power (``make check-idle-power``)
     - PASS: idle 10.700 mW against 87.981 mW at full load, 12.16% (limit
       15%), mode A; 0 unannotated top drivers
   * - outline (``make check-outline``)
     - PASS: 1,383.48 x 691.74 um, 52.1% of the core less the SRAMs and
       halos by the design's cells (52.0% +/- 1.5)
   * - density (``make check-density``)
     - PASS: 0 markers from the kit's density deck on the filled GDS; Metal1
       to Metal5 at 45.03, 39.06, 45.93, 50.31 and 49.83%, TopMetal1 and 2 at
       49.20 and 48.38%, Activ 36.03%, GatPoly 19.85%

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - acq_channel
     - acq_chip
   * - setup slack, slow / fast (ns)
     - +0.292 / +2.499
     - +0.281 / +0.393
   * - hold slack, slow / fast (ns)
     - +0.305 / +0.065
     - +0.209 / +0.116
   * - outline or die (um)
     - 1,383.48 x 691.74
     - 3,520 x 3,520
   * - cells after synthesis
     - 18,900
     - 19,347 (top)
   * - standard-cell area (um2)
     - 291,720
     - 401,723 (top; release 1.0: 403,481)
   * - static IR drop
     - 0.037%
     - 0.918% (VDD), 0.811% (VSS)
   * - clock slew, worst port skew
     - 42.6 ps; 0.329 ns (shift)
     - 109.3 ps; 0.520 ns (shift, limit 1.2)
   * - power, workload, typical (sign-off)
     - 18.18 mW
     - 106.87 mW (pads and the four partitions included)
   * - coverage, lines / branches
     - 100% / 99.2%
     - 98.9% / 98.3%
   * - mutants caught, control
     - 28 of 30 (93.3%), 100%
     - 29 of 30 (96.7%), 80%
   * - DRC, LVS, antennas
     - clean
     - clean (filled, with seal ring)

The partition's figures are equal to release 1.0's: its flow's outputs did
not change (the stitching's new order gives the same chain on its two
branches). The chip's capture timing: the route stage put in 29 capture hold
cells (R20: 90, R21: 149, R24 A, a rebuild of release 1.0's flow: 95), the routed ECO stage found nothing to change ("0 capture hold cells
out, 0 hold cells in"), and sign-off's worst mode A hold at slow is +0.209 ns
at ``u_capture/pos_data[10]`` (``capture-hold.rst``). The top's clock tree
stage removed 33 ``clkbuf_*`` cells and ``u_capture/wire2079`` left without
a load by the capture strips.

Repeat comparison
-----------------

``make compare-builds`` of R26 against R27 (``repeat-R26-R27.txt``): every
stage output of both levels is equal, 20 of 20 for the partition and 22 of 22
for the chip, from synthesis through every clock tree session, route, ECO and
final database to the netlists, the three SPEF files and both GDS files. The
SPEF files differ in their ``*DATE`` line only, and Yosys's netlists in their
``(* src = ... *)`` attributes, which hold the checkout's path; the chip's
GDS files differ in their bytes (the writer's time stamps) and are equal by
KLayout's layout diff; every database and the partition's GDS are equal byte
for byte. The comparison ran in 39 s.

One hand-off difference remains (``repeat-R26-R27-handoff.txt``): the top's
Liberty views (``acq_chip_slow.lib``, ``_typ``, ``_fast``). The timing-model
writer, run on 8 threads, wrote the arcs of the forwarded clock outputs
``adc_clk_out`` and ``host_clk``, each timed against itself, in another order
and with other values in 2 of 9 runs of the same session on the same
database; on one thread 14 of 14 runs wrote the same file there. Commit
71c7211, after this release's commit, writes the views on one thread, which
does not cure it: in R28 (below) the one-thread slow view holds -3.9e33 for
one of those arcs. The partition's views, the chip's LEF and every SDC are
equal.

Run time
--------

.. list-table::
   :header-rows: 1

   * - part
     - time at 8 threads
   * - partition, synthesis to timing views (route 649 s)
     - 16 min
   * - chip, synthesis to final database (route 680 s, ECO 297 s)
     - 22 min
   * - chip fill and ``make handoff``
     - 5 min (the builds ended at 04:19:04, 42 min in)
   * - partition ``--record``
     - 5 min
   * - chip ``--record``, with the partition's ``--release`` beside it
     - 33 min
   * - chip ``--release``
     - 33 min
   * - own checks
     - 32 min
   * - ``make signoff`` in all
     - 2 h 25 min (03:36:52 to 06:02:21; ``time``: 145 min 28 s)

R27's build and CI (``.ci/run`` on a clean clone of 71c7211, 11 min 43 s, 7 of
7 passed) ran beside R26 for part of it; the stage times above are R26's.
With the committed record, a rebuild of this commit can skip the record runs:
``make signoff SIGNOFF_RECORD=0`` (commit 3a884e2, after this release's
commit) runs each level's ``--release`` against ``runs/signoff.csv`` as
committed, which the repeat comparison above makes valid; R28 below ran it.

Rebuild against the committed record: R28
------------------------------------------

R28 is ``make signoff SIGNOFF_RECORD=0`` from a clean clone of commit 8b028ce
(this release's flow, with R26's record committed and the timing views
written on one thread), ``THREADS=8``, ``SIGNOFF_JOBS=12``, an empty HOME,
started at 05:45:58. It makes no record run: each level's ``--release`` run
compares with ``runs/signoff.csv`` as committed.

* builds to filled GDS and hand-off views: 41 min (to 06:27:01);
* ``acq_channel --release``: SIGNOFF PASS, 29 passed, ``record`` among them
  (5 min);
* ``acq_chip --release``: SIGNOFF PASS, 30 passed, ``record`` among them
  (32 min);
* own checks: all pass, with the same figures as R26 (flat timing +0.276 ns
  setup, idle power 12.16%, density 0 markers; 35 min);
* ``make signoff`` in all: 1 h 53 min, "0 failed"; ``runs/signoff.csv``
  unchanged in the clone.

``make compare-builds`` of R28 against R26 (``repeat-R28-R26.txt``): every
stage output of both levels equal; of the hand-off views only the top's three
Liberty views differ, as listed below.

Release 1.1.1: R29
------------------

Release 1.1.1 is commit 554053f (tag ``v1.1.1``): this release's design and
flow, with the hand-off views mended (``repeat.rst``): the top's Liberty
views are written without the generated clocks defined on its output ports,
the partition hands off the views the top was signed off with, and ``make
handoff`` checks every view with ``scripts/check_liberty_view.py``. R29 is
``make signoff SIGNOFF_RECORD=0`` from a clean clone of it, ``THREADS=8``,
``SIGNOFF_JOBS=12``, an empty HOME, started at 08:07:37 on 2026-12-24, with
CI (``.ci/run`` on a second clean clone of 554053f, empty HOME,
``CI_JOBS=4``: 8 of 8 passed in 17 min) beside it for its first 17 minutes:

* builds to filled GDS and hand-off views: 35 min (to 08:42:55);
  "LIBERTY VIEW CHECK PASS: 3 views" for each level, and "Timing view
  without the forwarded clock adc_clk_out" (and ``host_clk``) for each of the
  top's three corners;
* ``acq_channel --release``: SIGNOFF PASS, 29 passed, ``record`` among them;
* ``acq_chip --release``: SIGNOFF PASS, 30 passed, ``record`` among them;
* own checks: all pass with R26's figures (flat timing worst setup +0.276 ns
  at mode_a slow and hold +0.065 ns at fast, idle power 10.6995 against
  87.9814 mW, 12.16%; scan chains 1,783 x 4, 1,260 and 1,261);
* ``make signoff`` in all: 1 h 50 min (``time``: 110 min 5 s), "0 failed";
  ``runs/signoff.csv`` unchanged in the clone.

``compare_builds.py`` of R29 against R26's build, with R26's hand-off views
rewritten on its final databases by 554053f's ``scripts/handoff.tcl``
(``repeat-R29-R26.txt``, 44 s): all 20 stage outputs of the partition, all
22 of the chip and all 15 hand-off files equal, "COMPARE BUILDS PASS". The
top's Liberty views are now equal between builds.

Hand-off files
--------------

``build/handoff/acq_chip`` and ``build/handoff/acq_channel``, from R26's final
databases, as in release 1.0: ``final.gds`` (filled, with seal ring, for the
chip), ``final.v``, ``final_slow.spef``, ``final_typ.spef`` and
``final_fast.spef``, the abstract ``LEVEL.lef``, Liberty views per corner and
constraints per mode. ``build/handoff/pinout.rst`` is equal to the committed
``doc/pinout.rst``.

What failed, went unchecked or stays open
-----------------------------------------

* The top's Liberty views are not repeatable: the timing-model writer gives
  the self-timed arcs of the forwarded clock outputs ``adc_clk_out`` and
  ``host_clk`` values that differ from run to run, up to a meaningless
  -3.9e33 (R28); writing them on one thread (71c7211) did not cure it. Those
  arcs of this release's ``acq_chip_*.lib`` are not to be used; the rest of
  the views, and everything sign-off reads, repeat. After the release the
  cause was found (the writer fills, for a clock defined on an output port,
  the table of the transition that the clock's edge does not make from a
  value it never sets) and mended by commit 554053f, which writes the views
  without those clocks and checks every hand-off view (``repeat.rst``).
* The partition's hand-off Liberty views of this release are written from
  mode A's constraints, whose clock ports keep their driving cell, and differ
  by up to 23 ps an arc from the views the top was signed off with
  (``build/acq_channel/views``). Commit 554053f hands off the latter.
* The capture hold estimate now reads within -0.06 to +0.56 ns of the
  extraction near its target (``capture-hold.rst``), on the pessimistic side
  but for two registers; the remaining error sits in the capacitance of the
  capture data nets, which the fitted per-layer mean understates. The fitted
  values come from one build (R24 A) and are refitted by ``make layer-rc``
  when the flow's routing changes.
* In shift, ``host_clk``'s falling-edge toggle register heads scan chain 5 and
  stays listed under ``[[timing.offset]]``, as in release 1.0.
* ``make lvs`` of the flow is not used; sign-off's LVS is.
* A stricter reading of the kit's antenna deck, which credits no gate with
  its driver's diffusion, finds one SRAM data input in the partition at a
  cumulative ratio of 205.8 against 200 (``antenna-strict.rst``, run on R26
  after the release); the kit's rule passes it, and the net's driver is
  joined on the layer that carries the ratio. Not repaired.
