Kirkham-ACQ integration notes
=============================

Kirkham-ACQ is a wire-bonded die with 128 pads in a ring, each with its bond
pad outside it. It takes the five-channel digitizer
bus on the west and north sides, drives the DDR host link on the east side,
and has its clocks, reset, register ring and scan ports on the south side.
These notes are for the engineer who puts the chip on the board and in the
head. The pin list with pad and bond pad positions is the generated pinout,
and what the pins mean is in the interface note.

Supplies
--------

The core runs from VDD and the pad ring from IOVDD. We sign off at three
corners, and the board supplies must stay inside the outer two.

.. list-table::
   :header-rows: 1

   * - corner
     - VDD
     - IOVDD
     - temperature
   * - slow
     - 1.08 V
     - 3.0 V
     - 125 C
   * - typical
     - 1.20 V
     - 3.3 V
     - 25 C
   * - fast
     - 1.32 V
     - 3.6 V
     - -40 C

.. list-table:: Supply pads
   :header-rows: 1

   * - net
     - cell
     - pads
     - west, north, east, south
   * - ``VDD``
     - ``sg13g2_IOPadVdd``
     - 8
     - 2, 2, 2, 2
   * - ``VSS``
     - ``sg13g2_IOPadVss``
     - 8
     - 2, 2, 2, 2
   * - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - 5
     - 1, 1, 2, 1
   * - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - 5
     - 1, 1, 2, 1

Every supply pad must be bonded. The core pads feed the TopMetal2 grid from
eight points on all four sides, and the static IR drop of the top (0.918% in
R26 against the 1.5% share of the top) was computed with all eight. The pads'
own current is not in that figure. The east side has two I/O supply pairs
because it drives 19 outputs at up to 100 Mwords/s.

Board loads
~~~~~~~~~~~

The constraints assume the board loads and edges below, and timing was
signed off with them. A heavier load slows the outputs beyond what was timed.

.. list-table::
   :header-rows: 1

   * - pins
     - pad cell
     - assumed board load or edge
   * - ``host_clk``, ``host_data[15:0]``, ``host_valid``, ``host_line_start``
     - ``sg13g2_IOPadOut30mA``
     - 5 pF
   * - ``adc_clk_out``
     - ``sg13g2_IOPadOut30mA``
     - 1 pF to 15 pF (the digitizer's clock input and its trace)
   * - ``ring_out``, ``scan_out[5:0]``
     - ``sg13g2_IOPadOut16mA``
     - 5 pF
   * - every input
     - ``sg13g2_IOPadIn``
     - 0.5 ns transition

Pin timing
----------

Every budget below is stated at the chip's pins against the clock at its own
pin, as the constraints write it. The chip's pad and tree delays are inside
the sign-off, so the board only has to deliver these windows at the pins.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - reference
     - window at the pins
   * - digitizer bus, mode A
     - ``adc_data[59:0]`` in
     - ``adc_dclk`` rising, 12.5 ns or 10.0 ns
     - valid from 5.5 ns after one edge to 1.0 ns after the next, captured at
       the next edge
   * - digitizer bus, mode B
     - ``adc_data[59:0]`` in
     - ``adc_clk_out`` rising at the chip's pin, 20 ns
     - valid from 10.0 ns after one edge to 2.0 ns after the next
   * - host link
     - ``host_data[15:0]``, ``host_valid``, ``host_line_start`` out
     - ``host_clk``, both edges, 20 ns period
     - setup 4.5 ns and hold 1.5 ns at the host for every edge (output delay
       4.5 ns maximum, -1.5 ns minimum)
   * - register ring
     - ``ring_frame``, ``ring_in`` in, ``ring_out`` out
     - ``ring_clk`` rising, 100 ns
     - 40 ns to the ring master on each side (input and output delay 0 to
       40 ns)
   * - scan, shift
     - ``scan_in[5:0]``, ``scan_en``, ``test_mode`` in, ``scan_out[5:0]`` out
     - ``scan_clk`` rising, 40 ns
     - 16 ns to the tester on each side (input and output delay 0 to 16 ns)
   * - chip reset
     - ``rst_n`` in
     - asynchronous
     - none at the pins, and the path inside the chip is bounded to 10 ns
       (20 ns in shift) with no hold check

Mode A. The digitizer forwards ``adc_dclk`` with its data, so the board must
keep the clock and the 60 data traces matched. Any skew between them comes out
of the window above. The window is the same at both rates. A data change must
come 1.0 ns to 5.5 ns after the ``adc_dclk`` edge at the pins, which leaves
7.0 ns to the next edge at 80 MHz and 4.5 ns at 100 MHz.

Mode B. The chip sends ``div2`` to the digitizer on ``adc_clk_out`` and the
bus is timed against that clock at the chip's own pin. The 2.0 to 10.0 ns
window therefore holds the whole round trip, which is the trace to the
digitizer, the digitizer's clock-to-output time and the data traces back. The
chip's own part, from ``div2`` through the ``adc_clk_out`` pad, is 2.6 to
5.0 ns at the slow corner over the 1 pF to 15 pF load and is timed inside.

Host link. The link is DDR. One word leaves on each edge of ``host_clk``, and
the host samples ``host_data``, ``host_valid`` and ``host_line_start`` on both
edges. At the pins each ``host_clk`` edge must come 4.5 ns to 8.5 ns after
the data change that it samples, which is the host's 4.5 ns setup and the
10 ns word time less its 1.5 ns hold. With the constraints' uncertainty
(0.6 ns setup, 0.05 ns hold) the timed window is 5.1 ns to 8.45 ns. The board
must match ``host_clk`` with the 18 data traces, since any skew between them
comes out of the host's setup or hold. Note that ``host_clk`` runs while
acquisition is on and while the core domain is in reset, and is stopped, high
or low, otherwise, so the host must not need a free-running clock. While ``host_valid`` is low, ``host_data`` and
``host_line_start`` are 0, and the first word of a line always comes on a
rising edge.

Register ring and scan. The chip samples on the rising edge and changes its
outputs just after it. The master or tester gets 40% of the period on each
side, which leaves ``ring_out`` settled 60 ns after an edge of ``ring_clk``
and ``scan_out`` 24 ns after an edge of ``scan_clk``, less the uncertainty of
3.0 ns and 1.2 ns that the constraints add.

Measured slack at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives worst slacks from the sign-off timing reports of run R26
(commit 59f2c67, release 1.1, see the run table), with 5% OCV and extracted
parasitics. Where an interface has no path of its own among the worst, its
slack is no worse than the worst of its mode, which the first rows give.

.. list-table:: R26 slack, ns
   :header-rows: 1

   * - check
     - slow
     - fast
     - worst path
   * - setup, mode A (every path)
     - +0.281
     - +0.393
     - inside the top (slow), host link (fast)
   * - setup, mode B (every path)
     - +0.583
     - +0.393
     - host link
   * - setup, shift (every path)
     - +5.636
     - +3.963
     - scan ports
   * - hold, every mode (every path)
     - +0.209
     - +0.116
     - ``adc_data[58]`` to its capture register in mode A (slow), inside the
       top (fast)
   * - host link output setup
     - +1.210
     - +0.393
     - ``host_valid``
   * - host link output hold
     - +0.524
     - +1.727
     - ``host_data[11]``

The host link's fast setup margin also bounds the duty-cycle error of
``core_clk`` that the link tolerates: the falling edge may come up to 0.39 ns
early at the fast corner.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock pin
     - frequency
     - runs in
     - setup, hold uncertainty
     - board requirement
   * - ``core_clk``
     - 100 MHz
     - mode A, mode B
     - 0.30 ns, 0.05 ns
     - must run whenever ``rst_n`` is high, since ``adc_clk_out`` and
       ``host_clk`` come from it
   * - ``adc_dclk``
     - 80 MHz or 100 MHz
     - mode A
     - 0.375 ns (80 MHz) or 0.30 ns (100 MHz), 0.05 ns
     - asynchronous to the others, must run before a switch into or out
       of mode A; must run or be held low at all times, ``rst_n`` and
       power-up included
   * - ``ring_clk``
     - 10 MHz
     - mode A, mode B
     - 3.0 ns, 0.05 ns
     - asynchronous, must run during and after ``rst_n``
   * - ``scan_clk``
     - 25 MHz
     - shift
     - 1.2 ns, 0.05 ns
     - held low outside test

Every clock is defined with a 50% duty cycle at its pin, and every input edge
is taken as 0.5 ns. The setup uncertainty is the margin that the constraints
keep for the source's jitter and on-chip effects together, so the jitter of a
board clock must stay well inside it.

A duty-cycle error of ``core_clk`` at its pin moves the edges of
``host_clk`` against the host data, so it comes out of the host link's setup
margin at the fast corner (see the specification, section Derived budgets).

``adc_dclk`` must run or be held low at all times, ``rst_n`` and power-up
included. Stopped high after mode A, it keeps ``smp_clk`` high until it
toggles again, so no source can be brought up, even after ``rst_n``. In mode
B the board must hold ``adc_dclk`` low where it does not run, because the
mode B constraints take it as held low. If it runs in mode B, it clocks only
the multiplexer's mode A side, whose paths mode A times.
During shift the tester must hold ``core_clk``, ``adc_dclk`` and ``ring_clk``
low, and in the functional modes ``scan_clk`` must stay low.

Duty-cycle distortion of the input pads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input pad ``sg13g2_IOPadIn`` passes a falling edge much later than a
rising one, so every clock reaches the core with a longer high phase and a
shorter low phase than at its pin. We read the pad's ``pad`` to ``p2c``
delays from its Liberty tables at the slow and fast corners (and at the
typical corner for reference). The input edge is the constraints' 0.5 ns,
which the pad tables, measured from 10% to 90%, read as 0.67 ns. The load is
the table point of 0.192 pF, close to the 0.19 to 0.26 pF that the four clock
pads drive in R17.

.. list-table:: Pad to p2c delay at 0.67 ns input slew (10 to 90%) and 0.192 pF
   :header-rows: 1

   * - corner
     - rise (ns)
     - fall (ns)
     - distortion (ns)
     - low phase at 10 ns (ns)
     - low phase at 12.5 ns (ns)
   * - slow
     - 0.320
     - 1.106
     - 0.786
     - 4.21
     - 5.46
   * - typical
     - 0.201
     - 0.831
     - 0.629
     - 4.37
     - 5.62
   * - fast
     - 0.130
     - 0.664
     - 0.534
     - 4.47
     - 5.72

The low phases assume 50% duty at the pin. The rise delay hardly depends on
the input edge, but the fall delay grows with it, by about 0.07 ns for every
further 0.1 ns of edge (20 to 80%) at the slow corner. A slow board clock edge
therefore shortens the low phase further, and a board duty-cycle error adds
to the distortion directly. The falling-edge registers and the lockup latches
see the shortened low phase, and the timer takes it into account, since it
uses the same tables. The low phase of ``adc_dclk`` agrees with what the
delay-annotated switch simulation sees at the multiplexer input (5.441 ns
slow, 5.691 ns fast at 12.5 ns, 4.190 ns and 4.449 ns at 10 ns).

100 MHz digitizer clock. With SDF and 50% duty at the pin, the shortest
``smp_clk`` phase at the root is the low phase, 4.160 ns at the slow corner
and 4.439 ns at the fast corner, so the pad and the multiplexer take 0.84 ns
and 0.56 ns from it. In mode A every register and clock gate on ``smp_clk`` is
timed at the rising edge, so the duty cycle at the pin enters no setup or hold
check. It sets the two phases at the root. For a clock that is high for a
fraction D of the period at the pin:

* low phase at the root, slow corner: (1 - D) * 10 ns - 0.84 ns
* high phase at the root, fast corner: D * 10 ns + 0.56 ns

Each must stay above the minimum pulse width of the cells that the tree
clocks, at most 0.85 ns in the kit's slow Liberty (the flops and
``sg13g2_slgcp_1`` at a 0.52 ns clock edge), so the cells alone would take D
from 3% to 83%. Sign-off and the switch check saw 50% only, so the board must
hold the digitizer's clock between 45% and 55% high at the chip's pin. At 55%
the low phase at the root is 3.66 ns, and at 45% the high phase is 5.06 ns.

Mode switch
-----------

``smp_clk`` is ``adc_dclk`` in mode A (80 MHz or 100 MHz) and ``div2`` in
mode B (50 MHz). ``CLK_SEL`` can be written only while acquisition is ``IDLE``, and
the glitch-free multiplexer needs both sources running while it switches. We
switch modes in this order:

#. Write ``ACQ_CTRL.run`` = 0. Acquisition enters ``STOPPING``, finishes the
   pair in progress, and the core side drains until ``host_valid`` is low.
#. Wait for ``RING_STATUS[4]`` (acquisition idle) to read 1. It is a ring
   register, so it can be polled even while the sample domain refuses
   accesses.
#. Make sure both sources run. For mode A the digitizer must forward
   ``adc_dclk``, and for mode B the digitizer must take its clock from
   ``adc_clk_out``.
#. Write ``CLK_SEL`` (1 for mode A, 2 for mode B) and poll
   ``RING_STATUS[1:0]`` until it reads the same value. While it reads 0 the
   multiplexer has no source, and accesses to the sample domain are refused.
#. Load the NCO preset for the new sample rate, ``FREQ_LO`` first and then
   ``FREQ_HI``. The preset is the mirror frequency over the sample rate times
   2^32, for a 4 kHz mirror 0x000346DC at 80 MHz, 0x00029F17 at 100 MHz and
   0x00053E2D at 50 MHz. The reset preset is the 80 MHz one, which is 5 kHz
   at 100 MHz, so a 100 MHz part must load its preset after every reset of
   the sample domain.
   Set ``LOOP_CFG`` and ``LOCK_THRESH`` for the mode and zoom (see the
   specification, section Tracker loop).
#. Write ``ACQ_CTRL.run`` = 1. Acquisition restarts with a forward line. The
   lock flag (``ACQ_STATUS[2]``) shows when the tracker has settled at the new
   rate. From release 1.3, write ``ACQ_STATUS`` with bit 4 set once it has,
   so that the lock-lost flag (``ACQ_STATUS[4]``) then tells of a later loss.
   At 100 MHz a start near π can set the lock flag once and drop it before the
   lock holds, so we clear the flag no earlier than 1.1 ms after the preset
   load.

A write of ``CLK_SEL`` outside ``IDLE`` is refused, so a switch can never cut
a line.

Resets
------

``rst_n`` is asserted asynchronously and synchronized separately into the
core, sample and ring domains, each of which leaves reset two cycles of its
own clock after the release.

#. Hold ``rst_n`` low with ``core_clk`` and ``ring_clk`` running, as the
   benches do. While ``rst_n`` is low, ``adc_clk_out``, ``host_valid`` and
   ``ring_out`` are low.
#. Release ``rst_n``. The ring domain leaves reset after two rising edges of
   ``ring_clk``, so the first ring frame may start at the third. The response
   to that first frame is all zeros.
#. No sample clock is selected after ``rst_n``, so the sample domain stays
   in reset until ``CLK_SEL`` is written and ``smp_clk`` has run for two
   cycles. ``RING_STATUS[3]`` reads 0 once it has left reset.

The ring can also hold the core domain (``RESET[0]``) or the sample domain
(``RESET[1]``) in reset alone. Neither disturbs ``div2``, ``adc_clk_out`` or
``smp_clk``, since only ``rst_n`` resets the divider, the multiplexer's select
registers and the ring. ``RING_STATUS[2]`` and ``RING_STATUS[3]`` show the two
resets. While a domain is in reset the ring refuses every access to it, and
the refused bit of the response says so. The effect of each reset on traffic
in flight is given in the interface note, section Resets.

Acquisition on and off
----------------------

Writing ``ACQ_CTRL.run`` = 1 in ``IDLE`` arms acquisition. The clock gates
open, and the chip waits for the next forward half-period of the NCO and then
for its first forward line start before it enters ``RUNNING``. Acquisition
therefore always begins with a forward line, and ``host_clk`` starts to run
once the core gates are open.

Writing ``ACQ_CTRL.run`` = 0 moves to ``STOPPING``. The chip finishes the pair
in progress, drains every queued search and readout so that every accepted
line leaves the host link exactly once, and then closes the gates and returns
to ``IDLE``. A write of 1 during ``STOPPING`` is held as a pending start
(``ACQ_STATUS[3]``) and is carried out on entering ``IDLE``, and a write of 0
clears it. The edge table and ``CLK_SEL`` can be written only in ``IDLE``.

Clock gates
-----------

Two kinds of clock gate stop clocks that no register needs. Root gates in
``acq_clocks`` stop each partition's two clocks, the boundary generator's
compare logic, the photomultiplier capture registers, the peak unit and the
host link while acquisition is off. From release 2.0, gates inside each
partition also stop three register banks in every cycle in which they hold:
each of the FIFO's 8 storage entries (``smp_clk``), the FIFO's read register
and the correlator's accumulators (``core_clk``). All are the kit's
``sg13g2_slgcp_1`` behind ``acq_clock_gate``. Nothing of them shows at the
partition's pins, and its timing views already hold the gated branches'
latency. Each gate's enable is timed against its clock pin (the cell's setup
and hold arcs) in every mode and corner by sign-off. The integrator has no
constraint to add for them.

From release 2.1 the test enable of every gate on a scan clock path is
``scan_en``, so shift clocks every register and a capture cycle clocks each
gate's registers only when its functional enable is high:

.. list-table::
   :header-rows: 1

   * - gates
     - test enable
     - in capture (``scan_en`` low)
   * - FIFO storage entries, FIFO read register, correlator accumulators
       (inside each partition)
     - ``scan_en``
     - the bank is clocked when its enable, made from scan flops, is high
   * - root gates of the partitions, boundary generator, capture registers,
       peak unit and host link
     - ``scan_en``
     - the unit is clocked when its leaf register holds 1, so a pattern for a
       partition sets that partition's two leaves
   * - the sample clock multiplexer's two source gates
     - held at 0
     - not on a scan clock path, since the test multiplexer replaces their
       output

Release 2.0 used ``test_mode``, which left every gate open through capture.
The partition's ``scan_en`` port now reaches clock gate enables as well as
scan flops, and its shift mode times those paths. At the top, release 2.1.1's
shift mode holds ``scan_en`` at 1, so sign-off does not time the root gates'
test enables there; from the commit after its record the top's shift mode
leaves ``scan_en`` free and times them with the pin's scan budget (40% of the
scan period on each side).

Test
----

``test_mode`` high puts ``scan_clk`` on every clock root and bypasses the reset
synchronizers, so ``rst_n`` reaches every register directly. In test mode the
ring's ``RESET`` bits are ignored. ``scan_en`` high makes every scan flop take
its scan input and opens every clock gate. The divider and the multiplexer's
select registers run on the raw sources and are on no chain, which is why the
tester holds the functional clocks low during shift. ``rst_n`` must stay high
during shift.

.. list-table:: Scan chains
   :header-rows: 1

   * - chain
     - ports
     - runs through
     - length (scan flops)
     - clock branches
     - lockup latches
   * - 0 to 3
     - ``scan_in[c]``, ``scan_out[c]``
     - ``u_channel0`` to ``u_channel3``, one each
     - 1,783 each
     - 2
     - 1
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - the top
     - 1,260
     - 5
     - 4
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - the top
     - 1,261
     - 8
     - 6

The lengths come from the scan shift check on R26's final netlists, which
shifted a pattern through all six chains with random values on the
functional inputs. A lockup latch (``sg13g2_dllrq_1``, open while
its clock is low) follows the last flop of each clock branch except where a
falling-edge flop feeds a rising-edge one, so a latch adds no stage and a
chain's length equals its scan flops. No chain ends on a synchronizer's first
stage or on a falling-edge flop.

Shift (``shift`` mode, ``test_mode`` held at 1 and ``scan_en`` free) times
the shift cycles and the capture cycle between them against ``scan_clk``.
These paths stay untimed or only bounded:

* ``ring_out``, ``host_clk``, ``host_data``, ``host_valid`` and
  ``host_line_start`` are false paths, so the tester must not strobe them
  during shift.
* ``adc_data``, ``ring_frame`` and ``ring_in`` are bounded to one scan period
  (40 ns) with no hold check. The test program must hold these functional
  inputs steady from the last shift cycle of a pattern through its capture
  cycle. A register takes them only in capture, and since they do not change
  at that edge, shift mode declares their hold a false path. Because of the bound, sign-off
  takes them as asynchronous inputs in shift and lists their 200 paths to the
  capture registers and the ring's registers as a static crossing, which it
  does not verify.
* ``rst_n`` reaches the asynchronous reset of every register through the
  synchronizers' bypass, bounded to 20 ns with no hold check. The tester must
  hold it high through shift and capture. Sign-off lists its 2,575 reset pins
  in shift as a crossing of scheme other, not verified.
* ``test_mode`` is timed in no mode, since every mode holds it constant.

In the functional modes ``scan_in`` is a static input bounded to 24 ns, and
the path to ``scan_out`` is bounded to 24 ns with no clock.

Hand-off views
--------------

``make handoff`` writes the views of each level from its final database into
``build/handoff/acq_chip/`` and ``build/handoff/acq_channel/``
(``scripts/handoff.tcl``), and the chip's pinout into ``build/handoff/``.
The table names the chip's files. The partition's set has the same files with
``acq_channel`` in the names, made from its own final stage, except its
abstract and Liberty views: those are the views that the top was built and
signed off with (``flow/acq_channel/views.tcl``), written one corner a session
from the flow's constraints with the clock ports' driving cell left out, so
that no arc counts it. ``make handoff`` runs ``scripts/check_liberty_view.py``
on every Liberty view it hands off and stops on an arc related to its own
pin or a value that is not finite.

.. list-table::
   :header-rows: 1

   * - file
     - mode or corner
     - how it is made
   * - ``acq_chip.lef``
     - none
     - abstract of the final database (``write_abstract_lef
       -bloat_occupied_layers``)
   * - ``final.gds``
     - none
     - the final DEF streamed by KLayout with the kit's, the SRAM's and the
       partition's GDS, then the top's metal and active fill and the kit's
       seal ring added by ``scripts/fill_chip.py``
   * - ``final.v``
     - none
     - the final database's netlist, without fill, decap and I/O filler
       cells
   * - ``final_typ.spef``, ``final_slow.spef``, ``final_fast.spef``
     - typical, slow, fast
     - one nominal OpenRCX extraction in the final stage, written as is for
       typical and with resistance and capacitance scaled by 1.12 (slow) and
       0.88 (fast)
   * - ``acq_chip_mode_a.sdc``, ``acq_chip_mode_b.sdc``, ``acq_chip_shift.sdc``
     - mode A, mode B, shift
     - each mode's constraints read on the final database, the clocks set
       propagated, and written back by ``write_sdc``
   * - ``acq_chip_slow.lib``, ``acq_chip_typ.lib``, ``acq_chip_fast.lib``
     - mode A at each corner
     - ``write_timing_model`` with that corner's Liberty and SPEF and the
       mode A constraints, clocks propagated, in a session for each corner,
       without the generated clocks defined on output ports (``adc_clk_out``
       and ``host_clk``), for which the writer makes arcs from a pin to
       itself with tables it never sets (``runs/repeat.rst``). ``host_clk``
       then has its toggle register's arc from ``core_clk``'s falling edge;
       ``adc_clk_out`` has no arc, since the writer makes arcs only from
       clocks defined on ports: its timing is in the SDC and SPEF. The views
       hold no setup or hold arc for inputs captured by internal generated
       clocks (``adc_data`` on ``smp_clk``) for the same reason
   * - ``pinout.rst`` (chip only, also copied to ``doc/``)
     - none
     - ``scripts/pinout.tcl`` on the final database

Metal-only changes
------------------

From release 1.2 both levels hold spare cells, so that a change of function
can be made on the routed chip in metal only. A group holds two reset flops
(``sg13g2_dfrbpq_1``), two NAND2, two NOR2, two inverters, a MUX2, an XOR2, an
A21O, an O21AI, a BUF2, a delay cell (``sg13g2_dlygate4sd3_1``) and the tie
cell that holds their inputs low. The partition has 12 groups on a 6 x 2 grid
under its SRAM row, and the top has 21 (18 in releases 1.2 and 1.3) beside its logic, the capture strips
and the host corridor, so that no register is more than 500 um from a group
(``runs/spares.rst`` gives the places and the reasoning). Spare cells are
named ``spare_GG_ROLE``, are ``dont_touch`` and fixed, and their outputs have
no net. Spare flops are off the clock tree and the scan chains, so a flop that
a change takes needs its clock, reset and data pins connected, and is not
scanned.

Release 1.3 made ``ACQ_STATUS[4]`` this way on release 1.2's chip. From
release 2.0 the flag is in the RTL and its two registers are ordinary scan
flops, so release 1.3's patch no longer applies to the sources. Its make
targets (``eco/eco.mk``: ``make eco``, ``make signoff-eco``), the patch and
derivation (``eco/lock_lost/``) and the changed chip's sign-off configuration
(``signoff/acq_chip_eco.toml``) are kept at tag ``v1.3``, where one command
rebuilds release 1.3: in a clean clone, ``git checkout v1.3`` and then
``make signoff-eco``.

A change is made as in release 1.3:

#. Change the RTL, model and bench in a patch (the sources stay as released,
   so that ``make`` still rebuilds the base), and specify the change.
#. Synthesize the patched RTL with the base's settings and find the registers
   whose fan-in cone differs from the base's netlist. Map only those cones
   onto the cells of the nearest spare group.
#. Write the mapping as a patch file. Each line is one of ``net NAME PIN`` (the
   base's net on a pin), ``clock NAME PIN`` (the leaf of that pin's clock tree
   nearest the spare), ``connect SPARE/PIN NAME`` (a spare's pin onto a net, a
   new one if the name is not declared) and ``move PIN NAME`` (a design pin
   onto another net).
#. Check the base against its recorded SHA-256 figures
   (``scripts/base_digest.py``; release 2.0's are in
   ``runs/release-2.0-base.sha256``) and stop on any difference, apply the
   patch with ``flow/acq_chip/eco_metal.tcl`` (connects the pins, routes the
   touched nets again, stops if any cell was added, removed, moved or
   resized), stream and fill the GDS, and write the mask change list
   (``scripts/mask_changes.py``), which fails if any layer below Metal1
   differs.
#. Sign off the changed chip with the ``frozen`` check against the base's
   final database (base layers, placement, pins, pin order and outline kept),
   prove the changed netlist against the new synthesis (``equiv``), run the
   new bench, and run the project's own checks on the changed netlists.
   Tag ``v1.3`` holds the make targets and configuration that do this for
   release 1.3; a later change takes them over with the new base's tag.

Sign-off state
--------------

Release 3.3 (runs R70 and R71, ``runs/release-3.3.rst``) is the current
release. It keeps release 3.2's pins, budgets, function and partition layout.
Its pad ring keeps 1 um between each supply pad and the pads beside it, so the
pads' centres lie 6 um further out than in release 3.2.1 and move along their
side by up to 6 um on the west and north and up to 25 um on the east and south
sides, where the pads are spread over the row; the generated pinout gives
every pad and bond pad position. Both levels are SIGNOFF PASS with ``--release``, with 29 checks at
the partition and 30 at the chip (R71). Every own check passed in R71, the pad ring check among them.
``signoff/pending`` is empty. Idle power at a 10 ns sample clock is 14.82% of
full load, and ``smp_clk``'s insertion delay in mode B is 5.947 ns against
6.0 ns.

The state of earlier releases is kept in ``runs/releases.rst`` and in each
release's record (``runs/release-*.rst``).
