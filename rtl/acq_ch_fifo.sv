// Gray-pointer FIFO that carries pixel words from the sample clock to the core clock.
module acq_ch_fifo #(
  parameter int WIDTH = 44,
  parameter int DEPTH_BITS = 3
) (
  input  logic             test_mode,
  input  logic             scan_en,

  // write side
  input  logic             smp_clk,
  input  logic             smp_rst_n,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,

  // read side
  input  logic             core_clk,
  input  logic             core_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  output logic             empty
);

  localparam int DEPTH = 2 ** DEPTH_BITS;

  // RESETS
  // Each half is cleared by its own reset and by the other side's reset
  // through a synchronizer in its own domain, so the halves never disagree.
  logic core_rst_n_smp;
  logic smp_rst_n_core;
  logic write_rst_n;
  logic read_rst_n;

  acq_reset_sync u_core_reset_sync (
    .clk(smp_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n_smp)
  );

  acq_reset_sync u_smp_reset_sync (
    .clk(core_clk),
    .rst_n_in(smp_rst_n),
    .test_mode(test_mode),
    .rst_n_out(smp_rst_n_core)
  );

  assign write_rst_n = smp_rst_n & core_rst_n_smp;
  assign read_rst_n = core_rst_n & smp_rst_n_core;

  // POINTERS
  logic [WIDTH-1:0]    storage [DEPTH];
  logic [DEPTH_BITS:0] write_pointer;
  logic [DEPTH_BITS:0] write_gray;
  logic [DEPTH_BITS:0] read_gray_smp;
  logic [DEPTH_BITS:0] write_pointer_next;
  logic                full;
  logic [DEPTH_BITS:0] read_pointer;
  logic [DEPTH_BITS:0] read_gray;
  logic [DEPTH_BITS:0] write_gray_core;
  logic [DEPTH_BITS:0] read_pointer_next;

  // WRITE SIDE

  acq_sync #(
    .WIDTH(DEPTH_BITS + 1)
  ) u_read_pointer_sync (
    .clk(smp_clk),
    .rst_n(write_rst_n),
    .d(read_gray),
    .q(read_gray_smp)
  );

  assign full = (write_gray == {~read_gray_smp[DEPTH_BITS:DEPTH_BITS-1], read_gray_smp[DEPTH_BITS-2:0]});
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge smp_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write && !full) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // STORAGE
  // Each entry has a clock gate of its own and is clocked only in the cycle that
  // writes it. Scan capture clocks an entry only when it is written, as in
  // function, so scan_en and not test_mode opens the gates.
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clk;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    assign entry_write[k] = write && !full && (write_pointer[DEPTH_BITS-1:0] == DEPTH_BITS'(k));

    acq_clock_gate u_gate (
      .clk(smp_clk),
      .enable(entry_write[k]),
      .test_enable(scan_en),
      .gclk(entry_clk[k])
    );

    always_ff @(posedge entry_clk[k] or negedge write_rst_n) begin
      if (!write_rst_n) begin
        storage[k] <= '0;
      end else begin
        storage[k] <= write_data;
      end
    end
  end

  // READ SIDE
  acq_sync #(
    .WIDTH(DEPTH_BITS + 1)
  ) u_write_pointer_sync (
    .clk(core_clk),
    .rst_n(read_rst_n),
    .d(write_gray),
    .q(write_gray_core)
  );

  assign empty = (read_gray == write_gray_core);
  assign read_pointer_next = read_pointer + 1'b1;

  // A word is taken in every cycle in which one is present, and the storage
  // entry stays stable from the pointer update until the read.
  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= !empty;
      if (!empty) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

  // READ DATA
  logic read_clk;

  acq_clock_gate u_read_gate (
    .clk(core_clk),
    .enable(!empty),
    .test_enable(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= storage[read_pointer[DEPTH_BITS-1:0]];
    end
  end

endmodule
