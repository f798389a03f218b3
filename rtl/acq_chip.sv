// Kirkham-ACQ chip top with its pad ring.
module acq_chip (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        adc_dclk,
  input  logic [59:0] adc_data,
  output logic        adc_clk_out,
  input  logic        ring_clk,
  input  logic        ring_frame,
  input  logic        ring_in,
  output logic        ring_out,
  output logic        host_clk,
  output logic [15:0] host_data,
  output logic        host_valid,
  output logic        host_line_start,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  // PAD SIDE
  logic        core_clk_pad;
  logic        rst_n_pad;
  logic        adc_dclk_pad;
  logic [59:0] adc_data_pad;
  logic        adc_clk_out_pad;
  logic        ring_clk_pad;
  logic        ring_frame_pad;
  logic        ring_in_pad;
  logic        ring_out_pad;
  logic        host_clk_pad;
  logic [15:0] host_data_pad;
  logic        host_valid_pad;
  logic        host_line_start_pad;
  logic        scan_clk_pad;
  logic        scan_en_pad;
  logic        test_mode_pad;
  logic [5:0]  scan_in_pad;                // 5:4 are read by the top chains that scan insertion adds
  logic [5:0]  scan_out_pad;

  // CLOCKS AND RESETS
  logic        core_clk_root;
  logic        smp_clk_root;
  logic        ring_clk_root;
  logic [3:0]  smp_ch_gclk;
  logic        smp_bnd_gclk;
  logic        smp_pmt_gclk;
  logic [3:0]  core_ch_gclk;
  logic        core_peak_gclk;
  logic        core_host_gclk;
  logic [1:0]  clk_sel;
  logic [1:0]  clk_sel_now;
  logic        core_rst_n;
  logic        smp_rst_n;
  logic        ring_rst_n;
  logic        core_rst_ring_n;
  logic        chip_rst_core_n;
  logic        smp_rst_ring_n;
  logic        ring_core_rst;
  logic        ring_smp_rst;

  // SAMPLE DOMAIN
  logic [11:0] pos_data;
  logic [47:0] pmt_data;
  logic [31:0] nco_phase;
  logic [31:0] nco_freq;
  logic        locked;
  logic        cfg_run;
  logic [31:0] cfg_freq;
  logic [31:0] cfg_freq_max;
  logic [31:0] cfg_freq_min;
  logic        cfg_freq_load;
  logic [3:0]  cfg_lpf_shift;
  logic [4:0]  cfg_kp_shift;
  logic [5:0]  cfg_ki_left;
  logic [15:0] cfg_lock_thresh;
  logic [3:0]  cfg_baseline_shift;
  logic [15:0] cfg_edge_last;
  logic        tbl_we;
  logic        tbl_re;
  logic [9:0]  tbl_addr;
  logic [15:0] tbl_wdata;
  logic [15:0] tbl_rdata;
  logic [1:0]  acq_state;
  logic        start_pending;
  logic [15:0] pairs_dropped;
  logic        smp_gate_en;
  logic        smp_active;

  // EVENTS TO THE PARTITIONS
  logic [47:0] smp_data_ch;
  logic        evt_start;
  logic        evt_close;
  logic        evt_end;
  logic        evt_drop;
  logic        evt_inside;
  logic        evt_dir;
  logic [1:0]  evt_buf;
  logic [9:0]  evt_index;
  logic [7:0]  evt_weight;

  // CORE DOMAIN
  logic        core_idle;
  logic [2:0]  buf_busy;
  logic        core_gate_en;
  logic        peak_start;
  logic [1:0]  peak_fbuf;
  logic [1:0]  peak_bbuf;
  logic        peak_done;
  logic [6:0]  lag_value;
  logic        lag_found;
  logic        host_start;
  logic [1:0]  host_buf;
  logic        host_shift;
  logic        host_done;
  logic        host_busy;
  logic [1:0]  core_state;
  logic        search_busy;
  logic        gates_open;
  logic [2:0]  queue_depth;
  logic [15:0] pairs_done;
  logic [15:0] search_cycles;
  logic [15:0] search_max;

  // SEARCH AND READOUT
  logic        corr_start;
  logic [3:0]  corr_pass;
  logic [1:0]  corr_fbuf;
  logic [1:0]  corr_bbuf;
  logic [3:0]  corr_valid_ch;
  logic [135:0] corr_sum_ch;
  logic        rd_start;
  logic [1:0]  rd_buf;
  logic        rd_shift;
  logic [6:0]  rd_lag_value;
  logic [3:0]  rd_valid_ch;
  logic [63:0] rd_data_ch;
  logic [3:0]  rd_line_start_ch;
  logic [3:0]  rd_line_done_ch;
  logic [3:0]  rd_pair_drop_ch;
  logic [3:0]  rd_line_dir_ch;           // equal in all partitions, channel 0 is read
  logic [7:0]  rd_line_buf_ch;           // equal in all partitions, channel 0 is read
  logic [3:0]  rd_idle_ch;

  // WEST PADS
  sg13g2_IOPadIn u_pad_adc_data_0 (.pad(adc_data[0]), .p2c(adc_data_pad[0]));
  sg13g2_IOPadIn u_pad_adc_data_1 (.pad(adc_data[1]), .p2c(adc_data_pad[1]));
  sg13g2_IOPadIn u_pad_adc_data_2 (.pad(adc_data[2]), .p2c(adc_data_pad[2]));
  sg13g2_IOPadIn u_pad_adc_data_3 (.pad(adc_data[3]), .p2c(adc_data_pad[3]));
  sg13g2_IOPadIn u_pad_adc_data_4 (.pad(adc_data[4]), .p2c(adc_data_pad[4]));
  sg13g2_IOPadIn u_pad_adc_data_5 (.pad(adc_data[5]), .p2c(adc_data_pad[5]));
  sg13g2_IOPadIn u_pad_adc_data_6 (.pad(adc_data[6]), .p2c(adc_data_pad[6]));
  sg13g2_IOPadIn u_pad_adc_data_7 (.pad(adc_data[7]), .p2c(adc_data_pad[7]));
  sg13g2_IOPadIn u_pad_adc_data_8 (.pad(adc_data[8]), .p2c(adc_data_pad[8]));
  sg13g2_IOPadIn u_pad_adc_data_9 (.pad(adc_data[9]), .p2c(adc_data_pad[9]));
  sg13g2_IOPadIn u_pad_adc_data_10 (.pad(adc_data[10]), .p2c(adc_data_pad[10]));
  sg13g2_IOPadIn u_pad_adc_data_11 (.pad(adc_data[11]), .p2c(adc_data_pad[11]));
  sg13g2_IOPadIn u_pad_adc_data_12 (.pad(adc_data[12]), .p2c(adc_data_pad[12]));
  sg13g2_IOPadIn u_pad_adc_data_13 (.pad(adc_data[13]), .p2c(adc_data_pad[13]));
  sg13g2_IOPadIn u_pad_adc_data_14 (.pad(adc_data[14]), .p2c(adc_data_pad[14]));
  sg13g2_IOPadIn u_pad_adc_data_15 (.pad(adc_data[15]), .p2c(adc_data_pad[15]));
  sg13g2_IOPadIn u_pad_adc_data_16 (.pad(adc_data[16]), .p2c(adc_data_pad[16]));
  sg13g2_IOPadIn u_pad_adc_data_17 (.pad(adc_data[17]), .p2c(adc_data_pad[17]));
  sg13g2_IOPadIn u_pad_adc_data_18 (.pad(adc_data[18]), .p2c(adc_data_pad[18]));
  sg13g2_IOPadIn u_pad_adc_data_19 (.pad(adc_data[19]), .p2c(adc_data_pad[19]));
  sg13g2_IOPadIn u_pad_adc_data_20 (.pad(adc_data[20]), .p2c(adc_data_pad[20]));
  sg13g2_IOPadIn u_pad_adc_data_21 (.pad(adc_data[21]), .p2c(adc_data_pad[21]));
  sg13g2_IOPadIn u_pad_adc_data_22 (.pad(adc_data[22]), .p2c(adc_data_pad[22]));
  sg13g2_IOPadIn u_pad_adc_data_23 (.pad(adc_data[23]), .p2c(adc_data_pad[23]));
  sg13g2_IOPadIn u_pad_adc_data_24 (.pad(adc_data[24]), .p2c(adc_data_pad[24]));
  sg13g2_IOPadIn u_pad_adc_data_25 (.pad(adc_data[25]), .p2c(adc_data_pad[25]));
  sg13g2_IOPadIn u_pad_adc_data_26 (.pad(adc_data[26]), .p2c(adc_data_pad[26]));
  sg13g2_IOPadIn u_pad_adc_data_27 (.pad(adc_data[27]), .p2c(adc_data_pad[27]));
  sg13g2_IOPadIn u_pad_adc_data_28 (.pad(adc_data[28]), .p2c(adc_data_pad[28]));
  sg13g2_IOPadIn u_pad_adc_data_29 (.pad(adc_data[29]), .p2c(adc_data_pad[29]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();

  // NORTH PADS
  sg13g2_IOPadIn u_pad_adc_data_30 (.pad(adc_data[30]), .p2c(adc_data_pad[30]));
  sg13g2_IOPadIn u_pad_adc_data_31 (.pad(adc_data[31]), .p2c(adc_data_pad[31]));
  sg13g2_IOPadIn u_pad_adc_data_32 (.pad(adc_data[32]), .p2c(adc_data_pad[32]));
  sg13g2_IOPadIn u_pad_adc_data_33 (.pad(adc_data[33]), .p2c(adc_data_pad[33]));
  sg13g2_IOPadIn u_pad_adc_data_34 (.pad(adc_data[34]), .p2c(adc_data_pad[34]));
  sg13g2_IOPadIn u_pad_adc_data_35 (.pad(adc_data[35]), .p2c(adc_data_pad[35]));
  sg13g2_IOPadIn u_pad_adc_data_36 (.pad(adc_data[36]), .p2c(adc_data_pad[36]));
  sg13g2_IOPadIn u_pad_adc_data_37 (.pad(adc_data[37]), .p2c(adc_data_pad[37]));
  sg13g2_IOPadIn u_pad_adc_data_38 (.pad(adc_data[38]), .p2c(adc_data_pad[38]));
  sg13g2_IOPadIn u_pad_adc_data_39 (.pad(adc_data[39]), .p2c(adc_data_pad[39]));
  sg13g2_IOPadIn u_pad_adc_data_40 (.pad(adc_data[40]), .p2c(adc_data_pad[40]));
  sg13g2_IOPadIn u_pad_adc_data_41 (.pad(adc_data[41]), .p2c(adc_data_pad[41]));
  sg13g2_IOPadIn u_pad_adc_data_42 (.pad(adc_data[42]), .p2c(adc_data_pad[42]));
  sg13g2_IOPadIn u_pad_adc_data_43 (.pad(adc_data[43]), .p2c(adc_data_pad[43]));
  sg13g2_IOPadIn u_pad_adc_data_44 (.pad(adc_data[44]), .p2c(adc_data_pad[44]));
  sg13g2_IOPadIn u_pad_adc_data_45 (.pad(adc_data[45]), .p2c(adc_data_pad[45]));
  sg13g2_IOPadIn u_pad_adc_data_46 (.pad(adc_data[46]), .p2c(adc_data_pad[46]));
  sg13g2_IOPadIn u_pad_adc_data_47 (.pad(adc_data[47]), .p2c(adc_data_pad[47]));
  sg13g2_IOPadIn u_pad_adc_data_48 (.pad(adc_data[48]), .p2c(adc_data_pad[48]));
  sg13g2_IOPadIn u_pad_adc_data_49 (.pad(adc_data[49]), .p2c(adc_data_pad[49]));
  sg13g2_IOPadIn u_pad_adc_data_50 (.pad(adc_data[50]), .p2c(adc_data_pad[50]));
  sg13g2_IOPadIn u_pad_adc_data_51 (.pad(adc_data[51]), .p2c(adc_data_pad[51]));
  sg13g2_IOPadIn u_pad_adc_data_52 (.pad(adc_data[52]), .p2c(adc_data_pad[52]));
  sg13g2_IOPadIn u_pad_adc_data_53 (.pad(adc_data[53]), .p2c(adc_data_pad[53]));
  sg13g2_IOPadIn u_pad_adc_data_54 (.pad(adc_data[54]), .p2c(adc_data_pad[54]));
  sg13g2_IOPadIn u_pad_adc_data_55 (.pad(adc_data[55]), .p2c(adc_data_pad[55]));
  sg13g2_IOPadIn u_pad_adc_data_56 (.pad(adc_data[56]), .p2c(adc_data_pad[56]));
  sg13g2_IOPadIn u_pad_adc_data_57 (.pad(adc_data[57]), .p2c(adc_data_pad[57]));
  sg13g2_IOPadIn u_pad_adc_data_58 (.pad(adc_data[58]), .p2c(adc_data_pad[58]));
  sg13g2_IOPadIn u_pad_adc_data_59 (.pad(adc_data[59]), .p2c(adc_data_pad[59]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();

  // EAST PADS
  sg13g2_IOPadOut30mA u_pad_host_data_0 (.pad(host_data[0]), .c2p(host_data_pad[0]));
  sg13g2_IOPadOut30mA u_pad_host_data_1 (.pad(host_data[1]), .c2p(host_data_pad[1]));
  sg13g2_IOPadOut30mA u_pad_host_data_2 (.pad(host_data[2]), .c2p(host_data_pad[2]));
  sg13g2_IOPadOut30mA u_pad_host_data_3 (.pad(host_data[3]), .c2p(host_data_pad[3]));
  sg13g2_IOPadOut30mA u_pad_host_data_4 (.pad(host_data[4]), .c2p(host_data_pad[4]));
  sg13g2_IOPadOut30mA u_pad_host_data_5 (.pad(host_data[5]), .c2p(host_data_pad[5]));
  sg13g2_IOPadOut30mA u_pad_host_data_6 (.pad(host_data[6]), .c2p(host_data_pad[6]));
  sg13g2_IOPadOut30mA u_pad_host_data_7 (.pad(host_data[7]), .c2p(host_data_pad[7]));
  sg13g2_IOPadOut30mA u_pad_host_data_8 (.pad(host_data[8]), .c2p(host_data_pad[8]));
  sg13g2_IOPadOut30mA u_pad_host_data_9 (.pad(host_data[9]), .c2p(host_data_pad[9]));
  sg13g2_IOPadOut30mA u_pad_host_data_10 (.pad(host_data[10]), .c2p(host_data_pad[10]));
  sg13g2_IOPadOut30mA u_pad_host_data_11 (.pad(host_data[11]), .c2p(host_data_pad[11]));
  sg13g2_IOPadOut30mA u_pad_host_data_12 (.pad(host_data[12]), .c2p(host_data_pad[12]));
  sg13g2_IOPadOut30mA u_pad_host_data_13 (.pad(host_data[13]), .c2p(host_data_pad[13]));
  sg13g2_IOPadOut30mA u_pad_host_data_14 (.pad(host_data[14]), .c2p(host_data_pad[14]));
  sg13g2_IOPadOut30mA u_pad_host_data_15 (.pad(host_data[15]), .c2p(host_data_pad[15]));
  sg13g2_IOPadOut30mA u_pad_host_valid (.pad(host_valid), .c2p(host_valid_pad));
  sg13g2_IOPadOut30mA u_pad_host_line_start (.pad(host_line_start), .c2p(host_line_start_pad));
  sg13g2_IOPadOut30mA u_pad_host_clk (.pad(host_clk), .c2p(host_clk_pad));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();

  // SOUTH PADS
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_pad));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_pad));
  sg13g2_IOPadIn u_pad_adc_dclk (.pad(adc_dclk), .p2c(adc_dclk_pad));
  sg13g2_IOPadIn u_pad_ring_clk (.pad(ring_clk), .p2c(ring_clk_pad));
  sg13g2_IOPadIn u_pad_ring_frame (.pad(ring_frame), .p2c(ring_frame_pad));
  sg13g2_IOPadIn u_pad_ring_in (.pad(ring_in), .p2c(ring_in_pad));
  sg13g2_IOPadIn u_pad_scan_clk (.pad(scan_clk), .p2c(scan_clk_pad));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_pad));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_pad));
  sg13g2_IOPadOut30mA u_pad_adc_clk_out (.pad(adc_clk_out), .c2p(adc_clk_out_pad));
  sg13g2_IOPadOut16mA u_pad_ring_out (.pad(ring_out), .c2p(ring_out_pad));
  sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_pad[0]));
  sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_pad[1]));
  sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(scan_in_pad[2]));
  sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(scan_in_pad[3]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_4 (.pad(scan_in[4]), .p2c(scan_in_pad[4]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_5 (.pad(scan_in[5]), .p2c(scan_in_pad[5]));
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(scan_out_pad[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(scan_out_pad[1]));
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(scan_out_pad[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(scan_out_pad[3]));
  sg13g2_IOPadOut16mA u_pad_scan_out_4 (.pad(scan_out[4]), .c2p(scan_out_pad[4]));
  sg13g2_IOPadOut16mA u_pad_scan_out_5 (.pad(scan_out[5]), .c2p(scan_out_pad[5]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();

  // TOP SCAN CHAINS
  // Scan insertion stitches chains 4 and 5 through the top and drives these.
  assign scan_out_pad[5:4] = 2'b00;

  // CLOCK UNIT
  acq_clocks u_clocks (
    .core_clk_pad(core_clk_pad),
    .adc_dclk_pad(adc_dclk_pad),
    .ring_clk_pad(ring_clk_pad),
    .scan_clk_pad(scan_clk_pad),
    .rst_n_pad(rst_n_pad),
    .test_mode(test_mode_pad),
    .scan_en(scan_en_pad),
    .clk_sel(clk_sel),
    .clk_sel_now(clk_sel_now),
    .core_rst_n(core_rst_n),
    .smp_rst_n(smp_rst_n),
    .smp_gate_en(smp_gate_en),
    .core_gate_en(core_gate_en),
    .core_clk(core_clk_root),
    .smp_clk(smp_clk_root),
    .ring_clk(ring_clk_root),
    .smp_ch_gclk(smp_ch_gclk),
    .smp_bnd_gclk(smp_bnd_gclk),
    .smp_pmt_gclk(smp_pmt_gclk),
    .core_ch_gclk(core_ch_gclk),
    .core_peak_gclk(core_peak_gclk),
    .core_host_gclk(core_host_gclk),
    .adc_clk_out(adc_clk_out_pad)
  );

  // RESET UNIT
  acq_resets u_resets (
    .rst_n_pad(rst_n_pad),
    .test_mode(test_mode_pad),
    .core_clk(core_clk_root),
    .smp_clk(smp_clk_root),
    .ring_clk(ring_clk_root),
    .ring_core_rst(ring_core_rst),
    .ring_smp_rst(ring_smp_rst),
    .core_rst_n(core_rst_n),
    .chip_rst_core_n(chip_rst_core_n),
    .smp_rst_n(smp_rst_n),
    .ring_rst_n(ring_rst_n),
    .core_rst_ring_n(core_rst_ring_n),
    .smp_rst_ring_n(smp_rst_ring_n)
  );

  // REGISTER RING
  acq_ring u_ring (
    .ring_clk(ring_clk_root),
    .ring_rst_n(ring_rst_n),
    .smp_clk(smp_clk_root),
    .smp_rst_n(smp_rst_n),
    .core_clk(core_clk_root),
    .core_rst_n(core_rst_n),
    .smp_rst_ring_n(smp_rst_ring_n),
    .core_rst_ring_n(core_rst_ring_n),
    .ring_frame(ring_frame_pad),
    .ring_in(ring_in_pad),
    .ring_out(ring_out_pad),
    .clk_sel(clk_sel),
    .ring_core_rst(ring_core_rst),
    .ring_smp_rst(ring_smp_rst),
    .clk_sel_now(clk_sel_now),
    .cfg_run(cfg_run),
    .cfg_freq(cfg_freq),
    .cfg_freq_max(cfg_freq_max),
    .cfg_freq_min(cfg_freq_min),
    .cfg_freq_load(cfg_freq_load),
    .cfg_lpf_shift(cfg_lpf_shift),
    .cfg_kp_shift(cfg_kp_shift),
    .cfg_ki_left(cfg_ki_left),
    .cfg_lock_thresh(cfg_lock_thresh),
    .cfg_baseline_shift(cfg_baseline_shift),
    .cfg_edge_last(cfg_edge_last),
    .tbl_we(tbl_we),
    .tbl_re(tbl_re),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_rdata(tbl_rdata),
    .nco_phase(nco_phase[31:16]),
    .nco_freq(nco_freq[31:16]),
    .locked(locked),
    .acq_state(acq_state),
    .start_pending(start_pending),
    .pairs_dropped(pairs_dropped),
    .core_state(core_state),
    .search_busy(search_busy),
    .gates_open(gates_open),
    .queue_depth(queue_depth),
    .pairs_done(pairs_done),
    .search_cycles(search_cycles),
    .search_max(search_max),
    .lag_value(lag_value),
    .lag_found(lag_found)
  );

  // SAMPLE SIDE
  acq_capture u_capture (
    .smp_clk(smp_clk_root),
    .smp_pmt_gclk(smp_pmt_gclk),
    .smp_rst_n(smp_rst_n),
    .smp_gate_en(smp_gate_en),
    .adc_data(adc_data_pad),
    .pos_data(pos_data),
    .pmt_data(pmt_data)
  );

  acq_tracker u_tracker (
    .smp_clk(smp_clk_root),
    .smp_rst_n(smp_rst_n),
    .pos_data(pos_data),
    .cfg_freq(cfg_freq),
    .cfg_freq_max(cfg_freq_max),
    .cfg_freq_min(cfg_freq_min),
    .cfg_freq_load(cfg_freq_load),
    .cfg_lpf_shift(cfg_lpf_shift),
    .cfg_kp_shift(cfg_kp_shift),
    .cfg_ki_left(cfg_ki_left),
    .cfg_lock_thresh(cfg_lock_thresh),
    .nco_phase(nco_phase),
    .nco_freq(nco_freq),
    .locked(locked)
  );

  acq_boundary u_boundary (
    .smp_clk(smp_clk_root),
    .smp_bnd_gclk(smp_bnd_gclk),
    .smp_rst_n(smp_rst_n),
    .pmt_data(pmt_data),
    .nco_phase(nco_phase),
    .nco_freq(nco_freq),
    .cfg_run(cfg_run),
    .cfg_edge_last(cfg_edge_last),
    .tbl_we(tbl_we),
    .tbl_re(tbl_re),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_rdata(tbl_rdata),
    .acq_state(acq_state),
    .start_pending(start_pending),
    .pairs_dropped(pairs_dropped),
    .smp_gate_en(smp_gate_en),
    .smp_active(smp_active),
    .core_idle(core_idle),
    .buf_busy(buf_busy),
    .smp_data(smp_data_ch),
    .evt_start(evt_start),
    .evt_close(evt_close),
    .evt_end(evt_end),
    .evt_drop(evt_drop),
    .evt_inside(evt_inside),
    .evt_dir(evt_dir),
    .evt_buf(evt_buf),
    .evt_index(evt_index),
    .evt_weight(evt_weight)
  );

  // CORE SIDE
  acq_control u_control (
    .clk(core_clk_root),
    .rst_n(core_rst_n),
    .smp_active(smp_active),
    .core_idle(core_idle),
    .buf_busy(buf_busy),
    .core_gate_en(core_gate_en),
    .rd_line_start_ch(rd_line_start_ch),
    .rd_line_done_ch(rd_line_done_ch),
    .rd_pair_drop_ch(rd_pair_drop_ch),
    .rd_line_dir_ch0(rd_line_dir_ch[0]),
    .rd_line_buf_ch0(rd_line_buf_ch[1:0]),
    .rd_idle_ch(rd_idle_ch),
    .peak_start(peak_start),
    .peak_fbuf(peak_fbuf),
    .peak_bbuf(peak_bbuf),
    .peak_done(peak_done),
    .host_start(host_start),
    .host_buf(host_buf),
    .host_shift(host_shift),
    .host_done(host_done),
    .host_busy(host_busy),
    .core_state(core_state),
    .search_busy(search_busy),
    .gates_open(gates_open),
    .queue_depth(queue_depth),
    .pairs_done(pairs_done),
    .search_cycles(search_cycles),
    .search_max(search_max)
  );

  acq_peak u_peak (
    .clk(core_peak_gclk),
    .rst_n(core_rst_n),
    .peak_start(peak_start),
    .peak_fbuf(peak_fbuf),
    .peak_bbuf(peak_bbuf),
    .peak_done(peak_done),
    .lag_value(lag_value),
    .lag_found(lag_found),
    .corr_start(corr_start),
    .corr_pass(corr_pass),
    .corr_fbuf(corr_fbuf),
    .corr_bbuf(corr_bbuf),
    .corr_valid_ch(corr_valid_ch),
    .corr_sum_ch(corr_sum_ch)
  );

  acq_host u_host (
    .clk(core_host_gclk),
    .rst_n(core_rst_n),
    .clk_rst_n(chip_rst_core_n),
    .host_start(host_start),
    .host_buf(host_buf),
    .host_shift(host_shift),
    .lag_value(lag_value),
    .host_done(host_done),
    .host_busy(host_busy),
    .rd_start(rd_start),
    .rd_buf(rd_buf),
    .rd_shift(rd_shift),
    .rd_lag_value(rd_lag_value),
    .rd_valid_ch(rd_valid_ch),
    .rd_data_ch(rd_data_ch),
    .host_data(host_data_pad),
    .host_valid(host_valid_pad),
    .host_line_start(host_line_start_pad),
    .host_clk(host_clk_pad)
  );

  // PARTITIONS
  acq_channel u_channel0 (
    .core_clk(core_ch_gclk[0]),
    .smp_clk(smp_ch_gclk[0]),
    .core_rst_n(core_rst_n),
    .smp_rst_n(smp_rst_n),
    .smp_data(smp_data_ch[11:0]),
    .evt_start(evt_start),
    .evt_close(evt_close),
    .evt_end(evt_end),
    .evt_drop(evt_drop),
    .evt_inside(evt_inside),
    .evt_dir(evt_dir),
    .evt_buf(evt_buf),
    .evt_index(evt_index),
    .evt_weight(evt_weight),
    .cfg_baseline_shift(cfg_baseline_shift),
    .corr_start(corr_start),
    .corr_pass(corr_pass),
    .corr_fbuf(corr_fbuf),
    .corr_bbuf(corr_bbuf),
    .corr_valid(corr_valid_ch[0]),
    .corr_sum(corr_sum_ch[33:0]),
    .rd_start(rd_start),
    .rd_buf(rd_buf),
    .rd_shift(rd_shift),
    .lag_value(rd_lag_value),
    .rd_valid(rd_valid_ch[0]),
    .rd_data(rd_data_ch[15:0]),
    .rd_line_start(rd_line_start_ch[0]),
    .rd_line_done(rd_line_done_ch[0]),
    .rd_pair_drop(rd_pair_drop_ch[0]),
    .rd_line_dir(rd_line_dir_ch[0]),
    .rd_line_buf(rd_line_buf_ch[1:0]),
    .rd_idle(rd_idle_ch[0]),
    .scan_in(scan_in_pad[0]),
    .scan_out(scan_out_pad[0]),
    .scan_en(scan_en_pad),
    .test_mode(test_mode_pad)
  );

  acq_channel u_channel1 (
    .core_clk(core_ch_gclk[1]),
    .smp_clk(smp_ch_gclk[1]),
    .core_rst_n(core_rst_n),
    .smp_rst_n(smp_rst_n),
    .smp_data(smp_data_ch[23:12]),
    .evt_start(evt_start),
    .evt_close(evt_close),
    .evt_end(evt_end),
    .evt_drop(evt_drop),
    .evt_inside(evt_inside),
    .evt_dir(evt_dir),
    .evt_buf(evt_buf),
    .evt_index(evt_index),
    .evt_weight(evt_weight),
    .cfg_baseline_shift(cfg_baseline_shift),
    .corr_start(corr_start),
    .corr_pass(corr_pass),
    .corr_fbuf(corr_fbuf),
    .corr_bbuf(corr_bbuf),
    .corr_valid(corr_valid_ch[1]),
    .corr_sum(corr_sum_ch[67:34]),
    .rd_start(rd_start),
    .rd_buf(rd_buf),
    .rd_shift(rd_shift),
    .lag_value(rd_lag_value),
    .rd_valid(rd_valid_ch[1]),
    .rd_data(rd_data_ch[31:16]),
    .rd_line_start(rd_line_start_ch[1]),
    .rd_line_done(rd_line_done_ch[1]),
    .rd_pair_drop(rd_pair_drop_ch[1]),
    .rd_line_dir(rd_line_dir_ch[1]),
    .rd_line_buf(rd_line_buf_ch[3:2]),
    .rd_idle(rd_idle_ch[1]),
    .scan_in(scan_in_pad[1]),
    .scan_out(scan_out_pad[1]),
    .scan_en(scan_en_pad),
    .test_mode(test_mode_pad)
  );

  acq_channel u_channel2 (
    .core_clk(core_ch_gclk[2]),
    .smp_clk(smp_ch_gclk[2]),
    .core_rst_n(core_rst_n),
    .smp_rst_n(smp_rst_n),
    .smp_data(smp_data_ch[35:24]),
    .evt_start(evt_start),
    .evt_close(evt_close),
    .evt_end(evt_end),
    .evt_drop(evt_drop),
    .evt_inside(evt_inside),
    .evt_dir(evt_dir),
    .evt_buf(evt_buf),
    .evt_index(evt_index),
    .evt_weight(evt_weight),
    .cfg_baseline_shift(cfg_baseline_shift),
    .corr_start(corr_start),
    .corr_pass(corr_pass),
    .corr_fbuf(corr_fbuf),
    .corr_bbuf(corr_bbuf),
    .corr_valid(corr_valid_ch[2]),
    .corr_sum(corr_sum_ch[101:68]),
    .rd_start(rd_start),
    .rd_buf(rd_buf),
    .rd_shift(rd_shift),
    .lag_value(rd_lag_value),
    .rd_valid(rd_valid_ch[2]),
    .rd_data(rd_data_ch[47:32]),
    .rd_line_start(rd_line_start_ch[2]),
    .rd_line_done(rd_line_done_ch[2]),
    .rd_pair_drop(rd_pair_drop_ch[2]),
    .rd_line_dir(rd_line_dir_ch[2]),
    .rd_line_buf(rd_line_buf_ch[5:4]),
    .rd_idle(rd_idle_ch[2]),
    .scan_in(scan_in_pad[2]),
    .scan_out(scan_out_pad[2]),
    .scan_en(scan_en_pad),
    .test_mode(test_mode_pad)
  );

  acq_channel u_channel3 (
    .core_clk(core_ch_gclk[3]),
    .smp_clk(smp_ch_gclk[3]),
    .core_rst_n(core_rst_n),
    .smp_rst_n(smp_rst_n),
    .smp_data(smp_data_ch[47:36]),
    .evt_start(evt_start),
    .evt_close(evt_close),
    .evt_end(evt_end),
    .evt_drop(evt_drop),
    .evt_inside(evt_inside),
    .evt_dir(evt_dir),
    .evt_buf(evt_buf),
    .evt_index(evt_index),
    .evt_weight(evt_weight),
    .cfg_baseline_shift(cfg_baseline_shift),
    .corr_start(corr_start),
    .corr_pass(corr_pass),
    .corr_fbuf(corr_fbuf),
    .corr_bbuf(corr_bbuf),
    .corr_valid(corr_valid_ch[3]),
    .corr_sum(corr_sum_ch[135:102]),
    .rd_start(rd_start),
    .rd_buf(rd_buf),
    .rd_shift(rd_shift),
    .lag_value(rd_lag_value),
    .rd_valid(rd_valid_ch[3]),
    .rd_data(rd_data_ch[63:48]),
    .rd_line_start(rd_line_start_ch[3]),
    .rd_line_done(rd_line_done_ch[3]),
    .rd_pair_drop(rd_pair_drop_ch[3]),
    .rd_line_dir(rd_line_dir_ch[3]),
    .rd_line_buf(rd_line_buf_ch[7:6]),
    .rd_idle(rd_idle_ch[3]),
    .scan_in(scan_in_pad[3]),
    .scan_out(scan_out_pad[3]),
    .scan_en(scan_en_pad),
    .test_mode(test_mode_pad)
  );

endmodule
