// Boundary generator that turns the NCO phase into pixel events for the partitions.
module acq_boundary (
  input  logic        smp_clk,            // ungated root
  input  logic        smp_bnd_gclk,       // gated branch of the compare and weight logic
  input  logic        smp_rst_n,
  input  logic [31:0] nco_phase,
  input  logic [31:0] nco_freq,
  input  logic [47:0] pmt_data,
  input  logic        cfg_run,
  input  logic [15:0] cfg_edge_last,
  input  logic        tbl_we,
  input  logic        tbl_re,
  input  logic [9:0]  tbl_addr,
  input  logic [15:0] tbl_wdata,
  output logic [15:0] tbl_rdata,
  output logic [1:0]  acq_state,
  output logic        start_pending,
  output logic [15:0] pairs_dropped,
  output logic        smp_gate_en,
  output logic        smp_active,
  input  logic        core_idle,
  input  logic [2:0]  buf_busy,
  output logic [47:0] smp_data,
  output logic        evt_start,
  output logic        evt_close,
  output logic        evt_end,
  output logic        evt_drop,
  output logic        evt_inside,
  output logic        evt_dir,
  output logic [1:0]  evt_buf,
  output logic [9:0]  evt_index,
  output logic [7:0]  evt_weight
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ARMED = 2'd1;
  localparam logic [1:0] RUNNING = 2'd2;
  localparam logic [1:0] STOPPING = 2'd3;

  localparam logic [1:0] STOP_PAIR = 2'd0;
  localparam logic [1:0] STOP_DRAIN = 2'd1;
  localparam logic [1:0] STOP_CLOSED = 2'd2;

  // The last event leaves the output register 5 cycles after its compare, and
  // the partitions' front ends need 16 more, so the gates stay open 24 cycles.
  localparam logic [4:0] DRAIN_CYCLES = 5'd24;
  localparam logic [4:0] CLOSE_CYCLES = 5'd6;

  localparam logic [2:0] LINE_FLIP = 3'd0;
  localparam logic [2:0] LINE_WAIT_FWD = 3'd1;
  localparam logic [2:0] LINE_FWD = 3'd2;
  localparam logic [2:0] LINE_WAIT_BWD = 3'd3;
  localparam logic [2:0] LINE_BWD = 3'd4;

  localparam int PMT_DELAY = 5;

  typedef struct packed {
    logic       start;
    logic       close;
    logic       last;
    logic       drop;
    logic       in_line;
    logic       backward;
    logic [1:0] buffer;
    logic [9:0] index;
  } pixel_event_t;

  // Acquisition state (ungated)
  logic [1:0]  state;
  logic [1:0]  stop_phase;
  logic [4:0]  stop_count;
  logic        gate_en;
  logic        gate_on;               // the gated branch clocks at the end of this cycle
  logic        restart;               // first gated cycle of an acquisition
  logic        bnd_run;
  logic        core_idle_sync;
  logic [2:0]  buf_busy_sync;
  logic [1:0]  next_state;
  logic [1:0]  next_stop_phase;
  logic [4:0]  next_stop_count;
  logic        next_gate_en;

  // Sample stage (gated)
  logic [30:0] sweep;                 // x_n
  logic        half_backward;         // theta_n[31]
  logic        prev_backward;
  logic [31:0] freq_hold;
  logic [31:0] freq_prev;             // f_n-1

  // Line state (gated)
  logic [2:0]  line_state;
  logic [9:0]  pixel;
  logic [1:0]  buffer;
  logic        pair_silent;           // the pair is not sent to the partitions
  logic [15:0] drop_count;
  logic [2:0]  claimed;               // handed out, core side's hold not yet seen
  logic [2:0][7:0] claim_count;

  // Edge stream
  logic [15:0] head_edge;
  logic        head_valid;
  logic [15:0] first_edge;
  logic        first_valid;
  logic        pop;
  logic        flush;
  logic        flush_backward;

  // Compare
  logic [15:0] sweep_high;
  logic        last_sample;
  logic        pairs_allowed;
  logic        flip;
  logic        wait_fwd;
  logic        line_open;
  logic        reach;
  logic        start_fwd;
  logic        start_bwd;
  logic        expire;
  logic        close;
  logic        line_end;
  logic        buffer_free;
  logic        accept;
  logic        refuse_fwd;
  logic        drop_marker;
  logic        pair_idle;
  logic [1:0]  buffer_up;
  logic [1:0]  buffer_down;
  logic [15:0] edge_select;
  logic [30:0] edge_position;
  logic [30:0] minuend;
  logic [30:0] subtrahend;
  logic [32:0] distance;              // d
  pixel_event_t event_now;

  // Event pipeline (gated)
  pixel_event_t [3:0] event_pipe;
  logic [32:0] distance_reg;
  logic [31:0] divisor_reg;
  logic [33:0] triple_reg;
  logic [7:0]  weight;
  logic [PMT_DELAY-1:0][47:0] pmt_pipe;

  // SYNCHRONIZERS
  acq_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_core_idle_sync (
    .clk(smp_clk),
    .rst_n(smp_rst_n),
    .d(core_idle),
    .q(core_idle_sync)
  );

  acq_sync #(
    .WIDTH(3),
    .RESET_VALUE(3'b111)
  ) u_buf_busy_sync (
    .clk(smp_clk),
    .rst_n(smp_rst_n),
    .d(buf_busy),
    .q(buf_busy_sync)
  );

  // ACQUISITION STATE
  always_comb begin
    next_state = state;
    next_stop_phase = stop_phase;
    next_stop_count = stop_count;
    next_gate_en = gate_en;
    case (state)
      IDLE: begin
        if (cfg_run) begin
          next_state = ARMED;
          next_gate_en = 1'b1;
        end
      end
      ARMED: begin
        if (!cfg_run) begin
          next_state = STOPPING;
          next_stop_phase = STOP_PAIR;
        end else if (bnd_run && start_fwd) begin
          next_state = RUNNING;
        end
      end
      RUNNING: begin
        if (!cfg_run) begin
          next_state = STOPPING;
          next_stop_phase = STOP_PAIR;
        end
      end
      default: begin
        case (stop_phase)
          STOP_PAIR: begin
            if (bnd_run && pair_idle) begin
              next_stop_phase = STOP_DRAIN;
              next_stop_count = DRAIN_CYCLES - 5'd1;
            end
          end
          STOP_DRAIN: begin
            if (stop_count == 5'd0) begin
              next_stop_phase = STOP_CLOSED;
              next_stop_count = CLOSE_CYCLES - 5'd1;
              next_gate_en = 1'b0;
            end else begin
              next_stop_count = stop_count - 5'd1;
            end
          end
          default: begin
            if (stop_count != 5'd0) begin
              next_stop_count = stop_count - 5'd1;
            end else if (core_idle_sync) begin
              next_state = IDLE;
            end
          end
        endcase
      end
    endcase
  end

  // smp_gate_en opens the gates one cycle later, so gate_on follows it by one
  // cycle and marks the cycles whose ending edge reaches the gated branch.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      state <= IDLE;
      stop_phase <= STOP_PAIR;
      stop_count <= '0;
      gate_en <= 1'b0;
      smp_active <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      state <= next_state;
      stop_phase <= next_stop_phase;
      stop_count <= next_stop_count;
      gate_en <= next_gate_en;
      smp_active <= next_gate_en || gate_en;
      start_pending <= cfg_run && next_state == STOPPING;
    end
  end

  // gate_on and restart enable the edge table's prefetch reads, so they have
  // no asynchronous reset, which would move the table's enable between clock
  // edges. gate_en is low in reset, so both clear at the next edge.
  always_ff @(posedge smp_clk) begin
    gate_on <= gate_en;
    restart <= gate_en && !gate_on;
  end

  assign bnd_run = gate_on && !restart;
  assign smp_gate_en = gate_en;
  assign acq_state = state;

  // RESTART ALIGNMENT
  // Only the gated branch reads restart, so a restart outside a cycle that ends
  // with a gated edge would be lost. The gates open a cycle after gate_en.
  // Kept out of synthesis, where even an empty process moves ABC's netlist.
`ifndef SYNTHESIS
  // Checked only after the first reset, since a random start can begin with
  // smp_rst_n high.
  logic reset_seen = 1'b0;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) reset_seen <= 1'b1;
  end

  always_ff @(posedge smp_clk) begin
    if (reset_seen && smp_rst_n) assert (!restart || gate_on);
  end
`endif

  // SAMPLE STAGE
  always_ff @(posedge smp_bnd_gclk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      sweep <= '0;
      half_backward <= 1'b0;
      freq_hold <= '0;
      freq_prev <= '0;
    end else begin
      sweep <= nco_phase[31] ? ~nco_phase[30:0] : nco_phase[30:0];
      half_backward <= nco_phase[31];
      freq_hold <= nco_freq;
      freq_prev <= freq_hold;
    end
  end

  // EDGE STREAM
  acq_bnd_fetch u_fetch (
    .smp_clk(smp_clk),
    .smp_bnd_gclk(smp_bnd_gclk),
    .smp_rst_n(smp_rst_n),
    .tbl_we(tbl_we),
    .tbl_re(tbl_re),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_rdata(tbl_rdata),
    .cfg_edge_last(cfg_edge_last),
    .fetch_enable(bnd_run),
    .restart(restart),
    .pop(pop),
    .flush(flush),
    .flush_backward(flush_backward),
    .head_edge(head_edge),
    .head_valid(head_valid),
    .first_edge(first_edge),
    .first_valid(first_valid)
  );

  // COMPARE
  // Pixel edges are multiples of 2^15, so the compares use x[30:15] alone.
  // The last sample of a half ends an open line, which keeps every line
  // inside its own half even when its last edge lies beyond the turn.
  assign sweep_high = sweep[30:15];
  assign last_sample = half_backward != nco_phase[31];
  assign pairs_allowed = state == ARMED || state == RUNNING;
  assign flip = line_state == LINE_FLIP && prev_backward && !half_backward && first_valid;
  assign wait_fwd = line_state == LINE_WAIT_FWD || flip;
  assign line_open = line_state == LINE_FWD || line_state == LINE_BWD;
  assign reach = line_state == LINE_BWD ? sweep_high < head_edge : sweep_high >= head_edge;

  assign start_fwd = wait_fwd && pairs_allowed && !half_backward && !last_sample && sweep_high >= first_edge;
  assign start_bwd = line_state == LINE_WAIT_BWD && half_backward && !last_sample && sweep_high < cfg_edge_last;
  assign expire = line_state == LINE_WAIT_BWD && half_backward && last_sample;
  assign close = line_open && ((head_valid && reach) || last_sample);
  assign line_end = close && (last_sample || pixel == (line_state == LINE_BWD ? 10'd0 : 10'd1023));

  // BUFFERS AND DROPS
  assign buffer_free = !buf_busy_sync[buffer] && !claimed[buffer];
  assign accept = (start_fwd || (start_bwd && !pair_silent)) && buffer_free;
  assign refuse_fwd = start_fwd && !buffer_free;
  assign drop_marker = (start_bwd || expire) && !pair_silent && !(start_bwd && buffer_free);
  assign pair_idle = line_state == LINE_FLIP || line_state == LINE_WAIT_FWD || pair_silent;
  assign buffer_up = buffer == 2'd2 ? 2'd0 : buffer + 2'd1;
  assign buffer_down = buffer == 2'd0 ? 2'd2 : buffer - 2'd1;

  assign pop = bnd_run && close && !line_end;
  assign flush = bnd_run && (line_end || expire);
  assign flush_backward = line_state == LINE_FWD;

  always_ff @(posedge smp_bnd_gclk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      prev_backward <= 1'b0;
      line_state <= LINE_FLIP;
      pixel <= '0;
      buffer <= '0;
      pair_silent <= 1'b0;
    end else if (restart) begin
      prev_backward <= 1'b0;
      line_state <= LINE_FLIP;
      pixel <= '0;
      buffer <= '0;
      pair_silent <= 1'b0;
    end else begin
      prev_backward <= half_backward;

      case (line_state)
        LINE_FLIP,
        LINE_WAIT_FWD: begin
          if (start_fwd) begin
            line_state <= LINE_FWD;
          end else if (flip) begin
            line_state <= LINE_WAIT_FWD;
          end
        end
        LINE_FWD: begin
          if (line_end) begin
            line_state <= LINE_WAIT_BWD;
          end
        end
        LINE_WAIT_BWD: begin
          if (start_bwd) begin
            line_state <= LINE_BWD;
          end else if (expire) begin
            line_state <= LINE_WAIT_FWD;
          end
        end
        default: begin
          if (line_end) begin
            line_state <= LINE_WAIT_FWD;
          end
        end
      endcase

      if (start_fwd) begin
        pixel <= 10'd0;
      end else if (start_bwd) begin
        pixel <= 10'd1023;
      end else if (close) begin
        pixel <= line_state == LINE_BWD ? pixel - 10'd1 : pixel + 10'd1;
      end

      if (accept) begin
        buffer <= buffer_up;
      end else if (drop_marker) begin
        buffer <= buffer_down;
      end

      if (start_fwd) begin
        pair_silent <= !buffer_free;
      end else if (drop_marker) begin
        pair_silent <= 1'b1;
      end
    end
  end

  // BUFFER CLAIMS
  // The core side's hold on a buffer reaches buf_busy_sync only after the
  // line start has passed the partitions, so a buffer handed out stays
  // claimed here until its hold has been seen. A hold too short to be
  // sampled, or a start that the core side never joins, ends the claim after
  // 255 cycles instead. Claims survive a restart, since the core side's holds
  // do.
  always_ff @(posedge smp_bnd_gclk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      claimed <= '0;
      claim_count <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (accept && !restart && buffer == 2'(i)) begin
          claimed[i] <= 1'b1;
          claim_count[i] <= 8'd255;
        end else if (claimed[i]) begin
          claimed[i] <= !buf_busy_sync[i] && claim_count[i] != 8'd0;
          claim_count[i] <= claim_count[i] - 8'd1;
        end
      end
    end
  end

  // Dropped pairs survive a restart and clear only with the sample reset.
  always_ff @(posedge smp_bnd_gclk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      drop_count <= '0;
    end else if (!restart && (refuse_fwd || drop_marker) && drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  assign pairs_dropped = drop_count;

  // WEIGHT DISTANCE
  // d = X - x_n + f forward and x_n + f - X backward, in 33 bits.
  assign edge_select = line_open ? head_edge : (half_backward ? cfg_edge_last : first_edge);
  assign edge_position = {edge_select, 15'd0};
  assign minuend = half_backward ? sweep : edge_position;
  assign subtrahend = half_backward ? edge_position : sweep;
  assign distance = {2'b00, minuend} - {2'b00, subtrahend} + {1'b0, freq_prev};

  // EVENT PIPELINE
  always_comb begin
    event_now = '0;
    if (!restart) begin
      event_now.start = accept;
      event_now.close = close && !pair_silent;
      event_now.last = line_end && !pair_silent;
      event_now.drop = drop_marker;
      event_now.in_line = accept || (line_open && !pair_silent);
      event_now.backward = (accept || (close && !pair_silent)) && half_backward;
      event_now.buffer = accept ? buffer : 2'd0;
      event_now.index = (close && !pair_silent) ? pixel : 10'd0;
    end
  end

  always_ff @(posedge smp_bnd_gclk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      event_pipe <= '0;
      distance_reg <= '0;
      divisor_reg <= '0;
      triple_reg <= '0;
    end else begin
      event_pipe[0] <= event_now;
      event_pipe[1] <= event_pipe[0];
      event_pipe[2] <= event_pipe[1];
      event_pipe[3] <= event_pipe[2];
      distance_reg <= distance;
      divisor_reg <= freq_prev;
      triple_reg <= {1'b0, freq_prev, 1'b0} + {2'b00, freq_prev};
    end
  end

  acq_bnd_divider u_divider (
    .clk(smp_bnd_gclk),
    .rst_n(smp_rst_n),
    .active(event_pipe[0].start || event_pipe[0].close),
    .dividend(distance_reg),
    .divisor(divisor_reg),
    .divisor_triple(triple_reg),
    .weight(weight)
  );

  // SAMPLE DELAY
  always_ff @(posedge smp_bnd_gclk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      pmt_pipe <= '0;
    end else begin
      pmt_pipe[0] <= pmt_data;
      for (int i = 1; i < PMT_DELAY; i++) begin
        pmt_pipe[i] <= pmt_pipe[i - 1];
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge smp_bnd_gclk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      smp_data <= '0;
      evt_start <= 1'b0;
      evt_close <= 1'b0;
      evt_end <= 1'b0;
      evt_drop <= 1'b0;
      evt_inside <= 1'b0;
      evt_dir <= 1'b0;
      evt_buf <= '0;
      evt_index <= '0;
      evt_weight <= '0;
    end else begin
      smp_data <= pmt_pipe[PMT_DELAY - 1];
      evt_start <= event_pipe[3].start;
      evt_close <= event_pipe[3].close;
      evt_end <= event_pipe[3].last;
      evt_drop <= event_pipe[3].drop;
      evt_inside <= event_pipe[3].in_line;
      evt_dir <= event_pipe[3].backward;
      evt_buf <= event_pipe[3].buffer;
      evt_index <= event_pipe[3].index;
      evt_weight <= weight;
    end
  end

endmodule
