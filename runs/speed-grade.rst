Speed grade measurements on release 2.2
=======================================

Release 3.0 runs mode A's sample clock (``adc_dclk``, ``smp_clk``) at
10.0 ns behind the same 4 kHz mirror. Before any design change we measured
release 2.2's final build, R49 (commit 89dc849, tag ``v2.2``), for the bench
time, the clock pulse widths, the tracker's placement and the excepted
endpoints that release 2.2's record left untraced. All figures below are from
R49's build. The scripts read the build folder named by ``SPEED_GRADE_BUILD``
(``build`` by default) and write under ``build/speed_grade``. They are run by
``make -f scripts/speed_grade.mk speed-grade`` until the Makefile includes
that file.

Bench wall time
---------------

``scripts/speed_grade_bench.sh`` (target ``speed-grade-bench``) repeats every
run of sign-off's ``bench`` and ``gatesim`` (final netlist) checks from the
command files that sign-off leaves beside each log in R49's build, with the
binaries that sign-off built. Each run goes once as sign-off ran it (12.5 ns,
no extra plusargs) and once with ``+adc_period_ns=10 +mirror_hz=4000`` (chip)
or ``+smp_period_ns=10 +mirror_hz=4000`` (partition) put in ahead of
sign-off's ``+period_ns=10``. Runs go one at a time, and each bench is a
single-threaded Verilator model. The wall time is taken around the command;
Verilator's own figure agrees to within 0.03 s. The machine was shared with
flow runs, so repeated runs can differ by about 10%. The sample clock that
sign-off's probe measured in each run is in the table written by the script,
and it reads 10.000 ns in every 10 ns run.

.. list-table:: RTL runs, R49, wall time (s)
   :header-rows: 1

   * - level
     - run
     - 12.5 ns
     - 10 ns
     - result at 10 ns
   * - chip
     - ``test=workload``
     - 11.85
     - 12.99
     - BENCH PASS
   * - chip
     - ``test=control``
     - 10.02
     - 10.41
     - BENCH PASS
   * - chip
     - ``test=idle``
     - 1.18
     - 1.06
     - BENCH PASS
   * - chip
     - ``test=ring``
     - 1.01
     - 1.20
     - BENCH PASS
   * - chip
     - ``test=lock_lost``
     - 1.42
     - 1.44
     - BENCH PASS
   * - chip
     - ``test=interrupts``
     - 6.90
     - 8.08
     - BENCH PASS
   * - chip
     - all six
     - 32.38
     - 35.18
     -
   * - partition
     - all five (``search``, ``pixels``, ``reset``, ``fifo_full``, ``long_pixel``)
     - 0.37
     - 0.34
     - BENCH PASS in each

Every run at both periods ends with BENCH PASS, exits 0 and prints no error
or failed assertion. The chip's six runs take 35.2 s together at 10 ns, under
sign-off's 40 s note, against 32.4 s at 12.5 ns (sign-off's own figure for
R49 at 12.5 ns is 32.1 s). The mirror sets the simulated time (10 ms for the
workload at either period), so the 25% more sample cycles cost only about 9%
more wall time. The partition's runs are under 0.5 s each.

At gate level each run is repeated from the four starts that sign-off uses
(random starts 1 to 3 and all ones), on R49's final netlists with no delays.

.. list-table:: Gate-level runs on the final netlists, R49, wall time of the four starts together (s)
   :header-rows: 1

   * - level
     - run
     - 12.5 ns
     - 10 ns
   * - chip
     - ``test=workload``
     - 75.14
     - 89.81
   * - chip
     - ``test=control``
     - 65.80
     - 71.97
   * - chip
     - ``test=interrupts``
     - 47.27
     - 51.58
   * - chip
     - ``test=lock_lost``, ``ring``, ``idle``
     - 23.28
     - 24.75
   * - chip
     - all, 24 runs
     - 211.49
     - 238.11
   * - partition
     - all, 20 runs
     - 6.45
     - 6.85

All 44 gate-level runs pass at 10 ns, as at 12.5 ns. One start of the chip's
six runs takes about 60 s at 10 ns against 53 s at 12.5 ns.

Minimum pulse width
-------------------

``scripts/speed_grade_widths.tcl`` (targets ``speed-grade-widths-VIEW-CORNER-PERIOD``)
reads mode A's constraints with the sample clock's period set to 10.0 ns and
its setup uncertainty to 3% of it, as the speed probe does, with propagated
clocks, 5% OCV and the extracted parasitics. It lists every pin that has a
minimum pulse width arc in its Liberty view and a clock arriving, with the
widths needed for a high and a low pulse and the widths found there. A pulse
is measured between the rising and falling arrivals at the pin itself, both
early or both late, and the narrower of the two is kept. The pessimistic
width (early close against late open, no credit for the shared tree) is given
beside it.

Two timer behaviours had to be worked around. OpenSTA's own pulse-width
report (``report_check_types -min_pulse_width``) is empty under mode A's
constraints, since the crossing exceptions start from clocks. And
``report_arrival`` also prints the tags that time a generated clock's source
latency, whose falling arrivals leave out the edge time. At pins on the
source paths of ``smp_clk`` and ``host_clk`` that gives a low phase 5 ns too
short (0.77 ns at ``u_gate_a``), so the script reads only the clocks' own
tags.

The script has three views: the top's routed database with its SPEF (2,559
clocked sinks), the partition's database alone, and a flat view that links
both final netlists and reads the partition's SPEF into each copy (9,787
sinks, 3,946 on ``smp_clk``). The flat view is used below, because the
partition's own view starts from an ideal clock at its port. The top's sinks
give the same widths in both views to the picosecond.

.. list-table:: ``smp_clk`` sinks at 10.0 ns, R49 flat view, worst sink of each kind (ns)
   :header-rows: 1

   * - corner
     - kind (sinks)
     - high needed
     - high found (pessimistic)
     - low needed
     - low found (pessimistic)
   * - slow
     - flop (3,866)
     - 0.320
     - 5.800 (5.414)
     - 0.399
     - 4.113 (3.727)
   * - slow
     - clock gate (38)
     - 0.458
     - 5.783 (5.556)
     - 0.308
     - 4.131 (3.904)
   * - slow
     - scan lock-up latch (41)
     - none
     - 5.729 (5.306)
     - 0.200
     - 4.019 (3.639)
   * - slow
     - SRAM, edge table (1)
     - 0.400
     - 5.856 (5.471)
     - none
     - 4.051 (3.665)
   * - fast
     - flop
     - 0.141
     - 5.532 (5.372)
     - 0.175
     - 4.411 (4.251)
   * - fast
     - clock gate
     - 0.202
     - 5.526 (5.433)
     - 0.129
     - 4.418 (4.326)
   * - fast
     - scan lock-up latch
     - none
     - 5.504 (5.327)
     - 0.070
     - 4.379 (4.220)
   * - fast
     - SRAM, edge table
     - 0.120
     - 5.545 (5.385)
     - none
     - 4.397 (4.237)

The worst flop at both corners is ``u_boundary/pmt_pipe[19]``, the worst
clock gate ``u_clocks/u_gate_smp_ch3``, the worst latch ``scan_lockup_4_3``.
The SRAM's Liberty view asks only for a high pulse (0.4 ns at slow). The
partitions' ``smp_clk`` sinks are at least as wide as the top's (low 4.117 ns
at slow, ``u_channel3/u_fifo/u_core_reset_sync``).

.. list-table:: ``core_clk`` (10.0 ns today) for comparison, R49 flat view (ns)
   :header-rows: 1

   * - corner
     - sinks
     - high needed
     - high found (pessimistic)
     - low needed
     - low found (pessimistic)
   * - slow
     - line-buffer SRAMs (12)
     - 0.400
     - 5.863 (5.424)
     - none
     - 4.027 (3.585)
   * - slow
     - flops (5,637)
     - 0.196
     - 4.211 (3.789)
     - 0.347
     - 3.990 (3.553)
   * - fast
     - line-buffer SRAMs
     - 0.120
     - 5.561 (5.378)
     - none
     - 4.373 (4.187)

The low phase is short at every sink for the reason the speed probe gives:
the input pad passes a falling edge later than a rising one, which takes
about 0.9 ns from the low phase at the slow corner whatever the period. At
10 ns ``smp_clk``'s narrowest low phase (4.113 ns) is about that of
``core_clk``, which already runs at 10 ns (3.990 ns at ``u_control/idle_q[3]``;
the high 4.211 ns is at ``u_host/direct``, which takes the inverted clock).
At 12.5 ns the same ``smp_clk`` flop has 5.363 ns. Every sink keeps at least
3.7 ns over its need (3.3 ns on the pessimistic width), and the pulse width
is no limit for the speed grade.

Tracker placement
-----------------

``scripts/speed_grade_placement.py`` (target ``speed-grade-placement``, run
in ``openroad -python``) reads R49's routed chip database. It takes each
stage's registers by name (the speed probe's lists) and the logic that feeds
their data inputs, traced back to the first register or port, leaving out the
scan, reset and clock inputs. A gate that feeds two stages (118 gates) is
drawn in the earlier. Stage 6 is drawn in two colours, the frequency
(``preset``, ``nco_freq``) and the NCO phase (``nco_phase``). The script
writes ``runs/tracker-placement.png``, the core at about 4.75 um a pixel:
macros and partitions grey, other standard cells light grey, ``u_boundary``
pale blue, the capture strip's ``pos_data`` registers black, the lock
detector dark grey, and the stages red (1), orange (2), ochre (3), green (4),
blue (5), purple (6, frequency) and magenta (6, NCO phase). The squares at
the top left give the colours in that order.

.. list-table:: Extent of each group, R49 (um, cell centres)
   :header-rows: 1

   * - group
     - cells (registers)
     - x range
     - y range
     - centre
     - RMS radius
   * - 1, table look-up
     - 638 (42)
     - 1,493 to 1,770
     - 1,461 to 3,177
     - 1,557, 2,081
     - 199
   * - 2, mix products
     - 3,079 (65)
     - 1,446 to 1,788
     - 1,934 to 2,833
     - 1,604, 2,127
     - 136
   * - 3, ripple removal and in-phase filter
     - 514 (53)
     - 1,338 to 1,744
     - 1,741 to 2,134
     - 1,622, 2,057
     - 126
   * - 4, low-pass filter
     - 865 (32)
     - 1,257 to 1,449
     - 1,544 to 1,786
     - 1,333, 1,681
     - 59
   * - 5, PI filter
     - 1,326 (102)
     - 1,154 to 1,511
     - 1,317 to 1,631
     - 1,261, 1,516
     - 93
   * - 6, frequency
     - 1,384 (64)
     - 1,263 to 1,790
     - 1,185 to 1,533
     - 1,378, 1,408
     - 86
   * - 6, NCO phase
     - 248 (32)
     - 1,586 to 1,814
     - 1,178 to 1,518
     - 1,709, 1,370
     - 133
   * - capture ``pos_data``
     - 73 (12)
     - 1,703 to 3,178
     - 3,117 to 3,181
     - 2,229, 3,164
     - 576
   * - ``u_boundary``
     - 7,792
     - 345 to 2,155
     - 1,140 to 3,162
     - 1,849, 1,412
     - 331

The core spans 335 to 3,185 um on both axes, and the band between the two
rows of partitions runs from y = 1,043 to 2,461 um across the whole core. The
tracker is not spread over the band. Stages 2 to 6 sit in about 665 by 970 um
(x 1,150 to 1,815, y 1,160 to 2,130) around the edge table's SRAM (x 1,408 to
1,645, y 1,584 to 1,920), about a quarter of the band's width, west of the
core's centre. The loop runs round the SRAM: stages 1 to 3 to its north,
4 to its west, 5 to its south-west and 6 to its south. Stage 1 reaches up to the capture strip
at the north edge only through the buffers on ``pos_data`` in the gap between
the two north partitions. The steps between stage centres are 93, 88, 665,
237, 225 and 370 um (Manhattan), the longest from stage 3 to stage 4 across
the SRAM.

The same script times the worst path of each failing group of the speed
probe at 10 ns (slow corner, mode A, sign-off's derates) and adds up the
routed wire length from the database over the nets of the path.

.. list-table:: Worst path of each failing group at 10 ns, R49, slow corner
   :header-rows: 1

   * - group
     - slack (ns)
     - cells
     - cell delay (ns)
     - net delay (ns)
     - routed wire (um)
     - longest net (um)
   * - ``nco_freq`` from ``cfg_freq_load``
     - -2.148
     - 52
     - 11.096
     - 0.093
     - 3,090
     - 388 (``u_tracker/freq_next[11]``)
   * - ``integ`` from ``cfg_ki_shift``
     - -1.067
     - 70
     - 10.321
     - 0.071
     - 1,991
     - 312 (``net1257``)
   * - ``amplitude`` feedback
     - -0.215
     - 49
     - 9.419
     - 0.051
     - 1,745
     - 195 (``u_tracker/net1207``)

The slacks are the speed probe's. The cell delay includes the clock-to-output
delay of the launching register, and the net delay is the wire's own delay
from driver to load; the wire's load shows in the cell delays. The three
paths are logic depth, not distance: under 0.1 ns of each is in the wires.
On the worst path, ``cfg_freq_load`` passes through six fanout buffers and an
inverter (about 1.8 ns) before it reaches the frequency stage's select logic,
because one register drives the select of all 32 bits. The full path reports
are in ``build/speed_grade/placement/paths_10.0.txt``.

Power at 10 ns
--------------

The idle power check on R49's final netlists and typical parasitics, with the
bench at ``+adc_period_ns=10 +mirror_hz=4000`` and the windows it reports,
gives the figures below. ``runs/speed-grade-power.rst`` has the breakdown by
unit and kind and the cells behind the photomultiplier data.

.. list-table::
   :header-rows: 1

   * - sample period
     - idle (mW)
     - full load (mW)
     - idle against full load
   * - 12.5 ns
     - 8.980
     - 62.116
     - 14.46%
   * - 10 ns
     - 10.686
     - 67.258
     - 15.89% (over 15%)

Idle rises by 1.706 mW, mostly in the sample-domain loads (tracker 0.472 mW,
pad side 0.416, the sample clock tree 0.371, ``u_capture`` 0.256, the ring's
sample side 0.136). The photomultiplier data, which the digitizer keeps driving
with acquisition off, cost 2.550 mW at 10 ns (2.040 at 12.5 ns) in the hold
cells on the pad nets, the pad and wire buffers, the capture hold cells and
the gated registers' D pins.

Excepted endpoints of release 2.2
---------------------------------

Release 2.2 (R49) has 6,774 excepted endpoints at the chip against 6,770 in
release 2.1.1 (R43). The figure is the sum, over the exceptions, of the
endpoints that sign-off's audit lists under each (``covers`` rows of each
mode's slow-corner audit). In R49 these add up to 518 in mode A, 506 in
mode B and 5,750 in shift. The functional modes' constraints did not change
between the two releases, and neither did their counts.

Run E6 had timed R43's layout with release 2.2's shift constraints
(``scan_en`` free), and its audit gives 6,770, with every exception covering
what it covers in R49 except the two reset exceptions in shift:

.. list-table:: Endpoints covered in shift, by exception
   :header-rows: 1

   * - exception
     - E6 (R43's layout, release 2.2's constraints)
     - R49
   * - ``reset.sdc`` line 7, ``set_max_delay 20 -ignore_clock_latency -from rst_n``
     - 2,585
     - 2,587
   * - ``reset.sdc`` line 8, ``set_false_path -hold -from rst_n``
     - 2,585
     - 2,587
   * - ``scan.sdc`` lines 17 and 18, the functional inputs
     - 278 each
     - 278 each
   * - ``scan.sdc`` line 27, the outputs in shift
     - 20
     - 20

So freeing ``scan_en`` added no excepted endpoint, and the 4 come from the
layout. Comparing the endpoints whose paths start at ``rst_n`` in shift
(sign-off's ``sta.tsv``) in E6 and R49, R49 has two more, both router antenna
diodes on one net:

* ``ANTENNA_7/A`` and ``ANTENNA_8/A``, on ``net788``, the output of
  ``fanout789`` (``sg13g2_buf_2``), which buffers the top's ``smp_rst_n``.
  In shift, ``test_mode`` bypasses the reset synchronizers, so ``smp_rst_n``
  follows ``rst_n`` and both reset exceptions cover these pins: 2 pins, each
  counted twice.

R43 had the same net with no diode. Its only diode on a reset path from
``rst_n``, ``ANTENNA_23`` on ``net556``, is ``ANTENNA_26`` in R49 (the router
numbers its diodes afresh). The chip's layout changed from the tree stage on
in release 2.2 (the tree stage's shift repair now sees ``scan_en``'s hold
misses), and the router's antenna repair then put two diodes on ``net788``.
These are the 2 diodes that became newly timed in shift, so the 4 excepted
endpoints are the same pins as 2 of the 2,541 newly timed ones, and no
exception widened.

Not checked
-----------

* The bench and gate-level times come from the binaries that sign-off built
  for R49, repeated by command. No bench was compiled again, and sign-off
  itself was not run at 10 ns. Gate-level runs were timed on the final
  netlists only, not on the synthesized ones.
* The pulse widths are our own measurement, not sign-off's slack check,
  which does not run at 10 ns. Mode B and shift were not measured.
* The flat view finds 1,026 drivers without parasitics, against 363 in the
  top's database and 168 in the partition's. They were not examined one by
  one, and the flat view's widths at the top's sinks equal the database's.
* The placement picture shows the routed database's cell boxes only, with no
  wires, and the stage grouping depends on the register names of
  ``rtl/acq_tracker.sv``.
* The diode trace compares with E6, which holds R43's layout. R43's own
  audit under release 2.1.1's constraints is gone, so the claim that the
  other exceptions covered the same endpoints there rests on release 2.1.1's
  record (278 for the functional inputs) and on the equal totals.
