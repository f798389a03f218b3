// Channel front end that removes the baseline and integrates samples into pixels.
module acq_ch_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] sample,
  input  logic        evt_start,
  input  logic        evt_close,
  input  logic        evt_end,
  input  logic        evt_drop,
  input  logic        evt_inside,
  input  logic        evt_dir,
  input  logic [1:0]  evt_buf,
  input  logic [9:0]  evt_index,
  input  logic [7:0]  evt_weight,
  input  logic [3:0]  baseline_shift,
  output logic        word_valid,
  output logic [43:0] word
);

  // BASELINE
  logic [19:0] baseline;
  logic [20:0] baseline_error;
  logic [20:0] baseline_step;
  logic [11:0] baseline_level;
  logic [12:0] excess;

  assign baseline_error = {1'b0, sample, 8'd0} - {1'b0, baseline};
  assign baseline_step = $signed(baseline_error) >>> baseline_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      baseline <= '0;
    end else if (!evt_inside) begin
      baseline <= baseline + baseline_step[19:0];
    end
  end

  assign baseline_level = baseline[19:8];
  assign excess = {1'b0, sample} - {1'b0, baseline_level};

  // STAGE 1: BASELINE REMOVED
  logic [11:0] value_1;
  logic [3:0]  weight_1;
  logic        start_1;
  logic        close_1;
  logic        end_1;
  logic        drop_1;
  logic        inside_1;
  logic        dir_1;
  logic [1:0]  buf_1;
  logic [9:0]  index_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_1 <= '0;
      weight_1 <= '0;
      start_1 <= 1'b0;
      close_1 <= 1'b0;
      end_1 <= 1'b0;
      drop_1 <= 1'b0;
      inside_1 <= 1'b0;
      dir_1 <= 1'b0;
      buf_1 <= '0;
      index_1 <= '0;
    end else begin
      value_1 <= excess[12] ? 12'd0 : excess[11:0];
      weight_1 <= evt_weight[7:4];
      start_1 <= evt_start;
      close_1 <= evt_close;
      end_1 <= evt_end;
      drop_1 <= evt_drop;
      inside_1 <= evt_inside;
      dir_1 <= evt_dir;
      buf_1 <= evt_buf;
      index_1 <= evt_index;
    end
  end

  // STAGE 2: WEIGHTED PART
  logic [15:0] weighted;
  logic [11:0] value_2;
  logic [11:0] part_2;
  logic [3:0]  weight_2;
  logic        start_2;
  logic        close_2;
  logic        end_2;
  logic        drop_2;
  logic        inside_2;
  logic        dir_2;
  logic [1:0]  buf_2;
  logic [9:0]  index_2;

  assign weighted = value_1 * weight_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_2 <= '0;
      part_2 <= '0;
      weight_2 <= '0;
      start_2 <= 1'b0;
      close_2 <= 1'b0;
      end_2 <= 1'b0;
      drop_2 <= 1'b0;
      inside_2 <= 1'b0;
      dir_2 <= 1'b0;
      buf_2 <= '0;
      index_2 <= '0;
    end else begin
      value_2 <= value_1;
      part_2 <= weighted[15:4];
      weight_2 <= weight_1;
      start_2 <= start_1;
      close_2 <= close_1;
      end_2 <= end_1;
      drop_2 <= drop_1;
      inside_2 <= inside_1;
      dir_2 <= dir_1;
      buf_2 <= buf_1;
      index_2 <= index_1;
    end
  end

  // STAGE 3: ACCUMULATION
  logic [19:0] pixel_sum;
  logic [11:0] pixel_count;
  logic [11:0] rest;
  logic [4:0]  rest_count;
  logic [20:0] sum_plus_value;
  logic [12:0] count_plus_whole;
  logic [20:0] sum_plus_part;
  logic [12:0] count_plus_weight;
  logic [19:0] closed_sum;
  logic [11:0] closed_count;

  // The rest is never negative because part <= value * 15/16.
  assign rest = value_2 - part_2;
  assign rest_count = 5'd16 - {1'b0, weight_2};

  assign sum_plus_value = {1'b0, pixel_sum} + {9'd0, value_2};
  assign count_plus_whole = {1'b0, pixel_count} + 13'd16;
  assign sum_plus_part = {1'b0, pixel_sum} + {9'd0, part_2};
  assign count_plus_weight = {1'b0, pixel_count} + {9'd0, weight_2};

  assign closed_sum = sum_plus_part[20] ? '1 : sum_plus_part[19:0];
  assign closed_count = count_plus_weight[12] ? '1 : count_plus_weight[11:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_sum <= '0;
      pixel_count <= '0;
    end else if (start_2 || (close_2 && !end_2)) begin
      pixel_sum <= {8'd0, rest};
      pixel_count <= {7'd0, rest_count};
    end else if (inside_2 && !close_2) begin
      pixel_sum <= sum_plus_value[20] ? '1 : sum_plus_value[19:0];
      pixel_count <= count_plus_whole[12] ? '1 : count_plus_whole[11:0];
    end
  end

  // LINE END
  // The close that ends a line leaves the sum and count as they were, and no
  // output shows them before the next start reloads both. A sample reset
  // between the two edges clears the count, which is never 0 after a start.
  // Kept out of synthesis, where even an empty process moves ABC's netlist.
`ifndef SYNTHESIS
  logic        line_end_before = 1'b0;
  logic [19:0] sum_before;
  logic [11:0] count_before;

  // Checked only after the first reset, since a random start can begin with
  // rst_n high.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && line_end_before && pixel_count != '0)
      assert (pixel_sum == sum_before && pixel_count == count_before);
    line_end_before <= close_2 && end_2 && !start_2;
    sum_before <= pixel_sum;
    count_before <= pixel_count;
  end
`endif

  // WORD TO THE FIFO
  // A word is a pixel {last, index, sum, count} or, with bit 43 set, a marker
  // {drop, dir, buf} in its low bits. A start that coincides with a close
  // (edges closer than one sample) takes the sample, and the close is lost.
  always_comb begin
    word_valid = drop_2 || start_2 || close_2;
    word = '0;
    if (drop_2) begin
      word[43] = 1'b1;
      word[3] = 1'b1;
    end else if (start_2) begin
      word[43] = 1'b1;
      word[2] = dir_2;
      word[1:0] = buf_2;
    end else begin
      word[42] = end_2;
      word[41:32] = index_2;
      word[31:12] = closed_sum;
      word[11:0] = closed_count;
    end
  end

endmodule
