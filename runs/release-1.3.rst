Release 1.3
===========

Release 1.3 adds ``ACQ_STATUS[4]``, lock lost, to release 1.2's chip in metal
only. The flag is set in the sample cycle after ``ACQ_STATUS[2]`` falls, held
until a write of ``ACQ_STATUS`` with bit 4 set, and a fall in the cycle of the
clearing write leaves it set (the interface note, section Tracker). The
partition is release 1.2's, untouched.

Run R32 is a clean clone of commit e2b6210 with an empty HOME, ``THREADS=8``
and ``SIGNOFF_JOBS=8``, started at 17:39:19 on 2026-12-24: ``make eco`` on
R30's build, ``make eco-masks-bad``, then ``scripts/signoff_eco.sh``. R30 is
``make signoff`` from a clean clone of 5341960, the flow of tag ``v1.2``, so
it is release 1.2 rebuilt in a folder of its own; ``make eco`` first checked
it against the recorded figures:

.. code-block:: text

   equal    acq_channel/final.odb  4ae3e33eecd898735a966899b3094eaa73fb37ab9da53b0cabce125503f1f933
   equal    acq_channel/final.gds  3d4a4e22909ef5462669a91d2d6b8ebe4af819d886e3f0648dc3c6392956a777
   equal    acq_chip/final.odb  e4ecfa30ae6eb9814010d41273b1145d02c767df85564a0bf35df6bcb661010b
   equal    acq_chip/final.gds  68a145661c5486f3e8c62a85439b423700015be2fb19163204e872c12fd0887d
   BASE DIGEST PASS: 4 files against runs/release-1.2-base.sha256

Change
------

The RTL, model and bench change is ``eco/lock_lost/source.patch`` (the
specification's text is in the documents themselves). The RTL change is one
block in ``acq_ring_smp.sv``: the registers ``locked_delay`` and ``lock_lost``
and bit 4 of the ``ACQ_STATUS`` read. The bench gains the run
``+test=lock_lost``:

#. after reset ``ACQ_STATUS`` reads 0 under mask 0x1F, and after lock 0x0004;
#. ``LOCK_THRESH`` is written 0, which drops the lock, then 0xFFFF, and the
   next read, 4,160 samples later, finds the lock back and the flag set
   (0x0014);
#. writes of 0x0000 and 0xFFEF to ``ACQ_STATUS`` and of 0x0010 to
   ``ACQ_CTRL`` leave the flag set, 0x0010 to ``ACQ_STATUS`` clears it, and
   0xFFFF reads back exactly 0x0004;
#. with the loop filter off, a single position pulse places a fall in the
   cycle before, and then in the cycle of, a clearing write: the first reads
   back cleared, the second set;
#. a sample reset with the lock and the flag both set reads back 0x0000.

On release 1.2's RTL the run fails 6 of its checks; on the new RTL the bench
passes. The flag's new lines are all covered, and the drawn mutants missed the
new logic, so 12 mutants of it were made by hand in scratch copies (the delay
register stuck or inverted, set on a rise or on ``~locked``, any address, any
data or bit 3 clearing, the write enable ignored, clear over set, either
register without reset): the run catches all 12.

The patch (``eco/lock_lost/patch.txt``, derived in
``eco/lock_lost/README.rst``) maps the cones of the two new registers and of
``rdata[4]`` onto 11 cells of spare group ``spare_00``, about 200 um from
``u_ring/u_smp``: both flops, both inverters, both NAND2, both NOR2, the MUX2,
the A21O and the O21AI. The XOR, buffer and delay cell stay free. No timing
fix was needed.

``make eco`` took 13 min 41 s at 8 threads: the new synthesis 1 min, the ECO
stage (``flow/acq_chip/eco_metal.tcl``: patch, incremental global route of
the 19 touched nets, detailed route, extraction, GDS) 4.5 min, the fill 3.5
min and the mask change list 4.7 min. The stage connected 11 spare cells with
11 new nets and routed 19 nets again; the detailed router finished with 0
violations and ``check_antennas`` found 0. The nearest leaf of ``rdata[4]``'s
clock tree was ``clknet_leaf_42_smp_clk_root_regs`` (5 sinks, now 7). The
base's other nets changed load as follows: ``locked`` 3 to 5, the
``ACQ_STATUS`` decode 3 to 5, ``write & access`` 2 to 3, ``~wdata[4]`` 2 to 3,
the reset buffer 4 to 6, all within the fanout limit of 8.

Mask change list
----------------

``scripts/mask_changes.py`` on release 1.2's filled GDS against release 1.3's
(``mask-changes-1.3.txt``):

.. code-block:: text

   layer                         base shapes   new shapes  XOR shapes  kind
   Metal1.drawing 8/0               26385965     26385985          37  metal changed
   Metal2.drawing 10/0              11328962     11329079         129  metal changed
   Metal2.filler 10/22                532371       532390         274  metal changed
   Via1.drawing 19/0                 9745540      9745560          52  metal changed
   Via2.drawing 29/0                 5605111      5605181         119  metal changed
   Metal3.drawing 30/0               4555128      4555281          81  metal changed
   Metal3.filler 30/22                419341       419522        2383  metal changed
   Via3.drawing 49/0                 3112838      3112874          46  metal changed
   Metal4.drawing 50/0                587814       587889          28  metal changed
   Metal4.filler 50/22                648879       648786         867  metal changed
   Via4.drawing 66/0                 1855240      1855248           8  metal changed
   Metal5.drawing 67/0                233368       233382           4  metal changed
   Metal5.filler 67/22                528773       528739         301  metal changed
   57 layers compared, 13 changed: Metal1.drawing 8/0, Metal2.drawing 10/0, Metal2.filler 10/22, Via1.drawing 19/0, Via2.drawing 29/0, Metal3.drawing 30/0, Metal3.filler 30/22, Via3.drawing 49/0, Metal4.drawing 50/0, Metal4.filler 50/22, Via4.drawing 66/0, Metal5.drawing 67/0, Metal5.filler 67/22
   MASK CHANGES PASS: every layer below Metal1 is equal (280 s)

On release 1.2's GDS with one cell (an antenna diode) moved east by one site
the script fails, as it must:

.. code-block:: text

   layer                         base shapes   new shapes  XOR shapes  kind
   Activ.drawing 1/0                16036917     16036917           4  base changed
   Cont.drawing 6/0                 46524629     46524629          16  base changed
   Metal1.drawing 8/0               26385965     26385965           1  metal changed
   Metal1.pin 8/2                    2898281      2898281           2  metal changed
   pSD.drawing 14/0                  3938495      3938495           1  base changed
   Recog.diode 99/31                    3121         3121           4  base changed
   57 layers compared, 6 changed: Activ.drawing 1/0, Cont.drawing 6/0, Metal1.drawing 8/0, Metal1.pin 8/2, pSD.drawing 14/0, Recog.diode 99/31
   MASK CHANGES FAIL: layers below Metal1 changed: Activ.drawing 1/0, Cont.drawing 6/0, pSD.drawing 14/0, Recog.diode 99/31 (234 s)

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``acq_channel``, ``--record`` (release 1.2's partition files)
     - SIGNOFF PASS, 28 passed
   * - ``acq_channel``, ``--release``
     - SIGNOFF PASS, 29 passed, ``record`` among them
   * - ``acq_chip_eco``, ``--record``
     - SIGNOFF PASS, 30 passed, ``frozen`` among them (lock, rebuilt, faults
       and record not applicable), 35 min
   * - ``acq_chip_eco``, ``--release``, after the record run
     - SIGNOFF PASS, 31 passed, ``record`` among them (35 min)

``scripts/signoff_eco.sh`` first ran the chip's record run into a folder that
still held files from a run of the first trial, which had been stopped;
signoff refused it ("holds files that signoff did not write"). The record and
release runs of the chip were then run by hand with the same commands into
new folders, and the own checks by ``ECO_SIGNOFF=0 scripts/signoff_eco.sh``
beside them. ``equiv`` proves the changed netlist against the new synthesis
(6 of 6 items), ``rtl`` against the new RTL, and ``frozen`` keeps base layers,
placement, pins, pin order and outline against R30's final database (0
changes each).

Own checks on the changed netlists
----------------------------------

All pass (``build/signoff_eco_summary.txt``: "0 failed"), on the changed
chip netlist, SPEF and GDS with the base's partition:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset
     - PASS: ``host_data`` unknown in 0 of 27,417 samples, partition outputs
       in 0 of 28,097
   * - multiplexer switch, RTL, zero delay, SDF slow and fast
     - PASS in all four: 6.250 ns minimum phase without delays; with SDF
       5.471 against 5.451 ns (slow) and 5.701 against 5.691 ns (fast)
   * - scan shift
     - PASS: chains 1,783 x 4, 1,260 and 1,261, unchanged; the two new flops
       are on no chain
   * - insertion and skew
     - PASS: 4.417 ns (core_clk), 4.289 ns (smp_clk, mode A), 5.609 ns
       (smp_clk, mode B) at slow; skew 0.301 and 0.475 ns; capture 0.062 ns.
       The sample tree's chip group counts 3,875 registers, 2 more than
       release 1.2
   * - flat timing
     - PASS in every mode and corner: worst setup +0.240 ns (mode_a, slow),
       hold +0.067 ns (fast)
   * - idle power
     - PASS: 10.736 against 88.031 mW, 12.20%
   * - outline
     - PASS (the partition is release 1.2's)
   * - density
     - PASS: 0 markers; Metal1 to Metal5 at 45.02, 39.10, 45.91, 50.34 and
       49.81%, Activ 36.04%
   * - mask change list
     - PASS (above)

Timing before and after the change
----------------------------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off, chip)
     - release 1.2 (R30)
     - release 1.3 (R32)
   * - setup slack, mode A slow / mode B slow / fast (ns)
     - +0.242 / +0.647 / +0.397
     - +0.242 / +0.646 / +0.397
   * - hold slack, mode A slow / fast (ns)
     - +0.101 / +0.108
     - +0.095 / +0.109
   * - setup slack into ``u_ring/u_smp/rdata[4]``, mode A slow (ns)
     - +6.964
     - +5.445 (through the spare group)
   * - setup / hold slack into the new flops, mode A slow / fast (ns)
     - none
     - +7.221 (``spare_00_ff1``) / +0.154 (``spare_00_ff1``), +0.219
       (``spare_00_ff0`` from ``u_tracker/locked``)
   * - registers, timed endpoints
     - 2,532, 23,810
     - 2,534, 23,822
   * - standard-cell area (um2), placed cells
     - 405,346, 24,643
     - 405,346, 24,643
   * - wire length (um), vias
     - 1,794,919, 170,826
     - 1,797,491, 170,893
   * - power, workload, typical (mW)
     - 106.97
     - 106.98
   * - static IR drop, VDD
     - 0.918%
     - 0.918%
   * - coverage, lines / branches
     - 98.9% / 98.3%
     - 99.3% / 99.0%

The worst hold is still the capture register ``u_capture/pos_data[3]`` behind
``adc_data[51]`` in the north strip, far from the change; it moved by 6 ps,
which we did not trace. The ``frozen`` check counts 0 cells added, removed,
resized or moved and 52 nets rerouted: the 19 nets the patch touched and 33
neighbours that the detailed router moved.

Run time
--------

``make eco`` 13 min 41 s and ``make eco-masks-bad`` 4 min (17:39 to 17:57);
the partition's record and release runs 11 min; the chip's record run 35 min
with the own checks beside it (about 35 min) and its release run 35 min
(18:13 to 19:23). In all about 1 h 45 min, against 2 h 44 min for release
1.2's ``make signoff`` with its two builds.

How it went
-----------

The first trial of the patch took ``wdata[4]`` from its register and the
reset of ``rdata[4]``'s own reset buffer. The ECO stage routed it clean, and
``equiv`` and ``frozen`` passed, but sign-off failed ``electrical`` (the
register and the buffer at fanout 9 and 10 against 8) and ``antenna``
(``u_ring/smp_wdata[4]`` on Metal4 at ``spare_00_nand0/B``, 276.83 against
200): a metal-only change can add no diode, and the long new branch of
``wdata[4]`` to the group carried the ratio. The patch now takes
``~wdata[4]`` from its existing inverter (2 loads) and the reset from a
reset buffer with 4 loads, and the same checks passed on a trial before R32.

The own timing and power checks failed on release 1.2's netlists too
(R30): they counted each spare output, which has no net, as a driver without
parasitics. Commit e2b6210 passes an output that drives nothing; the spare
cells themselves are unchanged.

What failed, went unchecked or stays open
-----------------------------------------

* The new flops are not on a scan chain, so the flag's logic is not tested by
  scan.
* The flag's relock is checked only in that the lock is back at the read; the
  bench does not show that it cannot come back sooner than 4,096 samples.
* The same-cycle case rests on the bench's calibration of the ring's
  latency, which assumes that a read and a write in one frame act in the same
  sample cycle.
* The base was R30's build, checked by its SHA-256 figures. A clean clone of
  tag ``v1.2`` itself (13251bf), built by ``make handoff`` at 8 threads after
  R32 (R33, 47 min on a loaded machine), gives the same four figures
  (``BASE DIGEST PASS: 4 files``). ``make signoff-eco``, which does the same
  in ``build/eco/v1.2`` and then the change and sign-off, was not run end to
  end.
* What release 1.2 leaves open stays open (``release-1.2.rst``).
