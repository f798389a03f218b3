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

R26 (release 1.1)
-----------------

Run on R26's unfilled chip GDS (``build/acq_chip/final_nofill.gds``, the
partitions and SRAMs included; fill joins no gate), on 2026-12-24: 18 min 44 s,
3.4 GB.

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

State after R26
~~~~~~~~~~~~~~~

Not repaired: the excess (2.9% over 200) appears only in a reading that
ignores the driver's diffusion on a net whose driver is joined on the charged
layer itself; the kit's rule, which sign-off applies, passes it. A diode at
the SRAM's data inputs would change the partition's route and every stage
after it. It is listed in ``release-1.1.rst``. The check is not part of
``make signoff`` (19 min on one core) and was run by hand on R26 only.
The reason given above for leaving the marker is withdrawn in the R39 section
below.

R39 (release 2.1)
-----------------

The same copy of the deck (the generated ``strict.drc`` was byte for byte the
one of the R26 run), run on R39's unfilled chip GDS on 2026-12-25: 20 min 54 s
on one core, 3.6 GB.

Ten markers again, all on one gate inside the partition, now the input
``A_DIN[27]`` of the SRAM ``u_lines/g_buffer[2].u_sram/u_macro``, at
(1330.5 to 1330.7, 356.8 to 359.4) um in the partition's cell (net
``u_lines/g_buffer[2].u_sram/net3599``). The cumulative ratio to Metal3 is
205.2 (Metal1 0.9, Metal2 26.2, Metal3 178.0), repeated on every layer above.
No other gate of the chip reaches 200 in this reading, and R26's net no longer
does.

This time the argument of R26 does not hold. Read from R39's partition
database, the net runs from its driver (``place3599``, an ``sg13g2_buf_4`` at
x = 948 um) up to Metal5, 181 um along Metal5, down through Metal4 to a 178 um
Metal3 wire, and down on Metal2 to the SRAM pin. The driver's diffusion joins
the gate only once Metal4 and Metal5 are made. While the Metal3 wire is being
etched, the gate is charged with no diode on the net. That is the case the
stricter reading is there for. The kit's deck and sign-off's antenna check
pass the net, because they credit the driver's diffusion. So did the
partition's ``check_antennas``.

R26's conclusion rested on the deck giving 0 for the ratios of Metal4 and
above. That reading was wrong. The deck counts a layer's share only while the
net, as joined up to that layer, holds no diffusion of more than 0.16 um2
(``area(d) > 0.16 ? 0 : ...`` in the copy). A share of 0 from Metal4 up therefore
says that the driver's diffusion is joined by Metal4, and a share on Metal3 says
that it is not joined by Metal3. R26's marker showed the same pattern: Metal3
190.0, then zeros. The case R26 ruled out did arise there too, and its conclusion
is withdrawn. R26's build is no longer kept, so its net's route was not read.

State after R39
~~~~~~~~~~~~~~~

Tag ``v2.1`` and R41's commit e5a10e9 leave it unrepaired: one SRAM data
input in each of the four partitions is 2.6% over 200 by a reading stricter
than the kit's rule, which sign-off applies and which the net passes.

E5: diodes at the SRAM inputs
-----------------------------

The partition's route stage (``flow/acq_channel/route.tcl``, SRAM INPUT DIODES)
now puts an ``sg13g2_antennanp`` beside each SRAM input whose net's pins span
100 um or more (half-perimeter), ahead of global routing. 200 times an SRAM
data input's gate area (0.2 um2) is 40 um2 of metal, about 200 um of
minimum-width Metal3, so shorter nets cannot reach the limit on one layer.
R39's partition has 137 such inputs of 471 (the marker's net spans 403 um).

E5 reran R39's partition from the route stage with this change, at 8
threads, on 2026-12-25. The flow placed 137 diodes, the router ended with 0
violations and ``check_antennas`` with 0, and the final stage's setup slack
at the slow corner went from 0.211 to 0.230 ns and fast hold from 0.070 to
0.074 ns. The stricter reading on the partition's GDS alone (4 min against
R39's 5) gave 0 markers, where R39's partition GDS gives the same ten markers
as the chip's.

The check
---------

``make check-antenna-strict`` (``scripts/antenna.mk``) makes the copy of the
deck in ``build/checks/antenna_strict``, checks that each of the four edits
took, runs it on the chip's unfilled GDS (or ``ANTENNA_GDS`` and
``ANTENNA_TOP``), and fails on any marker or on a missing or unreadable report
(``scripts/lyrdb_markers.py``). It runs beside the other own checks in
``make signoff`` from the commit after e5a10e9 on. Seen to fail on R39's partition GDS (10
markers, exit 1) and to pass on E5's (0 markers).

R43 (release 2.1.1)
-------------------

R43, ``make signoff`` of ff7a286, ran the check on its unfilled chip GDS
(partitions and SRAMs included) beside the other own checks, from 11:36 to
11:57 on 2026-12-25: 0 markers. Its partitions carry the 137 SRAM input diodes
of E5, and R43's partition route equals E5's (the stage outputs to ``final``
are equal). No gate of the chip reaches 200 in this reading.

R64 (release 3.2)
-----------------

R62's layout gave 10 markers, all at the input of ``u_ring/hold2564``, a hold
cell that the chip's clock tree stage put 120 um from its driver on
``u_ring/smp_rdata[10]``. ``check_antennas -verbose`` gave that gate a
cumulative ratio of 198.57 on Metal3 and 202.23 on Metal4, against a
required ratio of 12,648, since the driver's diffusion joins the net on
Metal3; no diode was on the net. The route stage's repair and the ECO's
check both read the kit's rule, and the ECO protected only its own nets.

From 2a88aab the route ECO also reads every gate's cumulative ratio on each
metal from ``check_antennas -verbose`` and holds every gate on a net without
a diode to 180, a tenth under the plain limit, with a diode beside each gate
over it. That reading is stricter than the deck's: on R62's routed database
it named 226 nets, where the deck had found one. In R64 the ECO placed 289
diodes on 228 nets in its first round, 27 on 13 in the second and 4 on 2 in
the third, after which neither reading found a net.

The stricter deck on R64's unfilled chip GDS, run by hand before ``make
signoff`` reached it (46 min beside the chip's sign-off): 0 markers.
