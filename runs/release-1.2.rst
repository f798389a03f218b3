Release 1.2
===========

Release 1.2 gives both levels spare cells, so that a later change of function
can be made in metal only. It changes no RTL, constraint or limit. Its flow is
commit 5341960; tag ``v1.2`` is commit 13251bf, the same flow with this
release's record (``signoff.csv``). Run R30 is ``make signoff`` from a clean
clone of 5341960, with ``THREADS=8``, ``SIGNOFF_JOBS=8`` and an empty HOME,
started at 15:17:56 on 2026-12-24 on a machine of 15 cores and 47 GB. R31 is
the same flow built in the development checkout (``make handoff``,
``THREADS=8``), for the repeat comparison.

The flow changes in one place: the global placement stage of each level adds
the spare groups after the scan chains are stitched, and legalizes them with
the design (``flow/common/spares.tcl``, ``spares.rst``). The checks follow: the
dead-output check passes a spare only by its name and ``dont_touch``, the
floorplan check judges every group and the distance to the registers, and
``make check-outline`` counts the spares.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``acq_channel``, ``--record``
     - SIGNOFF PASS, 28 passed (lock, frozen, rebuilt, levels, faults and
       record not applicable)
   * - ``acq_channel``, ``--release``
     - SIGNOFF PASS, 29 passed, ``record`` among them
   * - ``acq_chip``, ``--record``
     - SIGNOFF PASS, 29 passed (lock, frozen, rebuilt, faults and record not
       applicable)
   * - ``acq_chip``, ``--release``, after the record run
     - SIGNOFF PASS, 30 passed, ``record`` among them
   * - ``make signoff``
     - "3 failed": every sign-off run and 8 own checks passed; ``clock_tree``,
       ``flat_timing`` and ``idle_power`` failed on the spares, see below

Before R30, ``signoff run`` without ``--record`` on R31 passed every check of
both levels but ``record`` at the chip, which compared with release 1.1's
record: ``excepted_endpoints`` read 6,768 against 6,770 (within 0.02 of it
is the bar), and ``timed_endpoints`` 23,810 against 23,811. We did not trace
which endpoints these are. R30's record run records the new counts.

Own checks
----------

R30 ran the own checks of 5341960 on its final netlists. Three of them
failed, each with the same cause: they count every cell output that has no
parasitics as a fault, and a spare's outputs have no net, so they have none
(``check_clock_tree: FAIL acq_chip mode_a slow: 924 of 1026 unannotated
drivers have no parasitics: spare_00_ao/X ...``, and 672 partition drivers in
the idle power check). Commit e2b6210 passes an output that drives nothing,
and those three checks were run again with it on R31's build, which equals
R30's. They pass.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SDF at slow and fast (``scripts/write_sdf.tcl``), R30
     - written
   * - four-state reset (``make check-reset-x``), R30
     - PASS: ``host_data`` unknown in 0 of 27,417 samples; partition outputs
       unknown in 0 of 28,097
   * - multiplexer switch (``make check-mux-switch``), R30
     - PASS with RTL, zero delay and SDF at slow and fast: 17 switches, no
       sample lost or repeated, 6.250 ns minimum phase without delays; with
       SDF the shortest phase at the output is 5.471 ns against 5.451 ns at
       the input (``adc_dclk`` low, slow) and 5.701 against 5.691 ns (fast)
   * - scan shift (``make check-scan-shift``), R30
     - PASS: the partition's chain 1,783; the chip's six chains 1,783 x 4,
       1,260 and 1,261, each pattern unchanged. The spare flops are on no
       chain
   * - insertion and skew (``make check-clock-tree``), R31 with e2b6210
     - PASS: insertion at slow 4.419 ns (core_clk), 4.283 ns (smp_clk, mode
       A), 5.615 ns (smp_clk, mode B) against 6.0; skew 0.303 and 0.475 ns
       against 0.8; capture registers 0.062 ns against 0.5
   * - flat timing (``make check-flat-timing``), R31 with e2b6210
     - PASS in every mode at slow and fast: worst setup +0.240 ns (mode_a,
       slow), worst hold +0.067 ns (fast)
   * - idle power (``make check-idle-power``), R31 with e2b6210
     - PASS: idle 10.724 mW against 88.019 mW at full load, 12.18% (limit
       15%), mode A
   * - outline (``make check-outline``), R30
     - PASS: 1,383.48 x 691.74 um; 52.7% of the core less the SRAMs and halos
       with the spares, 52.1% without (52.0% +/- 1.5)
   * - density (``make check-density``), R30
     - PASS: 0 markers; Metal1 to Metal5 at 45.02, 39.10, 45.91, 50.34 and
       49.81%, TopMetal1 and 2 at 49.22 and 48.38%, Activ 36.04%, GatPoly
       19.82%

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (R26)
     - release 1.2 (R30)
   * - partition setup slack, slow / fast (ns)
     - +0.292 / +2.499
     - +0.307 / +2.492
   * - partition hold slack, slow / fast (ns)
     - +0.305 / +0.065
     - +0.305 / +0.067
   * - partition standard-cell area (um2)
     - 291,721
     - 294,519 (2,700 of spares)
   * - partition power, workload, typical (mW)
     - 18.175
     - 18.179
   * - chip setup slack, mode A slow / mode B slow / fast (ns)
     - +0.281 / +0.583 / +0.393
     - +0.242 / +0.647 / +0.397
   * - chip hold slack, mode A slow / fast (ns)
     - +0.209 / +0.116
     - +0.101 / +0.108
   * - top standard-cell area (um2)
     - 401,723
     - 405,346 (4,050 of spares)
   * - chip power, workload, typical (mW)
     - 106.87
     - 106.97
   * - idle against full load (own, mode A)
     - 10.700 against 87.981 mW (12.16%)
     - 10.724 against 88.019 mW (12.18%)
   * - chip static IR drop, VDD
     - 0.918%
     - 0.918%

The spares add 0.92% to the partition's standard-cell area and 1.01% to the
top's. Placed after global placement, they push the cells they land on aside
by a few sites, and every later stage starts from that placement, so the
figures move by the noise of a rebuild of a changed placement:

* Power rises by 0.004 mW in the partition and 0.10 mW at the chip. The spares
  take no clock and switch nothing, and leakage rises by 0.03 uW at each
  level. At the chip the rise is switching power (15.973 to 16.063 mW), of
  which 0.064 mW is in the pads, so it comes from the changed routes and
  repair, not from the spares.
* Setup moves by under 0.07 ns at every level and corner.
* The chip's worst mode A hold at slow falls from +0.209 to +0.101 ns. It is
  still a capture register behind a data pad (``u_capture/pos_data[3]``
  from ``adc_data[51]``, where R26's was ``pos_data[10]``), and that register
  stands where it stood in R26. The capture hold cells at route are put in by
  the estimate whose error against the extraction is -0.06 to +0.56 ns
  (``capture-hold.rst``), so their delay moves with the routes of the north
  strip, which holds two spare groups. We did not trace the 0.108 ns further.

Repeat comparison
-----------------

``make compare-builds`` of R31 against R30 (``repeat-R30-R31.txt``, 43 s):
all 20 stage outputs of the partition, all 22 of the chip and all 15
hand-off files equal, "COMPARE BUILDS PASS".

Base layers
-----------

``release-1.2-base.sha256`` holds the SHA-256 of each level's final database
and GDS from R30 (``scripts/base_digest.py``, with the GDS's library and
structure time stamps set to zero), the identity of the base layers that
release 1.3 keeps. R31 gives the same four figures. With R26's chip database
in place of R30's the check fails: ``DIFFERS acq_chip/final.odb``,
``BASE DIGEST FAIL: 4 files``.

Run time
--------

.. list-table::
   :header-rows: 1

   * - part
     - time at 8 threads
   * - both levels to filled GDS and hand-off views (R31's build and CI
       runs beside it)
     - 47 min (to 16:05)
   * - partition ``--record``
     - 5 min
   * - chip ``--record``, with the partition's ``--release`` beside it
     - 33 min
   * - chip ``--release``
     - 34 min
   * - own checks
     - 45 min
   * - ``make signoff`` in all
     - 2 h 44 min (15:17:56 to 18:02:00)

What failed, went unchecked or stays open
-----------------------------------------

* The spare flops are off the scan chains, so logic that a later change puts
  on them is not covered by scan.
* The top's farthest register is 497.7 um from a group against the stated
  500 um. The greedy cover stops as soon as the distance is met, so a later
  placement change can need a nineteenth group.
* The items that release 1.1 left open stay open: the capture hold estimate's
  error, ``host_clk``'s falling-edge toggle register under
  ``[[timing.offset]]`` in shift, the flow's ``make lvs`` (sign-off's LVS is
  used), and the stricter antenna reading at one SRAM data input in the
  partition (205.8 against 200, ``antenna-strict.rst``, not rerun on this
  release).
