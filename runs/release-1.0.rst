Release 1.0
===========

Release 1.0 is commit 055f9fb. Run R23 is ``make signoff`` from a clean clone
of it, with ``THREADS=8``, ``SIGNOFF_JOBS=12`` and an empty HOME, on a machine
of 15 cores and 47 GB. It built both levels from RTL to filled GDS and the
hand-off views (``make handoff``), ran ``signoff run --record`` and
``--release`` on both levels, and the project's own checks on the final
netlists and parasitics.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``acq_channel``, ``--record``
     - SIGNOFF PASS, 29 passed (lock, frozen, rebuilt, levels, faults and
       record not applicable)
   * - ``acq_channel``, ``--release``
     - SIGNOFF PASS, 29 passed, ``record`` among them
   * - ``acq_chip``, ``--record``
     - SIGNOFF PASS, 29 passed (lock, frozen, rebuilt, faults and record not
       applicable)
   * - ``acq_chip``, ``--release``, as the script ran it
     - SIGNOFF FAIL on ``record`` alone (29 passed): the script of this commit
       ran it beside the chip's record run, so it compared its figures with
       the previous record in ``runs/signoff.csv`` (R17: 66.6 mW, a die of
       12,803,800 um2, setup -0.067 ns) before the record run wrote R23's
   * - ``acq_chip``, ``--release``, run again in the same checkout after the
       record run (``--out build/signoff/acq_chip_release2``)
     - SIGNOFF PASS, 30 passed, ``record`` among them (20 of 20 figures within 2% of the record)

Commit c956e22, after the release, runs each level's release after its own
record run.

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
     - PASS in all four (``mux-switch.rst``)
   * - scan shift (``make check-scan-shift``)
     - PASS: the partition's chain 1,783; the chip's six chains 1,783 x 4,
       1,260 and 1,261, each pattern unchanged
   * - insertion and skew (``make check-clock-tree``)
     - PASS: insertion at slow 4.385 ns (core_clk), 4.244 ns (smp_clk,
       mode A), 5.596 ns (smp_clk, mode B) against 6.0; skew 0.281 and
       0.459 ns against 0.8; capture registers 0.088 ns against 0.5
   * - flat timing (``make check-flat-timing``)
     - PASS in every mode at slow and fast: worst setup +0.316 ns (mode_a,
       slow), worst hold +0.065 ns (fast)
   * - idle power (``make check-idle-power``)
     - PASS: idle 11.000 mW against 88.244 mW at full load, 12.47% (limit 15%), mode A (``idle-power.rst``)
   * - outline (``make check-outline``)
     - PASS: 1,383.48 x 691.74 um, 2.000:1, 52.1% of the core less the SRAMs and halos by the design's cells (52.0% +/- 1.5)
   * - density (``make check-density``)
     - PASS: 0 markers from the kit's density deck on the filled GDS; Metal1 to Metal5 at 45.03, 39.09, 45.92, 50.35 and 49.82% of the die, TopMetal1 and 2 at 49.20 and 48.38%, Activ 36.03%, GatPoly 19.84%

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - acq_channel
     - acq_chip
   * - setup slack, slow / fast (ns)
     - +0.292 / +2.499
     - +0.321 / +0.390
   * - hold slack, slow / fast (ns)
     - +0.305 / +0.065
     - +0.410 / +0.116
   * - outline or die (um)
     - 1,383.48 x 691.74
     - 3,520 x 3,520
   * - cells after synthesis; placed cells
     - 18,900; 20,438
     - 19,347 (top); 24,494 (top)
   * - standard-cell area (um2)
     - 291,721
     - 403,481 (top)
   * - static IR drop
     - 0.037%
     - 0.918%
   * - power, workload, typical (sign-off)
     - 18.18 mW
     - 107.17 mW (pads and the four partitions included)
   * - coverage, lines / branches
     - 100% / 99.2%
     - 98.9% / 98.3%
   * - mutants caught, control
     - 28 of 30 (93.3%), 100%
     - 29 of 30 (96.7%), 80%
   * - DRC, LVS, antennas
     - clean
     - clean (filled, with seal ring)

The chip's ECO stage found nothing to change on R23's route ("0 capture hold
cells out, 0 hold cells in", 373 s, most of it the router's pass over the
unchanged design).

Run time
--------

.. list-table::
   :header-rows: 1

   * - part
     - time at 8 threads
   * - partition, synthesis to timing views (route 810 s)
     - 18 min
   * - chip, synthesis to final database (route 920 s, ECO 373 s)
     - 28 min
   * - chip fill and ``make handoff``
     - 4 min
   * - partition ``--record``
     - 12 min
   * - chip ``--record`` and ``--release`` side by side, with the partition's
       ``--release``
     - 48 min
   * - own checks
     - 43 min
   * - ``make signoff`` in all
     - 2 h 23 min (19:03:53 to 21:26:31), ending "1 failed" for the chip's side-by-side release run

Hand-off files
--------------

``build/handoff/acq_chip`` and ``build/handoff/acq_channel``, from R23's final
databases: ``final.gds`` (filled, with seal ring, for the chip),
``final.v``, ``final_slow.spef``, ``final_typ.spef`` and ``final_fast.spef``,
the abstract ``LEVEL.lef``, Liberty views ``LEVEL_slow.lib``,
``LEVEL_typ.lib`` and ``LEVEL_fast.lib`` (each written in a session of its own
with mode A's constraints and that corner's parasitics), and constraints
``LEVEL_mode_a.sdc``, ``LEVEL_mode_b.sdc`` and ``LEVEL_shift.sdc`` with
clocks propagated. ``build/handoff/pinout.rst`` is written from the chip's
final database and copied to ``doc/pinout.rst``; in the clone it differed from
the committed copy only in its first line, which names the database it was
read from (now ``final.odb``, before ``floorplan.odb``).

What failed, went unchecked or stays open
-----------------------------------------

* The chip's release run as the script of 055f9fb ran it failed on
  ``record``, as above.
* The chip's flow does not repeat exactly at a fixed thread count: R20, R21
  and R23 were built from equal stage inputs (the top's floorplan databases
  are equal) and differ from the legalization after scan stitching on. The
  cause is not found. The margins move with it (mode B setup at slow: +0.332,
  -0.079 and +0.598 ns in R20, R21 and R23); the routed ECO stage measures
  each run's own route and closes such misses, and found none in R23.
* The capture hold estimate at global route read up to 1.3 ns from sign-off
  (R21); the ECO removes the excess after routing rather than the estimate
  being mended.
* The top's clock tree stage can leave a clock buffer with no load, and no
  check stops it. Its clean-up after the capture strips removed only cells
  named ``clkbuf_*``, so a buffer of the tree builder's net repair (named
  ``wire*``) stays when the strips take all its registers: a rebuild of
  db3886c (release 1.0's flow) left ``u_capture/wire2077``, a
  ``sg13g2_buf_16`` on ``clknet_3_5_1_smp_pmt_gclk``, driving nothing from
  ``cts_tree.odb`` to ``final.odb``, and the own checks ``clock_tree``,
  ``flat_timing`` and ``idle_power`` then failed on its output's missing
  parasitics. Whether it happens depends on the tree that the builder makes,
  so R23 passed. Mended in release 1.1 (``release-1.1.rst``).
* The dead-buffer item above, the non-repeating build and the estimate are
  addressed in release 1.1.
* In shift, ``host_clk``'s falling-edge toggle register heads scan chain 5
  and is listed under ``[[timing.offset]]``; without the listing the port
  skew in shift at slow was 1.295 ns against 1.2 (R20).
* The chip's power figure (107 mW) counts each partition at its own run's
  18.18 mW from the partition bench's search workload; power has no target.
* ``make lvs`` of the flow is not used; sign-off's LVS is.
