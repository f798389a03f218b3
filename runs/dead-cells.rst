Dead cells
==========

A rebuild of release 1.0's flow (commit db3886c) left ``u_capture/wire2077``,
a ``sg13g2_buf_16`` that the tree builder's net repair had put on
``clknet_3_5_1_smp_pmt_gclk``, with no load from ``cts_tree.odb`` on: the
capture strips of the top's clock tree stage moved all its registers to the
strip feed, and the clean-up after them removed only cells named
``clkbuf_*``. The own checks ``clock_tree``, ``flat_timing`` and
``idle_power`` then failed on its output, which had no parasitics.

The mending (commit 3f32527)
----------------------------

* ``remove_dead_buffers`` (``flow/common/checks.tcl``) removes every buffer,
  inverter or delay cell whose output drives nothing, then looks again, until
  none is left, in the order of the pin names. A macro's unread output (the
  line buffer status of channels 1 to 3, which the top does not read) is not
  counted.
* The top's clock tree stage runs it after the tree (with the delay buffer
  removal and the clone merging), the partition trunks, the capture strips
  (and inside each strip), the design repair, the clock balance, the shift
  balance and each repair session, and stops there on any cell output left
  without a load. The partition's stage runs it after its tree and its repair.
* ``finish_stage`` stops every stage, once the scan chains are stitched (from
  global placement on), on a cell output without a load, on any net.
* The floorplan check (``make acq_chip-check``, ``make acq_channel-check``,
  and ``make ci-flow`` in CI) has the item ``dead_outputs``.

Seen to fail
------------

``tests/fixtures/floorplan/dead_buffer.tcl`` puts a ``sg13g2_buf_16`` on the
sample clock's root net with nothing on its output. On R26's
``place.odb``:

.. code-block:: text

   $ FLOW_LEVEL=acq_chip CHECK_DB=build/acq_chip/place.odb openroad -no_init -exit scripts/check_floorplan.tcl
   PASS dead_outputs           every cell output on a net has a load
   FLOORPLAN CHECK PASS: build/acq_chip/place.odb

   $ ... CHECK_FIXTURE=tests/fixtures/floorplan/dead_buffer.tcl ...
   Bad input: tests/fixtures/floorplan/dead_buffer.tcl
   FAIL dead_outputs           1 cell outputs drive nothing: dead_clock_buffer/X
   FLOORPLAN CHECK FAIL: 1 of the checks above failed for build/acq_chip/place.odb

The stage's own check on R24 A's ``cts.odb`` with the same fixture: the
removal takes the buffer out ("probe: dead cell dead_clock_buffer
(sg13g2_buf_16) removed", 1 removed), and with the buffer put in again
``check_dead_outputs`` stops the session with "[ERROR FLW-0111] 1 cell
outputs on the nets of stage cts drive nothing, for example dead_clock_buffer/X
(dead_clock_buffer_net)".

On the builds
-------------

R25 and R26 (the flow of 59f2c67): the capture strips removed 33 ``clkbuf_*``
cells of the tree above the moved registers (the old clean-up had removed
these too, without a log line) and ``u_capture/wire2079``, a buffer of the net
repair that the old clean-up would have left; every other step removed
nothing. In R26 every stage passed its check, ``dead_outputs`` passes on
``place.odb``, and the cells without a load counted on ``cts.odb``,
``route.odb``, ``eco.odb`` and ``final.odb`` are 0; the own checks
``clock_tree``, ``flat_timing`` and ``idle_power`` pass ("0 unannotated top
drivers").
