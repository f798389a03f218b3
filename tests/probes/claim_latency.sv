// Sample cycles from a buffer claim to the core side's hold, bound into the boundary generator.
module claim_latency_probe (
  input logic            smp_bnd_gclk,
  input logic            smp_rst_n,
  input logic            accept,
  input logic            restart,
  input logic [2:0]      buf_busy_sync,
  input logic [2:0]      claimed,
  input logic [2:0][7:0] claim_count
);

  int claims = 0;
  int seen = 0;
  int longest = 0;
  int timeouts = 0;

  always @(posedge smp_bnd_gclk) begin
    if (smp_rst_n) begin
      if (accept && !restart) claims++;
      for (int i = 0; i < 3; i++) begin
        if (claimed[i] && buf_busy_sync[i]) begin
          seen++;
          if (255 - claim_count[i] > longest) longest = 255 - claim_count[i];
        end else if (claimed[i] && claim_count[i] == 0) begin
          timeouts++;
        end
      end
    end
  end

  final $display("claim latency: %0d claims, %0d holds seen, longest %0d cycles, %0d timed out",
                 claims, seen, longest, timeouts);

endmodule

bind acq_boundary claim_latency_probe u_claim_latency_probe (.*);
