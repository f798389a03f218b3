Tracker loop study
==================

The reference model ran the tracker bit for bit on a 4 kHz mirror of 1,900
counts with 1.5 counts of noise, from four starting phases and frequency
errors of 0 and +/-0.5%, in both modes.

The first loop (a single quadrature product, low-pass filter, PI filter with a
truncated integrator step, table at whole steps) failed with every gain:

.. code-block:: text

   config                     mode  lock flag  mean error  ripple p-p
   reset gains 8/4/14         A     never      -56 px      cycle slips, image lock in 2-3 of 4 runs
   best of 900 runs 12/3/16   A     never      -36 px      63 px

Three causes were found: the product's term at twice the mirror frequency
(about A * 255 counts) that no usable filter removes, the table's half-step
offset (the NCO locked 1/512 turn ahead), and the integrator truncation, which
biases the phase.

Fix: half-step table, removal of the doubled-frequency term with the filtered
in-phase product, an integrator with 32 fractional bits and a limit of a
quarter of the preset on the correction. With the chosen gains (lpf 14, kp 1,
ki 20, ``AMP_SHIFT`` 21, ``LOCK_THRESH`` 0xFFFF):

.. code-block:: text

   mode  lock (periods)  settle (periods)  mean px  p-p px
   A     4.13            163 / 457         0.203    0.069
   B     5.73            182 / 553         0.126    0.036

Until the ripple removal converges (about 450 periods) the image carries up
to 66 pixels of ripple in mode A; that is listed in the specification. The
tracker RTL matched the model over 300,000 cycles in each mode.

Sample clock at 100 MHz
-----------------------

The 10 ns speed grade runs mode A at 100 MHz behind the same 4 kHz mirror.
The loop is the same per sample, so its crossover in hertz and its filter
corners rise by 1.25 while the mirror stays where it was. The doubled-frequency
term then falls lower in the low-pass filter's band, and the in-phase filter's
lag, which sets the phase offset, grows by the same factor. We reran the study
at 100 MHz with the preset 0x00029F17 beside 80 MHz and mode B:

.. code-block:: text

   python3 model/loop_study.py --jobs 2
   python3 model/loop_study.py --jobs 1 --configs kp2 --gains kp2 --modes A80,A100 --skip study

The first command reproduces the 80 MHz and 50 MHz figures above exactly.
Reset gains (``LOOP_CFG`` 0x281E), worst of four phases and three frequency
errors, and over 48 phases for the lock:

.. list-table::
   :header-rows: 1

   * - figure
     - 80 MHz
     - 100 MHz
   * - crossover, phase margin
     - 1,796 Hz, 22.6 degrees
     - 2,245 Hz, 22.6 degrees
   * - lock flag, four phases (periods)
     - 4.13
     - 4.23
   * - lock flag, 48 phases, worst (periods, ms)
     - 5.03, 1.26
     - 4.29, 1.07
   * - runs whose flag set early and fell again, of 144
     - 2
     - 10
   * - mean error settled (periods)
     - 163
     - 222
   * - ripple under 1 pixel (periods)
     - 457
     - 413
   * - mean error, ripple p-p (pixel)
     - 0.203, 0.069
     - 0.255, 0.107
   * - e ripple and image ripple p-p before the ripple removal converges
       (theory)
     - 49,638 counts, 66 pixels
     - 63,923 counts, 106 pixels

Amplitudes of 300 to 2,040 counts lock in every run at 100 MHz, as at 80 MHz.
The early sets come from starts near π, where the detector output is small
while the loop escapes. At 100 MHz the hold-off ends after 2.6 periods instead
of 3.3, so more of those starts see the flag set at 69,632 samples and fall
before the true lock. The bench case (exact preset, 1,900 counts) gives:

.. code-block:: text

   mode  phase  noise  first set       lock       ms
    A80      0    0.0      69632      69632    0.870
    A80    180    0.0      82560      82560    1.032
   A100      0    0.0      69632      69632    0.696
   A100     90    0.0      74736      74736    0.747
   A100    180    0.0      69632     105931    1.059

A 100 MHz part leaves reset with the 80 MHz preset, which is 5 kHz at its
rate. The mirror then lies 20% below the preset, inside the correction limit of
a quarter of the preset, and the loop still locks to it, in 7.51 periods
(1.88 ms). With 0x00029F17 loaded 10 us after reset, the flag sets 3.54
periods (0.885 ms) after the load.

We tried the other settings at 100 MHz. ``kp_shift`` 2 with ``ki_shift`` 21
(``LOOP_CFG`` 0x2A2E) halves the early ripple (51 pixels p-p in theory),
settles in 140 periods with the ripple under 1 pixel after 341, and leaves
0.048 pixel p-p, but its worst lock over 48 phases is 7.22 periods (1.81 ms)
with 13 early sets. ``lpf_shift`` 15 locks in 4.62 periods with early sets in
every group and 15.6 degrees of phase margin. ``AMP_SHIFT`` 22 halves the
offset to 0.119 pixel and doubles the time to a clean image (787 periods).
``lpf_shift`` 13 takes 56 periods to lock. We keep the reset ``LOOP_CFG`` at
100 MHz, and 0x2A2E is the setting for software that prefers a cleaner first
0.1 s to a fast lock.

Not checked: the RTL against the model at 100 MHz. The loop has no notion of
the rate, and the model's cycle tests in ``model/test_model.py`` pass
unchanged (72 checks).
