// Correlator that sums forward-backward pixel products for one pass of lags.
module acq_ch_corr #(
  parameter int LAGS = acq_pkg::LAGS,
  parameter int PORT_SKEW = 2           // forward normalizer stages beyond the backward one
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // pass command
  input  logic        start,
  input  logic [3:0]  pass,
  input  logic [1:0]  forward_buf,
  input  logic [1:0]  backward_buf,
  output logic        busy,

  // read commands
  output logic        forward_read,
  output logic [1:0]  forward_read_buf,
  output logic [9:0]  forward_read_addr,
  output logic        forward_read_last,
  output logic        backward_read,
  output logic        backward_read_zero,
  output logic [1:0]  backward_read_buf,
  output logic [9:0]  backward_read_addr,

  // normalized pixels
  input  logic [11:0] forward_mean,
  input  logic        forward_mean_valid,
  input  logic        forward_mean_last,
  input  logic [11:0] backward_mean,

  // results
  output logic        sum_valid,
  output logic [33:0] sum
);

  localparam int PIXELS = acq_pkg::PIXELS;
  localparam int SPAN = acq_pkg::SEARCH_SPAN;

  // The backward stream runs LAGS-1 pixels ahead of the forward one to fill the
  // tap line, and its reads are issued PORT_SKEW cycles later because its
  // normalizer is that much shorter.
  localparam int BACKWARD_READS = PIXELS + LAGS - 1;
  localparam int FORWARD_OFFSET = LAGS - 1 - PORT_SKEW;
  localparam int COUNT_BITS = $clog2(BACKWARD_READS + 1);
  localparam int UNLOAD_BITS = $clog2(LAGS);

  // READ SEQUENCE
  logic                  reading;
  logic [COUNT_BITS-1:0] read_count;
  logic signed [11:0]    base_lag;
  logic [1:0]            forward_buffer;
  logic [1:0]            backward_buffer;
  logic signed [11:0]    backward_position;
  logic [COUNT_BITS-1:0] forward_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_count <= '0;
      base_lag <= '0;
      forward_buffer <= '0;
      backward_buffer <= '0;
    end else if (start) begin
      reading <= 1'b1;
      read_count <= '0;
      base_lag <= 12'(pass * LAGS) - 12'(SPAN);
      forward_buffer <= forward_buf;
      backward_buffer <= backward_buf;
    end else if (reading) begin
      read_count <= read_count + 1'b1;
      if (read_count == COUNT_BITS'(BACKWARD_READS - 1)) begin
        reading <= 1'b0;
      end
    end
  end

  assign backward_position = base_lag + $signed({1'b0, read_count});
  assign forward_position = read_count - COUNT_BITS'(FORWARD_OFFSET);

  assign backward_read = reading;
  assign backward_read_zero = (backward_position[11:10] != 2'b00);
  assign backward_read_buf = backward_buffer;
  assign backward_read_addr = backward_position[9:0];

  assign forward_read = reading && (read_count >= COUNT_BITS'(FORWARD_OFFSET))
                        && (read_count < COUNT_BITS'(FORWARD_OFFSET + PIXELS));
  assign forward_read_buf = forward_buffer;
  assign forward_read_addr = forward_position[9:0];
  assign forward_read_last = (forward_position[9:0] == 10'(PIXELS - 1));

  // BACKWARD TAP LINE
  // tap[k] holds the backward pixel k places behind the newest one, so the
  // lag base_lag + j meets the forward pixel on tap[LAGS-1-j].
  logic [11:0] tap [LAGS];
  logic [11:0] history [1:LAGS-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k < LAGS; k++) begin
        history[k] <= '0;
      end
    end else begin
      history[1] <= backward_mean;
      for (int k = 2; k < LAGS; k++) begin
        history[k] <= history[k-1];
      end
    end
  end

  always_comb begin
    tap[0] = backward_mean;
    for (int k = 1; k < LAGS; k++) begin
      tap[k] = history[k];
    end
  end

  // PRODUCTS
  logic [23:0] product [LAGS];
  logic        product_valid;
  logic        product_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < LAGS; j++) begin
        product[j] <= '0;
      end
      product_valid <= 1'b0;
      product_last <= 1'b0;
    end else begin
      for (int j = 0; j < LAGS; j++) begin
        product[j] <= forward_mean * tap[LAGS-1-j];
      end
      product_valid <= forward_mean_valid && busy;
      product_last <= forward_mean_valid && forward_mean_last && busy;
    end
  end

  // ACCUMULATORS AND UNLOAD
  // After the last product the sums shift out towards lane 0, lowest lag
  // first, and zeros shift in behind them, which clears every lane for the
  // next pass.
  logic [33:0]            accumulator [LAGS];
  logic                   unloading;
  logic [UNLOAD_BITS-1:0] unload_count;
  logic                   accumulator_clk;

  // The gate stays open in reset, so that the accumulators see clock edges with
  // the reset low. A simulator then clears them even where the reset is low from
  // time zero and never falls.
  acq_clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(product_valid || unloading || !rst_n),
    .test_enable(scan_en),
    .gclk(accumulator_clk)
  );

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < LAGS; j++) begin
        accumulator[j] <= '0;
      end
    end else if (product_valid) begin
      for (int j = 0; j < LAGS; j++) begin
        accumulator[j] <= accumulator[j] + {10'd0, product[j]};
      end
    end else begin
      for (int j = 0; j < LAGS - 1; j++) begin
        accumulator[j] <= accumulator[j+1];
      end
      accumulator[LAGS-1] <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      unloading <= 1'b0;
      unload_count <= '0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (product_last) begin
      unloading <= 1'b1;
      unload_count <= '0;
    end else if (unloading) begin
      unload_count <= unload_count + 1'b1;
      if (unload_count == UNLOAD_BITS'(LAGS - 1)) begin
        unloading <= 1'b0;
        busy <= 1'b0;
      end
    end
  end

  assign sum_valid = unloading;
  assign sum = accumulator[0];

endmodule
