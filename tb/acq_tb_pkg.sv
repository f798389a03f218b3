package acq_tb_pkg;

  localparam int PIXELS = 1024;
  localparam int WORDS = 4 * PIXELS;
  localparam int SPAN = 32;
  localparam int LAG_COUNT = 2 * SPAN + 1;
  localparam longint HALF_TURN = 64'h8000_0000;
  localparam longint SUM_MAX = (64'd1 << 20) - 1;
  localparam int COUNT_MAX = (1 << 12) - 1;
  localparam int LOCK_SAMPLES = 4096;
  localparam int LOCK_HOLD = 65536;
  localparam int FREQ_STAGES = 6;
  localparam int NO_LAG = 1000;        // a scene without an expected lag

  typedef enum int {
    ACQ_IDLE = 0,
    ACQ_ARMED = 1,
    ACQ_RUNNING = 2,
    ACQ_STOPPING = 3
  } acq_state_e;

  typedef bit [11:0] sample_set_t [4];

  // EDGE TABLE MONITOR
  // The monitor is bound to the table macro by the check that compiles it,
  // and the bench reads its results here, since the bench never looks inside
  // the chip.
  bit table_monitor_armed = 1'b0;
  int table_monitor_count = 0;         // monitors bound
  int table_changes = 0;               // input changes checked while armed
  int table_violations = 0;            // changes away from a rising A_CLK edge

  function automatic int round_real(real value);
    return (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(0.5 - value);
  endfunction

  function automatic longint min_long(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  // P = floor(256 S / N), 0 for an empty pixel
  function automatic int normalize(longint sum, int count);
    longint value;
    if (count == 0) return 0;
    value = (256 * sum) / count;
    return int'(min_long(value, 65535));
  endfunction

  // Weight of an edge crossing in 1/256 of the sample before the edge
  function automatic int crossing_weight(longint distance, bit [31:0] freq);
    longint value;
    if (distance <= 0) return 0;
    if (freq == 0) return 255;
    value = (distance * 256) / longint'({32'd0, freq});
    return int'(min_long(value, 255));
  endfunction

  // SETTINGS SHARED BY EVERY HYPOTHESIS

  class acq_tb_settings;
    bit [31:0] preset;
    int lpf_shift;
    int kp_shift;
    int ki_shift;
    int lock_thresh;
    int amp_shift;
    int baseline_shift;
    longint edge_x [PIXELS + 1];
    int sine [256];

    // scene of the turn being sampled, noted in each pair
    int scene_lag;
    bit scene_plain;
    bit scene_probe;                   // scene_lag is the lag exactly

    function new();
      preset = 32'h0003_46DC;
      lpf_shift = 14;
      kp_shift = 1;
      ki_shift = 20;
      lock_thresh = 'hFFFF;
      amp_shift = 21;
      baseline_shift = 6;
      for (int k = 0; k < 256; k++) begin
        sine[k] = round_real(511.0 * $sin(2.0 * 3.141592653589793 * (k + 0.5) / 256.0));
      end
      for (int i = 0; i <= PIXELS; i++) begin
        edge_x[i] = 0;
      end
      scene_lag = NO_LAG;
      scene_plain = 1'b0;
      scene_probe = 1'b0;
    endfunction

    function void set_edges(input bit [15:0] edges [PIXELS + 1]);
      for (int i = 0; i <= PIXELS; i++) begin
        edge_x[i] = longint'(edges[i]) << 15;
      end
    endfunction
  endclass

  // ONE LINE PAIR AS THE HOST MUST SEE IT

  class acq_tb_pair;
    int index;
    int expected_lag;
    bit plain;
    bit probe;
    longint fwd_start_edge;
    longint fwd_end_edge;
    longint bwd_start_edge;
    longint bwd_end_edge;
    bit fwd_ready;
    bit bwd_ready;
    bit dropped;
    int lag;
    longint corr [LAG_COUNT];
    bit [15:0] fwd_words [WORDS];
    bit [15:0] bwd_words [WORDS];
    bit [15:0] bwd_raw [WORDS];
    int fwd_count [4][PIXELS];
    int bwd_count [4][PIXELS];

    function new(int pair_index);
      index = pair_index;
      expected_lag = NO_LAG;
      plain = 0;
      probe = 0;
      fwd_ready = 0;
      bwd_ready = 0;
      dropped = 0;
      lag = 0;
    endfunction
  endclass

  // ONE LINE AS RECEIVED ON THE HOST LINK

  class acq_tb_host_line;
    int number;
    realtime start_time;
    realtime end_time;
    bit [15:0] words [WORDS];

    function new(int line_number, realtime start);
      number = line_number;
      start_time = start;
      end_time = start;
    endfunction
  endclass

  // ONE HYPOTHESIS OF THE SAMPLE AT WHICH THE NCO LEFT RESET

  class acq_tb_lane;
    acq_tb_settings cfg;
    longint first_edge;
    bit started;

    // tracker
    bit [31:0] theta;
    bit [31:0] freq_last;
    bit [31:0] freq_pipe [FREQ_STAGES];
    longint filt_q;
    longint amp_now;                   // I_f with I of the previous sample
    longint amp_before;                // I_f one sample earlier
    longint integral;                  // J, 32 fractional bits
    longint samples_done;
    int lock_count;
    bit locked;
    longint load_edge;                 // first sample that the NCO steps by a loaded preset, -1 without a load
    bit [31:0] preset_before;          // preset in use up to that load

    // sample side of the acquisition
    acq_state_e state;
    bit gates_open;
    bit armed_seen_start;
    bit half_last;
    bit line_active;
    bit line_backward;
    int pixel;
    bit fwd_done;
    bit pair_open;
    int fault_count;
    string fault_text;
    int truncated_lines;
    int dropped_pairs;
    longint last_end_edge;
    int adjacent_starts;               // line starts in the sample after a line end
    int unreached_closes;              // closes at a half end before their edge

    // front ends
    longint base [4];
    longint acc_sum [4];
    int acc_count [4];
    longint fwd_sum [4][PIXELS];
    int fwd_cnt [4][PIXELS];
    longint bwd_sum [4][PIXELS];
    int bwd_cnt [4][PIXELS];
    bit saturated_seen;

    acq_tb_pair pairs [$];
    acq_tb_pair current;

    function new(acq_tb_settings settings, longint reset_edge);
      cfg = settings;
      first_edge = reset_edge;
      started = 0;
      theta = 0;
      freq_last = cfg.preset;
      for (int i = 0; i < FREQ_STAGES; i++) freq_pipe[i] = cfg.preset;
      filt_q = 0;
      amp_now = 0;
      amp_before = 0;
      integral = 0;
      samples_done = 0;
      lock_count = 0;
      locked = 0;
      load_edge = -1;
      preset_before = cfg.preset;
      state = ACQ_IDLE;
      gates_open = 0;
      armed_seen_start = 0;
      half_last = 0;
      line_active = 0;
      line_backward = 0;
      pixel = 0;
      fwd_done = 0;
      pair_open = 0;
      fault_count = 0;
      fault_text = "";
      truncated_lines = 0;
      dropped_pairs = 0;
      last_end_edge = -2;
      adjacent_starts = 0;
      unreached_closes = 0;
      saturated_seen = 0;
      for (int c = 0; c < 4; c++) begin
        base[c] = 0;
        acc_sum[c] = 0;
        acc_count[c] = 0;
      end
      current = null;
    endfunction

    // The position channel has been mid-scale since reset, so the loop state is
    // still zero and the NCO has advanced by the preset at every sample.
    function void start_at(longint at_edge);
      longint samples;
      samples = at_edge - first_edge;
      if (samples < 1) samples = 1;
      theta = 32'(longint'(cfg.preset) * samples);
      half_last = 1'(32'(longint'(cfg.preset) * (samples - 1)) >> 31);
      freq_last = cfg.preset;
      for (int i = 0; i < FREQ_STAGES; i++) freq_pipe[i] = cfg.preset;
      filt_q = 0;
      amp_now = 0;
      amp_before = 0;
      integral = 0;
      samples_done = samples;
      lock_count = (samples > LOCK_HOLD + LOCK_SAMPLES) ? LOCK_SAMPLES
                   : (samples > LOCK_HOLD) ? int'(samples - LOCK_HOLD) : 0;
      locked = (lock_count >= LOCK_SAMPLES);
      // A preset load before this sample, with the position channel still at
      // mid-scale, leaves the loop state at zero: the NCO has stepped by the
      // earlier preset up to the load and by cfg.preset since, and the lock
      // count has been held again from the load.
      if (load_edge >= 0 && at_edge > load_edge) begin
        longint held;
        theta = 32'(longint'(preset_before) * (load_edge - first_edge) + longint'(cfg.preset) * (at_edge - load_edge));
        half_last = 1'(32'(theta - cfg.preset) >> 31);
        held = at_edge - load_edge + 1;
        lock_count = (held > LOCK_HOLD + LOCK_SAMPLES) ? LOCK_SAMPLES
                     : (held > LOCK_HOLD) ? int'(held - LOCK_HOLD) : 0;
        locked = (lock_count >= LOCK_SAMPLES) || (load_edge - first_edge > LOCK_HOLD + LOCK_SAMPLES);
      end
      started = 1;
    endfunction

    // With the position channel at mid-scale the loop state stays zero, so
    // the lane can take up the NCO again at any sample from its phase alone.
    // The acquisition and the front ends restart from IDLE.
    function void resume_at(bit [31:0] phase, bit [31:0] freq);
      theta = phase;
      half_last = 1'(32'(phase - freq) >> 31);
      freq_last = freq;
      for (int i = 0; i < FREQ_STAGES; i++) freq_pipe[i] = freq;
      filt_q = 0;
      amp_now = 0;
      amp_before = 0;
      integral = 0;
      state = ACQ_IDLE;
      gates_open = 0;
      armed_seen_start = 0;
      line_active = 0;
      pair_open = 0;
      fwd_done = 0;
      fault_count = 0;
      fault_text = "";
      truncated_lines = 0;
      dropped_pairs = 0;
      for (int c = 0; c < 4; c++) begin
        base[c] = 0;
        acc_sum[c] = 0;
        acc_count[c] = 0;
      end
      started = 1;
    endfunction

    // The sample after a FREQ_HI write's load cycle is the first that the
    // NCO steps by the loaded preset, so the load cycle is at_edge - 1.
    function void note_load(longint at_edge, bit [31:0] earlier);
      load_edge = at_edge;
      preset_before = earlier;
    endfunction

    function void note_fault(string text);
      if (fault_count == 0) fault_text = text;
      fault_count++;
    endfunction

    // ACQUISITION REQUESTS

    function void arm();
      if (state == ACQ_IDLE) begin
        state = ACQ_ARMED;
        gates_open = 1;
        armed_seen_start = 0;
        line_active = 0;
        pair_open = 0;
        fwd_done = 0;
      end
    endfunction

    function void stop();
      if (state == ACQ_ARMED) begin
        state = ACQ_IDLE;
        gates_open = 0;
      end else if (state == ACQ_RUNNING) begin
        if (line_active || pair_open) begin
          state = ACQ_STOPPING;
        end else begin
          state = ACQ_IDLE;
          gates_open = 0;
        end
      end
    endfunction

    function void sample_reset();
      state = ACQ_IDLE;
      gates_open = 0;
      line_active = 0;
      pair_open = 0;
      for (int c = 0; c < 4; c++) begin
        base[c] = 0;
        acc_sum[c] = 0;
        acc_count[c] = 0;
      end
    endfunction

    // ONE SAMPLE

    function void step(longint at_edge, bit [11:0] position, sample_set_t pmt);
      bit half;
      longint x;
      bit half_start_fwd;
      bit start;
      bit close;
      bit line_end;
      bit in_line_now;
      int weight;
      int closing;
      bit closing_backward;
      longint p;
      longint q;
      longint err;
      bit [31:0] freq_new;
      bit [31:0] next_theta;
      bit last_of_half;

      if (!started) return;

      // boundary generator
      half = theta[31];
      next_theta = theta + freq_pipe[0];
      last_of_half = (next_theta[31] != half);
      x = half ? (HALF_TURN - 1 - longint'(theta[30:0])) : longint'(theta[30:0]);
      half_start_fwd = !half && half_last;
      if (half_start_fwd) fwd_done = 0;
      start = 0;
      close = 0;
      line_end = 0;
      weight = 0;
      closing = 0;
      closing_backward = line_backward;
      in_line_now = line_active;

      if (state == ACQ_ARMED) begin
        if (half_start_fwd) armed_seen_start = 1;
        if (armed_seen_start && !half && x >= cfg.edge_x[0]) state = ACQ_RUNNING;
      end

      if (state == ACQ_RUNNING || state == ACQ_STOPPING) begin
        if (!half) begin
          if (line_active && line_backward) begin
            note_fault($sformatf("backward line still open at a forward half, at_edge %0d", at_edge));
            line_active = 0;
            pair_open = 0;
          end
          if (!line_active && !fwd_done && !pair_open && state == ACQ_RUNNING && x >= cfg.edge_x[0]
              && !last_of_half) begin
            start = 1;
            line_active = 1;
            line_backward = 0;
            pixel = 0;
            weight = crossing_weight(cfg.edge_x[0] - x + longint'(freq_last), freq_last);
            current = new(pairs.size());
            current.fwd_start_edge = at_edge;
            current.expected_lag = cfg.scene_lag;
            current.plain = cfg.scene_plain;
            current.probe = cfg.scene_probe;
            pairs.push_back(current);
          end else if (line_active && !line_backward && (x >= cfg.edge_x[pixel + 1] || last_of_half)) begin
            close = 1;
            closing = pixel;
            closing_backward = 0;
            weight = (x >= cfg.edge_x[pixel + 1]) ?
                     crossing_weight(cfg.edge_x[pixel + 1] - x + longint'(freq_last), freq_last) : 255;
            if (x < cfg.edge_x[pixel + 1]) unreached_closes++;
            if (pixel == PIXELS - 1 || last_of_half) begin
              line_end = 1;
              if (pixel != PIXELS - 1) truncated_lines++;
            end else pixel++;
          end
        end else begin
          if (line_active && !line_backward) begin
            note_fault($sformatf("forward line did not end in its half, at_edge %0d", at_edge));
            line_active = 0;
            pair_open = 0;
          end
          if (!line_active && pair_open && x < cfg.edge_x[PIXELS] && !last_of_half) begin
            start = 1;
            line_active = 1;
            line_backward = 1;
            pixel = PIXELS - 1;
            weight = crossing_weight(x + longint'(freq_last) - cfg.edge_x[PIXELS], freq_last);
            current.bwd_start_edge = at_edge;
          end else if (line_active && line_backward && (x < cfg.edge_x[pixel] || last_of_half)) begin
            close = 1;
            closing = pixel;
            closing_backward = 1;
            weight = (x < cfg.edge_x[pixel]) ? crossing_weight(x + longint'(freq_last) - cfg.edge_x[pixel], freq_last)
                                             : 255;
            if (x >= cfg.edge_x[pixel]) unreached_closes++;
            if (pixel == 0 || last_of_half) begin
              line_end = 1;
              if (pixel != 0) truncated_lines++;
            end else pixel--;
          end else if (!line_active && pair_open && last_of_half) begin
            // a backward line that never started drops its pair
            pair_open = 0;
            current.dropped = 1;
            dropped_pairs++;
            if (state == ACQ_STOPPING) begin
              state = ACQ_IDLE;
              gates_open = 0;
            end
          end
        end
      end
      in_line_now = in_line_now || start;
      if (start && at_edge == last_end_edge + 1) adjacent_starts++;
      if (line_end) last_end_edge = at_edge;

      // channel front ends
      if (gates_open) begin
        for (int c = 0; c < 4; c++) begin
          longint s;
          longint v;
          longint part;
          int w4;
          s = longint'(pmt[c]);
          if (!in_line_now) base[c] = base[c] + ((s * 256 - base[c]) >>> cfg.baseline_shift);
          v = s - (base[c] >>> 8);
          if (v < 0) v = 0;
          w4 = weight >> 4;
          part = (v * w4) / 16;
          if (start) begin
            acc_sum[c] = v - part;
            acc_count[c] = 16 - w4;
          end else if (close) begin
            longint final_sum;
            int final_count;
            final_sum = min_long(acc_sum[c] + part, SUM_MAX);
            final_count = int'(min_long(longint'(acc_count[c]) + w4, COUNT_MAX));
            if (final_count == COUNT_MAX || final_sum == SUM_MAX) saturated_seen = 1;
            if (closing_backward) begin
              bwd_sum[c][closing] = final_sum;
              bwd_cnt[c][closing] = final_count;
            end else begin
              fwd_sum[c][closing] = final_sum;
              fwd_cnt[c][closing] = final_count;
            end
            if (!line_end) begin
              acc_sum[c] = v - part;
              acc_count[c] = 16 - w4;
            end
          end else if (in_line_now) begin
            acc_sum[c] = min_long(acc_sum[c] + v, SUM_MAX);
            acc_count[c] = int'(min_long(longint'(acc_count[c]) + 16, COUNT_MAX));
          end
        end
      end

      if (line_end) begin
        line_active = 0;
        if (!closing_backward) begin
          fwd_done = 1;
          pair_open = 1;
          finish_forward(at_edge);
        end else begin
          pair_open = 0;
          finish_backward(at_edge);
          if (state == ACQ_STOPPING) begin
            state = ACQ_IDLE;
            gates_open = 0;
          end
        end
      end
      half_last = half;

      // tracker loop
      if (at_edge >= first_edge) begin
        longint product_q;
        longint product_i;
        longint ripple;
        longint detector;
        longint magnitude;
        longint correction;
        longint limit;
        p = longint'(position) - 2048;
        product_q = p * cfg.sine[theta[31:24]];
        product_i = p * cfg.sine[(int'(theta[31:24]) + 64) % 256];
        ripple = (amp_before >>> 10) * cfg.sine[theta[30:23]];
        detector = product_q - (ripple >>> 9);
        amp_before = amp_now;
        amp_now = amp_now + ((product_i * 1024 - amp_now) >>> cfg.amp_shift);
        filt_q = filt_q + ((detector * 1024 - filt_q) >>> cfg.lpf_shift);
        err = filt_q >>> 10;
        integral = integral + err * (64'sd1 <<< (32 - cfg.ki_shift));
        limit = longint'(cfg.preset >> 2);
        correction = (integral >>> 32) + (err >>> cfg.kp_shift);
        if (correction > limit) correction = limit;
        if (correction < -limit) correction = -limit;
        freq_new = cfg.preset + 32'(correction);

        // lock detector on e, held after reset
        magnitude = (err < 0) ? -err : err;
        if (magnitude > 64'h1FFFF) magnitude = 64'h1FFFF;
        if (samples_done + 5 < LOCK_HOLD || magnitude >= cfg.lock_thresh
            || (load_edge >= 0 && at_edge - load_edge + 6 < LOCK_HOLD)) begin
          lock_count = 0;
        end else if (lock_count < LOCK_SAMPLES) begin
          lock_count++;
        end
        if (magnitude >= 2 * cfg.lock_thresh) locked = 0;
        else if (lock_count >= LOCK_SAMPLES) locked = 1;
        samples_done++;

        freq_last = freq_pipe[0];
        theta = theta + freq_pipe[0];
        for (int i = 0; i < FREQ_STAGES - 1; i++) freq_pipe[i] = freq_pipe[i + 1];
        freq_pipe[FREQ_STAGES - 1] = freq_new;
      end
    endfunction

    // LINE RESULTS

    function void finish_forward(longint at_edge);
      current.fwd_end_edge = at_edge;
      for (int i = 0; i < PIXELS; i++) begin
        for (int c = 0; c < 4; c++) begin
          current.fwd_words[4 * i + c] = 16'(normalize(fwd_sum[c][i], fwd_cnt[c][i]));
          current.fwd_count[c][i] = fwd_cnt[c][i];
        end
      end
      current.fwd_ready = 1;
    endfunction

    function void finish_backward(longint at_edge);
      int mean_f [4][PIXELS];
      int mean_b [4][PIXELS];
      longint best;
      current.bwd_end_edge = at_edge;
      for (int i = 0; i < PIXELS; i++) begin
        for (int c = 0; c < 4; c++) begin
          int value;
          value = normalize(bwd_sum[c][i], bwd_cnt[c][i]);
          current.bwd_raw[4 * i + c] = 16'(value);
          current.bwd_count[c][i] = bwd_cnt[c][i];
          mean_b[c][i] = value >> 4;
          mean_f[c][i] = int'(current.fwd_words[4 * i + c]) >> 4;
        end
      end
      for (int l = -SPAN; l <= SPAN; l++) begin
        longint total;
        total = 0;
        for (int c = 0; c < 4; c++) begin
          for (int i = 0; i < PIXELS; i++) begin
            int j;
            j = i + l;
            if (j >= 0 && j < PIXELS) total += longint'(mean_f[c][i]) * longint'(mean_b[c][j]);
          end
        end
        current.corr[l + SPAN] = total;
      end
      best = current.corr[0];
      current.lag = -SPAN;
      for (int l = -SPAN + 1; l <= SPAN; l++) begin
        if (current.corr[l + SPAN] > best) begin
          best = current.corr[l + SPAN];
          current.lag = l;
        end
      end
      for (int i = 0; i < PIXELS; i++) begin
        int j;
        j = i + current.lag;
        for (int c = 0; c < 4; c++) begin
          current.bwd_words[4 * i + c] = (j >= 0 && j < PIXELS) ? current.bwd_raw[4 * j + c] : 16'd0;
        end
      end
      current.bwd_ready = 1;
    endfunction
  endclass

endpackage
