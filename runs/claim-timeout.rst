Buffer claim time-out in the chip bench
=======================================

A buffer handed out at a line start stays claimed on the sample side until
``buf_busy_sync`` shows the core side's hold, or until the claim has lasted
256 gated sample cycles. Up to release 3.2 no bench reached that time-out: the
claim latency probe (``tests/probes/claim_latency.sv``) always reported 0
claims timed out, so a claim that never ends would have gone unseen.

The ``control`` run of the chip bench now holds the core domain in reset
(``RESET[0]``) from the forward line of pair 2 to the middle of pair 3's
backward line. Pair 3's two line starts then hand out buffers that no core
side holds, and only the time-out frees them. After the core side rejoins at
pair 4, the run reads ``PAIRS_DROPPED`` in the next forward line and ends
with a failure if it is not 0.

Runs on the RTL of 4464794 (Verilator, probe bound in, seed 1), and two
scratch copies of ``acq_boundary`` built in place of the original:

.. list-table::
   :header-rows: 1

   * - build
     - run
     - result
     - probe
   * - RTL before the change
     - control, 10 ns
     - pass
     - 26 claims, 26 holds seen, 0 timed out
   * - RTL
     - control, 10 ns
     - pass
     - 28 claims, 26 holds seen, 2 timed out
   * - RTL
     - control, 12.5 ns
     - pass
     - 28 claims, 26 holds seen, 2 timed out
   * - RTL
     - workload, idle, ring, lock_lost, interrupts, 10 ns
     - pass
     - 0 timed out in each
   * - claims never time out
     - control, 10 and 12.5 ns
     - fail
     - ``PAIRS_DROPPED reads 1 after the core reset, not 0, run ended``
   * - time-out after 2 cycles
     - control, short_lines (10 and 12.5 ns), table_reset, with the bench of
       4464794 (see Short lines for the check that now fails it)
     - pass
     - every claim ends before its hold is seen

At 10 ns the held claims ended 2.56 us after their line starts (3.20 us at
12.5 ns), and the core reset ended 50 us after the last of them. The control
run takes about 43 s of wall time against 31 s before.

Short lines
-----------

With the time-out after 2 cycles, the sample side accepts six line starts in a
row at the first short turns, so pair 2's backward line gets buffer 0 while the
core side still reads pair 1's forward line from it, and pair 3's forward line
gets buffer 1. The core side then finds its job queue full at both backward
starts and ends the two pairs as if dropped, without a drop report. The shutter
is closed and the scene dark during the short lines, so no pixel word changes.

``short_lines`` now counts the pairs that the resting NCO starts between the
start and stop writes, by the arming and stop rules of the interface note, and
requires every one of them to be sent (``PAIRS_DONE``) or counted in
``PAIRS_DROPPED``, with two host lines for each pair sent. Runs on the RTL of
the commit that adds the check (``scripts/check_top_runs.sh``):

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - time-out after 2 cycles
   * - short_lines, 10 ns
     - pass: 2,609 started, 2 sent, 2,607 dropped
     - fail: 2 sent, 2,605 dropped, 2 neither
   * - short_lines, 12.5 ns
     - pass: 2,087 started, 2 sent, 2,085 dropped
     - fail: 2 sent, 2,081 dropped, 4 neither
   * - table_reset, 10 ns
     - pass
     - pass

Open
----

* A pair that the core side ends by its queue room rule is not counted in
  ``PAIRS_DROPPED``, and the partition's line writer still writes that pair's
  lines into the buffer it was given. Both are reached only when a claim ends
  too early, which the RTL does not do.
* The RTL's comment in ``acq_boundary`` says a claim ends after 255 cycles; it
  lasts 256, as the specification says.
* At 12.5 ns a ``ring_clk`` period is one 8-sample turn, so every ring command
  lands at the same NCO phase, and the m + 6 arming rule is met with 3 samples
  to spare, never at its boundary.
* These runs were on the RTL only. The gate-level runs of ``control`` come
  with the chip's sign-off run R67, and ``short_lines`` on the final netlist
  with the next ``make signoff``.
