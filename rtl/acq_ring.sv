// Register ring slave with every register of the map.
module acq_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        smp_clk,            // ungated
  input  logic        smp_rst_n,
  input  logic        core_clk,           // ungated
  input  logic        core_rst_n,
  input  logic        smp_rst_ring_n,     // sample domain reset seen in the ring domain
  input  logic        core_rst_ring_n,    // core domain reset seen in the ring domain

  // ring pins
  input  logic        ring_frame,
  input  logic        ring_in,
  output logic        ring_out,

  // ring domain
  output logic [1:0]  clk_sel,
  output logic        ring_core_rst,
  output logic        ring_smp_rst,
  input  logic [1:0]  clk_sel_now,        // one bit from each source's domain

  // sample domain
  output logic        cfg_run,
  output logic [31:0] cfg_freq,
  output logic [31:0] cfg_freq_max,
  output logic [31:0] cfg_freq_min,
  output logic        cfg_freq_load,
  output logic [3:0]  cfg_lpf_shift,
  output logic [4:0]  cfg_kp_shift,
  output logic [5:0]  cfg_ki_left,
  output logic [15:0] cfg_lock_thresh,
  output logic [3:0]  cfg_baseline_shift,
  output logic [15:0] cfg_edge_last,
  output logic        tbl_we,
  output logic        tbl_re,
  output logic [9:0]  tbl_addr,
  output logic [15:0] tbl_wdata,
  input  logic [15:0] tbl_rdata,
  input  logic [31:16] nco_phase,
  input  logic [31:16] nco_freq,
  input  logic        locked,
  input  logic [1:0]  acq_state,
  input  logic        start_pending,
  input  logic [15:0] pairs_dropped,

  // core domain
  input  logic [1:0]  core_state,
  input  logic        search_busy,
  input  logic        gates_open,
  input  logic [2:0]  queue_depth,
  input  logic [15:0] pairs_done,
  input  logic [15:0] search_cycles,
  input  logic [15:0] search_max,
  input  logic [6:0]  lag_value,
  input  logic        lag_found
);

  localparam logic [15:0] CHIP_ID = 16'h4B41;
  localparam logic [4:0] TIMEOUT_LAST = 5'd31;   // 32 ring_clk cycles

  logic [31:0] command;
  logic [5:0]  bit_count;
  logic        frame_start;
  logic        frame_busy;
  logic        execute;
  logic        cmd_write;
  logic [11:0] cmd_addr;
  logic [15:0] cmd_data;
  logic        ring_hit;
  logic        smp_hit;
  logic        core_hit;
  logic        clk_sel_locked;
  logic        ring_accept;
  logic        smp_ready;
  logic        core_ready;
  logic        smp_start;
  logic        core_start;
  logic [15:0] ring_rdata;
  logic [1:0]  clk_sel_now_ring;
  logic        acq_idle_smp;
  logic        acq_idle_ring;

  logic        smp_request;
  logic [3:0]  smp_addr;
  logic        smp_write;
  logic [15:0] smp_wdata;
  logic        smp_ack;
  logic        smp_ack_ring;
  logic        smp_refused;
  logic [15:0] smp_rdata;
  logic        smp_open;

  logic        core_request;
  logic [2:0]  core_addr;
  logic        core_ack;
  logic        core_ack_ring;
  logic [15:0] core_rdata;
  logic        core_open;

  logic        pending;
  logic        pending_core;
  logic [4:0]  wait_count;
  logic        target_closed;
  logic        target_refused;
  logic [15:0] target_rdata;
  logic        resp_done;
  logic        resp_refused;
  logic        resp_write;
  logic [11:0] resp_addr;
  logic [15:0] resp_data;
  logic [31:0] response;
  logic [30:0] out_shift;

  // FRAME RECEIVER
  // bit_count stops at 33, which marks a frame longer than 32 bits.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      command <= '0;
      bit_count <= '0;
    end else if (ring_frame) begin
      command <= {command[30:0], ring_in};
      if (bit_count != 6'd33) begin
        bit_count <= bit_count + 6'd1;
      end
    end else begin
      bit_count <= '0;
    end
  end

  assign frame_start = ring_frame & (bit_count == 6'd0);

  // A frame that starts while a command is still open is discarded whole.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_busy <= 1'b0;
    end else if (frame_start) begin
      frame_busy <= pending;
    end
  end

  assign execute = ~ring_frame & (bit_count == 6'd32) & ~frame_busy;

  // DECODE
  // A command with a nonzero reserved field is outside the map.
  assign cmd_write = command[31];
  assign cmd_addr = command[27:16];
  assign cmd_data = command[15:0];
  assign ring_hit = (command[30:18] == '0);
  assign smp_hit = (command[30:20] == 11'h010) & (cmd_addr[3:0] != 4'h3) & (cmd_addr[3:0] <= 4'hD);
  assign core_hit = (command[30:19] == 12'h040) & (cmd_addr[2:0] <= 3'd4);

  // CLK_SEL changes only while acquisition is idle, and a sample domain held
  // in reset counts as idle, so the first selection after rst_n is accepted.
  assign clk_sel_locked = cmd_write & (cmd_addr[1:0] == 2'd1) & ~acq_idle_ring & smp_rst_ring_n;
  assign ring_accept = ring_hit & ~clk_sel_locked;

  // A domain takes a request only out of reset, with its clock selected and its
  // previous handshake closed.
  assign smp_ready = smp_rst_ring_n & (clk_sel_now_ring[0] ^ clk_sel_now_ring[1]) & ~smp_open;
  assign core_ready = core_rst_ring_n & ~core_open;
  assign smp_start = execute & smp_hit & smp_ready;
  assign core_start = execute & core_hit & core_ready;

  // RING REGISTERS
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      clk_sel <= 2'd0;
      ring_core_rst <= 1'b0;
      ring_smp_rst <= 1'b0;
    end else if (execute & ring_accept & cmd_write) begin
      case (cmd_addr[1:0])
        2'd1: begin
          clk_sel <= cmd_data[1:0];
        end
        2'd2: begin
          ring_core_rst <= cmd_data[0];
          ring_smp_rst <= cmd_data[1];
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    case (cmd_addr[1:0])
      2'd0: ring_rdata = CHIP_ID;
      2'd1: ring_rdata = {14'd0, clk_sel};
      2'd2: ring_rdata = {14'd0, ring_smp_rst, ring_core_rst};
      default: ring_rdata = {11'd0, acq_idle_ring, ~smp_rst_ring_n, ~core_rst_ring_n, clk_sel_now_ring};
    endcase
  end

  // STATUS SYNCHRONIZERS
  acq_sync #(
    .WIDTH(2)
  ) u_clk_sel_now_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(clk_sel_now),
    .q(clk_sel_now_ring)
  );

  acq_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_acq_idle_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(acq_idle_smp),
    .q(acq_idle_ring)
  );

  // SAMPLE HANDSHAKE
  // Toggle request and acknowledge. Each half is cleared by its own domain's
  // reset, and the ring half also by the sample reset through its synchronizer.
  always_ff @(posedge ring_clk or negedge smp_rst_ring_n) begin
    if (!smp_rst_ring_n) begin
      smp_request <= 1'b0;
    end else if (smp_start) begin
      smp_request <= ~smp_request;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      smp_addr <= '0;
      smp_write <= 1'b0;
      smp_wdata <= '0;
    end else if (smp_start) begin
      smp_addr <= cmd_addr[3:0];
      smp_write <= cmd_write;
      smp_wdata <= cmd_data;
    end
  end

  acq_sync u_smp_ack_sync (
    .clk(ring_clk),
    .rst_n(smp_rst_ring_n),
    .d(smp_ack),
    .q(smp_ack_ring)
  );

  assign smp_open = smp_request ^ smp_ack_ring;

  acq_ring_smp u_smp (
    .smp_clk(smp_clk),
    .smp_rst_n(smp_rst_n),
    .request(smp_request),
    .addr(smp_addr),
    .write(smp_write),
    .wdata(smp_wdata),
    .ack(smp_ack),
    .refused(smp_refused),
    .rdata(smp_rdata),
    .cfg_run(cfg_run),
    .cfg_freq(cfg_freq),
    .cfg_freq_max(cfg_freq_max),
    .cfg_freq_min(cfg_freq_min),
    .cfg_freq_load(cfg_freq_load),
    .cfg_lpf_shift(cfg_lpf_shift),
    .cfg_kp_shift(cfg_kp_shift),
    .cfg_ki_left(cfg_ki_left),
    .cfg_lock_thresh(cfg_lock_thresh),
    .cfg_baseline_shift(cfg_baseline_shift),
    .cfg_edge_last(cfg_edge_last),
    .tbl_we(tbl_we),
    .tbl_re(tbl_re),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_rdata(tbl_rdata),
    .nco_phase(nco_phase),
    .nco_freq(nco_freq),
    .locked(locked),
    .acq_state(acq_state),
    .start_pending(start_pending),
    .pairs_dropped(pairs_dropped),
    .acq_idle(acq_idle_smp)
  );

  // CORE HANDSHAKE
  always_ff @(posedge ring_clk or negedge core_rst_ring_n) begin
    if (!core_rst_ring_n) begin
      core_request <= 1'b0;
    end else if (core_start) begin
      core_request <= ~core_request;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      core_addr <= '0;
    end else if (core_start) begin
      core_addr <= cmd_addr[2:0];
    end
  end

  acq_sync u_core_ack_sync (
    .clk(ring_clk),
    .rst_n(core_rst_ring_n),
    .d(core_ack),
    .q(core_ack_ring)
  );

  assign core_open = core_request ^ core_ack_ring;

  acq_ring_core u_core (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .request(core_request),
    .addr(core_addr),
    .ack(core_ack),
    .rdata(core_rdata),
    .core_state(core_state),
    .search_busy(search_busy),
    .gates_open(gates_open),
    .queue_depth(queue_depth),
    .pairs_done(pairs_done),
    .search_cycles(search_cycles),
    .search_max(search_max),
    .lag_value(lag_value),
    .lag_found(lag_found)
  );

  // COMMAND RESULT
  // The response always describes the last command that was taken. A command
  // still open at a frame start is reported busy.
  assign target_closed = pending_core ? ~core_open : ~smp_open;
  assign target_refused = ~pending_core & smp_refused;
  assign target_rdata = pending_core ? core_rdata : smp_rdata;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pending <= 1'b0;
      pending_core <= 1'b0;
      wait_count <= '0;
      resp_done <= 1'b0;
      resp_refused <= 1'b0;
      resp_write <= 1'b0;
      resp_addr <= '0;
      resp_data <= '0;
    end else if (execute) begin
      pending <= smp_start | core_start;
      pending_core <= core_start;
      wait_count <= '0;
      resp_done <= ring_accept;
      resp_refused <= ~ring_accept & ~smp_start & ~core_start;
      resp_write <= cmd_write;
      resp_addr <= cmd_addr;
      resp_data <= (ring_accept & ~cmd_write) ? ring_rdata : '0;
    end else if (pending) begin
      if (target_closed) begin
        pending <= 1'b0;
        resp_done <= ~target_refused;
        resp_refused <= target_refused;
        resp_data <= (resp_write | target_refused) ? '0 : target_rdata;
      end else if (wait_count == TIMEOUT_LAST) begin
        pending <= 1'b0;
        resp_refused <= 1'b1;
      end else begin
        wait_count <= wait_count + 5'd1;
      end
    end
  end

  // RESPONSE SHIFTER
  assign response = {resp_done, resp_refused, pending, resp_write, resp_addr, resp_data};

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      out_shift <= '0;
      ring_out <= 1'b0;
    end else if (frame_start) begin
      out_shift <= response[30:0];
      ring_out <= response[31];
    end else if (ring_frame) begin
      out_shift <= {out_shift[29:0], 1'b0};
      ring_out <= out_shift[30];
    end else begin
      ring_out <= 1'b0;
    end
  end

endmodule
