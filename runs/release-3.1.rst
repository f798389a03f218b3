Release 3.1: buffer claims and the edge table's reset
=====================================================

Release 3.1 mends two defects of release 3.0's top. Its partition is release
3.0's, and R60's partition build equals R59's in all 20 stage outputs.

Run R62, ``make signoff`` from a clean clone of a834c12, gave SIGNOFF PASS at
both levels with ``--record`` (partition 28 passed, chip 29) and with
``--release`` (29 and 30). R60, the first
run of the mended RTL, missed chip setup by 0.238 ns in the tracker, which
a834c12 mends in the clock tree stage. The stricter antenna reading, an own
check, finds 10 markers on R62's layout and is open.

Short lines
-----------

``acq_boundary`` took a line buffer as free when ``buf_busy_sync`` showed it
free. That is the core side's view, which shows a line start's hold only
after the event registers, a front end, a FIFO, the report join, the
bookkeeping registers and the synchronizer. With line starts closer than that
loop (NCO turns of 4 to 10.75 samples), one buffer went to two lines,
``acq_control`` queued more jobs than its four entries, a hold whose job had
been overwritten never cleared, and every later pair was dropped until a
``RESET[0]`` pulse.

We now claim each buffer on the sample side from the line start that takes
it until ``buf_busy_sync`` shows its hold, or for 255 gated cycles where the
hold is too short to sample or never comes. A claimed buffer is busy. The
core side takes a backward start only while at most one job waits, since a
pair queues three, and otherwise ends the pair as if dropped, so the queue
cannot overrun. With the claims in place the queue never holds more than one
job at a backward start, so that branch is a guard and no bench reaches it.

A probe bound to ``acq_boundary`` (``tests/probes/claim_latency.sv``, built
into the sign-off bench's Verilator build of 5e7beaf) measured the loop in
gated sample cycles:

.. list-table::
   :header-rows: 1

   * - run
     - claims
     - holds seen
     - longest
     - timed out
   * - workload, 10 ns
     - 44
     - 44
     - 16
     - 0
   * - workload, 12.5 ns
     - 44
     - 44
     - 15
     - 0
   * - control, 10 ns
     - 26
     - 26
     - 16
     - 0
   * - interrupts, 10 ns (``core_clk`` held for 900 ns)
     - 13
     - 12
     - 16
     - 0
   * - short_lines, 10 ns
     - 718
     - 718
     - 16
     - 0
   * - short_lines, 12.5 ns
     - 579
     - 579
     - 15
     - 0

In ``interrupts`` one claim ends neither way. That run pulls ``rst_n`` and
writes ``RESET`` during acquisition, and the probe counts a claim cleared by a
reset as neither. No run reached the time-out, so the 255-cycle end of a
claim is not exercised by any bench.

Edge table
----------

``sram_enable``, ``sram_addr``, ``sram_write`` and the data of the edge
table came from registers cleared by the asynchronous assertion of
``smp_rst_n``: ``pointer``, ``streaming``, ``count`` and the read-return
flags in ``acq_bnd_fetch``, ``gate_on`` and ``restart`` in ``acq_boundary``,
and ``tbl_we``, ``tbl_re``, ``tbl_addr`` and ``tbl_wdata`` in
``acq_ring_smp``. A reset in mid-cycle therefore moved ``A_MEN``, ``A_WEN``,
``A_ADDR`` and ``A_DIN`` at any time within the ``smp_clk`` cycle, inside
the macro's setup and hold windows.

The ring's four table registers now reset synchronously from a two-flop copy
of ``smp_rst_n``. The prefetch's stream, read return and queue have no reset,
since a restart sets them up, and ``gate_on`` and ``restart`` have none,
since they follow ``gate_en``, which is low in reset. The line buffers'
contents last one line, so they need no such change. The equivalence proof
with release 2.2 now compares the four table outputs once the reset has been
high at two edges (``tests/equiv/README.rst``), 51 of 51 properties in 12 s.

Tests before and after
----------------------

``make check-top-runs`` builds the chip bench with a monitor bound to the
table macro (``tb/acq_table_monitor.sv``) and runs ``short_lines`` at 10 and
12.5 ns and ``table_reset`` at 10 ns.

.. list-table::
   :header-rows: 1

   * - run
     - release 3.0's RTL (5793e6d)
     - mended RTL (5e7beaf)
   * - short_lines, 10 ns
     - FAIL: 0 host lines in six turns against 12, ``PAIRS_DROPPED`` 2606 to
       2612, ``PAIRS_DONE`` 2 to 2
     - PASS: 12 lines, 6 pairs checked word by word against the model,
       ``PAIRS_DROPPED`` 2607 to 2607, ``PAIRS_DONE`` 4 to 10
   * - short_lines, 12.5 ns
     - FAIL: 0 host lines, ``PAIRS_DROPPED`` 2084 to 2090
     - PASS: 12 lines, 6 pairs, ``PAIRS_DROPPED`` 2085 to 2085
   * - table_reset, 10 ns (64 trials)
     - FAIL: table inputs changed away from an ``A_CLK`` edge in 64 time
       steps, 2.6 to 7.2 ns after it; the table read back intact
     - PASS: 361,623 changes checked, 0 away from an edge; the table read
       back intact

.. code-block:: text

   table monitor [4781667.300 ns] A_ADDR, A_DIN changed 5.263 ns after the last rising edge of A_CLK
   BENCH FAIL [7952417.3 ns] after the short lines: 0 lines on the host link in six turns, expected 12 (6 whole pairs)
   BENCH FAIL [7952417.3 ns] after the short lines: PAIRS_DROPPED went from 2606 to 2612 in six turns

Runs
----

* R60, ``make signoff`` from a clean clone of 5e7beaf (8 threads): the
  partition gave SIGNOFF PASS with ``--record`` (28 passed) and equals R59's
  in all 20 stage outputs. The chip failed ``slack`` alone, 28 other checks
  passing (gatesim, crossings, equivalence, mutants, LVS and DRC among them):

  .. code-block:: text

     fail setup/mode_a/slow_1p08V_125C: -0.23763 ns (at least 0),
          u_ring/u_smp/cfg_ki_left[0]$_DFFE_PN0P_/Q to u_tracker/integ_high[31]$_DFF_PN0_/D;
          6 of 5706 endpoints miss, by 0.8701 ns in all

  The tracker's RTL is unchanged, but its synthesized integrator is slower:
  timed at zero wire load from ``cfg_ki_left``, its worst path takes 6.67 ns
  against R59's 5.85 ns. Synthesis repeats exactly for a given design (a
  build of afe876d, whose RTL differs from 5e7beaf in one comment, gave the
  same netlist), so the change comes from the edits elsewhere in the top.
  The clock tree stage had met its 0.1 ns repair margin on these paths, global
  route read +0.03 ns and the extracted layout -0.242 ns. The stage's setup
  margin is now 0.45 ns (a834c12), which covers that 0.34 ns. The run was
  stopped in the chip's ``--release`` step, and its own checks were not run.
* R61, a second build of afe876d, was stopped in the chip's route stage once
  R60's miss was known. Its synthesis served for the comparison above.

R62
---

R62 is ``make signoff`` from a clean clone of a834c12 with ``THREADS=8``,
``SIGNOFF_JOBS=8`` and an empty HOME. Its partition equals R59's and R60's
in all 20 stage outputs, and both levels gave SIGNOFF PASS with
``--record`` (partition 28 passed, chip 29). Both then gave SIGNOFF PASS with ``--release`` (partition 29 passed, chip 30). Tag ``v3.1`` is a834c12. The own checks ran
beside the chip's sign-off, split into separate runs to finish in time.

The clock tree stage's setup repair now works on 103 endpoints (88 in R60),
resizes 90 cells and adds 14 buffers, and the hold repair that follows adds
115 hold buffers (1 in R60). The integrator reads +0.46 ns at that stage,
+0.39 ns at global route and +0.104 ns extracted, where R60 read +0.03 and
-0.242 ns. The route ECO made no change.

.. list-table:: Sign-off slack (ns), R62 against R59 (release 3.0)
   :header-rows: 1

   * - level, mode
     - setup slow
     - setup fast
     - hold slow
     - hold fast
     - R59 setup slow
   * - chip, mode_a
     - +0.109
     - +0.458
     - +0.183
     - +0.096
     - +0.041
   * - chip, mode_b
     - +0.659
     - +0.458
     - +0.313
     - +0.096
     - +0.469
   * - chip, shift
     - +0.790
     - +2.005
     - +0.347
     - +0.070
     - +0.816
   * - partition, every mode
     - +0.244
     - +2.338
     - +0.319
     - +0.089
     - +0.244

The chip's worst mode A path at the slow corner runs from
``u_ring/u_smp/cfg_ki_left[0]`` to ``u_tracker/integ_high[31]``. Its worst
hold is ``scan_in[1]`` to ``u_channel1/scan_in`` in shift at the fast corner
(+0.070 ns, R59 +0.078 ns).

Other figures of R62:

* mutants: chip 28 of 30 (control 17 of 20, survivors 16, 19, 104, 105 and
  107), partition 28 of 30 (control 20 of 20);
* coverage: chip 99.4% of lines (1,538 of 1,548) and 99.0% of branches (613
  of 619), partition 100% and 99.3%;
* gatesim 12 of 12 at the chip and 10 of 10 at the partition;
* chip: 27,009 placed cells, 417,532 um2 of cells (416,307 in R59), 53.3%
  utilization, IR drop 0.679%, sign-off power 86.776 mW at the typical
  corner (86.410 mW in R59);
* clock slew 114.7 ps at the chip; port skew at the chip 0.340 ns in mode A
  (at most 0.5), 0.337 ns in mode B (at most 0.6) and 0.604 ns in shift (at
  most 1.2);
* chip timed endpoints 27,959 and excepted 7,690 (R59: 28,012 and 7,908).

Own checks on R62's build:

.. list-table::
   :header-rows: 1

   * - check
     - R62
     - R59 (release 3.0)
   * - SDF at slow and fast, four-state reset, tracker equivalence
     - pass (equivalence 51 of 51)
     - pass (50 of 50)
   * - chip bench ``short_lines`` and ``table_reset`` (``make check-top-runs``)
     - 6 of 6 runs pass, RTL and final netlist
     - -
   * - scan shift and capture
     - chains 1,783 x 4, 1,343 and 1,344; 12 clock gates, 752 registers
     - 1,783 x 4, 1,329 and 1,329
   * - insertion delay, slow
     - core_clk 4.878 ns, smp_clk 4.391 ns (mode A), 5.748 ns (mode B)
     - 4.946, 4.584 and 5.884 ns
   * - skew across partitions and top, slow
     - core_clk 0.577 ns, smp_clk 0.579 ns
     - 0.609 and 0.428 ns
   * - skew across the capture registers
     - 0.186 ns (slow), 0.072 ns (fast)
     - 0.200 and 0.085 ns
   * - flat timing, worst setup and hold
     - +0.104 ns (mode A, slow), hold +0.071 ns (shift, fast); ``smp_rst_n`` at the partitions 3.671 ns against 4.5
     - +0.036 ns, hold +0.077 ns; 3.834 ns
   * - idle against full load
     - 13.67% at 10 ns (9.376 against 68.611 mW), 12.52% at 12.5 ns (7.921 against 63.272 mW)
     - 13.70% and 12.53%
   * - partition outline and utilization
     - 1,383.48 x 691.74 um, 52.3% with the spares
     - the same
   * - stricter antenna reading
     - 10 markers, on one hold cell's input (``u_ring/hold2564``)
     - 0 markers
   * - mux switch, RTL and zero delay, at 12.5 and 10 ns
     - pass
     - pass
   * - mux switch with SDF, slow and fast, at 12.5 and 10 ns
     - pass; shortest phase at the output equal to the input's, 5.450 ns at 12.5 ns and 4.200 ns at 10 ns (slow). The four runs timed out at the check's 900 s twice while sign-off loaded the machine, and passed when run by ``scripts/check_mux_switch.sh`` with ``--timeout 2700``
     - pass (5.441 and 4.191 ns)
   * - benches at 80 MHz, RTL and final netlists
     - 55 of 55 runs pass at 12.5 ns
     - 55 of 55
   * - density after fill
     - 0 markers
     - 0 markers

The smp_clk skew across partitions and top grew from 0.428 to 0.579 ns
against 0.8, with the extra hold buffers of the clock tree stage. The
insertion delay of ``smp_clk`` in mode B, 5.748 ns, is still the nearest of
these figures to its limit (6.0 ns).

Open
----

* The stricter antenna reading finds 10 markers on the input of one hold
  cell (``u_ring/hold2564``) that the clock tree stage's repair added. The
  kit's reading in sign-off passes. It is listed in ``signoff/pending`` with
  the fix, which needs a new layout.
* The 255-cycle end of a buffer claim is reached by no bench, and the
  core side's queue room rule cannot be reached from the chip's ports while
  the claims work, so mutants there would survive.
* The mutants, gatesim and coverage of sign-off run the six design runs of
  the chip bench. ``short_lines`` and ``table_reset`` run only in ``make
  check-top-runs``, because the monitor reaches inside the chip.
* The monitor checks the table's pins in zero-delay simulation, where a
  change must fall in the time step of an ``A_CLK`` edge. It does not judge
  the pins' timing against the clock with delays; sign-off's timing does that.
* Earlier weaknesses stand: ``smp_clk`` insertion in mode B (5.748 ns against
  6.0), random starts of the RTL bench that leave the partition's sample
  front end unreset, and the ``acq_ctl_join`` assertion before a first reset.
* No limit misstates the requirements.
