Release 3.2: the edge table's reset copy and the stricter antenna reading
=========================================================================

Release 3.2 mends two faults of release 3.1's top. Its partition is release
3.1's, equal to R62's in all 20 stage outputs.

Run R64, ``make signoff`` of 5a5a330 at 8 threads, gave SIGNOFF PASS at
both levels with ``--record`` (partition 28 passed, chip 29) and then with
``--release`` (partition 29, chip 30). Tag ``v3.2`` is 5a5a330. R64 ran in
the clone of R63 moved to 5a5a330, so its partition and its chip up to the
place stage are R63's builds of the same inputs. R63, the first build of the
mends, read -0.271 ns of mode A setup on its routed database, which 5a5a330
mends in the chip's clock tree stage. R65, ``make handoff`` of a clean clone
of 5a5a330, gave the same files as R64 in 56 of 57 stage outputs and
hand-off files, the final layouts among them (``repeat-R64-R65.txt``).

Synchronizer outside the wrappers
---------------------------------

The edge table's registers in ``acq_ring_smp`` (``tbl_we``, ``tbl_re``,
``tbl_addr``, ``tbl_wdata``) reset synchronously from a copy of
``smp_rst_n``. In release 3.1 that copy was two plain ``smp_clk`` flops, and
the first sampled ``smp_rst_n``, which asserts asynchronously from ``rst_n``
or ``RESET[1]``. It was a synchronizer built outside ``acq_sync`` and
``acq_reset_sync``, where the flow finds synchronizers (no scan chain may end
on a first stage) and the floorplan check looks for them.

The copy is now an ``acq_sync`` with its own reset tied off, whose output is
used only as the synchronous reset of the four registers. Its cycle
behaviour is unchanged: the equivalence proof with release 2.2 names the new
stages and proves 51 of 51 properties, and ``make check-top-runs`` passes on
the RTL (3 of 3) and on R64's final netlist.

The floorplan check has a new rule, ``synchronizers``, which also runs on
its own (``make check-synchronizers``, ``scripts/crossing_rules.tcl``). A
register outside the two wrappers fails it if it samples an asynchronously
asserted reset whose assertion comes from a port or clock root that is
neither its own clock nor its own reset's, or if its data comes only from
registers of other clock roots. Clock roots are followed through buffers,
inverters, clock gates and dividers; ports start no domain.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - R62's chip synthesis (release 3.1)
     - FAIL, one register: ``u_ring/u_smp/table_reset_sync[0]`` on
       ``smp_clk_root`` samples a reset asserted from ``port:rst_n``,
       ``port:test_mode`` and ``ring_clk_root``
   * - mended RTL, synthesis of both levels
     - PASS, 2,698 registers (chip) and 1,783 (partition)
   * - fixture ``plain_reset_sample`` (a plain flop on a reset net)
     - FAIL on that flop
   * - fixture ``plain_domain_sample`` (a plain flop on another root's register)
     - FAIL on that flop (``smp_clk_root`` samples only ``core_clk_root``)
   * - R64's final databases (R65's, which are the same files), both levels
     - PASS, 2,734 registers (chip) and 1,807 (partition, spares included)

CI runs the rule on both levels' synthesis and both fixtures, and ``make
signoff`` on both final databases.

Stricter antenna reading
------------------------

The chip's route stage places diodes by the kit's antenna reading, in which
a driver's diffusion raises a gate's cumulative limit from 200 to over 3,000
once any metal joins them, and the route ECO protected only the nets that it
made. In R62 a hold cell of the clock tree stage, ``u_ring/hold2564``, sat
120 um from its driver on ``u_ring/smp_rdata[10]`` with a cumulative ratio of
202.23 on Metal4 (198.57 on Metal3) by ``check_antennas -verbose``, no diode
on the net and a required ratio of 12,648 by the kit's reading. The stricter
reading found 10 markers there.

The route ECO now also reads ``check_antennas -verbose`` over every net and
holds each gate on a net without a diode to the plain limit, with a tenth to
spare (180), putting a diode beside every gate over it before the ECO
measures its timing. It repeats until neither reading finds a net, for up to
six rounds.

A trial of the new ECO on R62's routed database (three rounds allowed then)
placed 288 diodes on 226 nets in the first round, 26 on 11 nets in the
second and 6 on 2 in the third, and stopped with two nets left
(``pmt_data[39]`` by the kit's rule and a gate of it by the stricter
reading), since each reroute moves a few other nets over a limit. 0d663b1
allows six rounds. In R64 the ECO placed 289 diodes on 228 nets, then 27 on
13 and 4 on 2, and neither reading found a net after the third round. The
stricter deck on R64's unfilled chip GDS found 0 markers
(``antenna-strict.rst``).

Setup loss from a fast-corner hold repair
-----------------------------------------

R63 built 2a88aab (the two mends) from a clean clone. Its tracker netlist
equals R62's, but its routed database read -0.271 ns of mode A setup at the
slow corner from ``u_ring/u_smp/cfg_ki_left[1]`` to
``u_tracker/integ_high[29]``:

.. code-block:: text

   u_ring/u_smp/cfg_ki_left[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)   0.351   4.784
   hold5265/X (sg13g2_dlygate4sd3_1)                              0.637   5.421
   fanout1455/X (sg13g2_buf_2)                                    0.220   5.642
   ...
   u_tracker/integ_high[29]$_DFF_PN0_/D                                  13.983
   slack (VIOLATED)                                                      -0.271

``fanout1455`` drives the scan input of ``u_tracker/preset[15]`` beside four
gates of the tracker. The clock tree stage's fast session, which has only the
fast corner loaded and so sees setup at that corner only, mended that scan
input's hold with ``hold5265`` at ``cfg_ki_left[1]``'s output, ahead of the
whole net. R62's placement put no hold cell there.

The stage now writes the nets driven by a pin within 1.4 ns of failing setup
at the slow corner, after the tree and again after the slow session's repair,
and the two fast sessions (shift and functional) set them ``dont_touch`` for
their repair and clear them after. A hold miss left on such a net is mended
ahead of its endpoint's pin by the routed ECO, which checks setup at the slow
corner first. On R63's database the fast session then kept 2,933 nets,
added 91 hold buffers (142 before) and none on ``cfg_ki_left[1]``. R63 was
stopped in its ECO stage.

R64
---

R64 is ``make signoff`` of 5a5a330 with ``THREADS=8``, ``SIGNOFF_JOBS=8``
and an empty HOME, in the clone of R63. The clock tree stage kept 3,037 nets
from the shift fast session's repair and 3,131 from the functional one's,
which added 31 hold buffers (R62: 156). The tracker's integrator read +0.416
ns at the clock tree stage, +0.299 ns (``smp_clk``) at global route and
+0.097 ns extracted in the ECO, which added one hold cell (at
``u_channel1/scan_in``, shift hold 0.039 ns at the fast corner) and took
nothing out.

.. list-table:: Sign-off slack (ns), R64 against R62 (release 3.1)
   :header-rows: 1

   * - level, mode
     - setup slow
     - setup fast
     - hold slow
     - hold fast
     - R62 setup slow
     - R62 hold fast
   * - chip, mode_a
     - +0.084
     - +0.474
     - +0.116
     - +0.096
     - +0.109
     - +0.096
   * - chip, mode_b
     - +0.842
     - +0.474
     - +0.262
     - +0.096
     - +0.659
     - +0.096
   * - chip, shift
     - +0.683
     - +1.979
     - +0.327
     - +0.096
     - +0.790
     - +0.070
   * - partition, every mode
     - +0.244
     - +2.338
     - +0.319
     - +0.089
     - +0.244
     - +0.089

The chip's worst mode A path at the slow corner runs from
``u_ring/u_smp/cfg_ki_left[0]`` to ``u_tracker/integ_low[30]``, as in
R62. Its worst hold is ``u_channel3/corr_sum[6]`` to
``u_peak/operand[6]`` at the fast corner in every mode (+0.096 ns).

Other figures of R64:

* mutants: chip 28 of 30 (control 17 of 20, survivors 16, 19, 104, 105 and
  107, as in R62), partition 28 of 30 (control 20 of 20);
* coverage: chip 99.4% of lines (1,536 of 1,546) and 99.0% of branches (613
  of 619), partition 100% and 99.3%;
* gatesim 12 of 12 at the chip and 10 of 10 at the partition;
* chip: 27,112 placed cells (27,009 in R62), 417,129 um2 of cells, 53.3%
  utilization, IR drop 0.681%, sign-off power 86.521 mW at the typical
  corner (86.776 mW in R62), 21,054 cells after synthesis (21,075);
* clock slew 115.0 ps at the chip; port skew at the chip 0.299 ns in mode A
  (at most 0.5), 0.296 ns in mode B (at most 0.6) and 0.590 ns in shift (at
  most 1.2);
* chip timed endpoints 27,932 and excepted 7,636 (R62: 27,959 and 7,690).

The own checks ran on R65's build while R64's sign-off ran, since ``make
signoff`` reaches them only after both levels' ``--release`` runs. In R64's
own-check phase, which went on after this record, the first mux switch run
with SDF (12.5 ns, slow) again ran out of the script's 900 s with little
else on the machine; R65's four took 1,171 to 1,234 s each, four side by
side beside sign-off. ``make check-mux-switch`` now passes a 2,700 s
time-out (``MUX_TIMEOUT``), the one that R62's and R65's passing runs had;
no ``make signoff`` has run with it yet.



Own checks, run on R65's build (the same final files as R64's) beside
R64's sign-off; the four mux switch runs with SDF were run by
``scripts/check_mux_switch.sh`` with ``--timeout 2700``, since the first
ran out of the check's 900 s while sign-off loaded the machine, as in R62:

.. list-table::
   :header-rows: 1

   * - check
     - R65 (release 3.2)
     - R62 (release 3.1)
   * - SDF at slow and fast, four-state reset, tracker equivalence
     - pass (equivalence 51 of 51)
     - pass (51 of 51)
   * - synchronizers outside the wrappers, final databases
     - pass, 2,734 and 1,807 registers
     - -
   * - chip bench ``short_lines`` and ``table_reset`` (``make check-top-runs``)
     - 6 of 6 runs pass, RTL and final netlist
     - 6 of 6 runs pass, RTL and final netlist
   * - scan shift and capture
     - chains 1,783 x 4, 1,343 and 1,344; 12 clock gates, 752 registers
     - the same
   * - insertion delay, slow
     - core_clk 4.958 ns, smp_clk 4.555 ns (mode A), 5.920 ns (mode B)
     - 4.878, 4.391 and 5.748 ns
   * - skew across partitions and top, slow
     - core_clk 0.649 ns, smp_clk 0.544 ns
     - 0.577 and 0.579 ns
   * - skew across the capture registers
     - 0.084 ns (slow), 0.025 ns (fast)
     - 0.186 and 0.072 ns
   * - flat timing, worst setup and hold
     - +0.081 ns (mode A, slow), hold +0.080 ns (fast); ``smp_rst_n`` at the partitions 3.069 ns against 4.5
     - +0.104 ns, hold +0.071 ns; 3.671 ns
   * - idle against full load
     - 14.89% at 10 ns (10.280 against 69.054 mW), 13.58% at 12.5 ns (8.640 against 63.607 mW)
     - 13.67% and 12.52%
   * - partition outline and utilization
     - 1,383.48 x 691.74 um, 52.3% with the spares
     - the same
   * - stricter antenna reading
     - 0 markers (on R64's GDS)
     - 10 markers
   * - mux switch, RTL and zero delay, at 12.5 and 10 ns
     - pass
     - pass
   * - mux switch with SDF, slow and fast, at 12.5 and 10 ns
     - pass; shortest phase at the output equal to the input's, 5.440 ns at 12.5 ns and 4.190 ns at 10 ns (slow)
     - pass (5.450 and 4.200 ns)
   * - benches at 80 MHz, RTL and final netlists
     - 55 of 55 runs pass at 12.5 ns
     - 55 of 55
   * - density after fill
     - 0 markers
     - 0 markers

Idle power rose by 0.90 mW at 10 ns (0.72 mW at 12.5 ns) against R62. The
power breakdown puts it in the combinational cells by the pads (516 cells,
1.285 mW in idle, against 381 and 0.594 mW in R62) and in the capture unit,
where the route stage's capture hold step put 85 delay cells (R62: 25),
which the position inputs keep toggling in idle. The clock tree stage's fast
repair no longer mends those inputs, since they lie within 1.4 ns of setup
at the slow corner, so the route stage's step, which uses
``sg13g2_dlygate4sd3_1`` cells, mends them instead. The ratio stays under 15%
at both rates, with 0.11 points to spare at 10 ns.

The insertion delay of ``smp_clk`` in mode B rose to 5.920 ns against 6.0.


Open
----

* R64 is not a clean clone: it ran in R63's clone moved to 5a5a330, whose
  partition and chip stages up to placement were R63's builds of the same
  inputs. R65, a clean clone, gave the same final files, but its chip place
  stage put one buffer (``u_peak/fanout1654``) in another orientation than
  R63's; every later output was equal. The place stage is therefore not
  shown to repeat exactly.
* The route ECO's stricter reading is a stand-in computed by the router's
  antenna checker, not the deck. It named 226 nets on R62's routed database
  where the deck found one, so it puts far more diodes in than the deck
  needs (289 in R64's first round, on clock and pad nets too).
* The synchronizer rule takes ports as starting no domain, so a plain
  register on an asynchronous input pin is not found, and it passes a
  register that takes another root's data together with any register of
  its own root, without proving that the own register qualifies the value.
  At the chip, the partitions' pins start no domain; each partition is
  checked at its own level.
* Idle power at 10 ns is 14.89% of full load against 15%, 0.11 points to
  spare (R62: 1.33), from the capture hold cells that the route stage now
  puts in.
* ``smp_clk`` insertion in mode B is 5.920 ns against 6.0 (R62: 5.748).
* The interface note (Acquisition) says that the front ends see held samples for the
  first 6 cycles after the gates open. Counting the register stages of the
  RTL, the baseline takes 8 stale samples (the capture register, five
  ``pmt_pipe`` stages, ``smp_data`` and ``sample_q``). This was found by
  reading and is neither measured nor changed.
* Earlier weaknesses stand: the 255-cycle end of a buffer claim is reached
  by no bench and the core side's queue room rule cannot be reached from the
  ports; random starts of the RTL bench leave the partition's sample front
  end unreset; the ``acq_ctl_join`` assertion before a first reset.
* R64's ``make signoff`` does not pass as a whole: its mux switch step ran
  out of the 900 s time-out, which ``make check-mux-switch`` has raised to
  2,700 s since; the own checks pass on R65's equal build with that time-out.
* CI took 2,864 s (48 min) with ``CI_JOBS=6`` beside a layout run, against
  an aim of 20 minutes.
* No limit misstates the requirements.

