Lock lost flag in metal only
============================

Release 1.3 adds ``ACQ_STATUS[4]``, lock lost (the interface note, section
Tracker), to release 1.2's chip without new base layers. The RTL and bench
change is ``source.patch``, applied by ``make eco-source`` to a copy of the
sources. ``patch.txt`` is the change of the routed database, applied by
``make eco-chip`` (``flow/acq_chip/eco_metal.tcl``) to release 1.2's final
database once that database equals its recorded SHA-256 figures.

Derivation
----------

The patch was derived by hand from the synthesis of the patched RTL
(``make eco-synth``, the base's synthesis settings) and the base's own
netlist. Synthesis names registers after the RTL, so the two netlists are
compared register by register.

* Two registers are new: ``u_ring/u_smp/locked_delay`` (D = ``locked``) and
  ``u_ring/u_smp/lock_lost``. In the new netlist the D input of
  ``lock_lost`` is ``o21ai(~lock_lost, clear, nand(~locked, locked_delay))``,
  with ``clear`` the write of ``ACQ_STATUS`` with ``wdata[4]`` set.
* One register changes its next state: ``u_ring/u_smp/rdata[4]``, whose read
  data gains ``lock_lost`` at address ``ACQ_STATUS``. No other register of
  the chip has a different fan-in cone.

Only these cones are mapped, and they are mapped onto the cells of one spare
group, ``spare_00``, which lies about 200 um from ``u_ring/u_smp``. The group
holds no NAND3, so the new netlist's gates are rebuilt from two-input gates,
with a NAND2 on one net as an inverter, an O21AI with both A inputs on one net
as a NAND2, and a MUX2 with one input tied low as an AND with an inverted
select. The base already has every other term the cones need:

.. list-table::
   :header-rows: 1

   * - Base net (a pin on it)
     - Value
   * - ``u_ring/u_smp/_1196_/Y``
     - ``addr != ACQ_STATUS``
   * - ``u_ring/u_smp/_0789_/Y``
     - ``write & access``; a write to ``ACQ_STATUS`` is never denied, so this
       is ``write_enable`` there
   * - ``u_ring/u_smp/_0995_/Y``
     - ``~wdata[4]``
   * - ``u_ring/u_smp/_1182_/B1``
     - ``access`` and no other source of read bit 4 set: the B1 input of the
       AOI22 that drives ``rdata[4]``'s D
   * - ``u_ring/u_smp/rdata[14]`` flop's ``RESET_B``
     - the sample domain's reset, on a buffer with four loads

Sign-off holds every net to a fanout of 8. The first mapping took
``wdata[4]`` itself, whose register already drives 8 loads, and the reset
of ``rdata[4]``, whose buffer drives 8, and failed ``electrical`` on both
(9 and 10 loads); its long ``wdata[4]`` route to the group also broke the
antenna rule on Metal4 at the spare NAND2 (276.8 against 200). The mapping
below takes ``~wdata[4]`` from its inverter (2 loads) and the reset from a
buffer with 4.

The mapped functions, one spare cell each:

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
   * - ``ff0`` (DFRBPQ)
     - ``locked_delay`` on the nearest leaf of ``rdata[4]``'s clock tree
   * - ``mux`` (A1 on the tie)
     - ``fall = locked ? 0 : locked_delay``
   * - ``nor0``, ``nand0``
     - ``clear_n = ~(addr == ACQ_STATUS & wdata[4] & write & access)``
   * - ``ao`` (A21O), ``ff1`` (DFRBPQ)
     - ``lock_lost <= (lock_lost & clear_n) | fall``, so a fall sets it, a
       clearing write clears it, and a fall wins
   * - ``inv1``, ``nor1``, ``nand1``
     - ``status_read_n = ~(addr == ACQ_STATUS & lock_lost)``
   * - ``oa`` (O21AI, A1 and A2 on one net), ``inv0``
     - the AOI22's B1 becomes ``B1 & status_read_n``, so that ``rdata[4]``
       takes ``lock_lost`` when ``ACQ_STATUS`` is read and keeps every other
       value

The XOR, buffer and delay cell of the group stay free for a timing fix.
Sign-off's ``equiv`` proves the changed netlist against the new synthesis, and
``rtl`` against the new RTL.
