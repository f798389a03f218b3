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
  // clock gate. The sample clock starts 2.7 ns late, so at the default periods
  // its edges never meet a core_clk edge.
  real core_period_ns = 10.0;
  real smp_period_ns = 12.5;
  bit  core_enable = 1'b1;
  bit  smp_enable = 1'b1;
  int  cycle = 0;                      // core_clk rising edges so far

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      if (core_clk || core_enable) core_clk = ~core_clk;
    end
  end

  initial begin
    void'($value$plusargs("smp_period_ns=%f", smp_period_ns));
    #2.7;
    forever begin
      #(smp_period_ns / 2.0);
      if (smp_clk || smp_enable) smp_clk = ~smp_clk;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // MIRROR
  // The mirror keeps its period in samples unless +mirror_hz is given, as in
  // the chip's testbench, so only an explicit +mirror_hz lengthens the half
  // line at a shorter sample period.
  real mirror_hz;

  function automatic int half_line_samples();
    real period_ns = 12.5;
    void'($value$plusargs("smp_period_ns=%f", period_ns));
    if (!$value$plusargs("mirror_hz=%f", mirror_hz)) mirror_hz = 4000.0 * 12.5 / period_ns;
    return int'(1.0e9 / (2.0 * mirror_hz * period_ns));
  endfunction

  // Core cycles that cover a number of sample cycles, and the reverse.
  function automatic int core_cycles(int samples);
    return int'($ceil(samples * smp_period_ns / core_period_ns));
  endfunction

  function automatic int sample_cycles(int cycles);
    return int'($ceil(cycles * core_period_ns / smp_period_ns));
  endfunction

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

  // Words the pixel FIFO has taken since its pointers were cleared, so both
  // pointers stand at entry fifo_words % 8 once it has drained. Resets of the
  // core domain alone also clear the pointers and are not counted here.
  int unsigned fifo_words = 0;

  function automatic void model_reset();
    baseline = 0;
    pixel_sum = 0;
    pixel_count = 0;
    fifo_words = 0;
  endfunction

  function automatic void model_sample(int unsigned value, bit start, bit close, bit last, bit in_line,
                                       int unsigned index, int unsigned weight, bit refused);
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
      if (!refused) begin
        buffer_sum[line_buffer][index] = saturate(pixel_sum + part, 20'hFFFFF);
        buffer_count[line_buffer][index] = saturate(pixel_count + weight4, 12'hFFF);
      end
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
  // values count as well. A close marked as refused still ends its pixel in
  // the front end, but its word never reaches the line buffer.
  bit close_refused = 1'b0;

  always @(posedge smp_clk) begin
    if (smp_rst_n === 1'b1) begin
      if (evt_start) line_buffer = evt_buf;
      if ((evt_start || evt_close || evt_drop) && !(evt_close && close_refused)) fifo_words++;
      model_sample(smp_data, evt_start, evt_close, evt_end, evt_inside, evt_index, evt_weight,
                   close_refused);
    end
  end

  // SAMPLE SIDE DRIVER
  task automatic put_sample(int unsigned value, bit start, bit close, bit last, bit in_line, bit dir,
                            int unsigned buffer, int unsigned index, int unsigned weight,
                            bit refused = 1'b0);
    @(negedge smp_clk);
    close_refused = refused;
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

  task automatic put_inside(int count);
    repeat (count) put_sample($urandom_range(0, 4095), 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 0, 0, 0);
  endtask

  task automatic put_drop();
    @(negedge smp_clk);
    close_refused = 1'b0;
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

  // Closes first to last - 1 of a line, in spatial order. Each pixel takes up
  // to two whole samples before its close. With gaps, some of those samples
  // and some closes are marked outside the line and must not be integrated.
  // One pixel runs long enough to saturate its sum and count. Pixel
  // long_pixel, if given, spans a whole half line of full-scale samples, or
  // with sparse of zeros and a full-scale sample every 64th.
  task automatic write_pixels(bit dir, int unsigned buffer, bit gaps, int first, int last,
                              int refused = -1, int long_pixel = -1, bit sparse = 1'b0);
    int index;
    int whole;
    int value;
    bit in_line;
    for (int k = first; k < last; k++) begin
      index = dir ? PIXELS - 1 - k : k;
      if (k == long_pixel) whole = half_line_samples() - 1;
      else whole = (k == 300) ? 270 : $urandom_range(0, 2);
      for (int n = 0; n < whole; n++) begin
        in_line = !(gaps && k != long_pixel && $urandom_range(0, 3) == 0);
        if (!in_line) value = $urandom_range(0, 400);
        else if (k == long_pixel) value = (!sparse || n % 64 == 0 || n == whole - 1) ? 4095 : 0;
        else if (k == 300) value = 4095;
        else value = $urandom_range(0, 4095);
        put_sample(value, 1'b0, 1'b0, 1'b0, in_line, dir, buffer, 0, 0);
      end
      in_line = !(gaps && $urandom_range(0, 7) == 0);
      put_sample($urandom_range(0, 4095), 1'b0, 1'b1, k == PIXELS - 1, in_line, dir, buffer, index,
                 $urandom_range(0, 255), k == refused);
    end
  endtask

  // A line from its start. Returns without the last close when closes is
  // below PIXELS.
  task automatic write_line(bit dir, int unsigned buffer, bit gaps, int closes = PIXELS,
                            int long_pixel = -1, bit sparse = 1'b0);
    put_sample($urandom_range(0, 4095), 1'b1, 1'b0, 1'b0, 1'b1, dir, buffer, 0, $urandom_range(0, 255));
    write_pixels(dir, buffer, gaps, 0, closes, -1, long_pixel, sparse);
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
  bit          report_dir = 1'b0;      // line of the last start report
  bit [1:0]    report_buf = '0;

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
          if (report.kind == REPORT_START) begin
            report_dir = report.dir;
            report_buf = report.buffer;
          end
        end
      end

      // Direction and buffer show the last reported line between reports, so
      // a refused start or a drop leaves them alone.
      if (rd_line_dir !== report_dir || rd_line_buf !== report_buf) begin
        fail($sformatf("rd_line_dir %b rd_line_buf %0d, last reported line %b and %0d",
                       rd_line_dir, rd_line_buf, report_dir, report_buf));
        report_dir = rd_line_dir;
        report_buf = rd_line_buf;
      end
    end
  end

  task automatic expect_line(bit dir, int unsigned buffer, bit done = 1'b1);
    reports.push_back('{REPORT_START, dir, 2'(buffer)});
    if (done) reports.push_back('{REPORT_DONE, dir, 2'(buffer)});
  endtask

  // Waits for the pixel FIFO to drain, then holds the partition quiet and
  // requires rd_idle throughout. Counts core cycles only, since the sample
  // clock may be stopped.
  task automatic settle(int quiet_cycles = 40);
    repeat (core_cycles(8) + 20) @(negedge core_clk);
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
    report_dir = 1'b0;
    report_buf = '0;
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

  // Resets the sample side while its clock stands still, releases the reset
  // and only then restarts the clock. The partition stays idle throughout.
  task automatic reset_stopped_sample_side();
    #3.3;
    smp_rst_n = 1'b0;
    model_reset();
    repeat (10) @(negedge core_clk);
    settle(5);
    smp_rst_n = 1'b1;
    expect_idle = 1'b1;
    repeat (10) @(negedge core_clk);
    smp_enable = 1'b1;
    repeat (core_cycles(48)) @(negedge core_clk);
    expect_idle = 1'b0;
  endtask

  // Sample domain resets with the sample clock stopped while a close, then a
  // line start, is still in the front end. Core domain resets in mid-line and
  // just before a forward line start reaches the pixel FIFO.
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
    reset_stopped_sample_side();

    // The clock stops one edge after the start left the port registers. No
    // pair is open, so the reset gives no report.
    put_quiet(20);
    put_sample($urandom_range(0, 4095), 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1, 0, $urandom_range(0, 255));
    put_sample($urandom_range(0, 4095), 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1, 0, 0);
    @(negedge smp_clk);
    smp_enable = 1'b0;
    repeat (20) @(negedge core_clk);
    reset_stopped_sample_side();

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
        repeat (core_cycles(1600)) @(negedge core_clk);
        checking = 1'b0;
        core_rst_n = 1'b0;
        repeat (3) @(negedge core_clk);
        core_rst_n = 1'b1;
        reports.delete();
        held_data = '0;
        report_dir = 1'b0;
        report_buf = '0;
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

    // The release comes between the third and fourth sample clock edges after
    // the start sample, so the start would be written at the fourth. The
    // FIFO's sample half leaves reset two edges after the release and loses
    // it, and with it the pair.
    checking = 1'b0;
    core_rst_n = 1'b0;
    fork
      write_line(1'b0, 0, 1'b0);
      begin
        @(posedge evt_start);
        repeat (3) @(posedge smp_clk);
        #(0.24 * smp_period_ns);
        core_rst_n = 1'b1;
        reports.delete();
        held_data = '0;
        report_dir = 1'b0;
        report_buf = '0;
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
    expect_line(1'b1, 0);
    write_line(1'b1, 0, 1'b0);
    put_quiet(10);
    settle();
    start_readout(0, 1'b1, 4);
    wait_done();
    settle();
  endtask

  // Samples without events until the words written so far have been read and
  // the read pointer is back in the sample domain.
  task automatic drain_fifo();
    put_inside(8 + sample_cycles(8));
  endtask

  // Stops core_clk, writes closes first to first + 8 and refuses the ninth.
  // The eight held words fill the FIFO from the entry at its pointers, so the
  // oldest sits in the entry the refused word would have clocked. Returns once
  // the held words have been read.
  task automatic overflow_fifo(bit dir, int unsigned buffer, int first);
    core_enable = 1'b0;
    write_pixels(dir, buffer, 1'b0, first, first + 9, first + 8);
    put_inside(10);
    core_enable = 1'b1;
    put_inside(4 + sample_cycles(16));
  endtask

  // A pair fills buffers 0 and 1. In the next pair core_clk stops three
  // pixels before the end of the forward line, once the FIFO is empty, and
  // nine words follow: the last three closes, the backward start and five
  // backward closes. The 3,072 words since reset leave both pointers at entry
  // 0, so the first eight fill entries 0 to 7 and the ninth (pixel 1019) is
  // refused without a report. After the restart the held words must come out
  // oldest first. The backward line then overflows the FIFO again with the
  // pointers at entries 1 to 7 in turn, moved there by the closes written in
  // between, and each refused pixel keeps the first pair's value in buffer 0.
  task automatic run_fifo_full();
    int next;
    int shift;

    reset_partition();
    put_quiet(40);
    expect_line(1'b0, 0);
    write_line(1'b0, 0, 1'b0);
    put_quiet(20);
    expect_line(1'b1, 1);
    write_line(1'b1, 1, 1'b0);
    put_quiet(10);
    settle();

    put_quiet(20);
    expect_line(1'b0, 2);
    expect_line(1'b1, 0);
    put_sample($urandom_range(0, 4095), 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 2, 0, $urandom_range(0, 255));
    write_pixels(1'b0, 2, 1'b0, 0, PIXELS - 3);
    drain_fifo();
    if (reports.size() != 3) fail("forward line start of the second pair not reported");
    if (fifo_words % 8 != 0) fail($sformatf("%0d words before the first overflow", fifo_words));

    // held words across the line change
    core_enable = 1'b0;
    write_pixels(1'b0, 2, 1'b0, PIXELS - 3, PIXELS);
    put_quiet(20);
    put_sample($urandom_range(0, 4095), 1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 0, 0, $urandom_range(0, 255));
    write_pixels(1'b1, 0, 1'b0, 0, 5, 4);
    put_inside(10);

    // restart, with no word written until the FIFO has drained
    core_enable = 1'b1;
    put_inside(4 + sample_cycles(16));
    if (reports.size() != 1) begin
      fail($sformatf("%0d of the held line reports missing after the restart", reports.size() - 1));
    end

    // overflows at the other entries
    next = 5;
    for (int entry = 1; entry < 8; entry++) begin
      shift = (entry + 8 - fifo_words % 8) % 8 + 8 * $urandom_range(0, 12);
      write_pixels(1'b1, 0, 1'b0, next, next + shift);
      drain_fifo();
      overflow_fifo(1'b1, 0, next + shift);
      next += shift + 9;
    end

    write_pixels(1'b1, 0, 1'b0, next, PIXELS);
    put_quiet(10);
    settle();

    start_readout(2);
    wait_done();
    start_readout(0);
    wait_done();
    start_pass(3, 2, 0);
    wait_done();
    start_readout(0, 1'b1, -2);
    wait_done();
    settle();
  endtask

  // The model must have both limits reached by the dense pixel and only the
  // count's by the sparse one, or the readouts that follow prove nothing.
  function automatic void check_long_pixel(int unsigned buffer, int index, bit sparse);
    int unsigned sum = buffer_sum[buffer][index];
    int unsigned count = buffer_count[buffer][index];
    $display("info: pixel %0d of buffer %0d spans %0d samples at %0.2f ns and %0.0f Hz, sum %0d count %0d",
             index, buffer, half_line_samples(), smp_period_ns, mirror_hz, sum, count);
    if (count != 12'hFFF) fail($sformatf("long pixel %0d: count %0d below its maximum", index, count));
    if (!sparse && sum != 20'hFFFFF) fail($sformatf("long pixel %0d: sum %0d below its maximum", index, sum));
    if (sparse && sum == 20'hFFFFF) fail($sformatf("sparse long pixel %0d: sum at its maximum", index));
  endfunction

  // A pair whose lines each hold a pixel as long as a half line, full-scale
  // throughout in the forward line and sparse in the backward line, then
  // readouts and a pass over both.
  task automatic run_long_pixel();
    reset_partition();
    put_quiet(40);
    expect_line(1'b0, 0);
    write_line(1'b0, 0, 1'b0, PIXELS, 500);
    put_quiet(30);
    expect_line(1'b1, 1);
    write_line(1'b1, 1, 1'b0, PIXELS, 200, 1'b1);
    put_quiet(10);
    settle();
    check_long_pixel(0, 500, 1'b0);
    check_long_pixel(1, PIXELS - 1 - 200, 1'b1);

    start_readout(0);
    wait_done();
    start_readout(1);
    wait_done();
    start_pass(5, 0, 1);
    wait_done();
    settle();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "search";
    case (test_name)
      "search": run_search();
      "pixels": run_pixels();
      "reset": run_reset();
      "fifo_full": run_fifo_full();
      "long_pixel": run_long_pixel();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks in run %s", fail_count, test_name);
    end
    $finish;
  end

  // Watchdog, 2 ms at the default periods. It waits 1 ns so that the clocks
  // have read their periods.
  initial begin
    #1;
    #(100000 * core_period_ns + 80000 * smp_period_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, $realtime));
    $display("BENCH FAIL: watchdog in run %s", test_name);
    $finish;
  end

endmodule
