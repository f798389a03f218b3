Idle power on the release netlists
==================================

Run R23 (commit 055f9fb, release 1.0), ``make check-idle-power``
(``scripts/check_idle_power.sh`` and ``scripts/check_idle_power.tcl``) on the
final netlists of both levels with their extracted parasitics, mode A's
constraints and the kit's typical Liberty.

The requirement: with acquisition off, the tracker locked and mode A running,
standard-cell power is at most 15% of full load.

What is counted: the standard cells of all five level instances, the top and
the four partitions (106,246 cells), clock tree included. The 13 SRAMs and the
260 pad cells are reported apart and left out of the ratio.

Windows, named by the chip bench's FIGURE lines in the netlist runs:

* idle: ``FIGURE idle_from_ns 1180017`` to ``FIGURE idle_to_ns 1330015``, the
  bench's own idle window (tracker locked, acquisition off, mode A);
* full load: one mirror period of 250 us in sustained operation, from
  5,061,717 to 5,311,717 ns, that is 450 us after
  ``FIGURE workload_from_ns 4611717`` (acquisition armed), inside the
  workload that ends at ``FIGURE workload_to_ns 5688117``. By then one pair is
  acquired while the previous one is searched and read out.

.. list-table::
   :header-rows: 1

   * - window
     - standard cells, all levels (mW)
     - of which top / partitions (mW)
     - SRAMs (mW)
     - pads (mW)
   * - full load
     - 88.244
     - 27.164 / 61.080
     - 20.615
     - 28.294
   * - idle
     - 11.000
     - 10.984 / 0.016
     - 0.031
     - 11.055

Idle standard-cell power is 11.000 against 88.244 mW, 12.47% (limit 15%):
PASS. The partitions draw 0.016 mW in the idle window, so the idle figure is
nearly all the top's. Every pin's
activity was annotated from the runs (344,292 pins, none left out). The
earlier figure on R19's netlists was 12.73%.
