// Parallel-prefix adder (Kogge-Stone) for the tracker's loop sums.
module acq_prefix_add #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_in;
  logic [WIDTH-1:0] group_generate [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];
  logic [WIDTH:0]   carry;

  // BIT TERMS
  // The carry-in joins bit 0's generate term, so bit i's group generate is the
  // carry out of bit i.
  assign propagate = a ^ b;
  assign generate_in = a & b;
  assign group_generate[0] = {generate_in[WIDTH-1:1], generate_in[0] | (propagate[0] & carry_in)};
  assign group_propagate[0] = propagate;

  // PREFIX TREE
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_combine
        assign group_generate[level+1][i] = group_generate[level][i]
          | (group_propagate[level][i] & group_generate[level][i-SPAN]);
        assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][i-SPAN];
      end else begin : g_pass
        assign group_generate[level+1][i] = group_generate[level][i];
        assign group_propagate[level+1][i] = group_propagate[level][i];
      end
    end
  end

  // SUM
  assign carry = {group_generate[LEVELS], carry_in};
  assign sum = propagate ^ carry[WIDTH-1:0];
  assign carry_out = carry[WIDTH];

endmodule
