module acq_channel_tb;

  localparam int LAGS = acq_pkg::LAGS;
  localparam int PIXELS = acq_pkg::PIXELS;
  localparam int READOUT_LATENCY = 15;
  localparam int PASS_LATENCY = 1036 + LAGS;
  localparam int BASELINE_SHIFT = 6;

  // PARTITION PORTS
  logic        core_clk = 1'b0;
  logic        smp_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic [11:0] smp_data = '0;
  logic        evt_start = 1'b0;
  logic        evt_close = 1'b0;
  logic        evt_end = 1'b0;
  logic        evt_drop = 1'b0;
  logic        evt_inside = 1'b0;
  logic        evt_dir = 1'b0;
  logic [1:0]  evt_buf = '0;
  logic [9:0]  evt_index = '0;
  logic [7:0]  evt_weight = '0;
  logic [3:0]  cfg_baseline_shift = 4'(BASELINE_SHIFT);
  logic        corr_start = 1'b0;
  logic [3:0]  corr_pass = '0;
  logic [1:0]  corr_fbuf = '0;
  logic [1:0]  corr_bbuf = '0;
  logic        rd_start = 1'b0;
  logic [1:0]  rd_buf = '0;
  logic        rd_shift = 1'b0;
  logic [6:0]  lag_value = '0;
  wire         corr_valid;
  wire  [33:0] corr_sum;
  wire         rd_valid;
  wire  [15:0] rd_data;
  wire         rd_line_start;
  wire         rd_line_done;
  wire         rd_pair_drop;
  wire         rd_line_dir;
  wire  [1:0]  rd_line_buf;
  wire         rd_idle;
  wire         scan_out;

  acq_channel dut (
    .core_clk(core_clk),
    .smp_clk(smp_clk),
    .core_rst_n(core_rst_n),
    .smp_rst_n(smp_rst_n),
    .smp_data(smp_data),
    .evt_start(evt_start),
    .evt_close(evt_close),
    .evt_end(evt_end),
    .evt_drop(evt_drop),
    .evt_inside(evt_inside),
    .evt_dir(evt_dir),
    .evt_buf(evt_buf),
    .evt_index(evt_index),
    .evt_weight(evt_weight),
    .cfg_baseline_shift(cfg_baseline_shift),
    .corr_start(corr_start),
    .corr_pass(corr_pass),
    .corr_fbuf(corr_fbuf),
    .corr_bbuf(corr_bbuf),
    .corr_valid(corr_valid),
    .corr_sum(corr_sum),
    .rd_start(rd_start),
    .rd_buf(rd_buf),
    .rd_shift(rd_shift),
    .lag_value(lag_value),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_line_start(rd_line_start),
    .rd_line_done(rd_line_done),
    .rd_pair_drop(rd_pair_drop),
    .rd_line_dir(rd_line_dir),
    .rd_line_buf(rd_line_buf),
    .rd_idle(rd_idle),
    .scan_in(1'b0),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  // FAILURES AND END OF RUN
  string test_name;
  int fail_count = 0;

  function automatic void fail(string text);
    fail_count++;
    if (fail_count <= 40) $display("BENCH FAIL [%0.1f ns] %s", $realtime, text);
  endfunction

  // CLOCKS
  // A disabled clock finishes its high phase and then stays low, as behind a
  // clock gate. The sample clock is offset so that its edges never meet a
  // core_clk edge.
  real core_half_ns = 5.0;
  bit  core_enable = 1'b1;
  bit  smp_enable = 1'b1;
  int  cycle = 0;                      // core_clk rising edges so far

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_half_ns = period / 2.0;
    forever begin
      #(core_half_ns);
      if (core_clk || core_enable) core_clk = ~core_clk;
    end
  end

  initial begin
    #2.7;
    forever begin
      #6.25;
      if (smp_clk || smp_enable) smp_clk = ~smp_clk;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // FRONT END MODEL
  // Pixels follow the accumulation rules of the interface note, sample by
  // sample, and land in the model's copy of the line buffers.
  int unsigned baseline = 0;
  int unsigned pixel_sum = 0;
  int unsigned pixel_count = 0;
  int unsigned line_buffer = 0;
  int unsigned buffer_sum [3][PIXELS];
  int unsigned buffer_count [3][PIXELS];

  typedef enum {REPORT_START, REPORT_DONE, REPORT_DROP} report_kind_t;

  typedef struct {
    report_kind_t kind;
    bit           dir;
    bit [1:0]     buffer;
  } report_t;

  report_t reports [$];

  function automatic int unsigned saturate(int unsigned value, int unsigned limit);
    return (value > limit) ? limit : value;
  endfunction

  function automatic void model_reset();
    baseline = 0;
    pixel_sum = 0;
    pixel_count = 0;
  endfunction

  function automatic void model_sample(int unsigned value, bit start, bit close, bit last, bit in_line,
                                       int unsigned index, int unsigned weight);
    int unsigned level;
    int unsigned excess;
    int unsigned part;
    int unsigned weight4;
    int          error;

    level = baseline >> 8;
    excess = (value > level) ? value - level : 0;
    weight4 = weight >> 4;
    part = (excess * weight4) / 16;

    if (!in_line) begin
      error = int'(value) * 256 - int'(baseline);
      baseline = (baseline + unsigned'(error >>> BASELINE_SHIFT)) & 32'hFFFFF;
    end

    if (start) begin
      pixel_sum = excess - part;
      pixel_count = 16 - weight4;
    end else if (close) begin
      buffer_sum[line_buffer][index] = saturate(pixel_sum + part, 20'hFFFFF);
      buffer_count[line_buffer][index] = saturate(pixel_count + weight4, 12'hFFF);
      pixel_sum = excess - part;
      pixel_count = 16 - weight4;
    end else if (in_line) begin
      pixel_sum = saturate(pixel_sum + excess, 20'hFFFFF);
      pixel_count = saturate(pixel_count + 16, 12'hFFF);
    end
  endfunction

  // Normalized pixel P, and the integer mean m of the search.
  function automatic int unsigned normalized(int unsigned buffer, int index);
    longint unsigned quotient;
    if (index < 0 || index >= PIXELS) return 0;
    if (buffer_count[buffer][index] == 0) return 0;
    quotient = (longint'(buffer_sum[buffer][index]) * 256) / buffer_count[buffer][index];
    return (quotient > 65535) ? 65535 : int'(quotient);
  endfunction

  function automatic longint unsigned correlation(int unsigned forward, int unsigned backward, int lag);
    longint unsigned total = 0;
    for (int i = 0; i < PIXELS; i++) begin
      total += longint'(normalized(forward, i) >> 4) * longint'(normalized(backward, i + lag) >> 4);
    end
    return total;
  endfunction

  // The model takes the ports at the same edges as the partition, so held
  // values count as well.
  always @(posedge smp_clk) begin
    if (smp_rst_n === 1'b1) begin
      if (evt_start) line_buffer = evt_buf;
      model_sample(smp_data, evt_start, evt_close, evt_end, evt_inside, evt_index, evt_weight);
    end
  end

  // SAMPLE SIDE DRIVER
  task automatic put_sample(int unsigned value, bit start, bit close, bit last, bit in_line, bit dir,
                            int unsigned buffer, int unsigned index, int unsigned weight);
    @(negedge smp_clk);
    smp_data = 12'(value);
    evt_start = start;
    evt_close = close;
    evt_end = last;
    evt_drop = 1'b0;
    evt_inside = in_line;
    evt_dir = dir;
    evt_buf = start ? 2'(buffer) : 2'd0;
    evt_index = close ? 10'(index) : 10'd0;
    evt_weight = (start || close) ? 8'(weight) : 8'd0;
  endtask

  task automatic put_quiet(int count);
    repeat (count) put_sample($urandom_range(80, 400), 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 0, 0, 0);
  endtask

  task automatic put_drop();
    @(negedge smp_clk);
    smp_data = 12'($urandom_range(80, 400));
    evt_start = 1'b0;
    evt_close = 1'b0;
    evt_end = 1'b0;
    evt_drop = 1'b1;
    evt_inside = 1'b0;
    evt_dir = 1'b0;
    evt_buf = '0;
    evt_index = '0;
    evt_weight = '0;
    reports.push_back('{REPORT_DROP, 1'b0, 2'd0});
    put_quiet(1);
  endtask

  // A line in spatial order from its start. Each pixel takes up to two whole
  // samples before its close. With gaps, some of those samples and some closes
  // are marked outside the line and must not be integrated. One pixel runs
  // long enough to saturate its sum and count. Returns without the last close
  // when closes is below PIXELS.
  task automatic write_line(bit dir, int unsigned buffer, bit gaps, int closes = PIXELS);
    int index;
    int whole;
    int value;
    bit in_line;
    put_sample($urandom_range(0, 4095), 1'b1, 1'b0, 1'b0, 1'b1, dir, buffer, 0, $urandom_range(0, 255));
    for (int k = 0; k < closes; k++) begin
      index = dir ? PIXELS - 1 - k : k;
      whole = (k == 300) ? 270 : $urandom_range(0, 2);
      for (int n = 0; n < whole; n++) begin
        in_line = !(gaps && $urandom_range(0, 3) == 0);
        if (!in_line) value = $urandom_range(0, 400);
        else if (k == 300) value = 4095;
        else value = $urandom_range(0, 4095);
        put_sample(value, 1'b0, 1'b0, 1'b0, in_line, dir, buffer, 0, 0);
      end
      in_line = !(gaps && $urandom_range(0, 7) == 0);
      put_sample($urandom_range(0, 4095), 1'b0, 1'b1, k == PIXELS - 1, in_line, dir, buffer, index,
                 $urandom_range(0, 255));
    end
    put_quiet(3);
  endtask

  // CORE SIDE COMMANDS
  // Commands are driven 1 ns after a falling edge of core_clk, after the
  // checks of that edge, so a command driven while cycle is c sits at the
  // port in cycle c. A command is ignored while a pass or readout runs, a pass
  // wins over a readout in the same cycle, and the next pass may start in the
  // cycle of the last corr_valid.
  bit          readout_active = 1'b0;
  int          readout_cycle;
  int unsigned readout_buffer;
  int          readout_lag;
  int          readout_last_cycle = -100;
  bit          pass_active = 1'b0;
  int          pass_cycle;
  int          pass_lag;
  int unsigned pass_forward;
  int unsigned pass_backward;
  int          pass_last_cycle = -100;
  int          readouts_taken = 0;
  int          passes_taken = 0;

  function automatic bit partition_busy();
    return readout_active || (pass_active && cycle < pass_cycle + PASS_LATENCY + LAGS - 1);
  endfunction

  task automatic command(bit pass, int pass_number, int unsigned forward, int unsigned backward,
                         bit readout, int unsigned buffer, bit shift, int lag);
    bit taken;
    #1;
    taken = !partition_busy();
    corr_start = pass;
    corr_pass = 4'(pass_number);
    corr_fbuf = 2'(forward);
    corr_bbuf = 2'(backward);
    rd_start = readout;
    rd_buf = 2'(buffer);
    rd_shift = shift;
    lag_value = 7'(lag);
    if (taken && pass) begin
      pass_active = 1'b1;
      pass_cycle = cycle;
      pass_lag = -acq_pkg::SEARCH_SPAN + pass_number * LAGS;
      pass_forward = forward;
      pass_backward = backward;
      passes_taken++;
    end else if (taken && readout) begin
      readout_active = 1'b1;
      readout_cycle = cycle;
      readout_buffer = buffer;
      readout_lag = shift ? lag : 0;
      readouts_taken++;
    end
    @(negedge core_clk);
    corr_start = 1'b0;
    rd_start = 1'b0;
    corr_pass = $urandom();
    corr_fbuf = $urandom();
    corr_bbuf = $urandom();
    rd_buf = $urandom();
    rd_shift = $urandom();
    lag_value = $urandom();
  endtask

  task automatic start_readout(int unsigned buffer, bit shift = 1'b0, int lag = 0);
    command(1'b0, 0, 0, 0, 1'b1, buffer, shift, lag);
  endtask

  task automatic start_pass(int pass_number, int unsigned forward, int unsigned backward);
    command(1'b1, pass_number, forward, backward, 1'b0, 0, 1'b0, 0);
  endtask

  task automatic wait_cycle(int target);
    while (cycle < target) @(negedge core_clk);
  endtask

  task automatic wait_done();
    while (readout_active || pass_active) @(negedge core_clk);
    repeat (4) @(negedge core_clk);
  endtask

  // OUTPUT CHECKS
  // Every output is compared after each rising edge of core_clk once the core
  // domain has left reset.
  bit          checking = 1'b0;
  bit          expect_idle = 1'b0;
  logic [15:0] held_data = '0;

  always @(negedge core_clk) begin
    int offset;
    int index;
    int unsigned expected;
    longint unsigned expected_sum;
    bit want_valid;
    bit want_busy;
    report_t report;

    if (checking) begin
      // readout stream
      want_valid = 1'b0;
      if (readout_active) begin
        offset = cycle - readout_cycle - READOUT_LATENCY;
        if (offset >= 0 && offset % 4 == 0) begin
          want_valid = 1'b1;
          index = offset / 4;
          expected = normalized(readout_buffer, index + readout_lag);
          if (rd_valid !== 1'b1) begin
            fail($sformatf("rd_valid low where pixel %0d of buffer %0d is due", index, readout_buffer));
          end else if (rd_data !== 16'(expected)) begin
            fail($sformatf("rd_data %0d for pixel %0d of buffer %0d (lag %0d), expected %0d",
                           rd_data, index, readout_buffer, readout_lag, expected));
          end
          if (index == PIXELS - 1) begin
            readout_active = 1'b0;
            readout_last_cycle = cycle;
          end
        end
      end
      if (!want_valid && rd_valid !== 1'b0) fail("rd_valid high with no pixel due");
      if (rd_valid === 1'b1) held_data = rd_data;
      if (!want_valid && rd_data !== held_data) fail($sformatf("rd_data changed to %0d between pixels", rd_data));

      // search pass
      want_valid = 1'b0;
      if (pass_active) begin
        offset = cycle - pass_cycle - PASS_LATENCY;
        if (offset >= 0 && offset < LAGS) begin
          want_valid = 1'b1;
          expected_sum = correlation(pass_forward, pass_backward, pass_lag + offset);
          if (corr_valid !== 1'b1) begin
            fail($sformatf("corr_valid low in cycle %0d of the sums", offset));
          end else if (corr_sum !== 34'(expected_sum)) begin
            fail($sformatf("corr_sum %0d for lag %0d, expected %0d", corr_sum, pass_lag + offset, expected_sum));
          end
          if (offset == LAGS - 1) begin
            pass_active = 1'b0;
            pass_last_cycle = cycle;
          end
        end
      end
      if (!want_valid && corr_valid !== 1'b0) fail("corr_valid high outside the sums of a pass");

      // idle flag
      want_busy = (readout_active && cycle >= readout_cycle + 2) || cycle == readout_last_cycle
                  || (pass_active && cycle >= pass_cycle + 2) || cycle == pass_last_cycle;
      if (want_busy && rd_idle !== 1'b0) fail("rd_idle high while a pass or readout runs");
      if (expect_idle && !want_busy && rd_idle !== 1'b1) fail("rd_idle low with no work in the partition");

      // line reports
      if ($countones({rd_line_start, rd_line_done, rd_pair_drop}) > 1) fail("two line reports in one cycle");
      if (rd_line_start === 1'b1 || rd_line_done === 1'b1 || rd_pair_drop === 1'b1) begin
        if (reports.size() == 0) begin
          fail($sformatf("unexpected line report (start %b, done %b, drop %b)",
                         rd_line_start, rd_line_done, rd_pair_drop));
        end else begin
          report = reports.pop_front();
          case (report.kind)
            REPORT_START: if (rd_line_start !== 1'b1) fail($sformatf("expected a line start, got done %b drop %b", rd_line_done, rd_pair_drop));
            REPORT_DONE: if (rd_line_done !== 1'b1) fail($sformatf("expected a line done, got start %b drop %b", rd_line_start, rd_pair_drop));
            REPORT_DROP: if (rd_pair_drop !== 1'b1) fail($sformatf("expected a pair drop, got start %b done %b", rd_line_start, rd_line_done));
            default: ;
          endcase
          if (report.kind != REPORT_DROP && (rd_line_dir !== report.dir || rd_line_buf !== report.buffer)) begin
            fail($sformatf("line report for direction %b buffer %0d, expected %b and %0d",
                           rd_line_dir, rd_line_buf, report.dir, report.buffer));
          end
        end
      end
    end
  end

  task automatic expect_line(bit dir, int unsigned buffer, bit done = 1'b1);
    reports.push_back('{REPORT_START, dir, 2'(buffer)});
    if (done) reports.push_back('{REPORT_DONE, dir, 2'(buffer)});
  endtask

  // Waits for the pixel FIFO to drain, then holds the partition quiet and
  // requires rd_idle throughout.
  task automatic settle(int quiet_cycles = 40);
    repeat (30) @(negedge core_clk);
    if (reports.size() != 0) fail($sformatf("%0d line reports missing", reports.size()));
    reports.delete();
    expect_idle = 1'b1;
    repeat (quiet_cycles) @(negedge core_clk);
    expect_idle = 1'b0;
  endtask

  // RESETS
  task automatic reset_partition();
    checking = 1'b0;
    readout_active = 1'b0;
    pass_active = 1'b0;
    reports.delete();
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    model_reset();
    held_data = '0;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge smp_clk);
    smp_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    checking = 1'b1;
  endtask

  // TESTS
  // Full lines with random samples and weights, one readout that another
  // readout and a pass try to interrupt, three passes back to back with
  // commands at the edges of the sum window, and shifted readouts.
  task automatic run_search();
    int last_sum;
    reset_partition();
    put_quiet(40);
    expect_line(1'b0, 0);
    write_line(1'b0, 0, 1'b0);
    put_quiet(30);
    expect_line(1'b1, 1);
    write_line(1'b1, 1, 1'b0);
    put_quiet(10);
    settle();

    start_readout(0);
    wait_cycle(readout_cycle + 1000);
    start_readout(1, 1'b1, 5);
    wait_cycle(readout_cycle + 2001);
    start_pass(0, 0, 1);
    wait_cycle(readout_cycle + 3002);
    command(1'b1, 2, 0, 1, 1'b1, 1, 1'b0, 0);
    wait_done();
    if (readouts_taken != 1 || passes_taken != 0) fail("a command was taken during a readout");

    start_pass(0, 0, 1);
    last_sum = pass_cycle + PASS_LATENCY + LAGS - 1;
    wait_cycle(pass_cycle + 500);
    start_readout(0);
    wait_cycle(last_sum - LAGS + 1);
    start_readout(0);
    start_readout(1);
    wait_cycle(last_sum - 1);
    start_pass(9, 0, 1);
    start_pass(5, 0, 1);
    if (passes_taken != 2) fail("the next pass was not taken in the cycle of the last sum");
    last_sum = pass_cycle + PASS_LATENCY + LAGS - 1;
    wait_cycle(last_sum);
    command(1'b1, 10, 0, 1, 1'b1, 0, 1'b0, 0);
    wait_done();
    if (readouts_taken != 1 || passes_taken != 3) fail("commands during a pass were not ignored");

    start_readout(1, 1'b1, -5);
    wait_done();
    start_readout(1, 1'b1, 7);
    wait_done();
    settle();
  endtask

  // Lines whose pixels contain samples outside the line, a dropped pair and a
  // pass over lines written after it.
  task automatic run_pixels();
    reset_partition();
    put_quiet(40);
    expect_line(1'b0, 0);
    write_line(1'b0, 0, 1'b1);
    put_quiet(20);
    put_drop();
    put_quiet(20);
    expect_line(1'b0, 2);
    write_line(1'b0, 2, 1'b1);
    put_quiet(20);
    expect_line(1'b1, 1);
    write_line(1'b1, 1, 1'b1);
    put_quiet(10);
    settle();

    start_readout(0);
    wait_done();
    start_readout(2);
    wait_done();
    start_readout(1);
    wait_done();
    start_pass(4, 2, 1);
    wait_done();
    settle();
  endtask

  // A sample domain reset with the sample clock stopped while a close is still
  // in the front end, then a core domain reset in mid-line.
  task automatic run_reset();
    reset_partition();
    put_quiet(40);
    expect_line(1'b0, 0, 1'b0);
    write_line(1'b0, 0, 1'b0, 20);
    put_sample($urandom_range(0, 4095), 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 0, 20, $urandom_range(0, 255));
    put_sample($urandom_range(80, 400), 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 0, 0, 0);
    @(negedge smp_clk);
    @(negedge smp_clk);
    smp_enable = 1'b0;
    repeat (20) @(negedge core_clk);
    if (reports.size() != 0) fail("the line start before the stopped clock was not reported");

    reports.push_back('{REPORT_DROP, 1'b0, 2'd0});
    #3.3;
    smp_rst_n = 1'b0;
    model_reset();
    repeat (10) @(negedge core_clk);
    settle(5);
    smp_rst_n = 1'b1;
    expect_idle = 1'b1;
    repeat (10) @(negedge core_clk);
    smp_enable = 1'b1;
    repeat (60) @(negedge core_clk);
    expect_idle = 1'b0;

    put_quiet(20);
    expect_line(1'b0, 2);
    write_line(1'b0, 2, 1'b0);
    put_quiet(20);
    expect_line(1'b1, 0);
    write_line(1'b1, 0, 1'b0);
    put_quiet(10);
    settle();
    start_readout(2);
    wait_done();
    start_readout(0, 1'b1, -3);
    wait_done();

    expect_line(1'b0, 1, 1'b0);
    fork
      write_line(1'b0, 1, 1'b0);
      begin
        repeat (2000) @(negedge core_clk);
        checking = 1'b0;
        core_rst_n = 1'b0;
        repeat (3) @(negedge core_clk);
        core_rst_n = 1'b1;
        reports.delete();
        held_data = '0;
        repeat (2) @(negedge core_clk);
        checking = 1'b1;
      end
    join
    put_quiet(20);
    write_line(1'b1, 2, 1'b0);
    put_quiet(20);
    expect_line(1'b0, 1);
    write_line(1'b0, 1, 1'b0);
    put_quiet(20);
    expect_line(1'b1, 2);
    write_line(1'b1, 2, 1'b0);
    put_quiet(10);
    settle();
    start_readout(1);
    wait_done();
    start_pass(6, 1, 2);
    wait_done();
    settle();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "search";
    case (test_name)
      "search": run_search();
      "pixels": run_pixels();
      "reset": run_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks in run %s", fail_count, test_name);
    end
    $finish;
  end

  initial begin
    #2ms;
    fail($sformatf("watchdog: run %s still going after 2 ms", test_name));
    $display("BENCH FAIL: watchdog in run %s", test_name);
    $finish;
  end

endmodule
