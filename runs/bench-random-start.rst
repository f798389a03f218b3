Bench failures from random starts
=================================

``make check-bench-80`` and ``make check-bench-rate BENCH_PERIOD=10`` failed
the chip bench's ``workload`` and ``control`` runs on R49's chip netlist
(release 2.2) from random start 3, and the RTL bench failed the same runs from
random start 1 (``+verilator+rand+reset+2 +verilator+seed+1``)::

    BENCH FAIL [5147120.0 ns] host line 1 (aligned backward line of pair 0) differs from the model in 3994 of 4096 words
    BENCH FAIL [5155917.3 ns] pair 0: LAG reads 8060, expected lag 7

The failures come from the way Verilator models an asynchronous reset. The
chip is sound, and no RTL change was made.

Cause
-----

An RTL flop with an asynchronous reset is written as
``always_ff @(posedge clk or negedge rst_n)``, so Verilator evaluates it only
on a clock edge or a falling reset. Each domain reset comes from an
``acq_reset_sync`` whose ``stage2`` starts at its random value. When it starts
at 0, the domain reset is low from time 0 and never falls, because the bench's
fall of ``rst_n`` at 10 ns finds ``stage2`` already at 0. A flop whose clock
does not run before the release then keeps its random start value. On silicon
the reset is a level, and the same flop is held at 0 for as long as the
domain reset is low.

Two banks are caught this way in the runs:

* The correlator accumulators (``u_corr.accumulator``, 6 x 34 bits a
  partition) sit behind their own clock gate, whose enable
  (``product_valid || unloading``) is low in reset. The specification lets
  that gate close in reset because the registers reset asynchronously.
* In some starts the partitions' gated ``smp_clk`` does not run before the
  sample domain's first release. The port registers ``evt_*_q`` and the front
  end's ``start_1``, ``drop_1``, ``start_2`` and ``drop_2`` then keep random
  bits, which leave as markers when acquisition starts.

RTL from random start 1, 10 ns. ``u_resets.u_core_sync.stage2`` starts at 0,
so ``core_rst_n`` is low from time 0 with no edge. At the first pass of the
first search (4,990.575 us) the accumulators hold their start values:

.. list-table::
   :header-rows: 1

   * - partition
     - ``accumulator[0]`` to ``[5]`` at pass 0
   * - 0, 3
     - 0
   * - 1
     - 0x1F2AE0A93
   * - 2
     - 0x33EE30091

The offset (0x5318DBB24) is added to every total
of pass 0 (lags -32 to -27), so the peak takes index 0 with 0x677710596,
where the true sums are near 0x145000000. The search
returns lag -32 (``LAG`` 0x8060), and the aligned backward line is shifted by
32 pixels. The unload shifts zeros in behind the sums, so the second and
third searches return -6 and 12 as from sign-off's start.

RTL from random start 3, 10 ns. ``smp_rst_n`` is low from time 0 and rises
at 12.688 us with no ``smp_clk`` edge at partitions 0, 1 and 3 before it.
When acquisition starts, partition 0's FIFO delivers a forward line start
(0x80000000000) while partitions 1 and 3 deliver a drop (0x80000000008). The
report check in ``u_control.u_start_join`` stops the run at 4,682.615 us
(``report 0001``).

R49's chip netlist from random start 3, 12.5 ns. The check builds the chip's
netlist with the partition's RTL, and only the cell models get the power-on
evaluation. Partition 3's RTL accumulators start at 0x1D12FE7CF, and the
result is the same ``LAG`` 0x8060.

The partition bench shows it too. From random start 2 the RTL fails
``search``, ``pixels``, ``fifo_full`` and ``long_pixel`` with every
``corr_sum`` of pass 0 too large by the same 6,210,663,467
(``corr_sum 9834632864 for lag -32, expected 3623969397``).

The line buffer SRAMs and the edge table are not involved. Their models start
random in every run below, and no run that resets its flops fails.

Check
-----

We gave every RTL flop with an asynchronous reset the same power-on
evaluation that the cell models have (``or posedge`` of one package bit set
at time 0, in a copy of the RTL) and ran both benches from sign-off's start
(no random reset), random starts 1 to 3 and all ones.

.. list-table::
   :header-rows: 1

   * - build
     - runs (both rates)
     - before
     - after
   * - chip bench, RTL
     - 6 runs x 5 starts x 2
     - 50 of 60
     - 60 of 60
   * - partition bench, RTL
     - 5 runs x 5 starts x 2
     - 42 of 50
     - 50 of 50
   * - R49 chip netlist, partition RTL
     - ``workload``, ``control``, starts 1 to 3 and ones
     - 14 of 16 (start 3 fails)
     - 16 of 16

The chip's netlist built with R49's partition netlist in place of the RTL,
where the cell models cover every flop, passed ``workload``, ``control`` and
``interrupts`` from starts 1, 3 and all ones at 12.5 ns, and ``workload`` and
``control`` from starts 2 and 3 at 10 ns, with no change.

We suggest that the check does one of two things:

* build the chip's netlist with the partition's final netlist, so that every
  flop has the power-on evaluation, and keep the RTL runs at sign-off's start;
* or apply the power-on evaluation to the RTL copy it compiles, including the
  one flop on a falling clock in ``acq_host``.

Not checked
-----------

* ``--x-initial-edge`` was tried once. It clears the accumulators, but from
  random start 3 it stops the run at time 0 in ``u_control.u_done_join``,
  whose report check, unlike the other RTL checks, is not held off until the
  first reset. A start with ``core_rst_n`` high before the pad reset falls can
  trip the same check at the first clock.
* The full chip and partition netlists were run on 13 runs, not the check's
  whole list.
* Random starts beyond 1 to 3 were not tried.
