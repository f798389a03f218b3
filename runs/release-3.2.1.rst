Release 3.2.1: documents and chip bench on release 3.2's layout
================================================================

Release 3.2.1 keeps release 3.2's RTL, constraints, flow and layouts at both
levels. It corrects the interface note and the specification, makes the chip
bench's ``control`` run reach the end of a buffer claim by its time-out, and
runs CI's checks in three groups side by side. Tag ``v3.2.1`` is f2de183.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what
     - result
   * - R66
     - 541c17d
     - ``make signoff`` of a clean clone, 8 threads, empty HOME
     - both levels SIGNOFF PASS with ``--record`` (partition 28 passed,
       chip 29) and ``--release`` (partition 29, chip 30); every own check of its ``make signoff`` passed as well, the mux switch's SDF runs within the 2,700 s time-out, so ``make signoff`` passed as a whole, in 5 h 31 min beside other runs (rc 0).
   * - R67
     - f2de183
     - ``signoff run --release`` of both levels on R66's layout (a linked
       copy of its build), then ``make check-top-runs`` on R66's final netlist
       and ``make check-bench-80``
     - partition SIGNOFF PASS (29 passed), chip SIGNOFF PASS (30 passed);
       top runs 6 of 6; 55 of 55 bench runs at 12.5 ns, ``control`` on the
       RTL and on the final netlists from four starts among them
   * - R68
     - 3cacb65
     - ``make check-top-runs`` on R66's final netlist, with the new count of
       pairs at short line times
     - 6 of 6 runs pass

The layout inputs of 541c17d and f2de183 are those of 5a5a330 (release 3.2):
between them only documents, run records, the mux switch check's time-out,
the chip bench and CI changed. R66 gave the same files as R65 (a clean clone
of 5a5a330) in all 57 stage outputs and hand-off files, the chip's place
stage among them, which had differed in one buffer's orientation between
R63 and R65 (``repeat-R65-R66.txt``). R66's ``--record`` run rewrote
``runs/signoff.csv`` with the same bytes as R64's committed record. Sign-off figures are therefore release
3.2's: chip mode A setup +0.084 ns and hold +0.096 ns, 417,129 um2 of cells.

Changes
-------

* Interface note, Acquisition. When the sample gates open, the baseline takes
  the 8 samples held in the delay line since the last stop (k + 21 to k + 28),
  then new samples from sample m + 4. The note said 6. The path has 8 gated
  register stages: the capture register, five sample delay stages,
  ``smp_data`` and the partition's ``sample_q``.
* Specification and design review K-1. A buffer claim that no hold ends lasts
  256 gated sample cycles (the count is loaded with 255 and the claim clears
  one cycle after it reaches 0), where they said 255.
* Chip bench, ``control``. The core domain's reset is held from the forward
  line of pair 2 to the middle of pair 3's backward line, so the buffers of
  pair 3 are freed only by the claims' time-out, and the run then requires
  ``PAIRS_DROPPED`` = 0 (``claim-timeout.rst``). Sign-off's gate-level runs
  of ``control`` pass on the chip's synthesis and final netlist in R67.
* CI. The chip's function check (12 jobs) runs beside the partition's checks
  and the flow steps (3 jobs each), and each step prints its time. The
  synchronizer fixture steps no longer reopen CI's log with ``tee
  /dev/stderr``, which had truncated it.

After the tag, 3cacb65 adds a count of pairs to ``short_lines``: every pair
started at short line times must be sent or counted in ``PAIRS_DROPPED``. A
copy of ``acq_boundary`` whose claims end after 2 cycles fails it, where it
passed every run before (``claim-timeout.rst``). R68 ran it on the RTL and on
R66's final netlist.

Own checks
----------

R66's ``make signoff`` ran every own check on its final files, and all
passed, so the run passed as a whole (``build/signoff_summary.txt``: 0
failed). The figures equal release 3.2's on R65's build, whose files R66
repeats.

.. list-table::
   :header-rows: 1

   * - check
     - R66
   * - ``mux_switch``
     - 8 of 8 runs pass, the four SDF runs within the 2,700 s time-out; at
       10 ns the shortest ``adc_dclk`` phase is 4.190 ns at the mux's input
       and output (slow)
   * - ``idle_power``
     - 14.89% of full load at 10 ns (10.280 against 69.054 mW), 13.58% at
       12.5 ns (8.640 against 63.607 mW)
   * - ``clock_tree``
     - ``core_clk`` insertion 4.958 ns and skew 0.649 ns, ``smp_clk`` 4.555 ns
       and 0.544 ns (mode A, slow); capture skew 0.084 ns
   * - ``flat_timing``
     - every mode and corner met, hold +0.080 ns (fast)
   * - ``scan_shift``, ``reset_x``, ``equivalence``, ``synchronizers``
     - pass
   * - ``antenna_strict``
     - pass, 0 markers
   * - ``bench_80``, ``top_runs``
     - pass (the bench of 541c17d)
   * - ``outline``, ``density``
     - pass

CI
--

CI of f2de183 (``.ci/run`` from a clean clone, empty HOME, with
``CI_JOBS=6`` and ``CI_SIDE_JOBS=2`` beside R66's 8 threads) passed 13 of 13
steps in 1,784 s. The chip's function check took 1,781 s of it, and the other
two groups ended within 13 minutes. The same steps one after another (CI of
105f90d, ``CI_JOBS=6``) took 2,851 s beside R66, and the first build of the
three groups (922a1d7) took 2,118 s beside R66 and a bench build. With the
default of 12 and 3 jobs on an otherwise idle machine, CI of b9b9ff6 passed
13 of 13 steps in 844 s, the chip's function check 842 s of it and the other
two groups 354 and 279 s, within the aim of 20 minutes.

Open
----

* Release 3.2's margins stand: idle power at 10 ns is 14.89% of full load
  against 15%, and ``smp_clk`` insertion in mode B is 5.920 ns against 6.0.
* The route ECO's stricter antenna reading places far more diodes than the
  deck asks for (226 nets against 1 on R62's database).
* The synchronizer rule starts no domain at a port, and passes a register
  that takes another root's data together with one of its own root's
  without proving that the own register qualifies it.
* A pair that the core side ends by its queue room rule is not counted in
  ``PAIRS_DROPPED``, and the partition's line writer still writes its lines.
  Only a claim that ends too early reaches this, which the RTL does not do.
* The RTL's comment in ``acq_boundary`` says that a claim ends after 255
  cycles; it lasts 256. The RTL is unchanged in this release.
* The m + 6 arming rule is met with 3 samples to spare in ``short_lines`` and
  never tested at its boundary.
* Random starts of the RTL bench leave the partitions' sample front end
  unreset, and the ``acq_ctl_join`` assertion is not held off until a first
  reset.
* The chip bench's six design runs take 89 s together, where sign-off
  advises 40 s, which makes its gate-level and mutant runs long.
* Why R63's chip place stage differed from R65's in one buffer is not known.
* No limit misstates the requirements.
