// Pipelined radix-4 restoring divider for the 8-bit edge weight.
module acq_bnd_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,       // a start or close needs the weight
  input  logic [32:0] dividend,     // d, two's complement
  input  logic [31:0] divisor,      // f
  input  logic [33:0] divisor_triple,  // 3 * f
  output logic [7:0]  weight        // combinational, for the output register
);

  // One radix-4 step compares 4r with f, 2f and 3f side by side, so a stage
  // has the depth of a single subtraction. It returns {q[1:0], r}.
  // Bits 33:32 of the selected trial are always zero, since it is below f.
  function automatic logic [33:0] divide_step(input logic [31:0] remainder,
                                              input logic [31:0] single,
                                              input logic [33:0] triple);
    logic [34:0] scaled;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [34:0] trial1;
    logic [34:0] trial2;
    logic [34:0] trial3;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0]  digit;
    scaled = {1'b0, remainder, 2'b00};
    trial1 = scaled - {3'b000, single};
    trial2 = scaled - {2'b00, single, 1'b0};
    trial3 = scaled - {1'b0, triple};
    digit[1] = !trial2[34];
    digit[0] = digit[1] ? !trial3[34] : !trial1[34];
    case (digit)
      2'd3: divide_step = {digit, trial3[31:0]};
      2'd2: divide_step = {digit, trial2[31:0]};
      2'd1: divide_step = {digit, trial1[31:0]};
      default: divide_step = {digit, remainder[29:0], 2'b00};
    endcase
  endfunction

  logic        below_zero;
  logic        saturate;
  logic [33:0] step1;
  logic [33:0] step2;
  logic [33:0] step3;
  logic [31:0] rem1;
  logic [31:0] rem2;
  logic [31:0] rem3;
  logic [31:0] divisor1;
  logic [31:0] divisor2;
  logic [31:0] divisor3;
  logic [33:0] triple1;
  logic [33:0] triple2;
  logic [33:0] triple3;
  logic [1:0]  quotient1;
  logic [3:0]  quotient2;
  logic [5:0]  quotient3;
  logic [2:0]  force_zero;    // per stage: d <= 0 or no event
  logic [2:0]  force_max;     // per stage: f = 0 or d >= f
  logic [33:0] last_scaled;
  logic [1:0]  last_digit;
  logic [7:0]  quotient;

  // FIRST STAGE AND RANGE CHECKS
  // A dividend at or above the divisor only saturates, so the steps can start
  // from its low 32 bits.
  assign below_zero = dividend[32] || dividend == 33'd0;
  assign saturate = divisor == 32'd0 || dividend[31:0] >= divisor;
  assign step1 = divide_step(dividend[31:0], divisor, divisor_triple);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rem1 <= '0;
      divisor1 <= '0;
      triple1 <= '0;
      quotient1 <= '0;
      force_zero[0] <= 1'b1;
      force_max[0] <= 1'b0;
    end else begin
      rem1 <= step1[31:0];
      divisor1 <= divisor;
      triple1 <= divisor_triple;
      quotient1 <= step1[33:32];
      force_zero[0] <= below_zero || !active;
      force_max[0] <= saturate;
    end
  end

  // SECOND STAGE
  assign step2 = divide_step(rem1, divisor1, triple1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rem2 <= '0;
      divisor2 <= '0;
      triple2 <= '0;
      quotient2 <= '0;
      force_zero[1] <= 1'b1;
      force_max[1] <= 1'b0;
    end else begin
      rem2 <= step2[31:0];
      divisor2 <= divisor1;
      triple2 <= triple1;
      quotient2 <= {quotient1, step2[33:32]};
      force_zero[1] <= force_zero[0];
      force_max[1] <= force_max[0];
    end
  end

  // THIRD STAGE
  assign step3 = divide_step(rem2, divisor2, triple2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rem3 <= '0;
      divisor3 <= '0;
      triple3 <= '0;
      quotient3 <= '0;
      force_zero[2] <= 1'b1;
      force_max[2] <= 1'b0;
    end else begin
      rem3 <= step3[31:0];
      divisor3 <= divisor2;
      triple3 <= triple2;
      quotient3 <= {quotient2, step3[33:32]};
      force_zero[2] <= force_zero[1];
      force_max[2] <= force_max[1];
    end
  end

  // LAST DIGIT
  // Only the digit is needed here, so the compares replace the subtractions.
  assign last_scaled = {rem3, 2'b00};
  assign last_digit[1] = last_scaled >= {1'b0, divisor3, 1'b0};
  assign last_digit[0] = last_digit[1] ? last_scaled >= triple3 : last_scaled >= {2'b00, divisor3};
  assign quotient = {quotient3, last_digit};
  assign weight = force_zero[2] ? 8'd0 : (force_max[2] ? 8'd255 : quotient);

  // REMAINDER RANGE
  // A quotient that reaches the weight comes from a distance below the divisor,
  // so its last remainder is too. A saturating distance keeps the remainder at
  // or above the divisor, and only force_max hides it.
  // Kept out of synthesis, where even an empty process moves ABC's netlist.
`ifndef SYNTHESIS
  // Checked only after the first reset, since a random start can begin with
  // rst_n high.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) assert (force_zero[2] || force_max[2] || rem3 < divisor3);
  end
`endif

endmodule
