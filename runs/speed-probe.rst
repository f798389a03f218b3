Timing probe at a 10 ns sample clock
====================================

The next grade of mode A runs ``adc_dclk`` at 100 MHz (10.0 ns) behind the
same 4 kHz mirror. We timed both levels' routed databases in mode A with the
sample clock at 10.0 ns and everything else as signed off: setup uncertainty
3% of the period (0.30 ns), hold uncertainty 50 ps, 5% OCV on cells and nets,
extracted parasitics at the slow and fast corners, and the signed-off port
budgets, which follow the period where the constraints derive them from it.
No design change follows from this probe in this release.

``make speed-probe`` (``scripts/speed_probe.tcl``) writes a copy of each
level's mode A constraints with the sample clock's period and setup
uncertainty replaced, times every endpoint once and lists the worst path by
capture clock and unit, every failing endpoint, the capture registers and
the tracker loop's six stages. It runs the same session at 12.5 ns for
comparison. At 12.5 ns it gives +0.277 ns setup and +0.268 ns hold at the
chip's slow corner where sign-off gives +0.283 and +0.285 on the same
database, so its figures and sign-off's differ by up to 17 ps.

The figures below are from ``make speed-probe`` on R48, the second clean
build of release 2.2's commit 697f6bc. Its partition equals release 2.1.1's
in all 20 stage outputs and its chip equals E7's in all 22, and R47, the
release run, equals R48 (``runs/repeat-R47-R48.txt``). The same sessions on E7's build (E9) wrote the
same reports byte for byte. The switch check below ran on E7's final
netlists and SDF, which equal R48's.

Worst setup and hold
--------------------

.. list-table:: Mode A, 10.0 ns sample clock
   :header-rows: 1

   * - level
     - corner
     - worst setup (ns)
     - failing setup endpoints
     - worst hold (ns)
     - failing hold endpoints
   * - chip
     - slow
     - -2.148 (``u_tracker``)
     - 52 of 8,126, all in ``u_tracker``
     - +0.268 (``u_capture``)
     - 0
   * - chip
     - fast
     - +0.404 (``host_valid``)
     - 0
     - +0.104 (``u_boundary``)
     - 0
   * - partition
     - slow
     - -0.081 (``u_fifo``)
     - 16 of 5,606, all recovery from ``smp_rst_n``
     - +0.262
     - 0
   * - partition
     - fast
     - +2.263
     - 0
     - +0.074 (an SRAM data input, ``core_clk``)
     - 0

At 12.5 ns the same sessions find no failing endpoint at either level or
corner. The chip's ``core_clk``, ``ring_clk`` and host link groups do not
change with the sample clock. By unit at the slow corner, with the sample
clock at 10.0 ns:

.. code-block:: text

   max    smp_clk u_boundary       3188 endpoints     0 failing  worst    0.433
   max    smp_clk u_capture         180 endpoints     0 failing  worst    2.037
   max    smp_clk u_ring            606 endpoints     0 failing  worst    4.583
   max    smp_clk u_tracker        1260 endpoints    52 failing  worst   -2.148
   max    smp_clk u_channel0         44 endpoints     0 failing  worst    3.698
   min    smp_clk u_capture         180 endpoints     0 failing  worst    0.268
   min    smp_clk u_boundary       3183 endpoints     0 failing  worst    0.374

The chip's 52 failing endpoints fall into three groups:

* 32, every bit of ``nco_freq``, from the preset load ``cfg_freq_load``
  (worst -2.148 ns). The load selects among the preset and the three
  limited sums of the frequency stage in one sample cycle.
* 17 bits of ``integ`` (J), from the ring's ``cfg_ki_shift`` register
  through the integrator's variable shift (worst -1.067 ns).
* 3 bits of ``amplitude`` (I_f), the in-phase filter's own feedback
  (worst -0.215 ns).

The partition's 16 are recovery checks on FIFO storage entries from the
``smp_rst_n`` port, whose input budget is 60% of the period (6.0 ns at
10 ns). Its register-to-register paths in ``smp_clk`` keep +2.978 ns at the
slow corner.

Capture registers
-----------------

Mode A data is valid from 5.5 ns after one ``adc_dclk`` edge at the pin to
1.0 ns after the next. At 10.0 ns that leaves 4.5 ns between the latest
launch and the next edge, against 7.0 ns at 12.5 ns.

.. list-table:: ``adc_data`` to ``u_capture``
   :header-rows: 1

   * - corner
     - setup at 12.5 ns
     - setup at 10.0 ns
     - hold (either period)
   * - slow
     - +4.491
     - +2.066
     - +0.268
   * - fast
     - +5.581
     - +3.156
     - +0.577

Hold does not depend on the period and keeps the signed-off margin. The
capture registers themselves are not a limit at 10 ns.

Tracker loop
------------

The loop takes 6 sample cycles from the capture register output to the NCO
increment, against a limit of 9. Each stage is a register stage on
``smp_clk``. The table gives each stage's worst setup path overall and its
worst path from the loop's own registers (the capture registers' position
word and the six stages), which leaves out the ring's configuration
registers, at the slow corner.

.. list-table:: Tracker loop stages, setup slack at the slow corner (ns)
   :header-rows: 1

   * - stage
     - registers
     - 12.5 ns, all paths
     - 10.0 ns, all paths
     - 10.0 ns, loop paths
     - worst path at 10.0 ns
   * - 1, table look-up
     - 42
     - +6.116
     - +3.691
     - +3.885
     - ``nco_phase`` to ``cosine``
   * - 2, mix
     - 65
     - +2.643
     - +0.218
     - +0.218
     - ``position`` to ``mix_i``
   * - 3, ripple removal
     - 53
     - +2.210
     - -0.215
     - -0.215
     - ``amplitude`` to ``amplitude``
   * - 4, low-pass filter
     - 32
     - +2.948
     - +0.523
     - +0.523
     - ``filtered`` to ``filtered``
   * - 5, PI filter
     - 102
     - +1.358
     - -1.067
     - +0.074
     - ``cfg_ki_shift`` to ``integ``
   * - 6, frequency and NCO
     - 96
     - +0.277
     - -2.148
     - -0.587
     - ``cfg_freq_load`` to ``nco_freq``

Stages 3 and 6 fail on the loop's own paths at 10 ns, stage 5 only from its
configuration register. The loop has three spare cycles against its limit of
9, so a register split in the frequency stage and in the in-phase filter,
with the model and the loop study rerun, is the likely change for the speed
grade. Hold holds at every stage (at least +0.578 ns at the slow corner and
+0.179 ns at the fast one).

Clock multiplexer switch
------------------------

The switch check (``make check-mux-switch``, ``--adc-period 10``) ran on the
chip's final netlists with ``adc_dclk`` at 10.0 ns, once at zero delay and
once with each corner's SDF.

.. list-table:: Shortest ``smp_clk`` phase at the root against 5.0 ns
   :header-rows: 1

   * - run
     - shortest phase at the mux input (``adc_dclk``)
     - shortest ``smp_clk`` phase at the root
     - result
   * - zero delay
     - 5.000
     - 5.000 (limit 5.000)
     - PASS
   * - SDF, slow
     - 4.190 (low)
     - 4.160 (low)
     - PASS
   * - SDF, fast
     - 4.449 (low)
     - 4.439 (low)
     - PASS

With SDF the check requires no phase at the mux output shorter than at its
input. The low phase is short already at the pad: ``sg13g2_IOPadIn`` passes
a falling edge later than a rising one (integration notes, section Clocks, Duty-cycle distortion of the input pads),
which takes 0.81 ns from the low phase at the slow corner, the same as at
12.5 ns (5.410 ns there against 6.25). The mux itself adds nothing. At
12.5 ns the same runs give 5.410 and 5.689 ns.

Not run
-------

* Mode B and shift are not timed at 10 ns, since the speed grade changes
  only mode A's sample clock.
* The partition's views were not rewritten for a 10 ns ``smp_clk``: the chip
  is timed with the signed-off views, whose arcs do not depend on the period.
* No flat timing across the hierarchy was run at 10 ns.
