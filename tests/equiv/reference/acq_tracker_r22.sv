// Written by scripts/equiv_reference.py from v2.2:rtl/acq_tracker.sv, modules renamed.
// Phase tracker that locks the NCO to the mirror position signal.
module acq_tracker_r22 (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic [11:0] pos_data,
  input  logic [31:0] cfg_freq,
  input  logic        cfg_freq_load,
  input  logic [3:0]  cfg_lpf_shift,
  input  logic [4:0]  cfg_kp_shift,
  input  logic [4:0]  cfg_ki_shift,
  input  logic [15:0] cfg_lock_thresh,
  output logic [31:0] nco_phase,
  output logic [31:0] nco_freq,
  output logic        locked
);

  localparam logic [31:0] RESET_PRESET = 32'h0003_46DC;  // 4 kHz at 80 MHz
  localparam int AMP_SHIFT = 21;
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
  logic signed [31:0] amp_diff;
  logic signed [31:0] amp_step;
  logic signed [30:0] amplitude;        // I_f
  logic signed [32:0] filter_diff;
  logic signed [32:0] filter_step;
  logic signed [31:0] filtered;         // Q_f
  logic signed [21:0] error;            // e
  logic signed [21:0] error_abs;
  logic [16:0]        error_magnitude;  // |e|, saturated
  logic signed [63:0] integ_step;
  logic signed [63:0] integ_now;
  logic signed [63:0] integ;            // J
  logic signed [21:0] prop;             // P
  logic [31:0]        preset_now;
  logic [31:0]        preset;
  logic [31:0]        limit;            // L
  logic signed [31:0] integ_high;       // J >>> 32
  logic signed [33:0] above_sum;
  logic signed [33:0] below_sum;
  logic [31:0]        freq_free;
  logic [31:0]        freq_high;
  logic [31:0]        freq_low;
  logic [31:0]        freq_next;
  logic [31:0]        freq;             // f_n
  logic [31:0]        phase;            // theta_n
  logic               error_small;
  logic               error_large;
  logic [16:0]        hold_count;
  logic               hold;
  logic [11:0]        lock_count;

  // TABLE LOOK-UP
  acq_sine_table_r22 u_sine (
    .index(phase[31:24]),
    .value(sine_lookup)
  );

  acq_sine_table_r22 u_cosine (
    .index(phase[31:24] + 8'd64),
    .value(cosine_lookup)
  );

  acq_sine_table_r22 u_double (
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
  // I_f stays between 0 and the extremes of I * 1024, so 31 bits hold the
  // 40-bit value exactly and the difference fits in 32.
  assign amp_diff = {mix_i, 10'd0} - 32'(amplitude);
  assign amp_step = amp_diff >>> AMP_SHIFT;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      quadrature <= '0;
      amplitude <= '0;
    end else begin
      quadrature <= mix_q - 22'(ripple >>> 9);
      amplitude <= 31'(32'(amplitude) + amp_step);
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
  // comparison stays exact.
  assign error = filtered[31:10];
  assign integ_step = 64'(error) <<< (6'd32 - {1'b0, cfg_ki_shift});
  assign integ_now = cfg_freq_load ? '0 : integ;
  assign error_abs = error[21] ? -error : error;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      prop <= '0;
      integ <= '0;
      error_magnitude <= '0;
    end else begin
      prop <= error >>> cfg_kp_shift;
      integ <= integ_now + integ_step;
      error_magnitude <= (error_abs[21:17] != '0) ? '1 : error_abs[16:0];
    end
  end

  // FREQUENCY AND NCO
  // The limit tests and the three candidates for preset + C are formed side
  // by side, so the stage holds one carry chain and a select.
  assign preset_now = cfg_freq_load ? cfg_freq : preset;
  assign limit = {2'b00, preset_now[31:2]};
  assign integ_high = integ_now[63:32];
  assign above_sum = 34'(integ_high) + 34'(prop) - 34'(limit) - 34'd1;
  assign below_sum = 34'(integ_high) + 34'(prop) + 34'(limit);
  assign freq_free = preset_now + 32'(integ_high) + 32'(prop);
  assign freq_high = preset_now + limit;
  assign freq_low = preset_now - limit;

  always_comb begin
    if (above_sum >= 0) begin
      freq_next = freq_high;
    end else if (below_sum < 0) begin
      freq_next = freq_low;
    end else begin
      freq_next = freq_free;
    end
  end

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      preset <= RESET_PRESET;
      freq <= RESET_PRESET;
      phase <= '0;
    end else begin
      preset <= preset_now;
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
