Top clock trees
===============

R14 left the top's trees far from the plan: the partitions' registers came
about 2.5 ns after the top's nearest ones, the capture registers spread over
1.1 ns and mode B's insertion reached 6.28 ns. Run R15 (commit f979e04)
rebuilt the top from placement with trees built after the tree builder, and
R16 carried the fixes that R15's sign-off called for.

Causes
------

Tracing the clock paths of R14 at the slow corner showed three faults:

- Each partition clock pin hung directly on its root gate beside the clock
  unit. A ``sg13g2_slgcp_1`` drove 1.3 mm of wire, 1.3 ns from gate to pin,
  and the pin's slew then added 0.3 ns inside the partition.
- The tree builder put the capture strips' branch points over the
  partitions, and legalizing moved them up to 1.3 mm away. Strip registers
  hung on 750 um leaf wires with 0.58 ns of slew.
- With the builder's delay buffers removed (they had put 4.8 ns on
  ``div2``), nothing balanced the ungated branches against the gated ones:
  ``u_control`` and ``u_ring`` were clocked at 2.41 ns, the partitions'
  registers at 4.5 to 5.3 ns.

.. code-block:: text

   R14, slow, mode A         arrival at pin (ns)
   u_channel0/core_clk       3.649   gate GCLK 3.495, gate input 2.169
   u_channel2/smp_clk        3.623   gate GCLK 3.482, gate input 2.151
   u_control (ungated)       2.41 to 2.44
   u_boundary (gated)        3.73 to 4.01
   u_capture (pmt gate)      4.18 to 4.40

Fixes
-----

The clock tree stage now adds three steps after the tree builder, in
``flow/acq_chip/cts.tcl`` with procedures in ``flow/acq_chip/clock_balance.tcl``:

- a trunk of ``sg13g2_buf_16`` from each partition gate to its pin, one
  buffer about every 300 um, the first beside the gate;
- for each capture strip, its registers on the capture gate and on the
  ungated sample root leave the tree for a buffer at their centre, with
  clusters of at most eight, fed by a trunk (the north one up the channel
  between the north partitions);
- a balancing session at the slow corner alone, which lifts the early
  subtrees of each root with delay cells into a window ending at the root's
  latest register (partition registers counted with their timing view's
  insertion).

The data input pads also drive a buffer beside their pin, and a short delay
cell after the host clock's delay line trims the forwarded edge.

Results of R15
--------------

The project's insertion and skew check on the routed chip, slow corner:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - R14
     - R15
   * - skew across partitions and top, ``core_clk``
     - 0.8 ns
     - 2.893
     - 0.568
   * - skew across partitions and top, ``smp_clk``
     - 0.8 ns
     - 1.924
     - 0.476
   * - skew across the capture registers
     - 0.5 ns
     - 1.112
     - 0.166
   * - insertion, ``core_clk``
     - 6.0 ns
     - 5.300
     - 4.415
   * - insertion, ``smp_clk`` mode A
     - 6.0 ns
     - 4.913
     - 4.241
   * - insertion, ``smp_clk`` mode B
     - 6.0 ns
     - 6.280
     - 5.560

Every row of the check passed at both corners. Sign-off's full run on R15
(21 checks passed) read:

.. code-block:: text

   setup_slack_mode_a_slow 0.219577   setup_slack_mode_a_fast -0.074057 (host_data[12])
   hold_slack_mode_a_slow  0.065232   hold_slack_shift_slow   -0.236841 (adc_data[54] to pos_data[6])
   port_skew_ns 0.853 (host link's falling-edge registers)   clock_slew_ps 104.4
   drc_violations 0 (partition taken as a black box)   router_violations 0
   antenna: 12 nets, worst ratio 680.59 (pos_data[5] on Metal4 at the tracker)
   electrical: adc_data[36] pad 513 fF, its buffer legalized 785 um away;
               strip root buffers with 31 and 19 loads

The bench, constrained and exceptions items of this run are not results of
R15's layout: a bench change in progress and an edit of ``scan.sdc`` made
during the run were read by it. The edited constraints, rerun alone on R15,
pass constrained, exceptions and sdc.

From R15 to R16
---------------

- The strip clusters had failed silently: pin names with escaped brackets
  matched nothing in ``insert_buffer``, so each strip got one cluster buffer.
  Pins are now passed as objects.
- Port skew counts the host link's falling-edge registers at their own edge,
  0.55 ns later through the input pad's falling edge, against the core
  clock's mean. The balancing keeps the host branch whole and 0.35 to
  0.65 ns below the core clock's latest register, in a 0.3 ns core window.
- In shift, the functional inputs reach only scan flops, which take their
  scan input, so they are bounded static inputs there. The scan shift check
  drives them with random values on every shift cycle.
- ``scan_in``'s bound in the functional modes is the shift budget (the
  10 ns bound missed by 0.50 ns through the partition in flat timing).
- The chain stitching no longer places a lockup latch from a falling-edge
  to a rising-edge branch. That latch was the extra stage of chain 5.
- The host clock trim stays one ``sg13g2_dlygate4sd1_1``: R15's flat timing
  left 0.219 ns of hold at the slow corner against 0.074 ns of setup missed at
  the fast corner, and the delay cells slow down about 2.2 times from fast to
  slow, so no cell closes both (DR-1 stays open).

Results of R16
--------------

R16 rebuilt the partition (commit 7d9e5a9, new scan stitching, same layout
figures) and the top from its floorplan (commit 6ebfa62). The insertion and
skew check, slow corner:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - R15
     - R16
   * - skew across partitions and top, ``core_clk``
     - 0.8 ns
     - 0.568
     - 0.572
   * - skew across partitions and top, ``smp_clk``
     - 0.8 ns
     - 0.476
     - 0.415
   * - skew across the capture registers
     - 0.5 ns
     - 0.166
     - 0.094
   * - insertion, ``smp_clk`` mode B
     - 6.0 ns
     - 5.560
     - 5.561

Sign-off passed 25 checks, among them electrical, drc (0 markers with fill
and seal ring), lvs, crossings, constrained and ir (0.364%):

.. code-block:: text

   setup_slack_mode_a_slow 0.179803   setup_slack_mode_b_slow 0.893895
   output_setup mode_a fast -0.06366 (u_host/host_valid to host_valid)
   hold mode_a slow -0.425254 (adc_data[56] to u_capture/pos_data[8], 4 endpoints)
   setup shift slow -4.1177 (ring_frame to u_ring/out_shift[25])
   port_skew core_clk slow 0.62265 (u_host/host_data[13] at 4.641, mean 4.018)
   antenna: 8 nets, worst 759.22 (pmt_data[41] on Metal4)
   cell_area_um2 403796.5   wire_length_um 1771134   power_mw 66.41

The own checks on R16's final netlists: scan shift passes (chain lengths
1,783 four times, 1,260 and 1,261, with random values on the functional
inputs during shift), reset X passes, idle power 11.96% passes, outline and
density pass, flat timing and the SDF switch runs fail as listed in
``signoff/pending``.

What R16 left open, and what followed:

- The shift bound of the functional inputs counted their 16 ns input delay;
  it is one scan period since (not yet judged on a chip run).
- The host link's port skew moved from 0.85 to 0.62 ns. Its falling-edge
  registers act 0.55 ns after the rest through the input pad, and moving the
  host branch earlier would break the 0.8 ns skew across the top measured at
  the rising source edge, so the two targets leave about 0.1 ns between them.
- The hold repair of the clock tree stage stopped on four capture registers at
  its estimate of mode B setup, which read at least 1.4 ns worse than sign-off.
  The route stage now adds delay cells ahead of capture registers short of
  0.35 ns of hold at global route.
- A routed ECO stage for the same registers was tried on R16's database and
  stopped in detailed routing (DRT-1010, a non-orthogonal Metal4 wire read
  from the database), so the fix went into the route stage instead.

The release run
---------------

``make signoff`` ran from a clean checkout of cae52ad with an empty build
folder (R14c). Both levels were built to GDS, the hand-off views written, both
levels signed off in order and every own check run, in about 2 h 40 min at 4
threads. The partition's figures equal R12's (setup +0.42855 ns, hold
+0.038004 ns, cell area 290,660 um2), so its build repeats exactly. The
chip's DRC found 0 markers with the partition taken as a black box, which
confirms that R14's off-grid markers came from the kit SRAM's own pin seen
through a partition checked flat.

Results of R17
--------------

R17 rebuilt the top from its floorplan at commit 8ea7094, with the route
stage's diode rounds, the partition inputs' gate area and the capture hold
cells, on R16's partition. Its sign-off ran with ``--record`` from a separate
checkout whose pending list still carried the R16 rows.

- The route stage inserted 93 delay cells ahead of 60 capture registers, from
  a global-route estimate of up to -1.07 ns of mode A hold at the slow corner.
  After extraction mode A hold is met (+0.245 ns in flat timing) and mode B
  setup keeps +0.413 ns at the slow corner, so the estimate was about 0.6 ns
  pessimistic and the cells took most of mode B's margin.
- The router's check found no antenna violation after two diode rounds, and
  sign-off's antenna check passed.
- The adc_data[36] pad reached 1.299 ns of slew against 1.2 ns, which is
  listed; the north strip beside it is full.
- Slack is open only on the host link's outputs at the fast corner
  (-0.067 ns), and clocks on the host link's port skew (0.629 ns).
- The insertion and skew check passes: skew 0.559 ns (core_clk) and 0.417 ns
  (smp_clk), capture 0.152 ns, mode B insertion 5.373 ns at the slow corner.
- Flat timing keeps a shift hold miss of -0.196 ns on a write pointer
  synchronizer in ``u_channel0``, whose two clock pins carry ``scan_clk`` with
  different insertion; the partition's own shift run aligns its pins and
  passes, and sign-off reads the partition by its timing view.

Sign-off passed 24 checks. It failed antenna and levels only on the R16
pending rows that it still carried (both checks pass), and electrical on the
adc_data[36] pad; slack and clocks stay open:

.. code-block:: text

   setup_slack_mode_a_slow 0.21044   setup_slack_mode_b_slow 0.494282
   hold_slack 0.033138 (worst of every mode and corner)
   output_setup mode_a fast -0.066821 (u_host/host_valid to host_valid)
   port_skew core_clk slow 0.62908 (u_host/host_data[0] at 4.636, mean 4.007)
   drc_violations 0   router_violations 0   ir_drop_pct 0.377   clock_slew_ps 103.2
   cell_area_um2 404919.6   wire_length_um 1774450   power_mw 66.61

