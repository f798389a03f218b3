// Core-side acquisition state, line bookkeeping and job queue.
module acq_control (
  input  logic        clk,               // ungated core_clk
  input  logic        rst_n,             // core_rst_n

  input  logic        smp_active,        // sample domain
  output logic        core_idle,
  output logic [2:0]  buf_busy,
  output logic        core_gate_en,

  input  logic [3:0]  rd_line_start_ch,
  input  logic [3:0]  rd_line_done_ch,
  input  logic [3:0]  rd_pair_drop_ch,
  input  logic        rd_line_dir_ch0,   // equal in all partitions
  input  logic [1:0]  rd_line_buf_ch0,   // equal in all partitions
  input  logic [3:0]  rd_idle_ch,

  output logic        peak_start,
  output logic [1:0]  peak_fbuf,
  output logic [1:0]  peak_bbuf,
  input  logic        peak_done,

  output logic        host_start,
  output logic [1:0]  host_buf,
  output logic        host_shift,
  input  logic        host_done,
  input  logic        host_busy,

  output logic [1:0]  core_state,
  output logic        search_busy,
  output logic        gates_open,
  output logic [2:0]  queue_depth,
  output logic [15:0] pairs_done,
  output logic [15:0] search_cycles,
  output logic [15:0] search_max
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RUNNING = 2'd1;
  localparam logic [1:0] DRAINING = 2'd2;

  logic        active;
  logic [3:0]  line_start_q;
  logic [3:0]  line_done_q;
  logic [3:0]  pair_drop_q;
  logic        line_dir_q;
  logic [1:0]  line_buf_q;
  logic [3:0]  idle_q;

  logic        start_ready;
  logic        done_ready;
  logic        drop_ready;
  logic        held_dir;
  logic [1:0]  held_buf;
  logic        event_dir;
  logic [1:0]  event_buf;

  logic        forward_start;
  logic        backward_report;
  logic        queue_room;
  logic        backward_start;
  logic        backward_refused;
  logic        backward_end;
  logic        pair_forward;
  logic        pair_backward;
  logic [1:0]  pair_fbuf;
  logic [1:0]  pair_bbuf;
  logic [2:0]  fbuf_mask;
  logic [2:0]  bbuf_mask;
  logic [2:0]  pair_hold;
  logic [2:0]  read_hold;
  logic [2:0]  search_hold;

  logic [1:0]  queue_head;
  logic [2:0]  queue_count;
  logic [1:0]  queue_tail;
  logic [1:0]  queue_next;
  logic        queue_search [4];
  logic        queue_shift [4];
  logic [1:0]  queue_buffer [4];
  logic [1:0]  queue_backward [4];
  logic        job_running;
  logic        job_search;
  logic        job_shift;
  logic [1:0]  job_buffer;
  logic [1:0]  job_backward;
  logic [2:0]  job_mask;
  logic        job_finish;
  logic        read_finish;
  logic        search_finish;
  logic        dispatch;

  logic [1:0]  state;
  logic [1:0]  state_next;
  logic        drained;
  logic        to_idle;

  // ACTIVITY FROM THE SAMPLE SIDE
  acq_sync u_active_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(smp_active),
    .q(active)
  );

  // PARTITION INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start_q <= '0;
      line_done_q <= '0;
      pair_drop_q <= '0;
      line_dir_q <= 1'b0;
      line_buf_q <= '0;
      idle_q <= '0;
    end else begin
      line_start_q <= rd_line_start_ch;
      line_done_q <= rd_line_done_ch;
      pair_drop_q <= rd_pair_drop_ch;
      line_dir_q <= rd_line_dir_ch0;
      line_buf_q <= rd_line_buf_ch0;
      idle_q <= rd_idle_ch;
    end
  end

  // REPORT JOIN
  acq_ctl_join u_start_join (
    .clk(clk),
    .rst_n(rst_n),
    .report(line_start_q),
    .ready(start_ready)
  );

  acq_ctl_join u_done_join (
    .clk(clk),
    .rst_n(rst_n),
    .report(line_done_q),
    .ready(done_ready)
  );

  acq_ctl_join u_drop_join (
    .clk(clk),
    .rst_n(rst_n),
    .report(pair_drop_q),
    .ready(drop_ready)
  );

  // Direction and buffer come with partition 0's start report.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_dir <= 1'b0;
      held_buf <= '0;
    end else if (line_start_q[0]) begin
      held_dir <= line_dir_q;
      held_buf <= line_buf_q;
    end
  end

  assign event_dir = line_start_q[0] ? line_dir_q : held_dir;
  assign event_buf = line_start_q[0] ? line_buf_q : held_buf;

  // PAIR STATE
  // A forward start replaces an open pair, also when the pair's end or drop
  // is joined in the same cycle. A backward report without its forward line
  // is ignored, so the bookkeeping rejoins at a forward line after a core
  // reset.
  // A pair queues three jobs, one at the backward start and two at its end,
  // so a backward start is taken only with at most one job waiting. Otherwise
  // the pair ends as if dropped, to avoid overrunning the queue. The sample
  // side's buffer claims keep this from happening in operation.
  assign forward_start = start_ready & ~event_dir;
  assign backward_report = start_ready & event_dir & pair_forward & ~pair_backward;
  assign queue_room = queue_count <= 3'd1;
  assign backward_start = backward_report & queue_room;
  assign backward_refused = backward_report & ~queue_room;
  assign backward_end = done_ready & pair_backward;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_forward <= 1'b0;
      pair_backward <= 1'b0;
      pair_fbuf <= '0;
      pair_bbuf <= '0;
    end else if (forward_start) begin
      pair_forward <= 1'b1;
      pair_backward <= 1'b0;
      pair_fbuf <= event_buf;
    end else if (backward_start) begin
      pair_backward <= 1'b1;
      pair_bbuf <= event_buf;
    end else if (backward_end | drop_ready | backward_refused) begin
      pair_forward <= 1'b0;
      pair_backward <= 1'b0;
    end
  end

  // BUFFER HOLDS
  assign fbuf_mask = 3'b001 << pair_fbuf;
  assign bbuf_mask = 3'b001 << pair_bbuf;
  assign job_mask = 3'b001 << job_buffer;

  assign pair_hold = (pair_forward ? fbuf_mask : 3'b000) | (pair_backward ? bbuf_mask : 3'b000);

  // A drop after the backward start leaves the forward readout queued, and
  // its read hold keeps the forward buffer until that readout is done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_hold <= '0;
      search_hold <= '0;
      buf_busy <= '0;
    end else begin
      read_hold <= (read_hold & ~(read_finish ? job_mask : 3'b000))
                 | (backward_start ? fbuf_mask : 3'b000)
                 | (backward_end ? bbuf_mask : 3'b000);
      search_hold <= (search_hold & ~(search_finish ? job_mask : 3'b000))
                   | (backward_end ? fbuf_mask : 3'b000);
      buf_busy <= pair_hold | read_hold | search_hold;
    end
  end

  // JOB QUEUE
  // The forward readout is queued at the backward start, the search and the
  // aligned backward readout together at the backward end.
  assign queue_tail = queue_head + queue_count[1:0];
  assign queue_next = queue_tail + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        queue_search[i] <= 1'b0;
        queue_shift[i] <= 1'b0;
        queue_buffer[i] <= '0;
        queue_backward[i] <= '0;
      end
    end else begin
      if (backward_start | backward_end) begin
        queue_search[queue_tail] <= backward_end;
        queue_shift[queue_tail] <= 1'b0;
        queue_buffer[queue_tail] <= pair_fbuf;
        queue_backward[queue_tail] <= pair_bbuf;
      end
      if (backward_end) begin
        queue_search[queue_next] <= 1'b0;
        queue_shift[queue_next] <= 1'b1;
        queue_buffer[queue_next] <= pair_bbuf;
        queue_backward[queue_next] <= pair_bbuf;
      end
    end
  end

  // JOB DISPATCH
  assign job_finish = job_running & (job_search ? peak_done : host_done);
  assign read_finish = job_finish & ~job_search;
  assign search_finish = job_finish & job_search;
  assign dispatch = (~job_running | job_finish) & (queue_count != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + {1'b0, dispatch};
      queue_count <= queue_count
                   + {1'b0, backward_end, backward_start}
                   - {2'b00, dispatch};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_running <= 1'b0;
      job_search <= 1'b0;
      job_shift <= 1'b0;
      job_buffer <= '0;
      job_backward <= '0;
    end else if (dispatch) begin
      job_running <= 1'b1;
      job_search <= queue_search[queue_head];
      job_shift <= queue_shift[queue_head];
      job_buffer <= queue_buffer[queue_head];
      job_backward <= queue_backward[queue_head];
    end else if (job_finish) begin
      job_running <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_start <= 1'b0;
      host_start <= 1'b0;
    end else begin
      peak_start <= dispatch & queue_search[queue_head];
      host_start <= dispatch & ~queue_search[queue_head];
    end
  end

  assign peak_fbuf = job_buffer;
  assign peak_bbuf = job_backward;
  assign host_buf = job_buffer;
  assign host_shift = job_shift;

  // CORE STATE
  // The sample side stops only after a pair's backward line end or drop, so
  // an open pair means that its last report is still on the way, however
  // long the partitions' FIFOs take.
  assign drained = (queue_count == 3'd0)
                 & ~job_running
                 & ~pair_forward
                 & (&idle_q)
                 & ~host_busy;

  assign to_idle = (state == DRAINING) & drained;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (active) begin
          state_next = RUNNING;
        end
      end
      RUNNING: begin
        if (!active) begin
          state_next = DRAINING;
        end
      end
      default: begin                    // DRAINING
        if (active) begin
          state_next = RUNNING;
        end else if (to_idle) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      core_idle <= 1'b1;
      core_gate_en <= 1'b0;
      gates_open <= 1'b0;
    end else begin
      state <= state_next;
      core_idle <= (state_next == IDLE);
      core_gate_en <= (state_next != IDLE);
      gates_open <= core_gate_en;
    end
  end

  // STATUS
  assign core_state = state;
  assign search_busy = job_running & job_search;
  assign queue_depth = queue_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pairs_done <= '0;
    end else if (read_finish & job_shift) begin
      pairs_done <= pairs_done + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_cycles <= '0;
    end else if (dispatch & queue_search[queue_head]) begin
      search_cycles <= '0;
    end else if (search_busy & ~peak_done & (search_cycles != 16'hFFFF)) begin
      search_cycles <= search_cycles + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_max <= '0;
    end else if (search_cycles > search_max) begin
      search_max <= search_cycles;
    end
  end

endmodule
