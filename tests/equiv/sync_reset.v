// Synchronous model of an asynchronous reset flop, for the equivalence proof.
(* techmap_celltype = "$aldff" *)
module equiv_sync_reset (CLK, ALOAD, AD, D, Q);

  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ALOAD_POLARITY = 1'b1;
  parameter _TECHMAP_CONSTMSK_AD_ = 0;
  parameter _TECHMAP_CONSTVAL_AD_ = 0;

  input CLK;
  input ALOAD;
  input [WIDTH-1:0] AD;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  // Only a constant reset value has a synchronous form.
  wire _TECHMAP_FAIL_ = ~&_TECHMAP_CONSTMSK_AD_;

  (* init = _TECHMAP_CONSTVAL_AD_ *)
  wire [WIDTH-1:0] state;

  $sdff #(
    .WIDTH(WIDTH),
    .CLK_POLARITY(CLK_POLARITY),
    .SRST_POLARITY(ALOAD_POLARITY),
    .SRST_VALUE(_TECHMAP_CONSTVAL_AD_)
  ) _TECHMAP_REPLACE_ (
    .CLK(CLK),
    .SRST(ALOAD),
    .D(D),
    .Q(state)
  );

  assign Q = state;

endmodule
