Chip endpoints from release 2.2 to the release 3.0 candidate
============================================================

Sign-off's chip figures went from 26,374 timed and 6,774 excepted endpoints
(R49, release 2.2) to 27,710 and 7,304 (R55, c4249e1): +1,336 and +530. This
note traces that difference to registers, pins and exceptions. Two local
builds were compared: v2.2 and main (245ea38), each taken from synthesis
through the chip's global placement, which is where scan flops are inserted
and chains stitched. Sign-off's early run was then made on each. The design
accounts for +1,350 and +558, measured. The remaining -14 and -28 lie in
what the layout added after global placement in each release. That part is
worked out from the recorded totals and was not measured.

How sign-off counts
-------------------

Both figures come from the audit session, which sign-off runs once per mode
(``mode_a``, ``mode_b``, ``shift``) at the slow corner:

* ``timed_endpoints``: the distinct pins that end a max path once every
  exception is applied, counted per mode and added over the three modes.
  A pin that only a ``set_max_delay`` bounds is still counted.
* ``excepted_endpoints``: for each path exception, the endpoints its filter
  matches, added over exceptions and modes. A pin under a
  ``set_max_delay`` and its paired ``set_false_path -hold`` is counted
  twice, and again in every mode in which it is matched.

The partitions are macros seen through their Liberty view, so the chip
counts only the view's checked pins (65 or 66 per copy and mode), not the
18,479 endpoints inside each partition. The early run reports both figures.
For it, the placed partition's LEF and its slow, typical and fast views
were put where the chip's sign-off configuration looks for them.

Contributions
-------------

Rows 1 to 9 are measured: sign-off's audit rows from both early runs on
the global placement databases, compared pin by pin, and per-exception pin
lists whose counts equal sign-off's ``covers`` rows for every exception in
every mode. Mode A, mode B and shift each gained 405, 405 and 540 timed
endpoints. That is 135 more scan flops (2,658 against 2,523 in the
floorplan logs), each adding D, RESET_B and SCD in all three modes and SCE in
shift: 10 pins per flop. Each new flop's RESET_B in shift is reached from
``rst_n`` through the synchronizers' bypass. Each new ring-written setting
takes a ring-clock word at its D pin, so in modes A and B that pin is also
under the ring-to-sample pair.

.. list-table::
   :header-rows: 1

   * - module / register group
     - timed
     - excepted
     - exception that covers them
   * - 1. ``u_tracker``: ``preset_max[31:0]``, ``preset_min[31:0]``
       (64 new flops)
     - +640
     - +128
     - the ``rst_n`` pair of the chip reset constraints (RESET_B in shift)
   * - 2. ``u_tracker``: ``integ[63:1]`` became ``integ_high[31:0]``,
       ``integ_low[31:0]`` and ``integ_carry`` (63 to 65 flops; v2.2's
       ``integ[0]`` was constant, since its shift was at least 1)
     - +20
     - +4
     - the ``rst_n`` pair of the chip reset constraints
   * - 3. ``u_ring/u_smp``: ``cfg_freq_max[31:1]``, ``cfg_freq_min[31:0]``
       (63 new flops; bit 0 of both is one flop after synthesis)
     - +630
     - +378
     - the ring pair (ring to core and sample), D pins in modes A and B (252);
       the ``rst_n`` pair of the chip reset constraints (126)
   * - 4. ``u_ring/u_smp``: ``cfg_ki_shift[4:0]`` became ``ki_shift[4:1]``
       and ``cfg_ki_left[5:0]`` (5 to 10 flops; ``ki_shift[0]`` equals
       ``cfg_ki_left[0]``)
     - +50
     - +30
     - the ring pair (ring to core and sample) (20); the ``rst_n`` pair of the chip reset constraints (10)
   * - 5. ``u_capture``: ``pmt_open`` (1 new flop; its D comes from the
       sample domain)
     - +10
     - +2
     - the ``rst_n`` pair of the chip reset constraints
   * - 6. ``u_capture``: 48 ``sg13g2_and2_2`` hold gates
     - 0
     - 0
     - none. In shift the ``pmt_data`` D pins behind them stay under
       the functional-input pair of shift, as before.
   * - 7. partition pins ``u_channel0..3/scan_in``
     - 0
     - +16
     - the core-to-sample pair, modes A and B. This depends on the
       layout (see below).
   * - 8. SCD of scan chain neighbours that moved between exceptions
       (``u_boundary``, ``u_tracker``, ``u_ring``, ``u_resets``)
     - 0
     - 0 (net)
     - the ring pairs and the functional modes' ``scan_in`` pair:
       as many in as out under each
   * - 9. ``u_control``: one register named ``queue_buffer[0]`` in main,
       auto-named in v2.2
     - 0
     - 0
     - unchanged
   * - global placement, rows 1 to 9
     - +1,350
     - +558
     - measured
   * - 10. layout after global placement (diodes from the router and the
       route ECO)
     - -14
     - -28
     - not measured: (R55 - main build) - (R49 - v2.2 build)
   * - total
     - +1,336
     - +530
     - recorded figures

The functional modes' other exceptions and the shift constraints on functional inputs and outputs
cover the same numbers in both builds.

Row 10 comes from these figures:

.. list-table::
   :header-rows: 1

   * - figure (timed / excepted)
     - v2.2
     - main
   * - synthesized netlist, early run (no scan pins yet)
     - 16,137 / 6,524
     - 16,947 / 7,082
   * - global placement, early run
     - 26,338 / 6,702
     - 27,688 / 7,260
   * - recorded sign-off of the routed chip
     - 26,374 / 6,774 (R49)
     - 27,710 / 7,304 (R55)
   * - added after global placement
     - +36 / +72
     - +22 / +44

R49's per-mode excepted figures (run note "Speed grade measurements on
release 2.2", section "Excepted endpoints of release 2.2") fit the whole
of its +36 / +72 as pins that each sit under one exception pair:

* In shift, 28 pins: the ``rst_n`` pair covers 2,587 against this build's
  2,576, and the functional-input pair 278 against 261.
* In modes A and B, 4 pins each: 518 and 506 excepted against 510 and 498.

These are pins that only a ``set_max_delay`` from a port makes timed, such
as the two antenna diodes on the top's ``smp_rst_n`` net traced in that note.
R55's +22 / +44 has the same ratio of one timed pin to two excepted. Its
per-mode audit is not at hand, so its pins were not traced.

Commands run
------------

Each tree was run at 1 thread, the two side by side (2 threads in all).

.. code-block:: text

   git worktree add --detach ../v2.2 v2.2
   make acq_chip-synth THREADS=1 CHIP_PARTITION=abstract          # each tree
   openroad: typical view of build/acq_channel/place.odb, as the flow's
     timing view script does for slow and fast; the placed LEF and the three
     views copied to build/acq_channel/views/
   THREADS=1 PARTITION_VIEWS=build/acq_channel FLOW_SDC=constraints/acq_chip/flow.sdc \
     flow/run_stage.sh acq_chip floorplan|pdn|global_place ...
     # the stages as the Makefile runs them, without make's dependencies
   signoff run signoff/acq_chip.toml --early build/acq_chip/synth.v -j 2
   signoff run signoff/acq_chip.toml --early build/acq_chip/global_place.odb -j 2
   openroad: each mode's SDC on each database at slow, with the end pins of
     the max paths for each exception's filter; counts equal sign-off's
   python: audit 'timed' rows and the exception lists, compared pin by pin

The scripts stayed in the build folder and were not committed. Not run: clock
tree, route and final stages at either level, and a full sign-off. The
release builds ran at 8 threads, so this note does not reproduce their
placement pin for pin. Rows 1 to 6 and 9 do not depend on placement.

Unexplained or open
-------------------

* Row 10 is derived from the totals. Which pins R55 lost against R49 after
  global placement is not known. The antenna diodes from routing are the
  likely source but were not checked.
* Row 7 depends on the layout. The partition's chain order follows from
  placement: the clock branch nearest the scan output ends the chain, and
  the first of the other branches in name order (falling-edge ones first)
  heads it. The local main build's chain begins on
  ``u_fifo/u_core_reset_sync/stage1`` (``smp_clk``), the v2.2 build's on
  ``u_lines/line_done`` (``core_clk``). With an
  ``smp_clk`` head, the path from the ``scan_in`` pads into each partition
  also matches the core-to-sample pair. The 1:2 ratio of row 10 fits an
  ``smp_clk`` head in R55 as well. Had R55's chain begun on ``core_clk``, row
  10 would read -14 / -12.
* The 27,710 / 7,304 are R55's figures, from c4249e1. Main's HEAD also adds
  a diode beside every input on the photomultiplier capture chains (13ed0bd,
  294 in a local build). Those diode pins are reached from ``adc_data`` in
  shift. A probe put the route stage's diode loop on main's global
  placement database (48 diodes, one per gate output with no hold cells
  yet), and all 48 were timed in shift and matched the functional-input bound of shift. So a
  sign-off of main's HEAD should count more timed and excepted endpoints in
  shift than R55. That count was not measured.

Remarks on the constraints
--------------------------

* The scan constraints' comment on the functional inputs says that a change
  there "reaches no register" in shift. Since release 2.2 leaves ``scan_en``
  free, the functional-input pair of shift covers 199 register D pins as
  well as the 62 bond pads: 48 ``pmt_data``, 12 ``pos_data`` and the ring's
  registers. The chip's sign-off configuration gives the right reason in its
  static crossing for shift: with ``scan_en`` free these paths reach the
  capture registers' data pins in the capture cycle. The comment was out of
  date and now gives that reason (d048533).
* The crossing constraints' comment on the ring domain gives "all through
  synchronizers" as the reason for the ring pair. Most of the pins that the
  pair covers take the ring's command and response words under a
  synchronized request, as the configuration's qualified crossing says. In
  the 3.0 candidate those words reach ``cfg_freq_max`` and ``cfg_freq_min``
  through a 32-bit add and subtract, and ``cfg_ki_left`` through a subtract,
  inside the 10 ns bound. The comment now says so (d048533).
* The path from the ``scan_in`` pads to a partition's ``scan_in`` is bounded
  by the functional modes' ``scan_in`` bound (24 ns, checked on main's
  database), yet it adds to the covers of the core-to-sample pair whenever
  the partition's chain begins in the sample domain. The figure therefore
  moves with the partition's placement (+16 here, and -16 in release 2.0
  for the same reason). The partition's test constraints say that the
  chain's ends are timed on the core clock. In main's local build its first
  flop is on ``smp_clk``.
* The run record still holds release 2.2's chip figures. ``record`` allows
  2% on timed endpoints and no change on excepted endpoints, so a run of
  main without ``--record`` fails it on both.
