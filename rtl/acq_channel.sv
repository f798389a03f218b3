// Channel partition that builds, stores, correlates and reads out one photomultiplier's lines.
module acq_channel #(
  parameter int LAGS = acq_pkg::LAGS
) (
  input  logic        core_clk,
  input  logic        smp_clk,
  input  logic        core_rst_n,
  input  logic        smp_rst_n,

  // sample side
  input  logic [11:0] smp_data,
  input  logic        evt_start,
  input  logic        evt_close,
  input  logic        evt_end,
  input  logic        evt_drop,
  input  logic        evt_inside,
  input  logic        evt_dir,
  input  logic [1:0]  evt_buf,
  input  logic [9:0]  evt_index,
  input  logic [7:0]  evt_weight,
  input  logic [3:0]  cfg_baseline_shift,

  // search
  input  logic        corr_start,
  input  logic [3:0]  corr_pass,
  input  logic [1:0]  corr_fbuf,
  input  logic [1:0]  corr_bbuf,
  output logic        corr_valid,
  output logic [33:0] corr_sum,

  // readout
  input  logic        rd_start,
  input  logic [1:0]  rd_buf,
  input  logic        rd_shift,
  input  logic [6:0]  lag_value,
  output logic        rd_valid,
  output logic [15:0] rd_data,

  // line reports
  output logic        rd_line_start,
  output logic        rd_line_done,
  output logic        rd_pair_drop,
  output logic        rd_line_dir,
  output logic [1:0]  rd_line_buf,
  output logic        rd_idle,

  // test
  input  logic        scan_in,
  output logic        scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // The chain is stitched after synthesis.
  assign scan_out = 1'b0;

  // SAMPLE PORT REGISTERS
  logic [11:0] sample_q;
  logic        evt_start_q;
  logic        evt_close_q;
  logic        evt_end_q;
  logic        evt_drop_q;
  logic        evt_inside_q;
  logic        evt_dir_q;
  logic [1:0]  evt_buf_q;
  logic [9:0]  evt_index_q;
  logic [7:0]  evt_weight_q;
  logic [3:0]  baseline_shift_q;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      sample_q <= '0;
      evt_start_q <= 1'b0;
      evt_close_q <= 1'b0;
      evt_end_q <= 1'b0;
      evt_drop_q <= 1'b0;
      evt_inside_q <= 1'b0;
      evt_dir_q <= 1'b0;
      evt_buf_q <= '0;
      evt_index_q <= '0;
      evt_weight_q <= '0;
      baseline_shift_q <= '0;
    end else begin
      sample_q <= smp_data;
      evt_start_q <= evt_start;
      evt_close_q <= evt_close;
      evt_end_q <= evt_end;
      evt_drop_q <= evt_drop;
      evt_inside_q <= evt_inside;
      evt_dir_q <= evt_dir;
      evt_buf_q <= evt_buf;
      evt_index_q <= evt_index;
      evt_weight_q <= evt_weight;
      baseline_shift_q <= cfg_baseline_shift;
    end
  end

  // CORE PORT REGISTERS
  logic       corr_start_q;
  logic [3:0] corr_pass_q;
  logic [1:0] corr_fbuf_q;
  logic [1:0] corr_bbuf_q;
  logic       rd_start_q;
  logic [1:0] rd_buf_q;
  logic       rd_shift_q;
  logic [6:0] lag_value_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      corr_start_q <= 1'b0;
      corr_pass_q <= '0;
      corr_fbuf_q <= '0;
      corr_bbuf_q <= '0;
      rd_start_q <= 1'b0;
      rd_buf_q <= '0;
      rd_shift_q <= 1'b0;
      lag_value_q <= '0;
    end else begin
      corr_start_q <= corr_start;
      corr_pass_q <= corr_pass;
      corr_fbuf_q <= corr_fbuf;
      corr_bbuf_q <= corr_bbuf;
      rd_start_q <= rd_start;
      rd_buf_q <= rd_buf;
      rd_shift_q <= rd_shift;
      lag_value_q <= lag_value;
    end
  end

  // FRONT END
  logic        word_write;
  logic [43:0] word_in;

  acq_ch_front u_front (
    .clk(smp_clk),
    .rst_n(smp_rst_n),
    .sample(sample_q),
    .evt_start(evt_start_q),
    .evt_close(evt_close_q),
    .evt_end(evt_end_q),
    .evt_drop(evt_drop_q),
    .evt_inside(evt_inside_q),
    .evt_dir(evt_dir_q),
    .evt_buf(evt_buf_q),
    .evt_index(evt_index_q),
    .evt_weight(evt_weight_q),
    .baseline_shift(baseline_shift_q),
    .word_valid(word_write),
    .word(word_in)
  );

  // PIXEL FIFO
  logic        word_valid;
  logic [43:0] word_out;
  logic        fifo_empty;

  acq_ch_fifo #(
    .WIDTH(44),
    .DEPTH_BITS(3)
  ) u_fifo (
    .test_mode(test_mode),
    .scan_en(scan_en),
    .smp_clk(smp_clk),
    .smp_rst_n(smp_rst_n),
    .write(word_write),
    .write_data(word_in),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .read_valid(word_valid),
    .read_data(word_out),
    .empty(fifo_empty)
  );

  // LINE BUFFERS
  logic             forward_read;
  logic [1:0]       forward_buf;
  logic [9:0]       forward_addr;
  logic             backward_read;
  logic [1:0]       backward_buf;
  logic [9:0]       backward_addr;
  logic [2:0][31:0] sram_data;

  acq_ch_lines u_lines (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .smp_rst_n(smp_rst_n),
    .word_valid(word_valid),
    .word(word_out),
    .forward_read(forward_read),
    .forward_buf(forward_buf),
    .forward_addr(forward_addr),
    .backward_read(backward_read),
    .backward_buf(backward_buf),
    .backward_addr(backward_addr),
    .sram_data(sram_data),
    .line_start(rd_line_start),
    .line_done(rd_line_done),
    .pair_drop(rd_pair_drop),
    .line_dir(rd_line_dir),
    .line_buf(rd_line_buf)
  );

  // COMMAND ARBITRATION
  // A pass and a readout share the forward port. A command that arrives while
  // either one runs is ignored, and a pass wins when both arrive together.
  logic pass_busy;
  logic readout_busy;
  logic pass_go;
  logic readout_go;

  assign pass_go = corr_start_q && !pass_busy && !readout_busy;
  assign readout_go = rd_start_q && !corr_start_q && !pass_busy && !readout_busy;

  // SEARCH
  logic        search_forward_read;
  logic [1:0]  search_forward_buf;
  logic [9:0]  search_forward_addr;
  logic        search_forward_last;
  logic        search_backward_read;
  logic        search_backward_zero;
  logic [1:0]  search_backward_buf;
  logic [9:0]  search_backward_addr;
  logic [11:0] forward_mean;
  logic        forward_mean_valid;
  logic        forward_mean_last;
  logic [11:0] backward_mean;

  acq_ch_corr #(
    .LAGS(LAGS),
    .PORT_SKEW(2)
  ) u_corr (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(pass_go),
    .pass(corr_pass_q),
    .forward_buf(corr_fbuf_q),
    .backward_buf(corr_bbuf_q),
    .busy(pass_busy),
    .forward_read(search_forward_read),
    .forward_read_buf(search_forward_buf),
    .forward_read_addr(search_forward_addr),
    .forward_read_last(search_forward_last),
    .backward_read(search_backward_read),
    .backward_read_zero(search_backward_zero),
    .backward_read_buf(search_backward_buf),
    .backward_read_addr(search_backward_addr),
    .forward_mean(forward_mean),
    .forward_mean_valid(forward_mean_valid),
    .forward_mean_last(forward_mean_last),
    .backward_mean(backward_mean),
    .sum_valid(corr_valid),
    .sum(corr_sum)
  );

  // READOUT
  acq_ch_readout u_readout (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .start(readout_go),
    .start_buf(rd_buf_q),
    .start_shift(rd_shift_q),
    .start_lag(lag_value_q),
    .busy(readout_busy),
    .search_forward_read(search_forward_read),
    .search_forward_buf(search_forward_buf),
    .search_forward_addr(search_forward_addr),
    .search_forward_last(search_forward_last),
    .search_backward_read(search_backward_read),
    .search_backward_zero(search_backward_zero),
    .search_backward_buf(search_backward_buf),
    .search_backward_addr(search_backward_addr),
    .forward_read(forward_read),
    .forward_buf(forward_buf),
    .forward_addr(forward_addr),
    .backward_read(backward_read),
    .backward_buf(backward_buf),
    .backward_addr(backward_addr),
    .sram_data(sram_data),
    .forward_mean(forward_mean),
    .forward_mean_valid(forward_mean_valid),
    .forward_mean_last(forward_mean_last),
    .backward_mean(backward_mean),
    .pixel_valid(rd_valid),
    .pixel(rd_data)
  );

  // IDLE
  // Commands still in the port registers count as work, so rd_idle falls in
  // the second cycle after a command at the port.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_idle <= 1'b0;
    end else begin
      rd_idle <= fifo_empty && !word_valid && !pass_busy && !readout_busy
                 && !corr_start_q && !rd_start_q;
    end
  end

endmodule
