Kirkham-ACQ interface
=====================

This note gives what is seen at the chip pins, in the register map and at the
partition boundary. It is the reference for the testbench and the reference
model. Numbers that verification needs are stated here once.

Conventions
-----------

* All buses are little-endian, bit 0 is the least significant bit.
* Sample values are 12-bit offset binary (0 is the most negative input,
  2048 is mid-scale).
* ``x >>> n`` is an arithmetic shift right (rounds toward minus infinity).
  ``floor`` rounds toward minus infinity.
* "Cycle" means a cycle of the clock of the domain being described.

Chip pins
---------

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - clock
     - description
   * - ``core_clk``
     - in
     - 
     - 100 MHz core clock
   * - ``rst_n``
     - in
     - async
     - chip reset, active low
   * - ``adc_dclk``
     - in
     - 
     - 80 MHz or 100 MHz forwarded digitizer clock (mode A)
   * - ``adc_data[59:0]``
     - in
     - ``adc_dclk`` (A), ``adc_clk_out`` (B)
     - five 12-bit channels, channel c on ``adc_data[12c+11:12c]``; channels 0 to 3
       are photomultipliers, channel 4 is the mirror position
   * - ``adc_clk_out``
     - out
     - 
     - ``div2`` (50 MHz) forwarded to the digitizer, always running while
       ``core_clk`` runs and ``rst_n`` is high, and low while ``rst_n`` is
       low
   * - ``ring_clk``
     - in
     - 
     - 10 MHz register ring clock
   * - ``ring_frame``, ``ring_in``
     - in
     - ``ring_clk`` rising
     - register ring command
   * - ``ring_out``
     - out
     - ``ring_clk`` rising
     - register ring response
   * - ``host_clk``
     - out
     - 
     - 50 MHz forwarded host clock, ``core_clk``/2
   * - ``host_data[15:0]``, ``host_valid``, ``host_line_start``
     - out
     - ``host_clk``, both edges
     - pixel stream
   * - ``scan_clk``
     - in
     - 
     - 25 MHz scan shift clock (test only)
   * - ``scan_en``
     - in
     - ``scan_clk``
     - scan shift enable, and the test enable of every clock gate on a scan
       clock path
   * - ``test_mode``
     - in
     - static
     - 1 selects ``scan_clk`` at every clock root and bypasses the reset
       synchronizers; 0 in functional operation
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - in/out
     - ``scan_clk``
     - six scan chains; chain c (0 to 3) runs through partition c, chains 4
       and 5 through the top

Every signal pin has its own pad cell. Pin sides are west ``adc_data[29:0]``,
north ``adc_data[59:30]``, east host link, south clocks, reset, ring and scan.

Clocks and modes
----------------

``smp_clk`` is the sample clock. It is ``adc_dclk`` in mode A and ``div2``
(``core_clk``/2) in mode B, selected by the register ``CLK_SEL`` through a
glitch-free multiplexer. After ``rst_n`` no source is selected and
``smp_clk`` is stopped. A switch needs both sources running: the multiplexer
waits for the old source to stop its output low before it enables the new
one, so no ``smp_clk`` phase is shorter than the shorter phase of the two
sources. ``adc_dclk`` must run or be held low at all times, ``rst_n`` and
power-up included. Stopped high after mode A, it keeps ``smp_clk`` high until
it toggles again, so no source can be brought up, even after ``rst_n``.

In mode A the digitizer launches ``adc_data`` on the rising edge of
``adc_dclk``, valid from 5.5 ns after one edge to 1.0 ns after the next, and
the chip captures on the next rising edge of ``adc_dclk``. In mode B the
digitizer launches on the rising edge of ``adc_clk_out``, valid from 10.0 ns
after one edge to 2.0 ns after the next, and the chip captures on the next
rising edge of ``div2``. The board load on ``adc_clk_out`` is 1 pF to 15 pF.

Sample numbering. Sample 0 is the capture registers' reset value (mid-scale,
p = 0), held in the first cycle after the sample domain leaves reset. Sample
n (n >= 1) is the value that they take at the n-th rising edge of ``smp_clk``
after it. The domain leaves reset at the fourth rising edge of the selected
source after the ``ring_clk`` edge that loads ``CLK_SEL`` (the third is the
first ``smp_clk`` edge), or at the second ``smp_clk`` edge after ``RESET[1]``
is released.

Resets
------

``rst_n`` is synchronized separately into the core, sample and ring domains
(assertion asynchronous, release after two cycles of the domain's clock).
The ring can hold the core domain and the sample domain in reset alone,
through the register ``RESET``. ``rst_n`` alone resets the ``div2`` divider,
the clock multiplexer's select registers and the ring domain, so a reset of
the core or sample domain from the ring never disturbs ``div2``,
``adc_clk_out`` or ``smp_clk``.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - effect
   * - ``rst_n``
     - everything
     - ``CLK_SEL`` = 0, ``smp_clk`` stopped, ``host_valid`` = 0,
       ``ring_out`` = 0
   * - core domain alone (``RESET[0]``)
     - core sequencer, peak unit, host link, the partitions' line, search and
       readout logic, the core half of each pixel FIFO and (through the sample
       side's own synchronizer) its sample half
     - ``host_valid`` falls at the ``ring_clk`` edge at which the ``RESET``
       write is executed, the first after its 32nd bit, and stays low; lines and jobs in flight
       are lost; registers of the core domain return to their reset values;
       the partitions discard pixels until the next forward line start. If
       acquisition is running in the sample domain, the core side rejoins at
       the first forward line start that the partitions report after the
       release. Their pixel FIFOs' sample halves leave reset at the second
       ``smp_clk`` edge after the core domain does, and a forward line that
       starts at sample n is joined if they are out of reset in cycle n + 9,
       so a start up to 9 sample cycles before that release is still joined.
   * - sample domain alone (``RESET[1]``)
     - tracker, boundary generator, acquisition state, sample-domain
       registers (``ACQ_CTRL.run`` included), the PMT capture registers, the
       partitions' front ends, the sample half of each pixel FIFO and
       (through the core side's own synchronizer) its core half
     - acquisition stops; the pair being written is dropped; jobs already
       queued in the core domain complete, then the core gates close. If the
       pair's backward line start has reached the core side, its forward line
       still leaves whole; its backward line never does. The
       tracker restarts from phase 0 with the reset frequency preset.
   * - ring domain
     - only by ``rst_n``
     - 

The edge table keeps its contents through every reset. A transfer is never
accepted while the logic behind it is in reset: the ring refuses accesses to
a domain in reset, and the partitions ignore events and commands during their
own reset.

Register ring
-------------

The ring is a synchronous serial slave on ``ring_clk``. The chip samples
``ring_frame`` and ``ring_in`` on the rising edge of ``ring_clk`` and updates
``ring_out`` just after the rising edge.

Command frame. ``ring_frame`` is high for exactly 32 consecutive rising edges,
and ``ring_in`` carries one command bit at each of them, most significant bit
first. A frame whose ``ring_frame`` falls early, or stays high beyond 32 bits,
is discarded and has no response (the response of the frame before is kept).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - 1 write, 0 read
   * - 30:28
     - 0
   * - 27:16
     - register address
   * - 15:0
     - write data (ignored for a read)

Execution. The command is executed after its 32nd bit. Accesses to the ring
domain complete at once. Accesses to the sample and core domains cross by a
request and acknowledge handshake and complete within 8 ``ring_clk`` cycles
when the target clock runs. Frames must be separated by at least 12 cycles
with ``ring_frame`` low.

Response. During the next frame ``ring_out`` carries the 32-bit response to
the previous command, most significant bit first: response bit j is sampled
by the host at the rising edge that follows the edge at which the chip
samples command bit j of the next frame. Outside a frame ``ring_out`` is 0.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - ``done``: the previous command was executed
   * - 30
     - ``refused``: the previous command was refused; it had no effect,
       except that a timed-out access can still act when its domain's clock
       resumes
   * - 29
     - ``busy``: the previous command had not completed when this frame
       started; this frame's own command is discarded. Done and refused are
       0, bits 28:16 describe the open command, and bits 15:0 are 0
   * - 28
     - 1 for a write
   * - 27:16
     - address of the previous command
   * - 15:0
     - read data (0 for a write or a refused command)

A response always describes the last command that was taken. A frame that
finds the previous command still open gets ``busy`` and is discarded without
any other trace, and an aborted frame still shifts out the current response.
A refused command has ``done`` = 0 and ``refused`` = 1. A command is refused
when:

* it addresses the sample domain while that domain is in reset (``RESET[1]``
  set or ``rst_n`` synchronizer not yet released) or while the multiplexer
  does not report exactly one selected source (``RING_STATUS[1:0]`` is 0 or
  3);
* it addresses the core domain while that domain is in reset;
* it writes ``TABLE_DATA``, reads ``TABLE_DATA``, writes ``EDGE_LAST`` or
  writes ``TABLE_ADDR`` while acquisition is not ``IDLE``;
* it writes ``CLK_SEL`` while acquisition is not ``IDLE``;
* the target domain does not acknowledge within 32 ``ring_clk`` cycles
  (timeout);
* the address is not in the map, or command bits 30:28 are not 0;
* an earlier access to the same domain timed out and has not completed yet.

A timed-out access stays open on the target side, so it can still take effect
when the target's clock resumes; until it completes or ``RESET`` clears that
domain, further accesses to the domain are refused. Writes to read-only core
registers also cross the handshake, so they are refused while the core domain
is in reset. In test mode the ``RESET`` bits are ignored, so only ``rst_n``
resets a domain during scan.

The response to the first frame after ``rst_n`` is all zeros.

Register map
------------

Registers are 16 bits wide. Unused bits read 0 and are ignored on write.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - ring
     - RO
     - 0x4B41
     - chip identifier
   * - 0x001
     - ``CLK_SEL``
     - ring
     - RW
     - 0
     - [1:0] sample clock request: 0 none, 1 ``adc_dclk`` (mode A), 2 ``div2``
       (mode B), 3 none
   * - 0x002
     - ``RESET``
     - ring
     - RW
     - 0
     - [0] hold the core domain in reset, [1] hold the sample domain in reset
   * - 0x003
     - ``RING_STATUS``
     - ring
     - RO
     - 0x0018
     - [1:0] source selected by the multiplexer now (encoded as ``CLK_SEL``),
       [2] core domain in reset, [3] sample domain in reset, [4] acquisition
       idle (synchronized from the sample domain)
   * - 0x100
     - ``ACQ_CTRL``
     - sample
     - RW
     - 0
     - [0] ``run``: 1 requests acquisition, 0 requests a stop
   * - 0x101
     - ``ACQ_STATUS``
     - sample
     - RO, [4] W1C
     - 0
     - [1:0] state: 0 ``IDLE``, 1 ``ARMED``, 2 ``RUNNING``, 3 ``STOPPING``;
       [2] tracker locked; [3] a start is pending; [4] lock lost since the
       flag was last cleared, write 1 to clear (new in release 1.3)
   * - 0x102
     - ``PAIRS_DROPPED``
     - sample
     - RO
     - 0
     - line pairs dropped whole, saturating at 0xFFFF
   * - 0x104
     - ``FREQ_LO``
     - sample
     - RW
     - 0x46DC
     - NCO frequency preset, bits 15:0; a write alone does not change the
       preset in use
   * - 0x105
     - ``FREQ_HI``
     - sample
     - RW
     - 0x0003
     - NCO frequency preset, bits 31:16; a write loads the preset and clears
       the loop integrator
   * - 0x106
     - ``LOOP_CFG``
     - sample
     - RW
     - 0x281E
     - [3:0] ``lpf_shift`` (14), [8:4] ``kp_shift`` (1), [13:9] ``ki_shift``
       (20)
   * - 0x107
     - ``LOCK_THRESH``
     - sample
     - RW
     - 0xFFFF
     - lock threshold
   * - 0x108
     - ``BASELINE_CFG``
     - sample
     - RW
     - 6
     - [3:0] baseline filter shift ``k_b`` (0 to 15)
   * - 0x109
     - ``EDGE_LAST``
     - sample
     - RW
     - 0xFFFF
     - the 1,025th pixel edge, e[1024]
   * - 0x10A
     - ``TABLE_ADDR``
     - sample
     - RW
     - 0
     - [9:0] edge table pointer
   * - 0x10B
     - ``TABLE_DATA``
     - sample
     - RW
     - 
     - write: e[``TABLE_ADDR``] = data, then ``TABLE_ADDR`` increments
       (wrapping at 1,024); read: returns e[``TABLE_ADDR``], then
       ``TABLE_ADDR`` increments
   * - 0x10C
     - ``NCO_PHASE``
     - sample
     - RO
     - 0
     - NCO phase, bits 31:16
   * - 0x10D
     - ``NCO_FREQ``
     - sample
     - RO
     - 
     - NCO frequency in use (preset plus loop correction), bits 31:16
   * - 0x200
     - ``CORE_STATUS``
     - core
     - RO
     - 0
     - [1:0] core state: 0 ``IDLE``, 1 ``RUNNING``, 2 ``DRAINING``; [2] search
       busy; [3] core gates open; [6:4] jobs queued and not yet started, 0 to 4
   * - 0x201
     - ``LAG``
     - core
     - RO
     - 0
     - [6:0] lag of the last search, two's complement, -32 to +32; [15] a lag
       has been found since reset
   * - 0x202
     - ``PAIRS_DONE``
     - core
     - RO
     - 0
     - line pairs whose both lines have left on the host link (wrapping)
   * - 0x203
     - ``SEARCH_CYCLES``
     - core
     - RO
     - 0
     - ``core_clk`` cycles of the last search, counted from the cycle in which
       the search is started to the cycle in which ``LAG`` becomes valid
       (saturating); it counts live during a search
   * - 0x204
     - ``SEARCH_MAX``
     - core
     - RO
     - 0
     - largest ``SEARCH_CYCLES`` since reset

Writes to RO registers are accepted and ignored (``done`` = 1). A write to
``ACQ_STATUS`` is accepted in the same way, and only its bit 4 has an effect
(see Tracker).

Acquisition
-----------

Acquisition is a request. Writing ``ACQ_CTRL.run`` = 1 in ``IDLE`` moves the
sample side to ``ARMED``: the sample clock gates open from cycle m + 3, where
m is the cycle in which the write acts (the first gated edge ends that
cycle), the buffer rotation is
reset, and the core gates open once the core side sees the request. The sample
side waits for the next start of a forward half-period of the NCO (phase bit
31 falling from 1 to 0) that comes at least 3 cycles after the gates opened,
in cycle m + 6 or later (so e[0] has been read), then for the first forward
line start after it, and enters ``RUNNING``. The partitions' front ends see
samples from ``ARMED`` on, and for the first 8 cycles after the gates open
those are the samples held in the delay line since the last stop (k + 21 to
k + 28, see below); they reach only the baseline, which takes new samples from
sample m + 4 on. Acquisition therefore always begins with a forward line.

Writing ``run`` = 0 while ``ARMED`` or ``RUNNING`` moves to ``STOPPING``. The
sample side finishes the pair in progress (it stops only after a backward line
end or a drop marker, or at once if no pair has started), closes the sample
gates, and the core side drains. The gates are closed from cycle k + 28,
where k is the sample whose close ends the backward line, or the cycle in
which the write acts if no pair has started. The baseline takes samples up
to then (the last is sample k + 20). In the drain the pixel FIFOs empty,
every queued search and readout completes,
and ``host_valid`` is low. The core gates then close, and the state returns to
``IDLE``. The core side returns to ``IDLE`` only once no pair is open (every
forward line seen by the partitions has had its backward line end or a drop),
and if the sample side becomes active again while the core drains, the core
side returns to running. A write of ``run`` = 1 during ``STOPPING`` is held as a pending start
(``ACQ_STATUS[3]``) and is carried out on entering ``IDLE``. A write of
``run`` = 0 during ``STOPPING`` clears a pending start. A forward line that
starts in the cycle in which the ``run`` = 0 write acts belongs to the pair in
progress; none starts after it. With the core domain in reset, a stop returns
to ``IDLE`` once the sample side has stopped. The edge table and ``CLK_SEL``
can be written only in ``IDLE``.

Mirror phase and lines
----------------------

The NCO phase θ is a 32-bit unsigned number (one turn = 2^32). The mirror
position is taken as ``-cos`` of the mirror phase, so the forward line
(position increasing) is the half θ[31] = 0 and the backward line is θ[31] = 1.
The sweep coordinate is the 31-bit number

* x = θ[30:0] in a forward half,
* x = 2^31 - 1 - θ[30:0] in a backward half,

so x is the same at the same mirror position in both directions. Pixel edges
are X_i = e[i] * 2^15 for i = 0 to 1024, with e[0] to e[1023] from the edge
table and e[1024] from ``EDGE_LAST``. The table must be non-decreasing, and
consecutive edges must lie at least two samples apart (e[i+1] - e[i] greater
than 2 * ``NCO_FREQ`` / 2^15); closer edges give weights that are not
meaningful, but never stop the generator.

Pixel i is the interval [X_i, X_i+1) in both directions. Sample n covers the
interval from x_n-1 to x_n, where x_n is the sweep coordinate of the NCO phase
that belongs to sample n.

Forward line:

* The line starts at the first sample n of the forward half with
  x_n >= X_0. Its fraction after the edge goes to pixel 0.
* Pixel i (0 to 1023) closes at the first sample n with x_n >= X_i+1. The
  close of pixel 1023 ends the line.

Backward line:

* The line starts at the first sample n of the backward half with
  x_n < X_1024. Its fraction after the edge goes to pixel 1023.
* Pixel i (1023 down to 0) closes at the first sample n with x_n < X_i. The
  close of pixel 0 ends the line.

At most one pixel closes per sample, and a line start is its sample's only
event, so the first close comes one sample later at the earliest. A line that
is still open at the last sample of its half ends there: that sample closes
the open pixel with ``evt_end`` (weight 255 if its edge was not reached). A
line cannot start on the last sample of a half. A backward line that never
starts in its half counts as a refused backward line (drop marker, pair
dropped). Samples before the start and after the end of a line are outside the
line. ``evt_dir`` is valid on every event of a line; ``evt_buf``,
``evt_index`` and ``evt_weight`` are 0 outside their events.

The weight of an edge crossing is the fraction of the sample before the edge,
in 1/256. With X the edge crossed and f = f_n-1, the frequency that advanced
the phase from sample n-1 to sample n:

* forward: d = X - x_n + f
* backward: d = x_n + f - X
* w = 0 if d <= 0, w = 255 if f = 0, else w = min(255, floor(256 * d / f))

(d is computed in 33-bit signed arithmetic, and x_n - f or x_n + f is the
coordinate of sample n-1 seen from sample n's half.) At a line start the part before the edge
(w) is outside the line and is discarded. At a close the part before the edge
(w) belongs to the closing pixel and the rest (256 - w) to the next pixel of
the line; after the last pixel the rest is discarded.

Pairs and drops. A pair is a forward line and the backward line that follows it
in the same turn. At the start of each forward line in ``RUNNING`` the
boundary generator accepts the line if its line buffer is free, and at the
start of the backward line it accepts that line if its buffer is free.
Buffers are numbered 0 to 2 and rotate by one for each accepted line; after an
acquisition start the first line uses buffer 0. If either line of a pair finds
its buffer busy, the pair is dropped whole: a refused forward line is not sent
to the partitions at all, and a refused backward line sends a drop marker that
discards the pair's forward line, whose buffer is then used again by the next
forward line. ``PAIRS_DROPPED`` counts both cases. With a line time of at least
12,500 ``core_clk`` cycles no pair is dropped. Shorter lines, down to mirror
turns of a few samples, drop pairs but leave nothing behind, so no pair is
dropped once the line time is back at 12,500 cycles.

Tracker
-------

The tracker works on channel 4, taken as the signed number
p = ``adc_data[59:48]`` - 2048. Its sine table has 256 points at half-step
phases, s(k) = round(511 * sin(2π (k + 1/2) / 256)) for k = 0 to 255, and
c(k) = s((k + 64) mod 256).

Timing reference. Cycle n is the sample cycle in which the capture registers
hold sample n. θ_n is the value of the NCO phase register in cycle n, and it
is the phase that belongs to sample n. The NCO register advances every cycle,
θ_n+1 = θ_n + f_n, where f_n is the frequency register's value in cycle n.
Sample 0 is the capture registers' reset value (mid-scale, p = 0), held in
the first cycle after the sample domain leaves reset, with θ_0 = 0 and
f_0 = preset. The first captured value is sample 1, with θ_1 = preset.

The phase detector is the quadrature product Q = p * s(a) with its component
at twice the mirror frequency removed. For a locked mirror, p * s(a) carries
a term I_f * sin(2θ), where I_f is the filtered in-phase product; that term is
subtracted with the table value at the doubled phase, before the low-pass
filter. The loop filter is a PI filter whose integrator has 32 fractional bits.

Loop, with all state signed and reset to 0 (the frequency register resets to
the preset). X[m] is the value of register X in cycle m.

.. list-table::
   :header-rows: 1

   * - step
     - registered in cycle
     - operation
   * - table look-up
     - n + 1
     - a = θ_n[31:24], b = θ_n[30:23]; p_n, s(a), c(a), s(b)
   * - mix
     - n + 2
     - Q = p_n * s(a), I = p_n * c(a), R = (I_f[n+1] >>> 10) * s(b)
   * - ripple removal, in-phase filter
     - n + 3
     - D = Q - (R >>> 9); I_f = I_f + ((I * 1024 - I_f) >>> ``AMP_SHIFT``)
   * - low-pass filter
     - n + 4
     - Q_f = Q_f + ((D * 1024 - Q_f) >>> ``lpf_shift``)
   * - PI filter
     - n + 5
     - e = Q_f >>> 10; P = e >>> ``kp_shift``;
       J = J + e * 2^(32 - ``ki_shift``) (64-bit, wraps)
   * - frequency
     - n + 6
     - C = (J >>> 32) + P, limited to -L to +L with L = preset >>> 2;
       f = preset + C (32-bit, wraps)

Q_f and I_f are 40 bits wide with 10 fractional bits. ``AMP_SHIFT`` is a
constant of the design, 21. The preset is an unsigned number, so
L = preset >> 2. The load cycle is the cycle after the one in which the
``FREQ_HI`` write acts. In it the frequency stage takes J as 0 (f = preset + P,
limited by the new L), and J restarts from that cycle's step. f_n+6 is the first frequency that sample n affects,
so the loop latency from the capture register output to the NCO increment is
6 sample cycles (the limit is 9). ``ki_shift`` ranges from 0 to 31. A
``LOOP_CFG`` or ``LOCK_THRESH`` write that acts in cycle m is used from cycle
m + 1.

Lock. ``ACQ_STATUS[2]`` is set after 4,096 consecutive samples with
|e| < ``LOCK_THRESH`` and cleared by one sample with |e| >= 2 * ``LOCK_THRESH``
(a 17-bit comparison), counted on e of cycle m and shown from cycle m + 1. The
count is held at 0 for the 65,536 samples that follow the sample domain
leaving reset and each preset load (the load cycle is the first of them), so
the error filter settles first; a load does not clear the flag.

.. list-table:: Lock timing
   :header-rows: 1

   * - figure
     - samples
     - 80 MHz
     - 100 MHz
   * - hold-off after reset or a preset load
     - 65,536
     - 819.2 us
     - 655.4 us
   * - qualification, consecutive samples with |e| < ``LOCK_THRESH``
     - 4,096
     - 51.2 us
     - 41.0 us
   * - earliest lock flag
     - 69,632
     - 870.4 us
     - 696.3 us
   * - lock flag with the reset gains and the rate's preset from sample 0
     - 69,632 to 82,560 (80 MHz), 69,632 to 105,931 (100 MHz)
     - 0.87 to 1.03 ms
     - 0.70 to 1.06 ms

The last row depends on the mirror's starting phase. At 100 MHz a start near
π can set the flag at 69,632 samples and clear it again before the lock that
holds.

Lock lost. ``ACQ_STATUS[4]`` records a loss of lock that is regained before
software reads ``ACQ_STATUS`` again. If ``ACQ_STATUS[2]`` is 1 in cycle m - 1
and 0 in cycle m, ``ACQ_STATUS[4]`` is set from cycle m + 1. It holds until a
write to ``ACQ_STATUS`` with data bit 4 set, and reads 0 from the cycle after
the one in which that write acts. A clearing write that acts in cycle m leaves
the flag set. Nothing else changes the flag. A rise of the lock flag, a write
with bit 4 clear and the other bits of a write leave it as it is. The flag
resets to 0 with the sample domain, and a read of ``ACQ_STATUS`` returns the
flag of the cycle in which the read acts. The flag is new in release 1.3,
where it was made in metal only, and is in the RTL from release 2.0.

Writing ``FREQ_HI`` loads the preset from ``{FREQ_HI, FREQ_LO}`` and clears J.
The preset is round(f_mirror / f_sample * 2^32):

.. list-table:: NCO preset for a 4 kHz mirror
   :header-rows: 1

   * - sample rate
     - ``FREQ_HI``, ``FREQ_LO``
     - NCO frequency
   * - 50 MHz (mode B)
     - 0x0005, 0x3E2D
     - 3,999.996 Hz
   * - 80 MHz (mode A)
     - 0x0003, 0x46DC (reset value)
     - 3,999.993 Hz
   * - 100 MHz (mode A)
     - 0x0002, 0x9F17
     - 4,000.007 Hz

The reset preset is therefore 5 kHz at 100 MHz. A 4 kHz mirror lies 20% below
it, inside the correction limit L, so the loop can lock to the mirror before
software loads the 100 MHz preset, and the load then restarts the hold-off. The reset values of
``LOOP_CFG`` and ``LOCK_THRESH`` and the constant ``AMP_SHIFT`` come from the
reference model's loop study, summarized in the specification, section Tracker
loop. The loop gain scales
with the mirror amplitude, so software sets ``LOOP_CFG`` for each mode and
amplitude.

Channel front end
-----------------

Each photomultiplier sample s (12-bit, offset binary, used as an unsigned
number 0 to 4095) first has the baseline removed:

* b is a 20-bit unsigned baseline with 8 fractional bits. For every sample
  outside a line, b += ((s * 256) - b) >>> ``k_b`` (computed in 21-bit signed).
  Inside a line b holds. Its reset value is 0. A ``BASELINE_CFG`` write that
  acts in cycle m is first used in the update with sample m - 5.
* v = max(0, s - (b >> 8)), 12-bit unsigned.

Accumulation per pixel (sum 20 bits unsigned, count 12 bits unsigned with 4
fractional bits, both saturating at their maximum):

* inside a line, no event: sum += v, count += 16
* line start with weight w: sum = v - floor(v * w4 / 16), count = 16 - w4,
  where w4 = w >> 4
* close with weight w: the closing pixel gets sum + floor(v * w4 / 16) and
  count + w4 and is emitted; the next pixel starts with
  v - floor(v * w4 / 16) and 16 - w4 (unless the close ends the line)

A pixel holds up to 255 whole samples; beyond that sum and count saturate.

Normalized pixel. For a pixel with sum S and count N (N in 1/16 of a
sample), the mean sample value with 4 fractional bits is
P = 0 if N = 0, else min(65535, floor(256 * S / N)). The correlator uses the
integer mean m = P >> 4 = min(4095, floor(16 * S / N)). Every pixel of a line
starts with a count of at least 1 (16 - w4 with w4 at most 15), so N = 0 does
not occur in a written line; the rule keeps an unwritten or cleared word
defined.

Line search and readout
-----------------------

The search of a pair uses the forward line F and backward line B of all four
channels, each held in spatial order (index 0 to 1023). For each channel c and
lag l from -32 to +32:

C_c(l) = sum over i = 0 to 1023 of m_F(i) * m_B(i + l), with m_B(j) = 0 for
j outside 0 to 1023.

Each partition computes ``LAGS`` lags per pass (``LAGS`` = 6, so 11 passes
cover -32 to +33, and the lag above +32 is discarded). The top adds the four
channels' sums lag by lag, and the lag is the l with the largest total; on a
tie the most negative such l wins. A search takes 11,542 ``core_clk`` cycles
(``SEARCH_CYCLES``), against the limit of 12,500.

Host link
---------

``host_clk`` toggles at every ``core_clk`` falling edge while the host link's
clock runs, and the outputs change at ``core_clk`` rising edges. One 16-bit
word is carried per ``host_clk`` edge: the host samples ``host_data``,
``host_valid`` and ``host_line_start`` on both edges of ``host_clk``. When
``host_valid`` is low, ``host_data`` and ``host_line_start`` are 0.

.. list-table:: Host link timing at the pins, 5 pF loads
   :header-rows: 1

   * - figure
     - value
   * - ``host_clk`` period
     - 20 ns (``core_clk``/2), one word per edge
   * - output delay against each ``host_clk`` edge
     - 4.5 ns max (host setup), -1.5 ns min (host hold)
   * - lag of a ``host_clk`` edge behind a data change
     - 4.5 to 8.5 ns at the pins (5.1 to 8.45 ns with the clock's
       uncertainty); about 5.8 to 6.7 ns at the fast corner and 6.9 to 7.9 ns
       at the slow corner by design
   * - ``host_clk`` duty cycle at the pin
     - 50% within about 0.5 ns (output pads' rise against fall)
   * - ``host_clk`` while ``host_valid`` is low
     - runs while acquisition is on and while the core domain is in reset;
       stopped low or high otherwise

A line is 4,096 consecutive valid words: pixel 0 of channels 0, 1, 2, 3, then
pixel 1 of channels 0 to 3, and so on to pixel 1023. ``host_line_start`` is
high with the first word of each line only, and the first word of a line is
always sampled on a rising edge of ``host_clk``. Each word is the normalized
pixel P.

Lines leave in pair order: the forward line of an accepted pair, then its
backward line, aligned by the pair's lag: word i of the backward line carries
the backward pixel i + lag (0 if i + lag is outside 0 to 1023). The forward
line of a pair is read out while its backward line is written; the backward
line is read out after the search. A host link that is busy when a line is due
queues it; the queue holds four jobs, and at 12,500 cycles a line it never
holds more than two.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ring write to the edge table while the boundary generator reads it
     - cannot happen: table writes are refused unless acquisition is
       ``IDLE``, and the generator reads the table only in ``ARMED`` and
       ``RUNNING``
   * - ``run`` = 1 while ``STOPPING``
     - held as a pending start, carried out on entering ``IDLE``
   * - table write or ``CLK_SEL`` write while ``STOPPING``
     - refused
   * - acquisition stop in mid-line or mid-readout
     - the pair in progress completes, every queued search and readout
       completes, every accepted line leaves the host link exactly once
   * - a pair's backward line starts while the previous search still runs
     - the pair is dropped whole and counted in ``PAIRS_DROPPED``
   * - a mode switch during a line
     - cannot happen: ``CLK_SEL`` writes are refused unless acquisition is
       ``IDLE``
   * - core reset during acquisition
     - see Resets: the pair in flight is lost, the core side restarts at the
       next forward line start of an accepted pair
   * - sample reset during acquisition
     - see Resets: acquisition stops, queued jobs complete
   * - loss of lock in the cycle in which a clearing write to
       ``ACQ_STATUS`` acts
     - see Tracker: ``ACQ_STATUS[4]`` stays set
   * - two ring frames closer than 12 cycles
     - the second frame may see ``busy`` and be discarded
   * - the line buffer being written is also addressed by a read
     - cannot happen: the sequencer reads only buffers whose line is complete,
       and a busy buffer refuses the line (pair dropped)

Partition boundary
------------------

``acq_channel`` has the ports below. Data ports are registered on both sides
of the boundary: the top drives them from registers and the partition captures
them in registers before use, so each crossing carries exactly one cycle of
latency. Clocks, resets, ``scan_en``, ``test_mode`` and the scan ports are not
registered.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - description
   * - ``core_clk``
     - in
     - 
     - gated core clock of this partition
   * - ``smp_clk``
     - in
     - 
     - gated sample clock of this partition
   * - ``core_rst_n``
     - in
     - async
     - core domain reset, synchronized to ``core_clk`` in the top
   * - ``smp_rst_n``
     - in
     - async
     - sample domain reset, synchronized to ``smp_clk`` in the top
   * - ``smp_data[11:0]``
     - in
     - ``smp_clk``
     - this channel's sample, aligned with the events of the same sample
   * - ``evt_start``
     - in
     - ``smp_clk``
     - the sample starts an accepted line
   * - ``evt_close``
     - in
     - ``smp_clk``
     - the sample closes pixel ``evt_index``
   * - ``evt_end``
     - in
     - ``smp_clk``
     - with ``evt_close``: the close ends the line
   * - ``evt_drop``
     - in
     - ``smp_clk``
     - the current pair is dropped (sent at a refused backward line start)
   * - ``evt_inside``
     - in
     - ``smp_clk``
     - the sample lies inside an accepted line (start and close samples
       included); baseline update when low
   * - ``evt_dir``
     - in
     - ``smp_clk``
     - 0 forward, 1 backward, valid with ``evt_start``
   * - ``evt_buf[1:0]``
     - in
     - ``smp_clk``
     - line buffer of the line, valid with ``evt_start``
   * - ``evt_index[9:0]``
     - in
     - ``smp_clk``
     - index of the closing pixel, valid with ``evt_close``
   * - ``evt_weight[7:0]``
     - in
     - ``smp_clk``
     - w of the start or close
   * - ``cfg_baseline_shift[3:0]``
     - in
     - ``smp_clk``
     - ``k_b``
   * - ``corr_start``
     - in
     - ``core_clk``
     - start one search pass
   * - ``corr_pass[3:0]``
     - in
     - ``core_clk``
     - pass number p; the pass covers lags -32 + p * ``LAGS`` upward
   * - ``corr_fbuf[1:0]``, ``corr_bbuf[1:0]``
     - in
     - ``core_clk``
     - buffers of the forward and backward line
   * - ``corr_valid``
     - out
     - ``core_clk``
     - high for ``LAGS`` consecutive cycles at the end of a pass
   * - ``corr_sum[33:0]``
     - out
     - ``core_clk``
     - C_c(l) for l = -32 + p * ``LAGS`` + j in the j-th cycle of
       ``corr_valid``; outside ``corr_valid`` it shows the running sum
   * - ``rd_start``
     - in
     - ``core_clk``
     - start a line readout
   * - ``rd_buf[1:0]``
     - in
     - ``core_clk``
     - buffer to read
   * - ``rd_shift``
     - in
     - ``core_clk``
     - 1 applies ``lag_value`` (backward line), 0 reads straight
   * - ``lag_value[6:0]``
     - in
     - ``core_clk``
     - lag, two's complement, sampled with ``rd_start``
   * - ``rd_valid``, ``rd_data[15:0]``
     - out
     - ``core_clk``
     - one normalized pixel every fourth cycle after ``rd_start``, 1,024 in
       all, in index order
   * - ``rd_line_start``, ``rd_line_done``, ``rd_pair_drop``
     - out
     - ``core_clk``
     - one-cycle reports: a line's start marker was taken from the FIFO, its
       last pixel was written, or a drop marker (or a FIFO reset from the
       sample side in mid-pair) was seen
   * - ``rd_line_dir``, ``rd_line_buf[1:0]``
     - out
     - ``core_clk``
     - direction and buffer of the reported line
   * - ``rd_idle``
     - out
     - ``core_clk``
     - FIFO empty, no pass and no readout running
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 
     - ``scan_clk``
     - scan chain of the partition

A ``corr_start`` or ``rd_start`` that arrives while a pass or a readout runs is
ignored, and if both arrive in one cycle the pass is started. ``rd_data``
holds the last pixel between ``rd_valid`` pulses. The fixed latencies are 15
cycles from ``rd_start`` at the port to the first ``rd_valid`` and
1,036 + ``LAGS`` cycles from ``corr_start`` to the first ``corr_valid``; the
next ``corr_start`` may arrive in the cycle of the last ``corr_valid``.

The four partitions receive the same events and commands in the same cycle and
give their ``corr_*`` and ``rd_data`` outputs in the same cycle, since their
core-side latencies are fixed. The line reports can differ by a cycle between
partitions (FIFO synchronizers), so the top waits for all four.
