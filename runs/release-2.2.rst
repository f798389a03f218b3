Release 2.2
===========

Release 2.2 keeps release 2.1.1's design and makes both testbenches ready
for the next grade, a 100 MHz digitizer behind the same 4 kHz mirror, before
they are locked for it. Its chip leaves ``scan_en`` free in shift, so
sign-off times the capture cycle there. Every surviving mutant of release
2.1.1 is caught or has its reason and an assertion, and a timing probe of
mode A at a 10 ns sample clock gives the starting point for the grade.

Run R47, ``make signoff`` from a clean clone of 697f6bc with ``THREADS=8``,
``SIGNOFF_JOBS=8`` and an empty HOME on a machine of 15 cores and 47 GB (2 h
16 min), gave SIGNOFF PASS for the partition and passed all 11 own checks.
The chip failed one check, its gate-level simulation, on a test assertion
started from random values, and 89dc849 mends it. Tag ``v2.2`` is commit 89dc849. Run
R49, ``make signoff`` from a clean clone of it with ``SIGNOFF_JOBS=10``
(1 h 58 min), gave SIGNOFF PASS at both levels with ``--record`` (partition
28 passed, chip 29) and ``--release`` (29 and 30), and all 11 own checks
passed. Its 57 stage outputs and hand-off files equal R48's
(``repeat-R48-R49.txt``), and its base digests equal the file's. R48, a second clean
build of 697f6bc, equals R47 in all 57 stage outputs and hand-off files
(``repeat-R47-R48.txt``), and ``release-2.2-base.sha256`` holds the base
figures, whose partition lines equal release 2.1.1's.

Changes
-------

* 43f9e95, 7fd00e6 and 4d7654c: ``scan_en`` free in the chip's shift mode
  (E6, E7), and the shift crossings listed by cause (section Crossings in
  shift).
* e7db20e to 2b979d5: the chip bench takes ``+mirror_hz``, loads the NCO
  preset for that mirror over the ring and scales every wait, window and
  watchdog with the mirror and the sample period; it prints its power
  windows, which the idle power check now takes (``bench-rate.rst``).
* b214251 to 9bd9682: the partition bench takes ``+mirror_hz`` and has a run
  ``long_pixel`` with a pixel as long as the half line; the specification
  gives the accumulators against that pixel (Derived budgets, Pixel length)
  and the line buffers' enable rule (Line buffers).
* 142f07f, 6ccd533 and eb57882: the chip run ``interrupts`` and the
  assertions for the survivors (``mutants.rst``, design review J-2 to J-7).
* d576559 and 7d8634f: the switch check takes ``--adc-period``, and ``make
  speed-probe`` (``speed-probe.rst``).
* 697f6bc and 89dc849: the new assertions kept out of synthesis and checked
  only after a first reset (section Attempts).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
   * - R45, R46
     - eb57882
     - R45 (``make signoff``) stopped in the chip's sign-off. R46 (``make
       handoff``) missed setup by 0.019 ns in mode A at slow
       (``cfg_freq_load`` to ``nco_freq[0]``) and left one antenna
       violation after the route ECO
   * - R47, R48
     - 697f6bc
     - R47 (``make signoff``): partition SIGNOFF PASS with ``--record`` (28)
       and ``--release`` (29); chip SIGNOFF FAIL with ``--record`` (28
       passed) and ``--release`` (29 passed), ``gatesim`` failing alone; all
       11 own checks pass. R48 (``make handoff``) equals release 2.1.1's
       partition in all 20 stage outputs and E7's chip in all 22
   * - R49
     - 89dc849
     - SIGNOFF PASS at both levels with ``--record`` (28, 29) and
       ``--release`` (29, 30); all 11 own checks pass; every figure equal to
       R47's but coverage, which counts the new assertion lines

R46. The new assertions are ignored by synthesis (``--ignore-assertions``),
yet their empty processes moved ABC's result: the partition's netlist lost
57 cells in ``u_front``, and at the top ``u_boundary`` (+39 cells) and
``u_control`` (+30), which has no new assertion, came out restructured. On
the new chip layout the preset load's path missed setup by 0.031 ns before
the route ECO. The ECO buffered three nets (``FLW-0101``) and still left
-0.019 ns, and the net from one new buffer to ``nco_freq[12]`` reached an
antenna ratio of 370 on Metal3 against 200 (``FLW-0097``), since the ECO puts
its diode at the buffer's input only::

    fail setup/mode_a/slow_1p08V_125C: -0.019273 ns (at least 0),
      u_ring/u_smp/cfg_freq_load$_DFF_PN0_/Q to u_tracker/nco_freq[0]$_DFF_PN0_/D;
      1 of 5378 endpoints miss, by 0.01927 ns in all

697f6bc puts every new assertion block under ``ifndef SYNTHESIS``. A
synthesis of both levels on a copy of E7's build then gave netlists equal to
release 2.1.1's partition and E7's chip, and R48 confirmed it for every stage.
The line-end assertion had used ``$past``, which Icarus cannot compile, so
the four-state reset check failed on the RTL; its previous values now sit in
registers of its own.

R47. The chip's gate-level simulation from random start 3 stopped at time 0
on the line-end assertion inside ``u_channel1``::

    [0] %Error: acq_ch_front.sv:172: Assertion failed in
      acq_chip_tb.dut.u_u_channel1.u_front: 'assert' failed.

A random start can begin with the reset high, and that assertion's own
registers started at random values. 89dc849 checks every new assertion only
after a first reset and starts the line-end registers at 0. On R47's build,
the chip's ``gatesim`` then passed 12 of 12 and the partition's ``bench`` and
``gatesim`` passed, and the copy with mutant 24 still fails on the
assertion. Nothing that synthesis reads changed.

Crossings in shift
------------------

E7's sign-off found 2,775 unlisted crossings in shift (E7's
``crossings/crossings.tsv``, tabs shown as spaces), all from the
functional inputs and ``rst_n`` into ``scan_clk`` registers. Sign-off's
crossing report gives their clock as ``asynchronous``::

    shift   adc_data[0]   asynchronous   u_capture.pmt_data[0]     scan_clk   UNLISTED
    shift   ring_frame    asynchronous   u_ring.bit_count[0]       scan_clk   UNLISTED
    shift   rst_n         asynchronous   u_boundary.acq_state[0]   scan_clk   UNLISTED

Sign-off takes an input as asynchronous when it has a false path or a
maximum delay, and the shift constraints give ``adc_data``, ``ring_frame``
and ``ring_in`` a 40 ns maximum delay and a hold false path on top of their
``scan_clk`` input delay. With ``scan_en`` held at 1 their paths ended at
scan multiplexers that took the scan input, and R43's crossing report had no
row in shift at all. With ``scan_en`` free they reach the data pins of the
capture registers (60) and the ring's registers (140) in the capture cycle.
``rst_n`` has the same bound from the reset constraints (20 ns), and in test
mode the synchronizers' bypass takes it to the asynchronous reset of 2,575
registers; a timing report from ``rst_n`` to ``u_boundary/acq_state[0]``
ends at ``RESET_B`` with no data path. The static entry now names that cause,
and ``rst_n`` has an entry of scheme other of its own. E8 ran sign-off's
crossings check alone on E7's build with them: 1 of 1 passed.

Results
-------

The figures are R47's, and R49's are equal in every sign-off figure but
coverage and in every own check's figure; the three builds are equal stage
by stage.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1.1 (R43)
     - release 2.2 (R47)
     - cause of the change
   * - partition setup, hold (ns)
     - +0.257, +0.077
     - +0.257, +0.077
     - none: the partition is release 2.1.1's
   * - chip setup, mode A slow (ns)
     - +0.271
     - +0.283
     - the top rebuilt from its tree stage with ``scan_en`` free
   * - chip setup, shift slow (ns)
     - not timed in capture
     - +0.094 (``scan_en`` to a falling-edge register)
     - ``scan_en`` free in shift
   * - chip setup, mode B slow; fast (ns)
     - +0.596; +0.402
     - +0.589; +0.401
     - rebuilt top
   * - chip hold, fast; slow (ns)
     - +0.103; +0.298
     - +0.103; +0.285
     - rebuilt top
   * - flat timing, worst setup; hold (ns)
     - +0.265 (mode A); +0.074
     - +0.094 (shift), +0.277 (mode A); +0.074
     - ``scan_en`` free in shift
   * - full load, idle standard-cell power (mW), ratio
     - 62.126, 8.989, 14.47%
     - 62.116, 8.980, 14.46%
     - the top's ``scan_en`` hold cells and rebuilt tree
   * - insertion, slow (ns): core_clk, smp_clk A, smp_clk B
     - 4.646, 4.328, 5.640
     - 4.642, 4.343, 5.636
     - rebuilt top tree
   * - skew, slow (ns): core_clk, smp_clk, capture registers
     - 0.432, 0.418, 0.091
     - 0.432, 0.416, 0.091 (0.027 fast)
     - rebuilt top tree
   * - chip timed endpoints
     - 23,833
     - 26,374
     - +2,535 ``SCE`` pins of the top's scan flops, +4 partition ``scan_en``
       pins and +2 router antenna diodes in shift
   * - chip exceptions, excepted endpoints
     - 29, 6,770
     - 28, 6,774
     - the ``scan_en`` case analysis in shift is gone; the 4 further
       excepted endpoints were not traced
   * - chip placed cells
     - 24,723
     - 24,728
     - hold repair on ``scan_en`` at the tree stage

The sign-off power figure of the chip, 80.549 mW on the workload, includes
the pads and the SRAMs, and the standard-cell figures above are the idle
power check's, in the same windows as release 2.1.1 (workload 5,061,717 to
5,311,717 ns and idle 1,180,017 to 1,330,015 ns, now printed by the bench).

Mutants and coverage
--------------------

.. code-block:: text

                 release 2.1.1 (R43)             release 2.2 (R47)
   partition     28 of 30, control 20 of 20      28 of 30, control 20 of 20
   chip          29 of 30, control 16 of 20      29 of 30, control 17 of 20
   coverage      partition 100% lines, 99.2%     partition 100% lines (457 of 457), 99.3% branches (R49)
                 chip 99.3% lines, 99.0%         chip 99.3% lines (1,483 of 1,493), 99.0% branches (R49)

The survivors are partition 3 and 24 and chip 19, 104, 105 and 107. Chip
108 is now caught by ``interrupts``. Chip 16 was proved equivalent again in
R47's and R49's draws (E10's, on a loaded machine, had left it undecided).

Open
----

* The route ECO of the top does not time its own result, and its setup
  buffers get a diode at their input only. It did no harm in this release's
  build (0 setup buffers), but R46 showed both weaknesses.
* Synthesis results move with text that synthesis ignores; the guard keeps
  new assertions out, and the J-1 assertion stays as it was built.
* Mode A at a 10 ns sample clock fails in the tracker (``speed-probe.rst``),
  which is the next grade's work.
* No fault simulation is run; the reasons of release 1.1's open items stand.
