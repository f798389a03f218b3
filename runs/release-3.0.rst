Release 3.0: mode A at 100 MHz
===============================

Release 3.0 runs mode A's sample clock (``adc_dclk``, ``smp_clk``) at 10.0 ns
behind the same 4 kHz mirror, with setup uncertainty 0.30 ns and the function
and cycle behaviour of release 2.2. The benches are release 2.2's, unchanged.
This record holds the runs of the grade so far. The release is not tagged
yet: the candidate build is listed under Open.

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
* R55 (c4249e1): see below.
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

R55
---

R55 is ``make signoff`` from a clean clone of c4249e1 at 8 threads. Both
levels SIGNOFF PASS with ``--record`` at a 10 ns sample clock, and the
partition also with ``--release``. The design of c4249e1 differs from R56's
only in the capture chain diodes (13ed0bd) and the partition's reset budget
(d01c685).

.. list-table:: Sign-off slack (ns), R55 at 10 ns against R49 (release 2.2) at 12.5 ns
   :header-rows: 1

   * - level, mode
     - setup slow
     - setup fast
     - hold slow
     - hold fast
     - R49 setup slow
   * - chip, mode_a
     - +0.142
     - +0.465
     - +0.137
     - +0.082
     - +0.283
   * - chip, mode_b
     - +0.485
     - +0.465
     - +0.293
     - +0.082
     - +0.589
   * - chip, shift
     - +0.607
     - +1.946
     - +0.293
     - +0.082
     - +0.094
   * - partition, mode_a and mode_b
     - +0.186
     - +2.351
     - +0.366
     - +0.088
     - +0.257

The chip's worst mode A path at the slow corner is no longer in the tracker
(``u_boundary/u_divider/rem1[0]`` at the ECO's reading); the tracker's stages
keep +0.09 ns or more in the local build of 13ed0bd. Other figures of R55:

* mutants: partition 28 of 30 (control 20 of 20), chip 28 of 30 (control 17
  of 20); the chip's survivors are 1 (a backward divider's ``divisor[29]``
  stuck at 0, new, not yet given a reason), 19, 104, 105 and 107 (design
  review J-4 to J-7);
* gatesim 12 of 12 at the chip, from sign-off's start and three random
  starts, synthesized and final netlists;
* chip timed endpoints 27,710 and excepted 7,304 against 26,374 and 6,774
  in release 2.2, not yet traced;
* chip IR drop 0.676%, sign-off power 86.348 mW at the typical corner
  (pads and macros included).

Open
----

* The partition's SRAM inputs now have drivers of their own strength
  (3ae82f6): every SRAM input is driven by an ``sg13g2_buf_4`` or stronger,
  a weaker buffer resized and any other driver given a buffer beside the pin
  (20 resized and 380 created in a local build), before and after the hold
  repair. The estimate at global routing reads less than 90% of the slew
  that detailed routing gives on these nets, so a margin did not hold them.
  The local build of the partition passes sign-off's electrical, slack
  (setup +0.244 ns, hold +0.089 ns), antenna and routing checks; the rest of
  sign-off and the stricter antenna reading at the chip have not run on it.
* The release run: ``make signoff`` from a clean clone of the commit that
  then gets ``v3.0``, SIGNOFF PASS at both levels with every own check, and
  a second clean build equal to it. Idle power at both rates with the hold
  gates comes from that run; no build of the grade has measured it yet.
* Chip mutant 1 (R55) survives untraced, and the chip's timed and excepted
  endpoints (27,710 and 7,304 in R55) are not yet traced against release
  2.2's.
* A random start can still leave the partitions' sample front end with its
  start values on the RTL bench, where the sample clock reaches them only
  after the sample reset's release (``runs/bench-random-start.rst``). The
  netlist runs are not affected. No RTL change was made for it.
* The assertion in ``acq_ctl_join`` is not held off until a first reset, as
  the others are.
