// Edge table with the ring access port and the edge prefetch queue.
module acq_bnd_fetch (
  input  logic        smp_clk,          // ungated, table and ring port
  input  logic        smp_bnd_gclk,     // gated, prefetch
  input  logic        smp_rst_n,
  input  logic        tbl_we,
  input  logic        tbl_re,
  input  logic [9:0]  tbl_addr,
  input  logic [15:0] tbl_wdata,
  output logic [15:0] tbl_rdata,
  input  logic [15:0] cfg_edge_last,
  input  logic        fetch_enable,     // gated clock runs and the queue is set up
  input  logic        restart,          // first gated cycle of an acquisition
  input  logic        pop,
  input  logic        flush,
  input  logic        flush_backward,   // stream of the next line after a flush
  output logic [15:0] head_edge,
  output logic        head_valid,
  output logic [15:0] first_edge,       // e[0]
  output logic        first_valid
);

  localparam int DEPTH = 3;
  localparam logic [1:0] KIND_TABLE = 2'd0;
  localparam logic [1:0] KIND_LAST = 2'd1;
  localparam logic [1:0] KIND_FIRST = 2'd2;

  logic              sram_enable;
  logic              sram_write;
  logic [9:0]        sram_addr;
  logic [15:0]       sram_rdata;
  logic              read_pending;
  logic [15:0]       read_data;

  logic [10:0]       pointer;           // next edge of the stream, 0 to 1024
  logic              backward;
  logic              streaming;
  logic              first_pending;
  logic              issue;
  logic              issue_table;
  logic [1:0]        issue_kind;
  logic              fetch_valid1;
  logic [1:0]        fetch_kind1;
  logic              fetch_valid2;
  logic [1:0]        fetch_kind2;
  logic [15:0]       return_edge;
  logic              return_valid;
  logic [DEPTH-1:0][15:0] queue;
  logic [1:0]        count;
  logic [2:0]        committed;
  logic              take_return;
  logic              push;

  // TABLE ACCESS
  // The ring reaches the table only in IDLE, when the prefetch is stopped.
  assign sram_enable = tbl_we || tbl_re || issue_table;
  assign sram_write = tbl_we;
  assign sram_addr = issue_table ? pointer[9:0] : tbl_addr;

  acq_sram_1024x16 u_table (
    .clk(smp_clk),
    .enable(sram_enable),
    .write(sram_write),
    .addr(sram_addr),
    .wdata(tbl_wdata),
    .rdata(sram_rdata)
  );

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      read_pending <= 1'b0;
      read_data <= '0;
    end else begin
      read_pending <= sram_enable && !sram_write;
      if (read_pending) begin
        read_data <= sram_rdata;
      end
    end
  end

  assign tbl_rdata = read_data;

  // STREAM POINTER
  // After a restart the stream reads e[0] for the start compare, then runs
  // e[1] to e[1024] for a forward line or e[1023] down to e[0] for a backward
  // line. e[1024] comes from the EDGE_LAST register without a table read.
  assign committed = 3'(count) + 3'(fetch_valid1) + 3'(fetch_valid2);
  assign issue = fetch_enable && streaming && committed < 3'(DEPTH);
  assign issue_table = issue && pointer != 11'd1024;
  assign issue_kind = first_pending ? KIND_FIRST : (pointer == 11'd1024 ? KIND_LAST : KIND_TABLE);

  // The stream, the read return and the queue set the table's enable and
  // address, so they have no asynchronous reset. A restart sets them up before
  // the first read, and they hold while the gated clock is stopped.
  always_ff @(posedge smp_bnd_gclk) begin
    if (restart) begin
      pointer <= '0;
      backward <= 1'b0;
      streaming <= 1'b1;
      first_pending <= 1'b1;
    end else if (flush) begin
      pointer <= flush_backward ? 11'd1023 : 11'd1;
      backward <= flush_backward;
      streaming <= 1'b1;
    end else if (issue) begin
      first_pending <= 1'b0;
      if (first_pending) begin
        pointer <= 11'd1;
      end else if (backward) begin
        streaming <= pointer != 11'd0;
        pointer <= pointer - 11'd1;
      end else begin
        streaming <= pointer != 11'd1024;
        pointer <= pointer + 11'd1;
      end
    end
  end

  // READ RETURN
  // The table answers in the cycle after the read, and read_data holds the
  // edge one cycle later, together with fetch_valid2.
  always_ff @(posedge smp_bnd_gclk) begin
    if (restart || flush) begin
      fetch_valid1 <= 1'b0;
      fetch_valid2 <= 1'b0;
    end else begin
      fetch_valid1 <= issue;
      fetch_kind1 <= issue_kind;
      fetch_valid2 <= fetch_valid1;
      fetch_kind2 <= fetch_kind1;
    end
  end

  assign return_edge = fetch_kind2 == KIND_LAST ? cfg_edge_last : read_data;
  assign return_valid = fetch_valid2 && fetch_kind2 != KIND_FIRST;

  // FIRST EDGE
  always_ff @(posedge smp_bnd_gclk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      first_edge <= '0;
      first_valid <= 1'b0;
    end else if (restart) begin
      first_valid <= 1'b0;
    end else if (fetch_valid2 && fetch_kind2 == KIND_FIRST) begin
      first_edge <= read_data;
      first_valid <= 1'b1;
    end
  end

  // PREFETCH QUEUE
  // An empty queue passes the returning edge straight to the compare.
  assign head_edge = count != 2'd0 ? queue[0] : return_edge;
  assign head_valid = count != 2'd0 || return_valid;
  assign take_return = pop && count == 2'd0;
  assign push = return_valid && !take_return;

  always_ff @(posedge smp_bnd_gclk) begin
    if (restart || flush) begin
      count <= '0;
    end else begin
      if (pop && count != 2'd0) begin
        queue[0] <= queue[1];
        queue[1] <= queue[2];
        if (push) begin
          queue[count - 2'd1] <= return_edge;
        end
        count <= count - 2'd1 + 2'(push);
      end else begin
        if (push) begin
          queue[count] <= return_edge;
        end
        count <= count + 2'(push);
      end
    end
  end

endmodule
