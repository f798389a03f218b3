Antennas by a stricter reading of the kit's deck
================================================

Sign-off's antenna check and the kit's antenna deck credit a gate with a
protection diode whenever any diffusion joins its net, including a driver
that only a higher metal joins, so a long wire into a gate whose net reaches
diffusion only on a later metal can pass both. A copy of the kit's
``antenna.drc``, made at run time in a scratch folder (nothing of it is in
the repository), gives no gate that credit and counts every gate's
cumulative metal ratio against the limit of 200:

.. code-block:: text

   D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
       -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
   klayout -b -r strict.drc -rd input=final_nofill.gds -rd topcell=acq_chip -rd report=antenna.lyrdb

Run on R26's unfilled chip GDS (``build/acq_chip/final_nofill.gds``, the
partitions and SRAMs included; fill joins no gate), on 2026-12-24: 18 min 44 s,
3.4 GB.

Result
------

Ten markers, all on one gate: the two gate shapes of one input of the SRAM
``u_lines/g_buffer[1].u_sram/u_macro`` inside the partition, at
(486.3, 356.8 to 359.4) um in the partition's cell, under its pin
``A_DIN[0]`` (net ``u_lines/net4142``). The cumulative ratio from Metal1 to
Metal3 is 205.8 (Metal1 0.9, Metal2 14.8, Metal3 190.0), and the deck repeats
the same figure as a marker on every layer above, which adds no metal. The
partition's cell is placed four times, so each of the four partitions has
it.

The kit's own deck and sign-off's antenna check pass this net, and so did
the partition's route stage (``check_antennas``): all three count the
diffusion of the net's driver as protection, for which the technology's
cumulative limit rises from 200 to 3,200 once 0.16 um2 of diffusion joins
the net. The gate area is the same in both readings (the SRAM abstract gives
``A_DIN[0]`` 0.20085 um2, and the two gate shapes in its layout measure
0.0728 and 0.1281 um2). The stricter reading is meant for a gate whose
driver joins it only through a metal above the one being charged. This net
has no metal above Metal3 (the deck's ratios for Metal4 to TopMetal2 are 0),
so its driver joins it on Metal3 or below, and the Metal3 wire that carries
the ratio is joined to the driver's diffusion as it is made: the case does
not arise here, and the kit's reading, which passes it, applies. No other
gate of the chip, inside or outside the partitions, reaches 200 in this reading; the diodes at the partitions' pins
(``flow/acq_chip/route.tcl``) hold every net across a partition's edge under
it.

State
-----

Not repaired: the excess (2.9% over 200) appears only in a reading that
ignores the driver's diffusion on a net whose driver is joined on the charged
layer itself; the kit's rule, which sign-off applies, passes it. A diode at
the SRAM's data inputs would change the partition's route and every stage
after it. It is listed in ``release-1.1.rst``. The check is not part of
``make signoff`` (19 min on one core) and was run by hand on R26 only.
