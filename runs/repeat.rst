Repeatable builds
=================

Up to release 1.0, two builds of the chip from the same commit at the same
thread count did not give the same chip (R20, R21 and R23 in
``closure.rst``). This record gives the comparison, the cause, the fix and
the comparison after it.

The comparison
--------------

``make compare-builds OTHER_BUILD=FOLDER`` (``scripts/compare_builds.py``)
compares ``build/`` with another build folder, level by level, output by
output in the order the flow writes them: for each level synthesis's netlist
and database, every stage database (the top's clock tree sessions one by one),
the final netlist, the three SPEF files and the GDS (and the top's unfilled
GDS), and the partition's timing views. A database whose bytes differ is
written out as DEF in both folders and the first differing line is named with
its section and instance or net. Text files are compared without the lines
that hold the build folder's path or a date: Yosys's ``(* src = ... *)``
attributes, SPEF's ``*DATE``, ``*VERSION`` and ``*PROGRAM``, Liberty's
``date`` and ``revision``, and comment lines with a date. GDS files are
compared by KLayout's layout diff, which does not read the library's time
stamps. A missing output fails the comparison, as does any difference; it
prints ``COMPARE BUILDS PASS`` only when every output of both levels is equal.

Before: R24
-----------

Two clean builds of commit db3886c (release 1.0's flow), ``make handoff`` at
``THREADS=8`` side by side, in ``/var/cache/acq_repA`` and
``/var/cache/acq_repB``. Build B was stopped in the chip's route once the
first difference was known. The comparison (``repeat-R24.txt``):

.. code-block:: text

   acq_channel: all 20 stage outputs equal
   acq_chip:
     equal   synth.v
     equal   synth.odb
     equal   floorplan.odb
     equal   pdn.odb
     DIFFER  global_place.odb: first difference in COMPONENTS, instance scan_lockup_4_1, DEF line 2023 / 2023:
         A:     - scan_lockup_4_1 sg13g2_dllrq_1 + PLACED ( 1504320 1357020 ) N ;
         B:     - scan_lockup_4_1 sg13g2_dllrq_1 + PLACED ( 1715520 1791720 ) FS ;
     DIFFER  place.odb: first difference in COMPONENTS, DEF line 1641 / 1641:
         A: COMPONENTS 20852 ;
         B: COMPONENTS 20847 ;
   acq_chip: first differing stage output global_place.odb; 4 of 22 equal
   COMPARE BUILDS FAIL

The partition repeats exactly, GDS included (its ``synth.v`` differs only in
the source attributes' path). The chip's first difference is the place of a
lockup latch, which the scan stitching puts at the flop that ends a clock
branch: the chain's order differs.

Cause
-----

``stitch_scan_chain`` (``flow/common/scan.tcl``)
grouped a chain's flops in a Tcl array keyed by their clock branch's net
*handle* and visited the branches in ``array names`` order. An OpenROAD Tcl
handle holds the object's address (``_00c2c8c424560000_p_odb__dbMaster`` and
``_00320421d1550000_p_odb__dbMaster`` for the same master in two runs of one
script), and with address-space randomisation on (``randomize_va_space`` 2)
the addresses differ from run to run; the array's order follows the hash of
the key string, so the branches came in another order in each run. The
partition's chain has two branches, one of which must end it, so its order
could not change; the chip's chains 4 and 5 have 5 and 8.

The flow's other places that iterate or sort were read for the same fault:
every other Tcl array and dict is keyed by names or instance paths, and
``lsort -unique`` on handles only counts; ``scripts/fill_chip.py`` keeps
integer cell indices in Python sets for membership only (no string hash
order); no stage takes a seed, a name or a file from the time, the process id
or a directory listing; every OpenROAD session and the fill take the pinned
``THREADS``. The route stage reads ``flow/acq_chip/layer_rc.tcl``, which is
one of its declared inputs.

Fix
---

Commit 7b8a85c keys the branches by net name and visits them sorted; with it
the chip's ``global_place.odb`` and every later output repeat (below), so the
global placer itself repeats at a fixed thread count. The
dead-cell removal that came with release 1.1 removes cells in the order of
their pin names, never of their handles.

After: R26 and R27
------------------

R26 (the release run of commit 59f2c67, ``release-1.1.rst``) and R27 (a
second clean clone of the same commit, ``make handoff`` at ``THREADS=8`` side
by side with R26's build, each in its own folder under ``/var/cache``),
compared with ``make compare-builds`` (``repeat-R26-R27.txt``, 39 s):

.. code-block:: text

   acq_channel: all 20 stage outputs equal
   acq_chip: all 22 stage outputs equal
   COMPARE BUILDS PASS

Every database, from synthesis through the seven clock tree sessions, route,
ECO and final, is equal byte for byte, and so are both levels' final
netlists and the partition's GDS. The SPEF files differ only in their
``*DATE`` line, Yosys's netlists only in their ``(* src = ... *)``
attributes (the checkout's path), and the chip's two GDS files in their bytes
(the writer's time stamps) while KLayout's layout diff finds them equal. The
build of R25 (``capture-hold.rst``), made in a third folder from the same
flow, had the same ``cts.odb`` and ``route.odb`` as R26.

What differed: the top's Liberty views
--------------------------------------

The hand-off views (``repeat-R26-R27-handoff.txt``): the top's Liberty views
``acq_chip_slow.lib``, ``acq_chip_typ.lib`` and ``acq_chip_fast.lib``. The
timing-model writer, run on 8 threads, wrote the arcs of the forwarded clock
outputs ``adc_clk_out`` and ``host_clk``, each timed against itself, in
another order and with other values (for example a ``cell_fall`` of 1.740 ns
against 0.217 ns) in 2 of 9 runs of the same session on R27's final
database; on one thread, 14 of 14 runs there wrote the same file. Commit
71c7211 writes the views on one thread, but that does not cure it: R28, a
third clean build (of 8b028ce, with that change; ``repeat-R28-R26.txt``),
is equal to R26 in every stage output of both levels, and its top's slow view,
written on one thread, holds -3.9e33 for the ``cell_fall`` of
``adc_clk_out``'s falling-edge arc to itself, where R27's one-thread runs held
-9.710 ns. Every other arc in them, both levels' LEF views, every SDC, the
partition's Liberty views and the pinout are equal.

Cause
~~~~~

``adc_clk_out`` and ``host_clk`` are generated clocks defined on output ports
(``constraints/acq_chip/adc.sdc`` and ``host.sdc``). The writer
(``write_timing_model``, OpenSTA's timing-model maker, in the step that makes
clock-to-output arcs) collects, for each output port, the latest arrival of
each clock edge that reaches it, and makes an arc from each port that
carries that clock. For a clock defined on the output port itself, that port
is the output, so the arc is related to its own pin. It then writes the
tables of both output transitions for each edge, without asking whether the
edge produced that transition: a rising edge of the forwarded clock reaches
its port rising only, so the falling table of the rising-edge arc (and the
rising table of the falling-edge arc) is read from a record whose value was
never set. Such a record starts with only its "exists" flags cleared, so the
value is whatever the memory held: -INF, -3.9e33, -9.710 ns or a leftover
that looks plausible (1.740 ns). That is why the values differ between runs on
one thread as well, and why they followed neither the thread count nor the
inputs. The arcs are also ordered by the clock edges' addresses.

Probes on R26's final database (``scripts/handoff.tcl``'s ``lib`` step of
59f2c67, slow corner, 7 to 10 s a run): seven runs on one thread gave one
file; three on 8 threads gave two others. All differences lie in the two
self-timed arcs of ``adc_clk_out`` (lines 64 to 107) and of ``host_clk``
(178 to 221), and one one-thread run held ``-INF`` in the falling-edge arc's
``cell_rise``. The same probe found a second effect of these clocks: with
``host_clk`` defined, the core clock's negative-unate minimum clock tree path
reads -0.040 ns in the view (``report_clock_latency`` gives -0.29 ns for the
fall-to-rise latency of ``u_host/direct$_DFF_NN0_/CLK``, whose maximum is
5.21 ns), half a period below the 4.960 ns (4.71 ns) read without it.

Fix
~~~

Commit 554053f: the ``lib`` step deletes every generated clock whose source is
an output port of the chip before it writes the view ("Timing view without
the forwarded clock adc_clk_out", message FLW-0131). Those clocks constrain
only the digitizer's and the host's side of their buses, whose port delays
the writer leaves out in any case. ``host_clk`` then gets the arc of its
toggle register from ``core_clk``'s falling edge (9.927 ns rising, 9.890 ns
falling at slow with 2 pF), the same figures as the defined halves of the old
self-timed arcs; ``adc_clk_out``, which the divider's internal clock reaches,
gets no arc (the writer makes arcs only from clocks defined on ports). Every
other arc is unchanged but the core clock's negative-unate minimum tree path
above. With the clocks deleted, runs on 8 threads gave one file at each corner
(three at slow and fast, two at typical), and the views are again written at the pinned thread count.

The same commit hands off the partition's views from
``build/acq_channel/views`` (the views the top was built and signed off with,
written one corner a session from constraints whose clock ports have no
driving cell), where ``make handoff`` used to write a second set from mode
A's constraints, whose clock ports keep their driving cell (up to 23 ps on
each arc; the abstract LEF was the same).

``scripts/check_liberty_view.py`` (run by ``make handoff`` on every view it
writes, and by ``make check-liberty-views``) fails a view with an arc
related to its own pin, a table value that is not finite or beyond 1,000 ns,
a timing group other than a clock tree path without ``related_pin``, or a
line it does not read. On its bad input:

.. code-block:: text

   $ python3 scripts/check_liberty_view.py tests/fixtures/handoff/self_timed_arc.lib
   FAIL tests/fixtures/handoff/self_timed_arc.lib: 2 problems (1 pins, 2 timing groups)
     line 45: pin adc_clk_out: timing arc related to itself
     line 65: pin adc_clk_out: timing arc related to itself
   LIBERTY VIEW CHECK FAIL: 1 of 1 views

and on a one-thread probe view of 59f2c67's step, the same four self-timed
arcs and "pin adc_clk_out: value -inf outside +/-1000". CI runs the first of
these and passes when the check fails. On R26's final databases with the new
``make handoff``, run twice into two folders: ``LIBERTY VIEW CHECK PASS`` for
the three views of each level, and ``compare_builds.py --levels handoff``
found all 14 view files equal (the pinout was not written in that probe).

R29, a clean build of 554053f (``make signoff SIGNOFF_RECORD=0``,
``release-1.1.rst``), against R26's build with its views rewritten by the
same script (``repeat-R29-R26.txt``): every stage output of both levels and
all 15 hand-off files equal, "COMPARE BUILDS PASS". Nothing that a build
writes differs any more between two builds of one commit at a fixed thread
count, once the dates and paths listed above are set aside.
