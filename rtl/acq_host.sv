// Host link with line readout commands, channel interleave and DDR output.
module acq_host
  import acq_pkg::*;
#(
  parameter int CLK_DELAY_STAGES = 2
) (
  input  logic            clk,            // gated core_clk of the host link
  input  logic            rst_n,          // core_rst_n
  input  logic            clk_rst_n,      // rst_n alone, for the host_clk toggle

  input  logic            host_start,
  input  logic [1:0]      host_buf,
  input  logic            host_shift,
  input  logic [6:0]      lag_value,
  output logic            host_done,
  output logic            host_busy,

  output logic            rd_start,
  output logic [1:0]      rd_buf,
  output logic            rd_shift,
  output logic [6:0]      rd_lag_value,   // lag_value port of the partitions
  input  logic [3:0]      rd_valid_ch,
  input  logic [4*16-1:0] rd_data_ch,     // partition c on [16c+15:16c]

  output logic [15:0]     host_data,
  output logic            host_valid,
  output logic            host_line_start,
  output logic            host_clk
);

  localparam logic [9:0] LAST_GROUP = 10'(PIXELS - 1);

  logic [3:0]  valid_q;
  logic [15:0] data_q [4];
  logic        group_valid;
  logic        running;
  logic        first_group;
  logic        last_group;
  logic [9:0]  group_count;
  logic        finish;

  logic        host_clk_q;
  logic        direct;
  logic [15:0] slot_data [4];
  logic [3:0]  slot_valid;
  logic        slot_start;
  logic [15:0] word;
  logic        word_valid;
  logic        word_start;

  // READOUT COMMAND
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_start <= 1'b0;
      rd_buf <= '0;
      rd_shift <= 1'b0;
      rd_lag_value <= '0;
    end else begin
      rd_start <= host_start;
      if (host_start) begin
        rd_buf <= host_buf;
        rd_shift <= host_shift;
        rd_lag_value <= lag_value;
      end
    end
  end

  // PARTITION INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      for (int c = 0; c < 4; c++) begin
        data_q[c] <= '0;
      end
    end else begin
      valid_q <= rd_valid_ch;
      for (int c = 0; c < 4; c++) begin
        data_q[c] <= rd_data_ch[16*c +: 16];
      end
    end
  end

  assign group_valid = running & (&valid_q);

  // LINE PROGRESS
  // The line is finished when its last word is in the output register and
  // nothing is left behind it.
  assign finish = last_group & word_valid & ~slot_valid[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      first_group <= 1'b0;
      last_group <= 1'b0;
      group_count <= '0;
      host_done <= 1'b0;
      host_busy <= 1'b0;
    end else begin
      host_done <= finish;
      host_busy <= host_start | (running & ~finish) | word_valid;
      if (host_start) begin
        running <= 1'b1;
        first_group <= 1'b1;
        last_group <= 1'b0;
        group_count <= '0;
      end else if (finish) begin
        running <= 1'b0;
        last_group <= 1'b0;
      end else if (group_valid) begin
        first_group <= 1'b0;
        last_group <= (group_count == LAST_GROUP);
        group_count <= group_count + 10'd1;
      end
    end
  end

  // HOST CLOCK
  // The toggle register runs on the falling edge, so the forwarded edge follows each
  // data change at the pads by half a period, whatever the corner.
  always_ff @(negedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      host_clk_q <= 1'b0;
    end else begin
      host_clk_q <= ~host_clk_q;
    end
  end

  acq_delay_line #(
    .STAGES(CLK_DELAY_STAGES)
  ) u_host_clk_delay (
    .clk_in(host_clk_q),
    .clk_out(host_clk)
  );

  // CHANNEL INTERLEAVE
  // A word loaded while host_clk_q is high leaves the output registers one cycle
  // later and is sampled on the rising host_clk edge that follows. A group of four
  // pixels that arrives with host_clk_q high sends channel 0 at once, otherwise one
  // cycle later from the slots. Groups come every fourth cycle, so the choice holds
  // for a whole line.
  assign direct = host_clk_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      word_valid <= 1'b0;
      word_start <= 1'b0;
      slot_valid <= '0;
      slot_start <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        slot_data[i] <= '0;
      end
    end else if (group_valid && direct) begin
      word <= data_q[0];
      word_valid <= 1'b1;
      word_start <= first_group;
      slot_valid <= 4'b0111;
      slot_start <= 1'b0;
      slot_data[0] <= data_q[1];
      slot_data[1] <= data_q[2];
      slot_data[2] <= data_q[3];
      slot_data[3] <= '0;
    end else begin
      word <= slot_data[0];
      word_valid <= slot_valid[0];
      word_start <= slot_start;
      if (group_valid) begin
        slot_valid <= 4'b1111;
        slot_start <= first_group;
        for (int i = 0; i < 4; i++) begin
          slot_data[i] <= data_q[i];
        end
      end else begin
        slot_valid <= {1'b0, slot_valid[3:1]};
        slot_start <= 1'b0;
        slot_data[0] <= slot_data[1];
        slot_data[1] <= slot_data[2];
        slot_data[2] <= slot_data[3];
        slot_data[3] <= '0;
      end
    end
  end

  // SLOT START
  // A line start waits in the slots only beside four valid slots, so a reset
  // that missed it would show here as well as at host_line_start.
  // Kept out of synthesis, where even an empty process moves ABC's netlist.
`ifndef SYNTHESIS
  // Checked only after the first reset, since a random start can begin with
  // rst_n high.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) assert (!slot_start || slot_valid == 4'b1111);
  end
`endif

  // OUTPUT REGISTERS
  // The flow places each one beside its pad.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_data <= '0;
      host_valid <= 1'b0;
      host_line_start <= 1'b0;
    end else begin
      host_data <= word;
      host_valid <= word_valid;
      host_line_start <= word_start;
    end
  end

endmodule
