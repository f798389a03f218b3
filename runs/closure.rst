Closure round: host link, shift, pad buffers, die and mutants
=============================================================

R18 is the partition rebuilt with its new outline (commit 2284727) and R19 the
top built on it (commit a6c5915, whose flow equals 2284727's but for the shift
balance's removal of an overshooting buffer). Both ran the full
``signoff run``; the partition then with ``--record`` (SIGNOFF PASS, 29
passed) and ``--release`` (SIGNOFF PASS, 30 passed). R20 is the top rebuilt
from commit c47f490 in a clean clone.

Host link
---------

The data now leave rising-edge registers fixed beside their pads, and
``host_clk`` a falling-edge toggle register on the same branch through two
``sg13g2_dlygate4sd3_1`` cells and the same pad type. The lag of the forwarded
edge is half a period plus small terms (specification, Derivations).

.. list-table::
   :header-rows: 1

   * - sign-off item (mode_a and mode_b alike)
     - R17
     - R19
   * - output setup, fast
     - -0.067 ns (host_valid)
     - +0.442 ns (host_data[8])
   * - output hold, slow
     - +0.245 ns
     - +0.426 ns (host_data[11])
   * - output setup, slow
     - -
     - +1.307 ns
   * - output hold, fast
     - -
     - +1.675 ns
   * - port skew, core_clk, slow
     - 0.629 ns (falling-edge host registers)
     - 0.130 ns (18 port registers)

The margins are about 0.2 ns below the derivation's 0.67 and 0.56 ns; OCV on
the unshared branch and the spread of the registers along the east edge take
the rest. The chip bench's word-order checks on both edges pass
(``signoff run --only design,bench`` after the change, and the full run).

Shift
-----

Both partition clock ports carry ``scan_clk`` in shift through separate test
multiplexers. Two fixes:

* the partition's shift mode now times capture cycles too (``scan_en`` free,
  as at the top), and its flow repairs hold between the ports in a session of
  its own with 0.45 ns of inter-clock uncertainty (55 endpoints, 150 cells);
* the top's CTS stage measures the ports' shift arrivals and buffers the
  earlier test multiplexer's scan input only when that helps. R19: offsets
  -0.018, +0.057, +0.084 and +0.062 ns, mean 0.046 ns, so no buffer (a first
  version added one ``buf_4`` and made it -0.117 ns; the stage now takes out a
  buffer that overshoots).

Flat timing (``make check-flat-timing``) on R19:

.. code-block:: text

   check_flat_timing: PASS acq_chip mode_a slow: setup 0.385 ns (TNS 0.000 ns), hold 0.310 ns (TNS 0.000 ns)
   check_flat_timing: PASS acq_chip mode_a fast: setup 0.443 ns (TNS 0.000 ns), hold 0.065 ns (TNS 0.000 ns)
   check_flat_timing: PASS acq_chip mode_b slow: setup 0.155 ns (TNS 0.000 ns), hold 0.310 ns (TNS 0.000 ns)
   check_flat_timing: PASS acq_chip mode_b fast: setup 0.443 ns (TNS 0.000 ns), hold 0.065 ns (TNS 0.000 ns)
   check_flat_timing: PASS acq_chip shift slow: setup 5.670 ns (TNS 0.000 ns), hold 0.310 ns (TNS 0.000 ns)
   check_flat_timing: PASS acq_chip shift fast: setup 3.936 ns (TNS 0.000 ns), hold 0.065 ns (TNS 0.000 ns)

R17 had shift hold -0.196 ns (slow) at ``u_channel0/u_fifo/u_write_pointer_sync``.

Pad buffers
-----------

Every data input pad's buffer is inserted at the floorplan, placed on the
nearest free site to its pad (clear of the TopMetal1 straps) and fixed before
global placement; the top's two scan inputs get theirs after stitching. The
host output registers and the forwarded clock's register and delay cells are
placed and fixed the same way. The floorplan check holds all of them within
60 um of their pads (71 buffers and 19 registers pass; a buffer moved 200 um
fails it, ``tests/fixtures/floorplan/pad_buffer_far.tcl``). Sign-off
``electrical`` passes at every corner (R17: ``adc_data[36]`` at 1.299 ns
against 1.2 ns).

Clock multiplexer
-----------------

See mux-switch-cells.rst. On R19 (``make check-mux-switch``) the zero-delay runs
pass, adc_dclk passes with SDF at both corners, the fast corner passes, and at
the slow corner div2's high phase is 10 ps short (9.860 against 9.870 ns).
Commit c47f490 changes the div2 branch's buffer for that; it is in the R20
build and not yet measured on a full chip.

Other figures on R19
--------------------

.. list-table::
   :header-rows: 1

   * - item
     - R17
     - R19
   * - die
     - 3,637.44 x 3,520 um
     - 3,520 x 3,520 um (goal met)
   * - static IR drop, top
     - 0.377%
     - 0.918% (limit 1.5%), from the 5 um ring
   * - worst setup, slow
     - +0.210 ns (mode_a)
     - +0.393 ns (mode_a), +0.232 ns (mode_b, adc_data[34] capture)
   * - worst hold
     - +0.033 ns
     - +0.090 ns (fast)
   * - insertion, slow (own check)
     - 4.48 / 4.05 / 5.37 ns
     - 4.53 (core) / 4.41 (smp, mode A) / 5.86 ns (smp, mode B), limit 6.0
   * - skew across partitions and top
     - 0.559 / 0.417 ns
     - 0.441 / 0.414 ns, limit 0.8
   * - capture skew
     - 0.152 ns
     - 0.073 ns, limit 0.5
   * - idle power (own check)
     - 11.96%
     - 12.73% (11.34 against 89.07 mW), limit 15%
   * - chip mutants
     - 93.3%
     - 96.7% (29 of 30), control 80%
   * - routing DRC, KLayout deck, LVS, antenna
     - clean
     - clean

What failed or went unchecked on R19:

* ``macros``: the top's layout was made with the partition's placed abstract,
  whose obstructions end 0.625 um short of the routed abstract's that sign-off
  compares. The top is now synthesized on the routed abstract (R20).
* ``record``: R19 was not run with ``--record``.
* The mode B insertion of 5.86 ns leaves 0.14 ns to the 6.0 ns limit.

R20
---

The top rebuilt from commit c47f490 in a clean clone, on the R18 partition
(whose stages were unchanged by their inputs' content), to its final database
and filled GDS (route 605 s). Full ``signoff run --record``: 27 checks passed
(``macros`` now among them), two failed:

.. code-block:: text

   FAIL  clocks  26 of 27 items passed
         fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.2949 ns (at most 1.2),
         u_host/direct$_DFF_NN0_/CLK at 4.367, mean 3.072; 1 of 4 port registers over
   FAIL  drc     3 of 4 items passed
         fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage
         ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1600.00, 1200.00)

Shift port skew. In shift the port registers are the chains' ends, and the
falling-edge toggle register of ``host_clk`` heads chain 5, since the
stitching puts falling-edge flops first. Its arrival includes the ``scan_clk``
pad's fall delay (1.146 ns at slow against 0.289 ns for the rise), while the
other three ends are rising-edge registers; R19 had 1.1951 ns, 5 ps inside the
bar. The register is placed beside its pad for the host link's pin timing, so
commit 2c4f4f0 lists it under ``[[timing.offset]]`` with that reason; the
``clocks`` group then passes 27 of 27 on R20 (``--only clocks``). Its scan
input from ``scan_in[5]`` is still timed: setup slack 5.43 ns, hold 15.9 ns at
slow.

Metal3 density. The window from (1,200, 800) to (2,000, 1,600) um lies over
the two lower partitions' logic and the channel between them. The fill
script sized its big square once for the whole die (3.35 um on Metal3),
and over the logic the signal wires, each with 0.42 um of MFil.c on both sides,
leave few gaps for a footprint: the window held 11.2% drawn Metal3 and 12.8%
fill, 24.0% in all (R19: 25.7%). Commit 982df47 sizes the square per 200 um
tile to bring each tile to 45% and puts 1 um squares in the gaps on every
metal layer. Refilled from R20's unfilled GDS, the lowest windows are 30.0%
(Metal3), 31.1% (Metal2), 40.1% (Metal4), 43.7% (Metal5) and 40.8% (Metal1),
the highest 57.3% (limit 75%), and the layers reach 39 to 50% of the die
(Metal2 39.1% against Mn.j's 35%). The windows were measured by a short
script on 400 um cells, not by the kit's deck; the deck runs in the release.

Multiplexer switch with SDF on R20's final netlists (``make check-mux-switch``):
passes at both corners. At slow, div2's high phase is 9.889 ns at the
multiplexer's output against 9.879 ns at its input, and adc_dclk's low phase
5.472 against 5.462 ns; at fast, 9.990 against 9.980 ns and 5.702 against
5.692 ns. The zero-delay run passes (minimum phase 6.25 ns, 17 switches, no
sample lost or repeated). The ``mux_switch`` row leaves ``signoff/pending``.

The chip's power figure is 107.2 mW (R19 107.2, R17 66.6): the top's standard
cells 18.7 mW, the pads 15.8 mW (14.8 of it the 30 mA pad driving
``adc_clk_out``'s 15 pF), the SRAM 0.1 mW, and each partition 18.18 mW from
its own sign-off run. R17 counted the partitions at 8.14 mW, from the
activity of the earlier bench's run ``test=workload``; since R18 the
partition's main bench gives it from its run ``test=search``, which keeps the
correlation search busy (18.18 mW). Power has no target; idle power is the
project's own check.

CI (``.ci/run`` with an empty HOME, clean clone of commit 4a55ffe's
successor): 7 steps passed, 0 failed, including the partition's coverage and
mutants.

R21: release run of commit 982df47
-----------------------------------

``make signoff`` from a clean clone of commit 982df47 (2c4f4f0's offset
listing and the per-tile fill), 8 threads. The partition came out equal to
R18 and passed ``signoff run --record`` (SIGNOFF PASS, 28 passed) and
``--release``. The chip's ``--record`` run failed on ``slack`` alone; DRC,
with the new fill, passed (3 of 3), as did ``clocks`` (27 of 27):

.. code-block:: text

   FAIL  slack  58 of 60 items passed
         fail setup/mode_b/slow_1p08V_125C: -0.079041 ns (at least 0), adc_data[44] to
         u_capture/pmt_data[44]$_DFF_PN0_/D; 2 of 5370 endpoints miss, by 0.11 ns in all
         fail hold/shift/fast_1p32V_m40C: -0.01286 ns (at least 0), scan_in[4] to
         u_ring/ring_out$_DFF_PN0_/SCD; 1 of 5277 endpoints miss

The top's layout differs from R20's although the stage inputs were equal: the
floorplan databases match, and the global placement databases differ from the
legalization after scan stitching on (total displacement 40,693.8 against
40,700.4 um). The flow therefore does not repeat exactly at the chip level,
and a run's margins move with it: at global route the capture hold estimate
for ``pmt_data[44]`` read -1.255 ns (R20: -0.540 ns), so it took three
``dlygate4sd3_1`` cells where R20 took two (149 capture hold cells against 90).
Sign-off then found 1.93 ns (slow) and 1.43 ns (fast) of mode A hold left on
that register, and its mode B setup at slow 0.079 ns short. The cause of the
difference in stitching or legalization is not found; it is listed as open.

The chip's release run, and the own checks on R21, were stopped for the
fix below, so R21 is recorded with the sign-off above only.

R22: routed ECO on R21
----------------------

Commit 055f9fb adds the stage ``eco`` between route and final
(``flow/acq_chip/eco.tcl``). It extracts the routed database, measures each
mode at each corner in a session of its own, and then:

* where a capture register's mode B setup at slow is under 0.15 ns, takes out
  its capture hold cells one at a time, while mode A and mode B hold at both
  corners keep 0.10 ns after the most such a cell delays (0.90 ns at slow,
  0.45 ns at fast for ``dlygate4sd3_1``);
* where an endpoint has under 0.05 ns of hold in any mode, puts delay cells
  ahead of it for 0.10 ns, with a diode beside each, if its setup at slow in
  every mode has room;
* routes again the nets whose pins changed.

On R21's route (in a copy of its build folder) the stage took 16 capture hold
cells out and put one ``dlygate4sd2_1`` ahead of ``u_ring/ring_out``'s scan
input, 393 s at 8 threads; the router ended with 0 violations and
``check_antennas`` with 0. Its first version put no diode there, and sign-off
``antenna`` failed (ratio 733 on Metal2 against 200 at the new cell's input);
the diode cured it. The stage's own timing read up to 0.06 ns worse than
sign-off's on mode B setup and up to 0.03 ns better on hold, which its
targets cover. ``signoff run`` on the result (without ``--record``): 29 checks passed,
``slack`` 60 of 60, ``antenna``, ``drc`` and ``lvs`` among them; it failed
only ``record``, which compared its figures with R17's in ``runs/signoff.csv``
(power 107.61 against 66.607 mW, die 12,390,400 against 12,803,800 um2,
setup +0.216 against -0.067 ns). The release run R23 is in
``release-1.0.rst``.
