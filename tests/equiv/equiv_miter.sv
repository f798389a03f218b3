// Release 2.2's tracker and ring sample registers beside the current ones.
module equiv_miter (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        request,
  input  logic [3:0]  addr,
  input  logic        write,
  input  logic [15:0] wdata,
  input  logic [11:0] pos_data,
  input  logic [15:0] tbl_rdata,
  input  logic [1:0]  acq_state,
  input  logic        start_pending,
  input  logic [15:0] pairs_dropped
);

  localparam logic signed [21:0] MIX_LIMIT = 22'sd1046528;           // 2048 * 511
  localparam logic signed [30:0] AMPLITUDE_LIMIT = 31'sd1071644672;  // MIX_LIMIT * 1024

  logic        ref_ack;
  logic        ref_refused;
  logic [15:0] ref_rdata;
  logic        ref_cfg_run;
  logic [31:0] ref_cfg_freq;
  logic        ref_cfg_freq_load;
  logic [3:0]  ref_cfg_lpf_shift;
  logic [4:0]  ref_cfg_kp_shift;
  logic [4:0]  ref_cfg_ki_shift;
  logic [15:0] ref_cfg_lock_thresh;
  logic [3:0]  ref_cfg_baseline_shift;
  logic [15:0] ref_cfg_edge_last;
  logic        ref_tbl_we;
  logic        ref_tbl_re;
  logic [9:0]  ref_tbl_addr;
  logic [15:0] ref_tbl_wdata;
  logic        ref_acq_idle;
  logic [31:0] ref_nco_phase;
  logic [31:0] ref_nco_freq;
  logic        ref_locked;

  logic        new_ack;
  logic        new_refused;
  logic [15:0] new_rdata;
  logic        new_cfg_run;
  logic [31:0] new_cfg_freq;
  logic [31:0] new_cfg_freq_max;
  logic [31:0] new_cfg_freq_min;
  logic        new_cfg_freq_load;
  logic [3:0]  new_cfg_lpf_shift;
  logic [4:0]  new_cfg_kp_shift;
  logic [5:0]  new_cfg_ki_left;
  logic [15:0] new_cfg_lock_thresh;
  logic [3:0]  new_cfg_baseline_shift;
  logic [15:0] new_cfg_edge_last;
  logic        new_tbl_we;
  logic        new_tbl_re;
  logic [9:0]  new_tbl_addr;
  logic [15:0] new_tbl_wdata;
  logic        new_acq_idle;
  logic [31:0] new_nco_phase;
  logic [31:0] new_nco_freq;
  logic        new_locked;

  // RELEASE 2.2
  acq_ring_smp_r22 u_ref_smp (
    .smp_clk(smp_clk),
    .smp_rst_n(smp_rst_n),
    .request(request),
    .addr(addr),
    .write(write),
    .wdata(wdata),
    .ack(ref_ack),
    .refused(ref_refused),
    .rdata(ref_rdata),
    .cfg_run(ref_cfg_run),
    .cfg_freq(ref_cfg_freq),
    .cfg_freq_load(ref_cfg_freq_load),
    .cfg_lpf_shift(ref_cfg_lpf_shift),
    .cfg_kp_shift(ref_cfg_kp_shift),
    .cfg_ki_shift(ref_cfg_ki_shift),
    .cfg_lock_thresh(ref_cfg_lock_thresh),
    .cfg_baseline_shift(ref_cfg_baseline_shift),
    .cfg_edge_last(ref_cfg_edge_last),
    .tbl_we(ref_tbl_we),
    .tbl_re(ref_tbl_re),
    .tbl_addr(ref_tbl_addr),
    .tbl_wdata(ref_tbl_wdata),
    .tbl_rdata(tbl_rdata),
    .nco_phase(ref_nco_phase[31:16]),
    .nco_freq(ref_nco_freq[31:16]),
    .locked(ref_locked),
    .acq_state(acq_state),
    .start_pending(start_pending),
    .pairs_dropped(pairs_dropped),
    .acq_idle(ref_acq_idle)
  );

  acq_tracker_r22 u_ref_tracker (
    .smp_clk(smp_clk),
    .smp_rst_n(smp_rst_n),
    .pos_data(pos_data),
    .cfg_freq(ref_cfg_freq),
    .cfg_freq_load(ref_cfg_freq_load),
    .cfg_lpf_shift(ref_cfg_lpf_shift),
    .cfg_kp_shift(ref_cfg_kp_shift),
    .cfg_ki_shift(ref_cfg_ki_shift),
    .cfg_lock_thresh(ref_cfg_lock_thresh),
    .nco_phase(ref_nco_phase),
    .nco_freq(ref_nco_freq),
    .locked(ref_locked)
  );

  // RELEASE 3.0
  acq_ring_smp u_new_smp (
    .smp_clk(smp_clk),
    .smp_rst_n(smp_rst_n),
    .request(request),
    .addr(addr),
    .write(write),
    .wdata(wdata),
    .ack(new_ack),
    .refused(new_refused),
    .rdata(new_rdata),
    .cfg_run(new_cfg_run),
    .cfg_freq(new_cfg_freq),
    .cfg_freq_max(new_cfg_freq_max),
    .cfg_freq_min(new_cfg_freq_min),
    .cfg_freq_load(new_cfg_freq_load),
    .cfg_lpf_shift(new_cfg_lpf_shift),
    .cfg_kp_shift(new_cfg_kp_shift),
    .cfg_ki_left(new_cfg_ki_left),
    .cfg_lock_thresh(new_cfg_lock_thresh),
    .cfg_baseline_shift(new_cfg_baseline_shift),
    .cfg_edge_last(new_cfg_edge_last),
    .tbl_we(new_tbl_we),
    .tbl_re(new_tbl_re),
    .tbl_addr(new_tbl_addr),
    .tbl_wdata(new_tbl_wdata),
    .tbl_rdata(tbl_rdata),
    .nco_phase(new_nco_phase[31:16]),
    .nco_freq(new_nco_freq[31:16]),
    .locked(new_locked),
    .acq_state(acq_state),
    .start_pending(start_pending),
    .pairs_dropped(pairs_dropped),
    .acq_idle(new_acq_idle)
  );

  acq_tracker u_new_tracker (
    .smp_clk(smp_clk),
    .smp_rst_n(smp_rst_n),
    .pos_data(pos_data),
    .cfg_freq(new_cfg_freq),
    .cfg_freq_max(new_cfg_freq_max),
    .cfg_freq_min(new_cfg_freq_min),
    .cfg_freq_load(new_cfg_freq_load),
    .cfg_lpf_shift(new_cfg_lpf_shift),
    .cfg_kp_shift(new_cfg_kp_shift),
    .cfg_ki_left(new_cfg_ki_left),
    .cfg_lock_thresh(new_cfg_lock_thresh),
    .nco_phase(new_nco_phase),
    .nco_freq(new_nco_freq),
    .locked(new_locked)
  );

  // RESET
  // The flops are modelled with a synchronous reset and start at their reset
  // values, as after a reset at the start. The reset is also asserted in the
  // first cycle and is free afterwards.
  logic started = 1'b0;

  always_ff @(posedge smp_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume_reset: assume (!smp_rst_n);
    end
  end

  // TABLE RESET
  // The new ring's table registers reset from their own two-flop copy of the
  // reset, so they are compared once the reset has been high at two edges.
  // Until then release 2.2's hold their reset values and the new ones either
  // follow their inputs or take the late reset.
  logic       started_again = 1'b0;
  logic [1:0] reset_history = 2'b00;
  logic       table_compared;

  always_ff @(posedge smp_clk) begin
    started_again <= started;
    reset_history <= {reset_history[0], smp_rst_n};
  end

  assign table_compared = reset_history == 2'b11;

  // A domain reset from acq_reset_sync lasts at least two edges.
  always_comb begin
    if (started && (!started_again || (reset_history[1] && !reset_history[0]))) begin
      assume_reset_length: assume (!smp_rst_n);
    end
  end

  // PROPERTIES
  // Every property is also registered and assumed a cycle later. This hands
  // the solver the last cycle's equalities as plain facts, which it can
  // substitute. Without these assumptions the induction step did not finish
  // within nine minutes.
`define PROPERTY(name, condition) \
  logic name``_held; \
  always_ff @(posedge smp_clk) name``_held <= (condition); \
  always_comb begin \
    name: assert (condition); \
    name``_assumed: assume (name``_held); \
  end

  // OUTPUTS
  `PROPERTY(out_ack, new_ack == ref_ack)
  `PROPERTY(out_refused, new_refused == ref_refused)
  `PROPERTY(out_rdata, new_rdata == ref_rdata)
  `PROPERTY(out_cfg_run, new_cfg_run == ref_cfg_run)
  `PROPERTY(out_cfg_freq, new_cfg_freq == ref_cfg_freq)
  `PROPERTY(out_cfg_freq_load, new_cfg_freq_load == ref_cfg_freq_load)
  `PROPERTY(out_cfg_lpf_shift, new_cfg_lpf_shift == ref_cfg_lpf_shift)
  `PROPERTY(out_cfg_kp_shift, new_cfg_kp_shift == ref_cfg_kp_shift)
  `PROPERTY(out_cfg_lock_thresh, new_cfg_lock_thresh == ref_cfg_lock_thresh)
  `PROPERTY(out_cfg_baseline_shift, new_cfg_baseline_shift == ref_cfg_baseline_shift)
  `PROPERTY(out_cfg_edge_last, new_cfg_edge_last == ref_cfg_edge_last)
  `PROPERTY(out_tbl_we, !table_compared || new_tbl_we == ref_tbl_we)
  `PROPERTY(out_tbl_re, !table_compared || new_tbl_re == ref_tbl_re)
  `PROPERTY(out_tbl_addr, !table_compared || new_tbl_addr == ref_tbl_addr)
  `PROPERTY(out_tbl_wdata, !table_compared || new_tbl_wdata == ref_tbl_wdata)
  `PROPERTY(out_acq_idle, new_acq_idle == ref_acq_idle)
  `PROPERTY(out_nco_phase, new_nco_phase == ref_nco_phase)
  `PROPERTY(out_nco_freq, new_nco_freq == ref_nco_freq)
  `PROPERTY(out_locked, new_locked == ref_locked)

  // RING REGISTERS
  `PROPERTY(smp_table_reset, !started_again || {u_new_smp.u_table_reset_sync.stage2, u_new_smp.u_table_reset_sync.stage1} == reset_history)
  `PROPERTY(smp_request_stage1, u_new_smp.u_request_sync.stage1 == u_ref_smp.u_request_sync.stage1)
  `PROPERTY(smp_request_stage2, u_new_smp.u_request_sync.stage2 == u_ref_smp.u_request_sync.stage2)
  `PROPERTY(smp_read_delay, u_new_smp.read_delay == u_ref_smp.read_delay)
  `PROPERTY(smp_freq_low, u_new_smp.freq_low == u_ref_smp.freq_low)
  `PROPERTY(smp_locked_delay, u_new_smp.locked_delay == u_ref_smp.locked_delay)
  `PROPERTY(smp_lock_lost, u_new_smp.lock_lost == u_ref_smp.lock_lost)

  // TRACKER REGISTERS
  `PROPERTY(tracker_position, u_new_tracker.position == u_ref_tracker.position)
  `PROPERTY(tracker_sine, u_new_tracker.sine == u_ref_tracker.sine)
  `PROPERTY(tracker_cosine, u_new_tracker.cosine == u_ref_tracker.cosine)
  `PROPERTY(tracker_double_sine, u_new_tracker.double_sine == u_ref_tracker.double_sine)
  `PROPERTY(tracker_mix_q, u_new_tracker.mix_q == u_ref_tracker.mix_q)
  `PROPERTY(tracker_mix_i, u_new_tracker.mix_i == u_ref_tracker.mix_i)
  `PROPERTY(tracker_ripple, u_new_tracker.ripple == u_ref_tracker.ripple)
  `PROPERTY(tracker_quadrature, u_new_tracker.quadrature == u_ref_tracker.quadrature)
  `PROPERTY(tracker_amplitude, u_new_tracker.amplitude == u_ref_tracker.amplitude)
  `PROPERTY(tracker_filtered, u_new_tracker.filtered == u_ref_tracker.filtered)
  `PROPERTY(tracker_prop, u_new_tracker.prop == u_ref_tracker.prop)
  `PROPERTY(tracker_integ, {u_new_tracker.integ_high + 32'(u_new_tracker.integ_carry), u_new_tracker.integ_low}
    == u_ref_tracker.integ)
  `PROPERTY(tracker_error_magnitude, u_new_tracker.error_magnitude == u_ref_tracker.error_magnitude)
  `PROPERTY(tracker_preset, u_new_tracker.preset == u_ref_tracker.preset)
  `PROPERTY(tracker_hold_count, u_new_tracker.hold_count == u_ref_tracker.hold_count)
  `PROPERTY(tracker_lock_count, u_new_tracker.lock_count == u_ref_tracker.lock_count)

  // NEW REGISTERS
  `PROPERTY(smp_freq_max, new_cfg_freq_max == new_cfg_freq + {2'b00, new_cfg_freq[31:2]})
  `PROPERTY(smp_freq_min, new_cfg_freq_min == new_cfg_freq - {2'b00, new_cfg_freq[31:2]})
  `PROPERTY(smp_ki_left, new_cfg_ki_left == 6'd32 - {1'b0, ref_cfg_ki_shift})
  `PROPERTY(smp_ki_shift, u_new_smp.ki_shift == ref_cfg_ki_shift)
  `PROPERTY(tracker_preset_max, u_new_tracker.preset_max == u_new_tracker.preset + {2'b00, u_new_tracker.preset[31:2]})
  `PROPERTY(tracker_preset_min, u_new_tracker.preset_min == u_new_tracker.preset - {2'b00, u_new_tracker.preset[31:2]})

  // RANGES
  // These keep release 2.2's 32-bit difference I * 1024 - I_f from wrapping,
  // which the carry-save step of the in-phase filter relies on.
  `PROPERTY(range_cosine, u_ref_tracker.cosine >= -10'sd511 && u_ref_tracker.cosine <= 10'sd511)
  `PROPERTY(range_mix_i, u_ref_tracker.mix_i >= -MIX_LIMIT && u_ref_tracker.mix_i <= MIX_LIMIT)
  `PROPERTY(range_amplitude, u_ref_tracker.amplitude >= -AMPLITUDE_LIMIT && u_ref_tracker.amplitude <= AMPLITUDE_LIMIT)

`undef PROPERTY

endmodule
