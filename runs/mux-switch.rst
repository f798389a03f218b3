Multiplexer switch on the release netlists
==========================================

Run R23 (commit 055f9fb, release 1.0), ``make check-mux-switch`` on the final
netlists of both levels (``scripts/check_mux_switch.sh``). The chip bench
switches the sample clock A to B to A with both sources running: 17 requests,
each followed by a restart on the requested source, with ``adc_dclk`` at
12.5 ns and ``div2`` at 20 ns. The requirement is the zero-delay run: no
``smp_clk`` phase under 6.25 ns and no sample lost or repeated (the bench's
sample count check). The SDF runs (``scripts/write_sdf.tcl`` at slow and fast,
with the routed parasitics) compare each source's shortest high and low phase
at the multiplexer's output with the same at its input.

.. list-table::
   :header-rows: 1

   * - run
     - smp_clk min high / low (ns)
     - adc_dclk min high / low, input / output (ns)
     - div2 min high / low, input / output (ns)
     - handover min low (ns)
     - result
   * - RTL
     - 6.250 / 6.250
     - 6.250 / 6.250, 6.250 / 6.250
     - 10.000 / 10.000, 10.000 / 10.000
     - 19.350
     - PASS
   * - netlist, zero delay
     - 6.250 / 6.250
     - 6.250 / 6.250, 6.250 / 6.250
     - 10.000 / 10.000, 10.000 / 10.000
     - 19.340
     - PASS
   * - SDF, slow
     - 7.029 / 5.471
     - 7.039 / 5.461, 7.009 / 5.491
     - 9.890 / 10.110, 9.910 / 10.090
     - 18.184
     - PASS
   * - SDF, fast
     - 6.799 / 5.701
     - 6.799 / 5.701, 6.789 / 5.711
     - 9.980 / 10.020, 9.990 / 10.010
     - 18.875
     - PASS

Every run had 17 restarts for 17 requests and 5,537 or 5,538 ``smp_clk``
edges, and the bench's sample count check passed in each. With SDF the input
pads' duty-cycle distortion already shortens ``adc_dclk``'s low phase to
5.46 ns (slow) at the multiplexer's input; the multiplexer then lengthens the
shorter phase of each source by 10 to 30 ps and shortens the longer one by as
much, so the shortest phase of either source is no shorter at its output than
at its input, which is what the check holds. The 6.25 ns limit applies to the
zero-delay run only.
