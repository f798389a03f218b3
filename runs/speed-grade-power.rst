Idle power at the 10 ns speed grade
===================================

Release 3.0 runs mode A's sample clock (``adc_dclk``, ``smp_clk``) at 10.0 ns
behind the same 4 kHz mirror. Idle standard-cell power must stay at most 15%
of full load. This note measures release 2.2's netlists at the new rate, names
the cells behind the rise, and gives the first recovery, a hold gate on the
photomultiplier inputs, with its estimate. The routed figures come from the
next full build.

Measurement
-----------

We ran the idle power check with ``--breakdown`` on R49's final netlists of
both levels and their typical-corner extraction, with the chip bench at
``+adc_period_ns=10 +mirror_hz=4000``. The check reads mode A's constraints
from ``constraints/acq_chip/mode_a.sdc``, so it ran from a copy of the tree
whose ``clocks_mode_a.sdc`` creates ``adc_dclk`` at 10.0 ns (``smp_clk`` is
generated from it). Every pin is annotated from the bench's dump (334,642
pins, none left out), so the period in the SDC hardly enters the figures.
The bench gives its own windows at this rate:

* idle: 976,417 to 1,126,415 ns (acquisition off, tracker locked, mode A);
* full load: 5,088,117 to 5,338,117 ns, one mirror period in sustained
  operation.

The 12.5 ns figures are R49's own check. The tables are made from the two
runs' breakdowns by ``scripts/power_rate_compare.py``. The "pads" unit holds
the cells that the flow put behind the pads (pad buffers, wire buffers and
hold cells at the top level), and "pad side" is their combinational part.
Clock counts clock buffers, clock gates and register clock pins.

.. code-block:: text

   check_idle_power: idle power: standard_mw 10.6864 top_mw 10.6714 partitions_mw 0.0150 ...
   check_idle_power: workload power: standard_mw 67.2575 top_mw 24.7879 partitions_mw 42.4696 ...
   check_idle_power: FAIL (idle 10.6864 mW, workload 67.2575 mW, 15.89% (limit 15%))

.. list-table:: Idle against full load, standard cells (R49's netlists)
   :header-rows: 1

   * - sample clock
     - idle (mW)
     - full load (mW)
     - ratio
     - limit 15%
   * - 12.5 ns (R49's check)
     - 8.980
     - 62.116
     - 14.46%
     - pass
   * - 10 ns
     - 10.686
     - 67.258
     - 15.89%
     - fail

.. list-table:: Standard-cell power by unit, mW (R49's netlists)
   :header-rows: 1

   * - unit
     - idle, 12.5 ns
     - idle, 10 ns
     - full load, 12.5 ns
     - full load, 10 ns
   * - u_clocks
     - 2.509
     - 2.880
     - 7.229
     - 8.256
   * - u_tracker
     - 2.094
     - 2.566
     - 2.104
     - 2.587
   * - pads
     - 1.773
     - 2.189
     - 1.772
     - 2.188
   * - u_capture
     - 1.022
     - 1.278
     - 1.146
     - 1.429
   * - u_ring
     - 0.687
     - 0.823
     - 0.681
     - 0.819
   * - u_control
     - 0.630
     - 0.630
     - 0.614
     - 0.614
   * - u_boundary
     - 0.222
     - 0.276
     - 5.123
     - 6.317
   * - u_peak
     - 0.000
     - 0.000
     - 1.517
     - 1.515
   * - u_host
     - 0.000
     - 0.000
     - 1.028
     - 1.035
   * - u_resets
     - 0.027
     - 0.029
     - 0.027
     - 0.029
   * - partitions (four)
     - 0.015
     - 0.015
     - 40.875
     - 42.470
   * - total
     - 8.980
     - 10.686
     - 62.116
     - 67.258

.. list-table:: Standard-cell power by kind, mW (R49's netlists)
   :header-rows: 1

   * - kind
     - idle, 12.5 ns
     - idle, 10 ns
     - full load, 12.5 ns
     - full load, 10 ns
   * - clock, top
     - 5.551
     - 6.445
     - 15.006
     - 17.332
   * - clock, partitions
     - 0.002
     - 0.002
     - 34.114
     - 35.361
   * - register, top
     - 0.627
     - 0.769
     - 1.097
     - 1.298
   * - register, partitions
     - 0.005
     - 0.005
     - 2.562
     - 2.795
   * - combinational, top
     - 1.207
     - 1.480
     - 3.559
     - 4.182
   * - combinational, partitions
     - 0.009
     - 0.009
     - 4.198
     - 4.313
   * - pad side, top
     - 1.580
     - 1.978
     - 1.579
     - 1.976

Idle rises by 1.706 mW (19%) and full load by 5.142 mW (8%), since at full
load most of the power is in the core domain, whose clock stays at 10 ns.
Every sample-domain load at idle grows with the rate, by close to 1.25:
the tracker (+0.472 mW), the pad side (+0.416), the sample clock tree
(u_clocks, +0.371), the capture unit (+0.256), the ring's sample side
(+0.136) and the edge table branch (u_boundary, +0.054). u_control runs on
``core_clk`` and stays at 0.630 mW.

The photomultiplier data
------------------------

The bench drives ``adc_data`` at every sample edge, the complement of the
word from 1.0 ns and the word from 5.5 ns, so each bit makes up to two
transitions a cycle (200 per us at 10 ns), with acquisition on or off.
``scripts/power_rate_pmt.sh`` repeats the idle dump and
``scripts/power_rate_pmt.tcl`` follows each ``u_pad_adc_data_N/p2c`` through
buffers and delay cells to its first register, and sums the cells by kind.
It stops on any other cell (it first failed on R49's antenna diodes, which
it now lists and passes) and on a bit that reaches anything but its own
capture register's D pin.

In R49's netlist every photomultiplier bit (``adc_data[47:0]``) has this
path:

#. two to four ``sg13g2_dlygate4sd3_1`` at the top level, on the pad's own
   net, that the clock tree stage's hold repair put in (148 cells named
   ``holdNNNN``);
#. for bits 33 to 37, one ``sg13g2_buf_8`` wire buffer (``wireNNNN``);
#. the floorplan's pad buffer ``pad_buffer_adc_data_N`` (``sg13g2_buf_4``),
   placed and fixed beside the pad;
#. one or two delay cells inside the capture unit (74 cells,
   ``u_capture/holdNNNN``: 58 ``sg13g2_dlygate4sd3_1``, 15 ``sd2``, one
   ``sd1``);
#. the register ``u_capture/pmt_data[N]$_DFF_PN0_`` (``sg13g2_sdfrbpq_1``),
   whose clock ``smp_pmt_gclk`` is stopped.

17 antenna diodes sit on these nets and draw nothing.

.. list-table:: Idle power of the photomultiplier paths, mW (R49's netlist)
   :header-rows: 1

   * - cells
     - count
     - 12.5 ns
     - 10 ns
   * - hold cells on the pad nets
     - 148
     - 0.764
     - 0.955
   * - pad buffers
     - 48
     - 0.361
     - 0.451
   * - wire buffers
     - 5
     - 0.146
     - 0.183
   * - hold cells in u_capture
     - 74
     - 0.457
     - 0.571
   * - capture registers (D pin)
     - 48
     - 0.312
     - 0.389
   * - total
     - 323
     - 2.040
     - 2.550

The 2.55 mW quoted for 80 MHz in the power recovery note for release 2.0
(pad-side buffers 1.60, capture hold cells 0.59, D pins 0.36) are whole-unit
rows. The same rows on R49's netlists sum to 2.558 mW at 12.5 ns, and 0.52 mW
of that belongs to the twelve mirror position bits, which must keep running
for the tracker. The photomultiplier bits alone draw 2.040 mW at 12.5 ns and
2.550 mW at 10 ns.

Hold gate on the photomultiplier inputs
---------------------------------------

``acq_capture`` now holds each photomultiplier input low while the
photomultiplier gate is closed. ``pmt_open`` is a copy of the gate's leaf
register ``smp_gate_leaf[5]``: it takes ``smp_gate_en`` from the boundary
generator on the ungated ``smp_clk`` and is set in reset, as the leaf is. The
gate's latch passes the leaf in the low phase after each edge, so
``pmt_open`` is high in exactly the cycles that end with an edge of
``smp_pmt_gclk``. An ``sg13g2_and2_2`` per bit (``u_capture/gen_hold[N].u_cell``)
sits between the pad net and the capture register. Kit cells are used
because from a plain AND synthesis made an inverter on each pad net and a
NOR behind it, and the inverter would keep switching.

* First sample. The gate opens one cycle after ``pmt_open`` rises, so the
  first gated edge sees the pad word through the AND, and the last gated edge
  comes before ``pmt_open`` falls. The new timing paths are ``pmt_open`` to
  each D pin, a full sample cycle, and its hold at the last gated edge, which
  the capture hold cells behind the AND cover.
* Scan. In shift the registers take their scan input, so the AND does not
  matter. In capture the gate follows its leaf, and the path captures the pad
  word when ``pmt_open`` holds 1, which a pattern can set since it is a scan
  flop of the same domain. A stuck-at-1 on an AND's B input is not
  observable, since the registers are not clocked while the gate is closed.
* Mode B is the same logic on ``div2``, and the control run switches to mode
  B and back.

Every run of both benches passes on the RTL at both rates (chip runs
``workload``, ``control``, ``idle``, ``ring``, ``lock_lost``, ``interrupts``
at the defaults and at ``+adc_period_ns=10 +mirror_hz=4000``; partition runs
``search``, ``pixels``, ``reset``, ``fifo_full``, ``long_pixel`` at the
defaults and at ``+smp_period_ns=10 +mirror_hz=4000``), with
``FIGURE search_cycles 11542`` at both rates. We also built the chip bench of
release 2.2 and of this change, as sign-off builds it, each with a wrapper
that hashes ``pmt_data`` at every falling edge of ``smp_clk_root``. The
hashes and edge counts are equal in all twelve runs. A variant that opens
``pmt_open`` one cycle late, so that the first sample of each acquisition is
zero, changes the hash of the workload and control runs, while the locked
bench still passes them.

Flow
----

The floorplan finds the capture registers with ``first_registers``, which
passes only buffers, inverters and delay cells. With the AND in the path it
found none of the 48 photomultiplier registers, the capture strips' regions
held only their fixed pad buffers, and global placement stopped with
GPL-0304 (diverged). The flow must pass the hold gates in
``first_registers`` and put each gate in its strip with its register.

For the saving, the hold cells must go in behind the AND. R49's clock tree
stage put 148 of them on the pad nets, ahead of the pad buffers, and those
would keep switching. The nets from each pad to its AND (the pad net and the
pad buffer's output) are to be marked do-not-touch in the floorplan, so that
repair can only delay the path behind the gate. Each AND must also be fixed
beside its pad buffer. Left to global placement, the gates gathered near the
middle of the west strip, where their common enable arrives from
``pmt_open`` in the band, up to 1,539 um from their pad buffers (median
439 um), and the pad buffers would drive those wires at idle.

We tried both changes on a copy of the flow, through the clock tree stage at
2 threads from this change's synthesis. Every gate then stands 5.3 um from
its pad buffer, and every photomultiplier path after the clock tree stage's
hold repair reads pad, pad buffer, AND, two to five delay cells and the
register, with no cell between the pad buffer and the AND. The stage's
estimate at the flow's 12.5 ns constraints gives the capture registers'
scan inputs the least setup slack of the sample clock (+0.05 ns,
``pmt_data[45]`` at SCD). Routing and sign-off were not run.

Estimate
--------

From the path figures above, with the pad buffers kept ahead of the gate,
against the same paths if the hold cells stay on the pad nets:

.. list-table:: Idle estimate with the hold gate, standard cells
   :header-rows: 1

   * - case
     - 12.5 ns: saving, idle, ratio
     - 10 ns: saving, idle, ratio
   * - every hold cell behind the gate, pad buffer ahead (flow change above)
     - 1.679 mW, 7.30 mW, 11.7%
     - 2.099 mW, 8.59 mW, 12.7%
   * - hold cells on the pad nets as in R49 (no do-not-touch)
     - 0.769 mW, 8.21 mW, 13.2%
     - 0.960 mW, 9.73 mW, 14.4%

The ratios take full load 0.1 mW higher than R49's (62.22 and 67.36 mW): the
48 ANDs switch with the data while the gate is open, about 7 fJ a
transition each in the kit's Liberty. While the gate is closed an AND draws
nothing but leakage, since the Liberty gives no internal power for an input
transition that leaves the output still. ``pmt_open`` adds one register on
the ungated root (about 4 uW at 10 ns). The pad buffer still switches: its
0.451 mW at 10 ns is counted as kept, although it then drives only the AND
beside it, so the first row is a lower bound of the saving.

Next candidates
---------------

Idle figures at 10 ns on R49's netlists:

.. list-table::
   :header-rows: 1

   * - item
     - idle at 10 ns
     - what could be saved
   * - tracker (u_tracker)
     - 2.566 mW: clock pins 1.645, combinational 0.669, other 0.251
     - it must run while locked. 84 of its 420 registers are clocked with
       their output still; gating those that form banks of 8 or more saves at
       most 0.37 mW
   * - ring's sample side (``acq_ring_smp``)
     - about 0.67 mW of u_ring's 0.817 mW of clock pins, the part that rose
       with the rate. Every one of u_ring's 323 registers holds at idle
     - a gate per configuration bank, opened by the write decode: most of
       0.67 mW, and the leaf buffers behind it
   * - edge table's ungated branch (u_boundary)
     - 0.170 mW of clock pins (39 registers, all holding) and 0.037 mW of
       its balance buffers
     - a gate opened while a table access is pending: about 0.2 mW
   * - sample clock trunks (u_clocks)
     - tree of ``smp_clk_root`` 1.54 mW (144 buffers), balance buffers
       0.17 mW, north strip trunk of the ungated branch 0.14 mW
       (``clk_strip_north_ungated_*``, six ``sg13g2_buf_16`` and two
       ``sg13g2_buf_8``)
     - falls with the gates above, whose leaf buffers stop. The north strip
       trunk clocks only the twelve position registers and one more sink
       through ``sg13g2_buf_16`` stages, so smaller trunk buffers there are
       worth a trial in the clock tree stage
   * - control's configuration (u_control)
     - 0.629 mW, 144 registers on ``core_clk``, all holding
     - not rate-dependent; a bank gate as for the ring, about 0.6 mW

None of these is done in this change.

Not checked
-----------

* The routed result, and the timing of ``pmt_open`` to the 48 D pins and of
  the capture hold behind the ANDs, come from the next full build.
* The figures follow the bench's stimulus, which drives the complement of
  each word in the invalid part of the cycle. A real digitizer switches less,
  so the absolute saving in a system is smaller, while the ratio test uses
  the same bench at both ends.
* The hash comparison of ``pmt_data`` is a scratch build and is not kept in
  the repository.
