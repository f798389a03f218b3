module acq_chip_tb;

  import acq_tb_pkg::*;

  // REGISTER MAP
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CLK_SEL = 12'h001;
  localparam bit [11:0] REG_RESET = 12'h002;
  localparam bit [11:0] REG_RING_STATUS = 12'h003;
  localparam bit [11:0] REG_ACQ_CTRL = 12'h100;
  localparam bit [11:0] REG_ACQ_STATUS = 12'h101;
  localparam bit [11:0] REG_PAIRS_DROPPED = 12'h102;
  localparam bit [11:0] REG_FREQ_LO = 12'h104;
  localparam bit [11:0] REG_FREQ_HI = 12'h105;
  localparam bit [11:0] REG_LOOP_CFG = 12'h106;
  localparam bit [11:0] REG_LOCK_THRESH = 12'h107;
  localparam bit [11:0] REG_BASELINE_CFG = 12'h108;
  localparam bit [11:0] REG_EDGE_LAST = 12'h109;
  localparam bit [11:0] REG_TABLE_ADDR = 12'h10A;
  localparam bit [11:0] REG_TABLE_DATA = 12'h10B;
  localparam bit [11:0] REG_NCO_PHASE = 12'h10C;
  localparam bit [11:0] REG_NCO_FREQ = 12'h10D;
  localparam bit [11:0] REG_CORE_STATUS = 12'h200;
  localparam bit [11:0] REG_LAG = 12'h201;
  localparam bit [11:0] REG_PAIRS_DONE = 12'h202;
  localparam bit [11:0] REG_SEARCH_CYCLES = 12'h203;
  localparam bit [11:0] REG_SEARCH_MAX = 12'h204;

  localparam bit [15:0] CHIP_ID = 16'h4B41;
  localparam int EXPECT_DONE = 0;
  localparam int EXPECT_REFUSED = 1;
  localparam int EXPECT_ANY = 2;

  localparam int LANE_COUNT = 48;
  localparam int LANE_GUESS = 6;       // most likely reset release, in samples after the ring command
  localparam int LOAD_FROM_RELEASE = -1; // write's act cycle from its command, less the release's from CLK_SEL's
  localparam bit [31:0] RESET_PRESET = 32'h0003_46DC;
  localparam int START_TO_FRONT = 8;   // digitizer edges from a line start to the front ends' first stage
  localparam real MIRROR_AMPLITUDE = 2000.0;
  localparam real TWO_PI = 6.283185307179586;
  localparam real TURN = 4294967296.0;

  // PINS
  logic core_clk = 1'b0;
  logic adc_dclk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic [59:0] adc_data = '0;
  logic ring_frame = 1'b0;
  logic ring_in = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [5:0] scan_in = '0;
  wire adc_clk_out;
  wire ring_out;
  wire host_clk;
  wire [15:0] host_data;
  wire host_valid;
  wire host_line_start;
  wire [5:0] scan_out;

  acq_chip dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .adc_dclk(adc_dclk),
    .adc_data(adc_data),
    .adc_clk_out(adc_clk_out),
    .ring_clk(ring_clk),
    .ring_frame(ring_frame),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .host_clk(host_clk),
    .host_data(host_data),
    .host_valid(host_valid),
    .host_line_start(host_line_start),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // FAILURES AND END OF RUN
  string test_name;
  bit half_end_lines = 1'b0;           // lines may end at a half end
  int fail_count = 0;
  int note_count = 0;

  function automatic void fail(string text);
    fail_count++;
    if (fail_count <= 40) $display("BENCH FAIL [%0.1f ns] %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    note_count++;
    if (note_count <= 40) $display("note [%0.1f ns] %s", $realtime, text);
  endfunction

  task automatic finish_run();
    if (host_valid !== 1'b0) fail("host_valid is not low at the end of the run");
    if (check_mode == 1 && lead != null) begin
      if (lead.fault_count > 0) fail($sformatf("reference model: %s (%0d times)", lead.fault_text, lead.fault_count));
      if (lead.truncated_lines > 0 && !half_end_lines) begin
        fail($sformatf("reference model: %0d lines ended at a half end", lead.truncated_lines));
      end
      if (lead.dropped_pairs > 0) fail($sformatf("reference model: %0d backward lines never started", lead.dropped_pairs));
    end
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks in run %s", fail_count, test_name);
    end
    $finish;
  endtask

  // CLOCKS
  localparam real ADC_PERIOD_SPEC = 12.5;
  localparam real RING_PERIOD = 100.0;

  function automatic real adc_period_from_args();
    real period;
    if (!$value$plusargs("adc_period_ns=%f", period)) period = ADC_PERIOD_SPEC;
    return period;
  endfunction

  // +mirror_hz gives the mirror's frequency. Without it the mirror keeps its
  // period in samples at any adc_dclk period and the NCO runs at its reset
  // preset; with it the bench loads the preset for that mirror.
  function automatic real mirror_hz_from_args();
    real hz;
    if (!$value$plusargs("mirror_hz=%f", hz)) hz = 0.0;
    return hz;
  endfunction

  real core_half_ns = 5.0;
  real adc_period_ns = adc_period_from_args();
  real adc_scale = adc_period_ns / ADC_PERIOD_SPEC;  // sample time against the specification's
  real mirror_hz_given = mirror_hz_from_args();
  bit mirror_given = (mirror_hz_given > 0.0);
  real turn_scale = mirror_given ? 4000.0 / mirror_hz_given : adc_scale;  // mirror period against 250 us
  real window_scale = mirror_given ? turn_scale : 1.0;  // power window against 250 us

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_half_ns = period / 2.0;
    $display("info: core_clk period %0.2f ns", 2.0 * core_half_ns);
    forever #(core_half_ns) core_clk = ~core_clk;
  end

  // The digitizer clock is offset so that its edges never meet a core_clk edge.
  // A stretch lengthens the next low phase once, which moves the digitizer's
  // phase against the other clocks.
  real adc_stretch_ns = 0.0;

  initial begin
    $display("info: adc_dclk period %0.3f ns", adc_period_ns);
    #3.1;
    forever begin
      #(adc_period_ns / 2.0) adc_dclk = ~adc_dclk;
      if (!adc_dclk && adc_stretch_ns > 0.0) begin
        #(adc_stretch_ns);
        adc_stretch_ns = 0.0;
      end
    end
  end

  // core_clk cycles that span a number of digitizer edges
  function automatic int core_cycles_for(int samples);
    return round_real(real'(samples) * adc_period_ns / (2.0 * core_half_ns));
  endfunction

  initial begin
    #17.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // EDGE TABLE
  bit [15:0] edge_table [PIXELS + 1];
  longint edge_x [PIXELS + 1];

  function automatic void make_edge_table(real last_position);
    for (int i = 0; i <= PIXELS; i++) begin
      real position;
      position = -0.9 + 1.8 * i / PIXELS;
      if (i == PIXELS) position = last_position;
      edge_table[i] = 16'(round_real($acos(-position) * 65536.0 / 3.141592653589793));
      edge_x[i] = longint'(edge_table[i]) << 15;
    end
  endfunction

  // largest i with X_i <= x, for x within [X_0, X_1024)
  function automatic int locate_pixel(longint x);
    int low;
    int high;
    low = 0;
    high = PIXELS - 1;
    while (low < high) begin
      int middle;
      middle = (low + high + 1) / 2;
      if (edge_x[middle] <= x) low = middle;
      else high = middle - 1;
    end
    return low;
  endfunction

  // SCENE
  // Blocks of constant brightness per channel, over pixel coordinates. The
  // backward line sees the scene moved by the shift of its turn. A probe turn
  // lights one channel only, a single forward pixel against a flat backward
  // stretch or against its odd pixels, so that the lag rests on that
  // channel's backward means alone. A step probe lights the backward stretch
  // at two close levels on a zero dark level, with one brighter pixel, so
  // that the lag rests on the low quotient bits of the backward means. A fine
  // step probe does the same at levels 2413 and 2415, whose means (0x96C to
  // 0x96F) differ only in the two quotient bits of the last stage, and sits
  // near the end of the line, where the counts change fastest: over its lag
  // window they run from about 150 to 175 at 100 MHz and from about 120 to
  // 140 at 80 MHz, where the centre's stay within a few counts (about 130 and
  // 100). A textured turn adds a ramp inside every pixel, so that the weights
  // of partial samples show in every pixel value.
  typedef enum int {
    SCENE_BLOCKS,
    SCENE_TEXTURE,
    SCENE_PROBE_FLAT,
    SCENE_PROBE_ODD,
    SCENE_PROBE_STEP,
    SCENE_PROBE_FINE
  } scene_kind_e;

  typedef struct {
    scene_kind_e kind;
    int shift;                         // backward offset in pixels
    int channel;                       // lit channel of a probe
  } scene_spec_t;

  localparam int PROBE_PIXEL = 512;
  localparam int PROBE_REACH = 40;
  localparam int PROBE_STEP_LAG = 9;
  localparam int PROBE_FINE_PIXEL = 920;
  localparam int PROBE_FINE_LAG = 24;

  scene_spec_t scene_plan [$];
  scene_spec_t scene_now = '{SCENE_BLOCKS, 0, 0};
  int scene_turn = 0;
  int scene_dark = 0;
  real scene_low = 48.0;
  real scene_high = 976.0;
  bit scene_marker = 1'b0;
  int scene_last_level = 0;
  real block_start [4][$];
  int block_level [4][$];
  int unsigned scene_random = 32'h1234_5678;

  function automatic int unsigned next_random();
    scene_random ^= scene_random << 13;
    scene_random ^= scene_random >> 17;
    scene_random ^= scene_random << 5;
    return scene_random;
  endfunction

  function automatic void build_scene(int unsigned seed, int min_width, int max_width, int max_level);
    scene_random = seed;
    for (int c = 0; c < 4; c++) begin
      real position;
      int level;
      block_start[c].delete();
      block_level[c].delete();
      position = scene_low;
      level = 0;
      while (position < scene_high) begin
        int next_level;
        block_start[c].push_back(position);
        do begin
          next_level = int'(next_random() % 13) * (max_level / 12);
        end while (next_level == level);
        level = next_level;
        block_level[c].push_back(level);
        position += real'(min_width + int'(next_random() % (max_width - min_width + 1)))
                    + real'(next_random() % 8) / 8.0;
      end
    end
  endfunction

  function automatic int scene_level(int channel, real q);
    int low;
    int high;
    if (q < scene_low || q >= scene_high) return 0;
    low = 0;
    high = block_start[channel].size() - 1;
    while (low < high) begin
      int middle;
      middle = (low + high + 1) / 2;
      if (block_start[channel][middle] <= q) low = middle;
      else high = middle - 1;
    end
    return block_level[channel][low];
  endfunction

  // pixel coordinate of a phase, or -1 outside the lines
  function automatic real phase_to_pixel(bit [31:0] phase);
    longint x;
    int i;
    x = phase[31] ? (HALF_TURN - 1 - longint'(phase[30:0])) : longint'(phase[30:0]);
    if (x < edge_x[0] || x >= edge_x[PIXELS]) return -1.0;
    i = locate_pixel(x);
    return real'(i) + real'(x - edge_x[i]) / real'(edge_x[i + 1] - edge_x[i]);
  endfunction

  function automatic sample_set_t scene_samples(bit [31:0] phase, bit lit);
    sample_set_t values;
    real q;
    bit probe;
    int centre;
    q = lit ? phase_to_pixel(phase) : -1.0;
    probe = (scene_now.kind == SCENE_PROBE_FLAT || scene_now.kind == SCENE_PROBE_ODD
             || scene_now.kind == SCENE_PROBE_STEP || scene_now.kind == SCENE_PROBE_FINE);
    centre = (scene_now.kind == SCENE_PROBE_FINE) ? PROBE_FINE_PIXEL : PROBE_PIXEL;
    for (int c = 0; c < 4; c++) begin
      int level;
      level = 0;
      if (q >= 0.0 && probe) begin
        int pixel;
        pixel = int'($floor(q));
        if (c != scene_now.channel) begin
          level = 0;
        end else if (!phase[31]) begin
          level = (pixel == centre) ? 3000 : 0;
        end else if (pixel >= centre - PROBE_REACH && pixel <= centre + PROBE_REACH) begin
          // means of 2404 or 2405 against 2402 or 2403, a step in quotient bits 3:2
          if (scene_now.kind == SCENE_PROBE_STEP) level = (pixel == PROBE_PIXEL + PROBE_STEP_LAG) ? 2405 : 2403;
          // means of 2414 or 2415 against 2412 or 2413, a step in quotient bits 1:0
          else if (scene_now.kind == SCENE_PROBE_FINE) level = (pixel == centre + PROBE_FINE_LAG) ? 2415 : 2413;
          else level = (scene_now.kind == SCENE_PROBE_FLAT || pixel % 2 == 1) ? 2400 : 0;
        end
      end else if (q >= 0.0) begin
        real seen;
        seen = phase[31] ? q - real'(scene_now.shift) : q;
        level = scene_level(c, seen);
        if (scene_last_level > 0 && q >= PIXELS - 1) level = scene_last_level;
        if (scene_marker && c == 3) level = (phase[31] && q >= scene_low && q < scene_high) ? 1500 : 0;
        if (scene_now.kind == SCENE_TEXTURE) level += int'(1000.0 * (q - $floor(q)));
      end
      values[c] = 12'((scene_now.kind == SCENE_PROBE_STEP || scene_now.kind == SCENE_PROBE_FINE ? 0 : scene_dark)
                      + level);
    end
    return values;
  endfunction

  // ALIGNMENT HYPOTHESES AND THE REFERENCE MODEL
  acq_tb_settings settings;
  acq_tb_lane step_lanes [$];
  acq_tb_lane check_lanes [$];
  acq_tb_lane lead;
  acq_tb_lane scene_lane;
  longint window_edge = 0;
  longint preset_cmd_edge = -1;        // command edge of the preset load since the sample reset, -1 for none
  longint lanes_start_edge = -1;
  bit calibrating = 1'b0;

  // The plan gives the scene of each turn from the start of an acquisition
  // on, and its last entry repeats.
  function automatic void use_scene(scene_spec_t spec);
    scene_now = spec;
    settings.scene_lag = (spec.kind == SCENE_BLOCKS || spec.kind == SCENE_TEXTURE) ? spec.shift : NO_LAG;
    settings.scene_plain = (spec.kind == SCENE_BLOCKS);
    // A step probe's brighter pixel is its lag exactly, since the dark level
    // is zero and the brighter pixel's mean lies above every other one.
    settings.scene_probe = (spec.kind == SCENE_PROBE_STEP || spec.kind == SCENE_PROBE_FINE);
    if (spec.kind == SCENE_PROBE_STEP) settings.scene_lag = PROBE_STEP_LAG;
    if (spec.kind == SCENE_PROBE_FINE) settings.scene_lag = PROBE_FINE_LAG;
  endfunction

  function automatic void plan_scenes(scene_spec_t plan [$]);
    scene_plan = plan;
    scene_turn = 0;
    use_scene(scene_plan[0]);
  endfunction

  function automatic void next_turn();
    scene_turn++;
    if (scene_plan.size() == 0) return;
    use_scene(scene_plan[(scene_turn < scene_plan.size()) ? scene_turn : scene_plan.size() - 1]);
  endfunction

  // A write crosses into the sample domain as the release from reset does, so
  // each hypothesis of the release gives the cycle of the preset load, and the
  // NCO steps by the loaded preset from the sample after it. The RTL acts on a
  // write one sample earlier after its command than it leaves reset after
  // CLK_SEL's at sample periods from 8 to 20 ns; a wrong offset shows as no
  // alignment reproducing the first forward line.
  function automatic longint load_edge_for(longint first_edge);
    return first_edge + (preset_cmd_edge - window_edge) + LOAD_FROM_RELEASE + 1;
  endfunction

  function automatic bit [31:0] guess_phase(longint at_edge);
    longint first;
    longint load;
    if (preset_cmd_edge < 0) return 32'(longint'(settings.preset) * (at_edge - window_edge - LANE_GUESS));
    first = window_edge + LANE_GUESS;
    load = load_edge_for(first);
    if (at_edge <= load) return 32'(longint'(RESET_PRESET) * (at_edge - first));
    return 32'(longint'(RESET_PRESET) * (load - first) + longint'(settings.preset) * (at_edge - load));
  endfunction

  // The sample domain leaves reset a few samples after the ring command that
  // releases it, so every start in a window is carried until the first line
  // on the host link shows which one the chip took.
  function automatic void open_lanes(longint first_edge);
    window_edge = first_edge;
    step_lanes.delete();
    check_lanes.delete();
    for (int i = 0; i < LANE_COUNT; i++) begin
      acq_tb_lane lane;
      lane = new(settings, first_edge + i);
      if (preset_cmd_edge >= 0) lane.note_load(load_edge_for(first_edge + i), RESET_PRESET);
      step_lanes.push_back(lane);
      check_lanes.push_back(lane);
    end
    scene_lane = step_lanes[LANE_GUESS];
    lead = scene_lane;
    lanes_start_edge = -1;
    calibrating = 1'b1;
  endfunction

  function automatic void lanes_arm();
    foreach (step_lanes[i]) step_lanes[i].arm();
  endfunction

  function automatic void lanes_stop();
    foreach (step_lanes[i]) step_lanes[i].stop();
  endfunction

  // DIGITIZER
  int pairs_before_mode_b_reset = 0;   // pairs on the link before the mode B core reset
  int digitizer_mode = 0;              // 0 off, 1 adc_dclk, 2 adc_clk_out
  longint edge_count = 0;
  bit [11:0] launch_position = 12'd2048;
  sample_set_t launch_pmt = '{default: 12'd0};
  bit mirror_on = 1'b0;
  bit mirror_moves = 1'b1;             // 0 holds the position channel at mid-scale
  bit mirror_request = 1'b0;
  bit exact_scene = 1'b0;
  // Without +mirror_hz the mirror keeps its period in samples at any adc_dclk
  // period, so that the reset preset stays exact and only the core and ring
  // timings change.
  real mirror_hz = mirror_given ? mirror_hz_given : 4000.0 / adc_scale;
  real mirror_base = 0.0;
  realtime mirror_time = 0.0;
  int shutter = 0;                     // 0 closed, 1 open, 2 opens at the next forward half
  bit scene_half_last = 1'b0;
  bit [31:0] scene_phase_next;
  longint pulse_edge = -1;             // launches a full-scale position sample
  int pulse_after_frame = -1;          // places pulse_edge after the next frame start

  function automatic real mirror_phase(realtime now);
    real phase;
    phase = mirror_base + (now - mirror_time) * 1.0e-9 * mirror_hz * TURN;
    return phase - TURN * $floor(phase / TURN);
  endfunction

  task automatic digitizer_edge(real hold_ns, real valid_ns);
    bit [11:0] position;
    sample_set_t pmt;
    bit [31:0] phase;
    logic [59:0] word;

    edge_count++;

    // the chip captured the launched sample at this edge
    if (lanes_start_edge >= 0) begin
      if (edge_count == lanes_start_edge) begin
        foreach (step_lanes[i]) step_lanes[i].start_at(edge_count);
      end
      if (edge_count >= lanes_start_edge) begin
        foreach (step_lanes[i]) step_lanes[i].step(edge_count, launch_position, launch_pmt);
      end
    end

    // mirror for the next sample
    if (mirror_request) begin
      mirror_request = 1'b0;
      mirror_on = 1'b1;
      mirror_base = real'(guess_phase(edge_count + 1));
      mirror_time = $realtime;
      if (exact_scene) lanes_start_edge = edge_count + 1;
    end
    if (mirror_on && mirror_moves) begin
      position = 12'(2048 + round_real(-MIRROR_AMPLITUDE * $cos(TWO_PI * mirror_phase($realtime) / TURN)));
    end else begin
      position = 12'd2048;
    end
    if (edge_count == pulse_edge) position = 12'hFFF;

    // photomultipliers for the next sample
    if (exact_scene) begin
      if (scene_lane != null && scene_lane.started) phase = scene_lane.theta;
      else phase = guess_phase(edge_count + 1);
    end else begin
      phase = 32'(longint'(mirror_phase($realtime)));
    end
    if (!phase[31] && scene_half_last) begin
      if (shutter == 2) begin
        shutter = 1;
        scene_turn = -1;
      end
      next_turn();
    end
    scene_half_last = phase[31];
    scene_phase_next = phase;
    pmt = scene_samples(phase, shutter == 1);

    launch_position = position;
    launch_pmt = pmt;
    word = {position, pmt[3], pmt[2], pmt[1], pmt[0]};
    adc_data <= #(hold_ns) ~word;
    adc_data <= #(valid_ns) word;
  endtask

  always @(posedge adc_dclk) begin
    if (digitizer_mode == 1) digitizer_edge(1.0, 5.5);
  end

  always @(posedge adc_clk_out) begin
    if (digitizer_mode == 2) digitizer_edge(2.0, 10.0);
  end

  // RING MASTER
  bit ring_fresh = 1'b1;
  bit ring_prev_valid = 1'b0;
  bit ring_prev_write = 1'b0;
  bit [11:0] ring_prev_addr = '0;
  longint ring_cmd_edge = 0;
  bit ring_frame_sampled = 1'b0;
  bit ring_monitor_on = 1'b0;

  always @(posedge ring_clk) ring_frame_sampled <= ring_frame;

  // Ring and digitizer clocks keep one phase, so an edge counted from a frame
  // start falls in the same sample cycle of the chip in every frame.
  always @(posedge ring_frame) begin
    if (pulse_after_frame >= 0) begin
      pulse_edge = edge_count + pulse_after_frame;
      pulse_after_frame = -1;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_monitor_on && !ring_frame_sampled && ring_out !== 1'b0) begin
      fail("ring_out is not 0 outside a frame");
    end
  end

  // Drives one frame on falling edges, so the chip samples it on rising
  // edges, and collects the response carried by it.
  task automatic ring_send(input bit write, input bit [11:0] addr, input bit [15:0] data,
                           output bit [31:0] response, input int bits = 32, input int gap = 12,
                           input bit [2:0] reserved = 3'b000);
    bit [31:0] command;
    command = {write, reserved, addr, data};
    response = '0;
    for (int m = 0; m < bits; m++) begin
      @(negedge ring_clk);
      if (m > 0 && m <= 32) response[32 - m] = ring_out;
      if (m == 31) ring_cmd_edge = edge_count;
      ring_frame = 1'b1;
      ring_in = (m < 32) ? command[31 - m] : 1'b0;
    end
    @(negedge ring_clk);
    if (bits == 32) response[0] = ring_out;
    ring_frame = 1'b0;
    ring_in = 1'b0;

    if (bits == 32) begin
      if (ring_fresh) begin
        if (response != 32'd0) fail($sformatf("first frame after rst_n carried response %08h, not zero", response));
      end else if (ring_prev_valid) begin
        if (response[28] != ring_prev_write || response[27:16] != ring_prev_addr) begin
          fail($sformatf("response %08h names %s 0x%03h, previous command was %s 0x%03h", response,
                         response[28] ? "write" : "read", response[27:16], ring_prev_write ? "write" : "read",
                         ring_prev_addr));
        end
        if (!ring_prev_write && ring_prev_addr == REG_ID && !response[29]) begin
          if (!response[31] || response[15:0] != CHIP_ID) fail($sformatf("ID read returned %08h", response));
        end
      end
      if (response[31] && response[30]) fail($sformatf("response %08h is both done and refused", response));
      if (response[31] && response[29]) fail($sformatf("response %08h is both done and busy", response));
      if ((response[30] || response[29] || response[28]) && response[15:0] != 0) begin
        fail($sformatf("response %08h carries data for a write or refused command", response));
      end
      ring_fresh = 1'b0;
      if (!response[29]) begin
        ring_prev_valid = 1'b1;
        ring_prev_write = write;
        ring_prev_addr = addr;
      end
    end
    repeat (gap - 1) @(negedge ring_clk);
  endtask

  function automatic void check_response(bit [31:0] response, bit write, bit [11:0] addr, int outcome, string what);
    if (response[28] != write || response[27:16] != addr) return;
    if (outcome == EXPECT_DONE && !(response[31] && !response[30] && !response[29])) begin
      fail($sformatf("%s: %s 0x%03h not done, response %08h", what, write ? "write" : "read", addr, response));
    end
    if (outcome == EXPECT_REFUSED && !(response[30] && !response[31])) begin
      fail($sformatf("%s: %s 0x%03h not refused, response %08h", what, write ? "write" : "read", addr, response));
    end
  endfunction

  // Frames are driven by one process, so that the many commands of a run
  // share one copy of the frame sequence. An access is its command and a
  // read of ID that brings the response back.
  bit ring_request = 1'b0;
  bit request_access;
  bit request_write;
  bit [11:0] request_addr;
  bit [15:0] request_data;
  int request_bits;
  int request_gap;
  int request_outcome;
  bit request_compare;
  bit [15:0] request_value;
  bit [15:0] request_mask;
  string request_what;
  bit [31:0] request_response;
  bit [2:0] request_reserved = 3'b000;

  initial begin
    forever begin
      bit [31:0] carried;
      wait (ring_request);
      if (request_access) begin
        longint command_edge;
        ring_send(request_write, request_addr, request_data, carried);
        command_edge = ring_cmd_edge;
        ring_send(1'b0, REG_ID, 16'd0, request_response);
        ring_cmd_edge = command_edge;
        check_response(request_response, request_write, request_addr, request_outcome, request_what);
        if (request_compare && (request_response[15:0] & request_mask) != (request_value & request_mask)) begin
          fail($sformatf("%s: register 0x%03h reads %04h, expected %04h (mask %04h)", request_what, request_addr,
                         request_response[15:0], request_value, request_mask));
        end
      end else begin
        ring_send(request_write, request_addr, request_data, request_response, request_bits, request_gap,
                  request_reserved);
      end
      ring_request = 1'b0;
    end
  end

  task automatic ring_call(input bit access, input bit write, input bit [11:0] addr, input bit [15:0] data,
                           input int outcome, input bit compare, input bit [15:0] value, input bit [15:0] mask,
                           input string what, input int bits, input int gap, output bit [31:0] response);
    request_access = access;
    request_write = write;
    request_addr = addr;
    request_data = data;
    request_outcome = outcome;
    request_compare = compare;
    request_value = value;
    request_mask = mask;
    request_what = what;
    request_bits = bits;
    request_gap = gap;
    ring_request = 1'b1;
    wait (!ring_request);
    response = request_response;
  endtask

  task automatic ring_exchange(input bit write, input bit [11:0] addr, input bit [15:0] data,
                               output bit [31:0] response, input int bits = 32, input int gap = 12);
    ring_call(1'b0, write, addr, data, EXPECT_ANY, 1'b0, 16'd0, 16'd0, "", bits, gap, response);
  endtask

  task automatic ring_access(input bit write, input bit [11:0] addr, input bit [15:0] data,
                             input int outcome, output bit [31:0] response, input string what = "");
    ring_call(1'b1, write, addr, data, outcome, 1'b0, 16'd0, 16'd0, what, 32, 12, response);
  endtask

  task automatic ring_write(input bit [11:0] addr, input bit [15:0] data, input int outcome = EXPECT_DONE,
                            input string what = "");
    bit [31:0] response;
    ring_call(1'b1, 1'b1, addr, data, outcome, 1'b0, 16'd0, 16'd0, what, 32, 12, response);
  endtask

  task automatic ring_read(input bit [11:0] addr, output bit [15:0] value, input int outcome = EXPECT_DONE,
                           input string what = "");
    bit [31:0] response;
    ring_call(1'b1, 1'b0, addr, 16'd0, outcome, 1'b0, 16'd0, 16'd0, what, 32, 12, response);
    value = response[15:0];
  endtask

  task automatic ring_expect(input bit [11:0] addr, input bit [15:0] value, input bit [15:0] mask = 16'hFFFF,
                             input string what = "");
    bit [31:0] response;
    ring_call(1'b1, 1'b0, addr, 16'd0, EXPECT_DONE, 1'b1, value, mask, what, 32, 12, response);
  endtask

  task automatic poll_register(input bit [11:0] addr, input bit [15:0] value, input bit [15:0] mask,
                               input int polls, input string what);
    bit [15:0] read_value;
    for (int i = 0; i < polls; i++) begin
      ring_read(addr, read_value, EXPECT_DONE, what);
      if ((read_value & mask) == value) return;
    end
    fail($sformatf("%s: register 0x%03h still %04h after %0d reads, waiting for %04h under mask %04h", what,
                   addr, read_value, polls, value, mask));
  endtask

  // The mirror may start part way through the load (mirror_entry), late
  // enough to keep the model's work small and early enough for the loop to
  // lock before the end.
  task automatic load_edges(int mirror_entry = -1);
    bit [31:0] response;
    ring_write(REG_TABLE_ADDR, 16'd0, EXPECT_DONE, "table load");
    if (fail_count > 0) begin
      fail("edge table not writable, run ended");
      finish_run();
    end
    for (int i = 0; i < PIXELS; i++) begin
      if (i == mirror_entry) begin_mirror();
      ring_exchange(1'b1, REG_TABLE_DATA, edge_table[i], response);
      if (i > 0) check_response(response, 1'b1, REG_TABLE_DATA, EXPECT_DONE, "table load");
    end
    ring_exchange(1'b1, REG_EDGE_LAST, edge_table[PIXELS], response);
    check_response(response, 1'b1, REG_TABLE_DATA, EXPECT_DONE, "table load");
    ring_exchange(1'b0, REG_ID, 16'd0, response);
    check_response(response, 1'b1, REG_EDGE_LAST, EXPECT_DONE, "table load");
    ring_write(REG_TABLE_ADDR, 16'd511, EXPECT_DONE, "table readback");
    ring_expect(REG_TABLE_DATA, edge_table[511], 16'hFFFF, "table readback");
    ring_expect(REG_TABLE_DATA, edge_table[512], 16'hFFFF, "table readback");
    ring_expect(REG_TABLE_ADDR, 16'd513, 16'hFFFF, "table readback");
    ring_expect(REG_EDGE_LAST, edge_table[PIXELS], 16'hFFFF, "table readback");
    settings.set_edges(edge_table);
  endtask

  // HOST LINK MONITOR
  bit host_monitor_on = 1'b0;
  bit host_abort_allowed = 1'b0;
  bit host_in_line = 1'b0;
  int host_word = 0;
  int host_lines_done = 0;
  int host_aborted = 0;
  int host_edges = 0;
  realtime host_last_edge = -1.0;
  acq_tb_host_line host_current;
  acq_tb_host_line host_lines [$];
  int host_outside_reported = 0;

  always @(host_clk) begin
    if (host_monitor_on) host_sample(host_clk);
  end

  task automatic host_sample(bit rising);
    host_edges++;
    if (host_last_edge >= 0.0 && $realtime - host_last_edge < 2.0 * core_half_ns * 0.99) begin
      fail($sformatf("host_clk %s edge %0.2f ns after the previous one, closer than a core_clk period",
                     rising ? "rising" : "falling", $realtime - host_last_edge));
    end
    host_last_edge = $realtime;
    if (host_valid !== 1'b1) begin
      if (host_data !== 16'd0 || host_line_start !== 1'b0) begin
        fail($sformatf("host_data %04h and host_line_start %b while host_valid is low", host_data, host_line_start));
      end
      if (host_in_line) begin
        host_in_line = 1'b0;
        if (host_abort_allowed) begin
          host_aborted++;
          note($sformatf("line %0d cut after %0d words by the reset", host_lines_done, host_word));
        end else begin
          fail($sformatf("host_valid fell after %0d words of line %0d", host_word, host_lines_done));
        end
      end
      return;
    end
    if (host_line_start === 1'b1) begin
      if (host_in_line) fail($sformatf("host_line_start after %0d words of line %0d", host_word, host_lines_done));
      if (!rising) fail("host_line_start sampled on a falling host_clk edge");
      host_in_line = 1'b1;
      host_word = 0;
      host_current = new(host_lines_done, $realtime);
    end else if (!host_in_line) begin
      if (host_outside_reported < 3) fail("host_valid high outside a line");
      host_outside_reported++;
      return;
    end
    host_current.words[host_word] = host_data;
    host_word++;
    if (host_word == WORDS) begin
      host_in_line = 1'b0;
      host_current.end_time = $realtime;
      host_lines.push_back(host_current);
      host_lines_done++;
      check_line(host_current);
    end
  endtask

  // CHECKS OF RECEIVED LINES
  int check_mode = 0;                  // 0 none, 1 against the model, 2 pair order and lag only
  int next_pair = 0;
  bit next_backward = 1'b0;
  int pairs_checked = 0;
  int last_backward_pair = -1;
  int lag_check_from = 1;

  function automatic int line_mismatches(acq_tb_host_line line, acq_tb_pair pair, bit backward);
    int count;
    count = 0;
    for (int i = 0; i < WORDS; i++) begin
      if (line.words[i] != (backward ? pair.bwd_words[i] : pair.fwd_words[i])) count++;
    end
    return count;
  endfunction

  function automatic void report_mismatches(acq_tb_host_line line, acq_tb_pair pair, bit backward, int count);
    int shown;
    fail($sformatf("host line %0d (%s line of pair %0d) differs from the model in %0d of 4096 words", line.number,
                   backward ? "aligned backward" : "forward", pair.index, count));
    shown = 0;
    for (int i = 0; i < WORDS && shown < 6; i++) begin
      bit [15:0] expected;
      expected = backward ? pair.bwd_words[i] : pair.fwd_words[i];
      if (line.words[i] != expected) begin
        $display("    word %0d (pixel %0d, channel %0d): got %04h, expected %04h (count %0d)", i, i / 4, i % 4,
                 line.words[i], expected,
                 backward ? ((i / 4 + pair.lag >= 0 && i / 4 + pair.lag < PIXELS) ?
                             pair.bwd_count[i % 4][i / 4 + pair.lag] : 0) : pair.fwd_count[i % 4][i / 4]);
        shown++;
      end
    end
  endfunction

  // Aligned backward pixels equal forward ones wherever the scene is flat.
  function automatic void check_flat(acq_tb_host_line forward_line, acq_tb_host_line backward_line, int lag);
    int checked;
    int bad;
    checked = 0;
    bad = 0;
    for (int i = 2; i < PIXELS - 2; i++) begin
      for (int c = 0; c < 4; c++) begin
        int level;
        bit flat;
        int difference;
        level = scene_level(c, real'(i));
        flat = (scene_level(c, real'(i) - 1.0) == level) && (scene_level(c, real'(i) + 1.99) == level)
               && (scene_level(c, real'(i) + 0.5) == level) && (scene_level(c, real'(i) + 1.0) == level);
        if (scene_last_level > 0 && i >= PIXELS - 4) flat = 0;
        if (!flat || i + lag < 0 || i + lag >= PIXELS) continue;
        checked++;
        difference = int'(forward_line.words[4 * i + c]) - int'(backward_line.words[4 * i + c]);
        // P carries 4 fractional bits, so a quarter of a sample step is 64.
        if (difference > 64 || difference < -64) begin
          bad++;
          if (bad <= 3) begin
            fail($sformatf("flat scene at pixel %0d channel %0d: forward %0d, aligned backward %0d", i, c,
                           forward_line.words[4 * i + c], backward_line.words[4 * i + c]));
          end
        end
      end
    end
    if (checked < 1000) fail($sformatf("only %0d flat pixels to compare", checked));
    if (bad > 0) fail($sformatf("%0d of %0d flat pixels differ between forward and aligned backward", bad, checked));
  endfunction

  function automatic void check_line(acq_tb_host_line line);
    if (check_mode == 1) check_exact_line(line);
    else if (check_mode == 2) check_plain_line(line);
  endfunction

  // Without a model of the lines: forward and backward alternate, and with
  // the marker scene each line must carry the marker of its direction.
  function automatic void check_plain_line(acq_tb_host_line line);
    if (scene_marker && is_backward_marked(line) != next_backward) begin
      fail($sformatf("host line %0d is a %s line where the %s line of a pair was due", line.number,
                     is_backward_marked(line) ? "backward" : "forward", next_backward ? "backward" : "forward"));
    end
    if (next_backward) begin
      pairs_checked++;
      next_pair++;
    end
    next_backward = !next_backward;
  endfunction

  function automatic void check_exact_line(acq_tb_host_line line);
    acq_tb_pair pair;
    int count;
    if (!next_backward) begin
      if (calibrating) begin
        acq_tb_lane survivors [$];
        int best;
        acq_tb_lane best_lane;
        best = WORDS + 1;
        best_lane = null;
        foreach (check_lanes[i]) begin
          acq_tb_lane lane;
          lane = check_lanes[i];
          if (lane.pairs.size() <= next_pair || !lane.pairs[next_pair].fwd_ready) continue;
          count = line_mismatches(line, lane.pairs[next_pair], 1'b0);
          if (count == 0) survivors.push_back(lane);
          if (count < best) begin
            best = count;
            best_lane = lane;
          end
        end
        calibrating = 1'b0;
        if (best_lane == null) begin
          fail($sformatf("host line %0d arrived before any model forward line was complete", line.number));
          return;
        end
        if (survivors.size() == 0) begin
          fail($sformatf("no reset alignment reproduces the first forward line; closest start is sample %0d after the command",
                         best_lane.first_edge - window_edge));
          report_mismatches(line, best_lane.pairs[next_pair], 1'b0, best);
          fail("lines are checked without the model from here on");
          check_mode = 2;
          next_backward = 1'b1;
          return;
        end else begin
          $display("info: sample domain left reset %0d digitizer edges after the ring command (%0d alignments agree)",
                   survivors[0].first_edge - window_edge, survivors.size());
        end
        while (survivors.size() > 2) void'(survivors.pop_back());
        check_lanes = survivors;
        step_lanes = survivors;
        lead = survivors[0];
        scene_lane = lead;
        next_backward = 1'b1;
        return;
      end
      if (lead.pairs.size() <= next_pair || !lead.pairs[next_pair].fwd_ready) begin
        fail($sformatf("host line %0d has no forward line in the model (pair %0d)", line.number, next_pair));
        return;
      end
      pair = lead.pairs[next_pair];
      count = line_mismatches(line, pair, 1'b0);
      if (count != 0) report_mismatches(line, pair, 1'b0, count);
      next_backward = 1'b1;
    end else begin
      if (lead.pairs.size() <= next_pair || !lead.pairs[next_pair].bwd_ready) begin
        fail($sformatf("host line %0d has no backward line in the model (pair %0d)", line.number, next_pair));
        next_backward = 1'b0;
        next_pair++;
        return;
      end
      pair = lead.pairs[next_pair];
      count = line_mismatches(line, pair, 1'b1);
      if (count != 0) report_mismatches(line, pair, 1'b1, count);
      if (next_pair >= lag_check_from && pair.expected_lag != NO_LAG) begin
        int distance;
        distance = pair.lag - pair.expected_lag;
        if (pair.probe && distance != 0) begin
          fail($sformatf("pair %0d: model lag %0d is not the probe's offset %0d", pair.index, pair.lag,
                         pair.expected_lag));
        end else if (distance > 1 || distance < -1) begin
          fail($sformatf("pair %0d: model lag %0d is not within one pixel of the scene offset %0d", pair.index,
                         pair.lag, pair.expected_lag));
        end
        if (pair.plain && pair.lag == pair.expected_lag && host_lines.size() >= 2) begin
          check_flat(host_lines[host_lines.size() - 2], line, pair.lag);
        end
      end
      last_backward_pair = next_pair;
      pairs_checked++;
      next_backward = 1'b0;
      next_pair++;
    end
  endfunction

  // Lag checks that need only the lines: words outside the aligned range are
  // zero, and the lag register is the peak of the correlation of the lines.
  function automatic void check_lag_from_lines(acq_tb_host_line forward_line, acq_tb_host_line backward_line,
                                               int lag, string what);
    int mean_f [4][PIXELS];
    int mean_b [4][PIXELS];
    longint best;
    int best_lag;
    for (int i = 0; i < PIXELS; i++) begin
      for (int c = 0; c < 4; c++) begin
        mean_f[c][i] = int'(forward_line.words[4 * i + c]) >> 4;
        mean_b[c][i] = 0;
      end
    end
    for (int i = 0; i < PIXELS; i++) begin
      int j;
      j = i + lag;
      for (int c = 0; c < 4; c++) begin
        if (j >= 0 && j < PIXELS) begin
          mean_b[c][j] = int'(backward_line.words[4 * i + c]) >> 4;
        end else if (backward_line.words[4 * i + c] != 0) begin
          fail($sformatf("%s: word %0d of the aligned line is %04h, but pixel %0d + lag %0d is outside the line",
                         what, 4 * i + c, backward_line.words[4 * i + c], i, lag));
        end
      end
    end
    best = -1;
    best_lag = 0;
    for (int l = -SPAN; l <= SPAN; l++) begin
      longint total;
      total = 0;
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < PIXELS; i++) begin
          if (i + l >= 0 && i + l < PIXELS) total += longint'(mean_f[c][i]) * longint'(mean_b[c][i + l]);
        end
      end
      if (total > best) begin
        best = total;
        best_lag = l;
      end
    end
    if (best_lag != lag) fail($sformatf("%s: LAG register %0d, but the lines correlate best at %0d", what, lag, best_lag));
  endfunction

  function automatic bit is_backward_marked(acq_tb_host_line line);
    int bright;
    bright = 0;
    for (int i = 0; i < PIXELS; i++) begin
      if (line.words[4 * i + 3] > 16'd700) bright++;
    end
    return bright > 300;
  endfunction

  // WAITS ON THE MODEL AND THE LINK
  task automatic wait_lead_phase(real from_turn, real to_turn);
    forever begin
      real turn;
      @(posedge core_clk);
      turn = real'(scene_phase_next) / TURN;
      if (turn >= from_turn && turn < to_turn) return;
    end
  endtask

  task automatic wait_host_quiet(int cycles);
    int quiet;
    quiet = 0;
    while (quiet < cycles) begin
      @(posedge core_clk);
      if (host_valid === 1'b1 || host_in_line) quiet = 0;
      else quiet++;
    end
  endtask

  // The lag and search figures of the pair whose aligned line has just left.
  int search_max_seen = 0;

  // core_clk cycles of one line time, from one line start to the next: 12,500
  // for a 4 kHz mirror, the bound of a search
  function automatic int line_cycles();
    if (!mirror_given) return 12500;
    return round_real(0.5e9 / (mirror_hz_given * 2.0 * core_half_ns));
  endfunction

  task automatic check_pair_registers();
    bit [15:0] value;
    acq_tb_pair pair;
    ring_read(REG_LAG, value, EXPECT_DONE, "lag");
    if (value[15] != 1'b1 || value[14:7] != 0) fail($sformatf("LAG reads %04h, without the found flag", value));
    if (check_mode == 1) begin
      pair = lead.pairs[last_backward_pair];
      if ($signed(value[6:0]) != pair.lag) begin
        fail($sformatf("pair %0d: LAG reads %04h, expected lag %0d", pair.index, value, pair.lag));
      end
    end else begin
      check_lag_from_lines(host_lines[host_lines.size() - 2], host_lines[host_lines.size() - 1],
                           int'($signed(value[6:0])), $sformatf("host lines %0d and %0d", host_lines.size() - 2,
                                                               host_lines.size() - 1));
    end
    ring_read(REG_SEARCH_CYCLES, value, EXPECT_DONE, "search cycles");
    if (value == 0 || value > line_cycles()) fail($sformatf("SEARCH_CYCLES is %0d, not within 1 to %0d", value, line_cycles()));
    if (int'(value) > search_max_seen) search_max_seen = int'(value);
  endtask

  task automatic wait_pairs_checked(int count);
    int seen;
    seen = pairs_checked;
    while (pairs_checked < count) begin
      @(posedge core_clk);
      if (pairs_checked > seen) begin
        seen = pairs_checked;
        check_pair_registers();
      end
    end
  endtask

  task automatic wait_idle(string what);
    poll_register(REG_ACQ_STATUS, 16'h0000, 16'h0003, 200, {what, ": acquisition back to IDLE"});
    poll_register(REG_CORE_STATUS, 16'h0000, 16'h000B, 200, {what, ": core idle with its gates closed"});
  endtask

  // COMMON SEQUENCES
  // rst_n falls after time 0, so that the asynchronous resets of domains
  // without a running clock see an edge.
  task automatic chip_reset();
    #10;
    rst_n = 1'b0;
    ring_frame = 1'b0;
    ring_in = 1'b0;
    #400;
    if (host_valid !== 1'b0) fail("host_valid is not 0 in reset");
    if (ring_out !== 1'b0) fail("ring_out is not 0 in reset");
    if (adc_clk_out !== 1'b0) fail("adc_clk_out is not 0 in reset");
    @(negedge ring_clk);
    #20;
    rst_n = 1'b1;
    host_monitor_on = 1'b1;
    ring_monitor_on = 1'b1;
    ring_fresh = 1'b1;
    ring_prev_valid = 1'b0;
    // Two rising edges release the ring domain, so the first command bit is
    // driven for the third.
    @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  task automatic first_frame_after_reset();
    bit [31:0] response;
    ring_access(1'b0, REG_ID, 16'd0, EXPECT_DONE, response, "first frame after rst_n");
    if (response[15:0] != CHIP_ID) fail($sformatf("ID in the first frame after rst_n reads %04h", response[15:0]));
  endtask

  task automatic check_adc_clk_out();
    realtime first;
    realtime second;
    @(posedge adc_clk_out);
    first = $realtime;
    @(posedge adc_clk_out);
    second = $realtime;
    if (second - first < 4.0 * core_half_ns * 0.99 || second - first > 4.0 * core_half_ns * 1.01) begin
      fail($sformatf("adc_clk_out period is %0.2f ns, not twice the core_clk period", second - first));
    end
  endtask

  // Every high and low phase of adc_clk_out is one core_clk period.
  task automatic check_forwarded_phases(int periods, string where);
    realtime last;
    realtime phase;
    @(adc_clk_out);
    last = $realtime;
    for (int i = 0; i < 2 * periods; i++) begin
      @(adc_clk_out);
      phase = $realtime - last;
      last = $realtime;
      if (phase < 2.0 * core_half_ns * 0.99 || phase > 2.0 * core_half_ns * 1.01) begin
        fail($sformatf("adc_clk_out phase of %0.2f ns %s", phase, where));
      end
    end
  endtask

  // NCO preset of a mirror at the sample rate of mode A
  function automatic bit [31:0] preset_for(real hz);
    return 32'(round_real(hz * adc_period_ns * 1.0e-9 * TURN));
  endfunction

  // FREQ_LO first and then FREQ_HI, whose write loads the preset.
  task automatic load_preset(bit [31:0] preset, string what);
    ring_write(REG_FREQ_LO, preset[15:0], EXPECT_DONE, what);
    ring_write(REG_FREQ_HI, preset[31:16], EXPECT_DONE, what);
    preset_cmd_edge = ring_cmd_edge;
    settings.preset = preset;
    ring_expect(REG_FREQ_HI, preset[31:16], 16'hFFFF, what);
  endtask

  // Nothing else in a run can work without a sample clock, so a failed
  // selection ends the run. With +mirror_hz the preset for the mirror follows
  // in mode A, as after a mode switch in the integration notes.
  task automatic select_clock(int source);
    int failures;
    failures = fail_count;
    ring_write(REG_CLK_SEL, 16'(source), EXPECT_DONE, "clock select");
    window_edge = ring_cmd_edge;
    preset_cmd_edge = -1;
    poll_register(REG_RING_STATUS, 16'(source), 16'h0003, 20, "multiplexer follows CLK_SEL");
    if (fail_count > failures) begin
      fail("no sample clock, run ended");
      finish_run();
    end
    if (mirror_given && source == 1) begin
      settings.preset = RESET_PRESET;
      load_preset(preset_for(mirror_hz_given), "NCO preset for the mirror");
    end
  endtask

  // First sample from which the lock flag's hold runs: the sample reset's
  // release or the last preset load.
  function automatic longint hold_from_edge();
    return (preset_cmd_edge >= 0) ? preset_cmd_edge : window_edge;
  endfunction

  task automatic begin_mirror();
    mirror_request = 1'b1;
    while (mirror_request) @(posedge core_clk);
  endtask

  task automatic arm_acquisition();
    bit [31:0] response;
    wait_lead_phase(0.70, 0.71);
    ring_exchange(1'b1, REG_ACQ_CTRL, 16'd1, response);
    lanes_arm();
    shutter = 2;
    ring_exchange(1'b0, REG_ID, 16'd0, response);
    check_response(response, 1'b1, REG_ACQ_CTRL, EXPECT_DONE, "start");
  endtask

  task automatic stop_acquisition();
    bit [31:0] response;
    ring_exchange(1'b1, REG_ACQ_CTRL, 16'd0, response);
    lanes_stop();
    ring_exchange(1'b0, REG_ID, 16'd0, response);
    check_response(response, 1'b1, REG_ACQ_CTRL, EXPECT_DONE, "stop");
  endtask

  task automatic wait_forward_line(int pair_index, real fraction);
    forever begin
      @(posedge core_clk);
      if (lead.pairs.size() == pair_index + 1 && lead.line_active && !lead.line_backward
          && lead.pixel > int'(fraction * PIXELS)) return;
      if (lead.pairs.size() > pair_index + 1 || (lead.pairs.size() == pair_index + 1 && lead.pair_open)) begin
        fail($sformatf("bench missed the forward line of pair %0d", pair_index));
        return;
      end
    end
  endtask

  task automatic wait_backward_line(int pair_index, real fraction);
    forever begin
      @(posedge core_clk);
      if (lead.pairs.size() == pair_index + 1 && lead.line_active && lead.line_backward
          && lead.pixel < PIXELS - int'(fraction * PIXELS)) return;
      if (lead.pairs.size() > pair_index + 1 || (lead.pairs.size() == pair_index + 1
          && (lead.pairs[pair_index].bwd_ready || lead.pairs[pair_index].dropped))) begin
        fail($sformatf("bench missed the backward line of pair %0d", pair_index));
        return;
      end
    end
  endtask

  task automatic wait_pair_in_progress(int pair_index);
    forever begin
      @(posedge core_clk);
      if (lead.pairs.size() == pair_index + 1 && (lead.line_active || lead.pair_open)) return;
      if (lead.pairs.size() > pair_index + 1) begin
        fail($sformatf("bench missed pair %0d", pair_index));
        return;
      end
    end
  endtask

  // The lock flag of the model, when every alignment agrees on it.
  function automatic int model_locked();
    int agreed;
    agreed = step_lanes[0].locked;
    foreach (step_lanes[i]) begin
      if (step_lanes[i].locked != agreed) return -1;
    end
    return agreed;
  endfunction

  task automatic check_lock(string what);
    bit [15:0] value;
    int expected;
    ring_read(REG_ACQ_STATUS, value, EXPECT_DONE, what);
    expected = model_locked();
    if (expected >= 0 && value[2] != expected[0]) begin
      fail($sformatf("%s: ACQ_STATUS %04h, locked flag %b, model %0d", what, value, value[2], expected));
    end
  endtask

  // Sets up an exact run up to a loaded table. With mirror_early the mirror
  // starts during the table load, so the tracker is locked by the end of it.
  task automatic exact_setup(int source, real last_position, bit mirror_early);
    bit [15:0] value;
    exact_scene = 1'b1;
    chip_reset();
    first_frame_after_reset();
    check_adc_clk_out();
    digitizer_mode = source;
    select_clock(source);
    open_lanes(window_edge);
    make_edge_table(last_position);
    load_edges(mirror_early ? 600 : -1);
    ring_read(REG_ACQ_STATUS, value, EXPECT_DONE, "after the table load");
    if (value[1:0] != 2'd0) fail($sformatf("ACQ_STATUS %04h: not IDLE before the start", value));
    if (!mirror_early) begin
      if (value[2] != 1'b1) fail($sformatf("ACQ_STATUS %04h: not locked with the mirror at rest", value));
      begin_mirror();
    end else begin
      check_lock("tracker after the table load");
    end
  endtask

  // WORKLOAD: MODE A, SUSTAINED
  // Each pair's backward line has its own offset, so that a search that read
  // another pair's backward line would find another lag.
  task automatic run_workload();
    bit [15:0] value;
    realtime started;
    scene_dark = 200;
    plan_scenes('{'{SCENE_BLOCKS, 7, 0}, '{SCENE_BLOCKS, -6, 0}, '{SCENE_BLOCKS, 12, 0}});
    build_scene(32'h0BAD_CAFE, 6, 30, 2400);
    check_mode = 1;
    exact_setup(1, 0.9, 1'b1);
    started = $realtime;
    $display("FIGURE workload_from_ns %0d", longint'(started));
    // The power window is one mirror period in sustained operation, from 1.8
    // periods after this point: 450 us to 700 us for a 4 kHz mirror. By then the
    // second pair is acquired while the first is searched and read out.
    $display("FIGURE workload_power_from_ns %0d", longint'(started) + longint'(round_real(450000.0 * window_scale)));
    $display("FIGURE workload_power_to_ns %0d", longint'(started) + longint'(round_real(450000.0 * window_scale))
             + longint'(round_real(250000.0 * window_scale)));
    arm_acquisition();
    ring_expect(REG_ACQ_STATUS, 16'h0001, 16'h000B, "armed before the forward half");
    ring_expect(REG_CORE_STATUS, 16'h0008, 16'h0008, "core gates open after the start");
    wait_pairs_checked(2);
    wait_pair_in_progress(2);
    ring_expect(REG_ACQ_STATUS, 16'h0002, 16'h000B, "running");
    stop_acquisition();
    ring_expect(REG_ACQ_STATUS, 16'h0003, 16'h000B, "stopping after the request");
    wait_pairs_checked(3);
    wait_idle("workload");
    $display("FIGURE workload_to_ns %0d", longint'($realtime));
    ring_expect(REG_PAIRS_DROPPED, 16'd0, 16'hFFFF, "no pair dropped at 4 kHz");
    ring_expect(REG_PAIRS_DONE, 16'd3, 16'hFFFF, "pairs done");
    ring_read(REG_SEARCH_MAX, value, EXPECT_DONE, "search maximum");
    if (int'(value) < search_max_seen) fail($sformatf("SEARCH_MAX %0d below a SEARCH_CYCLES of %0d", value, search_max_seen));
    if (value > line_cycles()) fail($sformatf("SEARCH_MAX %0d over %0d core cycles", value, line_cycles()));
    $display("FIGURE search_cycles %0d", value);
    if (host_lines_done != 6) fail($sformatf("%0d lines on the host link, expected 6", host_lines_done));

    // one channel alone decides the lag
    // The step probes of both kinds come first and the last turn has the usual dark level.
    // The model leaves out the stale samples that the delay line gives the
    // baseline when the gates open, which is exact only while the dark level
    // stays the same or falls to zero.
    plan_scenes('{'{SCENE_PROBE_STEP, 0, 0}, '{SCENE_PROBE_STEP, 0, 1}, '{SCENE_PROBE_STEP, 0, 2},
                  '{SCENE_PROBE_STEP, 0, 3}, '{SCENE_PROBE_FINE, 0, 0}, '{SCENE_PROBE_FINE, 0, 1},
                  '{SCENE_PROBE_FINE, 0, 2}, '{SCENE_PROBE_FINE, 0, 3}, '{SCENE_PROBE_FLAT, 0, 0},
                  '{SCENE_PROBE_FLAT, 0, 1}, '{SCENE_PROBE_FLAT, 0, 2}, '{SCENE_PROBE_FLAT, 0, 3},
                  '{SCENE_PROBE_ODD, 0, 0}, '{SCENE_PROBE_ODD, 0, 1}, '{SCENE_PROBE_ODD, 0, 2},
                  '{SCENE_PROBE_ODD, 0, 3}});
    arm_acquisition();
    wait_pairs_checked(18);
    wait_pair_in_progress(18);
    stop_acquisition();
    wait_pairs_checked(19);
    wait_idle("probe scenes");
    run_half_ends();
    ring_expect(REG_PAIRS_DROPPED, 16'd0, 16'hFFFF, "no pair dropped at 4 kHz");
    ring_expect(REG_PAIRS_DONE, 16'd22, 16'hFFFF, "pairs done");
    if (host_lines_done != 44) fail($sformatf("%0d lines on the host link, expected 44", host_lines_done));
    if ($test$plusargs("test_mode_reset")) run_test_mode_reset();
  endtask

  // Lines that reach the ends of their half. With e[0] = 0 and EDGE_LAST =
  // 0xFFFF a line ends at the last sample of its half, mostly before its last
  // edge (weight 255), and the next line starts in the very next sample. The
  // first and last pixels are made narrow, so that they do not saturate.
  task automatic run_half_ends();
    int unreached;
    int adjacent;
    unreached = lead.unreached_closes;
    adjacent = lead.adjacent_starts;
    if (unreached != 0 || adjacent != 0) fail("the model ended lines at a half end with the ordinary table");
    half_end_lines = 1'b1;

    // At 3,990 Hz a half holds an odd number of samples, so that successive
    // half ends meet every phase of core_clk at the pixel FIFOs. With
    // +mirror_hz the mirror slows by the same ratio.
    mirror_base = mirror_phase($realtime);
    mirror_time = $realtime;
    mirror_hz = mirror_given ? 3990.0 * mirror_hz_given / 4000.0 : 3990.0 / adc_scale;
    edge_table[0] = 16'd0;
    edge_table[1] = 16'd262;
    edge_table[PIXELS - 1] = 16'd65273;
    edge_table[PIXELS] = 16'hFFFF;
    for (int i = 0; i <= PIXELS; i++) edge_x[i] = longint'(edge_table[i]) << 15;
    ring_write(REG_TABLE_ADDR, 16'd0, EXPECT_DONE, "half-end table");
    ring_write(REG_TABLE_DATA, edge_table[0], EXPECT_DONE, "half-end table");
    ring_write(REG_TABLE_DATA, edge_table[1], EXPECT_DONE, "half-end table");
    ring_write(REG_TABLE_ADDR, 16'(PIXELS - 1), EXPECT_DONE, "half-end table");
    ring_write(REG_TABLE_DATA, edge_table[PIXELS - 1], EXPECT_DONE, "half-end table");
    ring_write(REG_EDGE_LAST, edge_table[PIXELS], EXPECT_DONE, "half-end table");
    ring_write(REG_TABLE_ADDR, 16'd0, EXPECT_DONE, "half-end table");
    ring_expect(REG_TABLE_DATA, edge_table[0], 16'hFFFF, "half-end table readback");
    ring_expect(REG_TABLE_DATA, edge_table[1], 16'hFFFF, "half-end table readback");
    ring_expect(REG_TABLE_DATA, edge_table[2], 16'hFFFF, "half-end table readback");
    settings.set_edges(edge_table);
    plan_scenes('{'{SCENE_TEXTURE, 5, 0}, '{SCENE_TEXTURE, -9, 0}, '{SCENE_TEXTURE, 14, 0}});
    arm_acquisition();
    wait_pairs_checked(21);
    wait_pair_in_progress(21);
    stop_acquisition();
    wait_pairs_checked(22);
    wait_idle("half-end lines");
    unreached = lead.unreached_closes - unreached;
    adjacent = lead.adjacent_starts - adjacent;
    $display("info: %0d lines ended at a half end before their last edge, %0d lines started in the sample after a line end",
             unreached, adjacent);
    if (unreached < 2 || adjacent < 2) fail("the half-end table did not give lines ending at a half end");
  endtask

  // RESET IN TEST MODE WITH THE CLOCKS STOPPED
  // test_mode hands every clock root to scan_clk and lets rst_n reach every
  // domain directly, so with scan_clk held low the chip stops in any cycle and
  // rst_n acts without a clock edge. The stop falls in the cycle in which a
  // forward line start sits in the partitions' front ends. A start that
  // outlived the reset would open a pair that the sample side never sent, and
  // that pair would keep the core side from draining. The case toggles
  // scan_clk, so it runs only in a configuration that gives scan_clk a period.
  task automatic run_test_mode_reset();
    int pairs_before;
    longint stop_edge;
    pairs_before = lead.pairs.size();
    arm_acquisition();
    while (lead.pairs.size() == pairs_before) @(posedge core_clk);
    stop_edge = lead.pairs[pairs_before].fwd_start_edge + START_TO_FRONT;
    while (edge_count < stop_edge - 1) @(posedge core_clk);
    if (edge_count != stop_edge - 1) fail("bench missed the cycle of the line start in the front ends");

    // stop, reset and restart the clocks
    @(posedge adc_dclk);
    #1;
    test_mode = 1'b1;
    check_mode = 0;
    #20;
    rst_n = 1'b0;
    #40;
    rst_n = 1'b1;
    ring_fresh = 1'b1;
    ring_prev_valid = 1'b0;
    #20;

    // The reset synchronizers need two scan_clk cycles, or the domains would
    // fall back into reset when test_mode falls.
    repeat (4) begin
      scan_clk = 1'b1;
      #20;
      scan_clk = 1'b0;
      #20;
    end
    test_mode = 1'b0;
    if (host_valid !== 1'b0) fail("host_valid high after a reset in test mode");

    // functional again, from the reset state
    first_frame_after_reset();
    select_clock(1);
    ring_expect(REG_ACQ_STATUS, 16'h0000, 16'h000B, "acquisition idle after a reset in test mode");
    ring_expect(REG_CORE_STATUS, 16'h0000, 16'h007F, "core idle after a reset in test mode");
    ring_write(REG_ACQ_CTRL, 16'h0001, EXPECT_DONE, "start after a reset in test mode");
    ring_write(REG_ACQ_CTRL, 16'h0000, EXPECT_DONE, "stop after a reset in test mode");
    poll_register(REG_ACQ_STATUS, 16'h0000, 16'h0003, 20, "acquisition back to IDLE after a reset in test mode");
    poll_register(REG_CORE_STATUS, 16'h0000, 16'h000B, 20, "core idle after a reset in test mode");
    ring_expect(REG_PAIRS_DROPPED, 16'd0, 16'hFFFF, "no pair dropped after a reset in test mode");
    ring_expect(REG_PAIRS_DONE, 16'd0, 16'hFFFF, "no pair done after a reset in test mode");
  endtask

  // IDLE: TRACKER RUNNING, ACQUISITION OFF
  task automatic run_idle();
    bit [15:0] value;
    int edges_before;
    exact_scene = 1'b0;
    chip_reset();
    first_frame_after_reset();
    digitizer_mode = 1;
    select_clock(1);
    begin_mirror();

    // The flag is held low for 65,536 samples after reset or a preset load,
    // and with an exact preset at 80 MHz it sets by 82,560 samples whatever
    // the mirror's phase.
    repeat (core_cycles_for(16000)) @(posedge core_clk);
    ring_expect(REG_ACQ_STATUS, 16'h0000, 16'h000F, "lock held off after reset");
    while (edge_count - hold_from_edge() < 92000) @(posedge core_clk);
    ring_expect(REG_ACQ_STATUS, 16'h0004, 16'h000F, "tracker locked, acquisition off");
    ring_expect(REG_CORE_STATUS, 16'h0000, 16'h000F, "core idle with its gates closed");
    edges_before = host_edges;
    $display("FIGURE idle_from_ns %0d", longint'($realtime));
    repeat (15000) begin
      @(posedge core_clk);
      if (host_valid !== 1'b0) fail("host_valid high while acquisition is off");
    end
    $display("FIGURE idle_to_ns %0d", longint'($realtime));
    if (host_edges != edges_before) fail($sformatf("host_clk toggled %0d times while acquisition is off",
                                                   host_edges - edges_before));
    ring_expect(REG_ACQ_STATUS, 16'h0000, 16'h000B, "still idle");
    ring_expect(REG_PAIRS_DONE, 16'd0, 16'hFFFF, "no pairs while idle");
  endtask

  // LOCK LOSS FLAG
  // The mirror rests, so e is 0 and the lock sets 69,632 samples after the
  // sample domain leaves reset. LOCK_THRESH = 0 then clears it, since
  // |e| >= 2 * LOCK_THRESH holds for e = 0, and the loop never moves.
  localparam int LOCK_AT = LOCK_HOLD + LOCK_SAMPLES;
  localparam int LOCK_MARGIN = 64;     // samples past a lock that is due
  localparam real PULSE_GUESS = 31.875; // ring_clk cycles from a frame start to a pulse whose loss that frame's read just sees
  localparam int PULSE_SEARCH = 16;

  int edges_per_ring = 0;
  int read_step = -1;                  // last pulse offset whose loss a read of the same frame shows

  task automatic wait_edges_after(longint from_edge, int count);
    while (edge_count < from_edge + count) @(posedge core_clk);
  endtask

  task automatic clear_flag(string what);
    ring_write(REG_ACQ_STATUS, 16'h0010, EXPECT_DONE, {what, ": clear before the pulse"});
    ring_expect(REG_ACQ_STATUS, 16'h0004, 16'h0014, {what, ": locked, flag clear before the pulse"});
  endtask

  // One read of ACQ_STATUS with a position pulse in its frame, offset edges
  // after the frame start.
  task automatic read_with_pulse(int offset, output bit [15:0] value);
    clear_flag("read with a pulse");
    pulse_after_frame = offset;
    ring_read(REG_ACQ_STATUS, value, EXPECT_DONE, "read with a pulse");
    wait_edges_after(pulse_edge, LOCK_SAMPLES + LOCK_MARGIN);
  endtask

  // One clearing write with a position pulse in its frame, between two reads.
  // The read after it must see the lock gone, so that the loss fell between
  // the reads, and kept tells whether the flag outlived the write.
  task automatic clear_with_pulse(int offset, output bit kept);
    bit [15:0] value;
    clear_flag("clearing write with a pulse");
    pulse_after_frame = offset;
    ring_write(REG_ACQ_STATUS, 16'h0010, EXPECT_DONE, "clearing write with a pulse");
    ring_read(REG_ACQ_STATUS, value, EXPECT_DONE, "read after the clearing write");
    if (value[2]) fail($sformatf("ACQ_STATUS %04h: the loss from a pulse %0d edges after the write's frame start did not fall between the reads",
                                 value, offset));
    kept = value[4];
    wait_edges_after(pulse_edge, LOCK_SAMPLES + LOCK_MARGIN);
  endtask

  // A read of ACQ_STATUS that acts exactly distance samples after the fall
  // caused by a pulse. The frame starts at a ring_clk edge counted ahead, and
  // the pulse is placed from the read step.
  task automatic read_after_fall(int distance, output bit [15:0] value);
    longint start;
    int cycles;
    clear_flag("read after a fall");
    @(negedge ring_clk);
    cycles = (distance - read_step) / edges_per_ring + 4;
    start = edge_count + longint'(cycles) * edges_per_ring;
    pulse_edge = start + read_step - distance;
    repeat (cycles - 1) @(negedge ring_clk);
    @(posedge ring_clk);
    ring_read(REG_ACQ_STATUS, value, EXPECT_DONE, "read after a fall");
    if (ring_cmd_edge != start + 31 * edges_per_ring) begin
      fail($sformatf("bench missed the frame start %0d samples after a pulse", start - pulse_edge));
    end
    wait_edges_after(pulse_edge, LOCK_SAMPLES + LOCK_MARGIN);
  endtask

  task automatic run_lock_lost();
    bit [15:0] value;
    bit [15:0] next_value;
    bit [15:0] seen_value;
    bit kept;
    bit next_kept;
    int offset;
    int write_step;
    exact_scene = 1'b0;
    mirror_moves = 1'b0;
    chip_reset();
    first_frame_after_reset();
    digitizer_mode = 1;
    select_clock(1);
    ring_expect(REG_ACQ_STATUS, 16'h0000, 16'h001F, "flag clear after rst_n");

    // locked, flag clear
    wait_edges_after(hold_from_edge(), LOCK_AT + LOCK_MARGIN);
    ring_expect(REG_ACQ_STATUS, 16'h0004, 16'h001F, "first lock leaves the flag clear");

    // lost and regained between two reads
    ring_write(REG_LOCK_THRESH, 16'h0000, EXPECT_DONE, "threshold at the error");
    ring_write(REG_LOCK_THRESH, 16'hFFFF, EXPECT_DONE, "threshold raised again");
    wait_edges_after(ring_cmd_edge, LOCK_SAMPLES + LOCK_MARGIN);
    ring_expect(REG_ACQ_STATUS, 16'h0014, 16'h001F, "locked again, loss held");

    // write one to clear, other writes leave it
    ring_write(REG_ACQ_STATUS, 16'h0000, EXPECT_DONE, "write of zero");
    ring_expect(REG_ACQ_STATUS, 16'h0014, 16'h001F, "loss held through a write of zero");
    ring_write(REG_ACQ_STATUS, 16'hFFEF, EXPECT_DONE, "write without bit 4");
    ring_expect(REG_ACQ_STATUS, 16'h0014, 16'h001F, "loss held through a write without bit 4");
    ring_write(REG_ACQ_CTRL, 16'h0010, EXPECT_DONE, "bit 4 written to ACQ_CTRL");
    ring_expect(REG_ACQ_STATUS, 16'h0014, 16'h001F, "loss held through a write to another register");
    ring_write(REG_ACQ_STATUS, 16'h0010, EXPECT_DONE, "clearing write");
    ring_expect(REG_ACQ_STATUS, 16'h0004, 16'h001F, "loss cleared");
    ring_write(REG_ACQ_STATUS, 16'hFFFF, EXPECT_DONE, "write of ones");
    ring_expect(REG_ACQ_STATUS, 16'h0004, 16'hFFFF, "write of ones sets nothing");

    // A pulse on the position channel gives e for a single sample once the
    // low-pass filter is off, and drops the lock in a cycle set by the pulse
    // edge. The small threshold still passes the error of 1 or 2 that the
    // ripple term leaves after a few pulses.
    ring_write(REG_LOOP_CFG, 16'h2810, EXPECT_DONE, "low-pass filter off");
    ring_write(REG_LOCK_THRESH, 16'h0010, EXPECT_DONE, "small threshold");
    ring_expect(REG_ACQ_STATUS, 16'h0004, 16'h001F, "locked with the filter off");

    // Pulses are placed in edges counted from a frame start, which names one
    // sample cycle of the chip only while ring_clk spans whole adc_dclk periods.
    edges_per_ring = round_real(RING_PERIOD / adc_period_ns);
    if (edges_per_ring * adc_period_ns > RING_PERIOD + 1.0e-6 || edges_per_ring * adc_period_ns < RING_PERIOD - 1.0e-6) begin
      fail($sformatf("ring_clk period %0.1f ns is not a whole number of adc_dclk periods of %0.3f ns, so no pulse can be placed against a read",
                     RING_PERIOD, adc_period_ns));
      return;
    end

    // READ STEP
    // The last pulse edge whose loss a read sees in ACQ_STATUS[2] puts the
    // fall in the read's own cycle, where the flag must still read 0.
    offset = round_real(PULSE_GUESS * edges_per_ring);
    read_with_pulse(offset, value);
    for (int i = 0; i < PULSE_SEARCH && read_step < 0; i++) begin
      int next_offset;
      next_offset = !value[2] ? offset + 1 : offset - 1;
      read_with_pulse(next_offset, next_value);
      if (next_value[2] != value[2]) begin
        read_step = !value[2] ? offset : next_offset;
        seen_value = !value[2] ? value : next_value;
      end
      offset = next_offset;
      value = next_value;
    end
    if (read_step < 0) begin
      fail($sformatf("no pulse within %0d edges of %0d edges after a frame start drops the lock at the read",
                     PULSE_SEARCH, round_real(PULSE_GUESS * edges_per_ring)));
      return;
    end
    $display("info: a read sees the loss from a pulse %0d edges after its frame start, not from one later", read_step);
    if (seen_value[4]) fail($sformatf("ACQ_STATUS %04h: flag already set in the cycle in which the lock falls", seen_value));
    read_with_pulse(read_step - 1, value);
    if (value[2] || !value[4]) fail($sformatf("ACQ_STATUS %04h: flag not set in the cycle after the lock falls", value));

    // WRITE STEP
    // The clearing write is not taken to act where the read does. The pulse
    // moves against it until the loss outlives the write, and the first such
    // pulse must not come after the read step: a loss that a read of the same
    // point of a frame shows only in ACQ_STATUS[2] is one that no read has
    // shown in the flag, so the write must leave it set.
    offset = read_step;
    write_step = -1;
    clear_with_pulse(offset, kept);
    for (int i = 0; i < PULSE_SEARCH && write_step < 0; i++) begin
      int next_offset;
      next_offset = kept ? offset - 1 : offset + 1;
      clear_with_pulse(next_offset, next_kept);
      if (next_kept != kept) write_step = kept ? offset : next_offset;
      offset = next_offset;
      kept = next_kept;
    end
    if (write_step < 0) begin
      fail($sformatf("no pulse within %0d edges of the read step lets the loss outlive a clearing write", PULSE_SEARCH));
    end else begin
      $display("info: a clearing write keeps the loss from a pulse %0d edges after its frame start, clears one from a pulse before",
               write_step);
      if (write_step > read_step) begin
        fail($sformatf("a clearing write cleared the loss that falls in the cycle of a read at the same point of its frame (pulse %0d edges after the frame start)",
                       read_step));
      end
    end

    // RELOCK
    // The rise of ACQ_STATUS[2] is found against the fall to one sample, by
    // reads placed 4,095 and 4,096 samples after it.
    read_after_fall(LOCK_SAMPLES - 1, value);
    if (value[2]) fail($sformatf("ACQ_STATUS %04h: lock back %0d samples after its fall", value, LOCK_SAMPLES - 1));
    if (!value[4]) fail($sformatf("ACQ_STATUS %04h: flag clear %0d samples after the fall", value, LOCK_SAMPLES - 1));
    read_after_fall(LOCK_SAMPLES, value);
    if (value[2]) $display("info: lock back %0d samples after its fall", LOCK_SAMPLES);
    else $display("info: lock not yet back %0d samples after its fall", LOCK_SAMPLES);

    // The sample reset comes with the lock and the flag both set, so that
    // neither register of the flag can keep its value through it.
    ring_write(REG_LOCK_THRESH, 16'h0000, EXPECT_DONE, "threshold at the error");
    ring_write(REG_LOCK_THRESH, 16'h0010, EXPECT_DONE, "small threshold");
    wait_edges_after(ring_cmd_edge, LOCK_SAMPLES + LOCK_MARGIN);
    ring_expect(REG_ACQ_STATUS, 16'h0014, 16'h001F, "locked again before the sample reset, loss held");
    ring_write(REG_RESET, 16'h0002, EXPECT_DONE, "sample reset");
    ring_write(REG_RESET, 16'h0000, EXPECT_DONE, "sample reset released");
    ring_expect(REG_ACQ_STATUS, 16'h0000, 16'hFFFF, "loss cleared by the sample reset");
  endtask

  // RING PORT
  task automatic run_ring();
    bit [15:0] value;
    bit [31:0] response;
    bit [31:0] carried;
    exact_scene = 1'b1;
    chip_reset();
    first_frame_after_reset();
    digitizer_mode = 1;

    // ring registers and refusals without a sample clock
    ring_expect(REG_RING_STATUS, 16'h0000, 16'h0007, "ring status after rst_n");
    ring_expect(REG_CLK_SEL, 16'h0000, 16'hFFFF, "CLK_SEL after rst_n");
    ring_expect(REG_RESET, 16'h0000, 16'hFFFF, "RESET after rst_n");
    ring_read(REG_ACQ_STATUS, value, EXPECT_REFUSED, "sample register without a sample clock");
    ring_write(REG_BASELINE_CFG, 16'd3, EXPECT_REFUSED, "sample register without a sample clock");
    ring_expect(REG_CORE_STATUS, 16'h0000, 16'h007F, "core status after rst_n");
    ring_expect(REG_LAG, 16'h0000, 16'hFFFF, "LAG after rst_n");
    ring_expect(REG_PAIRS_DONE, 16'h0000, 16'hFFFF, "PAIRS_DONE after rst_n");
    ring_expect(REG_SEARCH_CYCLES, 16'h0000, 16'hFFFF, "SEARCH_CYCLES after rst_n");
    ring_expect(REG_SEARCH_MAX, 16'h0000, 16'hFFFF, "SEARCH_MAX after rst_n");
    ring_write(REG_LAG, 16'h1234, EXPECT_DONE, "write to a read-only register");
    ring_expect(REG_LAG, 16'h0000, 16'hFFFF, "read-only register after a write");
    ring_write(REG_ID, 16'h1234, EXPECT_DONE, "write to ID");
    ring_read(12'h005, value, EXPECT_REFUSED, "unmapped address");
    ring_write(12'h103, 16'd1, EXPECT_REFUSED, "unmapped address");
    ring_read(12'h205, value, EXPECT_REFUSED, "unmapped address");
    ring_read(12'hFFF, value, EXPECT_REFUSED, "unmapped address");

    // sample clock and sample registers
    ring_write(REG_CLK_SEL, 16'hFFF1, EXPECT_DONE, "clock select");
    window_edge = ring_cmd_edge;
    ring_expect(REG_CLK_SEL, 16'h0001, 16'hFFFF, "CLK_SEL unused bits");
    poll_register(REG_RING_STATUS, 16'h0001, 16'h0003, 20, "multiplexer follows CLK_SEL");
    ring_expect(REG_RING_STATUS, 16'h0011, 16'h001F, "ring status with mode A selected");
    ring_expect(REG_BASELINE_CFG, 16'd6, 16'hFFFF, "BASELINE_CFG reset value");
    ring_write(REG_BASELINE_CFG, 16'hFFF9, EXPECT_DONE, "BASELINE_CFG");
    ring_expect(REG_BASELINE_CFG, 16'h0009, 16'hFFFF, "BASELINE_CFG unused bits");
    ring_expect(REG_LOOP_CFG, 16'h281E, 16'hFFFF, "LOOP_CFG reset value");
    ring_write(REG_LOOP_CFG, 16'hFFFF, EXPECT_DONE, "LOOP_CFG");
    ring_expect(REG_LOOP_CFG, 16'h3FFF, 16'hFFFF, "LOOP_CFG unused bits");
    ring_write(REG_LOOP_CFG, 16'h281E, EXPECT_DONE, "LOOP_CFG");
    ring_expect(REG_LOCK_THRESH, 16'hFFFF, 16'hFFFF, "LOCK_THRESH reset value");
    ring_expect(REG_FREQ_LO, 16'h46DC, 16'hFFFF, "FREQ_LO reset value");
    ring_expect(REG_FREQ_HI, 16'h0003, 16'hFFFF, "FREQ_HI reset value");
    ring_expect(REG_NCO_FREQ, 16'h0003, 16'hFFFF, "NCO_FREQ with the mirror at rest");
    ring_expect(REG_EDGE_LAST, 16'hFFFF, 16'hFFFF, "EDGE_LAST reset value");
    ring_write(REG_EDGE_LAST, 16'hDB58, EXPECT_DONE, "EDGE_LAST");
    ring_expect(REG_EDGE_LAST, 16'hDB58, 16'hFFFF, "EDGE_LAST");
    ring_expect(REG_ACQ_CTRL, 16'h0000, 16'hFFFF, "ACQ_CTRL reset value");
    ring_expect(REG_PAIRS_DROPPED, 16'h0000, 16'hFFFF, "PAIRS_DROPPED reset value");
    ring_expect(REG_ACQ_STATUS, 16'h0000, 16'hFFFF, "IDLE and not yet locked inside the hold after reset");

    // table pointer and wrap
    ring_expect(REG_TABLE_ADDR, 16'h0000, 16'hFFFF, "TABLE_ADDR reset value");
    ring_write(REG_TABLE_ADDR, 16'hFFFE, EXPECT_DONE, "TABLE_ADDR");
    ring_expect(REG_TABLE_ADDR, 16'h03FE, 16'hFFFF, "TABLE_ADDR unused bits");
    ring_write(REG_TABLE_DATA, 16'h1111, EXPECT_DONE, "table write");
    ring_write(REG_TABLE_DATA, 16'h2222, EXPECT_DONE, "table write");
    ring_write(REG_TABLE_DATA, 16'h3333, EXPECT_DONE, "table write across the wrap");
    ring_expect(REG_TABLE_ADDR, 16'h0001, 16'hFFFF, "TABLE_ADDR after the wrap");
    ring_write(REG_TABLE_ADDR, 16'h03FE, EXPECT_DONE, "TABLE_ADDR");
    ring_expect(REG_TABLE_DATA, 16'h1111, 16'hFFFF, "table read");
    ring_expect(REG_TABLE_DATA, 16'h2222, 16'hFFFF, "table read");
    ring_expect(REG_TABLE_DATA, 16'h3333, 16'hFFFF, "table read across the wrap");
    ring_expect(REG_TABLE_ADDR, 16'h0001, 16'hFFFF, "TABLE_ADDR after reads");

    // frames closer than the minimum gap
    ring_write(REG_LOCK_THRESH, 16'hFFFF, EXPECT_DONE, "LOCK_THRESH");
    ring_exchange(1'b1, REG_LOCK_THRESH, 16'h1111, carried, 32, 1);
    ring_exchange(1'b1, REG_LOCK_THRESH, 16'h2222, response, 32, 12);
    ring_exchange(1'b0, REG_ID, 16'd0, carried);
    if (response[29]) begin
      if (response[31] || response[30]) fail($sformatf("busy response %08h also done or refused", response));
      ring_expect(REG_LOCK_THRESH, 16'h1111, 16'hFFFF, "command discarded while busy");
      $display("info: a frame one cycle after a sample write saw busy");
    end else begin
      if (!response[31]) fail($sformatf("response %08h to a write a cycle after another", response));
      ring_expect(REG_LOCK_THRESH, 16'h2222, 16'hFFFF, "second of two close frames");
      $display("info: a frame one cycle after a sample write did not see busy");
    end
    ring_write(REG_LOCK_THRESH, 16'hFFFF, EXPECT_DONE, "LOCK_THRESH");

    // aborted frames leave no trace and keep the previous response
    ring_exchange(1'b0, REG_ID, 16'd0, carried);
    ring_exchange(1'b1, REG_BASELINE_CFG, 16'h000A, carried, 20, 12);
    ring_exchange(1'b1, REG_BASELINE_CFG, 16'h000B, carried, 40, 12);
    ring_exchange(1'b0, REG_BASELINE_CFG, 16'd0, response);
    if (response != {1'b1, 3'b000, REG_ID, CHIP_ID}) begin
      fail($sformatf("after aborted frames the response is %08h, not the earlier ID read", response));
    end
    ring_exchange(1'b0, REG_ID, 16'd0, response);
    check_response(response, 1'b0, REG_BASELINE_CFG, EXPECT_DONE, "after aborted frames");
    if (response[15:0] != 16'h0009) fail($sformatf("an aborted frame changed BASELINE_CFG to %04h", response[15:0]));

    // a command with reserved bits set is refused
    request_reserved = 3'b010;
    ring_exchange(1'b1, REG_BASELINE_CFG, 16'd2, carried);
    request_reserved = 3'b000;
    ring_exchange(1'b0, REG_ID, 16'd0, response);
    if (!response[30] || response[31]) fail($sformatf("command with bits 30:28 set gave response %08h", response));
    ring_expect(REG_BASELINE_CFG, 16'h0009, 16'hFFFF, "after a command with reserved bits");

    // sample domain reset alone, and the first frame after it
    ring_write(REG_RESET, 16'h0002, EXPECT_DONE, "sample reset");
    ring_expect(REG_RING_STATUS, 16'h0008, 16'h000C, "ring status in sample reset");
    ring_read(REG_BASELINE_CFG, value, EXPECT_REFUSED, "sample register in reset");
    ring_expect(REG_CORE_STATUS, 16'h0000, 16'h000F, "core domain during a sample reset");
    ring_exchange(1'b1, REG_RESET, 16'h0000, carried);
    window_edge = ring_cmd_edge;
    ring_exchange(1'b0, REG_BASELINE_CFG, 16'd0, carried);
    ring_exchange(1'b0, REG_ID, 16'd0, response);
    check_response(response, 1'b0, REG_BASELINE_CFG, EXPECT_DONE, "first frame after a sample reset");
    if (response[31] && response[15:0] != 16'd6) fail($sformatf("BASELINE_CFG after a sample reset reads %04h", response[15:0]));
    ring_expect(REG_EDGE_LAST, 16'hFFFF, 16'hFFFF, "EDGE_LAST after a sample reset");
    ring_expect(REG_TABLE_ADDR, 16'h0000, 16'hFFFF, "TABLE_ADDR after a sample reset");
    ring_expect(REG_LOCK_THRESH, 16'hFFFF, 16'hFFFF, "LOCK_THRESH after a sample reset");
    ring_write(REG_TABLE_ADDR, 16'h03FF, EXPECT_DONE, "TABLE_ADDR");
    ring_expect(REG_TABLE_DATA, 16'h2222, 16'hFFFF, "table kept through a sample reset");

    // core domain reset alone, and the first frame after it
    ring_write(REG_RESET, 16'hFFFD, EXPECT_DONE, "core reset");
    ring_expect(REG_RESET, 16'h0001, 16'hFFFF, "RESET unused bits");
    ring_expect(REG_RING_STATUS, 16'h0004, 16'h000C, "ring status in core reset");
    ring_read(REG_CORE_STATUS, value, EXPECT_REFUSED, "core register in reset");
    ring_expect(REG_BASELINE_CFG, 16'd6, 16'hFFFF, "sample domain during a core reset");
    ring_exchange(1'b1, REG_RESET, 16'h0000, carried);
    ring_exchange(1'b0, REG_CORE_STATUS, 16'd0, carried);
    ring_exchange(1'b0, REG_ID, 16'd0, response);
    check_response(response, 1'b0, REG_CORE_STATUS, EXPECT_DONE, "first frame after a core reset");
    ring_expect(REG_RING_STATUS, 16'h0001, 16'h000F, "ring status after the resets");

    // acquisition on: table, edge and clock writes are refused
    repeat (6000) @(posedge core_clk);
    wait_lead_phase(0.02, 0.06);
    ring_write(REG_ACQ_CTRL, 16'h0001, EXPECT_DONE, "start");
    ring_expect(REG_ACQ_STATUS, 16'h0001, 16'h000B, "armed");
    ring_expect(REG_RING_STATUS, 16'h0000, 16'h0010, "acquisition not idle");
    ring_write(REG_TABLE_DATA, 16'h4444, EXPECT_REFUSED, "table write while armed");
    ring_read(REG_TABLE_DATA, value, EXPECT_REFUSED, "table read while armed");
    ring_write(REG_EDGE_LAST, 16'h1234, EXPECT_REFUSED, "EDGE_LAST write while armed");
    ring_write(REG_TABLE_ADDR, 16'h0005, EXPECT_REFUSED, "TABLE_ADDR write while armed");
    ring_write(REG_CLK_SEL, 16'h0002, EXPECT_REFUSED, "CLK_SEL write while armed");
    ring_expect(REG_EDGE_LAST, 16'hFFFF, 16'hFFFF, "EDGE_LAST read while armed");
    ring_expect(REG_CLK_SEL, 16'h0001, 16'hFFFF, "CLK_SEL after a refused write");
    ring_expect(REG_TABLE_ADDR, 16'h0000, 16'hFFFF, "TABLE_ADDR after a refused write");
    ring_expect(REG_CORE_STATUS, 16'h0008, 16'h0008, "core gates open while armed");
    ring_write(REG_ACQ_CTRL, 16'h0000, EXPECT_DONE, "stop before any line");
    wait_idle("stop while armed");
    ring_expect(REG_RING_STATUS, 16'h0010, 16'h0010, "acquisition idle");
    ring_write(REG_TABLE_ADDR, 16'h0007, EXPECT_DONE, "TABLE_ADDR after the stop");
    ring_write(REG_TABLE_DATA, 16'h5555, EXPECT_DONE, "table write after the stop");
    ring_write(REG_TABLE_ADDR, 16'h0007, EXPECT_DONE, "TABLE_ADDR");
    ring_expect(REG_TABLE_DATA, 16'h5555, 16'hFFFF, "table read after the stop");

    // no clock selected, then mode B, then back to mode A with both running
    ring_write(REG_CLK_SEL, 16'h0000, EXPECT_DONE, "deselect the sample clock");
    poll_register(REG_RING_STATUS, 16'h0000, 16'h0003, 20, "multiplexer deselected");
    ring_read(REG_BASELINE_CFG, value, EXPECT_REFUSED, "sample register with no sample clock");
    ring_write(REG_CLK_SEL, 16'h0002, EXPECT_DONE, "select mode B");
    poll_register(REG_RING_STATUS, 16'h0002, 16'h0003, 20, "multiplexer in mode B");
    ring_expect(REG_BASELINE_CFG, 16'd6, 16'hFFFF, "sample register in mode B");
    ring_write(REG_CLK_SEL, 16'h0001, EXPECT_DONE, "select mode A");
    poll_register(REG_RING_STATUS, 16'h0001, 16'h0003, 20, "multiplexer back in mode A");
    ring_expect(REG_BASELINE_CFG, 16'd6, 16'hFFFF, "sample register back in mode A");
    ring_write(REG_CLK_SEL, 16'h0003, EXPECT_DONE, "CLK_SEL 3 selects none");
    poll_register(REG_RING_STATUS, 16'h0000, 16'h0003, 20, "multiplexer with CLK_SEL 3");
    if (host_lines_done != 0) fail($sformatf("%0d lines on the host link in the ring run", host_lines_done));
  endtask

  // STOP AND START, RESETS IN MID-TRAFFIC, MODE SWITCHES AND PAIR DROPS
  // The position channel rests, so the NCO runs at the preset whatever the
  // loop does. The sample reset in mid-traffic also carries the switch to
  // mode B, so the model knows the sample count again in B. After the switch
  // back to A the model only follows the phase, and lines are told apart by a
  // marker in channel 3.
  task automatic run_control();
    bit [15:0] value;
    bit [31:0] response;
    bit [31:0] carried;
    realtime previous_poll;
    bit [31:0] phase_before;
    int held_pair;
    int rejoin;
    int seen;
    bit [31:0] fast_preset;
    real fast_khz;
    mirror_moves = 1'b0;
    scene_dark = 0;
    plan_scenes('{'{SCENE_BLOCKS, -11, 0}});
    scene_last_level = 3500;
    build_scene(32'h0F0F_1234, 5, 25, 2400);
    check_mode = 1;
    exact_setup(1, 0.99, 1'b0);
    ring_write(REG_BASELINE_CFG, 16'd7, EXPECT_DONE, "baseline filter");
    settings.baseline_shift = 7;
    repeat (2000) @(posedge core_clk);
    arm_acquisition();

    // off in the middle of a forward line
    wait_forward_line(1, 0.4);
    stop_acquisition();
    ring_expect(REG_ACQ_STATUS, 16'h0003, 16'h000B, "stopping");
    ring_write(REG_TABLE_DATA, 16'h1234, EXPECT_REFUSED, "table write while stopping");
    ring_write(REG_CLK_SEL, 16'h0002, EXPECT_REFUSED, "CLK_SEL write while stopping");
    ring_write(REG_ACQ_CTRL, 16'h0001, EXPECT_DONE, "start while stopping");
    ring_expect(REG_ACQ_STATUS, 16'h000B, 16'h000B, "start held as pending");
    ring_write(REG_ACQ_CTRL, 16'h0000, EXPECT_DONE, "stop clears the pending start");
    ring_expect(REG_ACQ_STATUS, 16'h0003, 16'h000B, "pending start cleared");
    ring_write(REG_ACQ_CTRL, 16'h0001, EXPECT_DONE, "start while stopping");
    ring_expect(REG_ACQ_STATUS, 16'h000B, 16'h000B, "start held as pending");

    // the pending start is carried out on entering IDLE
    previous_poll = $realtime;
    phase_before = scene_phase_next;
    forever begin
      bit [31:0] phase_now;
      ring_read(REG_ACQ_STATUS, value, EXPECT_DONE, "pending start");
      phase_now = scene_phase_next;
      if (value[1:0] == 2'd1) begin
        if (value[3]) fail("pending flag still set after the pending start was taken");
        if (phase_before[31] && !phase_now[31]) fail("bench cannot tell which turn the restart takes");
        lanes_arm();
        break;
      end
      if (value[1:0] != 2'd3 && value[1:0] != 2'd0) begin
        fail($sformatf("ACQ_STATUS %04h while waiting for the pending start", value));
        break;
      end
      if ($realtime - previous_poll > 400000.0 * turn_scale) begin
        fail("pending start never taken");
        break;
      end
      phase_before = phase_now;
    end

    // core reset while the forward line of the first pair after the restart
    // leaves, held through both line starts of the next pair
    while (!(host_in_line && host_word > 1000 && next_pair == 2)) @(posedge core_clk);
    host_abort_allowed = 1'b1;
    ring_exchange(1'b1, REG_RESET, 16'h0001, carried);
    held_pair = lead.pairs.size();
    fork
      begin
        #100;
        if (host_valid !== 1'b0) fail("host_valid still high 100 ns after the core reset");
      end
    join_none
    ring_exchange(1'b0, REG_ID, 16'd0, response);
    check_response(response, 1'b1, REG_RESET, EXPECT_DONE, "core reset");
    ring_expect(REG_RING_STATUS, 16'h0004, 16'h000C, "core domain in reset");
    ring_read(REG_LAG, value, EXPECT_REFUSED, "core register in reset");
    ring_write(REG_PAIRS_DONE, 16'd0, EXPECT_REFUSED, "write to a read-only core register in reset");
    ring_expect(REG_ACQ_STATUS, 16'h0002, 16'h0003, "sample side keeps running during a core reset");
    if (host_valid !== 1'b0) fail("host_valid high during the core reset");

    // The held pair's buffers are handed out with no core side to hold them,
    // so only the claim time-out frees them. The release comes in the middle
    // of its backward line, far from any line start.
    wait_backward_line(held_pair, 0.25);
    ring_expect(REG_ACQ_STATUS, 16'h0002, 16'h0003, "sample side still running at the core release");
    ring_exchange(1'b1, REG_RESET, 16'h0000, carried);
    rejoin = lead.pairs.size();
    if (rejoin != held_pair + 1) begin
      fail($sformatf("core reset released in pair %0d, not in the held pair %0d", rejoin - 1, held_pair));
    end
    ring_exchange(1'b0, REG_LAG, 16'd0, carried);
    ring_exchange(1'b0, REG_ID, 16'd0, response);
    check_response(response, 1'b0, REG_LAG, EXPECT_DONE, "first frame after a core reset");
    if (response[31] && response[15:0] != 16'd0) fail($sformatf("LAG after a core reset reads %04h", response[15:0]));
    ring_expect(REG_PAIRS_DONE, 16'd0, 16'hFFFF, "PAIRS_DONE after a core reset");
    ring_expect(REG_SEARCH_MAX, 16'd0, 16'hFFFF, "SEARCH_MAX after a core reset");
    if (host_aborted != 1) fail($sformatf("%0d lines cut by the core reset, expected the one leaving", host_aborted));
    host_abort_allowed = 1'b0;
    if (next_backward) fail("the cut line was counted as received");
    next_pair = rejoin;
    next_backward = 1'b0;
    $display("info: core side rejoins at pair %0d", rejoin);

    // no pair dropped after the core reset
    // A buffer still claimed from the reset is refused to every later line,
    // so the run ends here rather than wait for pairs that never come.
    wait_forward_line(rejoin + 1, 0.3);
    ring_read(REG_PAIRS_DROPPED, value, EXPECT_DONE, "pairs dropped after the core reset");
    if (value != 16'd0) begin
      fail($sformatf("PAIRS_DROPPED reads %0d after the core reset, not 0, run ended", value));
      finish_run();
    end

    // sample reset while the forward line of the next pair is written, and
    // the switch to mode B while the sample domain is held in reset
    ring_exchange(1'b1, REG_RESET, 16'h0002, carried);
    shutter = 0;
    foreach (step_lanes[i]) step_lanes[i].sample_reset();
    ring_exchange(1'b0, REG_ID, 16'd0, response);
    check_response(response, 1'b1, REG_RESET, EXPECT_DONE, "sample reset");
    ring_expect(REG_RING_STATUS, 16'h0008, 16'h000C, "sample domain in reset");
    ring_read(REG_ACQ_CTRL, value, EXPECT_REFUSED, "sample register in reset");
    ring_write(REG_CLK_SEL, 16'h0002, EXPECT_DONE, "switch to mode B in sample reset");
    digitizer_mode = 2;
    poll_register(REG_RING_STATUS, 16'h0002, 16'h0003, 20, "multiplexer in mode B");
    ring_exchange(1'b1, REG_RESET, 16'h0000, carried);
    window_edge = ring_cmd_edge;
    preset_cmd_edge = -1;
    settings.preset = RESET_PRESET;
    ring_exchange(1'b0, REG_BASELINE_CFG, 16'd0, carried);
    ring_exchange(1'b0, REG_ID, 16'd0, response);
    check_response(response, 1'b0, REG_BASELINE_CFG, EXPECT_DONE, "first frame after a sample reset");
    if (response[31] && response[15:0] != 16'd6) fail($sformatf("BASELINE_CFG after a sample reset reads %04h", response[15:0]));
    ring_expect(REG_ACQ_CTRL, 16'h0000, 16'hFFFF, "run cleared by the sample reset");
    ring_expect(REG_ACQ_STATUS, 16'h0000, 16'h000F, "stopped and lock held off after the sample reset");

    // jobs already queued leave, the pair being written does not
    wait_pairs_checked(pairs_checked + 1);
    wait_idle("after the sample reset");
    wait_host_quiet(2000);
    if (next_pair != rejoin + 1 || next_backward) begin
      fail($sformatf("after the sample reset the link stopped before pair %0d %s, expected before pair %0d forward",
                     next_pair, next_backward ? "backward" : "forward", rejoin + 1));
    end
    ring_expect(REG_PAIRS_DONE, 16'd1, 16'hFFFF, "pairs done since the core reset");

    // mode B from the reset state of the sample domain; the table is kept
    // but EDGE_LAST is a sample-domain register
    ring_expect(REG_EDGE_LAST, 16'hFFFF, 16'hFFFF, "EDGE_LAST after a sample reset");
    ring_write(REG_EDGE_LAST, edge_table[PIXELS], EXPECT_DONE, "EDGE_LAST after a sample reset");
    ring_write(REG_TABLE_ADDR, 16'd100, EXPECT_DONE, "table after a sample reset");
    ring_expect(REG_TABLE_DATA, edge_table[100], 16'hFFFF, "table kept through a sample reset");
    settings.baseline_shift = 6;
    plan_scenes('{'{SCENE_BLOCKS, 0, 0}});
    build_scene(32'h5EED_0B0B, 12, 40, 3000);
    open_lanes(window_edge);
    next_pair = 0;
    next_backward = 1'b0;
    begin_mirror();
    repeat (2000) @(posedge core_clk);
    arm_acquisition();
    wait_pairs_checked(pairs_checked + 1);

    // off in the middle of a forward line's readout
    while (!(host_in_line && host_word > 1000)) @(posedge core_clk);
    stop_acquisition();
    wait_pairs_checked(pairs_checked + 1);
    wait_idle("stop during a readout");
    if (next_pair != 2 || next_backward) fail($sformatf("stop during a readout left %0d pairs in mode B", next_pair));
    if (!lead.saturated_seen) fail("the wide last pixel did not saturate in the model");
    ring_expect(REG_PAIRS_DROPPED, 16'd0, 16'hFFFF, "no pair dropped");
    ring_expect(REG_PAIRS_DONE, 16'd3, 16'hFFFF, "pairs done since the core reset");

    // core reset alone in mode B: div2 takes rst_n alone, so adc_clk_out and
    // the sample clock keep their phases through it
    pairs_before_mode_b_reset = host_lines_done / 2;
    ring_write(REG_RESET, 16'h0001, EXPECT_DONE, "core reset in mode B");
    check_forwarded_phases(40, "during a core reset in mode B");
    ring_expect(REG_BASELINE_CFG, 16'd6, 16'hFFFF, "sample domain during a core reset in mode B");
    ring_write(REG_RESET, 16'h0000, EXPECT_DONE, "core reset released in mode B");
    check_forwarded_phases(10, "after a core reset in mode B");

    // B to A with both sources running
    ring_write(REG_CLK_SEL, 16'h0001, EXPECT_DONE, "switch back to mode A");
    digitizer_mode = 1;
    poll_register(REG_RING_STATUS, 16'h0011, 16'h0013, 20, "multiplexer back in mode A");
    if (mirror_given) load_preset(preset_for(mirror_hz_given), "NCO preset for the mirror in mode A");
    check_mode = 2;
    scene_marker = 1'b1;
    scene_last_level = 0;
    shutter = 1;
    repeat (4000) @(posedge core_clk);
    ring_write(REG_ACQ_CTRL, 16'h0001, EXPECT_DONE, "start after the switch back");
    wait_pairs_checked(pairs_checked + 1);
    ring_write(REG_ACQ_CTRL, 16'h0000, EXPECT_DONE, "stop after the switch back");
    wait_idle("mode A after the switch back");

    // a mirror too fast for the search, 2.5 times the mirror's frequency with
    // +mirror_hz
    fast_preset = mirror_given ? preset_for(2.5 * mirror_hz_given) : 32'h0008_3127;
    settings.preset = fast_preset;
    fast_khz = mirror_given ? 2.5 * mirror_hz_given / 1000.0 : 10.0;
    ring_write(REG_FREQ_LO, fast_preset[15:0], EXPECT_DONE, $sformatf("%0.0f kHz preset", fast_khz));
    ring_write(REG_FREQ_HI, fast_preset[31:16], EXPECT_DONE, $sformatf("%0.0f kHz preset", fast_khz));
    ring_expect(REG_NCO_FREQ, fast_preset[31:16], 16'hFFFF, $sformatf("NCO frequency at %0.0f kHz", fast_khz));
    ring_write(REG_ACQ_CTRL, 16'h0001, EXPECT_DONE, "fast mirror");
    seen = pairs_checked;
    repeat (round_real(50000.0 * (turn_scale > 1.0 ? turn_scale : 1.0))) begin
      @(posedge core_clk);
      if (pairs_checked > seen) begin
        seen = pairs_checked;
        check_pair_registers();
      end
    end
    ring_write(REG_ACQ_CTRL, 16'h0000, EXPECT_DONE, "fast mirror");
    wait_idle("fast mirror");
    wait_host_quiet(100);
    ring_read(REG_PAIRS_DROPPED, value, EXPECT_DONE, "fast mirror");
    $display("info: fast mirror: %0d pairs dropped, %0d pairs on the link since rst_n", value, host_lines_done / 2);
    if (value == 0) fail($sformatf("no pair dropped with a %0.0f kHz mirror", fast_khz));
    if (host_in_line || next_backward) fail("the link stopped after half a pair");
    ring_expect(REG_PAIRS_DONE, 16'(host_lines_done / 2 - pairs_before_mode_b_reset), 16'hFFFF, "pairs done since the core reset");
  endtask

  // CORE CLOCK STOP AND PIN RESETS IN MID-LINE
  // The position channel rests, so the NCO runs at the preset and restarts
  // from phase 0 at every release of rst_n. A sequence repeated after a
  // release then puts every line in the same core_clk cycle as before.
  localparam int STALL_PAIR = 2;
  localparam real STALL_NS = 900.0;    // about 13 pixel words at mid-line

  realtime pin_release_time = 0.0;
  int stall_first_pixel;
  int stall_last_pixel;

  // rst_n falls at the call, in mid-traffic, and rises as in chip_reset.
  task automatic pin_reset_now();
    host_abort_allowed = 1'b1;
    host_monitor_on = 1'b0;
    check_mode = 0;
    rst_n = 1'b0;
    ring_frame = 1'b0;
    ring_in = 1'b0;
    shutter = 0;
    #400;
    if (host_valid !== 1'b0) fail("host_valid is not 0 in a reset in mid-traffic");
    @(negedge ring_clk);
    #20;
    rst_n = 1'b1;
    pin_release_time = $realtime;
    host_last_edge = -1.0;
    host_monitor_on = 1'b1;
    ring_fresh = 1'b1;
    ring_prev_valid = 1'b0;
    @(posedge ring_clk);
    @(posedge ring_clk);
    host_in_line = 1'b0;
    host_abort_allowed = 1'b0;
  endtask

  // From the release to a running acquisition, checked against the model.
  // The edge table keeps its contents through rst_n, EDGE_LAST does not.
  task automatic start_after_pin_reset();
    first_frame_after_reset();
    digitizer_mode = 1;
    select_clock(1);
    ring_expect(REG_ACQ_STATUS, 16'h0000, 16'h000B, "acquisition idle after rst_n");
    ring_expect(REG_PAIRS_DONE, 16'd0, 16'hFFFF, "no pair done after rst_n");
    ring_expect(REG_EDGE_LAST, 16'hFFFF, 16'hFFFF, "EDGE_LAST after rst_n");
    ring_write(REG_EDGE_LAST, edge_table[PIXELS], EXPECT_DONE, "EDGE_LAST after rst_n");
    ring_write(REG_TABLE_ADDR, 16'd1, EXPECT_DONE, "table after rst_n");
    ring_expect(REG_TABLE_DATA, edge_table[1], 16'hFFFF, "table kept through rst_n");
    open_lanes(window_edge);
    next_pair = 0;
    next_backward = 1'b0;
    begin_mirror();
    check_mode = 1;
    arm_acquisition();
  endtask

  // core_clk is held low in the middle of a forward line while the digitizer
  // runs, so the pixel FIFOs fill. The clock process reads core_half_ns just
  // after each edge, so one low phase is stretched by a whole number of
  // periods and the edges stay on their grid. The half period is restored in
  // the falling edge's own time step, ahead of the host_clk check.
  task automatic stall_core_clock(int pair_index);
    real half;
    half = core_half_ns;
    wait_forward_line(pair_index, 0.4);
    #1;
    core_half_ns = half + STALL_NS;
    @(negedge core_clk);
    core_half_ns = half;
    stall_first_pixel = lead.pixel;
    @(posedge core_clk);
    stall_last_pixel = lead.pixel;
    $display("info: core_clk stopped from pixel %0d to pixel %0d of the forward line of pair %0d",
             stall_first_pixel, stall_last_pixel, pair_index);
  endtask

  // Every word of the stalled line is the model's, or the one that the buffer
  // kept from its previous line (the raw backward line two pairs before) where
  // the FIFO discarded the close. The four partitions take the same events, so
  // they discard the same pixels, in one run that ends before the clock runs
  // again. The front ends still carry about two pixels at the stop, so with 8
  // words held the run begins 4 to 8 pixels after the model's pixel at the stop.
  function automatic void check_stalled_line(acq_tb_host_line line, acq_tb_pair pair, acq_tb_pair earlier);
    int state [PIXELS];                // 0 written, 1 kept from before, 2 either
    int judged_by [PIXELS];
    int first_lost;
    int last_lost;
    for (int i = 0; i < PIXELS; i++) state[i] = 2;
    first_lost = PIXELS;
    last_lost = -1;
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < PIXELS; i++) begin
        bit [15:0] word;
        bit [15:0] fresh;
        bit [15:0] stale;
        int seen;
        word = line.words[4 * i + c];
        fresh = pair.fwd_words[4 * i + c];
        stale = earlier.bwd_raw[4 * i + c];
        if (word != fresh && word != stale) begin
          fail($sformatf("stalled line, pixel %0d channel %0d: %04h is neither the model's %04h nor the buffer's earlier %04h",
                         i, c, word, fresh, stale));
          continue;
        end
        if (fresh == stale) continue;
        seen = (word == fresh) ? 0 : 1;
        if (state[i] == 2) begin
          state[i] = seen;
          judged_by[i] = c;
        end else if (state[i] != seen) begin
          fail($sformatf("stalled line, pixel %0d: channel %0d %s the close that channel %0d %s",
                         i, c, seen ? "lost" : "kept", judged_by[i], seen ? "kept" : "lost"));
        end
        if (seen == 1 && i < first_lost) first_lost = i;
        if (seen == 1 && i > last_lost) last_lost = i;
      end
    end
    if (last_lost < 0) begin
      fail("no pixel of the stalled line was discarded");
      return;
    end
    $display("info: stalled line lost pixels %0d to %0d", first_lost, last_lost);
    for (int i = first_lost; i <= last_lost; i++) begin
      if (state[i] == 0) fail($sformatf("stalled line: pixel %0d was written between discarded pixels %0d and %0d",
                                        i, first_lost, last_lost));
    end
    if (first_lost < stall_first_pixel + 4 || first_lost > stall_first_pixel + 8) begin
      fail($sformatf("stalled line: first discarded pixel %0d, expected the 8 words after the stop at pixel %0d to be kept",
                     first_lost, stall_first_pixel));
    end
    if (last_lost > stall_last_pixel || last_lost < stall_last_pixel - 4) begin
      fail($sformatf("stalled line: last discarded pixel %0d, but the clock ran again at pixel %0d",
                     last_lost, stall_last_pixel));
    end
  endfunction

  // The aligned line is the model's raw backward line moved by the LAG read
  // for the pair, since the search saw the stalled forward line.
  task automatic check_stalled_pair(acq_tb_pair pair);
    bit [15:0] value;
    acq_tb_host_line line;
    int lag;
    int bad;
    ring_read(REG_LAG, value, EXPECT_DONE, "lag of the stalled pair");
    lag = int'($signed(value[6:0]));
    line = host_lines[host_lines.size() - 1];
    bad = 0;
    for (int i = 0; i < PIXELS; i++) begin
      for (int c = 0; c < 4; c++) begin
        bit [15:0] expected;
        expected = (i + lag >= 0 && i + lag < PIXELS) ? pair.bwd_raw[4 * (i + lag) + c] : 16'd0;
        if (line.words[4 * i + c] != expected) begin
          bad++;
          if (bad <= 4) $display("    word %0d (pixel %0d, channel %0d): got %04h, expected %04h", 4 * i + c, i, c,
                                 line.words[4 * i + c], expected);
        end
      end
    end
    if (bad > 0) fail($sformatf("aligned line of the stalled pair differs from the model at lag %0d in %0d words", lag, bad));
    check_stalled_line(host_lines[host_lines.size() - 2], pair, lead.pairs[pair.index - 2]);
  endtask

  task automatic run_interrupts();
    int first_pair;
    longint port_edge;
    realtime line_delay;
    mirror_moves = 1'b0;
    scene_dark = 0;
    build_scene(32'h5701_D0C5, 6, 30, 2400);
    check_mode = 1;
    exact_setup(1, 0.99, 1'b0);
    repeat (2000) @(posedge core_clk);
    arm_acquisition();

    // rst_n while the forward line start of pair 1 sits in the partitions'
    // port registers, one edge before it reaches their front ends
    while (calibrating || lead.pairs.size() < 2) @(posedge core_clk);
    port_edge = lead.pairs[1].fwd_start_edge + START_TO_FRONT - 1;
    while (edge_count < port_edge - 1) @(posedge core_clk);
    if (edge_count != port_edge - 1) fail("bench missed the cycle of the line start in the port registers");
    @(posedge adc_dclk);
    #1;
    pin_reset_now();

    // acquisition from the reset state, with core_clk stopped in mid-line
    plan_scenes('{'{SCENE_BLOCKS, 5, 0}, '{SCENE_BLOCKS, -8, 0}, '{SCENE_TEXTURE, 3, 0}, '{SCENE_BLOCKS, 0, 0}});
    first_pair = pairs_checked;
    start_after_pin_reset();
    @(posedge host_line_start);
    line_delay = $realtime - pin_release_time;
    $display("info: first line %0.1f ns after the release of rst_n", line_delay);
    wait_pairs_checked(first_pair + STALL_PAIR - 1);
    stall_core_clock(STALL_PAIR);
    wait_pairs_checked(first_pair + STALL_PAIR);
    check_mode = 2;
    wait_pairs_checked(first_pair + STALL_PAIR + 1);
    check_stalled_pair(lead.pairs[STALL_PAIR]);

    // The same start again, with rst_n two cycles before the first word of
    // its first line reaches the pins, when the line start is already inside
    // the host link. Nothing of it may show once acquisition runs again.
    pin_reset_now();
    start_after_pin_reset();
    if ($realtime > pin_release_time + line_delay - 20.0) fail("bench missed the cycle before the first line");
    #(pin_release_time + line_delay - 15.0 - $realtime);
    if (host_valid !== 1'b0 || host_line_start !== 1'b0) fail("host link already in a line before the repeated reset");
    pin_reset_now();
    first_frame_after_reset();
    select_clock(1);
    ring_write(REG_ACQ_CTRL, 16'h0001, EXPECT_DONE, "start after the repeated reset");
    repeat (200) @(posedge core_clk);
    ring_write(REG_ACQ_CTRL, 16'h0000, EXPECT_DONE, "stop while armed");
    wait_idle("after the repeated reset");
    if (host_edges == 0) fail("host_clk never ran");
  endtask

  // CHAINED ACCESSES
  // Each frame carries the response to the one before it, so a chain takes
  // one frame an access, and an ID read collects the last response.
  bit chain_open = 1'b0;
  bit chain_last_write;
  bit [11:0] chain_last_addr;
  bit chain_last_compare;
  bit [15:0] chain_last_value;
  bit [15:0] chain_last_mask;
  string chain_last_what;

  function automatic void chain_judge(bit [31:0] response);
    check_response(response, chain_last_write, chain_last_addr, EXPECT_DONE, chain_last_what);
    if (chain_last_compare && (response[15:0] & chain_last_mask) != (chain_last_value & chain_last_mask)) begin
      fail($sformatf("%s: register 0x%03h reads %04h, expected %04h (mask %04h)", chain_last_what, chain_last_addr,
                     response[15:0], chain_last_value, chain_last_mask));
    end
  endfunction

  task automatic chain_step(input bit write, input bit [11:0] addr, input bit [15:0] data, input bit compare,
                            input bit [15:0] mask, input string what);
    bit [31:0] response;
    ring_exchange(write, addr, data, response);
    if (chain_open) chain_judge(response);
    chain_open = 1'b1;
    chain_last_write = write;
    chain_last_addr = addr;
    chain_last_compare = compare;
    chain_last_value = data;
    chain_last_mask = mask;
    chain_last_what = what;
  endtask

  task automatic chain_write(input bit [11:0] addr, input bit [15:0] data, input string what);
    chain_step(1'b1, addr, data, 1'b0, 16'hFFFF, what);
  endtask

  task automatic chain_expect(input bit [11:0] addr, input bit [15:0] value, input string what,
                              input bit [15:0] mask = 16'hFFFF);
    chain_step(1'b0, addr, value, 1'b1, mask, what);
  endtask

  task automatic chain_close();
    bit [31:0] response;
    if (!chain_open) return;
    ring_exchange(1'b0, REG_ID, 16'd0, response);
    chain_judge(response);
    chain_open = 1'b0;
  endtask

  // SHORT LINE TIMES
  // A preset of 2^29 turns the NCO every 8 samples, so a line lasts a few
  // samples and most pairs find a buffer busy. After these short lines the
  // chip must give whole pairs again at the mirror's rate. The position
  // channel rests, so the NCO runs at each preset exactly. The lanes do not
  // follow the short lines and take up the NCO's phase again after them.
  // With BASELINE_CFG 0 the baseline is the last sample outside a line, so
  // no pixel after the short lines depends on the samples taken during them.
  localparam bit [31:0] SHORT_PRESET = 32'h2000_0000;
  localparam real SHORT_RUN_NS = 200000.0;
  localparam int SHORT_PAIRS = 5;      // whole pairs required afterwards

  longint load_cmd_edges [$];          // FREQ_HI command edges since the sample reset
  bit [31:0] load_presets [$];

  // NCO phase at a sample for a lane's reset release, with the position
  // channel at mid-scale throughout: the reset preset up to the first load,
  // then each loaded preset in turn.
  function automatic bit [31:0] resting_phase(longint first_edge, longint at_edge);
    bit [31:0] phase;
    bit [31:0] step;
    longint from;
    phase = 32'd0;
    step = RESET_PRESET;
    from = first_edge;
    foreach (load_cmd_edges[i]) begin
      longint load;
      load = first_edge + (load_cmd_edges[i] - window_edge) + LOAD_FROM_RELEASE + 1;
      phase += 32'(longint'(step) * (load - from));
      step = load_presets[i];
      from = load;
    end
    return phase + 32'(longint'(step) * (at_edge - from));
  endfunction

  task automatic resume_lanes();
    longint at_edge;
    @(posedge adc_dclk);
    #1;
    at_edge = edge_count + 1;
    foreach (step_lanes[i]) begin
      step_lanes[i].resume_at(resting_phase(step_lanes[i].first_edge, at_edge), settings.preset);
    end
    lanes_start_edge = edge_count;
  endtask

  task automatic load_noted_preset(bit [31:0] preset, string what);
    ring_write(REG_FREQ_LO, preset[15:0], EXPECT_DONE, what);
    ring_write(REG_FREQ_HI, preset[31:16], EXPECT_DONE, what);
    load_cmd_edges.push_back(ring_cmd_edge);
    load_presets.push_back(preset);
    ring_expect(REG_NCO_FREQ, preset[31:16], 16'hFFFF, what);
  endtask

  // sample in which a sample-side write acts, the one before its load cycle
  function automatic longint act_edge_for(longint cmd_edge);
    return lead.first_edge + (cmd_edge - window_edge) + LOAD_FROM_RELEASE;
  endfunction

  // Pairs that the resting NCO starts between a start and a stop. The first
  // forward line follows the first forward half that begins 6 or more samples
  // after the start acts, and a forward line that starts as the stop acts
  // still counts.
  function automatic int pairs_started(longint run_edge, longint stop_edge);
    bit half_seen;
    bit line_due;
    int count;
    half_seen = 1'b0;
    line_due = 1'b0;
    count = 0;
    for (longint at_edge = run_edge + 6; at_edge <= stop_edge; at_edge++) begin
      bit [31:0] earlier;
      bit [31:0] now;
      bit [31:0] later;
      earlier = resting_phase(lead.first_edge, at_edge - 1);
      now = resting_phase(lead.first_edge, at_edge);
      later = resting_phase(lead.first_edge, at_edge + 1);
      if (earlier[31] && !now[31]) begin
        half_seen = 1'b1;
        line_due = 1'b1;
      end
      if (half_seen && line_due && !now[31] && !later[31] && longint'(now[30:0]) >= edge_x[0]) begin
        count++;
        line_due = 1'b0;
      end
    end
    return count;
  endfunction

  task automatic run_checking_pairs(real span_ns);
    realtime deadline;
    int seen;
    deadline = $realtime + span_ns;
    seen = pairs_checked;
    while ($realtime < deadline) begin
      @(posedge core_clk);
      if (pairs_checked > seen) begin
        seen = pairs_checked;
        check_pair_registers();
      end
    end
  endtask

  task automatic run_short_lines();
    bit [31:0] scan_preset;
    bit [15:0] value;
    bit [15:0] dropped_before;
    bit [15:0] dropped_after;
    bit [15:0] done_before;
    bit [15:0] done_after;
    longint run_edge;
    longint stop_edge;
    int started;
    int sent;
    int short_lines;
    real turn_ns;
    int first_pair;
    int checked_before;
    int lines_before;
    int expected;
    int lines;

    turn_ns = 1.0e9 / mirror_hz;
    mirror_moves = 1'b0;
    scene_dark = 0;
    plan_scenes('{'{SCENE_BLOCKS, 6, 0}, '{SCENE_BLOCKS, -9, 0}});
    build_scene(32'h51A7_0C11, 6, 30, 2400);
    check_mode = 1;
    exact_setup(1, 0.9, 1'b0);
    scan_preset = settings.preset;
    load_cmd_edges.delete();
    load_presets.delete();
    if (preset_cmd_edge >= 0) begin
      load_cmd_edges.push_back(preset_cmd_edge);
      load_presets.push_back(scan_preset);
    end
    ring_write(REG_BASELINE_CFG, 16'd0, EXPECT_DONE, "baseline from the last sample");
    settings.baseline_shift = 0;

    // lines at the mirror's rate
    arm_acquisition();
    ring_expect(REG_ACQ_STATUS, 16'h0001, 16'h000B, "armed");
    run_checking_pairs(1.6 * turn_ns);
    stop_acquisition();
    poll_register(REG_RING_STATUS, 16'h0010, 16'h0010, 40, "acquisition idle before the short lines");
    wait_pairs_checked(lead.pairs.size());
    wait_idle("before the short lines");
    ring_expect(REG_PAIRS_DROPPED, 16'd0, 16'hFFFF, "no pair dropped before the short lines");
    ring_expect(REG_PAIRS_DONE, 16'(pairs_checked), 16'hFFFF, "pairs done before the short lines");
    if (pairs_checked < 1) fail("no pair on the host link before the short lines");

    // short lines
    check_mode = 0;
    shutter = 0;
    lanes_start_edge = -1;
    load_noted_preset(SHORT_PRESET, "short line preset");
    lines_before = host_lines_done;
    ring_write(REG_ACQ_CTRL, 16'd1, EXPECT_DONE, "start at short line times");
    run_edge = act_edge_for(ring_cmd_edge);
    #(SHORT_RUN_NS);
    ring_write(REG_ACQ_CTRL, 16'd0, EXPECT_DONE, "stop at short line times");
    stop_edge = act_edge_for(ring_cmd_edge);
    poll_register(REG_RING_STATUS, 16'h0010, 16'h0010, 120,
                  "short lines: acquisition idle (RING_STATUS[4]) after the stop");
    ring_read(REG_PAIRS_DROPPED, value, EXPECT_DONE, "pairs dropped at short line times");
    $display("info: %0d pairs dropped at short line times", value);
    if (value == 0) fail("no pair dropped at short line times, so the short lines never reached the buffers");
    poll_register(REG_CORE_STATUS, 16'h0000, 16'h007B, 120, "short lines: core idle, gates closed, no job queued");
    wait_host_quiet(100);

    // every pair sent whole or dropped
    // A pair given a buffer that the core side still holds finds the job
    // queue full there and ends without a drop report, so it shows only as a
    // gap in this sum.
    ring_read(REG_PAIRS_DONE, done_after, EXPECT_DONE, "pairs done at short line times");
    started = pairs_started(run_edge, stop_edge);
    sent = int'(16'(done_after - 16'(pairs_checked)));
    short_lines = host_lines_done - lines_before;
    $display("info: short lines: %0d pairs started in samples %0d to %0d, %0d sent, %0d dropped, %0d host lines",
             started, run_edge - lead.first_edge, stop_edge - lead.first_edge, sent, value, short_lines);
    if (sent + int'(value) != started) begin
      fail($sformatf("short lines: %0d pairs sent and %0d dropped, but %0d pairs started, so %0d pairs were neither",
                     sent, value, started, started - sent - int'(value)));
    end
    if (short_lines != 2 * sent) begin
      fail($sformatf("short lines: %0d lines on the host link for %0d pairs sent", short_lines, sent));
    end

    // whole pairs again
    load_noted_preset(scan_preset, "mirror preset after the short lines");
    ring_read(REG_PAIRS_DROPPED, dropped_before, EXPECT_DONE, "pairs dropped after the short lines");
    ring_read(REG_PAIRS_DONE, done_before, EXPECT_DONE, "pairs done after the short lines");
    resume_lanes();
    first_pair = lead.pairs.size();
    checked_before = pairs_checked;
    lines_before = host_lines_done;
    next_pair = first_pair;
    next_backward = 1'b0;
    check_mode = 1;
    plan_scenes('{'{SCENE_BLOCKS, 4, 0}, '{SCENE_BLOCKS, -7, 0}, '{SCENE_BLOCKS, 11, 0}});
    build_scene(32'h0C0F_FEE5, 6, 30, 2400);
    arm_acquisition();
    ring_expect(REG_ACQ_STATUS, 16'h0001, 16'h000B, "armed after the short lines");
    run_checking_pairs(6.0 * turn_ns);
    ring_expect(REG_ACQ_STATUS, 16'h0002, 16'h000B, "running after the short lines");
    stop_acquisition();
    poll_register(REG_RING_STATUS, 16'h0010, 16'h0010, 40, "acquisition idle after six turns");
    expected = lead.pairs.size() - first_pair;
    run_checking_pairs(2.0 * turn_ns);
    wait_host_quiet(100);
    lines = host_lines_done - lines_before;
    ring_read(REG_PAIRS_DROPPED, dropped_after, EXPECT_DONE, "pairs dropped after six turns");
    ring_read(REG_PAIRS_DONE, done_after, EXPECT_DONE, "pairs done after six turns");
    $display("info: after the short lines: %0d host lines, %0d pairs checked, %0d pairs in the model, PAIRS_DROPPED %0d to %0d, PAIRS_DONE %0d to %0d",
             lines, pairs_checked - checked_before, expected, dropped_before, dropped_after, done_before, done_after);
    if (expected < SHORT_PAIRS) fail($sformatf("the model started %0d pairs in six turns, expected at least %0d", expected,
                                               SHORT_PAIRS));
    if (lines != 2 * expected) begin
      fail($sformatf("after the short lines: %0d lines on the host link in six turns, expected %0d (%0d whole pairs)",
                     lines, 2 * expected, expected));
    end
    if (pairs_checked - checked_before != expected) begin
      fail($sformatf("after the short lines: %0d whole pairs checked, expected %0d", pairs_checked - checked_before,
                     expected));
    end
    if (dropped_after != dropped_before) begin
      fail($sformatf("after the short lines: PAIRS_DROPPED went from %0d to %0d in six turns", dropped_before,
                     dropped_after));
    end
    if (16'(done_after - done_before) != 16'(expected)) begin
      fail($sformatf("after the short lines: PAIRS_DONE went from %0d to %0d, expected %0d more", done_before, done_after,
                     expected));
    end
  endtask

  // EDGE TABLE THROUGH RESETS
  // The edge table keeps its contents through every reset, and its macro's
  // inputs may change only at a rising edge of A_CLK, also when a reset
  // asserts. Resets come at random points of acquisition and of table loads,
  // and the table monitor, bound to the macro by the check that compiles it,
  // counts the changes away from an edge. RESET[1] asserts at a ring_clk edge,
  // which keeps one phase against adc_dclk, so a random stretch of one low
  // phase of adc_dclk moves the digitizer's phase before each such trial. The
  // NCO runs at 2.5 times the mirror's rate to keep the trials short.
  localparam int TRIALS_RUN_SAMPLE = 24;
  localparam int TRIALS_RUN_PIN = 20;
  localparam int TRIALS_LOAD_PIN = 10;
  localparam int TRIALS_LOAD_SAMPLE = 10;
  localparam int CLEARANCE_PS = 100;   // from every core_clk and ring_clk edge
  localparam int LOAD_WINDOW_PS = 1200000; // frame end to the next frame start

  int unsigned trial_random = 32'h7AB1_E5E7;
  int adc_offset_ps = 3100;            // rising edges of adc_dclk from time 0, modulo its period
  bit [31:0] trial_preset;
  real trial_turn_ns;
  int trials_run_sample = 0;
  int trials_run_pin = 0;
  int trials_load_pin = 0;
  int trials_load_sample = 0;

  function automatic int trial_draw(int range);
    trial_random ^= trial_random << 13;
    trial_random ^= trial_random >> 17;
    trial_random ^= trial_random << 5;
    return int'(trial_random % range);
  endfunction

  task automatic shift_digitizer();
    int period_ps;
    int half_ps;
    int core_ps;
    int ring_ps;
    int stretch;
    int offset;
    bit clear;
    period_ps = round_real(adc_period_ns * 1000.0);
    half_ps = round_real(adc_period_ns * 500.0);
    core_ps = round_real(core_half_ns * 1000.0);
    ring_ps = round_real(RING_PERIOD * 500.0);
    do begin
      stretch = trial_draw(period_ps);
      offset = (adc_offset_ps + stretch) % period_ps;
      clear = 1'b1;
      for (int n = 0; n < 40; n++) begin
        longint edge_ps;
        longint distance;
        edge_ps = longint'(offset) + longint'(n) * half_ps;
        distance = edge_ps % core_ps;
        if (distance < CLEARANCE_PS || distance > core_ps - CLEARANCE_PS) clear = 1'b0;
        distance = (edge_ps + 100 * ring_ps - 17300) % ring_ps;
        if (distance < CLEARANCE_PS || distance > ring_ps - CLEARANCE_PS) clear = 1'b0;
      end
    end while (!clear);
    adc_offset_ps = offset;
    adc_stretch_ns = real'(stretch) / 1000.0;
    while (adc_stretch_ns > 0.0) @(posedge adc_dclk);
  endtask

  // A start reaches RUNNING within about a turn, so the reset falls at a
  // random point of the turn after it, where 71% of the time lies inside a
  // line and the prefetch reads the table.
  task automatic wait_into_running();
    #(trial_turn_ns + real'(trial_draw(round_real(trial_turn_ns * 1000.0))) / 1000.0);
  endtask

  // The table port's registers hold a pointer and a word other than their
  // reset values, so a reset that clears them shows at the macro's inputs.
  task automatic start_with_table_word();
    int address;
    address = trial_draw(PIXELS);
    chain_write(REG_TABLE_ADDR, 16'(address), "table pointer before a start");
    chain_write(REG_TABLE_DATA, edge_table[address], "table word rewritten before a start");
    chain_write(REG_ACQ_CTRL, 16'd1, "start before a reset");
    chain_close();
  endtask

  task automatic restore_sample_settings(string what);
    chain_expect(REG_ACQ_CTRL, 16'h0000, {what, ": run cleared"});
    chain_expect(REG_TABLE_ADDR, 16'h0000, {what, ": TABLE_ADDR cleared"});
    chain_expect(REG_EDGE_LAST, 16'hFFFF, {what, ": EDGE_LAST cleared"});
    chain_write(REG_FREQ_LO, trial_preset[15:0], {what, ": preset"});
    chain_write(REG_FREQ_HI, trial_preset[31:16], {what, ": preset"});
    chain_write(REG_EDGE_LAST, edge_table[PIXELS], {what, ": EDGE_LAST"});
    chain_close();
  endtask

  // RESET = 2 written and released, the sample-domain registers written again
  task automatic sample_reset_now(string what);
    chain_write(REG_RESET, 16'h0002, what);
    chain_expect(REG_RING_STATUS, 16'h0008, {what, ": sample domain in reset"}, 16'h000C);
    chain_write(REG_RESET, 16'h0000, {what, ": released"});
    restore_sample_settings(what);
  endtask

  // After rst_n every register is written again, the clock select first.
  task automatic restore_after_pin_reset(string what);
    chain_open = 1'b0;
    first_frame_after_reset();
    ring_write(REG_CLK_SEL, 16'd1, EXPECT_DONE, {what, ": clock select"});
    poll_register(REG_RING_STATUS, 16'h0001, 16'h0003, 20, {what, ": multiplexer follows CLK_SEL"});
    restore_sample_settings(what);
  endtask

  task automatic trial_run_sample();
    shift_digitizer();
    start_with_table_word();
    wait_into_running();
    sample_reset_now("sample reset in acquisition");
    trials_run_sample++;
  endtask

  task automatic trial_run_pin();
    start_with_table_word();
    wait_into_running();
    pin_reset_now();
    restore_after_pin_reset("rst_n in acquisition");
    trials_run_pin++;
  endtask

  task automatic load_segment(int address, int count);
    chain_write(REG_TABLE_ADDR, 16'(address), "table reload");
    for (int i = 0; i < count; i++) begin
      chain_write(REG_TABLE_DATA, edge_table[(address + i) % PIXELS], "table reload");
    end
    chain_close();
  endtask

  // rst_n falls while the last write of the stream crosses into the sample
  // domain, at a random point between its frame's end and the next frame.
  task automatic trial_load_pin();
    bit [31:0] response;
    int address;
    int count;
    int cut;
    address = trial_draw(PIXELS);
    count = 4 + trial_draw(13);
    cut = 1 + trial_draw(count - 1);
    chain_write(REG_TABLE_ADDR, 16'(address), "table load before rst_n");
    for (int i = 0; i < cut; i++) begin
      chain_write(REG_TABLE_DATA, edge_table[(address + i) % PIXELS], "table load before rst_n");
    end
    ring_exchange(1'b1, REG_TABLE_DATA, edge_table[(address + cut) % PIXELS], response, 32, 1);
    chain_judge(response);
    chain_open = 1'b0;
    #(real'(trial_draw(LOAD_WINDOW_PS)) / 1000.0);
    pin_reset_now();
    restore_after_pin_reset("rst_n in a table load");
    load_segment(address, count);
    trials_load_pin++;
  endtask

  task automatic trial_load_sample();
    int address;
    int count;
    int cut;
    shift_digitizer();
    address = trial_draw(PIXELS);
    count = 4 + trial_draw(13);
    cut = 1 + trial_draw(count - 1);
    chain_write(REG_TABLE_ADDR, 16'(address), "table load before a sample reset");
    for (int i = 0; i < cut; i++) begin
      chain_write(REG_TABLE_DATA, edge_table[(address + i) % PIXELS], "table load before a sample reset");
    end
    sample_reset_now("sample reset in a table load");
    load_segment(address, count);
    trials_load_sample++;
  endtask

  task automatic run_table_reset();
    bit [31:0] response;
    int rounds;
    int bad;
    exact_scene = 1'b0;
    mirror_moves = 1'b0;
    check_mode = 0;
    trial_preset = mirror_given ? preset_for(2.5 * mirror_hz_given) : 32'h0008_3127;
    trial_turn_ns = TURN / real'(trial_preset) * adc_period_ns;
    chip_reset();
    table_monitor_armed = 1'b1;
    first_frame_after_reset();
    digitizer_mode = 1;
    select_clock(1);
    make_edge_table(0.9);
    load_edges(-1);
    load_preset(trial_preset, "fast preset for the trials");

    // trials
    rounds = TRIALS_RUN_SAMPLE;
    if (TRIALS_RUN_PIN > rounds) rounds = TRIALS_RUN_PIN;
    for (int i = 0; i < rounds; i++) begin
      if (i < TRIALS_RUN_SAMPLE) trial_run_sample();
      if (i < TRIALS_RUN_PIN) trial_run_pin();
      if (i < TRIALS_LOAD_PIN) trial_load_pin();
      if (i < TRIALS_LOAD_SAMPLE) trial_load_sample();
    end

    // whole table read back
    ring_write(REG_TABLE_ADDR, 16'd0, EXPECT_DONE, "table readback");
    bad = 0;
    for (int i = 0; i <= PIXELS + 1; i++) begin
      bit [11:0] addr;
      addr = (i < PIXELS) ? REG_TABLE_DATA : (i == PIXELS) ? REG_EDGE_LAST : REG_ID;
      ring_exchange(1'b0, addr, 16'd0, response);
      if (i == 0) continue;
      check_response(response, 1'b0, (i - 1 < PIXELS) ? REG_TABLE_DATA : REG_EDGE_LAST, EXPECT_DONE, "table readback");
      if (response[15:0] != edge_table[i - 1]) begin
        bad++;
        if (bad <= 5) begin
          fail($sformatf("table readback: %s reads %04h, loaded %04h", (i - 1 < PIXELS) ?
                         $sformatf("e[%0d]", i - 1) : "EDGE_LAST", response[15:0], edge_table[i - 1]));
        end
      end
    end
    if (bad > 0) fail($sformatf("table readback: %0d of %0d words differ from the loaded table", bad, PIXELS + 1));
    ring_expect(REG_TABLE_ADDR, 16'd0, 16'hFFFF, "TABLE_ADDR wrapped after the readback");

    // monitor results
    $display("info: trials: %0d sample resets and %0d rst_n in acquisition, %0d rst_n and %0d sample resets in table loads",
             trials_run_sample, trials_run_pin, trials_load_pin, trials_load_sample);
    $display("info: table monitor: %0d monitors, %0d input changes checked, %0d time steps with a change away from a rising A_CLK edge",
             table_monitor_count, table_changes, table_violations);
    if (table_monitor_count == 0) begin
      fail("no monitor is bound to the edge-table macro, so its inputs went unchecked");
    end else if (table_monitor_count != 1) begin
      fail($sformatf("%0d table monitors bound, expected one on the only 1024x16 macro", table_monitor_count));
    end else if (table_changes == 0) begin
      fail("the table monitor saw no change of the table inputs");
    end
    if (table_violations > 0) begin
      fail($sformatf("the edge table's inputs changed away from a rising edge of A_CLK in %0d time steps",
                     table_violations));
    end
  endtask

  // END OF RUN
  // A pair stays open on the core side until all four partitions have reported
  // its end or drop, so a report that the core side never joined shows here
  // as a core that cannot leave RUNNING or DRAINING.
  task automatic check_core_drained();
    poll_register(REG_CORE_STATUS, 16'h0000, 16'h007B, 20, "end of run: core idle, gates closed, no job queued");
  endtask

  // RUN SELECTION
  initial begin
    real watchdog_ms;
    settings = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case (test_name)
      "workload": watchdog_ms = 15.0;
      "control": watchdog_ms = 13.0;
      "idle": watchdog_ms = 2.5;
      "ring": watchdog_ms = 3.0;
      "lock_lost": watchdog_ms = 3.0;
      "interrupts": watchdog_ms = 12.0;
      "short_lines": watchdog_ms = 16.0;
      "table_reset": watchdog_ms = 30.0;
      default: watchdog_ms = 0.1;
    endcase
    if (adc_scale > 1.0 || turn_scale > 1.0) watchdog_ms *= (adc_scale > turn_scale) ? adc_scale : turn_scale;
    fork
      begin
        #(watchdog_ms * 1.0e6);
        fail($sformatf("watchdog: run %s still going after %0.1f ms", test_name, watchdog_ms));
        finish_run();
      end
    join_none
    case (test_name)
      "workload": run_workload();
      "control": run_control();
      "idle": run_idle();
      "ring": run_ring();
      "lock_lost": run_lock_lost();
      "interrupts": run_interrupts();
      "short_lines": run_short_lines();
      "table_reset": run_table_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    check_core_drained();
    repeat (100) @(posedge core_clk);
    finish_run();
  end

endmodule
