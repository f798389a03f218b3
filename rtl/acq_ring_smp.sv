// Sample-domain registers of the register ring.
module acq_ring_smp (
  input  logic        smp_clk,            // ungated
  input  logic        smp_rst_n,

  // request from the ring, held while open
  input  logic        request,
  input  logic [3:0]  addr,
  input  logic        write,
  input  logic [15:0] wdata,
  output logic        ack,
  output logic        refused,
  output logic [15:0] rdata,

  // settings
  output logic        cfg_run,
  output logic [31:0] cfg_freq,
  output logic [31:0] cfg_freq_max,      // preset plus its quarter
  output logic [31:0] cfg_freq_min,       // preset less its quarter
  output logic        cfg_freq_load,
  output logic [3:0]  cfg_lpf_shift,
  output logic [4:0]  cfg_kp_shift,
  output logic [5:0]  cfg_ki_left,        // 32 - KI_SHIFT
  output logic [15:0] cfg_lock_thresh,
  output logic [3:0]  cfg_baseline_shift,
  output logic [15:0] cfg_edge_last,

  // edge table
  output logic        tbl_we,
  output logic        tbl_re,
  output logic [9:0]  tbl_addr,
  output logic [15:0] tbl_wdata,
  input  logic [15:0] tbl_rdata,

  // status
  input  logic [31:16] nco_phase,
  input  logic [31:16] nco_freq,
  input  logic        locked,
  input  logic [1:0]  acq_state,
  input  logic        start_pending,
  input  logic [15:0] pairs_dropped,
  output logic        acq_idle
);

  localparam logic [3:0] ADDR_ACQ_CTRL = 4'h0;
  localparam logic [3:0] ADDR_ACQ_STATUS = 4'h1;
  localparam logic [3:0] ADDR_PAIRS_DROPPED = 4'h2;
  localparam logic [3:0] ADDR_FREQ_LO = 4'h4;
  localparam logic [3:0] ADDR_FREQ_HI = 4'h5;
  localparam logic [3:0] ADDR_LOOP_CFG = 4'h6;
  localparam logic [3:0] ADDR_LOCK_THRESH = 4'h7;
  localparam logic [3:0] ADDR_BASELINE_CFG = 4'h8;
  localparam logic [3:0] ADDR_EDGE_LAST = 4'h9;
  localparam logic [3:0] ADDR_TABLE_ADDR = 4'hA;
  localparam logic [3:0] ADDR_TABLE_DATA = 4'hB;
  localparam logic [3:0] ADDR_NCO_PHASE = 4'hC;
  localparam logic [3:0] ADDR_NCO_FREQ = 4'hD;

  logic        request_smp;
  logic [1:0]  read_delay;       // tbl_re one and two cycles ago
  logic        table_busy;
  logic        access;
  logic        table_data;
  logic        table_access;
  logic        deny;
  logic        write_enable;
  logic [15:0] freq_low;
  logic [31:0] freq_write;
  logic [4:0]  ki_shift;         // LOOP_CFG[13:9] as written
  logic [15:0] read_value;
  logic        locked_delay;     // locked one cycle ago
  logic        lock_lost;        // ACQ_STATUS[4]

  // REQUEST
  acq_sync u_request_sync (
    .clk(smp_clk),
    .rst_n(smp_rst_n),
    .d(request),
    .q(request_smp)
  );

  assign table_busy = tbl_re | (|read_delay);
  assign access = (request_smp ^ ack) & ~table_busy;

  // The table and its pointer belong to the boundary generator outside IDLE.
  assign table_data = (addr == ADDR_TABLE_DATA);
  assign table_access = table_data | (write & ((addr == ADDR_EDGE_LAST) | (addr == ADDR_TABLE_ADDR)));
  assign deny = table_access & (acq_state != 2'd0);
  assign write_enable = access & write & ~deny;

  // SETTINGS
  // The tracker takes the preset's limits and the integrator's shift in the
  // form its datapath uses, formed here at the write, so that no decode or
  // add lies between these registers and the loop.
  assign freq_write = {wdata, freq_low};

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      cfg_run <= 1'b0;
      freq_low <= 16'h46DC;
      cfg_freq <= 32'h0003_46DC;
      cfg_freq_max <= 32'h0004_1893;
      cfg_freq_min <= 32'h0002_7525;
      cfg_freq_load <= 1'b0;
      cfg_lpf_shift <= 4'd14;
      cfg_kp_shift <= 5'd1;
      ki_shift <= 5'd20;
      cfg_ki_left <= 6'd12;
      cfg_lock_thresh <= 16'hFFFF;
      cfg_baseline_shift <= 4'd6;
      cfg_edge_last <= 16'hFFFF;
    end else begin
      cfg_freq_load <= write_enable & (addr == ADDR_FREQ_HI);
      if (write_enable) begin
        case (addr)
          ADDR_ACQ_CTRL: begin
            cfg_run <= wdata[0];
          end
          ADDR_FREQ_LO: begin
            freq_low <= wdata;
          end
          ADDR_FREQ_HI: begin
            cfg_freq <= freq_write;
            cfg_freq_max <= freq_write + {2'b00, freq_write[31:2]};
            cfg_freq_min <= freq_write - {2'b00, freq_write[31:2]};
          end
          ADDR_LOOP_CFG: begin
            cfg_lpf_shift <= wdata[3:0];
            cfg_kp_shift <= wdata[8:4];
            ki_shift <= wdata[13:9];
            cfg_ki_left <= 6'd32 - {1'b0, wdata[13:9]};
          end
          ADDR_LOCK_THRESH: begin
            cfg_lock_thresh <= wdata;
          end
          ADDR_BASELINE_CFG: begin
            cfg_baseline_shift <= wdata[3:0];
          end
          ADDR_EDGE_LAST: begin
            cfg_edge_last <= wdata;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // EDGE TABLE RESET
  // The table's enable, address and data must change only at clock edges, or
  // a reset asserted near an edge could corrupt an entry. Their registers
  // therefore take a synchronized copy of the sample reset, synchronously, and
  // the synchronizer itself has no reset so that assertion waits for the clock.
  logic table_rst_n;

  acq_sync u_table_reset_sync (
    .clk(smp_clk),
    .rst_n(1'b1),
    .d(smp_rst_n),
    .q(table_rst_n)
  );

  // EDGE TABLE ACCESS
  // The pointer holds until the read data is taken, then steps past the word.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      read_delay <= '0;
    end else begin
      read_delay <= {read_delay[0], tbl_re};
    end
  end

  always_ff @(posedge smp_clk) begin
    if (!table_rst_n) begin
      tbl_we <= 1'b0;
      tbl_re <= 1'b0;
      tbl_addr <= '0;
      tbl_wdata <= '0;
    end else begin
      tbl_we <= write_enable & table_data;
      tbl_re <= access & ~write & ~deny & table_data;
      if (write_enable & table_data) begin
        tbl_wdata <= wdata;
      end
      if (write_enable & (addr == ADDR_TABLE_ADDR)) begin
        tbl_addr <= wdata[9:0];
      end else if (tbl_we | read_delay[1]) begin
        tbl_addr <= tbl_addr + 10'd1;
      end
    end
  end

  // READ DATA
  always_comb begin
    case (addr)
      ADDR_ACQ_CTRL: read_value = {15'd0, cfg_run};
      ADDR_ACQ_STATUS: read_value = {11'd0, lock_lost, start_pending, locked, acq_state};
      ADDR_PAIRS_DROPPED: read_value = pairs_dropped;
      ADDR_FREQ_LO: read_value = freq_low;
      ADDR_FREQ_HI: read_value = cfg_freq[31:16];
      ADDR_LOOP_CFG: read_value = {2'd0, ki_shift, cfg_kp_shift, cfg_lpf_shift};
      ADDR_LOCK_THRESH: read_value = cfg_lock_thresh;
      ADDR_BASELINE_CFG: read_value = {12'd0, cfg_baseline_shift};
      ADDR_EDGE_LAST: read_value = cfg_edge_last;
      ADDR_TABLE_ADDR: read_value = {6'd0, tbl_addr};
      ADDR_NCO_PHASE: read_value = nco_phase;
      ADDR_NCO_FREQ: read_value = nco_freq;
      default: read_value = '0;
    endcase
  end

  // RESPONSE
  // A table read answers once tbl_rdata is valid, two cycles after tbl_re.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      ack <= 1'b0;
      refused <= 1'b0;
      rdata <= '0;
    end else if (access) begin
      refused <= deny;
      rdata <= read_value;
      if (deny | write | ~table_data) begin
        ack <= request_smp;
      end
    end else if (read_delay[1]) begin
      rdata <= tbl_rdata;
      ack <= request_smp;
    end
  end

  // STATUS FOR THE RING
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      acq_idle <= 1'b1;
    end else begin
      acq_idle <= (acq_state == 2'd0);
    end
  end

  // LOCK LOST
  // A fall of locked takes priority over a clearing write in the same cycle,
  // to avoid losing a loss of lock that software has not yet seen.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      locked_delay <= 1'b0;
      lock_lost <= 1'b0;
    end else begin
      locked_delay <= locked;
      if (locked_delay & ~locked) begin
        lock_lost <= 1'b1;
      end else if (write_enable & (addr == ADDR_ACQ_STATUS) & wdata[4]) begin
        lock_lost <= 1'b0;
      end
    end
  end

endmodule
