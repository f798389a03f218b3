Release 2.1.1
=============

Release 2.1 (tag ``v2.1``, run R39) passed sign-off at both levels but failed
one own check: idle power was 15.06% of full load against 15%. Release 2.1.1
mends that with one clock tree setting. It also puts a diode beside each SRAM
input on a long net, after a stricter reading of the kit's antenna deck found
one SRAM data input over the limit in each partition. The RTL, benches and
constraints are release 2.1's.

Tag ``v2.1.1`` is commit ff7a286. Run R43 is ``make signoff`` from a clean
clone of that commit with ``THREADS=8``, ``SIGNOFF_JOBS=8`` and an empty HOME,
started at 09:34 on 2026-12-25 on a machine of 15 cores and 47 GB. R44 is a
second clean clone of the same commit built by ``make handoff``. Both levels
gave SIGNOFF PASS with ``--record`` and ``--release``, and all 11 own
checks passed, the stricter antenna reading among them.

R41 is ``make signoff`` from a clean clone of e5a10e9, the commit with the
tree setting alone, and R42 a second clean build of it. R41 passed too, every
own check included, so release 2.1's design with the tree setting alone is
signed off as well.

Changes
-------

* e5a10e9, the chip's clock tree stage (``flow/acq_chip/cts.tcl``): the tree
  builder's root buffer is ``sg13g2_buf_8`` in place of ``sg13g2_buf_16``.
  R39's top tree for the ungated ``core_clk`` registers had 33
  ``sg13g2_buf_16``, which cost 0.417 mW at idle (``release-2.1.rst``, section
  Power). Experiment E4 found this setting on a copy of R39's build.
* ff7a286, the partition's route stage (``flow/acq_channel/route.tcl``, SRAM
  INPUT DIODES): an ``sg13g2_antennanp`` beside each SRAM input whose net's
  pins span 100 um or more, placed ahead of global routing; 137 in each
  partition (``antenna-strict.rst``, section E5).
* ff7a286, own checks: ``make check-antenna-strict`` (``scripts/antenna.mk``,
  ``scripts/lyrdb_markers.py``), run by ``make signoff`` beside the other own
  checks.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - R41 (e5a10e9)
     - R43 (ff7a286, tag ``v2.1.1``)
   * - ``acq_channel``, ``--record``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - ``acq_chip``, ``--record``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - ``acq_channel``, ``--release``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - ``acq_chip``, ``--release``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - own checks
     - 10 of 10 steps pass (SDF at two corners, four-state reset,
       multiplexer switch, scan shift and capture, insertion and skew, flat
       timing, idle power, outline, density): "0 failed"
     - 11 of 11 steps pass, the ten of R41 and the stricter antenna reading
       (0 markers): "0 failed"
   * - time
     - 2 h 54 min, beside R43's build
     - 2 h 47 min, beside R41's sign-off and R44's build

In every ``--record`` run ``lock``, ``frozen``, ``rebuilt``, ``faults`` and
``record`` were not applicable, and at the partition ``levels`` too. In every
``--release`` run ``record`` passed. R41's ``--record`` runs wrote its record
to its clone's ``runs/signoff.csv``. R43's record is the committed one.

Repeat and base
---------------

R42, a second clean clone of e5a10e9, equals R41 in all 57 stage outputs and
hand-off files (``repeat-R41-R42.txt``). R41's chip equals E4's build in all 22
stage outputs. E4 was R39's build rerun from the tree stage with the same
setting, so R41's figures for the chip are E4's. R41's partition equals
R39's in all 20 outputs, as its inputs are unchanged.

R44, a second clean clone of ff7a286 built by ``make handoff`` in 43 min,
equals R43 in all 57 (``repeat-R43-R44.txt``).
``release-2.1.1-base.sha256`` holds the SHA-256 of each level's final database
and GDS from R43, and R44 gives the same four.

Files after the tag
-------------------

Tag ``v2.1.1`` is the commit that R43 cloned. The record's commit after it
(e29d90d) changes no input of the flow or of the checks: ``runs/signoff.csv`` (the record that
R43's ``--record`` runs wrote, which its ``--release`` runs then read in R43's
checkout), the run records, pictures and power tables in ``runs/``, the
README, the integration notes' sign-off state, design review item G-2's run
names, and ``signoff/pending``, which loses its idle power row. Sign-off reads
the pending list only to tell an open item from a failure, and no check
failed in R43. The commit after the record changes the chip's shift
constraints (E6 and E7, below), so it is no longer release 2.1.1.

Power
-----

``make check-idle-power POWER_BREAKDOWN=1``, with the windows of release 2.0
and 2.1 (idle 1,180,017 to 1,330,015 ns, full load 5,061,717 to 5,311,717 ns).

.. list-table:: Standard-cell power, mW
   :header-rows: 1

   * - window
     - release 2.0 (R36)
     - release 2.1 (R39)
     - R41
     - release 2.1.1 (R43)
     - limit
   * - full load
     - 63.278
     - 62.545
     - 62.096
     - 62.126
     - at most 79.2
   * - idle
     - 9.020
     - 9.419
     - 8.983
     - 8.989
     - at most 9.66
   * - idle against full load
     - 14.26%
     - 15.06%
     - 14.47%
     - 14.47%
     - at most 15%

The top's clock buffers (``u_clocks``) draw 2.363 mW at idle in R43, against
2.716 mW in R39 and 2.299 mW in release 2.0, with 711 cells (710 in R39).
Every other unit moves by less than 0.02 mW at idle, except the pads, which
the standard-cell figure leaves out. The tree stage's database
(``cts_tree.odb``) of the top holds 326 ``sg13g2_buf_8`` and 344
``sg13g2_buf_4`` in R43 and no ``sg13g2_buf_16``, where R39's held 92
``sg13g2_buf_16``, 234 ``sg13g2_buf_8`` and 344 ``sg13g2_buf_4``. At full
load the same buffers draw 6.190 mW against 6.558, and full load falls by
0.419 mW. The partitions' diodes change no power figure by more than 0.03 mW.
The rows are in ``runs/power/R43-idle.tsv`` and ``runs/power/R43-workload.tsv``.
Sign-off's own ``power`` figure, with its default activity, is 80.56 mW at the
chip (80.98 in R39) and 12.46 mW at the partition.

Timing, area and clocks
-----------------------

Sign-off's figures, with the own checks' insertion, skew and flat timing.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (R39)
     - R41
     - release 2.1.1 (R43)
   * - partition setup, slow (ns)
     - +0.280 (recovery, FIFO reset synchronizer)
     - +0.280
     - +0.257 (the same endpoint)
   * - partition hold, fast (ns)
     - +0.072
     - +0.072
     - +0.077 (an SRAM data input)
   * - chip setup: mode A slow / mode B slow / fast (ns)
     - +0.365 / +0.590 / +0.395
     - +0.238 / +0.585 / +0.399
     - +0.271 / +0.596 / +0.402
   * - chip hold: fast / slow (ns)
     - +0.104 / +0.216
     - +0.103 / +0.189
     - +0.103 / +0.298
   * - flat timing: worst setup, slow / fast; hold, fast (ns)
     - +0.358 / +0.397; +0.070
     - +0.232 / +0.402; +0.070
     - +0.265 / +0.405; +0.074
   * - insertion, slow: ``core_clk`` / ``smp_clk`` mode A / mode B (ns)
     - 4.635 / 4.513 / 5.883
     - 4.641 / 4.382 / 5.699
     - 4.646 / 4.328 / 5.640
   * - skew, slow: chip ``core_clk`` / ``smp_clk``; capture registers (ns)
     - 0.379 / 0.559; 0.175
     - 0.432 / 0.395; 0.105
     - 0.432 / 0.418; 0.091
   * - skew inside each partition, slow: ``core_clk`` / ``smp_clk`` (ns)
     - 0.250 / 0.116
     - 0.250 / 0.116
     - 0.246 / 0.118
   * - placed cells: partition / chip
     - 19,747 / 24,739
     - 19,747 / 24,727
     - 19,881 / 24,723
   * - cell area: partition / chip (um2)
     - 284,073 / 391,972
     - 284,073 / 389,808
     - 284,781 / 389,793
   * - timed / excepted endpoints, chip
     - 23,829 / 6,762
     - 23,834 / 6,772
     - 23,833 / 6,770
   * - timed / excepted endpoints, partition
     - 18,479 / 242
     - 18,479 / 242
     - 18,479 / 242
   * - sign-off power, default activity: partition / chip (mW)
     - 12.46 / 80.98
     - 12.46 / 80.51
     - 12.46 / 80.56
   * - chip IR drop (VDD)
     - 0.637%
     - 0.635%
     - 0.636%

The chip's mode A setup fell from R39's +0.365 to +0.238 ns in R41 on the same
path, the frequency update from ``u_ring/u_smp/cfg_freq_load`` to
``u_tracker/nco_freq``, with the new tree's clock arrivals; R43 has +0.271 ns
there. Slow hold at the chip rose to +0.298 ns in R43 (a capture register,
``u_capture/pos_data[5]`` from ``adc_data[53]``).

In the partition, the diodes add 134 placed cells and 708 um2 of cell area
(137 diodes, and three cells fewer elsewhere), 2,118 um of wire and 477 vias.
The worst setup endpoint is the same recovery check as in R39, 0.023 ns
closer, and the worst hold is 0.005 ns better. The endpoint counts are
unchanged.

Endpoint counts at the chip. R41's 5 more timed and 10 more excepted endpoints
than R39's are all in shift, and all are the router's antenna diodes
(``ANTENNA_*``), whose pins shift times: 14 in R39, 19 in R41 and 18 in R43.
The exceptions of ``constraints/acq_chip/scan.sdc`` on the functional inputs
(``set_max_delay`` and ``set_false_path -hold``) cover 274 endpoints each in
R39, 279 in R41 and 278 in R43, and the other exceptions cover the same counts
in all three. So the 5 new diode pins lie on nets from those inputs and count
once as timed and twice as excepted. This traces the 6,772 against 6,762 that
release 2.1's record left open for E4. R43 has one diode fewer there (23,833
and 6,770). The functional modes' counts are equal in all three.

Spares and outline. Both levels' placements up to the tree stage are release
2.1's (the stage outputs to ``place`` are equal to R39's), so the spare
groups are unchanged: partition 12 groups, 1.02%, farthest register 197.8 um;
top 18 groups, 1.25%, 496.3 um. The partition's outline check passes on R43 with R39's figures
(1,383.48 x 691.74 um, 2:1, 51.3% with the spares and 50.7% without); it
counts the design's cells and the spares, not the flow's diodes.

Antennas
--------

Sign-off's antenna check passes at both levels in R41 and R43, and the
router reports 0 violations. The partition's route stage placed its 137 SRAM
input diodes, and the top's the 499 diodes at partition pins, as before.

``make check-antenna-strict`` ran on R43's unfilled chip GDS from 11:36 to
11:57 beside the other own checks and found 0 markers. On R39's GDS the same
reading gives ten markers, all on the SRAM data input ``A_DIN[27]`` of
``u_lines/g_buffer[2].u_sram/u_macro`` in the partition (ratio 205.2), and on
R39's partition GDS alone the check fails with those ten
(``antenna-strict.rst``). R41, which lacks the diodes, was not read with it.

After the tag: ``scan_en`` timed in the top's shift mode (E6, E7)
------------------------------------------------------------------

The top's shift mode held ``scan_en`` at 1 by case analysis, so sign-off
timed no path from it, although the specification's port budgets give
``scan_en`` 40% of the scan period in shift. The flow timed it, and its own
constraints said that its setup was judged in shift. Commit 43f9e95, after this
record, drops the case analysis from ``constraints/acq_chip/clocks_shift.sdc``,
as the partition's shift mode already does. Shift then times the capture
cycle too: ``scan_en`` from its pad to every scan register and to the 12 root
gates' test enables, against ``scan_clk``, with ``scan.sdc``'s budget (16 ns
on each side). Only comments change in ``flow.sdc`` and ``scan.sdc``.

E6 ran sign-off's timing group alone (``signoff run signoff/acq_chip.toml
--only timing``, 6 jobs, 148 s) with these constraints on R43's build, in a
checkout of its own with a hard-linked copy of R43's build folder: SIGNOFF
PARTIAL with all 8 checks that ran passing (parasitics, slack, electrical,
corners, clocks, constrained, sdc, exceptions).

.. list-table:: E6, shift mode of the chip
   :header-rows: 1

   * - figure
     - R43 (``scan_en`` held at 1)
     - E6 (``scan_en`` free)
   * - timed endpoints, chip, all modes
     - 23,833
     - 26,372
   * - worst setup in shift, slow / fast (ns)
     - +5.521 / +3.854
     - +0.134 / +1.669 (``scan_en`` to ``u_host/direct``, a falling-edge
       register, half a scan period)
   * - worst hold in shift, slow / fast (ns)
     - +0.374 / +0.103
     - +0.374 / +0.103 (not on ``scan_en``)
   * - root gates' test enables (``SCE``): setup / hold, slow (ns)
     - not timed
     - at least +13.869 / +5.104
   * - the same, fast (ns)
     - not timed
     - at least +19.229 / +1.965

The own flat timing check on R43's netlists with the same change (shift mode
only) gave setup +0.133 and hold +0.293 ns at the slow corner and +1.667 and
+0.074 ns at the fast one. The flow's hold buffers on ``scan_en`` (the flow
has always timed it) hold the hold side. The worst setup, +0.134 ns, is a
half-period path from ``scan_en`` to the host link's falling-edge register.

The new constraints are inputs of every chip stage (the stage digests cover
every SDC of the level), so the next build reruns the chip. ``flow.sdc``
changes only in comments, but the tree stage's shift repair reads
``shift.sdc``, so the chip's build changes too, and E6, on R43's build, is not
the build of the new commit.

E7 is that build: a clean clone of 43f9e95 with a copy of R43's build folder,
``make handoff`` at 8 threads (23 min; the partition's stages kept their
inputs). Against R43 (``make compare-builds``) the partition's 20 outputs are
equal, and the chip differs from the tree stage's shift repair on: at the slow
corner it found 1,587 hold misses, most on ``scan_en``'s paths, where R43's
found 55, and mended them with 106 buffers against 101; at the fast corner it
inserted 2,271 hold buffers against 2,268, starting from a miss of 0.203 ns at
``u_channel2/scan_en``.

A full chip sign-off of E7 (``signoff run signoff/acq_chip.toml``, without
``--record``; the partition's report copied from R43, whose partition is
equal) ran
on the build with the configuration of 43f9e95: 28 checks passed, timing,
electrical, IR, routing, antenna, DRC, LVS, gatesim, bench, mutants (29 of 30,
control 80%) and coverage among them, and two failed. ``record`` failed as
expected for a run compared with R43's record: 26,374 timed endpoints against
23,833, 6,774 excepted against 6,770, and 28 exceptions against 29, the case
analysis on ``scan_en`` being gone. ``crossings`` failed as below. Worst setup
is +0.094 ns in shift at the slow corner, on the half-period path from
``scan_en`` to ``u_host/direct``; mode A setup is +0.283 ns (slow) and
+0.401 ns (fast), mode B +0.589 ns; worst hold +0.103 ns (fast). E7 is no
release run, and its own checks were not run.

The crossings check then failed in shift: with ``scan_en`` free, sign-off's
structural search takes it as 0 and finds the functional inputs
(``adc_data``, ``ring_frame``, ``ring_in``, ``rst_n``) reaching registers on
``scan_clk``, 2,775 crossings with no entry. The tester holds them through a
capture cycle, so ``signoff/acq_chip.timing.toml`` now lists them as a static
crossing in shift, with that reason, and sign-off lists such an entry as not
verified. ``--only crossings`` on E7 with that entry passed (13 of 13 items).

What failed, went unchecked or stays open
-----------------------------------------

* Nothing failed in R41 or R43.
* In release 2.1.1 the top's root gates' test enable paths are not timed by
  sign-off, since the top's shift mode holds ``scan_en`` at 1 (as in release
  2.1). The commits after the record leave it free (E6 and E7, below); no
  release run has signed that off yet, and the functional inputs' static
  crossing in shift is listed, not verified.
* No fault simulation is run.
* Chip mutant 16 cannot be caught by any chip bench, and its row stays in
  ``signoff/pending`` with the reason.
* The chip's workload fails at a 10 ns sample clock (``bench-rate.rst``),
  left for the next job.
* The skew changes were not traced to single branches. Release 2.0's four
  shift-mode excepted endpoints and one more that were not traced stay so.
* The clearing-write case of the lock-lost bench rests on the specification's
  rule that a read and a write arriving at the same point of a frame act in
  the same sample cycle. The partition bench checks the order of held words
  only through the line reports and the pixel values.
* R26's antenna conclusion is withdrawn (``antenna-strict.rst``), and R26's
  net was not read from a database.
* Release 1.1's other open items stand: the capture hold estimate error, the
  ``host_clk`` toggle register under ``[[timing.offset]]`` in shift, and the
  flow's ``make lvs``, which is not used.
