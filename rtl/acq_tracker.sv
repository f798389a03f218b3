// Phase tracker that locks the NCO to the mirror position signal.
module acq_tracker (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic [11:0] pos_data,
  input  logic [31:0] cfg_freq,
  input  logic [31:0] cfg_freq_max,    // preset plus its quarter
  input  logic [31:0] cfg_freq_min,     // preset less its quarter
  input  logic        cfg_freq_load,
  input  logic [3:0]  cfg_lpf_shift,
  input  logic [4:0]  cfg_kp_shift,
  input  logic [5:0]  cfg_ki_left,      // 32 - KI_SHIFT
  input  logic [15:0] cfg_lock_thresh,
  output logic [31:0] nco_phase,
  output logic [31:0] nco_freq,
  output logic        locked
);

  localparam logic [31:0] RESET_PRESET = 32'h0003_46DC;  // 4 kHz at 80 MHz
  localparam logic [31:0] RESET_MAX = RESET_PRESET + {2'b00, RESET_PRESET[31:2]};
  localparam logic [31:0] RESET_MIN = RESET_PRESET - {2'b00, RESET_PRESET[31:2]};
  localparam int AMP_SHIFT = 21;
  localparam int SUM_BITS = 34;

  // PARALLEL-PREFIX ADD
  // Kogge-Stone carries for the loop's sums, since synthesis makes a plain add
  // a ripple chain of about 30 gates here. Narrower sums take the low bits, and
  // the unused upper logic is removed.
  function automatic logic [SUM_BITS:0] prefix_add(input logic [SUM_BITS-1:0] a,
                                                   input logic [SUM_BITS-1:0] b,
                                                   input logic carry_in);
    logic [SUM_BITS-1:0] propagate;
    logic [SUM_BITS-1:0] group_generate;
    logic [SUM_BITS-1:0] group_propagate;
    logic [SUM_BITS-1:0] next_generate;
    logic [SUM_BITS-1:0] next_propagate;
    logic [SUM_BITS:0]   carry;

    propagate = a ^ b;
    group_generate = a & b;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
    group_propagate = propagate;
    for (int span = 1; span < SUM_BITS; span = span * 2) begin
      next_generate = group_generate;
      next_propagate = group_propagate;
      for (int i = span; i < SUM_BITS; i++) begin
        next_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i-span]);
        next_propagate[i] = group_propagate[i] & group_propagate[i-span];
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    carry = {group_generate, carry_in};
    return {carry[SUM_BITS], propagate ^ carry[SUM_BITS-1:0]};
  endfunction
  localparam int LOCK_SAMPLES = 4096;

  logic signed [11:0] position;         // p_n
  logic signed [9:0]  sine_lookup;
  logic signed [9:0]  cosine_lookup;
  logic signed [9:0]  double_lookup;
  logic signed [9:0]  sine;             // s(a)
  logic signed [9:0]  cosine;           // c(a)
  logic signed [9:0]  double_sine;      // s(b)
  logic signed [21:0] mix_q_product;
  logic signed [21:0] mix_i_product;
  logic signed [29:0] ripple_product;
  logic signed [21:0] mix_q;            // Q
  logic signed [21:0] mix_i;            // I
  logic signed [29:0] ripple;           // R
  logic signed [21:0] quadrature;       // D
  logic [30:0]        amp_high;
  logic [30:0]        amp_low;
  logic [30:0]        amp_sum;
  logic [29:0]        amp_carry;
  logic               amp_borrow;
  logic [30:0]        amp_next;
  logic signed [30:0] amplitude;        // I_f
  logic signed [32:0] filter_diff;
  logic signed [32:0] filter_step;
  logic signed [31:0] filtered;         // Q_f
  logic signed [21:0] error;            // e
  logic signed [21:0] error_abs;
  logic [16:0]        error_magnitude;  // |e|, saturated
  logic signed [63:0] integ_step;
  logic [31:0]        integ_high;       // J = (integ_high + integ_carry) * 2^32 + integ_low
  logic [31:0]        integ_low;
  logic               integ_carry;
  logic [SUM_BITS:0]  low_sum;
  logic [SUM_BITS:0]  high_sum;
  logic               integ_wrap;
  logic signed [21:0] prop;             // P
  logic [31:0]        preset;
  logic [31:0]        preset_max;
  logic [31:0]        preset_min;
  logic [33:0]        limit;            // L
  logic [33:0]        load_limit;
  logic [33:0]        integ_wide;
  logic [33:0]        prop_wide;
  logic [33:0]        base_sum;
  logic [33:0]        base_carry;
  logic [33:0]        above_sum;
  logic [33:0]        below_sum;
  logic [33:0]        above_carry;
  logic [33:0]        below_carry;
  logic [33:0]        load_above_sum;
  logic [33:0]        load_below_sum;
  logic [31:0]        free_sum;
  logic [31:0]        free_carry;
  logic [31:0]        freq_free;
  logic [31:0]        load_free;
  logic [31:0]        loop_next;
  logic [31:0]        load_next;
  logic [31:0]        freq_next;
  logic [31:0]        freq;             // f_n
  logic [31:0]        phase;            // theta_n
  logic               error_small;
  logic               error_large;
  logic [16:0]        hold_count;
  logic               hold;
  logic [11:0]        lock_count;

  // TABLE LOOK-UP
  acq_sine_table u_sine (
    .index(phase[31:24]),
    .value(sine_lookup)
  );

  acq_sine_table u_cosine (
    .index(phase[31:24] + 8'd64),
    .value(cosine_lookup)
  );

  acq_sine_table u_double (
    .index(phase[30:23]),
    .value(double_lookup)
  );

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      position <= '0;
      sine <= '0;
      cosine <= '0;
      double_sine <= '0;
    end else begin
      position <= {~pos_data[11], pos_data[10:0]};
      sine <= sine_lookup;
      cosine <= cosine_lookup;
      double_sine <= double_lookup;
    end
  end

  // MIX
  // I_f >>> 10 is amplitude[30:10].
  assign mix_q_product = 22'(position) * 22'(sine);
  assign mix_i_product = 22'(position) * 22'(cosine);
  assign ripple_product = 30'(signed'(amplitude[30:10])) * 30'(double_sine);

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      mix_q <= '0;
      mix_i <= '0;
      ripple <= '0;
    end else begin
      mix_q <= mix_q_product;
      mix_i <= mix_i_product;
      ripple <= ripple_product;
    end
  end

  // RIPPLE REMOVAL AND IN-PHASE FILTER
  // I_f stays between the extremes of I * 1024 (|I| < 2^20), so 31 bits hold
  // the 40-bit value exactly and (I * 1024 - I_f) >>> 21 never wraps. That
  // step is the difference of the parts above bit 21 less the borrow of the
  // parts below it. I_f + high(I) - high(I_f) - borrow is one carry-save add,
  // with the borrow chosen after it, so no carry chain waits for another.
  assign amp_high = 31'(signed'(mix_i[21:11]));
  assign amp_low = ~31'(signed'(amplitude[30:21]));
  assign amp_sum = amplitude ^ amp_high ^ amp_low;
  assign amp_carry = (amplitude[29:0] & amp_high[29:0]) | (amplitude[29:0] & amp_low[29:0])
                     | (amp_high[29:0] & amp_low[29:0]);
  assign amp_borrow = {mix_i[10:0], 10'd0} < amplitude[20:0];
  assign amp_next = amp_borrow ? amp_sum + {amp_carry, 1'b0} : amp_sum + {amp_carry, 1'b1};

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      quadrature <= '0;
      amplitude <= '0;
    end else begin
      quadrature <= mix_q - 22'(ripple >>> 9);
      amplitude <= amp_next;
    end
  end

  // LOW-PASS FILTER
  // |D| stays below 2^21, so Q_f fits in 32 bits and never wraps at 40.
  assign filter_diff = 33'(signed'({quadrature, 10'd0})) - 33'(filtered);
  assign filter_step = filter_diff >>> cfg_lpf_shift;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      filtered <= '0;
    end else begin
      filtered <= 32'(33'(filtered) + filter_step);
    end
  end

  // PI FILTER
  // A preset load acts in its own cycle: J is cleared before this cycle's
  // step is added, and the next frequency uses the new preset. |e| is kept
  // saturated at 2^17 - 1, above every 2 * LOCK_THRESH, so the 17-bit lock
  // comparison stays exact. J is kept as two halves, and the low half's carry
  // goes into the high half one cycle later, so no carry runs through all 64
  // bits. Its users take the carry in with their own sums.
  assign error = filtered[31:10];
  assign integ_step = 64'(error) <<< cfg_ki_left;
  assign error_abs = error[21] ? -error : error;
  assign low_sum = prefix_add(SUM_BITS'(integ_low), SUM_BITS'(integ_step[31:0]), 1'b0);
  assign high_sum = prefix_add(SUM_BITS'(integ_high), SUM_BITS'(integ_step[63:32]), integ_carry);

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      prop <= '0;
      integ_high <= '0;
      integ_low <= '0;
      integ_carry <= 1'b0;
      error_magnitude <= '0;
    end else begin
      prop <= error >>> cfg_kp_shift;
      if (cfg_freq_load) begin
        integ_high <= integ_step[63:32];
        integ_low <= integ_step[31:0];
        integ_carry <= 1'b0;
      end else begin
        integ_high <= high_sum[31:0];
        integ_low <= low_sum[31:0];
        integ_carry <= low_sum[32];
      end
      error_magnitude <= (error_abs[21:17] != '0) ? '1 : error_abs[16:0];
    end
  end

  // FREQUENCY AND NCO
  // The frequency is preset + J_high + P, limited to preset +/- L. Both limit
  // tests and the free sum are three-input adds, reduced in carry-save form
  // to one carry chain each; preset + L and preset - L are registers written
  // with the preset. A load cycle has J = 0 and takes its candidates from the
  // new preset's registers in parallel, so the load strobe drives only the
  // last select. -L - 1 is ~L in 34 bits. J_high is integ_high with the
  // pending carry, which enters each sum at its free carry-in. Where that carry
  // takes integ_high past the largest positive value, its sign extension is
  // set ahead of the add.
  assign limit = {4'b0000, preset[31:2]};
  assign load_limit = {4'b0000, cfg_freq[31:2]};
  assign integ_wrap = integ_carry && integ_high == 32'h7FFF_FFFF;
  assign integ_wide = {{2{integ_high[31] | integ_wrap}}, integ_high};
  assign prop_wide = 34'(prop);

  assign base_sum = integ_wide ^ prop_wide;
  assign base_carry = integ_wide & prop_wide;
  assign above_carry = {(base_carry[32:0] | (base_sum[32:0] & ~limit[32:0])), integ_carry};
  assign below_carry = {(base_carry[32:0] | (base_sum[32:0] & limit[32:0])), integ_carry};
  assign above_sum = 34'(prefix_add(base_sum ^ ~limit, above_carry, 1'b0));
  assign below_sum = 34'(prefix_add(base_sum ^ limit, below_carry, 1'b0));

  assign free_sum = preset ^ integ_high ^ 32'(prop);
  assign free_carry = {((preset[30:0] & integ_high[30:0]) | (preset[30:0] & 31'(prop))
                        | (integ_high[30:0] & 31'(prop))), integ_carry};
  assign freq_free = 32'(prefix_add(SUM_BITS'(free_sum), SUM_BITS'(free_carry), 1'b0));

  assign load_above_sum = prop_wide + ~load_limit;
  assign load_below_sum = prop_wide + load_limit;
  assign load_free = cfg_freq + 32'(prop);

  always_comb begin
    if (!above_sum[33]) begin
      loop_next = preset_max;
    end else if (below_sum[33]) begin
      loop_next = preset_min;
    end else begin
      loop_next = freq_free;
    end

    if (!load_above_sum[33]) begin
      load_next = cfg_freq_max;
    end else if (load_below_sum[33]) begin
      load_next = cfg_freq_min;
    end else begin
      load_next = load_free;
    end

    freq_next = cfg_freq_load ? load_next : loop_next;
  end

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      preset <= RESET_PRESET;
      preset_max <= RESET_MAX;
      preset_min <= RESET_MIN;
      freq <= RESET_PRESET;
      phase <= '0;
    end else begin
      if (cfg_freq_load) begin
        preset <= cfg_freq;
        preset_max <= cfg_freq_max;
        preset_min <= cfg_freq_min;
      end
      freq <= freq_next;
      phase <= phase + freq;
    end
  end

  assign nco_phase = phase;
  assign nco_freq = freq;

  // LOCK DETECTOR
  // The count is held at 0 for 65,536 samples after reset and after each
  // preset load, counting the load cycle as the first.
  assign error_small = error_magnitude < {1'b0, cfg_lock_thresh};
  assign error_large = error_magnitude >= {cfg_lock_thresh, 1'b0};
  assign hold = !hold_count[16] || cfg_freq_load;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      hold_count <= '0;
    end else if (cfg_freq_load) begin
      hold_count <= 17'd1;
    end else if (!hold_count[16]) begin
      hold_count <= hold_count + 17'd1;
    end
  end

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      lock_count <= '0;
      locked <= 1'b0;
    end else begin
      if (hold || !error_small) begin
        lock_count <= '0;
      end else if (lock_count != 12'(LOCK_SAMPLES - 1)) begin
        lock_count <= lock_count + 12'd1;
      end

      if (error_large) begin
        locked <= 1'b0;
      end else if (!hold && error_small && lock_count == 12'(LOCK_SAMPLES - 1)) begin
        locked <= 1'b1;
      end
    end
  end

endmodule
