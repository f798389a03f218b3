Release 3.3: the pad ring's supply pads apart from their neighbours
===================================================================

Release 3.3 keeps release 3.2's RTL, constraints and partition layout. It
changes the chip's pad ring, so that no supply pad abuts another pad, adds the
pad ring check, and gives a pad's core-side output a drive buffer in the route
ECO. ``runs/pad-ring.rst`` says which joints of the kit's pads break its
rules and how the check works.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what
     - result
   * - R69
     - 6a6ca8c
     - a clean clone (release 3.2.1's layout inputs) built to the chip's GDS
       at 6 threads; ``make check-pad-ring`` of 907ce96 on it
     - pad ring check FAIL: 164 Cnt.b markers at the joints of IOVDD with the
       input pad after it, west at y = 640 um and north at x = 640 um
   * - R70
     - 955fc2a
     - ``make signoff`` of a clean clone, 8 threads, empty HOME
     - partition equal to release 3.2's (final database and GDS digests),
       SIGNOFF PASS with ``--record`` (28 passed) and ``--release`` (29);
       chip SIGNOFF FAIL with ``--record``: electrical, 1.219 ns slew at
       ``u_pad_adc_data_37/p2c`` against 1.2 ns at slow in every mode, 28
       passed; stopped in the chip's ``--release`` run. 907ce96's pad ring
       check passes on its GDS.
   * - R71
     - d01c16d
     - R70's build copied (not linked) into a clean clone of d01c16d, whose
       inputs differ from 955fc2a's from the chip's ECO stage on: ``make
       handoff`` redid the ECO, final and fill stages and the hand-off; then
       each level's ``signoff run --record`` and ``--release`` and the own
       checks of ``scripts/signoff_all.sh`` (its own-check lines, run beside
       the sign-off runs rather than after them), 8 threads, empty HOME
     - partition SIGNOFF PASS with ``--record`` (28 passed) and
       ``--release`` (29); chip SIGNOFF PASS with ``--record`` (29) and
       ``--release`` (30), the electrical check with no pin over a limit;
       every own check passed, 16 of 16 steps: both SDF files, equivalence
       (51 of 51), synchronizers (2,736 and 1,807 registers), four-state
       reset, the stricter antenna reading (0 markers), the mux switch (8 of
       8 runs), scan shift, clock trees, flat timing, idle power (14.82% at
       10 ns, 13.51% at 12.5 ns), both benches at 80 MHz (55 of 55), top runs
       (6 of 6), outline, density, and the pad ring check (no marker but the
       kit cells' own 24)

R71 is not one ``make signoff`` of a clean clone: its stages up to the chip's
route are R70's (the same inputs, a clean clone of 955fc2a), its partition
sign-off ran beside its ECO, and its own checks beside the chip's sign-off
runs, to land within the session. The commands are those of ``make
signoff``.

What changed
------------

* ``flow/acq_chip/floorplan.tcl`` and ``settings.tcl``: each side's pads are
  placed by the floorplan itself (``place_pad``, each read back), spread as
  the pad placer's uniform mode spreads them, with one 1 um I/O site between
  a supply pad and each pad beside it; ``place_io_fill`` fills it with
  ``sg13g2_Filler200``. The pad-limited die counts the gaps (west and north:
  36 pads and 12 um). ``io_offset`` 140 -> 134 um and ``ring_allowance``
  15 -> 21 um keep the die (3,520 um) and the core box. The seal ring still
  fits: the fill stage reports it added.
* ``flow/acq_chip/eco.tcl``: a pad's core-side output is judged against its
  slew and capacitance limits (only a pad pin on a net with a port is left
  out), over 85% of the I/O library's slew limit counts as over it, and its
  drive buffer goes to the core point nearest the pad's pin, in the capture
  strip's fence. In R71 the ECO buffered ``u_pad_adc_data_37/p2c`` (1.094 ns
  by its reading), with the buffer beside the pad in the north strip.
* Checks: the floorplan check's rule ``supply_pad_gaps`` and its die rule
  with the gaps; ``make check-pad-ring``; CI runs the pad ring check on a bad
  and a good row of the kit's pads.

Still open
----------

* The route stage placed a capture hold cell on ``u_pad_adc_data_37``'s path
  in the band, 750 um from its pad, and the path runs from the pad to the
  band, west along it and back north to the pad's buffer, about 2 mm. The
  drive buffer mends the pad's slew, not the detour. It was the same in
  release 3.2.1's layout (R69).
* The ECO's extraction read 1.094 ns at ``u_pad_adc_data_37/p2c`` where
  sign-off's read 1.219 ns; why they differ has not been traced, and the 85%
  share for pads rests on that one net. The ECO's reading of other long nets
  may be low as well.
* The kit's extra rules run on the pad ring (this check) and on the partition
  (its ``--record`` run), not on the rest of the chip: ``signoff/acq_chip.toml``
  sets ``extra_rules = false``, as a release of over 10,000 cells does. A
  run of the extra deck on R70's whole filled GDS (4 threads, beside other
  runs) was stopped after about 35 minutes, unfinished; nothing was read
  from it.
* The pad ring check leaves out the bond pads, the seal ring and the wires
  and fill among the pads; sign-off's ``drc`` reads them with the main rules.
  It sets aside 24 ``metal1_pin_Offgrid`` markers inside the clamps of the
  kit's ``sg13g2_IOPadOut30mA``, which the cell gives alone.
* The chip's new layout was built once (R70 up to its route stage, R71 from
  its ECO stage); no second build compared it.

After the tag, ``flow/acq_chip/eco.tcl`` differs from d01c16d's in one
comment, which had named a cause of the ECO's low slew reading that was never
checked. A build of a later commit redoes the chip's ECO stage for that
reason; its code is the same.

CI (``make test`` through ``.ci/run``, empty HOME, clean clone): d01c16d with
3 + 1 + 1 jobs beside R71, 15 of 15 steps in 2,032 s, the two pad ring steps
among them; 5819b94 (the records after the tag) with its default jobs on an
idle machine, 15 of 15 in 781 s.
