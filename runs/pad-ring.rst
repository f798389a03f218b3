Pad ring: supply pads and the kit's rule decks
==============================================

Up to release 3.2.1 every pad of a side abutted the next, 36 pads in the
36 slots of the west and north rows. Sign-off's ``drc`` reads no cut inside a
pad, and on a design of over 10,000 cells its ``--release`` leaves the kit's
extra rules out, so what the kit's decks say about the joints between pads
was never read.

Which joints break the rules
----------------------------

``tests/probes/pad_pairs.py`` lays out every ordered pair of the I/O cells
the chip uses, and each beside the 1 um and 2 um fillers, abutting at R0 at
their LEF widths, and runs the kit's main deck (``ihp-sg13g2.drc``) and extra
deck (``sg13g2_maximal.drc``) on it. In every row of the ring the pads share
one orientation, so left and right here are the same in each row. Run on
2026-12-28 with 3 threads, 4 min 43 s:

.. list-table:: Markers at the joint, left pad | right pad (77 joints)
   :header-rows: 1

   * - joint
     - main deck
     - extra deck
   * - IOPadIOVdd | IOPadIOVdd
     - Cnt.b 111, TV2.b 22
     - none
   * - IOPadIOVdd | IOPadIOVss
     - Cnt.b 41
     - none
   * - IOPadIOVdd | IOPadIn
     - Cnt.b 41
     - none
   * - IOPadIOVdd | IOPadVdd
     - Cnt.b 83, TV2.b 22
     - none
   * - IOPadIOVdd | IOPadVss
     - Cnt.b 41
     - none
   * - IOPadVdd | IOPadIOVdd
     - TV2.b 22
     - none
   * - IOPadVdd | IOPadVdd
     - Cnt.b 83, TV2.b 46
     - none
   * - every other joint, fillers included
     - none
     - none

IOVDD's contacts along its right edge come within Cnt.b (0.18 um) of any
neighbour with contacts at its edge, and VDD and IOVDD side by side also break
TV2.b. The output pads have no contacts at their edges. Inside the clamps of
``sg13g2_IOPadOut30mA`` the main deck finds 12 ``metal1_pin_Offgrid`` markers
(4 in ``sg13g2_Clamp_N15N15D``, 8 in ``sg13g2_Clamp_P15N15D``) wherever the
cell stands; they are the kit cell's own.

The rule the floorplan now keeps: a supply pad keeps one 1 um I/O site from
each pad beside it, which ``place_io_fill`` fills with ``sg13g2_Filler200``.
It asks for more gaps than the table needs (every supply pad on both sides,
not only IOVDD's right side and VDD beside IOVDD), so that no joint of a
supply pad is left to the table. West and north need 36 pads and 12 um of
gaps, 2,892 um. The die stays 3,520 um: the pads move 6 um out (bond pad
70 um, Pad.dR 25 um and the seal ring 36.4 um need 131.4 of the 134 um
outside them) and the core ring's allowance grows from 15 to 21 um, so the
core box is the same as before.

Checks
------

* Floorplan check, rule ``supply_pad_gaps``: on each side, each pad beside a
  supply pad stands ``supply_gap`` or more from it. On 955fc2a's chip
  floorplan it passes (52 pads beside a supply pad); with
  ``tests/fixtures/floorplan/supply_pad_abuts.tcl``, which moves the west
  IOVDD pad down onto its neighbour, it fails ("u_pad_adc_data_2 and
  u_pad_iovdd_w0 are 0.000 um apart"). The die rule now counts the gaps.
* ``make check-pad-ring``: both decks on the chip's ring taken out of the
  filled GDS (every I/O cell, corner and I/O filler of the top cell, whole and
  in place) and on each of those cells alone. A marker that a kit cell gives
  alone is listed and not counted; any other marker, a deck that does not
  finish or an unreadable report fails. Bond pads, the seal ring, wires and
  fill are not in the ring: sign-off's ``drc`` reads them with the main rules,
  and the kit's bond pad over its I/O cell breaks Pad.fR, which sign-off
  notes. A first version cut four strips out of the GDS instead; the cuts
  through fill, wires, the seal ring and the end pads of the rows across each
  strip gave several thousand markers of their own. ``make signoff`` runs the
  check, and CI runs it on a row ``IOPadOut30mA | IOPadIOVdd | IOPadIn``,
  where it fails with 82 Cnt.b markers, and on the same row with a filler on
  each side of IOVDD, where it passes (12 of the kit's own markers set aside
  in both).

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - pad ring check
   * - R69
     - a clean clone of 6a6ca8c (release 3.2.1's layout inputs) built to
       the chip's GDS at 6 threads
     - FAIL: 164 Cnt.b markers from the main rules, all at the two joints of
       IOVDD with the input pad after it: west at y = 640 um
       (``u_pad_iovdd_w0`` and ``u_pad_adc_data_3``) and north at x = 640 um;
       no marker from the extra rules;
       24 of the kit's own markers set aside; 10 min 17 s with 3 runs of 2
       threads
   * - R70
     - ``make signoff`` of a clean clone of 955fc2a, 8 threads
     - PASS with 907ce96's check: no marker from either deck but the kit's
       own 24; 8 min 45 s with 3 runs of 2 threads
   * - R71
     - d01c16d on R70's build, the chip redone from its ECO stage (the ring
       is R70's)
     - PASS in its ``make signoff`` own checks: no marker from either deck
       on the ring's 128 pads, 4 corners and 203 I/O fillers but the kit's
       own 24

In both runs the kit's own markers are ``metal1_pin_Offgrid`` inside the
clamps of ``sg13g2_IOPadOut30mA`` (8 in ``sg13g2_Clamp_N15N15D``, 16 in
``sg13g2_Clamp_P15N15D``), which the cell gives alone.
