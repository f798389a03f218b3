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
     - control, short_lines (10 and 12.5 ns), table_reset
     - pass
     - every claim ends before its hold is seen

At 10 ns the held claims ended 2.56 us after their line starts (3.20 us at
12.5 ns), and the core reset ended 50 us after the last of them. The control
run takes about 43 s of wall time against 31 s before.

Open
----

* A time-out far shorter than the claim loop (2 cycles) is caught by no run.
  The three-buffer rotation never hands a buffer out again within 16 cycles at
  the line times that the benches drive, so nothing shows at the pins.
* These runs were on the RTL only. The gate-level runs of ``control`` come
  with the sign-off run of the next release.
