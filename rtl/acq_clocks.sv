// Clock unit with the divider, the sample clock multiplexer and the root gates.
module acq_clocks (
  input  logic       core_clk_pad,
  input  logic       adc_dclk_pad,
  input  logic       ring_clk_pad,
  input  logic       scan_clk_pad,
  input  logic       rst_n_pad,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [1:0] clk_sel,           // ring domain
  output logic [1:0] clk_sel_now,       // one bit from each source's domain
  input  logic       core_rst_n,
  input  logic       smp_rst_n,
  input  logic       smp_gate_en,
  input  logic       core_gate_en,
  output logic       core_clk,
  output logic       smp_clk,
  output logic       ring_clk,
  output logic [3:0] smp_ch_gclk,
  output logic       smp_bnd_gclk,
  output logic       smp_pmt_gclk,
  output logic [3:0] core_ch_gclk,
  output logic       core_peak_gclk,
  output logic       core_host_gclk,
  output logic       adc_clk_out
);

  logic div2_rst_n;
  logic div2_q;
  logic div2;
  logic smp_mux_clk;
  (* keep *) logic [5:0] smp_gate_leaf;   // ch0 to ch3, bnd, pmt
  (* keep *) logic [5:0] core_gate_leaf;  // ch0 to ch3, peak, host
  logic [5:0] smp_gclk;
  logic [5:0] core_gclk;

  // DIVIDER
  // Only the pad reset clears the divider, so adc_clk_out keeps running through
  // a core or sample reset from the ring.
  acq_reset_sync u_div2_rst (
    .clk(core_clk_pad),
    .rst_n_in(rst_n_pad),
    .test_mode(test_mode),
    .rst_n_out(div2_rst_n)
  );

  always_ff @(posedge core_clk_pad or negedge div2_rst_n) begin
    if (!div2_rst_n) begin
      div2_q <= 1'b0;
    end else begin
      div2_q <= ~div2_q;
    end
  end

  acq_clock_buf u_div2_buf (
    .clk_in(div2_q),
    .clk_out(div2)
  );

  assign adc_clk_out = div2;

  // SAMPLE CLOCK MULTIPLEXER
  acq_clock_mux u_smp_mux (
    .clk_a(adc_dclk_pad),
    .clk_b(div2),
    .rst_n(rst_n_pad),
    .test_mode(test_mode),
    .clk_sel(clk_sel),
    .clk_out(smp_mux_clk),
    .clk_sel_now(clk_sel_now)
  );

  // ROOT TEST MULTIPLEXERS
  acq_clock_test_mux u_core_tmux (
    .clk_functional(core_clk_pad),
    .clk_scan(scan_clk_pad),
    .test_mode(test_mode),
    .clk_out(core_clk)
  );

  acq_clock_test_mux u_smp_tmux (
    .clk_functional(smp_mux_clk),
    .clk_scan(scan_clk_pad),
    .test_mode(test_mode),
    .clk_out(smp_clk)
  );

  acq_clock_test_mux u_ring_tmux (
    .clk_functional(ring_clk_pad),
    .clk_scan(scan_clk_pad),
    .test_mode(test_mode),
    .clk_out(ring_clk)
  );

  // GATE ENABLE LEAVES
  // One register per gate, placed beside it, so that each enable path starts
  // close to its gate. Keep them apart in synthesis. The gates stand open while
  // their domain is in reset, so every register behind them takes its reset
  // under a running clock, and they close in the first cycle after release.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      smp_gate_leaf <= '1;
    end else begin
      smp_gate_leaf <= {6{smp_gate_en}};
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_gate_leaf <= '1;
    end else begin
      core_gate_leaf <= {6{core_gate_en}};
    end
  end

  // SAMPLE ROOT GATES
  // scan_en opens the gates for shift only, so in capture each gate follows its
  // leaf and a stuck enable shows in the captured pattern.
  acq_clock_gate u_gate_smp_ch0 (
    .clk(smp_clk),
    .enable(smp_gate_leaf[0]),
    .test_enable(scan_en),
    .gclk(smp_gclk[0])
  );

  acq_clock_gate u_gate_smp_ch1 (
    .clk(smp_clk),
    .enable(smp_gate_leaf[1]),
    .test_enable(scan_en),
    .gclk(smp_gclk[1])
  );

  acq_clock_gate u_gate_smp_ch2 (
    .clk(smp_clk),
    .enable(smp_gate_leaf[2]),
    .test_enable(scan_en),
    .gclk(smp_gclk[2])
  );

  acq_clock_gate u_gate_smp_ch3 (
    .clk(smp_clk),
    .enable(smp_gate_leaf[3]),
    .test_enable(scan_en),
    .gclk(smp_gclk[3])
  );

  acq_clock_gate u_gate_smp_bnd (
    .clk(smp_clk),
    .enable(smp_gate_leaf[4]),
    .test_enable(scan_en),
    .gclk(smp_gclk[4])
  );

  acq_clock_gate u_gate_smp_pmt (
    .clk(smp_clk),
    .enable(smp_gate_leaf[5]),
    .test_enable(scan_en),
    .gclk(smp_gclk[5])
  );

  // CORE ROOT GATES
  acq_clock_gate u_gate_core_ch0 (
    .clk(core_clk),
    .enable(core_gate_leaf[0]),
    .test_enable(scan_en),
    .gclk(core_gclk[0])
  );

  acq_clock_gate u_gate_core_ch1 (
    .clk(core_clk),
    .enable(core_gate_leaf[1]),
    .test_enable(scan_en),
    .gclk(core_gclk[1])
  );

  acq_clock_gate u_gate_core_ch2 (
    .clk(core_clk),
    .enable(core_gate_leaf[2]),
    .test_enable(scan_en),
    .gclk(core_gclk[2])
  );

  acq_clock_gate u_gate_core_ch3 (
    .clk(core_clk),
    .enable(core_gate_leaf[3]),
    .test_enable(scan_en),
    .gclk(core_gclk[3])
  );

  acq_clock_gate u_gate_core_peak (
    .clk(core_clk),
    .enable(core_gate_leaf[4]),
    .test_enable(scan_en),
    .gclk(core_gclk[4])
  );

  acq_clock_gate u_gate_core_host (
    .clk(core_clk),
    .enable(core_gate_leaf[5]),
    .test_enable(scan_en),
    .gclk(core_gclk[5])
  );

  // GATED CLOCKS
  assign smp_ch_gclk = smp_gclk[3:0];
  assign smp_bnd_gclk = smp_gclk[4];
  assign smp_pmt_gclk = smp_gclk[5];
  assign core_ch_gclk = core_gclk[3:0];
  assign core_peak_gclk = core_gclk[4];
  assign core_host_gclk = core_gclk[5];

endmodule
