Runs
====

The pictures are written by ``make pictures`` (``scripts/picture_data.tcl``
in OpenROAD, then ``scripts/release_pictures.py`` in KLayout) from each
level's final database and unfilled GDS, here from R71 (release 3.3; the partition's layout equals releases 3.1 and 3.2's, and its pictures are unchanged):

* ``acq_chip_routed.png`` and ``acq_channel_routed.png``: the routed metal
  (Metal1 to TopMetal2 in greys, no fill, no text) with the classes of
  instance drawn over it: pads and bond pads grey, partitions blue, SRAMs
  green, the edge table orange, capture registers and the strips' clock cells
  magenta, the host link's registers purple, spare cells cyan (enlarged to a
  120th of the die so that a group shows); in the chip's picture the
  SRAMs inside each partition instance are read from the GDS (the top's
  database holds the partition as an abstract) and drawn green over it;
* ``acq_chip_density.png`` and ``acq_channel_density.png``: the standard-cell
  placement density in 20 um bins (fill and tap cells left out), from white
  (empty) through yellow to dark red (full), macros and pads grey.

One row per run that decided something. Slack is the worst setup slack at the
slow corner with 5% OCV and the constraints' uncertainty; a dash is a figure
the run did not produce. Records of the runs are beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - R1
     - 5906406
     - acq_channel
     - synthesis, ``LAGS`` = 8
     - -
     - -
     - -
     - -
     - -
     - 255,413 (19,820 cells)
     - first-synthesis.rst
   * - R2
     - ac19cfa with ``LAGS`` = 6
     - acq_channel
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 227,811 (17,450 cells)
     - first-synthesis.rst
   * - R3
     - 5906406
     - acq_chip
     - synthesis, partitions as black boxes
     - -
     - -
     - -
     - -
     - -
     - 266,506 (18,429 cells)
     - first-synthesis.rst
   * - R4
     - ac19cfa
     - model
     - tracker loop study
     - -
     - -
     - -
     - -
     - -
     - -
     - tracker-loop.rst
   * - R5
     - d438057
     - acq_chip
     - signoff bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - bench-first-runs.rst
   * - R6
     - 7550d19
     - acq_channel
     - detailed placement
     - +0.711 (core_clk), +0.993 (smp_clk)
     - 0
     - not run
     - -
     - -
     - 256,039 estimated, 51.7% utilization
     - placement.rst
   * - R7
     - 7550d19
     - acq_chip
     - detailed placement
     - -5.06 (host_clk), -2.68 (core_clk)
     - not recorded
     - not run
     - -
     - -
     - 265,644 synthesized
     - placement.rst
   * - R8
     - 6793f6e
     - acq_chip
     - detailed placement, scan_en budget changed
     - -4.96 (host_clk, ideal clocks), -0.114 (core_clk)
     - not recorded
     - not run
     - -
     - -
     - 53% utilization of the core
     - placement.rst
   * - R9
     - e42edb1
     - both
     - signoff bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants.rst
   * - R10
     - 2fa4b11 (scripts), 6793f6e (RTL and constraints)
     - acq_channel
     - GDS and full sign-off
     - +0.335 (mode_a and mode_b, slow)
     - 0
     - +0.050 (fast), +0.037 (shift, fast)
     - 0
     - 0 (router and KLayout deck)
     - 289,030 (20,201 cells), 58.6% of the rows
     - partition-signoff.rst
   * - R11
     - 65df695 with the stage runner of the next commit
     - acq_channel
     - clean rebuild at 4 threads, GDS, full sign-off with --record
     - +0.438 (worst of all modes)
     - 0
     - +0.034 (shift, fast)
     - 0
     - 0 (router and KLayout deck)
     - 290,160
     - partition-signoff.rst
   * - R12
     - 6b6f7d1
     - acq_channel
     - rebuild from placement with SRAM output buffers, GDS, full sign-off with --record
     - +0.429 (worst of all modes)
     - 0
     - +0.038 (fast)
     - 0
     - 0 (router and KLayout deck)
     - 290,660
     - partition-signoff.rst
   * - R13
     - 75a5144
     - acq_chip
     - clock tree, routing, GDS without top fill, full sign-off
     - -6.024 (shift), +0.017 (mode_a, slow)
     - not recorded
     - -2.756 (shift, slow)
     - 0
     - 0 router; KLayout deck density rules only
     - 362,847, 53.7%
     - chip-first-pass.rst
   * - R14
     - e5c46f6 (flow), d42bd8d (fill)
     - both
     - rebuild of both levels, top fill and seal ring, full sign-off with --record (partition: SIGNOFF OPEN on mutants, figures unchanged from R12)
     - -0.105 (mode_b, slow), -0.087 (host outputs, fast)
     - not recorded
     - -0.611 (shift, slow), -0.252 (mode_a, slow)
     - 0
     - 0 router; KLayout deck: density clean, 6,144 off-grid Metal1 pin markers
     - 407,350 (chip)
     - chip-first-pass.rst
   * - R14c
     - cae52ad
     - both
     - ``make signoff`` from a clean checkout: both levels to GDS, hand-off views, sign-off of both levels and the own checks, about 2 h 40 min at 4 threads; the partition's figures equal R12's, the chip's fail as in R14
     - -0.087 (host outputs, fast)
     - not recorded
     - -0.611 (shift, slow)
     - 0
     - 0 router; KLayout deck 0 markers with the partition taken as a black box
     - 407,350 (chip)
     - chip-clock-trees.rst
   * - R15
     - f979e04
     - acq_chip
     - top rebuilt with partition trunks, capture strip feeds and delay balancing; full sign-off
     - -0.074 (host outputs, fast), +0.220 (mode_a and mode_b, slow)
     - not recorded
     - -0.237 (shift, slow), +0.065 (mode_a, slow)
     - 0
     - 0 router; KLayout deck 0 markers
     - 406,616 (chip)
     - chip-clock-trees.rst
   * - R16
     - 6ebfa62 (chip), 7d9e5a9 (partition)
     - both
     - partition rebuilt with the new scan stitching; top rebuilt with the R15 fixes; full sign-off of both (partition with --record)
     - -0.064 (host outputs, fast), +0.180 (mode_a, slow), -4.118 (shift bound, since changed)
     - not recorded
     - -0.425 (mode_a, slow, capture)
     - 0
     - 0 router; KLayout deck 0 markers
     - 403,797 (chip)
     - chip-clock-trees.rst
   * - R17
     - 8ea7094
     - acq_chip
     - top rebuilt from its floorplan with diode rounds after routing and capture hold cells at global route; full sign-off with --record
     - -0.067 (host outputs, fast), +0.210 (mode_a, slow), +0.494 (mode_b, slow)
     - not recorded
     - +0.033
     - 0
     - 0 router; KLayout deck 0 markers
     - 404,920 (chip), 54.2%
     - chip-clock-trees.rst
   * - R18
     - 2284727
     - acq_channel
     - rebuilt with the outline on the core less its SRAMs (1,413.72 x 706.86 to 1,383.48 x 691.74 um), rows in the SRAM gaps at half density, a shift hold repair between the clock ports; full sign-off with --record; the partition's own bench as the main bench
     - +0.292
     - 0
     - +0.065 (fast)
     - 0
     - 0 (router and KLayout deck)
     - 291,720
     - die-size.rst, closure.rst
   * - R19
     - a6c5915
     - acq_chip
     - top on the R18 partition: host outputs beside their pads, pad buffers fixed at the floorplan, shift balance, 3,520 um die; full sign-off (without --record)
     - +0.232 (mode_b, slow), +0.442 (host outputs, fast)
     - 0
     - +0.090
     - 0
     - 0 router; KLayout deck 0 markers
     - 406,440 (chip)
     - closure.rst
   * - R20
     - c47f490
     - acq_chip
     - top on the routed partition's abstract, div2 branch buffer; full sign-off with --record in a clean clone: 27 passed, failed clocks (shift port skew 1.295 ns) and drc (Metal3 window 24.0%)
     - +0.153 (mode_a, slow), +0.332 (mode_b, slow)
     - 0
     - +0.057 (shift, fast)
     - 0
     - 0 router; 1 deck marker (M3Fil.h)
     - 403,225 (chip)
     - closure.rst
   * - R21
     - 982df47
     - both
     - release run, ``make signoff`` from a clean clone: partition SIGNOFF PASS with --record and --release; chip --record failed on slack only
     - partition +0.292; chip -0.079 (mode_b, slow, adc_data[44] capture)
     - -0.11 (chip)
     - -0.013 (chip, shift, fast)
     - 0
     - 0 router; 0 deck markers
     - 291,721; 406,199 (chip)
     - closure.rst
   * - R22
     - 055f9fb
     - acq_chip
     - routed ECO on R21's route: 16 capture hold cells out, one delay cell and diode in
     - slack check 60 of 60
     - 0
     - met
     - 0
     - 0 router
     - -
     - closure.rst
   * - R23
     - 055f9fb
     - both
     - release 1.0: ``make signoff`` from a clean clone; both levels SIGNOFF PASS with --record and --release (the chip's release run again after its record run), every own check passes; the chip's ECO stage found nothing to change
     - partition +0.292; chip +0.321 (mode_a, slow), +0.598 (mode_b, slow)
     - 0
     - +0.065 (partition, fast); +0.116 (chip, fast)
     - 0
     - 0 router; 0 deck markers, density clean
     - 291,721; 403,481 (chip)
     - release-1.0.rst
   * - R24
     - db3886c
     - both
     - two clean builds (``make handoff``, 8 threads, side by side; B stopped in the chip's route): the partition repeats, every output equal; the chip differs first at ``global_place.odb`` (``scan_lockup_4_1``), from the scan stitching's branch order
     - -
     - -
     - -
     - -
     - -
     - -
     - repeat.rst, repeat-R24.txt
   * - R25
     - 59f2c67
     - acq_chip
     - the chip's stages with the dead-cell removal, the sorted stitching and the fitted wire RC at route (partition and chip to the clock tree equal to R26's): 33 clkbuf_* cells and ``u_capture/wire2079`` removed after the strips; 29 capture hold cells at route (95 in R24 A); the ECO stage changed nothing
     - -
     - -
     - capture registers, mode A, own session: +0.190 (slow), +0.552 (fast)
     - -
     - -
     - -
     - capture-hold.rst
   * - R26
     - 59f2c67
     - both
     - release 1.1: ``make signoff`` from a clean clone; both levels SIGNOFF PASS with --record and then --release, every own check passes; 29 capture hold cells at route and none taken out by the ECO stage; equal to R27 in every stage output
     - partition +0.292; chip +0.281 (mode_a, slow), +0.583 (mode_b, slow)
     - 0
     - +0.065 (partition, fast); +0.116 (chip, fast)
     - 0
     - 0 router; 0 deck markers, density clean
     - 291,720; 401,723 (chip)
     - release-1.1.rst
   * - R27
     - 59f2c67
     - both
     - second clean clone, ``make handoff`` beside R26's build: every stage output of both levels equal to R26's; the top's Liberty views differ (timing-model writer on 8 threads)
     - -
     - -
     - -
     - -
     - -
     - -
     - repeat.rst, repeat-R26-R27.txt
   * - R28
     - 8b028ce
     - both
     - ``make signoff SIGNOFF_RECORD=0`` from a clean clone: both levels SIGNOFF PASS with --release against the committed record (29 and 30 passed), every own check passes, 1 h 53 min; every stage output equal to R26's; the top's Liberty views differ again (one arc -3.9e33 on one thread)
     - partition +0.292; chip +0.281 (mode_a, slow)
     - 0
     - +0.065 (partition, fast); +0.116 (chip, fast)
     - 0
     - 0 router; 0 deck markers, density clean
     - 291,720; 401,723 (chip)
     - release-1.1.rst, repeat-R28-R26.txt
   * - R29
     - 554053f
     - both
     - release 1.1.1: ``make signoff SIGNOFF_RECORD=0`` from a clean clone: both levels SIGNOFF PASS with --release against the committed record (29 and 30 passed), every own check passes, 1 h 50 min; every stage output and every hand-off file equal to R26's (its views rewritten by 554053f), the top's Liberty views included
     - partition +0.292; chip +0.281 (mode_a, slow)
     - 0
     - +0.065 (partition, fast); +0.116 (chip, fast)
     - 0
     - 0 router; 0 deck markers, density clean
     - 291,720; 401,723 (chip)
     - release-1.1.rst, repeat-R29-R26.txt
   * - R30
     - 5341960
     - both
     - release 1.2 (spare cells): ``make signoff`` from a clean clone: both levels SIGNOFF PASS with --record (28 and 29 passed) and --release (29 and 30 passed); 8 own checks pass, and insertion, flat timing and idle power fail on the spares' open outputs (passed with e2b6210 on R31); 2 h 44 min
     - partition +0.307; chip +0.242 (mode_a, slow)
     - 0
     - +0.067 (partition, fast); +0.101 (chip, mode_a slow)
     - 0
     - 0 router; 0 deck markers, density clean
     - 294,519; 405,346 (chip)
     - release-1.2.rst, spares.rst
   * - R31
     - 5341960
     - both
     - the same flow in the development checkout (``make handoff``): every stage output and hand-off file equal to R30's; the own checks of e2b6210 (insertion, flat timing +0.240 ns, idle power 12.18%) pass on it
     - as R30
     - 0
     - as R30
     - 0
     - as R30
     - as R30
     - repeat-R30-R31.txt
   * - R32
     - e2b6210
     - chip
     - release 1.3 (lock-lost flag in metal only) on R30's base: base digests equal; ``make eco`` 13 min 41 s, 11 spares used, 19 nets routed again; mask change list passes (13 metal and fill layers changed); ``acq_chip_eco`` SIGNOFF PASS with --record (30 passed, ``frozen`` 0 changes, 52 nets rerouted) and --release (31 passed); the partition --record and --release pass; every own check passes
     - +0.242 (mode_a, slow)
     - 0
     - +0.095 (mode_a, slow)
     - 0
     - 0 router; 0 antenna; 0 deck markers
     - 405,346 (chip, unchanged)
     - release-1.3.rst, mask-changes-1.3.txt
   * - R34
     - 41dbb3c (tag ``v1.3``)
     - both
     - release 1.3 rebuilt by its own command, ``make signoff-eco`` in a clean clone at 4 threads: tag ``v1.2`` built again equals release 1.2's SHA-256 figures; 11 spares used, 19 nets routed again; mask change list equal to release 1.3's; ``frozen`` 0 changes; both levels SIGNOFF PASS with --record (28, and ``acq_chip_eco`` 30), the partition with --release (29); every own check passes; ``acq_chip_eco`` --release SIGNOFF PASS (31 passed); ended "0 failed" in 5 h 17 min
     - as R32
     - 0
     - as R32
     - 0
     - as R32
     - as R32
     - release-2.0.rst
   * - E1
     - afb39da with the tree options of e16b776
     - acq_channel
     - tree stage only: ``sg13g2_buf_8`` between root and leaves, ``sg13g2_buf_4`` at the leaves; clock-network power 3.48 mW a partition against 7.03 in R30 (``scripts/clock_tree_power.tcl``)
     - -
     - -
     - -
     - -
     - -
     - -
     - power-recovery.rst
   * - E2
     - afb39da, ``-tree_buf sg13g2_buf_4 -sink_clustering_buffer sg13g2_buf_2``
     - acq_channel
     - tree stage only: 2.72 mW, but the worst latency at slow rose to 1.638 ns (E1 1.282, R30 1.198); not used
     - -
     - -
     - -
     - -
     - -
     - -
     - power-recovery.rst
   * - R35
     - 3c1fd89
     - acq_channel
     - ``make signoff`` from a clean clone stopped in the partition's floorplan after 28 s: the derived outline's east SRAM gap held no pair of TopMetal1 straps (FLW-0034)
     - -
     - -
     - -
     - -
     - -
     - -
     - release-2.0.rst
   * - R36
     - 6165089 (sign-off again at c1cd3ef)
     - both
     - release 2.0: ``make signoff`` from a clean clone; the first partition sign-off failed ``crossings`` on a stale entry, mended in c1cd3ef (no flow input) and run again on the same build: both levels SIGNOFF PASS with --record (28 and 29 passed) and --release (29 and 30 passed); every own check passes ("0 failed"), 2 h 0 min for the repeated sign-off and own checks; standard cells 63.278 mW at full load, 9.020 mW at idle
     - partition +0.349; chip +0.385 (fast), +0.511 (mode_a, slow)
     - 0
     - +0.071 (partition, fast); +0.092 (chip, mode_a slow)
     - 0
     - 0 router; 0 deck markers, density clean
     - 282,457; 391,025 (chip)
     - release-2.0.rst, power-recovery.rst
   * - R37
     - 6165089
     - both
     - a second clean clone built by ``make handoff``: all 57 stage outputs and hand-off files equal to R36's, base digests equal
     - as R36
     - 0
     - as R36
     - 0
     - as R36
     - as R36
     - repeat-R36-R37.txt
   * - R38
     - a5bba51
     - both
     - the bank and root gates on ``scan_en``: ``make handoff`` from a clean clone in 43 min; the chip's timing group failed ``slack``, mode A setup -0.061 ns on a 381 um net from an ``o21ai_1``; the ECO's new setup buffer on a copy of its build gave +0.365 ns (timing group passed), and the partition's timing group passed
     - partition +0.280; chip -0.061 (mode_a, slow), +0.365 after the buffer
     - -0.061
     - +0.072 (partition, fast); +0.104 (chip, fast)
     - 0
     - 0 router
     - -
     - release-2.1.rst
   * - R39
     - 675ab68
     - both
     - release 2.1: ``make signoff`` from a clean clone; both levels SIGNOFF PASS with --record (28 and 29 passed) and --release (29 and 30); 9 of 10 own checks pass, idle power fails (15.06% of full load against 15%), "1 failed" after 2 h 35 min; standard cells 62.545 mW at full load, 9.419 mW at idle
     - partition +0.280; chip +0.365 (mode_a, slow), +0.395 (fast)
     - 0
     - +0.072 (partition, fast); +0.104 (chip, fast)
     - 0
     - 0 router; 0 deck markers, density clean
     - 284,070; 391,970 (chip)
     - release-2.1.rst
   * - R40
     - 675ab68
     - both
     - a second clean clone built by ``make handoff`` in 41 min: all 57 stage outputs and hand-off files equal to R39's, base digests equal
     - as R39
     - 0
     - as R39
     - 0
     - as R39
     - as R39
     - repeat-R39-R40.txt
   * - E3
     - 675ab68 and a changed tree setting
     - acq_chip
     - R39's build from the clock tree stage with ``sg13g2_buf_16`` left out of the tree builder's buffer list: the clock tree database came out identical, so route and later stages kept their inputs; not the cause of R39's idle power
     - as R39
     - 0
     - as R39
     - -
     - -
     - -
     - release-2.1.rst
   * - E4
     - 675ab68 and a changed tree setting
     - acq_chip
     - R39's build from the clock tree stage with the root buffer an ``sg13g2_buf_8``: idle 8.983 mW against 62.096 mW (14.47%, own check passes), clock tree check passes (mode B insertion 5.699 ns), sign-off's timing group passes; a chip sign-off run passes 27 checks, and with the GDS streamed again ``drc`` and ``lvs`` pass; not a release run
     - chip +0.238
     - 0
     - +0.103 (chip)
     - 0
     - 0 router; 0 deck markers
     - -
     - release-2.1.rst
   * - R41
     - e5a10e9
     - both
     - the tree root buffer ``sg13g2_buf_8`` (E4's setting): ``make signoff`` from a clean clone; both levels SIGNOFF PASS with --record (28 and 29 passed) and --release (29 and 30); all 10 own checks pass, "0 failed" after 2 h 54 min; idle 8.983 mW against 62.096 mW at full load (14.47%); the chip's build equals E4's in all 22 stage outputs, the partition R39's in all 20
     - partition +0.280; chip +0.238 (mode_a, slow), +0.399 (fast)
     - 0
     - +0.072 (partition, fast); +0.103 (chip, fast)
     - 0
     - 0 router; 0 deck markers, density clean
     - 284,073; 389,808 (chip)
     - release-2.1.1.rst
   * - R42
     - e5a10e9
     - both
     - a second clean clone built by ``make handoff`` in 44 min: all 57 stage outputs and hand-off files equal to R41's
     - as R41
     - 0
     - as R41
     - 0
     - as R41
     - as R41
     - repeat-R41-R42.txt
   * - E5
     - e5a10e9 and diodes at SRAM inputs
     - acq_channel
     - R39's partition from the route stage with a diode beside each SRAM input on a net spanning 100 um or more (137): router and ``check_antennas`` 0; the stricter antenna reading 0 markers on the partition's GDS, where R39's gives 10; final stage setup +0.230 ns (slow), hold +0.074 ns (fast), flow's estimate; not a release run
     - partition +0.230 (flow)
     - 0
     - +0.074 (flow)
     - 0
     - 0 router
     - -
     - antenna-strict.rst
   * - R43
     - ff7a286
     - both
     - release 2.1.1: ``make signoff`` from a clean clone; both levels SIGNOFF PASS with --record (28 and 29 passed) and --release (29 and 30); all 11 own checks pass, the stricter antenna reading among them (0 markers), "0 failed" after 2 h 47 min; idle 8.989 mW against 62.126 mW at full load (14.47%); no ``sg13g2_buf_16`` in the top's tree
     - partition +0.257; chip +0.271 (mode_a, slow), +0.402 (fast)
     - 0
     - +0.077 (partition, fast); +0.103 (chip, fast)
     - 0
     - 0 router; 0 deck markers, density clean; 0 markers in the stricter antenna reading
     - 284,781; 389,793 (chip)
     - release-2.1.1.rst
   * - R44
     - ff7a286
     - both
     - a second clean clone built by ``make handoff`` in 43 min: all 57 stage outputs and hand-off files equal to R43's, base digests equal
     - as R43
     - 0
     - as R43
     - 0
     - as R43
     - as R43
     - repeat-R43-R44.txt
   * - E6
     - e29d90d and ``scan_en`` free in the chip's shift mode
     - acq_chip
     - sign-off's timing group alone on R43's build with the changed shift constraints: 8 checks pass; shift now times ``scan_en`` to every scan register and the 12 root gates' test enables (at least +13.869 ns setup, +1.965 ns hold); worst setup +0.134 ns (``scan_en`` to a falling-edge register), 26,372 timed endpoints against 23,833; not a release run
     - chip +0.134 (shift, slow)
     - 0
     - +0.103 (chip, fast)
     - -
     - -
     - -
     - release-2.1.1.rst
   * - E7
     - 43f9e95
     - acq_chip
     - ``make handoff`` of 43f9e95 on a copy of R43's build: the chip differs from R43 from the tree stage's shift repair on (scan_en's hold now repaired there); a full chip sign-off without --record: 28 checks pass, ``record`` fails against R43's record (26,374 timed endpoints) and ``crossings`` fails on 2,775 functional-input crossings in shift, which pass once listed as static in shift (``--only crossings``, 13 of 13); not a release run
     - chip +0.094 (shift, slow); +0.283 (mode_a, slow)
     - 0
     - +0.103 (chip, fast)
     - 0
     - 0 router; 0 deck markers
     - 389,846 (chip)
     - release-2.1.1.rst
   * - E8
     - 4d7654c
     - acq_chip
     - sign-off's ``crossings`` check alone on E7's build with the shift entries split: the functional inputs static in shift with the cause (the shift constraints' 40 ns bound and hold false path make sign-off take them as asynchronous; 200 paths to scan_clk registers in capture) and ``rst_n`` of scheme other (2,575 reset pins through the synchronizers' test bypass): 1 of 1 passed; not a release run
     - -
     - -
     - -
     - -
     - -
     - -
     - release-2.2.rst
   * - E9
     - 7d8634f
     - both
     - ``make speed-probe`` sessions on E7's build (the chip of 7fd00e6, the partition of R43): mode A with the sample clock at 10.0 ns, chip 52 failing setup endpoints at slow (all in ``u_tracker``, worst -2.148 ns), partition 16 (recovery from ``smp_rst_n``, worst -0.081 ns), none at fast and none in hold; the same sessions at 12.5 ns find none; not a release run
     - -2.148 (chip, 10 ns, slow)
     - -
     - +0.074 (partition, 10 ns, fast)
     - -
     - -
     - -
     - speed-probe.rst
   * - E10
     - e6279d9
     - both
     - sign-off's design, bench, coverage, mutants and gatesim checks on the release's benches with E7's netlists: all pass at both levels; partition survivors 3 and 24, chip survivors 16, 19, 104, 105 and 107 (108 caught by the new ``interrupts`` run); the chip's runs took 41 s against sign-off's 40 s note; both benches pass every run at 10 ns with a 4 kHz mirror; not a release run
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants.rst
   * - R45
     - eb57882
     - both
     - ``make signoff`` from a clean clone, stopped in the chip's sign-off once R46 showed the miss: the partition passed (SIGNOFF PASS, 28 checks, setup +0.193 ns, hold +0.069 ns) on a netlist that differed from release 2.1.1's, because the new assertions, though ignored by synthesis, moved ABC's result in ``u_front`` (and at the top in ``u_boundary`` and ``u_control``); not a release
     - +0.193 (partition)
     - -
     - +0.069 (partition)
     - -
     - -
     - -
     - release-2.2.rst
   * - R46
     - eb57882
     - both
     - ``make handoff`` from a clean clone (41 min), then sign-off's ``slack`` check alone: mode A setup -0.019 ns at slow (``cfg_freq_load`` to ``nco_freq[0]``, 1 of 5,378 endpoints); the route ECO had buffered that net and two others (3 setup buffers) without closing it, and left one antenna violation (Metal3 ratio 370 against 200 on the new net to ``nco_freq[12]``); the assertions were then kept out of synthesis (697f6bc), which restores release 2.1.1's and E7's synthesized netlists; not a release
     - -0.019 (chip, mode_a)
     - -
     - +0.059 (chip, fast)
     - -
     - 1 antenna violation after the ECO
     - -
     - release-2.2.rst
   * - R47
     - 697f6bc
     - both
     - ``make signoff`` from a clean clone, 8 threads, 2 h 16 min: partition SIGNOFF PASS with ``--record`` (28) and ``--release`` (29); chip SIGNOFF FAIL with both (28 and 29 passed), ``gatesim`` failing at time 0 from random start 3 on the line-end assertion's own registers; all 11 own checks pass (idle 8.980 of 62.116 mW, 14.46%); the partition equals release 2.1.1's and the chip E7's
     - +0.094 (chip, shift); +0.283 (mode_a)
     - 0
     - +0.077 (partition, fast)
     - 0
     - 0 router; 0 deck markers
     - 389,846 (chip)
     - release-2.2.rst
   * - R48
     - 697f6bc
     - both
     - a second clean clone built by ``make handoff`` in 43 min: all 57 stage outputs and hand-off files equal to R47's; ``make speed-probe`` and ``make pictures`` on its build
     - as R47
     - 0
     - as R47
     - 0
     - as R47
     - as R47
     - repeat-R47-R48.txt
   * - R49
     - 89dc849
     - both
     - release 2.2: ``make signoff`` from a clean clone, 8 threads, ``SIGNOFF_JOBS=10``, 1 h 58 min: both levels SIGNOFF PASS with ``--record`` (partition 28 passed, chip 29) and ``--release`` (29 and 30); all 11 own checks pass (idle 8.980 of 62.116 mW, 14.46%); 57 outputs equal to R48's, base digests equal
     - +0.094 (chip, shift); +0.283 (mode_a)
     - 0
     - +0.077 (partition, fast)
     - 0
     - 0 router; 0 deck markers
     - 389,846 (chip)
     - release-2.2.rst
   * - R50
     - 89dc849
     - both
     - release 2.2 rebuilt from its tag: ``make handoff`` from a clean clone, 8 threads, 34 min; all 57 stage outputs and hand-off files equal to R49's
     - as R49
     - 0
     - as R49
     - 0
     - as R49
     - as R49
     - repeat-R49-R50.txt
   * - R51
     - 18efb28
     - both
     - first build at a 10 ns sample clock: ``make signoff`` from a clean clone, 8 threads, stopped in the chip's sign-off once its results below were in; the partition failed sign-off on the 60% port rule at ``smp_rst_n`` (budget 3.5 ns, mended by a port entry in beca6c5) and on 2 SRAM data inputs at 0.70 and 0.61 ns of slew (limit 0.60, behind a hold cell, mended in 935ab0e); the chip failed setup on 3 endpoints and its gatesim on ``workload`` and ``control`` from random starts
     - chip mode_a slow -0.182 (``integ[62]``, a 64-bit ripple chain behind the shifter; every other sample path +0.09 or more); partition +0.331
     - 3 (chip)
     - +0.090 (partition)
     - 0
     - not run
     - not run
     - speed-grade.rst
   * - R52
     - beca6c5
     - both
     - second build at 10 ns, stopped at the chip's floorplan (a walk past the hold gates asked a pad for an output it lacks, mended in 64cef83); its partition equals R51's in slack and still had the slew miss
     - partition +0.331
     - 0
     - not reached
     - 0
     - not reached
     - not reached
     - none
   * - R53
     - 64cef83
     - both
     - third build at 10 ns (split integrator, photomultiplier hold gates, the re-timing route ECO, the partition's slew repair and smp_rst_n entry, own checks at both rates): ``make signoff`` from a clean clone, 8 threads; the partition SIGNOFF PASS with ``--record`` and ``--release``; the chip failed only setup (the ripple adder of the integrator's high half), and passed gatesim and mutants at 10 ns
     - chip mode_a slow -0.158 (``integ_high[31]``, 2 endpoints); partition +0.331
     - 2 (chip)
     - +0.090 (partition)
     - 0
     - 0 router; partition deck clean
     - as R51
     - speed-grade.rst
   * - R54
     - 056bbe8
     - both
     - fourth build (the correlator's gate open in reset), stopped before sign-off once the tracker's adders had changed in c4249e1
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - none
   * - R55
     - c4249e1
     - both
     - fifth build at 10 ns (parallel-prefix adds in the tracker): ``make signoff`` from a clean clone, 8 threads; both levels SIGNOFF PASS with ``--record``, the partition also with ``--release``; mutants partition 28 of 30, chip 28 of 30; gatesim 12 of 12
     - +0.142 (chip, mode_a, slow); partition +0.186
     - 0
     - +0.082 (chip, fast)
     - 0
     - 0 router; 0 deck markers
     - as R53
     - release-3.0.rst
   * - R56
     - d01c685
     - both
     - release candidate for 3.0 (capture chain diodes, partition reset budget 4.5 ns, the checks' mends after R53): ``make signoff`` from a clean clone, 8 threads; the partition failed sign-off on one SRAM data input's slew (0.635 ns against 0.60); the chip failed only ``levels`` (the partition's verdict), its other 28 checks passing; own checks not read
     - +0.109 (chip, mode_a, slow); partition +0.234
     - 0
     - +0.065 (chip)
     - 0
     - not read
     - not read
     - release-3.0.rst
   * - R57
     - 245ea38
     - both
     - release candidate for 3.0 with every SRAM input driven by an ``sg13g2_buf_4`` or stronger: ``make signoff`` from a clean clone, 8 threads; the partition SIGNOFF PASS with ``--record`` and ``--release``; the chip failed only ``electrical`` (``u_capture/pmt_data[34]``, 326.9 fF against 300, mended in c98bf1a); stopped in the chip's release step, own checks partly run by hand (equivalence, four-state reset, SDF, stricter antenna reading: pass)
     - +0.041 (chip, mode_a, slow); partition +0.244
     - 0
     - +0.078 (chip, fast); partition +0.089
     - 0
     - 0 router; 0 deck markers
     - 416,287 (chip, 26,963 placed cells); partition 289,589
     - release-3.0.rst
   * - R58
     - 245ea38, then c98bf1a's route ECO
     - both
     - second clean build of 245ea38 (``make handoff``, 8 threads), equal to R57 in all 57 outputs; its chip's ECO, final and hand-off stages were then redone with c98bf1a's ECO script, which buffered the one driver over its limit
     - -
     - -
     - -
     - 0
     - -
     - as R57
     - release-3.0.rst
   * - R59
     - c98bf1a (tag ``v3.0``)
     - both
     - release 3.0: ``make signoff`` from a clean clone, 8 threads; both levels SIGNOFF PASS with ``--record`` (partition 28 passed, chip 29) and ``--release`` (partition 29, chip 30); own checks on its build beside the chip's sign-off: 13 of 13 pass; equal to R58 in all 57 outputs
     - +0.041 (chip, mode_a, slow); partition +0.244
     - 0
     - +0.078 (chip, fast); partition +0.089
     - 0
     - 0 router; 0 deck markers; 0 markers of the stricter antenna reading
     - 416,307 (chip, 26,965 placed cells); partition 289,589
     - release-3.0.rst
   * - R60
     - 5e7beaf
     - both
     - ``make signoff`` from a clean clone, 8 threads, with the buffer claims and the edge table's reset; partition SIGNOFF PASS with ``--record`` and equal to R59 in all 20 outputs; chip failed ``slack`` alone (28 other checks pass); stopped in the chip's ``--release`` step
     - -0.238 (chip, mode_a, slow, the tracker's integrator); partition +0.244
     - -0.870
     - +0.097 (chip); partition +0.089
     - 0
     - 0 router; 0 deck markers
     - 417,408 (chip); partition 289,589
     - release-3.1.rst
   * - R61
     - afe876d
     - both
     - second build, stopped in the chip's route stage; its synthesis equals R60's
     - -
     - -
     - -
     - -
     - -
     - -
     - release-3.1.rst
   * - R62
     - a834c12 (tag ``v3.1``)
     - both
     - release 3.1: ``make signoff`` from a clean clone, 8 threads, with the clock tree stage's 0.45 ns setup margin; both levels SIGNOFF PASS with ``--record`` (partition 28 passed, chip 29) and ``--release`` (partition 29, chip 30); own checks on its build: all pass but the stricter antenna reading, which finds 10 markers on one hold cell's input
     - +0.109 (chip, mode_a, slow); partition +0.244
     - 0
     - +0.070 (chip, fast, shift); partition +0.089
     - 0
     - 0 router; 0 deck markers; 10 markers of the stricter antenna reading on one hold cell's input
     - 417,532 (chip, 27,009 placed cells); partition 289,589
     - release-3.1.rst
   * - R63
     - 2a88aab
     - both
     - ``make signoff`` from a clean clone (the partition built first at 47f493b, whose partition inputs are the same), 8 threads, with the edge table's reset copy in ``acq_sync`` and the ECO's stricter antenna reading; partition equal to R62 in all 20 outputs; stopped in the chip's ECO stage once its routed database read a mode A setup miss from a fast-corner hold cell on ``cfg_ki_left[1]``
     - -0.271 (chip, mode_a, slow, routed and extracted in the ECO); partition +0.244
     - -
     - -
     - -
     - -
     - -
     - release-3.2.rst
   * - R64
     - 5a5a330 (tag ``v3.2``)
     - both
     - ``make signoff`` in R63's clone moved to 5a5a330 (the partition and the chip up to placement kept, their inputs unchanged), 8 threads, with fast-corner hold repair kept off setup-critical nets; release 3.2: both levels SIGNOFF PASS with ``--record`` (partition 28 passed, chip 29) and ``--release`` (partition 29, chip 30); 0 markers of the stricter antenna reading
     - +0.084 (chip, mode_a, slow); partition +0.244
     - 0
     - +0.096 (chip, fast); partition +0.089
     - 0
     - 0 router; 0 deck markers; 0 markers of the stricter antenna reading
     - 417,129 (chip, 27,112 placed cells); partition 289,589
     - release-3.2.rst
   * - R65
     - 5a5a330
     - both
     - ``make handoff`` from a clean clone, 8 threads; equal to R64 in 56 of 57 stage outputs and hand-off files (the chip's place stage differs in one buffer's orientation, every later output is equal); the own checks of release 3.2 ran on its build
     - as R64
     - as R64
     - as R64
     - as R64
     - as R64
     - as R64
     - release-3.2.rst
   * - R66
     - 541c17d
     - both
     - ``make signoff`` from a clean clone, 8 threads, empty HOME (layout inputs of 5a5a330); equal to R65 in all 57 stage outputs and hand-off files; both levels SIGNOFF PASS with ``--record`` (partition 28 passed, chip 29) and ``--release`` (partition 29, chip 30); every own check of its ``make signoff`` passed as well, the mux switch's SDF runs within the 2,700 s time-out, so ``make signoff`` passed as a whole, in 5 h 31 min beside other runs (rc 0).
     - as R64
     - as R64
     - as R64
     - as R64
     - as R64
     - as R64
     - release-3.2.1.rst
   * - R67
     - f2de183 (tag ``v3.2.1``)
     - both
     - ``signoff run --release`` of both levels on a linked copy of R66's build: partition SIGNOFF PASS (29 passed), chip SIGNOFF PASS (30 passed, gate-level runs of the new ``control`` run among them); ``make check-top-runs`` 6 of 6 on R66's final netlist; ``make check-bench-80`` 55 of 55 runs pass at 12.5 ns (``control`` on the RTL and on the final netlists from four starts among them)
     - as R64
     - as R64
     - as R64
     - as R64
     - as R64
     - as R64
     - release-3.2.1.rst
   * - R68
     - 3cacb65
     - acq_chip
     - ``make check-top-runs`` with the count of pairs at short line times, on the RTL and R66's final netlist: 6 of 6 pass
     - -
     - -
     - -
     - -
     - -
     - -
     - claim-timeout.rst
   * - R69
     - 6a6ca8c
     - acq_chip
     - a clean clone built to the chip's GDS at 6 threads (its partition rebuilt at 6 threads as well), to read release 3.2.1's pad ring; ``make check-pad-ring`` of 907ce96 on it fails with 164 Cnt.b markers at the two joints of IOVDD with the next input pad (west y = 640 um, north x = 640 um) and none from the extra rules
     - -
     - -
     - -
     - -
     - -
     - -
     - pad-ring.rst
   * - R70
     - 955fc2a
     - both
     - ``make signoff`` from a clean clone, 8 threads, empty HOME: the partition equal to release 3.2's (base digests) and SIGNOFF PASS with ``--record`` (28 passed) and ``--release`` (29); the chip SIGNOFF FAIL with ``--record``: electrical, ``u_pad_adc_data_37/p2c`` slew 1.219 ns against 1.2 at slow in every mode (28 passed); stopped in the chip's ``--release`` run, before the own checks; 907ce96's pad ring check on its GDS passes
     - +0.116
     - 0
     - +0.093
     - 0
     - 0
     - 418,413
     - pad-ring.rst
   * - R71
     - d01c16d (tag ``v3.3``)
     - both
     - R70's build copied into a clean clone of d01c16d, 8 threads, empty HOME: ``make handoff`` redid the chip's ECO (one drive buffer beside ``u_pad_adc_data_37``), final and fill stages; both levels SIGNOFF PASS with ``--record`` (partition 28 passed, chip 29) and ``--release`` (partition 29, chip 30); the own checks of ``make signoff``, run beside the sign-off runs: 16 of 16 passed, the pad ring check (no marker but the kit cells' own) and the mux switch's eight runs among them
     - +0.118
     - 0
     - +0.093
     - 0
     - 0
     - 418,401
     - release-3.3.rst
