Benches at a 10 ns sample clock
===============================

From release 2.1 both benches take the sample clock's period as a plusarg:
``+adc_period_ns`` in the chip bench and ``+smp_period_ns`` in the partition
bench, each 12.5 ns by default. Every wait, window and count that the benches
take in sample cycles or in ns follows it. The chip bench keeps the mirror's
period in samples, so at a shorter sample period the mirror is faster and a
line takes fewer core cycles. ``core_clk`` stays at the 10 ns that sign-off
passes as ``+period_ns``.

We ran each bench once on the RTL of commit 0e441fa with the sample clock at
10.0 ns. This is a probe for a faster sample rate, outside CI and outside
``design.json``. The binaries are the ones that ``signoff run --only bench``
built at that commit, each run with ``+verilator+seed+1 +period_ns=10`` and
the period plusarg added.

.. list-table::
   :header-rows: 1

   * - bench
     - run
     - result at 10.0 ns
   * - partition
     - ``search``, ``pixels``, ``reset``, ``fifo_full``
     - BENCH PASS in all four
   * - chip
     - ``control``, ``idle``, ``ring``, ``lock_lost``
     - BENCH PASS in all four
   * - chip
     - ``workload``
     - BENCH FAIL, 5 failed checks, the first at 9,155,550 ns

The workload's first failure::

    BENCH FAIL [9155550.0 ns] host line 32 (forward line of pair 16) differs from the model in 4096 of 4096 words
    BENCH FAIL [9371230.0 ns] host line 33 (aligned backward line of pair 16) differs from the model in 4096 of 4096 words
    BENCH FAIL [9380017.3 ns] pair 16: LAG reads 800e, expected lag -9
    BENCH FAIL [9388825.0 ns] bench missed pair 17
    BENCH FAIL [15000000.0 ns] watchdog: run workload still going after 15.0 ms

Cause. With the mirror at the same period in samples, 10 ns samples give a 5
kHz mirror and 10,000 core cycles from one line start to the next, against
12,500 at 12.5 ns. The search of a pair takes 11,542 core cycles (the
workload's ``FIGURE``), so it no longer ends before the next backward line
needs its buffer. In the half-end case of the workload the lines fill the
whole half (10,025 core cycles), the backward line finds its buffer busy, and
the chip drops the pair as the specification requires. A read of
``PAIRS_DROPPED`` in a copy of the run gave 2. The bench's model does not
model the core side's timing, so it expects every pair and fails.

The design behaves as specified, and the failure is a throughput limit. A
sample clock of 10 ns needs a search shorter than one line time, or a faster
``core_clk``. We leave it for the next job, and the bench is not changed to
expect drops.
