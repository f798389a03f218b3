// Digitizer capture registers beside the data pads.
module acq_capture (
  input  logic        smp_clk,        // ungated root
  input  logic        smp_pmt_gclk,   // gated branch of the photomultiplier bits
  input  logic        smp_rst_n,
  input  logic        smp_gate_en,    // from the boundary generator, one cycle ahead of the gates
  input  logic [59:0] adc_data,
  output logic [11:0] pos_data,
  output logic [47:0] pmt_data
);

  logic        pmt_open;
  logic [47:0] pmt_held;

  // MIRROR POSITION
  // Reset to mid-scale, so the value the tracker takes in the cycle after
  // reset is a zero position and adds nothing to its filters.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      pos_data <= 12'h800;
    end else begin
      pos_data <= adc_data[59:48];
    end
  end

  // PHOTOMULTIPLIER HOLD
  // pmt_open repeats the leaf register of the photomultiplier gate, so it is
  // high exactly in the cycles that end with an edge of smp_pmt_gclk. While
  // the gate is closed the pad inputs are held low here, which stops the
  // buffers and hold cells behind the pads from following the digitizer.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      pmt_open <= 1'b1;
    end else begin
      pmt_open <= smp_gate_en;
    end
  end

  // Kit cells, since from a plain AND synthesis makes an inverter on each pad
  // input and a NOR behind it, and the inverter keeps switching.
  for (genvar i = 0; i < 48; i++) begin : gen_hold
    sg13g2_and2_2 u_cell (
      .A(adc_data[i]),
      .B(pmt_open),
      .X(pmt_held[i])
    );
  end

  // PHOTOMULTIPLIERS
  always_ff @(posedge smp_pmt_gclk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      pmt_data <= '0;
    end else begin
      pmt_data <= pmt_held;
    end
  end

endmodule
