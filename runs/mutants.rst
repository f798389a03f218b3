Mutants
=======

The first mutant runs after the bench passed caught 22 of 30 mutants over all
modules at each level (bar 26), with the control-logic bar met. Two rounds of
bench cases followed, written from the interface and never by changing the
design:

* per-pair backward offsets (7, -6, 12), so the search of the third buffer is
  checked;
* one-channel probe pairs whose lag depends on a single channel's backward
  means, with odd-only bright pixels;
* lines that reach the ends of their half, so a line ends on the half's last
  sample with weight 255;
* a step probe that turns on the backward normalizer's low quotient bits;
* ``adc_clk_out`` low while ``rst_n`` is low (now stated in the interface).

.. code-block:: text

   level        all (bar 26 of 30)   control (bar 14 of 20)
   acq_chip     22 -> 28             17 -> 16 (other draw)
   acq_channel  22 -> 23             15 -> 15

The partition stays below its bar. Of its twelve survivors in the two draws,
eleven change nothing at the pins in functional operation: lost resets of front-end pipeline
registers (the first reset edge with the gate open loads them from registers
already reset), accumulator conditions outside a line (every line start
reloads sum and count), and readout and correlator conditions that the top's
job sequencing never exercises. One survivor, the bypass of the FIFO's
core-reset synchronizer, is visible only if a ring core reset is released
within two samples of a forward line start; the bench does not place a reset
that precisely yet. The row stays in the pending list.

Partition bench as the main bench
---------------------------------

A release counts the main bench alone. The partition's main bench was the
chip's bench, with the partition as ``dut.u_channel0``, and in the default
draw it catches 24 of 30 mutants over all modules and 15 of 20 in control
logic. The partition's own bench (``tests/acq_channel_tb.sv``) stood as an
extra bench, which does not count at a release.

The chip bench's survivors in the partition:

.. list-table::
   :header-rows: 1

   * - mutant
     - module
     - change
     - why the chip bench cannot show it
   * - 3
     - ``acq_ch_lines``
     - read enable of buffer 0 stuck at 1
     - extra reads that no pipeline stage takes
   * - 6
     - ``acq_channel``
     - a readout command restarts a running readout
     - the top starts a readout only after the last word of the one before
   * - 10
     - ``acq_ch_front``
     - ``close_2`` loses its reset
     - a stray close after a reset is dropped by the line writer
   * - 15, 106
     - ``acq_ch_front``
     - sum and count keep adding outside a line
     - every line start reloads them
   * - 20
     - ``acq_ch_corr``
     - ``busy`` falls after the first sum of a pass
     - the peak unit starts the next pass at the last sum
   * - 23
     - ``acq_ch_front``
     - a line end reloads the count
     - the count after a line end is never written
   * - 92
     - ``acq_ch_fifo``
     - the FIFO's core reset bypasses its synchronizer
     - needs a core reset released within two samples of a forward start
   * - 94
     - ``acq_ch_lines``
     - a pair opens in a cycle without a marker
     - shows only when a backward start or a sample reset finds no pair open
   * - 96
     - ``acq_ch_lines``
     - the line buffer follows a refused backward start
     - the top reads the line buffer only with a report
   * - 102
     - ``acq_ch_corr``
     - the backward buffer is taken in every cycle
     - the top holds ``corr_bbuf`` through a search

These need command and event orders that the top never gives, so more chip
bench cases cannot reach them. The partition bench is now the main bench in
the partition's design file, and the extra bench entry is removed. On its own
it caught 27 of 30 and 18 of 20, with survivors 0 (``start_1`` loses its
reset), 3, 23, 92 and 96. We added three checks to its ``reset`` run:

* ``rd_line_dir`` and ``rd_line_buf`` must show the last reported line in
  every cycle, and 0 after a core reset. A refused backward start leaves
  them alone.
* A sample domain reset with the sample clock stopped while a line start
  sits in the front end's first stage. The partition must stay idle and give
  no report.
* A core reset released between the third and fourth sample clock edges after
  a forward start sample. The FIFO's sample half is still in reset at the
  fourth edge, so the start is lost, and that pair must give no report.

.. code-block:: text

   main bench                      all (bar 26 of 30)   control (bar 14 of 20)
   chip bench                      24                   15
   partition bench, before         27                   18
   partition bench, with checks    28                   20

   coverage   lines 100% (438 of 438), branches 99.2% (125 of 126)
   gatesim    synth and final netlists, three random starts and all ones, pass
   runs       0.25 s of simulation for the three runs together

The branch not covered is the test mode arm of the reset synchronizer's
bypass. Two mutants survive, and neither changes a partition output:

* 3, where buffer 0 is read in idle cycles at the backward address, and the
  read data are never taken in those cycles.
* 23, where a line end reloads the pixel count instead of holding it. The
  changed count reaches only pixel words between a line end and the next
  line start, and the line writer drops those.

The release run was ``signoff run signoff/acq_channel.toml --release``, since
``--release`` refuses ``--only``. With the extra bench removed, the run with
``--only design,bench,coverage,mutants`` counts the same bench and gives the
same figures. Every check passed but ``record``:

.. code-block:: text

   FAIL  record  11 of 15 items passed
   fail measured: 5 recorded figures were not measured: bench_idle_from_ns,
        bench_idle_to_ns, bench_search_cycles, bench_workload_from_ns, bench_workload_to_ns
   fail exceptions: 10, recorded as 11
   fail power_mw: 18.237, recorded as 8.1417
   fail timed_endpoints: 18409, recorded as 16626

The five bench figures came from the chip bench. Power is now taken on the
``search`` run, which keeps the partition far busier than the chip's workload
(IR drop 0.037% against 1.0%). These rows need a new ``--record`` run. The
exceptions and endpoint counts do not depend on the bench and were left
alone.

Release 2.1
-----------

Release 2.0's draw left partition mutant 97 and chip mutant 16 in
``signoff/pending``. Sign-off draws each mutant in one expression's own text,
and mutant 97 hit ``!full`` in entry 5's enable alone, so the first
``+test=fifo_full``, which overflowed the FIFO with both pointers at entry 0,
passed with the mutant on while a hand-made copy with ``!full`` dropped from
every entry failed. The run now overflows the FIFO at each of the 8 entries,
and R39's draw catches 97. Chip mutant 16 changes the drop join only while it
holds a partial set, which no chip bench can make (design review J-1). R39's
draw proved it equivalent and drew 33 in its place, which is caught.

.. code-block:: text

   release 2.0 (R36)   partition 28 of 30, control 19 of 20   chip 28 of 30, control 16 of 20
   release 2.1 (R39)   partition 28 of 30, control 20 of 20   chip 29 of 30, control 16 of 20

The survivors are release 2.0's: partition 3 and 24, and chip 19, 104, 105,
107 and 108. None is new. ``runs/release-2.1.rst`` gives the figures with
coverage.

Release 2.2
-----------

Before the benches were locked for the 100 MHz grade, each of release
2.1.1's seven survivors was read against the specification. Two are caught
by a new chip run, and five change nothing that a port can show, so each has
its reason in the design review (J-2 to J-7) and an assertion that holds in
every run of both benches:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - partition 3
     - buffer 0's ``backward_here`` stuck at 1
     - invisible at the ports; the specification (Line buffers) now allows a
       macro's enable only for a use, and an assertion in ``acq_ch_lines``
       checks it (J-2)
   * - partition 24
     - ``!end_2`` stuck at 1 in the pixel count's reload
     - unreachable within the event rules; assertion in ``acq_ch_front`` (J-3)
   * - chip 19
     - ``force_max[2]`` stuck at 0
     - unreachable within the edge spacing rule; assertion in
       ``acq_bnd_divider`` (J-5)
   * - chip 104
     - ``u_host.slot_start`` never reset
     - sign-off's lost reset clears it at the first host clock edge in reset;
       assertion in ``acq_host`` (J-7)
   * - chip 105
     - ``gate_en`` stuck at 1 in the boundary restart
     - read only where ``gate_on`` is set; assertion in ``acq_boundary`` (J-4)
   * - chip 107
     - ``u_channel1.evt_start_q`` never reset
     - merges with the next forward start at the pins; the start join's
       assertion (J-6)
   * - chip 108
     - ``u_channel1.u_fifo.full`` stuck at 0
     - caught by the new run ``interrupts``, which stops ``core_clk`` for
       900 ns in mid-line while samples arrive and checks the stalled line
       against the Pixel FIFO section's rules

Every assertion was seen to fail on a hand-made copy of the RTL with its
mutant, and sign-off draws mutants without assertions, so the five stay
survivors in its figures. The assertions are kept out of synthesis: with
them in, ABC's netlists of both levels changed although the assertions are
ignored there, and R46 missed setup by 0.019 ns (``runs/release-2.2.rst``).

Chip mutant 16, which release 2.1's draw proved equivalent, was left
undecided in E10's draw on a loaded machine and counted as a survivor there
(design review J-1). No check misses, so the ``mutant_drop_join`` row is out
of ``signoff/pending``.

.. code-block:: text

                 release 2.1.1 (R43)             release 2.2 (R47)
   partition     28 of 30, control 20 of 20      28 of 30, control 20 of 20
                 survivors 3, 24                 survivors 3, 24
   chip          29 of 30, control 16 of 20      29 of 30, control 17 of 20
                 survivors 19, 104, 105, 107,    survivors 19, 104, 105, 107
                 108
   coverage      partition lines 100%,           partition lines 100% (450 of 450),
                 branches 99.2%                  branches 99.2% (129 of 130)
                 chip lines 99.3% (1,452 of      chip lines 99.3% (1,467 of 1,477),
                 1,462), branches 99.0%          branches 99.0% (590 of 596)

R47's and R49's draws proved chip mutant 16 equivalent again, as release 2.1's had. R49's counts equal R47's, and its coverage is partition 457 of 457 lines and 133 of 134 branches, chip 1,483 of 1,493 and 600 of 606. The
figures are R47's, whose benches and draw are release 2.2's; the check of
89dc849 changes only the assertions' start.

Release 3.0
-----------

Sign-off's draws at a 10 ns sample clock, with release 2.2's benches, in R55
(c4249e1):

.. code-block:: text

   partition     28 of 30, control 20 of 20, survivors 3 and 25
   chip          28 of 30, control 17 of 20, survivors 1, 19, 104, 105, 107

Partition mutant 25 is release 2.2's mutant 24 (``!end_2`` stuck at 1 in the
pixel count's reload, design review J-3): the correlator's gate enable
(056bbe8) added a site ahead of it in the draw's order. Chip survivors 19,
104, 105 and 107 keep their reasons (J-4 to J-7). Chip mutant 1, bit 5 of
``divisor[3]`` of channel 0's backward divider in the readout stuck at 0,
survived for the first time.

Chip mutant 1
~~~~~~~~~~~~~

Sign-off names the site ``u_channel0.u_readout.u_backward_divider.divisor[29]``
(``rtl/acq_ch_divider.sv`` line 118, bit 5 of a 12-bit register). Yosys
flattens the unpacked array with element 0 in the top bits, so bit 29 is bit 5
of ``divisor[3]``, not of stage 2 as this section first said:
``divisor[4]`` is bits 12 to 23 and ``divisor[5]``, which nothing reads, is
gone. ``divisor[3]`` is the copy of the count N that the fifth and sixth
stages divide by, and they resolve bits 3:0 of the integer mean
m = floor(16 S / N) (interface note, section Channel front end). Without the
bit they divide by N - 32, so m comes out 1 to 4 too large wherever N has
bit 5 set and the division leaves a remainder. The backward means reach only
the correlator, so only ``LAG`` and the aligned backward line can show the
fault, and the bench compares both with its model exactly. Whether they change
depends on the counts at the probes, which all sit at the centre of the line:

* At 12.5 ns the centre pixels count 96 to 102, bit 5 is set in 86% of the
  backward reads of the ``workload`` run, and channel 0's flat probe finds
  lag 30 where the model gives 25, so the run fails (on a copy of the RTL with
  the mutant applied by hand).
* At 10 ns a pixel holds 25% more samples. The centre pixels count 127 to
  137, and bit 5 is set in 15% of the backward reads (32,558 of 211,172),
  nearly all in pixels near the ends of the line. No mean inside a probe's
  window changes. The 17,917 reads that come out 1 to 4 too large lie nearly
  all near the ends of the line, where only the block and textured scenes
  are lit, and there the best lag leads the next by 0.5% to 0.9% of the
  correlation sum. Every run passes.

The ``workload`` run now has a fine step probe for each channel after the
step probes: forward pixel 920 at 3000, backward pixels 880 to 960 at 2413 but
pixel 944 at 2415, on a zero dark level. The means are 2412 or 2413 against
2414 or 2415 (0x96C to 0x96F), so the lag, +24, rests on the two quotient bits
of the last stage. Near the end of the line the counts change fastest: over
the lag window they run from 151 to 173 at 10 ns and from 121 to 140 at
12.5 ns, where the centre's stay within a few counts. With the mutant the
stretch reaches 2415 and an earlier pixel takes the lag. The model's lag of
either kind of step probe must now equal the probe's offset, a check on the
scene itself. The run has four pairs more (``PAIRS_DONE`` 22, 44 lines) and
11 ms of simulated time instead of 10 ms.

A copy of the RTL with the mutant applied by hand, and sign-off's own
mutated netlist with ``+signoff_mutant=1``, fail alike at 10 ns: in the ``workload`` run, pair 7 (channel 0's fine step probe) reads
``LAG`` 2 against the model's 24, and its aligned backward line differs from
the model in 90 words. At 12.5 ns the hand-made copy fails there too, and at
the flat probes of channels 0 and 2. Without the mutant all six runs pass at
both rates, on the RTL and on the mutated netlist with no mutant chosen.
Sign-off's default draw before and after the change
(``signoff run signoff/acq_chip.toml --only design,bench,mutants -j 2``,
``--out build/mut_chip`` and ``build/mut_chip_after``):

.. code-block:: text

   chip, before   28 of 30, control 17 of 20, survivors 1, 19, 104, 105, 107
   chip, after    29 of 30, control 17 of 20, survivors 19, 104, 105, 107

No other verdict changed, and the draw is the same mutant for mutant.

Wall time of the six runs, built as sign-off's bench check builds them and
run one after another at the plusargs of the design file (10 ns) and without
the sample period and mirror plusargs (12.5 ns), the old and the new bench
side by side on a machine shared with flow runs:

.. code-block:: text

   10 ns, three rounds   before 75.7, 73.0, 75.5 s   workload 29.2, 28.1, 28.0 s
                         after  79.1, 76.7, 77.7 s   workload 32.7, 31.6, 32.1 s
   12.5 ns, one round    before 67.4 s               after 76.8 s
   sign-off's bench      before 100 s                after 90 s

The fine step probes add about 3.5 s to the ``workload`` run here, 4% of the
total. The 12.5 ns round and sign-off's own figures vary by more than that:
``interrupts``, which did not change, took 14.6 s and 19.7 s in the 12.5 ns
round. This machine ran the old bench about 2.1 times slower than the
35.2 s of the speed grade measurements on release 2.2, so the 40 s limit
could not be checked here; scaled by the same ratio, the new bench takes
about 36.7 s. Not run: coverage, gatesim, other seeds of the draw, the
partition's bench and draw, and a release run.
