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
  real core_half_ns = 5.0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_half_ns = period / 2.0;
    $display("info: core_clk period %0.2f ns", 2.0 * core_half_ns);
    forever #(core_half_ns) core_clk = ~core_clk;
  end

  // The digitizer clock is offset so that its edges never meet a core_clk edge.
  initial begin
    #3.1;
    forever #6.25 adc_dclk = ~adc_dclk;
  end

  initial begin
    #17.3;
    forever #50 ring_clk = ~ring_clk;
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
  // that the lag rests on the low quotient bits of the backward means. A
  // textured turn adds a ramp inside every pixel, so that the weights of
  // partial samples show in every pixel value.
  typedef enum int {
    SCENE_BLOCKS,
    SCENE_TEXTURE,
    SCENE_PROBE_FLAT,
    SCENE_PROBE_ODD,
    SCENE_PROBE_STEP
  } scene_kind_e;

  typedef struct {
    scene_kind_e kind;
    int shift;                         // backward offset in pixels
    int channel;                       // lit channel of a probe
  } scene_spec_t;

  localparam int PROBE_PIXEL = 512;
  localparam int PROBE_REACH = 40;
  localparam int PROBE_STEP_LAG = 9;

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
    q = lit ? phase_to_pixel(phase) : -1.0;
    probe = (scene_now.kind == SCENE_PROBE_FLAT || scene_now.kind == SCENE_PROBE_ODD
             || scene_now.kind == SCENE_PROBE_STEP);
    for (int c = 0; c < 4; c++) begin
      int level;
      level = 0;
      if (q >= 0.0 && probe) begin
        int pixel;
        pixel = int'($floor(q));
        if (c != scene_now.channel) begin
          level = 0;
        end else if (!phase[31]) begin
          level = (pixel == PROBE_PIXEL) ? 3000 : 0;
        end else if (pixel >= PROBE_PIXEL - PROBE_REACH && pixel <= PROBE_PIXEL + PROBE_REACH) begin
          // means of 2404 or 2405 against 2402 or 2403, a step in quotient bits 3:2
          if (scene_now.kind == SCENE_PROBE_STEP) level = (pixel == PROBE_PIXEL + PROBE_STEP_LAG) ? 2405 : 2403;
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
      values[c] = 12'((scene_now.kind == SCENE_PROBE_STEP ? 0 : scene_dark) + level);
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
  longint lanes_start_edge = -1;
  bit calibrating = 1'b0;

  // The plan gives the scene of each turn from the start of an acquisition
  // on, and its last entry repeats.
  function automatic void use_scene(scene_spec_t spec);
    scene_now = spec;
    settings.scene_lag = (spec.kind == SCENE_BLOCKS || spec.kind == SCENE_TEXTURE) ? spec.shift : NO_LAG;
    settings.scene_plain = (spec.kind == SCENE_BLOCKS);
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

  function automatic bit [31:0] guess_phase(longint at_edge);
    return 32'(longint'(settings.preset) * (at_edge - window_edge - LANE_GUESS));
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
  real mirror_hz = 4000.0;
  real mirror_base = 0.0;
  realtime mirror_time = 0.0;
  int shutter = 0;                     // 0 closed, 1 open, 2 opens at the next forward half
  bit scene_half_last = 1'b0;
  bit [31:0] scene_phase_next;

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
        if (distance > 1 || distance < -1) begin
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
    if (value == 0 || value > 12500) fail($sformatf("SEARCH_CYCLES is %0d, not within 1 to 12,500", value));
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

  // Nothing else in a run can work without a sample clock, so a failed
  // selection ends the run.
  task automatic select_clock(int source);
    int failures;
    failures = fail_count;
    ring_write(REG_CLK_SEL, 16'(source), EXPECT_DONE, "clock select");
    window_edge = ring_cmd_edge;
    poll_register(REG_RING_STATUS, 16'(source), 16'h0003, 20, "multiplexer follows CLK_SEL");
    if (fail_count > failures) begin
      fail("no sample clock, run ended");
      finish_run();
    end
  endtask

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
    if (value > 12500) fail($sformatf("SEARCH_MAX %0d over 12,500 core cycles", value));
    $display("FIGURE search_cycles %0d", value);
    if (host_lines_done != 6) fail($sformatf("%0d lines on the host link, expected 6", host_lines_done));

    // one channel alone decides the lag
    // The step probes come first and the last turn has the usual dark level.
    // The model leaves out the stale samples that the delay line gives the
    // baseline when the gates open, which is exact only while the dark level
    // stays the same or falls to zero.
    plan_scenes('{'{SCENE_PROBE_STEP, 0, 0}, '{SCENE_PROBE_STEP, 0, 1}, '{SCENE_PROBE_STEP, 0, 2},
                  '{SCENE_PROBE_STEP, 0, 3}, '{SCENE_PROBE_FLAT, 0, 0}, '{SCENE_PROBE_FLAT, 0, 1},
                  '{SCENE_PROBE_FLAT, 0, 2}, '{SCENE_PROBE_FLAT, 0, 3}, '{SCENE_PROBE_ODD, 0, 0},
                  '{SCENE_PROBE_ODD, 0, 1}, '{SCENE_PROBE_ODD, 0, 2}, '{SCENE_PROBE_ODD, 0, 3}});
    arm_acquisition();
    wait_pairs_checked(14);
    wait_pair_in_progress(14);
    stop_acquisition();
    wait_pairs_checked(15);
    wait_idle("probe scenes");
    run_half_ends();
    ring_expect(REG_PAIRS_DROPPED, 16'd0, 16'hFFFF, "no pair dropped at 4 kHz");
    ring_expect(REG_PAIRS_DONE, 16'd18, 16'hFFFF, "pairs done");
    if (host_lines_done != 36) fail($sformatf("%0d lines on the host link, expected 36", host_lines_done));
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
    // half ends meet every phase of core_clk at the pixel FIFOs.
    mirror_base = mirror_phase($realtime);
    mirror_time = $realtime;
    mirror_hz = 3990.0;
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
    wait_pairs_checked(17);
    wait_pair_in_progress(17);
    stop_acquisition();
    wait_pairs_checked(18);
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

    // The flag is held low for 65,536 samples after reset, and with an exact
    // preset it sets by 82,560 samples whatever the mirror's phase.
    repeat (20000) @(posedge core_clk);
    ring_expect(REG_ACQ_STATUS, 16'h0000, 16'h000F, "lock held off after reset");
    while (edge_count - window_edge < 92000) @(posedge core_clk);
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
    int rejoin;
    int seen;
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
      if ($realtime - previous_poll > 400000.0) begin
        fail("pending start never taken");
        break;
      end
      phase_before = phase_now;
    end

    // core reset while the forward line of the first pair after the restart leaves
    while (!(host_in_line && host_word > 1000 && next_pair == 2)) @(posedge core_clk);
    host_abort_allowed = 1'b1;
    ring_exchange(1'b1, REG_RESET, 16'h0001, carried);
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
    ring_exchange(1'b1, REG_RESET, 16'h0000, carried);
    rejoin = lead.pairs.size();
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

    // sample reset while the forward line of the next pair is written, and
    // the switch to mode B while the sample domain is held in reset
    wait_forward_line(rejoin + 1, 0.4);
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
    check_mode = 2;
    scene_marker = 1'b1;
    scene_last_level = 0;
    shutter = 1;
    repeat (4000) @(posedge core_clk);
    ring_write(REG_ACQ_CTRL, 16'h0001, EXPECT_DONE, "start after the switch back");
    wait_pairs_checked(pairs_checked + 1);
    ring_write(REG_ACQ_CTRL, 16'h0000, EXPECT_DONE, "stop after the switch back");
    wait_idle("mode A after the switch back");

    // a mirror too fast for the search
    settings.preset = 32'h0008_3127;
    ring_write(REG_FREQ_LO, 16'h3127, EXPECT_DONE, "10 kHz preset");
    ring_write(REG_FREQ_HI, 16'h0008, EXPECT_DONE, "10 kHz preset");
    ring_expect(REG_NCO_FREQ, 16'h0008, 16'hFFFF, "NCO frequency at 10 kHz");
    ring_write(REG_ACQ_CTRL, 16'h0001, EXPECT_DONE, "fast mirror");
    seen = pairs_checked;
    repeat (50000) begin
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
    if (value == 0) fail("no pair dropped with a 10 kHz mirror");
    if (host_in_line || next_backward) fail("the link stopped after half a pair");
    ring_expect(REG_PAIRS_DONE, 16'(host_lines_done / 2 - pairs_before_mode_b_reset), 16'hFFFF, "pairs done since the core reset");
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
      default: watchdog_ms = 0.1;
    endcase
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (100) @(posedge core_clk);
    finish_run();
  end

endmodule
