Release 3.0: mode A at 100 MHz
===============================

Release 3.0 runs mode A's sample clock (``adc_dclk``, ``smp_clk``) at 10.0 ns
behind the same 4 kHz mirror, with setup uncertainty 0.30 ns and the function
and cycle behaviour of release 2.2. The benches are release 2.2's, unchanged.

Tag ``v3.0`` is commit c98bf1a. Run R59, ``make signoff`` from a clean clone
of it with ``THREADS=8``, ``SIGNOFF_JOBS=8`` and an empty HOME on a machine of
15 cores and 47 GB, gave SIGNOFF PASS at both levels with ``--record``
(partition 28 passed, chip 29) and with ``--release`` (partition 29, chip
30). The own checks ran on R59's build in a second shell
while the chip's sign-off was under way: all 13 passed (SDF at both corners, tracker equivalence, four-state reset, the stricter antenna reading, mux switch at both rates, scan shift and capture, insertion and skew, flat timing, idle power at both rates, both benches at 80 MHz, the partition's outline and density after fill). Once both levels had
passed ``--release``, the run's own pass over the same checks was stopped,
since it repeats that shell's. Its stricter antenna reading, started beside
the second shell's, was stopped with it and wrote over that check's step
log; the second shell's reading had already finished with 0 markers. R59's 57 stage outputs and
hand-off files equal R58's (``repeat-R58-R59.txt``): R58 is a clean build of
245ea38, equal to R57 in all 57 (``repeat-R57-R58.txt``), whose chip ECO,
final and hand-off stages were then redone with c98bf1a's ECO script. The
two commits differ elsewhere only in comments of two chip constraint files
and in documents. ``release-3.0-base.sha256`` holds the base digests; the
partition's equal R57's.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - commits
     - cause
   * - tracker stage 6: the preset's limits in registers written with the
       preset (formed at the ring write), the load cycle's candidates beside
       the loop's, the limit tests and free sum in carry-save form
     - 57bccb9
     - the preset load to ``nco_freq`` at -2.148 ns and the loop paths at
       -0.587 ns (speed probe on release 2.2)
   * - tracker stage 5: 32 - ``ki_shift`` decoded at the ``LOOP_CFG``
       write, J as two 32-bit halves with the low half's carry pending
     - 57bccb9, 58ed65b
     - ``cfg_ki_shift`` to ``integ`` at -1.067 ns; R51 still missed by
       0.182 ns on a 64-bit ripple chain
   * - tracker stage 3: the in-phase filter's step as one carry-save add
       with the low parts' borrow selected after it
     - 57bccb9
     - the filter's feedback at -0.215 ns
   * - the loop's sums as Kogge-Stone adds (a function inside the tracker)
     - e45cc5c, c4249e1
     - synthesis made each add a ripple chain of about 30 gates; R53 missed
       by 0.158 ns on the 32-bit high half (6 ns in the add)
   * - photomultiplier hold gates after the pad buffers, placed beside them,
       with the nets ahead held so that hold cells go behind them
     - edec364, 58ed65b, 64cef83
     - idle power at 10 ns on release 2.2's netlists: 15.89% of full load
   * - a diode at every input of the capture chains behind the hold gates
     - 13ed0bd
     - R53: the stricter antenna reading found two hold cells over the ratio
   * - correlator accumulators' clock gate open in reset
     - 056bbe8
     - R51's chip gate-level runs at 10 ns from random starts: the
       accumulators kept their start values where the core reset was low
       from time zero without an edge (``runs/bench-random-start.rst``)
   * - partition ``smp_rst_n`` budget from the top's measured arrival (4.5 ns
       against 3.35 ns measured), held by the flat timing check; SRAM inputs
       driven by an ``sg13g2_buf_4`` or stronger
     - 18efb28, beca6c5, 935ab0e, d01c685, 3ae82f6
     - R49's probe: 16 recovery misses at 60% of 10 ns; R51: SRAM data input
       slew 0.70 ns against 0.60
   * - the route ECO re-times its own insertions and protects their loads
       from antenna violations
     - 1389a56
     - open since R46
   * - the route ECO buffers a standard cell's output that is over its
       capacitance or slew limit at the slow corner, extracted as sign-off
       extracts
     - c98bf1a
     - R57: ``u_capture/pmt_data[34]`` drove 326.9 fF against 300 at
       sign-off, because the route stage's repair buffer had been legalized
       1.2 mm away, beyond the partition in its way
   * - own checks at both rates: mux switch, idle power, the 80 MHz bench
       runs, the equivalence proof
     - b80d939, f4e0bed, dc6425b
     - the grade's checks (``runs/checks-both-rates.rst``,
       ``tests/equiv/README.rst``)

Runs
----

* R50, ``make handoff`` of tag ``v2.2`` from a clean clone, equals R49 in
  all 57 outputs (``runs/repeat-R49-R50.txt``).
* R51 (18efb28): the partition failed its port rule on ``smp_rst_n`` and an
  SRAM input's slew; the chip missed setup by 0.182 ns on three ``integ``
  bits and its gate-level runs failed from random starts.
* R53 (64cef83): the partition SIGNOFF PASS with ``--record`` and
  ``--release`` at 10 ns; the chip missed setup by 0.158 ns on
  ``integ_high[31:30]`` and passed gatesim and mutants. Its own checks found
  the capture skew at 0.516 ns (the hold gates' enable register counted as a
  capture register), 24 markers of the stricter antenna reading on two hold
  cells, and no clocked reset arrival in shift; each is mended in 13ed0bd or
  d01c685.
* R55 (c4249e1): both levels SIGNOFF PASS with ``--record``, the partition
  also with ``--release``; chip mode A setup +0.142 ns (slow), hold +0.082 ns
  (fast); partition +0.186 and +0.086 ns.
* R56 (d01c685), the release candidate: the partition failed sign-off on one
  SRAM data input's slew (``u_lines/g_buffer[1]`` ``A_DIN[27]``, 0.635 ns
  against 0.60, behind a ``sg13g2_buf_2`` and its diode), as R51's did behind
  a hold cell; the route stage's second limit repair with a 30% slew margin
  (935ab0e) did not prevent it. The partition's other 27 checks passed, with
  setup +0.234 ns and hold +0.087 ns. The chip's sign-off failed only
  ``levels``, which reads the partition's verdict: its other 28 checks
  passed, with mode A setup +0.109 ns at the slow corner, hold +0.065 ns,
  mutants 28 of 30 and control 17 of 20. Its own checks were still running
  when this record was written.
* R57 (245ea38), the next candidate with the SRAM input drivers: the
  partition SIGNOFF PASS with ``--record`` and ``--release`` (setup
  +0.244 ns, hold +0.089 ns). The chip failed only ``electrical``, on one
  pin at the slow corner in every mode:

  .. code-block:: text

     fail capacitance/mode_a/slow_1p08V_125C: 1 pins over;
          worst u_capture/pmt_data[34]$_DFF_PN0_/Q 326.9 fF (at most 300)

  The capture register sits at the north pads and its net runs to the
  boundary unit's pipeline register 1.3 mm south, across a partition. The
  route stage's repair put a buffer on the net, and legalization placed it
  at the partition's west edge, 615 um west and 552 um south of the
  register, so the register's ``sg13g2_sdfrbpq_1`` drove 282 fF of wire at
  the typical extraction, 316 fF at the slow corner's 1.12. The flow's final
  report listed the pin too, but stops on nothing there. The route ECO now
  reads every pin's capacitance and slew limits on the extracted layout and
  buffers a standard cell's output that is over one (c98bf1a). On R57's
  routed database it buffered exactly that driver and left no pin over a
  limit, with the worst slack of every mode and corner unchanged. The
  chip's other 28 checks passed, with mode A setup +0.041 ns at the slow corner and hold +0.078 ns at the
  fast one. R57's own checks were started by hand on its build after the
  run was stopped in the chip's release step.
* R58: a second clean build of 245ea38 (``make handoff``, 8 threads), side
  by side with R57, equal to it in all 57 stage outputs and hand-off files.

R59
---

.. list-table:: Sign-off slack (ns), R59 at 10 ns against R49 (release 2.2) at 12.5 ns
   :header-rows: 1

   * - level, mode
     - setup slow
     - setup fast
     - hold slow
     - hold fast
     - R49 setup slow
   * - chip, mode_a
     - +0.041
     - +0.463
     - +0.142
     - +0.078
     - +0.283
   * - chip, mode_b
     - +0.469
     - +0.463
     - +0.279
     - +0.078
     - +0.589
   * - chip, shift
     - +0.816
     - +2.006
     - +0.279
     - +0.078
     - +0.094
   * - partition, mode_a and mode_b
     - +0.244
     - +2.338
     - +0.319
     - +0.109
     - +0.257
   * - partition, shift
     - +9.103
     - +12.665
     - +0.359
     - +0.089
     - -

The chip's worst mode A path at the slow corner runs from
``u_boundary/triple_reg[0]`` to ``u_boundary/u_divider/rem1[0]``, inside the
boundary unit's divider, and is 0.042 ns short of R49's worst mode B path at
the slow corner in the same unit. The tracker's paths are not among the worst
of mode A. The partition's worst setup path at the slow corner is the
recovery from ``core_rst_n`` to the correlator's sums (``u_corr/sum[22]``),
and its worst hold is ``core_rst_n`` to ``u_corr/product[2]`` in shift at the
fast corner. Minimum pulse width is met at every ``smp_clk`` sink with
3.667 ns to spare at the chip (slow) and 4.615 ns in the partition.

Other figures of R59:

* mutants: partition 28 of 30 (control 20 of 20, survivors 3 and 25), chip
  28 of 30 (control 17 of 20, survivors 1, 19, 104, 105 and 107); chip
  mutant 1 is traced and caught by a bench change made after the tag
  (``mutants.rst``, section Chip mutant 1);
* coverage: partition 100% of lines and 99.3% of branches, chip 99.4% and
  99.0%;
* gatesim 12 of 12 at the chip and 10 of 10 at the partition;
* chip: 26,965 placed cells, 416,307 um2 of cells (389,846 in R49), 53.3%
  utilization, IR drop 0.677%, sign-off power 86.410 mW at the typical corner
  (pads and macros included; 80.549 mW in R49);
* partition: 289,589 um2 of cells (284,781 in R49), IR drop 0.035%, 13.152 mW;
* clock slew 117.8 ps at the chip and 73.8 ps in the partition, against
  150; port skew at the chip 0.299 ns in mode A (``smp_clk``, slow, at most
  0.5), 0.297 ns in mode B (at most 0.6) and 0.550 ns in shift (at most
  1.2); in the partition 0.288 ns (``core_clk``, mode A) and 0.417 ns in
  shift;
* chip timed endpoints 28,012 and excepted 7,908 (R55: 27,710 and 7,304).
  ``endpoint-trace.rst`` traces release 2.2 to R55; the further +302 and
  +604 match the diodes that 13ed0bd puts on the capture chains (about 300
  in a local build), each timed in shift and matched by the functional-input
  pair there, which counts it twice.

Own checks on R59's build:

.. list-table::
   :header-rows: 1

   * - check
     - R59 (10 ns)
     - R49 (release 2.2, 12.5 ns)
   * - insertion delay, slow
     - core_clk 4.946 ns, smp_clk 4.584 ns (mode A), 5.884 ns (mode B)
     - 4.642, 4.343 and 5.636 ns
   * - skew across partitions and top, slow
     - core_clk 0.609 ns, smp_clk 0.428 ns
     - 0.432 and 0.416 ns
   * - skew across the capture registers
     - 0.200 ns (slow), 0.085 ns (fast)
     - 0.091 and 0.027 ns
   * - flat timing, worst setup and hold
     - +0.036 ns (mode A, slow), hold +0.077 ns (fast); ``smp_rst_n``
       at the partitions 3.834 ns against 4.5
     - +0.094 ns (shift), hold +0.074 ns
   * - idle against full load
     - 13.70% (9.405 against 68.651 mW); release 2.2's netlists gave 15.89%
     - 14.46% (8.980 against 62.116 mW)
   * - the same at 12.5 ns on R59's netlists
     - 12.53% (7.929 against 63.281 mW, within release 2.0's 9.66 and 79.2 mW)
     - -
   * - mux switch, zero delay and SDF
     - pass at 12.5 and 10 ns; shortest phase 6.250 and 5.000 ns
     - pass at 12.5 ns
   * - scan shift and capture
     - chains 1,783 x 4, 1,329 and 1,329; 12 clock gates, 752 registers
     - 1,783 x 4, 1,261 and 1,262
   * - stricter antenna reading
     - 0 markers
     - 0 markers
   * - benches at 80 MHz, RTL and final netlists
     - 55 of 55 runs pass at 12.5 ns
     - -

The insertion delay of ``smp_clk`` in mode B, 5.884 ns, is the nearest of
these figures to its limit (6.0 ns). The skews grew with the tracker's
registers and the hold gates' branch, and stay within their limits.


Open
----

* Mode A setup at the chip has 0.041 ns left at the slow corner, in the
  boundary unit's divider (``rem1[0]``). It is met, and no change was made
  for it in this release.
* Chip mutant 1 survives in R59's draw. The bench change that catches it
  (``mutants.rst``, section Chip mutant 1) came after the tag, so it has run
  only in sign-off's function checks (``--only design,bench,mutants``) and
  CI, not in gatesim or a release run.
* The chip's timed and excepted endpoints after global placement are traced
  only from the totals (``endpoint-trace.rst``, row 10 and the diode
  estimate above).
* A random start can still leave the partitions' sample front end with its
  start values on the RTL bench, where the sample clock reaches them only
  after the sample reset's release (``runs/bench-random-start.rst``). The
  netlist runs are not affected. No RTL change was made for it.
* The assertion in ``acq_ctl_join`` is not held off until a first reset, as
  the others are. Moving it into a simulation-only block would change the
  synthesized netlist, as the assertions of release 2.2 did.
* No limit misstates the requirements.
