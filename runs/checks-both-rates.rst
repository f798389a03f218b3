Own checks at both sample rates
===============================

Release 3.0 runs mode A's sample clock at 10.0 ns, so the own checks that
depend on the sample rate now run at 10 and at 12.5 ns. We tried them on
R49's final netlists (release 2.2, built and signed off at 12.5 ns), with
its SDF files at the slow and fast corners and its typical parasitics.

Multiplexer switch
------------------

``make check-mux-switch`` runs, at each period in ``MUX_PERIODS`` (12.5 and
10 ns by default), the RTL, the netlists without delays and the netlists with
each SDF file, and lists the verdict of every case. The bench switches A to
B to A with both sources running. Without delays no ``smp_clk`` phase may be
shorter than half of ``adc_dclk``'s period (6.25 or 5.0 ns), and no sample
may be lost or repeated. With SDF the shortest high and low phase of each
source at the multiplexer's output must be no shorter than at its input.

.. list-table:: R49, 17 requests and 17 restarts in every case
   :header-rows: 1

   * - period, run
     - smp_clk min high / low (ns)
     - adc_dclk min high / low, input / output (ns)
     - div2 min high / low, input / output (ns)
     - handover min low (ns)
     - result
   * - 12.5, RTL
     - 6.250 / 6.250
     - 6.250 / 6.250, 6.250 / 6.250
     - 10.000 / 10.000, 10.000 / 10.000
     - 19.350
     - PASS
   * - 12.5, zero delay
     - 6.250 / 6.250
     - 6.250 / 6.250, 6.250 / 6.250
     - 10.000 / 10.000, 10.000 / 10.000
     - 19.340
     - PASS
   * - 12.5, SDF slow
     - 7.090 / 5.410
     - 7.060 / 5.440, 7.050 / 5.450
     - 9.910 / 10.090, 9.929 / 10.071
     - 18.196
     - PASS
   * - 12.5, SDF fast
     - 6.811 / 5.689
     - 6.801 / 5.699, 6.791 / 5.709
     - 9.989 / 10.011, 9.999 / 10.001
     - 18.904
     - PASS
   * - 10, RTL
     - 5.000 / 5.000
     - 5.000 / 5.000, 5.000 / 5.000
     - 10.000 / 10.000, 10.000 / 10.000
     - 13.100
     - PASS
   * - 10, zero delay
     - 5.000 / 5.000
     - 5.000 / 5.000, 5.000 / 5.000
     - 10.000 / 10.000, 10.000 / 10.000
     - 13.090
     - PASS
   * - 10, SDF slow
     - 5.840 / 4.160
     - 5.810 / 4.190, 5.800 / 4.200
     - 9.910 / 10.090, 9.929 / 10.071
     - 11.946
     - PASS
   * - 10, SDF fast
     - 5.561 / 4.439
     - 5.551 / 4.449, 5.541 / 4.459
     - 9.989 / 10.011, 9.999 / 10.001
     - 12.654
     - PASS

The runs had 5,537 or 5,538 ``smp_clk`` edges at 12.5 ns and 6,399 or 6,400
at 10 ns. The input pad's duty-cycle distortion is the same in nanoseconds at
both rates, so at 10 ns the low phase of ``adc_dclk`` is 4.19 ns at the mux
input (slow). The multiplexer lengthens it by 10 ps, and the test mux after
it shortens it by 40 ps to 4.16 ns at the ``smp_clk`` root, which the check
does not bound.

``MUX_FIXTURE=tests/fixtures/mux/late_rise.sv`` drives the OR output from the
gated clocks with a rise 100 ps later than the fall. With it every case
fails: the RTL and zero-delay runs on ``smp_clk high phase of 6.150 ns``
(12.5) and ``4.900 ns`` (10), and the fast SDF runs on a shorter
``adc_dclk`` high phase at the output than at the input (6.681 against 6.801
ns, and 5.431 against 5.551 ns).

Idle power
----------

``make check-idle-power`` runs the check at each period in ``POWER_PERIODS``
(10 and 12.5 ns), with the chip bench at that period behind a 4 kHz mirror.
It copies mode A's constraints with ``adc_dclk`` set to that period, and the
power analysis reports the period that it read, which must match. Both rates
share one simulation build.

.. list-table:: R49, standard cells of all levels at the typical corner
   :header-rows: 1

   * - period (ns)
     - full load (mW)
     - idle (mW)
     - idle / full load
     - limits
     - result
   * - 10
     - 67.258
     - 10.686
     - 15.89%
     - 15%
     - FAIL
   * - 12.5
     - 62.125
     - 8.997
     - 14.48%
     - 15%, 79.2 mW, 9.66 mW
     - PASS

The windows came from the bench's FIGURE lines. Full load ran from
5,088,117 to 5,338,117 ns at both rates, and idle from 976,417 to
1,126,415 ns (10 ns) and from 1,206,417 to 1,356,415 ns (12.5 ns). With the
mirror plusarg the 12.5 ns windows differ from those of release 2.2's own
check, which gave 8.980 against 62.116 mW (14.46%).

R49's netlists therefore miss the 15% bar at 100 MHz. Idle power rises by
1.69 mW (19%) from 12.5 to 10 ns and full load by 5.13 mW (8%), because the
tracker and the capture stage keep running on ``smp_clk`` when idle. The
breakdown (``POWER_BREAKDOWN=1``) shows the largest rises of the idle window
in the clock unit's clock buffers (2.362 to 2.714 mW), the logic beside the
pads (1.580 to 1.978 mW), the tracker's register clocks (1.325 to 1.645 mW)
and the capture stage (0.616 to 0.771 mW). At the same full load, release
3.0 needs 0.6 mW less idle power at 10 ns to pass.

Two bad inputs were run at 12.5 ns:

* ``POWER_FIXTURE=tests/fixtures/power/gates_open.sv`` (root clock gates
  stuck open): idle 51.616 mW against 62.125 mW, 83.08%, FAIL on the ratio
  and on the 9.66 mW idle limit.
* R49 with the limits set to 60 mW at full load and 8.5 mW at idle: FAIL
  with ``over the limit: idle workload`` at 14.48%, which shows both absolute
  limits acting on their own.

Bench runs at 80 MHz
--------------------

Sign-off's bench runs move to 10 ns, and ``make check-bench-80`` keeps the
12.5 ns runs. It takes every run listed in both design files, replaces the
rate plusargs by ``+adc_period_ns=12.5 +mirror_hz=4000`` (chip) or
``+smp_period_ns=12.5 +mirror_hz=4000`` (partition), and adds
``+period_ns=10`` last. Each run goes once on the RTL and on the final
netlist from three random starts and from all ones, as sign-off's
gate-level simulation does. The netlist bench uses cell models from the
typical Liberty with no delay, and the chip's netlist keeps the partition's
RTL. ``make check-bench-rate BENCH_PERIOD=10`` gives the same at 10 ns.
``JOBS`` sets how many runs go at a time (4 by default).

A run passes when it ends in time with exit 0, its last BENCH line is
``BENCH PASS``, and it prints no ``BENCH FAIL``, error or failed assertion.

The first netlist runs failed every chip run from random start 1 within
18 us (``clock select: write 0x001 not done``). A reset that is low from the
start gives no edge to a flop whose reset comes from a synchronizer that
itself starts at 0, so the sample domain kept its random state until a clock
ran. The cell models now evaluate every flop with an asynchronous set or
reset once at power-on.

.. list-table:: R49 at 12.5 ns, 55 runs two at a time in 146 s
   :header-rows: 1

   * - level
     - runs
     - passed
     - longest run (s)
   * - chip, RTL
     - 6
     - 6
     - 13.4
   * - chip, netlist
     - 24
     - 22
     - 23.4
   * - partition, RTL
     - 5
     - 5
     - 0.1
   * - partition, netlist
     - 20
     - 20
     - 0.5

The two failures are ``workload`` and ``control`` from random start 3 on the
chip's netlist::

    BENCH FAIL [5152950.0 ns] host line 1 (aligned backward line of pair 0) differs from the model in 3992 of 4096 words
    BENCH FAIL [5161717.3 ns] pair 0: LAG reads 8060, expected lag 7

The same binary fails ``workload`` from random start 3 with sign-off's own
plusargs too (``+test=workload +period_ns=10``), which R49's gate-level
simulation passed, so the failure depends on the random values and not on
the rate. The RTL bench from random start 1 (``+verilator+rand+reset+2
+verilator+seed+1``) fails ``workload`` and ``control`` with the same
message. The cause was not traced. Some state that the first pair reads is
likely left to its start value, which sign-off's random draws did not
disturb.

At 10 ns (``make check-bench-rate BENCH_PERIOD=10``) the same two runs
failed with the same messages and the other 53 passed.

A copy of the partition's netlist with the D input of ``u_corr/sum[10]``
tied to 0 passed all five RTL runs and failed all 20 netlist runs
(``corr_sum ... expected ...``).

Sign-off script
---------------

``scripts/signoff_all.sh`` runs ``mux_switch`` and ``idle_power`` at both
rates, adds ``bench_80`` and adds ``equivalence`` (``make
check-equivalence``), which fails while the target does not exist.

Not checked
-----------

* The script's own steps were not run end to end. Each target was run on
  its own.
* The power-on evaluation of the flops was checked only by the runs above.
  It captures D once in a flop that is not in reset, which a random start
  allows anyway.
* No release 3.0 netlist existed, so none of the checks ran on one.
