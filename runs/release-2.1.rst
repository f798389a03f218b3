Release 2.1
===========

Release 2.1 gives the clock gates ``scan_en`` as their test enable, so that
scan capture clocks each gated bank by its own enable, and strengthens the
benches where release 2.0 had to leave them while they were locked. Run R39 is
``make signoff`` from a clean clone of commit 675ab68 with ``THREADS=8``,
``SIGNOFF_JOBS=8`` and an empty HOME, started at 03:48 on 2026-12-25 on a
machine of 15 cores and 47 GB, beside R40. R40 is a second clean clone of the
same commit built by ``make handoff``. Tag ``v2.1`` is commit 675ab68, the
commit that R39 built and ran sign-off on. Both levels gave SIGNOFF PASS with
``--record`` and ``--release``, but the own idle power check fails: idle is
15.06% of full load against 15% (section Power), so release 2.1 is not signed
off in full.

Changes
-------

* Design: the FIFO's storage entries, its read register and the correlator's
  accumulators (the bank gates), and the 12 root gates in ``acq_clocks``, take
  ``scan_en`` as their test enable in place of ``test_mode``. The sample clock
  multiplexer's two source gates keep a test enable of 0. The specification's
  section Scan gives the reason for each. No other logic changed.
* The wrapper's first line names a latch-based clock gate (design review G-3).
* An assertion in ``acq_ctl_join`` requires the four partitions' reports to
  come in one cycle. Synthesis removes it, and R39's synthesized chip database
  equals R38's, whose RTL lacked it.
* The chip's ECO stage buffers a long net from a weak driver on a path short
  of setup (below).
* The benches, the scan check and the specification, as below.

Benches
-------

.. list-table::
   :header-rows: 1

   * - case
     - what it checks
     - seen to fail on
   * - partition ``+test=fifo_full`` (new run)
     - ``core_clk`` stops while ``smp_clk`` writes nine words, with both
       pointers at each of the 8 entries in turn. The ninth word is refused
       and reported nowhere, the oldest held word is read first and correct,
       and reading resumes in order (specification, section Pixel FIFO)
     - mutant 97 (``u_fifo.full`` stuck at 0 in entry 5's enable) and a copy
       of the RTL with ``!full`` dropped from every entry's enable
   * - chip ``+test=lock_lost``, relock
     - a read placed exactly 4,095 samples after the fall of
       ``ACQ_STATUS[2]`` must still see the lock down, and the rise is found
       to one sample from reads that bracket it
     - an RTL copy with the tracker's lock count at 4,095
   * - chip ``+test=lock_lost``, clearing write
     - the sample cycle in which the clearing write acts is found from
       ``ACQ_STATUS`` reads before and after each trial, and the loss of lock
       is placed in that cycle, by the specification's rule that a read and a
       write arriving at the same point of a frame act in the same sample
       cycle
     - an RTL copy in which the clearing write wins over a fall in the same
       cycle
   * - chip, every run
     - the core side ends idle with its gates closed and an empty queue; the
       join's assertion holds in every cycle
     - the assertion fails on an RTL copy that delays partition 3's drop
       report by one cycle (``+test=control``); the end check fails on a copy
       whose drop join never fires

Both benches take the sample clock's period as a plusarg (``+adc_period_ns``,
``+smp_period_ns``, 12.5 ns by default), and every wait and count in that
clock follows it. The power windows that the own idle power check uses are
unchanged at the default. ``runs/bench-rate.rst`` gives the probe at 10.0 ns:
every run passes but the chip's workload, which drops pairs because the search
(11,542 core cycles) outlasts a line at that rate.

The join's partial state cannot be reached from the chip's ports, since the
four partitions share every input that decides a report (specification, Top
units and internal signals; design review J-1). Release 2.0's draw left chip
mutant 16 a survivor. R39's draw proved it equivalent and drew mutant 33 in
its place. The row stays in ``signoff/pending`` with that reason.

Scan capture
------------

The scan check (``scripts/check_scan_shift.sh``) now follows its shift tests
with a capture case. ``scripts/scan_capture_targets.py`` finds every
``sg13g2_slgcp_1`` of the top module in the netlists and traces its gated
clock through buffers, inverters and partition ports to the registers behind
it. From random chain contents the bench shifts until a gate's enable shows
the wanted value while at least 4 of its registers have D unlike Q, drops
``scan_en`` while the clock is high, takes one capture edge and compares. With
the enable low every register must keep its shifted value, and with it high
every register must load D. The partition's 10 bank gates are checked on all
600 registers behind them, and the top's 12 root gates on 64 registers each.
The multiplexer's two gates have no register behind them in test mode.

On R39's final netlists every gate behaved as specified. In the partition the
10 bank gates held their registers with the enable low (4 to 98 registers with
D unlike Q held) and loaded them with it high (4 to 79 loaded), with the test
enable at 0 in capture. At the top the 12 root gates did the same on 64
registers each (48 behind the photomultiplier capture gate). Release 2.0's
partition netlist (R36), whose bank gates take ``test_mode``, fails the same
check, since every gate loads with its enable low::

    scan_shift: FAIL at 406430.0 ns: u_fifo/g_entry[3].u_gate/u_cell: enable 0, test enable 1 in capture,
      22 of 44 registers not held, first register 337
    scan_shift: FAIL (10 failed checks)

The partition's shift mode now times ``scan_en`` to the 10 bank gates' test
enable pins (the 10 new endpoints below), with setup slack above 11 ns at the
slow corner. At the top, the shift mode holds ``scan_en`` at 1, so the root
gates' test enable paths are timed only in the flow (specification, section
Scan).

Timing: the chip's ECO
----------------------

R38 (make handoff of commit a5bba51, the design change alone) failed the
chip's ``slack`` check at the slow corner in mode A::

    fail setup/mode_a/slow_1p08V_125C: -0.060949 ns (at least 0),
      u_ring/u_smp/cfg_freq_load$_DFF_PN0_/Q to u_tracker/nco_freq[11]$_DFF_PN0_/D

The path's last stage, ``u_tracker/_14006_`` (``sg13g2_o21ai_1``), drove
86.2 fF over 381 um to the register, with a 1.307 ns slew and 1.075 ns of
delay. The scan enable's new connections at the root gates had changed the
chip's placement, and release 2.0 had no such net. The ECO stage corrected only hold
and the capture hold cells, so commit 675ab68 adds a step: an endpoint below
0.05 ns of setup at the slow corner in any mode, whose path holds a net over
150 um from a cell weaker than ``sg13g2_buf_4``, gets an ``sg13g2_buf_4``
beside that driver for all of the net's loads. On a copy of R38's build the
stage buffered that one net (``FLW-0101 ... 385.4 um net from
u_tracker/_14006_/Y (sg13g2_o21ai_1) buffered``), routing ended with 0
violations, and sign-off's timing group passed with chip setup +0.365 ns.
R39's synthesized and placed databases equal R38's, and its ECO made the same
change.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``acq_channel``, ``--record``
     - SIGNOFF PASS, 28 passed (lock, frozen, rebuilt, levels, faults and
       record not applicable)
   * - ``acq_chip``, ``--record``
     - SIGNOFF PASS, 29 passed (lock, frozen, rebuilt, faults and record not
       applicable)
   * - ``acq_channel``, ``--release``
     - SIGNOFF PASS, 29 passed, ``record`` among them
   * - ``acq_chip``, ``--release``
     - SIGNOFF PASS, 30 passed, ``record`` among them
   * - own checks
     - 9 of 10 steps pass (SDF at two corners, four-state reset, multiplexer
       switch, scan shift and capture, insertion and skew, flat timing,
       outline, density); **idle power fails**, and ``make signoff`` ended
       "1 failed" after 2 h 35 min

The build took 41 min of the run, the sign-off runs 74 min and the own checks
39 min, at 8 threads, beside R40 during the build. The flow logged one
warning of note: the partition's second round of antenna diodes could not be
placed (``DPL-0036`` on ``ANTENNA_16`` and ``ANTENNA_18``, ``FLW-0061``), so
the flow kept the first round, and sign-off's antenna check found 0 nets over
the rule.

Mutants and coverage
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - release 2.0 (R36)
     - release 2.1 (R39)
   * - partition mutants, all / control
     - 28 of 30 (93.3%) / 19 of 20 (95%)
     - 28 of 30 (93.3%) / 20 of 20 (100%)
   * - chip mutants, all / control
     - 28 of 30 (93.3%) / 16 of 20 (80%)
     - 29 of 30 (96.7%) / 16 of 20 (80%)
   * - partition coverage, lines / branches
     - 100% (441 of 441) / 99.2% (125 of 126)
     - 100% (441 of 441) / 99.2% (125 of 126)
   * - chip coverage, lines / branches
     - 99.3% (1,450 of 1,460) / 99.0% (578 of 584)
     - 99.3% (1,452 of 1,462) / 99.0% (580 of 586)

Partition mutant 97 is now caught by ``+test=fifo_full``. Chip mutant 16 was
proved equivalent and replaced by mutant 33 (``write_pointer[1]`` inverted in
partition 0's FIFO), which is caught. The survivors are those of release 2.0:
partition 3 and 24, which change no partition output, and chip 19, 104, 105,
107 and 108. No draw left a new survivor. Chip 108 (``u_channel1.u_fifo.full``
stuck at 0) is the FIFO's full condition seen from the chip, where the
pointers' own update uses it too; no chip bench stops ``core_clk`` while
samples arrive, and the partition's ``fifo_full`` run covers the same logic.

Power
-----

``make check-idle-power POWER_BREAKDOWN=1`` on R39's final netlists and
typical-corner extraction, with the bench's windows (idle 1,180,017 to
1,330,015 ns, full load 5,061,717 to 5,311,717 ns), unchanged from release
2.0.

.. list-table:: Standard-cell power, mW
   :header-rows: 1

   * - window
     - release 2.0 (R36)
     - release 2.1 (R39)
     - limit
   * - full load
     - 63.278
     - 62.545
     - at most 79.2
   * - idle
     - 9.020
     - 9.419
     - at most 9.66
   * - idle against full load
     - 14.26%
     - **15.06%**
     - at most 15%

Of the 0.415 mW more at idle, 0.417 mW is the top's clock buffers
(``u_clocks``, 2.299 to 2.716 mW, 683 to 710 cells), and the rest moves by
less than 0.04 mW in any unit. The tree builder gave the top's ungated
``core_clk`` register tree (``core_clk_root_regs``, which runs at idle) 33
``sg13g2_buf_16`` and 22 ``sg13g2_buf_8``, where release 2.0's had 1 and 38.
The gated peak unit's tree went the other way (17 to 1 ``sg13g2_buf_16``), and
``ring_clk``'s root tree took 20 ``sg13g2_buf_8`` against 4. The counts are in
the tree stage's database already (``cts_tree.odb``), so they come from the
tree builder's choice of buffers for the new placement, and the tree settings
are release 2.0's. The chip's placement moved because both levels' netlists
changed: the partition's abstract and timing views, and the top's root gates
on the scan enable tree. At full load the top's clock buffers draw 0.220 mW
more (the top 21.704 against 21.486 mW), and the four partitions draw 40.841
against 41.792 mW, so full load fell by 0.733 mW. The rows are in ``runs/power/R39-idle.tsv`` and
``runs/power/R39-workload.tsv``. Sign-off's own ``power`` figure, with its
default activity, is 80.98 mW at the chip (81.52 in release 2.0) and 12.46 mW
at the partition (12.69).

Two experiments on copies of R39's build, which rerun the chip from its clock
tree stage, looked for the setting that puts ``sg13g2_buf_16`` on that tree:

* E3 dropped ``sg13g2_buf_16`` from the tree builder's buffer list. The clock
  tree database came out identical, so the route stage reported its inputs
  unchanged; the list is not where the cells come from.
* E4 made the root buffer (``-root_buf``) an ``sg13g2_buf_8``. The
  ``core_clk_root_regs`` tree then holds 55 ``sg13g2_buf_8`` and no
  ``sg13g2_buf_16``.

.. list-table:: E4 against R39, chip rerun from the clock tree stage
   :header-rows: 1

   * - figure
     - R39
     - E4
   * - idle / full load, mW
     - 9.419 / 62.545
     - 8.983 / 62.096
   * - idle against full load
     - 15.06% (FAIL)
     - 14.47% (PASS)
   * - insertion, slow: ``core_clk``, ``smp_clk`` mode A, mode B (ns)
     - 4.635, 4.513, 5.883
     - 4.641, 4.382, 5.699
   * - skew, slow: chip ``core_clk`` / ``smp_clk``; capture registers (ns)
     - 0.379 / 0.559; 0.175
     - 0.432 / 0.395; 0.105
   * - sign-off timing group, chip: setup / hold (ns)
     - +0.365 / +0.104
     - +0.238 / +0.103

E4 passed the own idle power and clock tree checks and sign-off's timing
group. Its ECO stage found no setup or hold miss to mend. A full chip
sign-off run on E4's build (without ``--record``) passed 27 checks, every
timing, electrical, IR, routing, antenna, gatesim, bench, mutants and
coverage check among them. It failed ``drc`` and ``lvs`` only because E4 had
stopped at the final database and the GDS was still R39's (73,842 shapes and
22,649 cells differ), and ``record`` on one figure against R39's record
(excepted endpoints 6,772 against 6,762). With the GDS streamed and filled by ``make acq_chip-gds``, sign-off's
``lvs`` (25 of 25 items) and ``drc`` (3 of 3) passed. The other own checks
(flat timing, multiplexer switch, scan, four-state reset, density) were not
run on E4. The commit after the record
puts E4's setting on ``main``. It is
not part of tag ``v2.1``, and release 2.1's figures stay R39's. A clean
``make signoff`` with it is the next run, since the remaining hours of this
session did not hold one.

Timing, area and clocks
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (R36)
     - release 2.1 (R39)
   * - partition worst setup-type slack, slow (ns)
     - +0.349 (recovery, ``u_readout/sram_word[84]``)
     - +0.280 (recovery, ``u_fifo/u_core_reset_sync/stage1``)
   * - partition data setup, slow / hold, fast (ns)
     - +0.800 / +0.071
     - +0.836 / +0.072
   * - chip setup, mode A slow / mode B slow / fast (ns)
     - +0.511 / +0.842 / +0.385
     - +0.365 / +0.590 / +0.395
   * - chip hold, slow mode A / fast (ns)
     - +0.092 / +0.122
     - +0.216 / +0.104
   * - partition cell area (um2)
     - 282,457
     - 284,070
   * - chip cell area (um2)
     - 391,025
     - 391,970
   * - partition utilization (``make check-outline``)
     - 51.3% with spares, 50.7% without
     - 51.3% with spares, 50.7% without
   * - outline
     - 1,383.48 x 691.74 um
     - 1,383.48 x 691.74 um
   * - spares: partition; top
     - 12 groups, 1.02%, 193.2 um; 21 groups, 1.45%, 474.9 um
     - 12 groups, 1.02%, 197.8 um; 18 groups, 1.25%, 496.3 um
   * - insertion, slow: ``core_clk``, ``smp_clk`` mode A, mode B (ns)
     - 4.764, 4.565, 5.869
     - 4.635, 4.513, 5.883
   * - skew, slow: across the chip ``core_clk`` / ``smp_clk``; inside a partition
     - 0.420 / 0.502; 0.242 and 0.057
     - 0.379 / 0.559; 0.250 and 0.116
   * - skew across the capture registers, slow / fast (ns)
     - 0.103 / 0.048
     - 0.175 / 0.064
   * - timed / excepted endpoints, chip
     - 23,835 / 6,774
     - 23,829 / 6,762
   * - timed / excepted endpoints, partition
     - 18,469 / 242
     - 18,479 / 242

The partition's worst recovery moved to the FIFO's core reset synchronizer.
With the partition placed anew, ``core_rst_n`` reaches its ``RESET_B``
through seven placement buffers (arrival 8.06 ns in our own trace at slow,
mode A) where release 2.0 used four (7.43 ns), so the check lost 0.53 ns and
is now the worst at +0.280 ns. The chip's mode A setup path is the NCO
frequency update (``u_ring/u_smp/cfg_freq_load`` to ``u_tracker/nco_freq``),
as in release 2.0, at +0.365 ns after the ECO buffer. The skews changed with
the new trees and stay within their limits (capture registers 0.175 against
0.5 ns). We did not trace the skews to single branches.

Endpoint counts. In the partition the shift mode gained exactly the 10 bank
gates' ``SCE`` pins, which ``scan_en`` now drives (``u_corr/u_accumulator_gate``,
``u_fifo/g_entry[0..7].u_gate``, ``u_fifo/u_read_gate``), and the functional
modes are unchanged. In the chip the functional modes are unchanged, and shift
has 6 fewer: the router's antenna diodes whose pins shift times from
``rst_n`` are 10 fewer in old places and 4 more in new ones. The same 6
diodes are the 12 fewer excepted endpoints, 6 under each of the ``rst_n`` pair
of ``constraints/acq_chip/reset.sdc``.

Repeat and base
---------------

R40, a second clean clone of 675ab68 built by ``make handoff`` at 8 threads,
equals R39 in all 57 stage outputs and hand-off files
(``runs/repeat-R39-R40.txt``). ``runs/release-2.1-base.sha256`` records the
SHA-256 of each level's final database and GDS from R39, and R40 gives the
same four figures. R39's synthesized, placed and clock tree databases equal
R38's as well.

Files after the tag
-------------------

Tag ``v2.1`` is the commit that R39 cloned. The commits after it change only
files that are no input of the flow or of sign-off's checks on the build:
``runs/signoff.csv`` (the record that R39's ``--record`` runs wrote, which its
``--release`` runs then read in R39's checkout), the run records, pictures and
power rows in ``runs/``, ``signoff/pending`` (the idle power row),
the README and the integration notes.

What failed, went unchecked or stays open
-----------------------------------------

* The own idle power check fails: idle is 15.06% of full load against 15%.
  It stands in ``signoff/pending``.
* R38's chip missed mode A setup by 0.061 ns before the ECO step existed.
* Chip mutant 16 cannot be caught by any chip bench, and its row stays in
  ``signoff/pending`` with the reason.
* The clearing-write case rests on the specification's rule that a read and a
  write arriving at the same point of a frame act in the same sample cycle,
  since the write's only effect is the flag.
* The partition bench checks the order of held words only through the line
  reports and the pixel values, since each word carries its own index.
* The top's root gates' test enable paths are not timed by sign-off, since
  the top's shift mode holds ``scan_en`` at 1.
* No fault simulation is run, so the capture case shows each gate's behaviour
  but gives no fault coverage.
* The chip's workload fails at a 10 ns sample clock (``runs/bench-rate.rst``),
  left for the next job.
* The skew changes were not traced to single branches. Release 2.0's four
  shift-mode excepted endpoints and one more that were not traced stay so.
* Release 1.1's open items stand: the capture hold estimate error,
  ``host_clk``'s toggle register under ``[[timing.offset]]`` in shift, the
  flow's ``make lvs`` not used, and the stricter antenna reading (not rerun).

Release 2.1.1 (``release-2.1.1.rst``, tag ``v2.1.1``) is release 2.1's design
with the tree setting of E4 and diodes at the partition's SRAM inputs. Its run
R43 passed the idle power check and every other own check.
