`timescale 1ns / 1ps

module mux_switch_tb;

  // The script writes the probe paths, the top and the SDF file into this header.
  `include "mux_switch_probes.svh"

  localparam int SOURCE_A = 0;
  localparam int SOURCE_B = 1;
  localparam int NO_SOURCE = 2;

  // The limit of an smp_clk phase is half of adc_dclk's period.
  real    adc_period_ns = 12.5;
  longint phase_limit_ps = 6250;

  initial begin
    if ($value$plusargs("adc_period_ns=%f", adc_period_ns)) phase_limit_ps = longint'(adc_period_ns * 500.0);
  end

  // PINS
  logic core_clk = 1'b0;
  logic adc_dclk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic [1:0] clk_sel = 2'd0;
  wire  adc_clk_out;

`ifdef CHIP_TOP
  logic ring_frame = 1'b0;
  logic ring_in = 1'b0;
  wire  ring_out;
  wire  host_clk;
  wire  [15:0] host_data;
  wire  host_valid;
  wire  host_line_start;
  wire  [5:0] scan_out;

  acq_chip dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .adc_dclk(adc_dclk),
    .adc_data(60'd0),
    .adc_clk_out(adc_clk_out),
    .ring_clk(ring_clk),
    .ring_frame(ring_frame),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .host_clk(host_clk),
    .host_data(host_data),
    .host_valid(host_valid),
    .host_line_start(host_line_start),
    .scan_clk(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(6'd0),
    .scan_out(scan_out)
  );
`else
  logic core_rst_n;
  logic smp_rst_n;
  wire  [1:0] clk_sel_now;
  wire  core_clk_root;
  wire  smp_clk_root;
  wire  ring_clk_root;
  wire  [3:0] smp_ch_gclk;
  wire  smp_bnd_gclk;
  wire  smp_pmt_gclk;
  wire  [3:0] core_ch_gclk;
  wire  core_peak_gclk;
  wire  core_host_gclk;

  acq_clocks dut (
    .core_clk_pad(core_clk),
    .adc_dclk_pad(adc_dclk),
    .ring_clk_pad(ring_clk),
    .scan_clk_pad(1'b0),
    .rst_n_pad(rst_n),
    .test_mode(1'b0),
    .clk_sel(clk_sel),
    .clk_sel_now(clk_sel_now),
    .core_rst_n(core_rst_n),
    .smp_rst_n(smp_rst_n),
    .smp_gate_en(1'b0),
    .core_gate_en(1'b0),
    .core_clk(core_clk_root),
    .smp_clk(smp_clk_root),
    .ring_clk(ring_clk_root),
    .smp_ch_gclk(smp_ch_gclk),
    .smp_bnd_gclk(smp_bnd_gclk),
    .smp_pmt_gclk(smp_pmt_gclk),
    .core_ch_gclk(core_ch_gclk),
    .core_peak_gclk(core_peak_gclk),
    .core_host_gclk(core_host_gclk),
    .adc_clk_out(adc_clk_out)
  );
`endif

`ifdef MUX_FIXTURE
  mux_fixture fixture ();
`endif

`ifdef SDF_FILE
  initial $sdf_annotate(`SDF_FILE, dut);
`endif

  // CLOCKS
  // adc_dclk (12.5 ns unless +adc_period_ns) and core_clk 10 ns from their
  // pins, with an offset so that their edges meet only now and then.
  always #5 core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #(adc_period_ns / 2.0) adc_dclk = ~adc_dclk;
  end

  initial begin
    #17.3;
    forever #50 ring_clk = ~ring_clk;
  end

  // FAILURES
  // Probes are read once the pad reset has cleared the mux, which starts unknown.
  int fail_count = 0;
  bit armed = 1'b0;

  initial #200 armed = 1'b1;

  function automatic void fail(string text);
    fail_count++;
    if (fail_count <= 30) $display("mux_switch: FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic string source_name(int source);
    string text;
    text = (source == SOURCE_A) ? "adc_dclk" : "div2";
    return text;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // SOURCE SAMPLES
  // Each source's count advances on its falling edge at the pin, so a register
  // clocked by smp_clk takes the number of the rising edge that made its clock.
  longint count_a = 0;
  longint count_b = 0;

  always @(negedge adc_dclk) count_a <= count_a + 1;
  always @(negedge adc_clk_out) count_b <= count_b + 1;

  // PHASES AT THE MUX INPUTS
  localparam longint LONGEST = 64'h7fffffffffffffff;

  longint input_min_high [2] = '{LONGEST, LONGEST};
  longint input_min_low [2] = '{LONGEST, LONGEST};
  longint input_edge [2] = '{-1, -1};

  // The phase that ends at this edge is high when the input has just fallen.
  task automatic input_phase(int source, logic level);
    longint phase;
    phase = now_ps() - input_edge[source];
    if (input_edge[source] >= 0 && level === 1'b0 && phase < input_min_high[source]) input_min_high[source] = phase;
    if (input_edge[source] >= 0 && level === 1'b1 && phase < input_min_low[source]) input_min_low[source] = phase;
    input_edge[source] = now_ps();
  endtask

  always @(`PROBE_IN_A) if (armed) input_phase(SOURCE_A, `PROBE_IN_A);
  always @(`PROBE_IN_B) if (armed) input_phase(SOURCE_B, `PROBE_IN_B);

  function automatic longint input_shortest(int source);
    return input_min_high[source] < input_min_low[source] ? input_min_high[source] : input_min_low[source];
  endfunction

  // PHASES AT THE MUX OUTPUT
  // A high phase belongs to the source whose gate is open at its rising edge;
  // a low phase between two sources is a handover.
  longint output_min_high [2] = '{LONGEST, LONGEST};
  longint output_min_low [3] = '{LONGEST, LONGEST, LONGEST};
  longint output_edge = -1;
  int     output_source = NO_SOURCE;

  function automatic int open_source();
    if (`PROBE_GATED_A === 1'b1 && `PROBE_GATED_B === 1'b0) return SOURCE_A;
    if (`PROBE_GATED_B === 1'b1 && `PROBE_GATED_A === 1'b0) return SOURCE_B;
    return NO_SOURCE;
  endfunction

  always @(`PROBE_OUT) if (armed) begin
    longint t;
    int source;
    int owner;
    t = now_ps();
    source = output_source;
    if (`PROBE_OUT === 1'b1) begin
      source = open_source();
      if (source == NO_SOURCE) begin
        fail($sformatf("mux output rises with gates a=%b b=%b", `PROBE_GATED_A, `PROBE_GATED_B));
      end
      owner = (source == output_source) ? source : NO_SOURCE;
    end else if (`PROBE_OUT === 1'b0) begin
      owner = output_source;
    end else begin
      fail($sformatf("mux output is %b", `PROBE_OUT));
      owner = NO_SOURCE;
    end
    if (output_edge >= 0 && `PROBE_OUT === 1'b0 && owner != NO_SOURCE
        && t - output_edge < output_min_high[owner]) begin
      output_min_high[owner] = t - output_edge;
    end
    if (output_edge >= 0 && `PROBE_OUT === 1'b1 && t - output_edge < output_min_low[owner]) begin
      output_min_low[owner] = t - output_edge;
    end
    output_edge = t;
    output_source = source;
  end

  // PHASES AND SAMPLES AT THE SMP_CLK ROOT
  longint root_edge = -1;
  longint root_min_high = LONGEST;
  longint root_min_low = LONGEST;
  int     root_source = NO_SOURCE;
  longint root_sample = 0;
  longint root_last_edge [2] = '{-1, -1};
  int     restarts = 0;
  longint source_edges = 0;

  always @(`PROBE_ROOT) if (armed) begin
    longint t;
    longint phase;
    t = now_ps();
    phase = t - root_edge;
    if (`PROBE_ROOT !== 1'b0 && `PROBE_ROOT !== 1'b1) begin
      fail($sformatf("smp_clk is %b", `PROBE_ROOT));
    end else if (root_edge >= 0) begin
      if (`PROBE_ROOT === 1'b1 && phase < root_min_low) root_min_low = phase;
      if (`PROBE_ROOT === 1'b0 && phase < root_min_high) root_min_high = phase;
`ifndef SDF_FILE
      if (phase < phase_limit_ps && `PROBE_ROOT === 1'b1) begin
        fail($sformatf("smp_clk low phase of %0.3f ns", phase / 1000.0));
      end
      if (phase < phase_limit_ps && `PROBE_ROOT === 1'b0) begin
        fail($sformatf("smp_clk high phase of %0.3f ns", phase / 1000.0));
      end
`endif
    end
    if (`PROBE_ROOT === 1'b1) begin
      root_edge = t;
      sample_edge(t);
    end else if (root_edge >= 0) begin
      root_edge = t;
    end
  end

  task automatic sample_edge(longint t);
    int source;
    longint sample;
    source = open_source();
    if (source == NO_SOURCE) begin
      fail("smp_clk rises with no source gate open");
      return;
    end
    sample = (source == SOURCE_A) ? count_a : count_b;
    if (source == root_source) begin
      if (sample != root_sample + 1) begin
        fail($sformatf("%s sample %0d follows %0d (%s)", source_name(source), sample,
                       root_sample, sample == root_sample ? "repeated" : "lost"));
      end
    end else begin
      restarts++;
      if (root_source == NO_SOURCE) begin
        $display("mux_switch: start on %s at %0.3f ns, first sample %0d", source_name(source), t / 1000.0, sample);
      end else begin
        $display("mux_switch: restart on %s at %0.3f ns, first sample %0d, smp_clk stopped for %0.3f ns",
                 source_name(source), t / 1000.0, sample, (t - root_last_edge[root_source]) / 1000.0);
      end
    end
    root_source = source;
    root_sample = sample;
    root_last_edge[source] = t;
    source_edges++;
  endtask

  // SELECTION
  // Each request is followed by a check that the mux has restarted on the
  // requested source and has run on it for most of the hold time.
  int requests = 0;

`ifdef CHIP_TOP
  task automatic select_source(logic [1:0] value);
    logic [31:0] command;
    command = {1'b1, 3'b000, 12'h001, 14'd0, value};
    for (int m = 0; m <= 32; m++) begin
      @(negedge ring_clk);
      ring_frame = (m < 32);
      ring_in = (m < 32) ? command[31 - m] : 1'b0;
    end
    clk_sel = value;
    repeat (12) @(negedge ring_clk);
  endtask
`else
  task automatic select_source(logic [1:0] value);
    #($urandom_range(100000) / 1000.0);
    clk_sel = value;
  endtask
`endif

  task automatic hold_source(int source, int cycles);
    longint edges_before;
    edges_before = source_edges;
    repeat (cycles) @(posedge adc_clk_out);
    if (root_source != source) begin
      fail($sformatf("smp_clk does not run on %s after the request", source_name(source)));
    end else if (source_edges - edges_before < cycles / 2) begin
      fail($sformatf("only %0d smp_clk edges in %0d div2 cycles", source_edges - edges_before, cycles));
    end
  endtask

  initial begin
    int rounds;
    int hold;
    int seed;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 8;
    if (!$value$plusargs("hold=%d", hold)) hold = 40;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    #1;
    rst_n = 1'b0;
`ifndef CHIP_TOP
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
`endif
    #300;
    rst_n = 1'b1;
`ifndef CHIP_TOP
    #100;
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
`endif
    #1000;
    if (root_source != NO_SOURCE) fail("smp_clk runs before a source is selected");

    select_source(2'd1);
    requests++;
    hold_source(SOURCE_A, hold);
    for (int round = 0; round < rounds; round++) begin
      select_source(2'd2);
      requests++;
      hold_source(SOURCE_B, hold);
      select_source(2'd1);
      requests++;
      hold_source(SOURCE_A, hold);
    end

    report();
    $finish;
  end

  // SUMMARY
  task automatic report();
    longint shortest;
    $display("mux_switch: %0d requests, %0d restarts, %0d smp_clk edges", requests, restarts, source_edges);
    for (int source = SOURCE_A; source <= SOURCE_B; source++) begin
      $display("mux_switch: %s min high/low: mux input %0.3f/%0.3f ns, mux output %0.3f/%0.3f ns",
               source_name(source), input_min_high[source] / 1000.0, input_min_low[source] / 1000.0,
               output_min_high[source] / 1000.0, output_min_low[source] / 1000.0);
    end
    $display("mux_switch: handover min low phase at the mux output %0.3f ns", output_min_low[NO_SOURCE] / 1000.0);
`ifdef SDF_FILE
    $display("mux_switch: smp_clk min high %0.3f ns, min low %0.3f ns (the %0.3f ns limit applies without SDF)",
             root_min_high / 1000.0, root_min_low / 1000.0, phase_limit_ps / 1000.0);
`else
    $display("mux_switch: smp_clk min high %0.3f ns, min low %0.3f ns, limit %0.3f ns",
             root_min_high / 1000.0, root_min_low / 1000.0, phase_limit_ps / 1000.0);
`endif
    if (restarts != requests) fail($sformatf("%0d restarts for %0d requests", restarts, requests));
    for (int source = SOURCE_A; source <= SOURCE_B; source++) begin
      if (output_min_high[source] < input_shortest(source) || output_min_low[source] < input_shortest(source)) begin
        fail($sformatf("the mux output has a phase of %s shorter than its shortest phase at the mux input",
                       source_name(source)));
      end
    end
    shortest = input_shortest(SOURCE_A);
    if (input_shortest(SOURCE_B) < shortest) shortest = input_shortest(SOURCE_B);
    if (output_min_low[NO_SOURCE] < shortest) fail("a handover phase is shorter than both sources' phases");
    if (fail_count == 0) begin
      $display("mux_switch: PASS");
    end else begin
      $display("mux_switch: FAIL (%0d failed checks)", fail_count);
    end
  endtask

  initial begin
    #2000000;
    fail("watchdog");
    $display("mux_switch: FAIL (watchdog)");
    $finish;
  end

endmodule
