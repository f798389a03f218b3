`timescale 1ns / 1ps

module scan_shift_tb;

  // The script writes the top, the chain count and the length bound into this header.
  `include "scan_shift_config.svh"

  localparam int MARGIN = 32;
  localparam int MAX_LENGTH = `LENGTH_BOUND;
  localparam int SEARCH_LIMIT = 4096;
  localparam int MIN_DIFFERING = 4;          // registers with D unlike Q at a capture

  // PINS
  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [`CHAINS-1:0] scan_in = '0;
  wire  [`CHAINS-1:0] scan_out;

  // CAPTURE TARGETS
  // Every clock gate of the top with the registers behind it, found in the
  // netlists by the script.
  `include "scan_capture_targets.svh"

`ifdef CHIP_TOP
  wire  adc_clk_out;
  wire  ring_out;
  wire  host_clk;
  wire  [15:0] host_data;
  wire  host_valid;
  wire  host_line_start;
  wire  [5:0] chip_scan_in = scan_in;
  wire  [5:0] chip_scan_out;

  assign scan_out = chip_scan_out[`CHAINS-1:0];

  // FUNCTIONAL INPUTS
  // New random values 2 ns after every rising edge. While scan_en is high no register
  // may take them, so the chains must shift their patterns unchanged.
  logic [59:0] adc_data = '0;
  logic ring_frame = 1'b0;
  logic ring_in = 1'b0;

  always @(posedge scan_clk) begin
    #2;
    adc_data = {$urandom, $urandom};
    ring_frame = $urandom;
    ring_in = $urandom;
  end

  // test_mode selects scan_clk at every clock root, so the functional clocks stay low.
  acq_chip dut (
    .core_clk(1'b0),
    .rst_n(1'b1),
    .adc_dclk(1'b0),
    .adc_data(adc_data),
    .adc_clk_out(adc_clk_out),
    .ring_clk(1'b0),
    .ring_frame(ring_frame),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .host_clk(host_clk),
    .host_data(host_data),
    .host_valid(host_valid),
    .host_line_start(host_line_start),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(1'b1),
    .scan_in(chip_scan_in),
    .scan_out(chip_scan_out)
  );
`else
  wire        corr_valid;
  wire [33:0] corr_sum;
  wire        rd_valid;
  wire [15:0] rd_data;
  wire        rd_line_start;
  wire        rd_line_done;
  wire        rd_pair_drop;
  wire        rd_line_dir;
  wire [1:0]  rd_line_buf;
  wire        rd_idle;

  // At the chip the test muxes give both partition clocks from scan_clk.
  acq_channel dut (
    .core_clk(scan_clk),
    .smp_clk(scan_clk),
    .core_rst_n(1'b1),
    .smp_rst_n(1'b1),
    .smp_data(12'd0),
    .evt_start(1'b0),
    .evt_close(1'b0),
    .evt_end(1'b0),
    .evt_drop(1'b0),
    .evt_inside(1'b0),
    .evt_dir(1'b0),
    .evt_buf(2'd0),
    .evt_index(10'd0),
    .evt_weight(8'd0),
    .cfg_baseline_shift(4'd0),
    .corr_start(1'b0),
    .corr_pass(4'd0),
    .corr_fbuf(2'd0),
    .corr_bbuf(2'd0),
    .corr_valid(corr_valid),
    .corr_sum(corr_sum),
    .rd_start(1'b0),
    .rd_buf(2'd0),
    .rd_shift(1'b0),
    .lag_value(7'd0),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_line_start(rd_line_start),
    .rd_line_done(rd_line_done),
    .rd_pair_drop(rd_pair_drop),
    .rd_line_dir(rd_line_dir),
    .rd_line_buf(rd_line_buf),
    .rd_idle(rd_idle),
    .scan_in(scan_in[0]),
    .scan_out(scan_out[0]),
    .scan_en(scan_en),
    .test_mode(1'b1)
  );
`endif

  // SCAN CLOCK
  // 40 ns period. scan_in changes and scan_out is read 5 ns before each rising
  // edge, away from both edges, since chains may hold falling-edge flops.
  always #20 scan_clk = ~scan_clk;

  int fail_count = 0;

  function automatic void fail(string text);
    fail_count++;
    if (fail_count <= 30) $display("scan_shift: FAIL at %0.1f ns: %s", $realtime, text);
  endfunction

  // One rising edge with the given inputs; returns scan_out at the end of its cycle.
  task automatic shift(input logic [`CHAINS-1:0] value, output logic [`CHAINS-1:0] result);
    scan_in = value;
    @(posedge scan_clk);
    #35;
    result = scan_out;
  endtask

  // PATTERN BITS
  function automatic logic pattern_bit(int chain, int index);
    logic [31:0] state;
    state = 32'h9E3779B9 ^ (chain * 32'h85EBCA6B) ^ (index * 32'hC2B2AE35);
    state = state ^ (state >> 15);
    state = state * 32'h2C1B3C6D;
    state = state ^ (state >> 12);
    return state[7];
  endfunction

  // SEQUENCE
  int length [`CHAINS];
  int longest;

  initial begin
    logic [`CHAINS-1:0] value;
    logic [`CHAINS-1:0] result;
    int first_error [`CHAINS];
    int errors [`CHAINS];
    logic expected;

    @(posedge scan_clk);
    #35;

    // Flush with zeros, then every chain must read 0.
    for (int cycle = 0; cycle < MAX_LENGTH; cycle++) shift('0, result);
    for (int c = 0; c < `CHAINS; c++) begin
      if (result[c] !== 1'b0) fail($sformatf("chain %0d reads %b after %0d zeros", c, result[c], MAX_LENGTH));
    end

    // Marker: one 1, then zeros until it leaves every chain. An output that
    // follows the marker before any clock edge has no flop in its chain.
    for (int c = 0; c < `CHAINS; c++) length[c] = 0;
    longest = 0;
    scan_in = '1;
    #1;
    for (int c = 0; c < `CHAINS; c++) begin
      if (scan_out[c] !== 1'b0) fail($sformatf("chain %0d: scan_out follows scan_in without a clock edge", c));
    end
    for (int cycle = 1; cycle <= MAX_LENGTH; cycle++) begin
      shift(cycle == 1 ? '1 : '0, result);
      for (int c = 0; c < `CHAINS; c++) begin
        if (result[c] !== 1'b0 && result[c] !== 1'b1) begin
          fail($sformatf("chain %0d reads %b during the marker", c, result[c]));
        end else if (result[c] === 1'b1) begin
          if (length[c] == 0) begin
            length[c] = cycle;
            if (cycle > longest) longest = cycle;
          end else begin
            fail($sformatf("chain %0d shows a second marker bit after %0d cycles", c, cycle));
          end
        end
      end
      if (cycle > longest && longest > 0 && !missing_marker()) break;
    end
    for (int c = 0; c < `CHAINS; c++) begin
      if (length[c] == 0) begin
        fail($sformatf("chain %0d: no marker within %0d cycles", c, MAX_LENGTH));
      end else begin
        $display("scan_shift: chain %0d length %0d", c, length[c]);
      end
    end

    // Pattern of length plus margin, which must come out unchanged after exactly
    // the chain length.
    if (fail_count == 0) begin
      for (int c = 0; c < `CHAINS; c++) begin
        errors[c] = 0;
        first_error[c] = -1;
      end
      for (int cycle = 1; cycle <= 2 * longest + MARGIN; cycle++) begin
        for (int c = 0; c < `CHAINS; c++) begin
          value[c] = (cycle <= length[c] + MARGIN) ? pattern_bit(c, cycle - 1) : 1'b0;
        end
        shift(value, result);
        for (int c = 0; c < `CHAINS; c++) begin
          if (cycle < length[c]) begin
            expected = 1'b0;
          end else if (cycle - length[c] < length[c] + MARGIN) begin
            expected = pattern_bit(c, cycle - length[c]);
          end else begin
            expected = 1'b0;
          end
          if (result[c] !== expected) begin
            errors[c]++;
            if (first_error[c] < 0) first_error[c] = cycle;
          end
        end
      end
      for (int c = 0; c < `CHAINS; c++) begin
        if (errors[c] > 0) begin
          fail($sformatf("chain %0d: %0d of %0d pattern bits wrong, first at cycle %0d", c, errors[c],
                         2 * longest + MARGIN, first_error[c]));
        end else begin
          $display("scan_shift: chain %0d pattern of %0d bits unchanged", c, length[c] + MARGIN);
        end
      end
    end

    // Capture cycles through the clock gates, from random chain contents
    if (fail_count == 0) begin
      for (int cycle = 0; cycle < longest; cycle++) shift(random_bits(), result);
      for (int gate = 0; gate < CAPTURE_GATES; gate++) begin
        capture_case(gate, 1'b1);
        capture_case(gate, 1'b0);
      end
      $display("scan_capture: %0d gates checked", CAPTURE_GATES);
    end

    if (fail_count == 0) begin
      $display("scan_shift: PASS");
    end else begin
      $display("scan_shift: FAIL (%0d failed checks)", fail_count);
    end
    $finish;
  end

  function automatic logic [`CHAINS-1:0] random_bits();
    logic [`CHAINS-1:0] value;
    for (int c = 0; c < `CHAINS; c++) value[c] = $urandom;
    return value;
  endfunction

  // Registers of a gate whose D and Q are known and differ
  function automatic int differing(int gate);
    int count;
    logic d;
    logic q;
    count = 0;
    for (int r = 0; r < CAPTURE_REGISTERS; r++) begin
      if (capture_register_gate[r] != gate) continue;
      d = capture_register_d(r);
      q = capture_register_q(r);
      if ((d === 1'b0 && q === 1'b1) || (d === 1'b1 && q === 1'b0)) count++;
    end
    return count;
  endfunction

  // CAPTURE CASE
  // Shift random bits until the gate's functional enable shows the wanted value
  // while at least 4 of its registers have D unlike Q, then take one capture edge with
  // scan_en low. scan_en changes while the clock is high, with every gate's latch
  // closed. A closed gate must leave its registers as shifted, and an open one
  // must load them.
  task automatic capture_case(int gate, logic wanted);
    logic q_before [CAPTURE_REGISTERS];
    logic d_before [CAPTURE_REGISTERS];
    logic enable;
    logic test_enable;
    int changed;
    int wrong;
    int registers;
    int first_wrong;
    string outcome;

    for (int cycle = 0; cycle < SEARCH_LIMIT; cycle++) begin
      scan_in = random_bits();
      @(posedge scan_clk);
      #10;
      if (capture_gate_enable(gate) !== wanted || differing(gate) < MIN_DIFFERING) continue;

      scan_en = 1'b0;
      #15;
      enable = capture_gate_enable(gate);
      test_enable = capture_gate_test_enable(gate);
      changed = differing(gate);
      for (int r = 0; r < CAPTURE_REGISTERS; r++) begin
        q_before[r] = capture_register_q(r);
        d_before[r] = capture_register_d(r);
      end
      @(posedge scan_clk);
      #5;
      wrong = 0;
      registers = 0;
      first_wrong = -1;
      for (int r = 0; r < CAPTURE_REGISTERS; r++) begin
        if (capture_register_gate[r] != gate) continue;
        registers++;
        if (capture_register_q(r) !== (enable ? d_before[r] : q_before[r])) begin
          wrong++;
          if (first_wrong < 0) first_wrong = r;
        end
      end
      #5;
      scan_en = 1'b1;

      if (enable !== wanted) begin
        fail($sformatf("%s: enable went to %b when scan_en fell", capture_gate_name[gate], enable));
      end else if (wrong > 0) begin
        outcome = enable ? "not loaded" : "not held";
        fail($sformatf("%s: enable %b, test enable %b in capture, %0d of %0d registers %0s, first register %0d",
                       capture_gate_name[gate], enable, test_enable, wrong, registers, outcome, first_wrong));
      end else begin
        outcome = enable ? "loaded" : "held";
        $display("scan_capture: %s enable %b, test enable %b: %0d registers, %0d with D unlike Q %0s",
                 capture_gate_name[gate], enable, test_enable, registers, changed, outcome);
      end
      return;
    end
    fail($sformatf("%s: no enable %b with %0d registers' D unlike Q within %0d shift cycles",
                   capture_gate_name[gate], wanted, MIN_DIFFERING, SEARCH_LIMIT));
  endtask

  function automatic bit missing_marker();
    for (int c = 0; c < `CHAINS; c++) begin
      if (length[c] == 0) return 1'b1;
    end
    return 1'b0;
  endfunction

endmodule
