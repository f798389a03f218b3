// Line writer and the three line buffers of a channel.
module acq_ch_lines (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             smp_rst_n,

  // words from the FIFO
  input  logic             word_valid,
  input  logic [43:0]      word,

  // read ports
  input  logic             forward_read,
  input  logic [1:0]       forward_buf,
  input  logic [9:0]       forward_addr,
  input  logic             backward_read,
  input  logic [1:0]       backward_buf,
  input  logic [9:0]       backward_addr,
  output logic [2:0][31:0] sram_data,

  // line reports
  output logic             line_start,
  output logic             line_done,
  output logic             pair_drop,
  output logic             line_dir,
  output logic [1:0]       line_buf
);

  // SAMPLE SIDE STATE
  // The FIFO's core half is cleared while the sample side is in reset. This
  // synchronized copy lets the writer report the pair that was cut off.
  logic smp_running;

  acq_sync u_smp_running_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(smp_rst_n),
    .q(smp_running)
  );

  // WORD DECODE
  logic       is_marker;
  logic       is_drop;
  logic       marker_dir;
  logic [1:0] marker_buf;
  logic       is_last;
  logic [9:0] pixel_index;
  logic       accept;
  logic       pair_open;
  logic       write_pixel;

  assign is_marker = word[43];
  assign is_drop = word[3];
  assign marker_dir = word[2];
  assign marker_buf = word[1:0];
  assign is_last = word[42];
  assign pixel_index = word[41:32];

  assign write_pixel = word_valid && !is_marker && accept;

  // LINE STATE
  // Pixels are written only between an accepted line start and its last pixel.
  // A backward line is accepted only inside a pair whose forward line was
  // taken, so after a reset or a drop the writer waits for a forward start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept <= 1'b0;
      pair_open <= 1'b0;
      line_dir <= 1'b0;
      line_buf <= '0;
      line_start <= 1'b0;
      line_done <= 1'b0;
      pair_drop <= 1'b0;
    end else begin
      line_start <= 1'b0;
      line_done <= 1'b0;
      pair_drop <= 1'b0;
      if (!smp_running) begin
        accept <= 1'b0;
        pair_open <= 1'b0;
        pair_drop <= pair_open;
      end else if (word_valid && is_marker && is_drop) begin
        accept <= 1'b0;
        pair_open <= 1'b0;
        pair_drop <= pair_open;
      end else if (word_valid && is_marker) begin
        if (!marker_dir || pair_open) begin
          accept <= 1'b1;
          pair_open <= 1'b1;
          line_dir <= marker_dir;
          line_buf <= marker_buf;
          line_start <= 1'b1;
        end else begin
          accept <= 1'b0;
        end
      end else if (write_pixel && is_last) begin
        accept <= 1'b0;
        line_done <= 1'b1;
        if (line_dir) begin
          pair_open <= 1'b0;
        end
      end
    end
  end

  // LINE BUFFERS
  // A write and a read meet on one macro only if the top reads a buffer that
  // is being written. The write then wins and the read returns stale data.
  for (genvar k = 0; k < 3; k++) begin : g_buffer
    logic       write_here;
    logic       forward_here;
    logic       backward_here;
    logic       enable;
    logic [9:0] addr;

    assign write_here = write_pixel && (line_buf == 2'(k));
    assign forward_here = forward_read && (forward_buf == 2'(k));
    assign backward_here = backward_read && (backward_buf == 2'(k));
    assign enable = write_here || forward_here || backward_here;

    always_comb begin
      if (write_here) begin
        addr = pixel_index;
      end else if (forward_here) begin
        addr = forward_addr;
      end else begin
        addr = backward_addr;
      end
    end

    acq_sram_1024x32 u_sram (
      .clk(clk),
      .enable(enable),
      .write(write_here),
      .addr(addr),
      .wdata(word[31:0]),
      .rdata(sram_data[k])
    );

    // ENABLE RULE
    // The macro is enabled only for a write or a read of its own buffer. A read
    // whose data nobody takes shows at no output, only in the idle power.
    // Kept out of synthesis, where even an empty process moves ABC's netlist.
`ifndef SYNTHESIS
    // Checked only after the first reset, since a random start can begin with
    // rst_n high.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) reset_seen <= 1'b1;
    end

    always_ff @(posedge clk) begin
      if (reset_seen && rst_n) assert (!enable || (write_pixel && line_buf == 2'(k))
                         || (forward_read && forward_buf == 2'(k))
                         || (backward_read && backward_buf == 2'(k)));
    end
`endif
  end

endmodule
