Benches at a 10 ns sample clock
===============================

The next product grade runs ``adc_dclk`` at 100 MHz (10.0 ns) behind the same
4 kHz mirror: 25,000 samples a mirror period, 12,500 samples and 12,500
``core_clk`` cycles from one line start to the next. From commit 83d6b71 the
chip bench runs it with two plusargs:

* ``+adc_period_ns`` (from release 2.1, 12.5 by default): the sample clock's
  period.
* ``+mirror_hz`` (new): the mirror's frequency. After each selection of
  mode A the bench writes the NCO preset for that mirror at that sample rate,
  ``FREQ_LO`` first and then ``FREQ_HI``, as the Kirkham-ACQ integration
  notes, section Mode switch, describe (preset = mirror frequency x sample
  period x 2^32, rounded: 0x00029F17 for 4 kHz at 10 ns), and reads
  ``FREQ_HI`` back. The control run does the same after its switch from mode B
  back to mode A.

The reference model steps the NCO by the reset preset up to the load cycle
and by the loaded preset after it, and holds the lock count again from the
load, as the Kirkham-ACQ interface, section Tracker, defines. Each hypothesis
of the sample domain's release from reset gives the load cycle: on the RTL a
sample register write acts one sample earlier after its command than the
release follows ``CLK_SEL``'s command, which a probe of the tracker's load
and reset inputs showed at sample periods of 8, 10, 11, 12.5, 15 and 20 ns. A
wrong offset would show as no alignment reproducing the first forward line.

With ``+mirror_hz`` the lock waits of the idle and lock-lost runs count from
the load, the search bound is one line time in ``core_clk`` cycles (12,500 for
4 kHz at a 10 ns ``core_clk``), the half-end case slows the mirror by
3,990/4,000, the control run's mirror too fast for the search is 2.5 times the
mirror (10 kHz), and the control run's pending-start timeout and the
watchdogs follow the mirror period. The ring run has no mirror and writes no
preset. Mode B runs at ``div2`` whatever the plusargs and keeps the reset
preset.

Without ``+mirror_hz`` every run does what it did before: the mirror keeps its
period in samples (4 kHz / (``adc_period_ns`` / 12.5)) and the NCO keeps its
reset preset. At the default rate the runs print the same BENCH, FIGURE and
info lines as at commit 409e7d7, plus the two window figures below.

Both benches at the release
---------------------------

Release 2.2 locks the benches of commit e6279d9 (tagged with the release).
We ran every run of both on the RTL, with ``+verilator+seed+1
+period_ns=10`` and the binaries that ``signoff run --only bench`` built from
that commit, at the default rate and with the sample clock at 10 ns behind a
4 kHz mirror (chip ``+adc_period_ns=10 +mirror_hz=4000``, partition
``+smp_period_ns=10 +mirror_hz=4000``).

.. list-table::
   :header-rows: 1

   * - bench
     - run
     - default
     - 10 ns, 4 kHz
   * - chip
     - ``workload``, ``control``, ``idle``, ``ring``, ``lock_lost``,
       ``interrupts``
     - BENCH PASS in all six (sign-off's bench check)
     - BENCH PASS in all six; ``FIGURE search_cycles 11542``
   * - partition
     - ``search``, ``pixels``, ``reset``, ``fifo_full``, ``long_pixel``
     - BENCH PASS in all five (sign-off's bench check)
     - BENCH PASS in all five

No run fails at 10 ns, so no miss is listed for the speed grade. The
partition's ``long_pixel`` run drives a pixel as long as the half line
(10,000 samples at 80 MHz, 12,500 at 100 MHz) with full-scale samples, and
the sum and count saturate at both rates as the specification (Derived
budgets, Pixel length) states. The sections below give the chip bench's
changes in detail.

Power windows
-------------

The workload run prints its power window::

    FIGURE workload_power_from_ns  (workload_from_ns + 450,000 ns)
    FIGURE workload_power_to_ns    (workload_from_ns + 700,000 ns)

that is one mirror period in sustained operation, 1.8 mirror periods after
``workload_from_ns``; the offsets scale with the mirror period when
``+mirror_hz`` is given, and are 450 us and 700 us without it, the window
that the idle power check took up to release 2.1.1. The idle window stays
``FIGURE idle_from_ns`` to ``FIGURE idle_to_ns``. ``FIGURE workload_from_ns``,
``workload_to_ns``, ``search_cycles``, ``idle_from_ns`` and ``idle_to_ns`` are
unchanged.

The idle power check now takes both windows from these figures and fails when
one is missing, and ``--bench-arg`` passes plusargs to its bench runs.
``--windows-only --work DIR`` reads the windows from the saved logs
``DIR/workload.full.log`` and ``DIR/idle.full.log`` and stops. On the logs of
the runs below it gave:

.. list-table::
   :header-rows: 1

   * - logs
     - result
   * - default rate
     - workload 5,061,717 to 5,311,717 ns, idle 1,180,017 to 1,330,015 ns, the
       windows of the note Idle power on the release netlists
   * - 10 ns, 4 kHz
     - workload 5,088,117 to 5,338,117 ns, idle 976,417 to 1,126,415 ns
   * - default rate, ``workload_power_to_ns`` line removed
     - ``FAIL (the bench gave no FIGURE workload_power_to_ns in ...)``, exit 1
   * - logs of the bench before this change
     - ``FAIL (the bench gave no FIGURE workload_power_from_ns in ...)``,
       exit 1

The check's power part (netlist simulation and power analysis) was not run
for this note.

What was run
------------

The bench was built at commit 83d6b71 with
``signoff run signoff/acq_chip.toml --only bench --out /var/cache/wt_a_out``,
which also ran the five default runs. Each run is the binary
``bench/obj/bench`` of that folder, started from the project's root as the
build's command files give::

    prlimit --fsize=50000000 --core=0 --stack=1000000000 OUT/bench/obj/bench \
      +verilator+seed+1 +test=RUN +period_ns=10
    prlimit --fsize=50000000 --core=0 --stack=1000000000 OUT/bench/obj/bench \
      +verilator+seed+1 +test=RUN +period_ns=10 +adc_period_ns=10 +mirror_hz=4000

with ``OUT`` that folder and ``RUN`` each of ``workload``, ``control``,
``idle``, ``ring`` and ``lock_lost``, on the RTL. Sign-off's bench stays at 12.5 ns; ``design.json``
is unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - default (12.5 ns, mirror 4 kHz)
     - 10 ns, ``+mirror_hz=4000``
     - notes at 10 ns
   * - ``workload``
     - BENCH PASS
     - BENCH PASS
     - ``FIGURE search_cycles 11542``; sample domain left reset 19 edges after
       the command, one alignment agrees with the loaded preset; no pair
       dropped; 5 lines ended at a half end, 4 started in the sample after a
       line end
   * - ``control``
     - BENCH PASS
     - BENCH PASS
     - fast mirror (10 kHz preset 0x00068DB9): 3 pairs dropped, as required
   * - ``idle``
     - BENCH PASS
     - BENCH PASS
     - locked when read 92,000 samples after the load's command; window
       976,417 to 1,126,415 ns
   * - ``ring``
     - BENCH PASS
     - BENCH PASS
     - no preset written (no mirror)
   * - ``lock_lost``
     - BENCH PASS
     - BENCH PASS
     - read and write steps at 320 edges after the frame start (255 at 12.5 ns)

The default rate with ``+mirror_hz=4000``, which loads the reset preset's
value again, was run for ``workload`` and ``control`` only, on the binary of
commit e7db20e (the same bench but for two comments): both BENCH PASS.

On the binary of commit 83d6b71, ``workload``, ``control``, ``idle`` and
``lock_lost`` at 10 ns and 4 kHz with ``+verilator+seed+2`` instead of
``+verilator+seed+1``, and ``workload`` at 10 ns with ``+mirror_hz=3000``
(window 5,238,117 to 5,571,450 ns), also gave BENCH PASS. ``ring`` was not
repeated with the second seed.

At 10 ns and 4 kHz the search takes 11,542 ``core_clk`` cycles, as at
12.5 ns, against a line time of 12,500 cycles: the search runs on
``core_clk``, which the sample rate does not change. No run fails, so there is
no failure to trace to the design or to the bench.

History
-------

The first probe at 10 ns (commit 0e441fa, release 2.1) kept the mirror's
period in samples, so the mirror ran at 5 kHz with 10,000 ``core_clk``
cycles a line. The partition bench passed all four runs, and the chip bench
passed all but ``workload``, which failed with 5 checks from 9,155,550 ns on
(host line 32 against the model): in the half-end case a line fills its whole
half (10,025 cycles), shorter than the 11,542-cycle search, so the chip
drops pairs as specified, which the bench's model does not expect. That is a
throughput limit of a 5 kHz mirror, not of the 100 MHz grade. The same run at
commit 83d6b71 without ``+mirror_hz`` still ends with the same 5 failures at
the same times.
