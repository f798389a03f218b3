Kirkham-ACQ specification
=========================

Kirkham-ACQ resamples a resonant-galvo scan onto a pixel grid. A phase tracker
locks an NCO to the mirror's position signal, a boundary generator turns the
NCO phase into pixel-close events, and four channel partitions integrate the
photomultiplier samples into pixels, store forward and backward lines, find the
line-phase offset between them by correlation, and stream aligned pixels to the
host. Pins, registers, formats and outcomes are in the interface note; this
note covers the structure, the internal signals and the derived budgets.

Top units and internal signals
------------------------------

The top ``acq_chip`` holds the pad ring and these units.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``acq_clocks``
     - all roots
     - divider, glitch-free multiplexer, test multiplexers, root gates with
       their enable leaf registers, ``adc_clk_out``
   * - ``acq_resets``
     - all roots
     - reset synchronizers and test bypass
   * - ``acq_ring``
     - ``ring_clk``, ``smp_clk``, ``core_clk``
     - ring slave, ring-to-sample and ring-to-core handshakes, every register
       of the map
   * - ``acq_capture``
     - ``smp_clk`` (position), gated ``smp_clk`` (photomultipliers)
     - capture registers
   * - ``acq_tracker``
     - ``smp_clk``
     - mixer, filters, PI loop, NCO, lock detector
   * - ``acq_boundary``
     - ``smp_clk`` and its gated branch
     - acquisition state (sample side), edge table, edge compare, weights,
       sample delay, event registers to the partitions
   * - ``acq_control``
     - ``core_clk``
     - acquisition state (core side), line bookkeeping, job queue, core gate
       enable
   * - ``acq_peak``
     - gated ``core_clk``
     - search passes, lag sums, peak
   * - ``acq_host``
     - gated ``core_clk``
     - readout commands, interleaving, DDR output, ``host_clk``

Signals between top units (all levels unless called a pulse; a pulse is one
cycle of its domain):

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - domain
     - meaning
   * - ``pos_data[11:0]``, ``pmt_data[47:0]``
     - capture
     - tracker, boundary
     - sample
     - capture register outputs (sample n in cycle n)
   * - ``nco_phase[31:0]``, ``nco_freq[31:0]``
     - tracker
     - boundary, ring
     - sample
     - θ_n and f_n in cycle n
   * - ``locked``
     - tracker
     - ring
     - sample
     - lock flag
   * - ``cfg_run``
     - ring
     - boundary
     - sample
     - ``ACQ_CTRL.run``
   * - ``cfg_freq[31:0]``, ``cfg_freq_load`` (pulse)
     - ring
     - tracker
     - sample
     - preset, and the pulse that loads it and clears the integrator
   * - ``cfg_lpf_shift[3:0]``, ``cfg_kp_shift[4:0]``, ``cfg_ki_shift[4:0]``,
       ``cfg_lock_thresh[15:0]``
     - ring
     - tracker
     - sample
     - loop settings
   * - ``cfg_baseline_shift[3:0]``, ``cfg_edge_last[15:0]``
     - ring
     - boundary (and partitions)
     - sample
     - settings
   * - ``tbl_we``, ``tbl_re`` (pulses), ``tbl_addr[9:0]``,
       ``tbl_wdata[15:0]``
     - ring
     - boundary
     - sample
     - edge table access, issued only in ``IDLE``
   * - ``tbl_rdata[15:0]``
     - boundary
     - ring
     - sample
     - read data, valid from the second cycle after ``tbl_re`` until the next
       access
   * - ``acq_state[1:0]``, ``start_pending``, ``pairs_dropped[15:0]``
     - boundary
     - ring
     - sample
     - acquisition status
   * - ``smp_gate_en``
     - boundary
     - clocks
     - sample
     - opens the sample gates one cycle later
   * - ``smp_active``
     - boundary
     - control
     - sample to core
     - ``ARMED`` or ``RUNNING``, or ``STOPPING`` with the sample gates open
   * - ``core_idle``
     - control
     - boundary
     - core to sample
     - core state ``IDLE``
   * - ``buf_busy[2:0]``
     - control
     - boundary
     - core to sample
     - a line buffer holds a line with a job to come
   * - ``core_gate_en``
     - control
     - clocks
     - core
     - opens the core gates one cycle later
   * - ``peak_start`` (pulse), ``peak_fbuf[1:0]``, ``peak_bbuf[1:0]``
     - control
     - peak
     - core
     - start a search
   * - ``peak_done`` (pulse), ``lag_value[6:0]``, ``lag_found``
     - peak
     - control, host, ring
     - core
     - search finished; lag held until the next search
   * - ``host_start`` (pulse), ``host_buf[1:0]``, ``host_shift``
     - control
     - host
     - core
     - start a line readout
   * - ``host_done`` (pulse), ``host_busy``
     - host
     - control
     - core
     - last word sent; a readout runs or ``host_valid`` is high
   * - ``core_state[1:0]``, ``search_busy``, ``gates_open``,
       ``queue_depth[2:0]``, ``pairs_done[15:0]``, ``search_cycles[15:0]``,
       ``search_max[15:0]``
     - control
     - ring
     - core
     - status registers
   * - ``clk_sel[1:0]``, ``ring_core_rst``, ``ring_smp_rst``
     - ring
     - clocks, resets
     - ring
     - ``CLK_SEL`` and ``RESET`` register bits
   * - ``clk_sel_now[1:0]``
     - clocks
     - ring
     - mixed (synchronized in the ring)
     - source the multiplexer has selected

Crossings use the synchronizer wrapper ``acq_sync`` (two flops) in the
receiving domain, and resets enter a domain through ``acq_reset_sync``. A
register outside these wrappers never samples another clock's register
unless one of its own domain's registers qualifies the value (an enable or
a synchronized request), and never samples an asynchronously asserted reset
unless every assertion of that reset also clears the register itself. ``buf_busy`` bits are synchronized one by one, since each is
a separate flag that changes only between line starts.

Buffer claims (``acq_boundary``). ``buf_busy`` shows a line start's hold only
after the start has passed the event registers, a front end, a FIFO, the
report join, the bookkeeping registers and the synchronizer. This took at
most 16 sample cycles in the claim latency probe of the release 3.1 run
record, and a FIFO that holds words adds up to 8 ``core_clk`` cycles. The boundary generator therefore
claims each buffer that it hands out, and a claimed buffer counts as busy
until ``buf_busy`` shows its hold. A hold shorter than a sample period can
pass unseen, and a line start that the core side never takes (around a core
reset) brings no hold at all, so a claim also ends once it has lasted 256
gated sample cycles. Claims survive a restart and clear with the sample reset.
Line starts that come faster than this loop, as at mirror turns of a few
samples, drop pairs and never give one buffer to two lines. Only a
``core_clk`` stopped for longer than the claim could break the rule, and
that does not happen in operation (see Pixel FIFO).

Line bookkeeping (``acq_control``). Each partition reports line starts, line
ends and drops as pulses; the core side acts on a report once all four
partitions have given it. On a forward line start it marks the buffer busy
and notes it as the pair's forward buffer. On a backward line start it marks
that buffer busy and queues the forward line's readout. On a backward line end
it queues the search of the pair, which, when done, frees the forward buffer
and is followed by the aligned readout of the backward line, which frees the
backward buffer. A drop frees the pair's buffers. Jobs run one at a time in
queue order.

A pair queues three jobs into the four-entry queue, one at its backward start
and two at its backward end, and only one pair is open at a time. A backward
start is therefore taken only while at most one job waits. Otherwise the pair
ends as if dropped and queues nothing, so the queue cannot overrun. With the
buffer claims this does not occur, because a backward line's buffer is free
only once the previous pair's search is done, which leaves at most that
pair's backward readout waiting.

The four partitions receive the same events, commands, resets and gated
clocks, and their reports depend only on the marker, last and index bits of
the words leaving their FIFOs, which follow the events alone. The
photomultiplier data reach only the sum and count fields. In simulation, of
the RTL and of zero-delay netlists alike, the four reports of a line start,
line end or drop therefore arrive in the same core cycle, and no sequence at
the chip's ports makes them arrive apart. The join (``acq_ctl_join``) is kept
for silicon, where each FIFO's write pointer reaches ``core_clk`` through its
own synchronizer and one partition can take a word a cycle before another.
Its partial-set logic cannot be reached by a chip bench. An assertion in the
join requires the four reports to come together in every simulation, and a
join that lost a drop would leave its pair open, with the core side in
``DRAINING`` after the sample side has stopped.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - modes
   * - ``core_clk``
     - pad
     - 10 ns
     - mode_a, mode_b
   * - ``adc_dclk``
     - pad, asynchronous to all others
     - 12.5 ns (80 MHz digitizer) or 10.0 ns (100 MHz)
     - mode_a
   * - ``div2``
     - ``core_clk``/2 in ``acq_clocks``
     - 20 ns
     - mode_a, mode_b
   * - ``smp_clk``
     - glitch-free multiplexer of ``adc_dclk`` or ``div2``
     - as ``adc_dclk``, or 20 ns
     - mode_a or mode_b
   * - ``ring_clk``
     - pad, asynchronous
     - 100 ns
     - mode_a, mode_b
   * - ``scan_clk``
     - pad, replaces every clock above at the test multiplexers
     - 40 ns
     - shift
   * - ``host_clk``
     - toggle register in ``acq_host`` on the falling edge, forwarded
     - 20 ns
     - mode_a, mode_b
   * - ``adc_clk_out``
     - ``div2`` forwarded to the digitizer
     - 20 ns
     - mode_a, mode_b

Each domain root has one test multiplexer, placed after the divider and after
the glitch-free multiplexer, so no clock path passes two. The divider and the
multiplexer's select registers run on the raw sources and are kept off the
scan chains.

Root gates stop the sample clock to each partition, the boundary generator's
compare logic and the photomultiplier capture registers, and the core clock to
each partition, the peak unit and the host link, while acquisition is off. The
tracker, the position capture bits, the edge table with its write port, the
ring, the acquisition state and the core control keep running. Each gate's
enable comes from a leaf register beside it, set one cycle ahead. While a
domain is in reset its gates stand open, so every register behind them takes
its reset under a running clock; they close in the first cycle after the
release when acquisition is off. Resets reach the partitions unregistered, so
no reset waits for a gated clock.

From release 2.0, register banks that hold for most cycles have clock gates
of their own, inside the partitions:

.. list-table::
   :header-rows: 1

   * - bank
     - registers
     - clock
     - gate open in a cycle that
   * - FIFO storage entry k (8 entries)
     - 44 each
     - ``smp_clk``
     - writes entry k (``write``, not full, write pointer at k)
   * - FIFO read register
     - 44
     - ``core_clk``
     - finds the FIFO not empty
   * - correlator accumulators
     - 204
     - ``core_clk``
     - has a valid product or unloads the sums

Each is an ``acq_clock_gate``. From release 2.1 its test enable is
``scan_en``, as is the root gates' (see Scan). Outside test mode every register
behind a gate takes exactly the values that it took as an enable register. The bank gates close while their
domain is in reset, since their enables reset low, which is harmless because
every register behind them resets asynchronously.

No bank under 8 registers gets a gate. With the kit's figures a closed gate
costs about 11 fJ a clock edge and a register's clock pin about 24 fJ, so two
registers already pay at even odds, and a bank of one leaf cluster also stops
that cluster's buffer. The derivation and the power breakdown behind these
banks are in the run notes (power recovery for release 2.0).

The trees of both levels use ``sg13g2_buf_16`` at the root, ``sg13g2_buf_8``
between root and leaves and ``sg13g2_buf_4`` at each leaf cluster of 8 sinks.

Insertion delay budget at the slow corner, mode A: pad 0.3 ns, pad to the clock
unit 1.2 ns, test multiplexer, glitch-free multiplexer and root gate 1.1 ns,
trunk and tree to the capture strips 2.8 ns, about 5.4 ns. Mode B adds the
divider's clock-to-output (0.4 ns), about 5.8 ns, against the 6.0 ns limit.
The bank gates of release 2.0 add a level inside the partitions, which their
trees balance; the latest register of mode B measured 5.869 ns in R36.
Partition registers are balanced to the same figure. The capture strips are
the farthest sinks, so the other branches are balanced to them.

The tree builder's own latency balancing is not used. Each partition clock pin
is reached from its root gate by a trunk of strong buffers, one about every
300 um, and the capture registers of each strip hang on a buffer at the
strip's centre, reached by a trunk of its own (the north one through the
channel between the north partitions). Delay cells then lift the early
subtrees of each root into a 0.55 ns window that ends at the root's latest
register at the slow corner, the partitions' registers being counted with the
insertion of their timing view. The capture registers get a 0.3 ns window
inside it. The ring clock takes the core clock's window, since both carry
``scan_clk`` in shift.

The insertion and skew check takes each register's late arrival of the
clock's rising source edge at its clock pin, in the flat top with the four
partitions' netlists and parasitics and 5% OCV, for every mode and corner.
Skew is the latest less the earliest arrival within a group: one partition
(0.6 ns), the partitions and the top's registers together (0.8 ns), and the
capture registers (0.5 ns). Insertion is the latest arrival at the slow corner
(6.0 ns). Lockup latches and falling-edge registers are taken at the rising
source edge too, so the input pad's slower falling edge adds no false skew.
The divider, its reset synchronizer and the multiplexer's select registers run
on the raw sources and are reported apart, and SRAM clock pins are held to the
insertion limit alone. Only ``core_clk`` and ``smp_clk`` are judged.

Pixel FIFO
----------

Each partition carries its pixel words from ``smp_clk`` to ``core_clk``
through an 8-entry FIFO (``acq_ch_fifo``) with Gray-coded pointers, each
synchronized into the other domain by ``acq_sync``. A word is 44 bits wide and
holds either a closed pixel (last flag, index, sum and count) or, with bit 43
set, a line start or drop marker. The front end writes one word for each
start, close or drop, so at most one word a sample cycle, and the read side
takes one word in every ``core_clk`` cycle in which the FIFO is not empty.
With a 100 MHz digitizer the two rates are equal but for the clocks'
tolerances. A line writes at most 1,025 words, over which a difference of
100 ppm gains a tenth of a word, so the FIFO does not fill while both clocks
run. It fills only when ``core_clk`` stops while the front
end still writes words, which does not happen in operation because the core
gates close only after the FIFOs have drained.

The write side sees the FIFO full when its write pointer is 8 ahead of the
read pointer as synchronized into ``smp_clk``, so an entry freed by a read can
be written again two to three sample cycles later. A word written while the
FIFO is full is discarded. The write pointer stays where it is, no storage
entry is clocked, and the 8 words held keep their values. The front end is not
held back and goes on integrating. Nothing at the partition's ports reports
the loss. There is no flag or counter, and the line reports and ``rd_idle``
behave as if the word had never been written. When ``core_clk`` runs again,
the held words are read oldest first, in the order in which they were written,
and the write side takes words again as entries free up.

.. list-table:: Effect of a discarded word
   :header-rows: 1

   * - word
     - effect
   * - pixel close
     - the line buffer keeps its previous value at that index
   * - last pixel of a line
     - as a pixel close, and no ``rd_line_done``
   * - line start marker
     - no ``rd_line_start``, and after a completed line the new line's pixels
       are not written
   * - drop marker
     - no ``rd_pair_drop``, and the pair stays open

Line buffers
------------

Each partition holds its three line buffers in 1024x32 SRAMs on ``core_clk``,
one macro a buffer. A macro is enabled (``A_MEN``) only in a cycle that uses
it:

* a write of a pixel word of an accepted line into that buffer,
* a read of that buffer for the line readout, one pixel every fourth cycle,
* a read of that buffer for a search pass, on the forward port for the
  pass's forward line or on the backward port for its backward line.

A read whose position lies outside 0 to 1023 (a lagged readout or a lag of
the search) returns 0 without enabling a macro. Markers, pixel words that
the writer refuses and the cycles between readout reads enable nothing, and
no macro is enabled while the partition is idle (no word in the FIFO or its
read register, and no pass or readout). An enabled macro draws its read
energy whether or not its data is taken, and the idle power target counts
every such cycle.

Edge table
----------

The edge table is a 1024x16 SRAM on the ungated ``smp_clk``. The prefetch
reads it while acquisition runs, and the ring writes and reads it in
``IDLE``. Its contents must survive every reset, so no register that reaches
the macro's ``A_MEN``, ``A_WEN``, ``A_ADDR`` or ``A_DIN`` is cleared by the
asynchronous assertion of ``smp_rst_n``. Such a clear would move these pins
at any time within the cycle, inside the macro's setup and hold windows
(about 0.3 to 0.85 ns at the slow corner).

* The ring's table registers (``tbl_we``, ``tbl_re``, ``tbl_addr``,
  ``tbl_wdata``) reset synchronously, from a copy of ``smp_rst_n`` taken
  through an ``acq_sync`` on ``smp_clk`` whose own reset is tied off, so that
  the reset's assertion reaches them through the synchronizer too. They clear
  at the second edge after the reset asserts and leave reset two edges after
  it ends, long before the ring lets an access through.
* The prefetch's stream pointer, read return and queue have no reset. A
  restart sets them up before the first read, and they hold otherwise.
* The boundary generator's ``gate_on`` and ``restart``, which enable the
  prefetch reads, have no reset either. They follow ``gate_en``, which is low
  in reset, so both clear at the first edge.

A reset that asserts in mid-cycle thus reaches the macro's pins only at the
next ``smp_clk`` edge, like any access. The line buffers need no such rule,
since every line is written whole again after a reset.

Derived budgets
---------------

Line timing. A 4 kHz mirror gives a 250 us period and 125 us (12,500
``core_clk`` cycles) from one line start to the next. With 1,024 pixels over
the middle 90% of the sweep, the line covers mirror phases from
acos(0.9) = 0.451 rad to π - 0.451 rad, so a line is active for 71% of the
half period (8,910 core cycles) and each turnaround lasts 3,590 core cycles
(2,872 samples at 80 MHz, 3,590 at 100 MHz). A pixel at the centre of the line
spans 5.6 samples at 80 MHz, 7.0 at 100 MHz and 3.5 in mode B, and an outer
pixel about 13 samples at 80 MHz and 16 at 100 MHz, so the rule that edges lie
at least two samples apart holds with margin at every rate.

Edge weights. The spacing rule asks for an edge step of more than
2 * ``NCO_FREQ`` / 2^15, and 1,024 pixels in the 16-bit table leave an
average step of 64, so ``NCO_FREQ`` stays below 2^20 with any table that
meets it. The boundary generator's weight divider would overflow a remainder
only with ``NCO_FREQ`` above 2^32 / 65, so every weight it gives is exact.

Pixel length. The edge table holds 16-bit edges in units of 2^15 of the
31-bit sweep coordinate, so its range is the whole half line, and a table can
give one pixel almost all of it. The half line therefore bounds the longest
pixel: 10,000 samples at 80 MHz and 12,500 samples at 100 MHz behind a 4 kHz
mirror. A table that keeps the other 1,023 pixels at least two samples wide
leaves it about 2,200 samples shorter, which changes nothing below. With
full-scale samples the accumulators compare as follows.

.. list-table:: Pixel accumulators against the longest pixel
   :header-rows: 1

   * - register
     - width
     - holds
     - 80 MHz, 10,000 samples
     - 100 MHz, 12,500 samples
   * - pixel sum
     - 20 bits
     - 256 full-scale samples
     - needs 26 bits (40,950,000), saturates
     - needs 26 bits (51,187,500), saturates
   * - pixel count
     - 12 bits, 4 fractional
     - 255 samples
     - needs 18 bits (160,000), saturates
     - needs 18 bits (200,000), saturates
   * - baseline b
     - 20 bits, 8 fractional
     - 4,095 * 256 = 1,048,320 at most
     - holds
     - holds

The sum and the count saturate at both rates, as they do for any pixel beyond
255 samples. Neither wraps. A pixel whose sum has saturated reads as
P = 65535, and one whose count alone has saturated reads as
floor(256 * S / 4095), which overstates the mean of a pixel of L samples by
the factor L / 256. The baseline holds inside a line, so the pixel length
never reaches it. Pixels of the 90% table stay far below the limits, at about 13 samples
for an outer pixel at 80 MHz and 16 at 100 MHz.

Search. ``LAGS`` is set by the size rule: the first synthesis of the partition
gave 19,820 cells at ``LAGS`` = 8 and 17,450 at ``LAGS`` = 6 (ABC buffers left
out), so ``LAGS`` = 6 brings the partition nearest the 16,000 cells of the
plan. It gives ceil(65/6) = 11 passes. A pass streams 1,024 forward pixels plus
``LAGS`` - 1 backward pixels to fill the shift register, plus the read and
divider latency, and repeats every 1,035 + 2 * ``LAGS`` = 1,047 cycles, so the
search takes about 11,520 cycles against the 12,500 of one line. It starts when
the backward line has been written and must end before the next backward line
starts writing into the forward line's buffer, a turnaround, a forward line and
another turnaround later (about 16,090 cycles).

Cell counts. At ``LAGS`` = 6, the bottom of its range, synthesis gives
18,900 cells a partition and 19,373 at the top (the R18 netlists, ABC buffers
removed, before scan). The plan's estimates were about 16,000 and 14,000. Two
units account for most of the difference:

.. list-table:: Cells by unit
   :header-rows: 1

   * - unit
     - cells
     - note
   * - correlator (``acq_ch_corr``)
     - 8,681
     - ``LAGS`` multiply-accumulates and the shift register
   * - pixel dividers (``acq_ch_divider``)
     - 5,286
     - count-normalized pixels on both read ports, added after the review
       (R2-1); not in the first estimate
   * - other partition units
     - 4,933
     - front end, FIFO, readout, line buffers
   * - tracker (``acq_tracker``)
     - 7,737
     - half-step table, doubled-frequency removal, 32-bit integrator
       (A-4), larger than the first loop
   * - boundary weight divider (``acq_bnd_divider``)
     - 3,889
     - fractional weight of each pixel close
   * - other top units
     - 7,747
     - boundary generator and fetch, peak unit, ring, control, host link,
       clocks and resets

Host link. A line is 1,024 pixels of 4 channels, 4,096 words. At one word per
core cycle a line takes 4,096 cycles, so the two lines of a pair take 8,192 of
the 12,500 cycles of a line time (66%).

Tracker loop. The loop takes 6 sample cycles from the capture register output
to the NCO increment, against the stability limit of 9. See the section
Tracker loop for its design.

SRAM read. The macros give read data 7.1 to 7.5 ns after the clock at the slow
corner. With 5% derate, 7.9 ns of the 10 ns cycle is gone, and 0.3 ns of
uncertainty leaves about 1.8 ns for the wire and the register's setup, so the
read data goes straight into a register beside the macro.

Mode A capture. Data is valid from 5.5 ns after ``adc_dclk`` at the pin to
1.0 ns after the next edge. With about 5.4 ns of capture clock latency and 5%
OCV, hold needs about 4.7 ns of data path at the slow corner (about 1.6 ns at
the fast corner), so hold binds at the slow corner. Hold does not depend on
the period. Setup has 7.0 ns from the latest data change to the next edge at
80 MHz and 4.5 ns at 100 MHz.

Mode B capture. The launch is ``div2`` through the ``adc_clk_out`` pad (2.6 to
5.0 ns at the slow corner with a 1 pF to 15 pF board load), plus 2.0 to
10.0 ns outside. Setup needs the launch plus 10 ns plus the data path within
20 ns plus the capture latency less 0.6 ns, which caps the data path at about
7 ns at the slow corner. The capture delay chains are sized at the slow corner
into the range 4.7 to 7 ns.

Host link output. Every host output comes from a rising-edge register on the
host link's ``core_clk`` branch, placed beside its pad with no logic after
it. ``host_clk`` comes from a toggle register on the falling edge of the same
branch, through two delay cells (``sg13g2_dlygate4sd3_1``) and the same pad
type into the same 5 pF board load. It is ``core_clk``/2 like ``div2`` but
has a divider of its own, whose phase against ``div2`` is free, since no path
joins the two. The forwarded edge therefore follows a
data change by half a period plus terms that are small or alike on both
paths:

.. list-table:: Lag of the forwarded edge behind a data change (R17 cells)
   :header-rows: 1

   * - term
     - fast
     - slow
   * - half period
     - 5.00 ns
     - 5.00 ns
   * - falling edge later than rising at the branch's leaves (input pad at
       0.5 ns slew, then the tree)
     - 0.57 + 0.18 ns
     - 0.86 + 0.42 ns
   * - two delay cells
     - 0.48 ns
     - 1.14 ns
   * - output pads, rise against fall
     - -0.46 to +0.46 ns
     - -0.47 to +0.47 ns
   * - lag
     - 5.77 to 6.69 ns
     - 6.95 to 7.89 ns

The host's window is 5.1 ns (4.5 ns setup plus 0.6 ns uncertainty) to
8.45 ns (10 ns less 1.5 ns hold and 50 ps), so setup binds at the fast corner
with about 0.67 ns of margin and hold at the slow corner with about 0.56 ns.
The two delay cells centre the lag in the window. Only they and the falling
edge's extra delay scale with the corner, about 1.2 ns between them, which
stays inside the 3.35 ns window. Clock-to-output of the two registers and their
short wires to the pads nearly cancel, and sign-off's 5% OCV on the unshared
part of the branch and the skew between the registers come out of these
margins. The constraints take ``core_clk`` at a 50% duty cycle, so the fast
setup margin also bounds the duty-cycle error that the host link tolerates
(0.67 ns of 10 ns). Port skew sees only the rising-edge data registers, since
the toggle register drives a clock.

Partition boundary. Data ports are registered on both sides, and each side
takes at most 40% of the period.

Synchronizers. Each crossing goes through a two-flop ``acq_sync``
(``sg13g2_sdfrbpq_1``, or ``sg13g2_dfrbpq_1`` in the clock multiplexer). We
use the usual estimate MTBF = exp(t_r / τ) / (T0 * f_c * f_d), with f_c the
receiving clock, f_d the data changes a second and t_r the period less what
the second flop and the clock take: its setup (0.3 ns), the setup uncertainty
(0.3 ns), 0.3 ns for skew and wire, and at the top the delay cell that hold
repair put between the two stages (0.6 ns). The kit publishes no resolution
constants, so τ and T0 come from a transient simulation of the kit's SPICE
netlist of ``sg13g2_sdfrbpq_1`` with its MOS models, 0.15 ns edges and a 5 fF
load, bisecting the data edge onto the balance point and fitting clock-to-Q
against the log of the offset (``model/metastability.py``):

.. list-table:: Resolution constants of ``sg13g2_sdfrbpq_1``
   :header-rows: 1

   * - corner
     - clock-to-Q
     - τ
     - T0
   * - slow (1.08 V, 125 C)
     - 0.319 ns
     - 105 ps
     - 0.95 ns
   * - typical (1.20 V, 25 C)
     - 0.211 ns
     - 56 ps
     - 1.2 ns

The FIFO pointers change once a word, 1,025 words in a 125 us line
(8.2 million a second at either rate). A ring request or acknowledge changes
at most once a frame of 44 ``ring_clk`` cycles, and ``buf_busy``,
``core_idle`` and ``smp_active`` a few times a line. With the slow corner's
constants:

.. list-table:: Synchronizer MTBF at the slow corner, years
   :header-rows: 1

   * - synchronizer
     - clock
     - t_r lost
     - 80 MHz
     - 100 MHz
   * - FIFO read pointer, each partition
     - ``smp_clk``
     - 0.9 ns
     - 10^35
     - 10^24
   * - ring request, sample side
     - ``smp_clk``
     - 1.5 ns
     - 10^34
     - 10^23
   * - ``buf_busy``, ``core_idle``
     - ``smp_clk``
     - 1.5 ns
     - 10^35
     - 10^24
   * - FIFO write pointer, each partition
     - ``core_clk``
     - 0.9 ns
     - 10^24
     - 10^24
   * - ring request core side, ``smp_active``
     - ``core_clk``
     - 1.5 ns
     - 10^23
     - 10^23
   * - acknowledges and status into ``ring_clk``
     - ``ring_clk``
     - 1.5 ns
     - over 10^300
     - over 10^300

The sample rate changes only the synchronizers on ``smp_clk``, and the 10 ns
period costs them eleven orders of magnitude. The weakest, the sample side's
ring request, still gives 10^23 years, as do those on ``core_clk`` at
either rate. The reset synchronizers, the edge table's reset copy and the
multiplexer's select synchronizers change only at a reset or a switch and are
left out.

Static IR drop. The 2.5% limit is shared as 1.0% inside a partition and 1.5%
at the top, since the drops add.

Floorplan
---------

Die. The IHP pads are 80 um wide and 180 um deep. Outside them lie 134 um of
bond pad (70 um), the bond pad's clearance to the seal ring (Pad.dR, 25 um)
and the seal ring (36.4 um), with 2.6 um to spare. The core ring takes 21 um
inside them, so the core starts 335 um in. The kit's supply pads break its
rules where they abut another pad: IOVDD's contacts come within Cnt.b
(0.18 um) of the next pad's, and VDD and IOVDD side by side break Cnt.b and
TV2.b. So a supply pad keeps one 1 um I/O site from each pad beside it, and
an I/O filler fills it. West and north each carry 30 data pads plus their six
supplies, 36 pads and 12 um of gaps a side (2,892 um), which gives a die of
3.52 x 3.52 mm and a core of 2,850 x 2,850 um. Across the core lie the west
capture strip (30 um), two partitions (2 x 1,383.48 um), the channel between
them (30 um) and the east corridor (20 um), 2,846.96 um in all.

.. list-table:: Pads per side
   :header-rows: 1

   * - side
     - signals
     - VDD, VSS
     - IOVDD, IOVSS
     - pads
     - pads and supply gaps (rows of 2,892 um)
   * - west
     - 30 (``adc_data[29:0]``)
     - 2, 2
     - 1, 1
     - 36
     - 2,892 um
   * - north
     - 30 (``adc_data[59:30]``)
     - 2, 2
     - 1, 1
     - 36
     - 2,892 um
   * - east
     - 19 (host link)
     - 2, 2
     - 2, 2
     - 27
     - 2,176 um
   * - south
     - 23 (clocks, reset, ring, scan)
     - 2, 2
     - 1, 1
     - 29
     - 2,332 um

Each side's pads are spread as evenly as the row allows, supplies among the
signals, and each supply pad keeps its 1 um from the pads beside it. West
and north fill their rows; the pad ring check (the kit's main and extra rule
decks on the ring's I/O cells as placed in the chip's GDS) judges every joint.

Core supplies come in on all four sides, so the TopMetal2 grid is fed from
eight points. West and north carry only inputs and need one I/O supply pair
each. The east side drives 19 outputs at up to 100 Mwords/s into a board load,
so it gets two I/O supply pairs, one for about every ten switching outputs.

Partitions. Each ``acq_channel`` is a 2:1 rectangle with its three
1024x32 SRAMs (416.64 x 336.46 um each) in a row along the outer long edge,
pins facing the logic. The SRAMs lie flush with that edge, the outer two also
with the short edges, and each keeps a 10 um halo where it faces the logic.
Utilization is the design's cell area over the core less the SRAMs and their
halos, (3 x 416.64 + 4 x 10) x (336.46 + 10) = 446,906 um2, and the target is
52%, counted on the cells at the floorplan without decap, fill or repair
cells. Rows fill the gaps between the SRAMs. At the floorplan the cells take
256,039 um2 (scan flops and tie cells included), so the core needs
492,383 + 446,906 um2, and with margins of 4.8 um and 3.78 um the die is
1,383.48 x 691.74 um. Each gap between SRAMs holds a pair of the TopMetal1
straps, since its rows reach the supply only through them. One layout serves
all four: ``u_channel0`` and ``u_channel1`` in the north row at R0,
``u_channel2`` and ``u_channel3`` in the south row at MX.

Band. Between the two rows lies the top's band with the tracker, boundary
generator and edge table, clock unit, peak unit, ring and host link. Partition
pins face the band. The host link sits at the band's east end. Its output
registers stand beside their pads along the east edge of the core, so the
corridor east of the partitions is 20 um wide, enough for one register
(17.28 um) and the wires from the band. Capture strips 30 um wide run along the
inside of the west and north pad rows. Each data input pad drives a buffer that
is placed and fixed beside its pad in the strip before any other cell, and the
capture registers fill the strip around the buffers. Each photomultiplier
bit passes an AND gate (``u_capture/gen_hold``) placed beside its buffer,
which holds the bit low while the photomultiplier gate is closed, so that the
capture hold cells behind it stop switching with acquisition off. North data
reaches the band through the 30 um channel between the north partitions. Partitions keep a
1 um halo and the edge table 10 um.

Power
-----

* Partition grid: Metal1 rails joined to TopMetal1 straps by via stacks,
  Metal5 straps over the SRAMs that cross their Metal4 supply pins, and supply
  pins on TopMetal1. Metal5 straps over the standard cells would run parallel
  to the Metal1 rails, which the grid generator refuses, so the rails reach
  TopMetal1 directly. Signals route on Metal2 to Metal5, with Metal1 used only
  for pin access.
* The partition carries 100 pF of decap, inserted before detailed routing, and
  its own filler cells.
* Top grid: core ring and straps on TopMetal2, joined to the partitions'
  TopMetal1 pins by vias, and a lower grid in the band and strips. Top signals
  route up to TopMetal1.
* Core ring: 5 um on TopMetal1 and TopMetal2 with 2 um spacing, 2 um from the
  core, 14 um in all. The chip draws about 55 mA (66.6 mW in R17), about 7 mA a
  core supply pad, and each pad's current leaves the ring into the TopMetal2
  straps that meet it every 75 um, so a ring segment carries a few mA over tens
  of um. R17's 10 um ring used 0.377% of the top's 1.5% drop budget, most of
  it in the grid.
* Decap is inserted before detailed routing.

Scan
----

Full scan with mux-D flops. Six chains: one inside each partition on its
``scan_in`` and ``scan_out`` ports, and two at the top, balanced to a similar
length. ``test_mode`` selects ``scan_clk`` at every clock root and bypasses the
reset synchronizers. Lockup latches sit where a chain changes tree branch. No
chain ends on a synchronizer's first stage.

``scan_en`` shifts the chains and, from release 2.1, is the test enable of
every clock gate on a scan clock path. Shift therefore clocks every register,
and a capture cycle clocks each gate's registers only when its functional
enable is high, as in operation. A stuck enable then shows in the captured
pattern instead of capturing like a good part.

.. list-table::
   :header-rows: 1

   * - gates
     - test enable
     - reason
   * - bank gates: FIFO storage entries, FIFO read register, correlator
       accumulators
     - ``scan_en``
     - their enables come from scan flops of the same domain, so capture can
       set them, and only capture can show an entry that is never or always
       written or accumulators that are never or always clocked
   * - root gates in ``acq_clocks``
     - ``scan_en``
     - each enable is a leaf register on the ungated root, a scan flop in the
       gate's own domain. With ``test_mode`` a root gate stuck closed would
       stop a partition in operation and still pass scan. A pattern for a
       partition sets that partition's two leaves to 1, and a unit whose leaf
       holds 0 keeps its registers through the capture cycle
   * - source gates of the sample clock multiplexer
     - held at 0
     - in test mode the root's test multiplexer replaces the multiplexer's
       output, so no register takes its clock through these gates, and their
       enables come from select synchronizers on the raw sources, which the
       tester holds

After a shift, one capture cycle with a gate's functional enable low must
leave the registers behind it at their shifted values, and with it high must
load them. The shift mode of both levels leaves ``scan_en`` free, so sign-off
times the bank gates' and the root gates' test enable paths there, against the
scan clock with the scan input budgets.

Tracker loop
------------

Release 3.0 keeps the loop's cycle behaviour of release 2.2 and changes only
the form of three stages, so that each fits a 10 ns sample period:

* The frequency stage (6) holds the preset's limits (preset plus and minus its
  quarter) in registers written with the preset. The ring's sample side forms
  them at the ``FREQ_HI`` write. A load cycle's candidates are formed beside
  the loop's, and the load strobe drives only the last select. The limit tests
  and the free sum are carry-save sums with one carry chain each.
* The PI stage (5) takes the integrator's shift as 32 - ``ki_shift``, decoded
  at the ``LOOP_CFG`` write, and keeps J as two 32-bit halves, the low half's
  carry entering the high half one cycle later and the frequency stage's sums
  at their carry-in.
* The in-phase filter (3) forms its step as the difference of the parts above
  bit 21 less the borrow of the parts below, one carry-save add with the
  borrow selected after it.

A sequential equivalence proof holds the restructured tracker and ring sample
side to release 2.2's (``make check-equivalence``).

The first form of the loop, a single quadrature product through a low-pass
filter into a PI filter, could not be made to work by choosing gains. The
product carries a term at twice the mirror frequency of about A * 255 counts,
which no filter that still lets the loop lock in a few periods removes; a
table indexed at whole steps locked 1/512 turn ahead; and the truncated
integrator step biased the phase. The loop was redesigned as the interface
describes: half-step table, removal of the doubled-frequency term with the
filtered in-phase product, an integrator with 32 fractional bits, and a limit
of a quarter of the preset on the correction, which rules out locking to the
mirror's image at negative frequency.

The reference model's loop study (mirror amplitude 1,900 counts, 1.5 counts of
noise, four starting phases, frequency errors of 0 and +/-0.5%) chose the reset
gains:

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - ``AMP_SHIFT``
     - 21
     - the in-phase filter's own lag leaves a phase offset of 0.20 pixel
       (80 MHz), 0.25 pixel (100 MHz) and 0.13 pixel (mode B); 22 halves it
       but doubles the settling time
   * - ``lpf_shift``
     - 14
     - until the ripple removal converges, the error's ripple must stay under
       the largest 16-bit lock threshold (50,000 counts left at 14)
   * - ``kp_shift``
     - 1
     - crossover 1.8 kHz at 80 MHz and 2.2 kHz at 100 MHz with 22.6 degrees
       of phase margin; the only setting that locks within 5 periods
   * - ``ki_shift``
     - 20
     - a stronger integrator winds up while the loop escapes from phases near
       π; a weaker one slows the frequency pull-in
   * - ``LOCK_THRESH``
     - 0xFFFF
     - the largest value, since the early ripple (50,000 counts) must fit
       under it

.. list-table:: Loop study, worst case over starting phase and frequency error
   :header-rows: 1

   * - mode
     - lock flag (periods)
     - mean error settled (periods)
     - ripple under 1 pixel (periods)
     - mean error (pixel)
     - ripple p-p (pixel)
   * - A (80 MHz)
     - 4.13 (5.03 over 48 phases)
     - 163
     - 457
     - 0.20
     - 0.07
   * - A (100 MHz)
     - 4.23 (4.29 over 48 phases)
     - 222
     - 413
     - 0.25
     - 0.11
   * - B (50 MHz)
     - 5.73 (7.77 over 48 phases)
     - 182
     - 553
     - 0.13
     - 0.04

The loop is the same per sample at every rate, so one ``LOOP_CFG`` serves
both mode A rates. At 100 MHz ``kp_shift`` 2 with ``ki_shift`` 21
(``LOOP_CFG`` 0x2A2E) halves the early ripple and settles sooner, but its
worst lock over 48 phases is 7.22 periods against 4.29, so the reset value is
kept. The loop locks over amplitudes of 300 to 2,040 counts at each rate. Its
weak points are listed plainly:

* Until the ripple removal converges, about 450 mirror periods (0.11 s) at
  80 MHz and 410 at 100 MHz, the image carries up to 66 pixels peak-to-peak of
  ripple at 80 MHz, 106 at 100 MHz and 25 in mode B. A higher ``kp_shift`` (3)
  lowers it to about 16 pixels at 80 MHz at the cost of a lock in 7.5 periods.
* Starts near π can set the lock flag when the hold-off ends and drop it again
  before the true lock, in 2 of 144 runs at 80 MHz and 10 of 144 at 100 MHz,
  where the hold-off is 2.6 mirror periods instead of 3.3. The final lock of
  every run came within 1.26 ms at 80 MHz and 1.07 ms at 100 MHz.
* At 100 MHz the error's early ripple reaches 63,900 counts at 1,900 counts of
  amplitude, close under the largest ``LOCK_THRESH``.
* The loop gain scales with the mirror amplitude, so software sets
  ``LOOP_CFG`` and ``LOCK_THRESH`` for each mode and zoom. Below about 1,000
  counts the flag can set while the phase is more than 0.5 rad off, and below
  513 counts a set flag can never clear.
* A mirror at rest (e = 0) reads as locked after the hold-off. A condition on
  the in-phase product's sign would prevent it; it is not in the design.

Lock lost flag. The tracker can regain its lock as little as 4,096 samples
(51 us at 80 MHz, 41 us at 100 MHz) after the lock flag falls, so a loss of lock between two
reads of ``ACQ_STATUS`` left no trace before release 1.3. Release 1.3 adds the
sticky flag ``ACQ_STATUS[4]``, defined in the interface note, section Tracker,
made in metal only on release 1.2's chip; from release 2.0 it is in the RTL.
It is kept in the ring's sample side (``acq_ring_smp``), and the tracker is
unchanged. Two registers on ``smp_clk`` with the sample domain's reset hold
it:

* ``locked_delay`` takes ``locked`` every cycle.
* ``lock_lost`` is set when ``locked_delay`` is 1 and ``locked`` is 0, and
  cleared by a write to ``ACQ_STATUS`` with data bit 4 set. Setting takes
  priority, to avoid clearing a fall that no read has shown yet.

A register access from the ring, read or write, acts in the one sample cycle
in which its request arrives through the sample side's synchronizer. A read
and a clearing write whose requests arrive at the same point of a frame
therefore act in the same sample cycle. The write's only effect is the flag,
so a bench at the pins places a loss of lock in the cycle of a clearing write
by this rule.
