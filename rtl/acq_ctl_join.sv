// Joins one line report from each of the four partitions.
module acq_ctl_join (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] report,            // registered report pulses, one per partition
  output logic       ready              // the fourth report is in
);

  logic [3:0] seen;

  assign ready = &(seen | report);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= '0;
    end else if (ready) begin
      seen <= '0;
    end else begin
      seen <= seen | report;
    end
  end

  // REPORT ALIGNMENT
  // The partitions share every input that decides a report, so in simulation their
  // reports come in one cycle. Only metastability on silicon can split them.
  always_ff @(posedge clk) begin
    if (rst_n) assert (report == '0 || report == '1);
  end

endmodule
