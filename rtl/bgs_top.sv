// Top level

module bgs_top (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          cfg_rst_n,
  output logic          cfg_clk_out,
  input  logic          scan_clk,
  input  logic          scan_mode,
  input  logic          scan_en,
  // Chains 16 to 19 run in the top and are connected when they are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]   scan_out,
  input  logic          rd0_rdqs,
  input  logic [15:0]   rd0_dq,
  input  logic          rd1_rdqs,
  input  logic [15:0]   rd1_dq,
  input  logic          rd2_rdqs,
  input  logic [15:0]   rd2_dq,
  input  logic          rd3_rdqs,
  input  logic [15:0]   rd3_dq,
  input  logic          rd4_rdqs,
  input  logic [15:0]   rd4_dq,
  input  logic          rd5_rdqs,
  input  logic [15:0]   rd5_dq,
  input  logic          rd6_rdqs,
  input  logic [15:0]   rd6_dq,
  input  logic          rd7_rdqs,
  input  logic [15:0]   rd7_dq,
  input  logic          rd8_rdqs,
  input  logic [15:0]   rd8_dq,
  input  logic          rd9_rdqs,
  input  logic [15:0]   rd9_dq,
  input  logic          rd10_rdqs,
  input  logic [15:0]   rd10_dq,
  input  logic          rd11_rdqs,
  input  logic [15:0]   rd11_dq,
  input  logic          rd12_rdqs,
  input  logic [15:0]   rd12_dq,
  input  logic          rd13_rdqs,
  input  logic [15:0]   rd13_dq,
  input  logic          rd14_rdqs,
  input  logic [15:0]   rd14_dq,
  input  logic          rd15_rdqs,
  input  logic [15:0]   rd15_dq,
  output logic          ca0_ck,
  output logic [11:0]   ca0_cmd,
  output logic          ca1_ck,
  output logic [11:0]   ca1_cmd,
  output logic          ca2_ck,
  output logic [11:0]   ca2_cmd,
  output logic          ca3_ck,
  output logic [11:0]   ca3_cmd,
  input  logic          act_valid,
  output logic          act_ready,
  input  logic [8:0]    act_addr,
  input  logic [127:0]  act_data,
  output logic          res_valid,
  input  logic          res_ready,
  output logic [3:0]    res_group,
  output logic          res_last,
  output logic [127:0]  res_data,
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [11:0]   axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [11:0]   axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp
);

  logic          clk;
  logic          cfg_clk;
  logic          cfg_phase;
  logic          reset;
  logic          reset_early;
  logic          cfg_reset;
  logic          cfg_reset_early;
  logic          partition_rst_n;

  // Descriptors
  logic [3:0]    push_request;
  logic [7:0]    push_group;
  logic [28:0]   push_data;
  logic [3:0]    push_full;
  logic [63:0]   level;
  logic [3:0]    desc_valid;
  logic [7:0]    desc_group;
  logic [183:0]  desc_data;
  logic [15:0]   desc_credit;

  // Activation fetch and broadcast
  logic [15:0]   fetch_valid;
  logic [159:0]  fetch_addr;
  logic [15:0]   fetch_credit;
  logic [15:0]   bcast_valid;
  logic [159:0]  bcast_addr;
  logic [1023:0] bcast_data;

  // Result writes and drain
  logic [15:0]   obuf_valid;
  logic [95:0]   obuf_addr;
  logic [15:0]   obuf_last;
  logic [31:0]   obuf_size;
  logic [1023:0] obuf_data;
  logic [15:0]   obuf_credit;
  logic [15:0]   set_ready;
  logic [31:0]   set_size;
  logic [15:0]   read_enable;
  logic [1:0]    read_word;
  logic [15:0]   slot_free;
  logic [1023:0] read_data;

  // Parameters and status
  logic [23:0]   par_trcd;
  logic [23:0]   par_trp;
  logic [23:0]   par_tras;
  logic [15:0]   par_trrd;
  logic [27:0]   par_trc;
  logic [27:0]   par_tfaw;
  logic [19:0]   par_rl;
  logic [3:0]    par_enable;
  logic [3:0]    stat_idle;
  logic [15:0]   stat_refused;

  // Clocks and resets
  bgs_clkrst u_clkrst (
    .core_clk        (core_clk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .clk             (clk),
    .cfg_clk         (cfg_clk),
    .cfg_clk_out     (cfg_clk_out),
    .cfg_phase       (cfg_phase),
    .reset           (reset),
    .reset_early     (reset_early),
    .cfg_reset       (cfg_reset),
    .cfg_reset_early (cfg_reset_early),
    .partition_rst_n (partition_rst_n)
  );

  // Register file and AXI4-Lite slave
  bgs_regs u_regs (
    .cfg_clk      (cfg_clk),
    .cfg_reset    (cfg_reset),
    .cfg_reset_early (cfg_reset_early),
    .clk          (clk),
    .reset        (reset),
    .reset_early  (reset_early),
    .cfg_phase    (cfg_phase),
    .test_enable  (scan_en),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .push_request (push_request),
    .push_group   (push_group),
    .push_data    (push_data),
    .push_full    (push_full),
    .level        (level),
    .stat_idle    (stat_idle),
    .stat_refused (stat_refused),
    .par_trcd     (par_trcd),
    .par_trp      (par_trp),
    .par_tras     (par_tras),
    .par_trrd     (par_trrd),
    .par_trc      (par_trc),
    .par_tfaw     (par_tfaw),
    .par_rl       (par_rl),
    .par_enable   (par_enable)
  );

  // Descriptor queues
  bgs_cmdq u_cmdq0 (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (scan_en),
    .cfg_phase    (cfg_phase),
    .push_request (push_request[0]),
    .push_group   (push_group[1:0]),
    .push_data    (push_data),
    .push_full    (push_full[0]),
    .level        (level[15:0]),
    .desc_valid   (desc_valid[0]),
    .desc_group   (desc_group[1:0]),
    .desc_data    (desc_data[45:0]),
    .desc_credit  (desc_credit[3:0])
  );

  bgs_cmdq u_cmdq1 (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (scan_en),
    .cfg_phase    (cfg_phase),
    .push_request (push_request[1]),
    .push_group   (push_group[3:2]),
    .push_data    (push_data),
    .push_full    (push_full[1]),
    .level        (level[31:16]),
    .desc_valid   (desc_valid[1]),
    .desc_group   (desc_group[3:2]),
    .desc_data    (desc_data[91:46]),
    .desc_credit  (desc_credit[7:4])
  );

  bgs_cmdq u_cmdq2 (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (scan_en),
    .cfg_phase    (cfg_phase),
    .push_request (push_request[2]),
    .push_group   (push_group[5:4]),
    .push_data    (push_data),
    .push_full    (push_full[2]),
    .level        (level[47:32]),
    .desc_valid   (desc_valid[2]),
    .desc_group   (desc_group[5:4]),
    .desc_data    (desc_data[137:92]),
    .desc_credit  (desc_credit[11:8])
  );

  bgs_cmdq u_cmdq3 (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (scan_en),
    .cfg_phase    (cfg_phase),
    .push_request (push_request[3]),
    .push_group   (push_group[7:6]),
    .push_data    (push_data),
    .push_full    (push_full[3]),
    .level        (level[63:48]),
    .desc_valid   (desc_valid[3]),
    .desc_group   (desc_group[7:6]),
    .desc_data    (desc_data[183:138]),
    .desc_credit  (desc_credit[15:12])
  );

  // Activation store
  bgs_act_store u_act_store (
    .clk          (clk),
    .reset        (reset),
    .reset_early  (reset_early),
    .test_enable  (scan_en),
    .act_valid    (act_valid),
    .act_ready    (act_ready),
    .act_addr     (act_addr),
    .act_data     (act_data),
    .fetch_valid  (fetch_valid),
    .fetch_addr   (fetch_addr),
    .fetch_credit (fetch_credit),
    .bcast_valid  (bcast_valid),
    .bcast_addr   (bcast_addr),
    .bcast_data   (bcast_data)
  );

  // Output buffers, one per unit
  bgs_obuf u_obuf0 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .obuf_valid  (obuf_valid[0]),
    .obuf_addr   (obuf_addr[5:0]),
    .obuf_last   (obuf_last[0]),
    .obuf_size   (obuf_size[1:0]),
    .obuf_data   (obuf_data[63:0]),
    .obuf_credit (obuf_credit[0]),
    .set_ready   (set_ready[0]),
    .set_size    (set_size[1:0]),
    .read_enable (read_enable[0]),
    .read_word   (read_word),
    .slot_free   (slot_free[0]),
    .read_data   (read_data[63:0])
  );

  bgs_obuf u_obuf1 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .obuf_valid  (obuf_valid[1]),
    .obuf_addr   (obuf_addr[11:6]),
    .obuf_last   (obuf_last[1]),
    .obuf_size   (obuf_size[3:2]),
    .obuf_data   (obuf_data[127:64]),
    .obuf_credit (obuf_credit[1]),
    .set_ready   (set_ready[1]),
    .set_size    (set_size[3:2]),
    .read_enable (read_enable[1]),
    .read_word   (read_word),
    .slot_free   (slot_free[1]),
    .read_data   (read_data[127:64])
  );

  bgs_obuf u_obuf2 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .obuf_valid  (obuf_valid[2]),
    .obuf_addr   (obuf_addr[17:12]),
    .obuf_last   (obuf_last[2]),
    .obuf_size   (obuf_size[5:4]),
    .obuf_data   (obuf_data[191:128]),
    .obuf_credit (obuf_credit[2]),
    .set_ready   (set_ready[2]),
    .set_size    (set_size[5:4]),
    .read_enable (read_enable[2]),
    .read_word   (read_word),
    .slot_free   (slot_free[2]),
    .read_data   (read_data[191:128])
  );

  bgs_obuf u_obuf3 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .obuf_valid  (obuf_valid[3]),
    .obuf_addr   (obuf_addr[23:18]),
    .obuf_last   (obuf_last[3]),
    .obuf_size   (obuf_size[7:6]),
    .obuf_data   (obuf_data[255:192]),
    .obuf_credit (obuf_credit[3]),
    .set_ready   (set_ready[3]),
    .set_size    (set_size[7:6]),
    .read_enable (read_enable[3]),
    .read_word   (read_word),
    .slot_free   (slot_free[3]),
    .read_data   (read_data[255:192])
  );

  bgs_obuf u_obuf4 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .obuf_valid  (obuf_valid[4]),
    .obuf_addr   (obuf_addr[29:24]),
    .obuf_last   (obuf_last[4]),
    .obuf_size   (obuf_size[9:8]),
    .obuf_data   (obuf_data[319:256]),
    .obuf_credit (obuf_credit[4]),
    .set_ready   (set_ready[4]),
    .set_size    (set_size[9:8]),
    .read_enable (read_enable[4]),
    .read_word   (read_word),
    .slot_free   (slot_free[4]),
    .read_data   (read_data[319:256])
  );

  bgs_obuf u_obuf5 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .obuf_valid  (obuf_valid[5]),
    .obuf_addr   (obuf_addr[35:30]),
    .obuf_last   (obuf_last[5]),
    .obuf_size   (obuf_size[11:10]),
    .obuf_data   (obuf_data[383:320]),
    .obuf_credit (obuf_credit[5]),
    .set_ready   (set_ready[5]),
    .set_size    (set_size[11:10]),
    .read_enable (read_enable[5]),
    .read_word   (read_word),
    .slot_free   (slot_free[5]),
    .read_data   (read_data[383:320])
  );

  bgs_obuf u_obuf6 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .obuf_valid  (obuf_valid[6]),
    .obuf_addr   (obuf_addr[41:36]),
    .obuf_last   (obuf_last[6]),
    .obuf_size   (obuf_size[13:12]),
    .obuf_data   (obuf_data[447:384]),
    .obuf_credit (obuf_credit[6]),
    .set_ready   (set_ready[6]),
    .set_size    (set_size[13:12]),
    .read_enable (read_enable[6]),
    .read_word   (read_word),
    .slot_free   (slot_free[6]),
    .read_data   (read_data[447:384])
  );

  bgs_obuf u_obuf7 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .obuf_valid  (obuf_valid[7]),
    .obuf_addr   (obuf_addr[47:42]),
    .obuf_last   (obuf_last[7]),
    .obuf_size   (obuf_size[15:14]),
    .obuf_data   (obuf_data[511:448]),
    .obuf_credit (obuf_credit[7]),
    .set_ready   (set_ready[7]),
    .set_size    (set_size[15:14]),
    .read_enable (read_enable[7]),
    .read_word   (read_word),
    .slot_free   (slot_free[7]),
    .read_data   (read_data[511:448])
  );

  bgs_obuf u_obuf8 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .obuf_valid  (obuf_valid[8]),
    .obuf_addr   (obuf_addr[53:48]),
    .obuf_last   (obuf_last[8]),
    .obuf_size   (obuf_size[17:16]),
    .obuf_data   (obuf_data[575:512]),
    .obuf_credit (obuf_credit[8]),
    .set_ready   (set_ready[8]),
    .set_size    (set_size[17:16]),
    .read_enable (read_enable[8]),
    .read_word   (read_word),
    .slot_free   (slot_free[8]),
    .read_data   (read_data[575:512])
  );

  bgs_obuf u_obuf9 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .obuf_valid  (obuf_valid[9]),
    .obuf_addr   (obuf_addr[59:54]),
    .obuf_last   (obuf_last[9]),
    .obuf_size   (obuf_size[19:18]),
    .obuf_data   (obuf_data[639:576]),
    .obuf_credit (obuf_credit[9]),
    .set_ready   (set_ready[9]),
    .set_size    (set_size[19:18]),
    .read_enable (read_enable[9]),
    .read_word   (read_word),
    .slot_free   (slot_free[9]),
    .read_data   (read_data[639:576])
  );

  bgs_obuf u_obuf10 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .obuf_valid  (obuf_valid[10]),
    .obuf_addr   (obuf_addr[65:60]),
    .obuf_last   (obuf_last[10]),
    .obuf_size   (obuf_size[21:20]),
    .obuf_data   (obuf_data[703:640]),
    .obuf_credit (obuf_credit[10]),
    .set_ready   (set_ready[10]),
    .set_size    (set_size[21:20]),
    .read_enable (read_enable[10]),
    .read_word   (read_word),
    .slot_free   (slot_free[10]),
    .read_data   (read_data[703:640])
  );

  bgs_obuf u_obuf11 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .obuf_valid  (obuf_valid[11]),
    .obuf_addr   (obuf_addr[71:66]),
    .obuf_last   (obuf_last[11]),
    .obuf_size   (obuf_size[23:22]),
    .obuf_data   (obuf_data[767:704]),
    .obuf_credit (obuf_credit[11]),
    .set_ready   (set_ready[11]),
    .set_size    (set_size[23:22]),
    .read_enable (read_enable[11]),
    .read_word   (read_word),
    .slot_free   (slot_free[11]),
    .read_data   (read_data[767:704])
  );

  bgs_obuf u_obuf12 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .obuf_valid  (obuf_valid[12]),
    .obuf_addr   (obuf_addr[77:72]),
    .obuf_last   (obuf_last[12]),
    .obuf_size   (obuf_size[25:24]),
    .obuf_data   (obuf_data[831:768]),
    .obuf_credit (obuf_credit[12]),
    .set_ready   (set_ready[12]),
    .set_size    (set_size[25:24]),
    .read_enable (read_enable[12]),
    .read_word   (read_word),
    .slot_free   (slot_free[12]),
    .read_data   (read_data[831:768])
  );

  bgs_obuf u_obuf13 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .obuf_valid  (obuf_valid[13]),
    .obuf_addr   (obuf_addr[83:78]),
    .obuf_last   (obuf_last[13]),
    .obuf_size   (obuf_size[27:26]),
    .obuf_data   (obuf_data[895:832]),
    .obuf_credit (obuf_credit[13]),
    .set_ready   (set_ready[13]),
    .set_size    (set_size[27:26]),
    .read_enable (read_enable[13]),
    .read_word   (read_word),
    .slot_free   (slot_free[13]),
    .read_data   (read_data[895:832])
  );

  bgs_obuf u_obuf14 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .obuf_valid  (obuf_valid[14]),
    .obuf_addr   (obuf_addr[89:84]),
    .obuf_last   (obuf_last[14]),
    .obuf_size   (obuf_size[29:28]),
    .obuf_data   (obuf_data[959:896]),
    .obuf_credit (obuf_credit[14]),
    .set_ready   (set_ready[14]),
    .set_size    (set_size[29:28]),
    .read_enable (read_enable[14]),
    .read_word   (read_word),
    .slot_free   (slot_free[14]),
    .read_data   (read_data[959:896])
  );

  bgs_obuf u_obuf15 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .obuf_valid  (obuf_valid[15]),
    .obuf_addr   (obuf_addr[95:90]),
    .obuf_last   (obuf_last[15]),
    .obuf_size   (obuf_size[31:30]),
    .obuf_data   (obuf_data[1023:960]),
    .obuf_credit (obuf_credit[15]),
    .set_ready   (set_ready[15]),
    .set_size    (set_size[31:30]),
    .read_enable (read_enable[15]),
    .read_word   (read_word),
    .slot_free   (slot_free[15]),
    .read_data   (read_data[1023:960])
  );

  // Result drain
  bgs_drain u_drain (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .set_ready   (set_ready),
    .set_size    (set_size),
    .read_enable (read_enable),
    .read_word   (read_word),
    .slot_free   (slot_free),
    .read_data   (read_data),
    .res_ready   (res_ready),
    .res_valid   (res_valid),
    .res_group   (res_group),
    .res_last    (res_last),
    .res_data    (res_data)
  );

  // Channel partitions
  bgs_channel u_ch0 (
    .core_clk     (core_clk),
    .rst_n        (partition_rst_n),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .rd0_rdqs     (rd0_rdqs),
    .rd0_dq       (rd0_dq),
    .rd1_rdqs     (rd1_rdqs),
    .rd1_dq       (rd1_dq),
    .rd2_rdqs     (rd2_rdqs),
    .rd2_dq       (rd2_dq),
    .rd3_rdqs     (rd3_rdqs),
    .rd3_dq       (rd3_dq),
    .ca_ck        (ca0_ck),
    .ca_cmd       (ca0_cmd),
    .desc_valid   (desc_valid[0]),
    .desc_group   (desc_group[1:0]),
    .desc_data    (desc_data[45:0]),
    .desc_credit  (desc_credit[3:0]),
    .fetch_valid  (fetch_valid[3:0]),
    .fetch_addr   (fetch_addr[39:0]),
    .fetch_credit (fetch_credit[3:0]),
    .bcast_valid  (bcast_valid[3:0]),
    .bcast_addr   (bcast_addr[39:0]),
    .bcast_data   (bcast_data[255:0]),
    .obuf_valid   (obuf_valid[3:0]),
    .obuf_addr    (obuf_addr[23:0]),
    .obuf_last    (obuf_last[3:0]),
    .obuf_size    (obuf_size[7:0]),
    .obuf_data    (obuf_data[255:0]),
    .obuf_credit  (obuf_credit[3:0]),
    .par_trcd     (par_trcd[5:0]),
    .par_trp      (par_trp[5:0]),
    .par_tras     (par_tras[5:0]),
    .par_trrd     (par_trrd[3:0]),
    .par_trc      (par_trc[6:0]),
    .par_tfaw     (par_tfaw[6:0]),
    .par_rl       (par_rl[4:0]),
    .par_enable   (par_enable[0]),
    .stat_idle    (stat_idle[0]),
    .stat_refused (stat_refused[3:0])
  );

  bgs_channel u_ch1 (
    .core_clk     (core_clk),
    .rst_n        (partition_rst_n),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .rd0_rdqs     (rd4_rdqs),
    .rd0_dq       (rd4_dq),
    .rd1_rdqs     (rd5_rdqs),
    .rd1_dq       (rd5_dq),
    .rd2_rdqs     (rd6_rdqs),
    .rd2_dq       (rd6_dq),
    .rd3_rdqs     (rd7_rdqs),
    .rd3_dq       (rd7_dq),
    .ca_ck        (ca1_ck),
    .ca_cmd       (ca1_cmd),
    .desc_valid   (desc_valid[1]),
    .desc_group   (desc_group[3:2]),
    .desc_data    (desc_data[91:46]),
    .desc_credit  (desc_credit[7:4]),
    .fetch_valid  (fetch_valid[7:4]),
    .fetch_addr   (fetch_addr[79:40]),
    .fetch_credit (fetch_credit[7:4]),
    .bcast_valid  (bcast_valid[7:4]),
    .bcast_addr   (bcast_addr[79:40]),
    .bcast_data   (bcast_data[511:256]),
    .obuf_valid   (obuf_valid[7:4]),
    .obuf_addr    (obuf_addr[47:24]),
    .obuf_last    (obuf_last[7:4]),
    .obuf_size    (obuf_size[15:8]),
    .obuf_data    (obuf_data[511:256]),
    .obuf_credit  (obuf_credit[7:4]),
    .par_trcd     (par_trcd[11:6]),
    .par_trp      (par_trp[11:6]),
    .par_tras     (par_tras[11:6]),
    .par_trrd     (par_trrd[7:4]),
    .par_trc      (par_trc[13:7]),
    .par_tfaw     (par_tfaw[13:7]),
    .par_rl       (par_rl[9:5]),
    .par_enable   (par_enable[1]),
    .stat_idle    (stat_idle[1]),
    .stat_refused (stat_refused[7:4])
  );

  bgs_channel u_ch2 (
    .core_clk     (core_clk),
    .rst_n        (partition_rst_n),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .rd0_rdqs     (rd8_rdqs),
    .rd0_dq       (rd8_dq),
    .rd1_rdqs     (rd9_rdqs),
    .rd1_dq       (rd9_dq),
    .rd2_rdqs     (rd10_rdqs),
    .rd2_dq       (rd10_dq),
    .rd3_rdqs     (rd11_rdqs),
    .rd3_dq       (rd11_dq),
    .ca_ck        (ca2_ck),
    .ca_cmd       (ca2_cmd),
    .desc_valid   (desc_valid[2]),
    .desc_group   (desc_group[5:4]),
    .desc_data    (desc_data[137:92]),
    .desc_credit  (desc_credit[11:8]),
    .fetch_valid  (fetch_valid[11:8]),
    .fetch_addr   (fetch_addr[119:80]),
    .fetch_credit (fetch_credit[11:8]),
    .bcast_valid  (bcast_valid[11:8]),
    .bcast_addr   (bcast_addr[119:80]),
    .bcast_data   (bcast_data[767:512]),
    .obuf_valid   (obuf_valid[11:8]),
    .obuf_addr    (obuf_addr[71:48]),
    .obuf_last    (obuf_last[11:8]),
    .obuf_size    (obuf_size[23:16]),
    .obuf_data    (obuf_data[767:512]),
    .obuf_credit  (obuf_credit[11:8]),
    .par_trcd     (par_trcd[17:12]),
    .par_trp      (par_trp[17:12]),
    .par_tras     (par_tras[17:12]),
    .par_trrd     (par_trrd[11:8]),
    .par_trc      (par_trc[20:14]),
    .par_tfaw     (par_tfaw[20:14]),
    .par_rl       (par_rl[14:10]),
    .par_enable   (par_enable[2]),
    .stat_idle    (stat_idle[2]),
    .stat_refused (stat_refused[11:8])
  );

  bgs_channel u_ch3 (
    .core_clk     (core_clk),
    .rst_n        (partition_rst_n),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .rd0_rdqs     (rd12_rdqs),
    .rd0_dq       (rd12_dq),
    .rd1_rdqs     (rd13_rdqs),
    .rd1_dq       (rd13_dq),
    .rd2_rdqs     (rd14_rdqs),
    .rd2_dq       (rd14_dq),
    .rd3_rdqs     (rd15_rdqs),
    .rd3_dq       (rd15_dq),
    .ca_ck        (ca3_ck),
    .ca_cmd       (ca3_cmd),
    .desc_valid   (desc_valid[3]),
    .desc_group   (desc_group[7:6]),
    .desc_data    (desc_data[183:138]),
    .desc_credit  (desc_credit[15:12]),
    .fetch_valid  (fetch_valid[15:12]),
    .fetch_addr   (fetch_addr[159:120]),
    .fetch_credit (fetch_credit[15:12]),
    .bcast_valid  (bcast_valid[15:12]),
    .bcast_addr   (bcast_addr[159:120]),
    .bcast_data   (bcast_data[1023:768]),
    .obuf_valid   (obuf_valid[15:12]),
    .obuf_addr    (obuf_addr[95:72]),
    .obuf_last    (obuf_last[15:12]),
    .obuf_size    (obuf_size[31:24]),
    .obuf_data    (obuf_data[1023:768]),
    .obuf_credit  (obuf_credit[15:12]),
    .par_trcd     (par_trcd[23:18]),
    .par_trp      (par_trp[23:18]),
    .par_tras     (par_tras[23:18]),
    .par_trrd     (par_trrd[15:12]),
    .par_trc      (par_trc[27:21]),
    .par_tfaw     (par_tfaw[27:21]),
    .par_rl       (par_rl[19:15]),
    .par_enable   (par_enable[3]),
    .stat_idle    (stat_idle[3]),
    .stat_refused (stat_refused[15:12])
  );

  // Tie off the top's own chains until scan insertion
  assign scan_out[19:16] = 4'h0;

endmodule
