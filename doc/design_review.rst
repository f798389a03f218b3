Design review
=============

The plan was reviewed before design work by reading and arithmetic on the kit's
views, and the plan was corrected for every finding. The table keeps each
finding's failing case, its fix and the test or run that covers it, with the
result so far. Findings R2-1 to R2-5 come from a second review of the plan and
A-1 to A-3 from our own reading while writing the interface. DR-10 to DR-15
come from a review of the plan for mode A at 100 MHz (release 3.0). H-1 to H-7 come
from a review of the new host link output structure and F-1 to F-8 from a
review of the smaller floorplan, each made from the requirements and the
changed part of the specification alone before it was built. G-1 to G-3 come
from a review of release 2.0's register-level clock gates and clock-tree
buffers, made from the requirements, the changed part of the specification
and the changed RTL and tree scripts while the release was first built. J-1
comes from our own reading of the RTL while the chip bench was strengthened
for release 2.1, and J-2 to J-7 from the reading of each surviving mutant
before release 2.2 locked the benches. K-1 and K-2 are two defects of
release 3.0's top, each with its failing case, mended in release 3.1, and K-3
and K-4 two faults of release 3.1, mended in release 3.2.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 16 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - DR-1
     - serious
     - ``host_clk`` taken as ``div2`` from the clock unit (about 1.8 ns
       insertion) against host data on the balanced tree (4.5 to 4.9 ns): the
       edge lands 3.1 to 4.9 ns after a data change, short of the 5.1 ns that
       setup needs, at both corners.
     - ``host_clk`` is a falling-edge toggle register on the host link's own
       gated branch, through two delay cells and a matched pad; data leave
       rising-edge registers beside their pads, so half a period sets the lag.
       (The first form, data on the falling edge and a delay line after a
       rising-edge toggle, missed at fast by 0.067 ns in R17, since its delay
       cells scale about 2.2 times between corners.)
     - sign-off output slack on ``host_*`` in mode_a and mode_b at slow and
       fast; bench check of word order on both edges
     - met on R19 with the structure of H-1 to H-7: data from rising-edge registers beside their pads, host_clk from a falling-edge toggle register; output setup +0.442 ns at fast, output hold +0.426 ns at slow (R17 missed setup by 0.067 ns at fast)
   * - DR-2
     - serious
     - Edge table on the boundary generator's gated clock while writes were
       allowed only with acquisition off: the first table load hangs or is
       lost.
     - Edge table, its write port and the ring-to-sample handshake on an
       ungated branch; writes refused unless acquisition is ``IDLE``, the
       sample domain is out of reset and a sample clock is selected.
     - bench: load the table from reset, acquire, compare pixel edges; a write
       during acquisition is refused
     - bench ring, control and workload runs pass (f4d99bf and later)
   * - DR-3
     - serious
     - Acquisition off closed the gates at once, stranding the last pair's
       search and readout and leaving ``host_valid`` high with ``host_clk``
       running.
     - Acquisition off is a request: sample gates close after a backward line
       end, core gates after the FIFOs, jobs and host link drain; ``host_clk``
       stops with the host gate.
     - bench: off mid-line and mid-readout, then on; every line read out
       exactly once
     - bench control run passes
   * - DR-4
     - serious
     - The input pad delays a falling edge 0.55 ns more than a rising one, so
       a delay-annotated switch simulation shows ``smp_clk`` phases under
       6.25 ns in every mode A cycle.
     - The required measurement is the zero-delay netlist simulation; SDF runs
       at slow and fast are added and must show that the multiplexer shortens
       no phase below its selected input's.
     - switch simulation A to B to A, zero-delay and SDF, on the final netlist
     - zero-delay switch passes on the final netlists of R16 (minimum phase 6.25 ns, no lost or repeated sample); with SDF the output's low phase of adc_dclk is shorter than the input's by 40 ps at the slow corner (5.401 against 5.441 ns) and 20 ps at the fast corner (5.671 against 5.691 ns), from the rise and fall delays of the gates in the path. After the cell changes (``runs/mux-switch-cells.rst``), R23 (release 1.0): zero-delay and SDF at slow and fast pass; the shortest phase at the output is 5.491 ns against 5.461 ns at the input (adc_dclk, slow) (``runs/mux-switch.rst``); R26 (release 1.1): all four pass, 5.472 ns at the output against 5.462 ns at the input (adc_dclk, slow); met
   * - DR-5
     - serious
     - Registering every partition port made ``scan_en`` and ``test_mode``
       scan flops, and registered resets are never sampled while partition
       clocks are gated.
     - Only data ports are registered; clocks, resets, ``scan_en``,
       ``test_mode`` and scan ports pass straight, resets from the top's
       synchronizers on ungated branches.
     - scan shift through all six chains; bench reset runs with acquisition
       off and on
     - on R16's final netlists all six chains shift their patterns unchanged with random values on the functional inputs, and their lengths match the scan flops (1,783 in each partition, 1,260 and 1,261 at the top); bench reset runs pass
   * - DR-6
     - serious
     - With 63.5 um2 scan flops a partition is 1,398 to 1,446 um wide at 52%
       and 2:1, and two of them with the channel, strip and margins overrun the
       2.88 mm core by up to 90 um.
     - Outline derived from the first synthesis with scan-flop area, ``LAGS``
       set by the size rule, SRAM halo 10 um, strip at most 30 um; the die
       grows if the core still overruns, and the miss is reported.
     - first-synthesis count in the run record; floorplan check
     - partition 17,450 cells, outline 1,413.72 x 706.86 um; the core needs 2,937 um against 2,880 um, so the die grew to 3,637.44 x 3,520 um. With the outline on the core less its SRAMs and halos (1,383.48 x 691.74 um) and the top's margins sized from what passes there, the die is the pad-limited 3,520 x 3,520 um from R19 on, and R23 (release 1.0) and R26 (release 1.1) pass the outline check and the die goal (``runs/die-size.rst``); met
   * - DR-7
     - minor
     - Mode A capture hold sized at the fast corner gives about 3.6 ns of data
       path at the slow corner, where 4.2 to 4.7 ns is needed.
     - Hold sized at the slow corner, inside the mode B setup cap of about
       7 ns.
     - sign-off input hold and setup on ``adc_data`` in mode_a and mode_b at
       slow and fast
     - R17: mode A and mode B met at slow and fast (worst hold of the chip +0.033 ns, mode B setup +0.494 ns at slow) after the route stage put delay cells ahead of capture registers short of hold at global route; R16 had missed mode A hold by 0.425 ns at four capture registers. The estimate at global route stays far from sign-off (R21: mode B setup -0.079 ns with 1.93 ns of mode A hold left); the routed ECO stage now takes the excess out on the extracted route, and R23 (release 1.0) meets mode A and mode B at slow and fast (hold +0.116 ns, mode B setup +0.598 ns at slow). The estimate's error came from the kit's wire RC (``runs/capture-hold.rst``); with values fitted to the extraction, R26 (release 1.1) put in 29 capture hold cells at route, the ECO stage took none out, and sign-off meets both modes at slow and fast (hold +0.209 ns at slow in mode A, +0.116 ns at fast; mode B setup +0.583 ns at slow)
   * - DR-8
     - minor
     - Mode B ``smp_clk`` insertion with two test multiplexers came to 5.7 to
       6.0 ns against the 6.0 ns limit.
     - One test multiplexer per domain root after the divider and the
       glitch-free multiplexer; strong trunk drivers on upper metal;
       insertion measured in every mode.
     - the insertion and skew script, every mode and corner
     - R17, slow: insertion 4.48 ns (core_clk), 4.05 ns (smp_clk, mode A) and 5.37 ns (smp_clk, mode B); skew across partitions and top 0.559 ns (core_clk) and 0.417 ns (smp_clk), capture registers 0.152 ns; R23 (release 1.0): 4.385, 4.244 and 5.596 ns, skew 0.281 and 0.459 ns, capture registers 0.088 ns; R26 (release 1.1): 4.421, 4.263 and 5.545 ns, skew 0.299 and 0.467 ns, capture registers 0.075 ns; met
   * - DR-9
     - minor
     - Nineteen host pads with supplies need about 1,680 um of the east side,
       more than the band's east end.
     - Host pads centred on the band, with a routing corridor east of the
       partitions.
     - floorplan check of pin sides; routed top with no overflow
     - floorplan check of pin sides passes; the routed chip (R13) has no global-route overflow and no router marker
   * - DR-10
     - serious
     - At a 10 ns sample clock the sample-only units, about 20% of full-load
       power in release 2.1.1 (40% with the clock unit and the FIFOs' write
       sides), run 25% faster in idle as well as at full load, so idle
       against full load comes to 15.4 to 16.2%, over 15%. The largest
       rate-dependent idle load is the photomultiplier data, which the
       digitizer keeps driving with acquisition off (2.55 mW at 80 MHz in
       the pad-side buffers, the capture hold cells and the gated capture
       registers' D pins).
     - Both figures measured at 10 ns on release 2.2's netlists first; the
       photomultiplier bits held constant after the pads while acquisition
       is off, with the capture hold chain after the hold point.
     - idle power check at 10 ns behind a 4 kHz mirror and at 12.5 ns, on
       the release's final netlists
     - R59 (release 3.0): idle against full load 13.70% at 10 ns (9.405 against 68.651 mW) and 12.53% at 12.5 ns, against 15.89% at 10 ns on release 2.2's netlists; met
   * - DR-11
     - serious
     - The chip bench's runs took 41 s at 12.5 ns against sign-off's 40 s
       note, and at 10 ns the same simulated time needs 25% more edges. The
       locked benches cannot be shortened, and the 80 MHz runs in sign-off's
       list as well would double it.
     - Sign-off's list carries the 10 ns runs only. The 80 MHz runs are the
       project's own target on the RTL and the final netlists. The 10 ns
       runs' wall time is measured first, and gatesim and mutants are
       watched for time-outs.
     - sign-off bench, gatesim and mutants at 10 ns; the project's 80 MHz
       bench target
     - sign-off's chip bench at 10 ns passes 6 of 6 runs in 35.2 s of single-thread wall time against 32.4 s at 12.5 ns (R49's binaries, runs/speed-grade.rst); gatesim and mutants at 10 ns pass without time-outs in R53 and R55; the 80 MHz runs are the own step bench_80 of make signoff
   * - DR-12
     - minor
     - Useful skew offered for the tracker's frequency stage is capped by
       the skew limit: release 2.2 has 0.416 ns of ``smp_clk`` skew across
       partitions and top against 0.8 ns, less than the stage's 0.587 ns
       loop deficit or its 2.148 ns load deficit at 10 ns.
     - The restructures alone close stages 3, 5 and 6. Useful skew only on
       measured paths, with the neighbouring stage's slack shown.
     - sign-off setup at 10 ns; the project's clock tree check
     - the restructures and parallel-prefix adds alone close stages 3, 5 and 6: R55's chip SIGNOFF PASS with mode A setup +0.142 ns at slow; in R59 (release 3.0) the chip's worst mode A path at slow (+0.041 ns) lies in the boundary unit's divider, not the tracker; no useful skew is used
   * - DR-13
     - minor
     - With ``smp_clk`` at 12.5 ns and no rate plusargs in the partition's
       design file, the partition would be signed off against a 10 ns limit
       while its bench, gatesim and mutants run at 12.5 ns, and the long
       pixel of 12,500 samples would never run in sign-off.
     - The partition's design file gives ``smp_clk`` 10.0 ns and
       ``+smp_period_ns=10 +mirror_hz=4000`` on every run.
     - partition sign-off bench at 10 ns
     - partition bench 5 of 5 at 10 ns; the partition SIGNOFF PASS at 10 ns in R53, R55, R57 and R59 (release 3.0)
   * - DR-14
     - minor
     - Release 2.0's targets (79.2 and 9.66 mW, 12.2%) were quoted as the
       baseline; release 2.2 measured 62.116 and 8.980 mW (14.46%).
     - Release 2.2's figures are the baseline; release 2.0's targets stay as
       bounds at 80 MHz.
     - idle power check at 80 MHz
     - R59 (release 3.0) at 80 MHz: 63.281 mW at full load and 7.929 mW idle, within release 2.0's 79.2 and 9.66 mW; met
   * - DR-15
     - minor
     - Tying every crossing bound to the sample period would make them 20 ns
       in mode B, on Gray pointers launched at 10 ns. The switch measurement
       at 5.0 ns is not the requirements' figure.
     - Crossing bounds stay at one core period. The requirements' switch
       measurement stays at 80 MHz (6.25 ns); the 100 MHz run is an added
       check against the source's half period (5.0 ns).
     - crossing check at 10 ns; switch simulation at both rates, zero delay
       and SDF
     - crossing bounds stay at one core period; the crossing check passes at 10 ns at both levels (R51, R53, R55, R59); the switch check passes at both rates, zero delay and SDF, on release 2.2's netlists, in R53 and on R59's netlists (release 3.0)
   * - R2-1
     - serious
     - The correlator worked on raw sums, so pixel dwell time dominates: with
       199 samples in an end pixel and 6 in a centre one, a true offset of 5
       reports 0.
     - The correlator takes count-normalized pixels (integer mean) from the
       pipelined dividers on both read ports; the divider latency is added to
       each pass and the search still fits in 12,500 cycles.
     - bench workload with a sinusoidal mirror (unequal dwell) and a known
       offset
     - bench workload passes, lags 7, -6 and 12 found exactly
   * - R2-2
     - serious
     - Acquisition started at a backward line made every later pair
       backward/forward, and a stop after a forward line left a pair half
       done.
     - Acquisition begins only at a forward line start and ends only after a
       backward line end; after a reset of either domain the partitions
       discard pixels until the next forward line start.
     - bench runs: start at several mirror phases, stop mid-line, each reset
       alone in mid-traffic
     - bench control run passes
   * - R2-3
     - serious
     - A core-only reset stopped the ``div2`` divider, cutting a ``smp_clk``
       high phase short in mode B and stopping ``adc_clk_out``.
     - The divider is reset by ``rst_n`` alone, like the multiplexer's select
       registers.
     - bench: core reset alone in mode B with ``adc_clk_out`` checked
       throughout
     - the divider takes rst_n alone; the bench checks adc_clk_out's period and its level in reset, not yet through a ring core reset in mode B
   * - R2-4
     - serious
     - 1,024 edges bound only 1,023 pixels: forward and backward pixels of one
       index covered different intervals (a one-pixel false offset), and
       forward pixel 0 collected the turnaround.
     - A 1,025th edge in ``EDGE_LAST``; pixel i spans edges i to i+1 in both
       directions; samples outside the outer edges feed only the baseline.
     - bench run with a sharp scene edge, lag 0 expected; reference model
     - bench workload and control compare every pixel with the model, including lines that reach the half ends; pass
   * - R2-5
     - serious
     - A start request during the stop rotated the buffers under the last
       search, and a table write just after the stop request changed edges the
       last line still used.
     - A ``STOPPING`` state until the sample gates close and the core side has
       drained; table and ``CLK_SEL`` writes refused and a start held pending
       until then, shown in ``ACQ_STATUS``.
     - bench: start and table write during ``STOPPING``
     - bench control run passes
   * - A-1
     - serious
     - A pair found to lack a free buffer only at its completion had already
       overwritten the buffer still being searched.
     - Each line start checks its own buffer; a busy backward buffer drops the
       pair whole through a drop marker, and the forward line is read out only
       once its backward line has been accepted.
     - bench run with a mirror too fast for the search
     - bench control run with a 10 kHz mirror: 3 pairs dropped, every pair on the link complete; pass
   * - A-2
     - minor
     - A ring access to the sample domain with no sample clock selected waits
       for an acknowledge that never comes.
     - Such accesses are refused at once, and every handshake has a 32-cycle
       timeout.
     - bench ring run
     - bench ring run passes; the timeout itself is not exercised
   * - A-3
     - minor
     - A mode switch during a line changes the sample rate under the tracker
       and the line.
     - ``CLK_SEL`` writes are refused unless acquisition is ``IDLE``.
     - bench ring and switch runs
     - bench ring run passes
   * - A-4
     - serious
     - The first tracker loop (one quadrature product, truncated integrator,
       table at whole steps) never set its lock flag and distorted lines by
       tens of pixels.
     - Half-step table, removal of the doubled-frequency term, integrator with
       32 fractional bits, limited correction; gains from the loop study.
     - reference model loop study; bench idle run (lock flag)
     - lock in 4.1 periods (mode A) in the model; bench idle run passes
   * - A-5
     - minor
     - Synthesis merged the twelve identical gate-enable leaf registers into
       two, so one far register drove six gates.
     - The top's synthesis hook splits and keeps them.
     - synthesized netlist holds twelve leaf registers
     - pass
   * - A-6
     - minor
     - A register behind a closed root gate kept a random value in
       gate-level simulation, since no clock reached it during reset.
     - Root gates stand open while their domain is in reset.
     - sign-off gate-level simulation from random starts
     - signoff gate-level simulation of the partition passes from three random starts and all ones on the synthesized and routed netlists (R10)
   * - H-1
     - serious
     - The duty cycle of ``core_clk`` at the board is not in the lag budget; a
       45/55% oscillator moves the falling edge by 0.5 ns and the fast-corner
       setup margin by as much.
     - The constraints take 50%, and the specification states that the
       fast setup margin bounds the duty-cycle error the host link tolerates;
       the integration notes give it as a board requirement.
     - sign-off output setup at the fast corner, reported as the tolerance
     - R19: fast output setup +0.442 ns, so the host link tolerates a falling edge up to that much early; stated in the integration notes
   * - H-2
     - serious
     - OCV on the unshared part of the host branch and the skew between the
       toggle register and the output registers spread along the east edge are
       not in the lag table.
     - Both come out of the margins; the two delay cells centre the lag so
       each side keeps about 0.6 ns before them.
     - sign-off output setup and hold in mode_a and mode_b at slow and fast
     - R19, every mode: output setup +0.442 ns at fast and +1.307 ns at slow, output hold +0.426 ns at slow and +1.675 ns at fast; met
   * - H-3
     - serious
     - The binding host check is setup at the fast corner, not at the slow one.
     - Sign-off times every output at slow, typical and fast.
     - sign-off slack items output_setup at every corner
     - R19, every mode: output setup +0.442 ns at fast and +1.307 ns at slow, output hold +0.426 ns at slow and +1.675 ns at fast; met
   * - H-4
     - minor
     - Rise and fall asymmetry of the registers, delay cells and the clock
       inverter of the falling-edge register do not cancel exactly.
     - The falling-edge register is a rising flop behind an inverter, which
       the tree's falling-edge term includes; sign-off times the real cells.
     - sign-off output timing
     - R19, every mode: output setup +0.442 ns at fast and +1.307 ns at slow, output hold +0.426 ns at slow and +1.675 ns at fast; met
   * - H-5
     - minor
     - The lag sat off the window's centre (5.5 to 7.3 ns against 5.1 to
       8.45 ns).
     - Two delay cells in place of one, for about 0.67 ns setup margin at fast
       and 0.56 ns hold margin at slow by the table.
     - sign-off output timing at both corners
     - R19, every mode: output setup +0.442 ns at fast and +1.307 ns at slow, output hold +0.426 ns at slow and +1.675 ns at fast; met
   * - H-6
     - minor
     - The level of ``host_clk`` after reset and after the gate stops, and
       whether line start always falls on a rising edge.
     - The toggle register resets low on ``rst_n``; a line's first word is
       placed by the register's phase, whatever the level at which the gate
       stopped.
     - bench word-order checks on both edges, several acquisitions per run
     - chip bench word-order checks on both edges pass on the new structure (full sign-off R19, bench and gatesim)
   * - H-7
     - minor
     - ``host_clk`` and ``div2`` are both ``core_clk``/2 from separate
       dividers.
     - The specification states that their phase is free, since no path joins
       them.
     - constrained and crossings checks
     - R19 constrained and crossings pass
   * - F-1
     - serious
     - The core row's margin (3.04 um) against the partitions' halos and the
       site grid.
     - The halos lie inside the strip, channel and corridor; the die stays at
       the pad-limited 3,520 um, and the core is snapped to the site grid.
     - the floorplan stage's derivation and the floorplan check's die item
     - R19: die 3,520 x 3,520 um, row 2,846.96 um against 2,850 um of core, floorplan check die item passes
   * - F-2
     - serious
     - Rows in the 28 to 30 um west strip and channel reach the supply only
       through TopMetal1 straps that may miss them, and the grid generator
       reports them as unconnected.
     - The TopMetal1 strap pitch and offset are chosen so a pair lies in the
       strip and in the channel, and the corridor's rails reach the core ring.
     - the power grid stage (the generator stops on an unconnected channel);
       static IR drop
     - the first offset left both rows unconnected (PDN-0179, from an abstract whose pins lay outside the partition); with the chosen pitch and offset the grid stage passes and sign-off grid passes (R19)
   * - F-3
     - serious
     - A 5 um core ring may take a large share of the 1.5% drop budget on the
       north and south sides.
     - Measured by sign-off's IR drop with the pads as sources.
     - sign-off ir
     - R19 IR drop 0.918% (VDD) and 0.813% (VSS) against 1.5%; met, with less margin than R17 (0.377%)
   * - F-4
     - serious
     - The 20 um corridor holds one register per row, and the host pads spread
       along the east side put output registers up to about 1.4 mm from the
       band.
     - Registers stand beside their pads, fixed before placement; clustering
       the host pads at the band is kept as a later change.
     - floorplan check pad_neighbours; sign-off output timing; global route
       overflow
     - R19: floorplan check pad_neighbours passes (19 registers within 60 um); host output slack above; global route overflow 0
   * - F-5
     - minor
     - Each SRAM gap's rows hang on one TopMetal1 strap pair.
     - The partition floorplan stops unless each gap holds a whole pair;
       sign-off grid and IR checks of the partition.
     - partition sign-off grid and ir
     - R18 partition sign-off grid and IR pass
   * - F-6
     - minor
     - Decap is not in the 52%.
     - The specification states that utilization counts the design's cells at
       the floorplan, without decap, fill or repair cells.
     - outline check
     - outline check passes at 52.1% on R18
   * - F-7
     - minor
     - Pad buffers fixed before the grid can land under the TopMetal1 strap
       via stacks.
     - They are placed clear of the strap positions that the grid stage will
       use.
     - detailed routing pin access; routing DRC
     - R19 routing: 0 router markers, 0 deck markers
   * - F-8
     - minor
     - A 1 um partition halo is less than the top metals' spacing.
     - The partition's own TopMetal1 straps stand at least 4.8 um inside its
       edge, and the top's straps keep 2 um from partitions.
     - sign-off DRC of the chip
     - R19 DRC clean
   * - G-1
     - serious
     - The tree builder takes each bank gate as a sink of the partition's tree,
       so the gated registers arrive later by the gate and its subtree (about
       1 ns at slow), and the balanced partition with them. Mode B's 5.8 ns
       insertion budget would then reach about 6.8 ns against 6.0.
     - None in the design: the gates sit near the root of their branch, and
       the tree builder balances the other branches to them. The smaller tree
       buffers took part of the time back. The budget is measured, not assumed.
     - own insertion and skew check, mode B, slow corner
     - met on R36: ``smp_clk`` 5.869 ns in mode B (5.609 in R32), ``core_clk``
       4.764 ns; skew inside a partition 0.057 and 0.242 ns
   * - G-2
     - minor
     - ``test_mode`` holds every bank gate open through scan capture, so a
       stuck-at fault on a gate's enable (entry k never or always written, the
       accumulators never or always clocked) captures like a good part. As
       enable multiplexers these faults were observable.
     - From release 2.1 ``scan_en`` is the test enable of the bank gates and
       of the root gates, so capture clocks each bank by its own enable. The
       multiplexer's source gates keep a test enable of 0, being off every
       scan clock path.
     - own scan check on the final netlists: one capture cycle per gate with
       its enable high and one with it low; no fault simulation is run
     - met on R38, on R39 (release 2.1), R41 and R43 (release 2.1.1):
       every bank gate holds its registers with the enable low and loads them with it high, and so does
       every root gate at the top. On release 2.0's partition netlist (R36)
       all 10 bank gates load with the enable low, so the check fails there
   * - G-3
     - minor
     - The specification said that every gate stands open while its domain is
       in reset; the bank gates are closed then, since their enables reset
       low. The wrapper's first line still names it a root gate.
     - The specification now says that the bank gates close in reset and why
       that is harmless. From release 2.1 the wrapper's first line names a
       latch-based clock gate.
     - reading
     - closed
   * - J-1
     - minor
     - The line report joins in ``acq_control`` wait for all four partitions,
       but every input that decides a report is shared by the partitions, so
       in simulation the four reports of a start, end or drop arrive in one
       cycle and no sequence at the chip's ports makes a join hold a partial
       set. Chip mutant 16 (``seen[3]`` inverted in the drop join) changes
       only that partial state, so no chip bench can catch it.
     - None in the design: the join is kept for silicon, where the
       partitions' FIFO synchronizers can take a word a cycle apart. The
       specification (Top units and internal signals) gives the reason, and
       an assertion in ``acq_ctl_join`` requires the four reports to come
       together in every simulation of the RTL.
     - every chip bench run (the assertion); seen to fail on an RTL copy
       that delays partition 3's drop report by one cycle
     - release 2.1's draw and release 2.2's (R47, R49) proved mutant 16 equivalent
       (a draw on a loaded machine, E10, left it undecided), so no check
       misses and it has no row in the pending list; the weakness stays as
       stated here
   * - J-2
     - minor
     - Partition mutant 3 (buffer 0's ``backward_here`` stuck at 1) reads
       buffer 0 in idle cycles whose data no stage takes. Nothing changes at
       the partition's ports, but an enabled SRAM draws read energy that the
       idle power target counts, and the specification gave no rule for it.
     - The specification (Line buffers) now allows a macro's enable only
       for a write or a read that uses it, and never while the partition is
       idle. An assertion in ``acq_ch_lines`` holds every buffer's enable to
       that rule. The testbench cannot watch the macro pins, since sign-off
       keeps benches to the design's ports.
     - every partition and chip bench run (the assertion); seen to fail in
       every partition run on an RTL copy with the mutant
     - sign-off draws mutants without assertions, so mutant 3 stays a
       survivor with this reason
   * - J-3
     - minor
     - Partition mutant 24 (``!end_2`` stuck at 1 in the pixel count's
       reload) reloads the sum and count at a close that ends a line. Only a
       close after a line end and before the next start could show the value,
       and the event rules never give one: every line opens with a start,
       ``evt_end`` comes only with the line's last close, and every start
       reloads the sum and count.
     - None in the design. An assertion in ``acq_ch_front`` requires the sum
       and count to hold through a line-ending close.
     - every partition and chip bench run (the assertion); seen to fail in
       every partition run on an RTL copy with the mutant
     - mutant 24 stays a survivor with this reason
   * - J-4
     - minor
     - Chip mutant 105 (``gate_en`` stuck at 1 in the boundary generator's
       restart) sets ``restart`` only in cycles that end without a gated
       edge, and only the gated branch and ``bnd_run``, which needs
       ``gate_on``, read it, so no chip port can change.
     - None in the design. An assertion in ``acq_boundary`` requires a
       restart to fall in a cycle with ``gate_on`` set.
     - every chip bench run (the assertion); seen to fail in all six chip
       runs on an RTL copy with the mutant
     - mutant 105 stays a survivor with this reason
   * - J-5
     - minor
     - Chip mutant 19 (``force_max[2]`` stuck at 0 in the weight divider)
       changes a weight only when a remainder of the divider overflows, which
       needs ``NCO_FREQ`` above 2^32 / 65 for any weight bit and above
       2^32 / 5 for the four bits that the front ends use. The edge table's
       spacing rule keeps ``NCO_FREQ`` below about 2^20.
     - None in the design. An assertion in ``acq_bnd_divider`` requires the
       last remainder of every quotient used as a weight to lie below its
       divisor.
     - every chip bench run (the assertion); seen to fail in the workload run
       (half-end lines) on an RTL copy with the mutant
     - mutant 19 stays a survivor with this reason
   * - J-6
     - minor
     - Chip mutant 107 (``u_channel1.evt_start_q`` never reset) keeps a line
       start through ``rst_n``, and channel 1 later reports it alone. At the
       pins it merges with the first start of the next acquisition, which is
       always a forward start in buffer 0.
     - None in the design. The start join's assertion (J-1) requires the four
       reports together.
     - chip bench run ``interrupts``, which pulls ``rst_n`` while a line start
       sits in the partitions' port registers; the join's assertion fails
       there on an RTL copy with the mutant and the run passes without the
       assertion
     - sign-off draws mutants without assertions, so mutant 107 stays a
       survivor with this reason
   * - J-7
     - minor
     - Chip mutant 104 (``u_host.slot_start`` never reset). Sign-off's draw
       takes a lost reset as a register without its reset, whose next value
       is its functional one. Every reset of the core domain lasts at least
       two host clock edges (the synchronizer's release, with the host gate
       open in reset), and in each of them ``slot_start`` loads 0 while
       ``word_start`` is held in reset, so no chip port can show it. A copy
       in which the reset branch only leaves ``slot_start`` alone keeps a
       line start through ``rst_n``, and the ``interrupts`` run, which pulls
       ``rst_n`` two cycles before a line's first word, sees it.
     - None in the design. An assertion in ``acq_host`` requires a line
       start in the slots to sit beside four valid slots.
     - every chip bench run (the assertion); on the copy that keeps the
       start through the reset, the ``interrupts`` run fails at the
       assertion and at the pins; sign-off's draw, run on release 2.2's
       benches before the release, left 104 a survivor
     - mutant 104 stays a survivor with this reason
   * - K-1
     - serious
     - Line starts closer than about 16 sample cycles (an NCO turn of 4 to
       10.75 samples). The boundary generator took a buffer as free from
       ``buf_busy_sync`` alone, which shows a start's hold only after the
       partitions and the synchronizer, so one buffer went to two lines, the
       four-entry job queue overran, holds whose jobs were lost never
       cleared, and every later pair was dropped until ``RESET[0]``.
     - Each buffer handed out is claimed on the sample side until its hold
       shows, or for 256 gated cycles. A backward start is taken only with
       at most one job waiting, and otherwise ends its pair as if dropped.
     - chip bench run ``short_lines`` at 10 and 12.5 ns (``make
       check-top-runs``), RTL and final netlist, which also requires every
       pair started at short line times to be sent or counted as dropped;
       chip bench run ``control``, whose core reset over a whole pair leaves
       two claims to their time-out
     - ``short_lines`` fails on release 3.0's RTL (no line and one pair
       dropped a turn after the short lines) and passes on the mended RTL and
       on R62's final netlist; with the pair count (3cacb65) it passes on the
       RTL and R66's final netlist and fails on a copy whose claims end after
       2 cycles. ``control`` passes on the RTL and in R67's gate-level runs,
       and fails on a copy whose claims never end (``runs/claim-timeout.rst``)
   * - K-2
     - serious
     - ``RESET[1]`` or ``rst_n`` asserted while the prefetch reads the edge
       table or a ``TABLE_DATA`` write is on its way. Registers cleared by the
       sample reset's asynchronous assertion drive the macro's ``A_MEN``,
       ``A_WEN``, ``A_ADDR`` and ``A_DIN`` through logic, so these pins move
       at any time within the cycle, inside the macro's setup and hold
       windows, and an entry can be corrupted although the table must
       survive every reset.
     - The ring's table registers reset synchronously from a two-flop copy
       of the sample reset. The prefetch's stream, read return and queue and
       the boundary's ``gate_on`` and ``restart`` have no reset.
     - chip bench run ``table_reset`` with a monitor bound to the table
       macro (``make check-top-runs``), RTL and final netlist
     - fails on release 3.0's RTL (table inputs change 2.6 to 7.2 ns after
       an edge, in 64 time steps) and passes on the mended RTL and on R62's
       final netlist
   * - K-3
     - moderate
     - ``RESET[1]`` or ``rst_n`` asserted at any time. The edge table's reset
       copy in ``acq_ring_smp`` was two plain ``smp_clk`` flops whose first
       stage sampled ``smp_rst_n``, which asserts asynchronously. It was a
       synchronizer outside the wrappers, so the flow's rules for
       synchronizers (no scan chain ends on a first stage) did not see it.
     - The copy is an ``acq_sync`` instance with its own reset tied off,
       used only as the synchronous reset of the table registers.
     - the floorplan check's ``synchronizers`` rule and ``make
       check-synchronizers`` (CI on both levels' synthesis, ``make signoff``
       on both final databases), with two bad-input fixtures in CI
     - fails on release 3.1's chip synthesis (R62, the copy's first stage
       only) and passes on the mended RTL's synthesis and on the final
       databases of release 3.2 (R65, equal to R64)
   * - K-4
     - moderate
     - Cells that the chip's clock tree stage adds (hold and repair cells)
       get diodes only by the kit's antenna reading, in which a driver's
       diffusion raises a gate's limit from 200 to over 3,000 once any metal
       joins them. A hold cell 120 um from its driver (``u_ring/hold2564``,
       cumulative ratio 202) passed there and left 10 markers in the
       stricter antenna reading of R62's GDS.
     - The chip's route ECO holds every gate on a net without a diode to
       the plain limit, with a tenth to spare, and puts a diode beside each
       gate over it before the ECO's timing is measured.
     - ``make check-antenna-strict`` on the new layout (``make signoff``)
     - 0 markers on R64's unfilled GDS, where R62's had 10; the ECO placed
       diodes on 228, 13 and 2 nets in three rounds
