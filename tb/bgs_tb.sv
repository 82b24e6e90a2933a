// Bulkhead-BGS testbench

`timescale 1ns/1ps

module bgs_tb;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00c;
  localparam logic [11:0] ADDR_TIMING0 = 12'h010;
  localparam logic [11:0] ADDR_TIMING1 = 12'h014;
  localparam logic [11:0] ADDR_LEVEL = 12'h020;
  localparam logic [11:0] ADDR_DESC = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4247_5301;
  localparam logic [31:0] TIMING0_RESET = 32'h0f3f_3f3f;
  localparam logic [31:0] TIMING1_RESET = 32'h0010_7f7f;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  localparam int  RESET_GRACE = 12;
  localparam int  RUN_GRACE = 32;
  localparam real SAMPLE_LEAD_NS = 0.05;
  localparam logic [39:0] DESC_END = 40'hff_ffff_ffff;
  localparam logic [139:0] EXPECT_END = {140{1'b1}};

  // Run controls
  real         period_ns = 1.111;
  string       test = "workload";
  string       case_dir = "tests/cases";
  string       case_name = "workload";
  int unsigned seed = 1;
  int          cycle = 0;
  int          watchdog = 20000;
  bit          started = 0;

  // Loop bounds
  // Keep these in variables, so that Verilator does not unroll loops around AXI accesses.
  int units = 16;
  int channels = 4;
  int polls = 200;
  int ring_pushes = 12;
  int divider_phases = 2;
  int short_cfg_pulse = 3;
  int long_cfg_pulse = 8;
  int prea_pulses = 8;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic sample_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  int   core_reset_cycles = 0;
  int   cfg_reset_cycles = 0;
  int   core_run_cycles = 0;
  bit   reset_fell = 0;
  bit   ready_check_from_fall = 0;

  // DUT ports
  logic         cfg_clk_out;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = 20'd0;
  logic [19:0]  scan_out;
  logic [15:0]  rdqs;
  logic [15:0]  dq [16];
  logic [3:0]   ca_ck;
  logic [11:0]  ca_cmd [4];
  logic         act_valid;
  logic         act_ready;
  logic [8:0]   act_addr;
  logic [127:0] act_data;
  logic         res_valid;
  logic         res_ready;
  logic [3:0]   res_group;
  logic         res_last;
  logic [127:0] res_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic [255:0] sets_received;

  // Case data
  logic [63:0]  act_word [0:1023];
  logic [39:0]  desc_line [0:4095];
  logic [139:0] expect_line [0:8191];
  logic [39:0]  weight_line [0:63];
  int           desc_count = 0;
  int           expect_count = 0;

  // Register mirror
  logic [31:0] reg_ctrl = 32'd0;
  logic [31:0] reg_timing0 = TIMING0_RESET;
  logic [31:0] reg_timing1 = TIMING1_RESET;

  // Descriptor pusher
  int       pushed [16];
  int       room [16];
  int       level_max = 0;
  bit       push_hold = 0;
  bit       push_idle = 1;
  bit       push_abort = 0;
  int       push_phase = 0;
  int       push_requests = 0;
  int       push_served = 0;
  logic [15:0] refused_pushed = 16'd0;
  int       pushes = 0;
  bit       waiting_write_done = 0;
  bit       line_done [0:4095];

  // STATUS reads, and those near the recovery PREA with one bit per cycle after it
  event        status_read;
  logic [31:0] status_data;
  real         status_ns;
  logic [31:0] prea_read_offsets [4] = '{default: '0};

  bgs_top dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .cfg_clk_out (cfg_clk_out),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .rd0_rdqs    (rdqs[0]),
    .rd0_dq      (dq[0]),
    .rd1_rdqs    (rdqs[1]),
    .rd1_dq      (dq[1]),
    .rd2_rdqs    (rdqs[2]),
    .rd2_dq      (dq[2]),
    .rd3_rdqs    (rdqs[3]),
    .rd3_dq      (dq[3]),
    .rd4_rdqs    (rdqs[4]),
    .rd4_dq      (dq[4]),
    .rd5_rdqs    (rdqs[5]),
    .rd5_dq      (dq[5]),
    .rd6_rdqs    (rdqs[6]),
    .rd6_dq      (dq[6]),
    .rd7_rdqs    (rdqs[7]),
    .rd7_dq      (dq[7]),
    .rd8_rdqs    (rdqs[8]),
    .rd8_dq      (dq[8]),
    .rd9_rdqs    (rdqs[9]),
    .rd9_dq      (dq[9]),
    .rd10_rdqs   (rdqs[10]),
    .rd10_dq     (dq[10]),
    .rd11_rdqs   (rdqs[11]),
    .rd11_dq     (dq[11]),
    .rd12_rdqs   (rdqs[12]),
    .rd12_dq     (dq[12]),
    .rd13_rdqs   (rdqs[13]),
    .rd13_dq     (dq[13]),
    .rd14_rdqs   (rdqs[14]),
    .rd14_dq     (dq[14]),
    .rd15_rdqs   (rdqs[15]),
    .rd15_dq     (dq[15]),
    .ca0_ck      (ca_ck[0]),
    .ca0_cmd     (ca_cmd[0]),
    .ca1_ck      (ca_ck[1]),
    .ca1_cmd     (ca_cmd[1]),
    .ca2_ck      (ca_ck[2]),
    .ca2_cmd     (ca_cmd[2]),
    .ca3_ck      (ca_ck[3]),
    .ca3_cmd     (ca_cmd[3]),
    .act_valid   (act_valid),
    .act_ready   (act_ready),
    .act_addr    (act_addr),
    .act_data    (act_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_group   (res_group),
    .res_last    (res_last),
    .res_data    (res_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  bgs_tb_dram #(.CHANNEL(0)) u_dram0 (
    .core_clk      (core_clk),
    .ck            (ca_ck[0]),
    .cmd           (ca_cmd[0]),
    .sets_received (sets_received[63:0]),
    .rdqs0         (rdqs[0]),
    .rdqs1         (rdqs[1]),
    .rdqs2         (rdqs[2]),
    .rdqs3         (rdqs[3]),
    .dq0           (dq[0]),
    .dq1           (dq[1]),
    .dq2           (dq[2]),
    .dq3           (dq[3])
  );

  bgs_tb_dram #(.CHANNEL(1)) u_dram1 (
    .core_clk      (core_clk),
    .ck            (ca_ck[1]),
    .cmd           (ca_cmd[1]),
    .sets_received (sets_received[127:64]),
    .rdqs0         (rdqs[4]),
    .rdqs1         (rdqs[5]),
    .rdqs2         (rdqs[6]),
    .rdqs3         (rdqs[7]),
    .dq0           (dq[4]),
    .dq1           (dq[5]),
    .dq2           (dq[6]),
    .dq3           (dq[7])
  );

  bgs_tb_dram #(.CHANNEL(2)) u_dram2 (
    .core_clk      (core_clk),
    .ck            (ca_ck[2]),
    .cmd           (ca_cmd[2]),
    .sets_received (sets_received[191:128]),
    .rdqs0         (rdqs[8]),
    .rdqs1         (rdqs[9]),
    .rdqs2         (rdqs[10]),
    .rdqs3         (rdqs[11]),
    .dq0           (dq[8]),
    .dq1           (dq[9]),
    .dq2           (dq[10]),
    .dq3           (dq[11])
  );

  bgs_tb_dram #(.CHANNEL(3)) u_dram3 (
    .core_clk      (core_clk),
    .ck            (ca_ck[3]),
    .cmd           (ca_cmd[3]),
    .sets_received (sets_received[255:192]),
    .rdqs0         (rdqs[12]),
    .rdqs1         (rdqs[13]),
    .rdqs2         (rdqs[14]),
    .rdqs3         (rdqs[15]),
    .dq0           (dq[12]),
    .dq1           (dq[13]),
    .dq2           (dq[14]),
    .dq3           (dq[15])
  );

  bgs_tb_axi u_axi (
    .core_clk   (core_clk),
    .sample_clk (sample_clk),
    .cfg_clk    (cfg_clk_out),
    .cfg_rst_n  (cfg_rst_n),
    .awvalid    (axi_awvalid),
    .awready    (axi_awready),
    .awaddr     (axi_awaddr),
    .wvalid     (axi_wvalid),
    .wready     (axi_wready),
    .wdata      (axi_wdata),
    .wstrb      (axi_wstrb),
    .bvalid     (axi_bvalid),
    .bready     (axi_bready),
    .bresp      (axi_bresp),
    .arvalid    (axi_arvalid),
    .arready    (axi_arready),
    .araddr     (axi_araddr),
    .rvalid     (axi_rvalid),
    .rready     (axi_rready),
    .rdata      (axi_rdata),
    .rresp      (axi_rresp)
  );

  bgs_tb_act u_act (
    .core_clk   (core_clk),
    .sample_clk (sample_clk),
    .act_valid  (act_valid),
    .act_ready  (act_ready),
    .act_addr   (act_addr),
    .act_data   (act_data)
  );

  bgs_tb_result u_result (
    .core_clk      (core_clk),
    .sample_clk    (sample_clk),
    .rst_n         (rst_n),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_group     (res_group),
    .res_last      (res_last),
    .res_data      (res_data),
    .sets_received (sets_received)
  );

  // Core clock, with a sample point just before each rising edge
  initial begin
    int  period_ps;
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns - SAMPLE_LEAD_NS);
      sample_clk = 1'b1;
      #(SAMPLE_LEAD_NS);
      sample_clk = 1'b0;
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  function automatic void fail(string message);
    $display("BENCH FAIL [%0.3f ns] %s: %s", $realtime, test, message);
    $finish;
  endfunction

  // Report the state at the end of the run
  final begin
    $display("[%10.3f ns] %s: end at cycle %0d, %0d beats checked, %0d expected beats outstanding, %0d pushes",
             $realtime, test, cycle, u_result.checked, u_result.outstanding, pushes);
  end

  function automatic void note(string message);
    $display("[%10.3f ns] %s: %s", $realtime, test, message);
  endfunction

  // Note a core reset pulse that falls and rises between two samples
  always @(negedge rst_n)
    reset_fell = 1;

  // Check the ports of a domain in reset, and count cycles
  always @(posedge sample_clk) begin
    cycle++;
    core_reset_cycles = rst_n ? 0 : core_reset_cycles + 1;
    cfg_reset_cycles = cfg_rst_n ? 0 : cfg_reset_cycles + 1;
    core_run_cycles = rst_n && !reset_fell ? core_run_cycles + 1 : 0;
    reset_fell = 0;
    if (ready_check_from_fall && !rst_n && act_ready)
      fail($sformatf("act_ready high at core_clk edge %0d of a core reset", core_reset_cycles));
    if (core_reset_cycles > RESET_GRACE && act_ready)
      fail($sformatf("act_ready high %0d cycles into core reset", core_reset_cycles));
    if (core_reset_cycles > RESET_GRACE && res_valid)
      fail($sformatf("res_valid high %0d cycles into core reset", core_reset_cycles));
    if (cfg_reset_cycles > RESET_GRACE && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
      fail($sformatf("AXI valid or ready output high %0d cycles into configuration reset (awready %b wready %b arready %b bvalid %b rvalid %b)",
                     cfg_reset_cycles, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    if (started && core_run_cycles > RUN_GRACE && !act_ready)
      fail("act_ready low outside core reset");
    if (cycle > watchdog)
      fail($sformatf("watchdog: test not finished after %0d cycles", watchdog));
    if (cycle % 2000 == 0)
      note($sformatf("cycle %0d, %0d beats checked, %0d outstanding, %0d pushes, ACTs %0d %0d %0d %0d",
                     cycle, u_result.checked, u_result.outstanding, pushes,
                     u_dram0.acts, u_dram1.acts, u_dram2.acts, u_dram3.acts));
  end

  // Model dispatch
  function automatic void model_add_row(int unit, logic [31:0] descriptor);
    case (unit / 4)
      0: u_dram0.add_row(unit % 4, descriptor);
      1: u_dram1.add_row(unit % 4, descriptor);
      2: u_dram2.add_row(unit % 4, descriptor);
      default: u_dram3.add_row(unit % 4, descriptor);
    endcase
  endfunction

  function automatic int model_done(int unit);
    case (unit / 4)
      0: return u_dram0.done(unit % 4);
      1: return u_dram1.done(unit % 4);
      2: return u_dram2.done(unit % 4);
      default: return u_dram3.done(unit % 4);
    endcase
  endfunction

  function automatic int model_reads(int channel);
    case (channel)
      0: return u_dram0.rd_total;
      1: return u_dram1.rd_total;
      2: return u_dram2.rd_total;
      default: return u_dram3.rd_total;
    endcase
  endfunction

  function automatic real model_row_time(int unit, int row);
    case (unit / 4)
      0: return u_dram0.row_time(unit % 4, row);
      1: return u_dram1.row_time(unit % 4, row);
      2: return u_dram2.row_time(unit % 4, row);
      default: return u_dram3.row_time(unit % 4, row);
    endcase
  endfunction

  function automatic int model_rows_started(int unit);
    case (unit / 4)
      0: return u_dram0.rows_started(unit % 4);
      1: return u_dram1.rows_started(unit % 4);
      2: return u_dram2.rows_started(unit % 4);
      default: return u_dram3.rows_started(unit % 4);
    endcase
  endfunction

  function automatic void model_set_enable(int channel, bit enable);
    case (channel)
      0: u_dram0.set_enable(enable);
      1: u_dram1.set_enable(enable);
      2: u_dram2.set_enable(enable);
      default: u_dram3.set_enable(enable);
    endcase
  endfunction

  function automatic void model_set_nop_only(int channel, bit value);
    case (channel)
      0: u_dram0.set_nop_only(value);
      1: u_dram1.set_nop_only(value);
      2: u_dram2.set_nop_only(value);
      default: u_dram3.set_nop_only(value);
    endcase
  endfunction

  function automatic int model_prea_cycle(int channel);
    case (channel)
      0: return u_dram0.prea_cycle;
      1: return u_dram1.prea_cycle;
      2: return u_dram2.prea_cycle;
      default: return u_dram3.prea_cycle;
    endcase
  endfunction

  function automatic string model_status_idle_fault(int channel, real edge_ns);
    case (channel)
      0: return u_dram0.status_idle_fault(edge_ns);
      1: return u_dram1.status_idle_fault(edge_ns);
      2: return u_dram2.status_idle_fault(edge_ns);
      default: return u_dram3.status_idle_fault(edge_ns);
    endcase
  endfunction

  function automatic int model_prea_offset(int channel, real edge_ns);
    case (channel)
      0: return u_dram0.prea_offset(edge_ns);
      1: return u_dram1.prea_offset(edge_ns);
      2: return u_dram2.prea_offset(edge_ns);
      default: return u_dram3.prea_offset(edge_ns);
    endcase
  endfunction

  function automatic void models_grant_check(bit value);
    u_dram0.set_grant_check(value);
    u_dram1.set_grant_check(value);
    u_dram2.set_grant_check(value);
    u_dram3.set_grant_check(value);
  endfunction

  function automatic string model_idle_fault(int channel);
    case (channel)
      0: return u_dram0.idle_fault();
      1: return u_dram1.idle_fault();
      2: return u_dram2.idle_fault();
      default: return u_dram3.idle_fault();
    endcase
  endfunction

  function automatic int recovery_bound();
    int tras;
    int trc;
    int tfaw;
    int rl;
    int bound;
    tras = int'(reg_timing0[21:16]);
    trc = int'(reg_timing1[6:0]);
    tfaw = int'(reg_timing1[14:8]);
    rl = int'(reg_timing1[20:16]);
    bound = tras < 1 ? 1 : tras;
    if (trc > bound)
      bound = trc;
    if (tfaw > bound)
      bound = tfaw;
    if (rl + 12 > bound)
      bound = rl + 12;
    return bound;
  endfunction

  function automatic void models_reset_assert();
    u_dram0.reset_assert();
    u_dram1.reset_assert();
    u_dram2.reset_assert();
    u_dram3.reset_assert();
  endfunction

  function automatic void models_reset_release();
    int bound;
    bound = recovery_bound();
    u_dram0.reset_release(bound);
    u_dram1.reset_release(bound);
    u_dram2.reset_release(bound);
    u_dram3.reset_release(bound);
  endfunction

  function automatic void models_lower_recovery();
    int bound;
    bound = recovery_bound();
    u_dram0.lower_recovery(bound);
    u_dram1.lower_recovery(bound);
    u_dram2.lower_recovery(bound);
    u_dram3.lower_recovery(bound);
  endfunction

  function automatic bit is_refused(logic [31:0] descriptor);
    return int'(descriptor[27:18]) + (128 >> descriptor[17:16]) > 1024;
  endfunction

  // Row 100 + k of the ring-filling rows: bank k mod 4, R = 8, base 16k, last
  function automatic logic [31:0] fill_row(int k);
    return {3'd0, 1'b1, 10'(16 * k), 2'd3, 2'(k % 4), 14'(100 + k)};
  endfunction

  // Weight hash of the case generator
  function automatic void check_weights();
    int channel;
    int group;
    int bank;
    int row;
    int index;
    logic [7:0] weight;
    for (int line = 0; line < 64; line++) begin
      channel = int'(weight_line[line][39:38]);
      group = int'(weight_line[line][37:36]);
      bank = int'(weight_line[line][35:34]);
      row = int'(weight_line[line][33:20]);
      index = int'(weight_line[line][19:10]);
      weight = u_dram0.weight(channel, group, bank, row, index);
      if (weight != weight_line[line][7:0])
        fail($sformatf("weight hash differs from weights_check.hex line %0d: channel %0d group %0d bank %0d row %0d byte %0d gives %02x, file %02x",
                       line + 1, channel, group, bank, row, index, weight, weight_line[line][7:0]));
    end
  endfunction

  function automatic bit readable(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  // Read the case files
  task automatic load_case();
    string folder;
    folder = {case_dir, "/", case_name};
    if (!readable({folder, "/act.hex"}) || !readable({folder, "/desc.hex"}) || !readable({folder, "/expect.hex"}))
      fail($sformatf("case files missing in %s", folder));
    if (!readable({case_dir, "/weights_check.hex"}))
      fail($sformatf("%s/weights_check.hex missing", case_dir));
    for (int line = 0; line < 4096; line++) begin
      desc_line[line] = DESC_END;
      line_done[line] = 0;
    end
    for (int line = 0; line < 8192; line++)
      expect_line[line] = EXPECT_END;
    $readmemh({folder, "/act.hex"}, act_word);
    $readmemh({folder, "/desc.hex"}, desc_line);
    $readmemh({folder, "/expect.hex"}, expect_line);
    $readmemh({case_dir, "/weights_check.hex"}, weight_line);
    desc_count = 0;
    while (desc_count < 4096 && desc_line[desc_count] != DESC_END)
      desc_count++;
    expect_count = 0;
    while (expect_count < 8192 && expect_line[expect_count] != EXPECT_END)
      expect_count++;
    for (int word = 0; word < 1024; word++)
      u_act.words[word] = act_word[word];
    check_weights();
    note($sformatf("case %s: %0d descriptors, %0d result beats, weight hash checked", folder, desc_count, expect_count));
  endtask

  function automatic int load_expected(int phase);
    int count;
    count = 0;
    for (int line = 0; line < expect_count; line++) begin
      if (int'(expect_line[line][139:136]) == phase) begin
        u_result.add(int'(expect_line[line][135:132]), expect_line[line][128], expect_line[line][127:0]);
        count++;
      end
    end
    return count;
  endfunction

  function automatic int phase_pushes(int phase);
    int count;
    count = 0;
    for (int line = 0; line < desc_count; line++)
      if (int'(desc_line[line][39:36]) == phase)
        count++;
    return count;
  endfunction

  // AXI access with a checked response
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected,
                           input logic [3:0] strobe = 4'hf, input int aw_lag = 0, input int w_lag = 0, input int b_lag = 0,
                           input bit now = 0);
    logic [1:0] response;
    int         taken_edge;
    u_axi.write(address, data, strobe, response, taken_edge, aw_lag, w_lag, b_lag, now);
    if (response != expected)
      fail($sformatf("write of %08x to 0x%03x (strobe %h) answered %0d, expected %0d", data, address, strobe, response, expected));
    if (response == OKAY && strobe == 4'hf) begin
      if (address == ADDR_CTRL)
        reg_ctrl = data & 32'h0000_000f;
      if (address == ADDR_TIMING0)
        reg_timing0 = data & 32'h0f3f_3f3f;
      if (address == ADDR_TIMING1)
        reg_timing1 = data & 32'h001f_7f7f;
    end
  endtask

  function automatic string response_name(logic [1:0] response);
    case (response)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      default: return $sformatf("response %0d", response);
    endcase
  endfunction

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    int         taken_edge;
    real        taken_ns;
    u_axi.read(address, data, response, taken_edge, taken_ns);
    if (response != expected)
      fail($sformatf("read of 0x%03x answered %0d, expected %0d", address, response, expected));
    if (address == ADDR_STATUS && response == OKAY) begin
      status_data = data;
      status_ns = taken_ns;
      -> status_read;
    end
  endtask

  // STATUS idle stays clear until tRP and tRC after the recovery PREA
  // The check runs here, once, rather than inside every inlined read.
  always @(status_read) begin
    int    offset;
    string fault;
    for (int channel = 0; channel < 4; channel++) begin
      offset = model_prea_offset(channel, status_ns);
      if (offset >= 0 && offset < 32)
        prea_read_offsets[channel][offset] = 1'b1;
      if (!status_data[channel])
        continue;
      fault = model_status_idle_fault(channel, status_ns);
      if (fault != "")
        fail($sformatf("STATUS %08x shows channel %0d idle, but %s", status_data, channel, fault));
    end
  end

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    axi_read(address, data, OKAY);
    if (data !== value)
      fail($sformatf("%s: 0x%03x reads %08x, expected %08x", what, address, data, value));
  endtask

  task automatic set_ctrl(input logic [3:0] enables);
    axi_write(ADDR_CTRL, {28'd0, enables}, OKAY);
    for (int channel = 0; channel < 4; channel++)
      model_set_enable(channel, enables[channel]);
  endtask

  // Program timings and tell the DRAM models
  task automatic program_timing(input int rcd, input int rp, input int ras, input int rrd,
                                input int rc, input int faw, input int rl);
    logic [31:0] timing0;
    logic [31:0] timing1;
    timing0 = {4'd0, 4'(rrd), 2'd0, 6'(ras), 2'd0, 6'(rp), 2'd0, 6'(rcd)};
    timing1 = {11'd0, 5'(rl), 1'b0, 7'(faw), 1'b0, 7'(rc)};
    axi_write(ADDR_TIMING0, timing0, OKAY);
    axi_write(ADDR_TIMING1, timing1, OKAY);
    expect_register(ADDR_TIMING0, timing0, "TIMING0 after programming");
    expect_register(ADDR_TIMING1, timing1, "TIMING1 after programming");
    u_dram0.set_timing(rcd, rp, ras, rrd, rc, faw, rl);
    u_dram1.set_timing(rcd, rp, ras, rrd, rc, faw, rl);
    u_dram2.set_timing(rcd, rp, ras, rrd, rc, faw, rl);
    u_dram3.set_timing(rcd, rp, ras, rrd, rc, faw, rl);
    models_lower_recovery();
    note($sformatf("timings tRCD %0d tRP %0d tRAS %0d tRRD %0d tRC %0d tFAW %0d RL %0d", rcd, rp, ras, rrd, rc, faw, rl));
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge sample_clk);
  endtask

  task automatic wait_act_ready(input string after);
    int waited;
    waited = 0;
    while (1) begin
      @(posedge sample_clk);
      if (act_ready)
        break;
      waited++;
      if (waited > 64)
        fail($sformatf("act_ready still low 64 cycles after %s", after));
    end
    note($sformatf("act_ready high %0d cycles after %s", waited + 1, after));
  endtask

  // Poll STATUS until every channel is idle
  task automatic wait_idle(input string after);
    logic [31:0] data;
    for (int poll = 0; poll < polls; poll++) begin
      axi_read(ADDR_STATUS, data, OKAY);
      if (data[3:0] == 4'hf)
        return;
    end
    fail($sformatf("STATUS reads %08x %0d reads after %s, expected every channel idle", data, polls, after));
  endtask

  // Set the register mirror and the DRAM models to the register file's reset values
  function automatic void cfg_defaults();
    for (int channel = 0; channel < 4; channel++)
      model_set_enable(channel, 0);
    reg_ctrl = 32'd0;
    reg_timing0 = TIMING0_RESET;
    reg_timing1 = TIMING1_RESET;
  endfunction

  // Enter shift mode under reset and leave it through both resets
  // scan_clk is held low because the design states no period for it. Every clock root then
  // stands still, so the core stays in reset after the ports release it. scan_mode rises just
  // after a falling core_clk edge, while ck_out is high, so a missing lane gate shows on ca_ck.
  task automatic visit_shift();
    int cfg_high;
    #(0.3 * period_ns);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    repeat (4) @(negedge core_clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    note("shift mode: scan_mode and scan_en high, scan_clk held low, both resets released");

    // Check the ports for 64 core cycles
    cfg_high = 0;
    for (int each = 0; each < 64; each++) begin
      @(posedge sample_clk);
      for (int channel = 0; channel < channels; channel++) begin
        if (ca_ck[channel] !== 1'b0)
          fail($sformatf("ca%0d_ck is %b in shift mode, expected low", channel, ca_ck[channel]));
        if (ca_cmd[channel] !== 12'h000)
          fail($sformatf("ca%0d_cmd is %03x in shift mode, expected NOP", channel, ca_cmd[channel]));
      end
      if (act_ready !== 1'b0 || res_valid !== 1'b0)
        fail($sformatf("act_ready %b res_valid %b in shift mode with scan_clk low, the core domain left reset",
                       act_ready, res_valid));
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
        fail("an AXI valid or ready output rose in shift mode with scan_clk low");
      if (cfg_clk_out !== 1'b0)
        cfg_high++;
    end
    if (cfg_high != 0)
      fail($sformatf("cfg_clk_out was not low at %0d of 64 samples in shift mode, expected to follow scan_clk", cfg_high));
    note("shift mode: command lanes quiet, cfg_clk_out low, core and cfg domains held for 64 core cycles");

    // Drop scan_mode with both resets low
    @(negedge core_clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (2) @(negedge core_clk);
    #(0.3 * period_ns);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    repeat (24) @(negedge core_clk);
    note("shift mode left with both resets asserted");
  endtask

  // Power up with both resets, then release them together
  task automatic power_up();
    u_dram0.set_period(period_ns, seed ^ 32'h0101_0101);
    u_dram1.set_period(period_ns, seed ^ 32'h0202_0202);
    u_dram2.set_period(period_ns, seed ^ 32'h0303_0303);
    u_dram3.set_period(period_ns, seed ^ 32'h0404_0404);
    u_act.set_seed(seed ^ 32'h5151_5151);
    u_result.set_seed(seed ^ 32'h7373_7373);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (24) @(negedge core_clk);
    if (test == "both_resets")
      visit_shift();
    #(0.3 * period_ns);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    models_reset_release();
    started = 1;
    wait_act_ready("power-up reset release");
    u_dram0.start_ck_check();
    u_dram1.start_ck_check();
    u_dram2.start_ck_check();
    u_dram3.start_ck_check();
  endtask

  task automatic write_activations();
    u_act.write_all();
    note($sformatf("512 activation beats written, %0d in all", u_act.beats));
  endtask

  // Read LEVEL of one channel and note the free ring entries
  task automatic read_level(input int channel);
    logic [31:0] data;
    int          level;
    axi_read(ADDR_LEVEL + 12'(4*channel), data, OKAY);
    if (data[31:16] != 16'd0)
      fail($sformatf("LEVEL[%0d] reserved bits set: %08x", channel, data));
    for (int group = 0; group < 4; group++) begin
      level = int'(data[4*group +: 4]);
      if (level > 8)
        fail($sformatf("LEVEL[%0d] group %0d shows %0d descriptors, more than a ring holds", channel, group, level));
      room[4*channel + group] = 8 - level;
      if (level > level_max)
        level_max = level;
    end
  endtask

  // Push one descriptor line and record it
  task automatic push_line(input int line, input logic [1:0] expected, input int aw_lag = 0, input int w_lag = 0,
                           input int b_lag = 0);
    logic [31:0] descriptor;
    int          unit;
    unit = int'(desc_line[line][35:32]);
    descriptor = desc_line[line][31:0];
    axi_write(ADDR_DESC + 12'(4*unit), descriptor, expected, 4'hf, aw_lag, w_lag, b_lag);
    line_done[line] = 1;
    if (expected == OKAY) begin
      pushed[unit]++;
      pushes++;
      if (room[unit] > 0)
        room[unit]--;
      if (is_refused(descriptor))
        refused_pushed[unit] = 1'b1;
      model_add_row(unit, descriptor);
    end
  endtask

  // Decide whether a unit's ring has room
  // A row counts as done at its last RD, at most one row before the unit frees its
  // descriptor, so up to seven outstanding rows leave room without a LEVEL read.
  task automatic may_push(input int unit, output bit allowed);
    if (pushed[unit] - model_done(unit) <= 7 || room[unit] > 0) begin
      allowed = 1;
      return;
    end
    read_level(unit / 4);
    allowed = room[unit] > 0;
  endtask

  task automatic start_push(input int phase);
    push_phase = phase;
    push_requests++;
  endtask

  // Push a phase in file order, passing over units whose ring is full
  initial begin
    int  order[$];
    bit  blocked [16];
    bit  progress;
    bit  allowed;
    int  line;
    int  unit;
    forever begin
      wait (push_requests != push_served);
      push_idle = 0;
      order.delete();
      for (int index = 0; index < desc_count; index++)
        if (int'(desc_line[index][39:36]) == push_phase && !line_done[index])
          order.push_back(index);
      while (order.size() != 0 && !push_abort) begin
        if (push_hold) begin
          push_idle = 1;
          wait (!push_hold);
          push_idle = 0;
          if (push_abort)
            break;
        end
        for (int each = 0; each < 16; each++)
          blocked[each] = 0;
        progress = 0;
        for (int position = 0; position < order.size(); position++) begin
          line = order[position];
          unit = int'(desc_line[line][35:32]);
          if (blocked[unit])
            continue;
          may_push(unit, allowed);
          if (!allowed) begin
            blocked[unit] = 1;
            continue;
          end
          push_line(line, OKAY);
          if (pushed[unit] - model_done(unit) >= 12)
            read_level(unit / 4);
          order.delete(position);
          progress = 1;
          break;
        end
        if (!progress)
          wait_cycles(32);
      end
      if (!push_abort)
        note($sformatf("phase %0d descriptors pushed", push_phase));
      push_idle = 1;
      push_served++;
    end
  end

  task automatic pause_pusher();
    push_hold = 1;
    wait (push_idle);
  endtask

  task automatic resume_pusher();
    push_hold = 0;
  endtask

  task automatic abort_pusher();
    push_abort = 1;
    push_hold = 0;
    wait (push_requests == push_served);
    push_abort = 0;
  endtask

  task automatic wait_results(input string what);
    while (u_result.outstanding != 0)
      @(posedge sample_clk);
    note($sformatf("%s: all %0d expected beats checked", what, u_result.checked));
  endtask

  task automatic run_phase(input int phase);
    int beats;
    beats = load_expected(phase);
    note($sformatf("phase %0d: %0d descriptors, %0d result beats expected", phase, phase_pushes(phase), beats));
    start_push(phase);
    wait_results($sformatf("phase %0d", phase));
  endtask

  // Wait until a channel has issued a number of reads
  task automatic wait_reads(input int channel, input int count);
    while (model_reads(channel) < count)
      @(posedge sample_clk);
  endtask

  // Pulse the core reset; the pusher must be stopped first
  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    models_reset_assert();
    u_result.ignore = 1;
    for (int unit = 0; unit < 16; unit++) begin
      pushed[unit] = 0;
      room[unit] = 0;
    end
    note($sformatf("rst_n asserted for %0d cycles", cycles));
    repeat (cycles) @(negedge core_clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    models_reset_release();
    note("rst_n released");
  endtask

  // Mean row cycles of a unit in the steady state, from row 3 (or row 1 in a short run) to its last row
  function automatic real row_cycles(int unit);
    int  rows;
    int  first;
    real start_ns;
    real end_ns;
    rows = model_rows_started(unit);
    first = rows >= 6 ? 3 : 1;
    if (rows < first + 2)
      return -1.0;
    start_ns = model_row_time(unit, first);
    end_ns = model_row_time(unit, rows - 1);
    return (end_ns - start_ns) / real'(rows - 1 - first) / period_ns;
  endfunction

  // Final register checks and verdict
  task automatic finish(input bit check_error);
    logic [31:0] data;
    wait_cycles(64);
    if (u_result.outstanding != 0)
      fail($sformatf("%0d expected beats never arrived", u_result.outstanding));
    axi_read(ADDR_ERROR, data, OKAY);
    if (check_error && data !== {16'd0, refused_pushed})
      fail($sformatf("ERROR reads %08x, expected %08x from the refused descriptors", data, {16'd0, refused_pushed}));
    note($sformatf("ERROR %08x", data));
    for (int channel = 0; channel < channels; channel++)
      expect_register(ADDR_LEVEL + 12'(4*channel), 32'd0, "LEVEL at the end");
    axi_read(ADDR_STATUS, data, OKAY);
    for (int channel = 0; channel < channels; channel++)
      if (data[channel] && reg_ctrl[channel])
        fail($sformatf("STATUS %08x shows enabled channel %0d idle", data, channel));
    if (data[8])
      fail($sformatf("STATUS %08x shows the core domain in reset", data));
    note($sformatf("%0d cycles, %0d beats checked, %0d pushes; ACT %0d %0d %0d %0d, RD %0d %0d %0d %0d",
                   cycle, u_result.checked, pushes, u_dram0.acts, u_dram1.acts, u_dram2.acts, u_dram3.acts,
                   u_dram0.rd_total, u_dram1.rd_total, u_dram2.rd_total, u_dram3.rd_total));
    note($sformatf("most ACTs to other groups while a group waited with its bank free: %0d %0d %0d %0d",
                   u_dram0.most_passed, u_dram1.most_passed, u_dram2.most_passed, u_dram3.most_passed));
    $display("BENCH PASS");
    $finish;
  endtask

  // Start a test with timings, enables and activations
  task automatic start(input int rcd, input int rp, input int ras, input int rrd, input int rc, input int faw,
                       input int rl);
    program_timing(rcd, rp, ras, rrd, rc, faw, rl);
    set_ctrl(4'hf);
    write_activations();
  endtask

  // Row throughput of a set of units
  task automatic check_row_cycles(input logic [15:0] selected, input real limit, input string label, output real worst);
    real value;
    worst = 0.0;
    for (int unit = 0; unit < units; unit++) begin
      if (!selected[unit])
        continue;
      value = row_cycles(unit);
      if (value < 0.0)
        fail($sformatf("unit %0d started only %0d rows, too few to measure", unit, model_rows_started(unit)));
      if (value > worst)
        worst = value;
      if (value > limit)
        fail($sformatf("unit %0d takes %0.1f cycles per row, above %0.0f", unit, value, limit));
    end
    note($sformatf("%s: worst unit %0.1f cycles per row", label, worst));
  endtask

  // Tests

  task automatic test_workload();
    real  worst;
    real  full_start_ns;
    real  full_end_ns;
    real  idle_start_ns;
    real  idle_end_ns;
    int   rows;
    watchdog = 12000;
    start(13, 14, 33, 4, 47, 30, 12);
    run_phase(0);
    check_row_cycles(16'hffff, 260.0, "steady state from row 3", worst);
    $display("FIGURE row_cycles %0.1f", worst);
    full_start_ns = 0.0;
    full_end_ns = 1.0e12;
    for (int unit = 0; unit < units; unit++) begin
      rows = model_rows_started(unit);
      if (model_row_time(unit, 3) > full_start_ns)
        full_start_ns = model_row_time(unit, 3);
      if (model_row_time(unit, rows - 1) < full_end_ns)
        full_end_ns = model_row_time(unit, rows - 1);
    end
    wait_cycles(200);
    idle_start_ns = $realtime;
    wait_cycles(1000);
    idle_end_ns = $realtime;
    $display("FIGURE full_start_ns %0d", $rtoi(full_start_ns));
    $display("FIGURE full_end_ns %0d", $rtoi(full_end_ns));
    $display("FIGURE idle_start_ns %0d", $rtoi(idle_start_ns));
    $display("FIGURE idle_end_ns %0d", $rtoi(idle_end_ns));
    finish(1);
  endtask

  task automatic test_r4_rl16();
    real worst;
    watchdog = 9000;
    start(15, 16, 36, 5, 52, 32, 16);
    run_phase(0);
    check_row_cycles(16'hffff, 260.0, "R = 4 at RL 16", worst);
    $display("r4 row cycles %0.1f", worst);
    finish(1);
  endtask

  task automatic test_mixed();
    watchdog = 30000;
    u_result.stall_mode = u_result.STALL_RANDOM;
    start(15, 10, 24, 3, 34, 20, 8);
    run_phase(0);
    finish(1);
  endtask

  task automatic test_slow_group();
    real worst;
    int  acts_before;
    int  precharges_before;
    int  acts;
    int  precharges;
    int  beats;
    int  rows;
    watchdog = 30000;
    start(11, 14, 33, 4, 47, 30, 10);
    run_phase(0);
    check_row_cycles(16'heeee, 260.0, "R = 8 groups beside the R = 1 groups", worst);
    if (level_max != 8)
      fail($sformatf("no ring was seen full: largest LEVEL entry %0d", level_max));
    note("a ring was seen holding 8 descriptors");

    // One group alone with every timing 1
    // Rows alternate between two banks and then stay on one, so each ACT and PRE follows
    // the group's previous grant as closely as the slots allow.
    program_timing(1, 1, 1, 1, 1, 1, 8);
    acts_before = u_dram1.group_acts[1];
    precharges_before = u_dram1.group_precharges[1];
    beats = load_expected(1);
    beats += load_expected(2);
    rows = phase_pushes(1) + phase_pushes(2);
    note($sformatf("phases 1 and 2: %0d rows for unit 5 alone, %0d result beats expected", rows, beats));
    start_push(1);
    wait (push_served == push_requests);
    start_push(2);
    wait_results("phases 1 and 2");
    wait_cycles(64);
    acts = u_dram1.group_acts[1] - acts_before;
    precharges = u_dram1.group_precharges[1] - precharges_before;
    if (acts != rows)
      fail($sformatf("unit 5 had %0d ACTs for %0d rows", acts, rows));
    if (precharges != rows)
      fail($sformatf("unit 5 had %0d PREs for %0d rows", precharges, rows));
    note($sformatf("unit 5: %0d rows, %0d ACTs, %0d PREs", rows, acts, precharges));

    // One group alone on one bank at an even tRP
    // Each next row waits only for tRP after the PRE of the row before, so its ACT must take the
    // first ACT slot at or after tRP. PRE takes slot 4, and tRP 16 puts the due slot on slot 4
    // as well, where an ACT one cycle late still finds a slot and shows.
    program_timing(7, 16, 20, 2, 30, 8, 8);
    beats = load_expected(3);
    rows = phase_pushes(3);
    note($sformatf("phase 3: %0d rows for unit 5 alone on bank 0, %0d result beats expected", rows, beats));
    u_dram1.set_prompt_check(1);
    start_push(3);
    wait_results("phase 3");
    u_dram1.set_prompt_check(0);
    if (u_dram1.prompt_acts < rows - 1)
      fail($sformatf("only %0d of the %0d ACTs that followed a PRE on the same bank were held by tRP alone",
                     u_dram1.prompt_acts, rows - 1));
    note($sformatf("unit 5: %0d ACTs each in the first ACT slot that tRP allowed", u_dram1.prompt_acts));
    finish(1);
  endtask

  task automatic test_core_reset();
    int prea_before [4];
    int beats;
    int reads_before;
    int acts_before;
    int act_at;
    int release_at;
    watchdog = 20000;
    start(13, 12, 30, 4, 42, 28, 13);
    u_result.ignore = 1;
    start_push(0);
    wait_reads(0, 160 + int'(seed % 32));
    abort_pusher();
    core_reset(3);
    u_result.clear();
    u_result.ignore = 0;
    beats = load_expected(1);
    note($sformatf("phase 1: %0d descriptors, %0d result beats expected", phase_pushes(1), beats));
    fork
      u_act.write_all();
    join_none
    wait_act_ready("core reset release");
    start_push(1);
    wait_results("phase 1");

    // Stream rows on bank 0 with tRC longer than the other recovery terms
    program_timing(2, 2, 3, 3, 100, 20, 8);
    u_result.ignore = 1;
    reads_before = model_reads(0);
    start_push(2);
    wait (push_served == push_requests);
    wait_reads(0, reads_before + 200);

    // Reset just after an ACT
    acts_before = u_dram0.acts;
    act_at = cycle;
    while (u_dram0.acts == acts_before) begin
      @(posedge sample_clk);
      if (cycle - act_at > 2000)
        fail("no ACT on channel 0 in 2000 cycles of phase 2");
    end
    act_at = cycle;
    wait_cycles(int'(seed % 3));
    core_reset(1);
    note($sformatf("rst_n asserted %0d cycles after an ACT on channel 0", cycle - act_at));
    release_at = cycle;
    u_result.clear();
    u_result.ignore = 0;
    beats = load_expected(3);
    note($sformatf("phase 3: %0d descriptors, every unit starting on bank 0, %0d result beats expected", phase_pushes(3), beats));
    wait_act_ready("core reset release");
    start_push(3);

    // First ACT after the recovery
    acts_before = u_dram0.acts;
    while (u_dram0.acts == acts_before)
      @(posedge sample_clk);
    if (cycle - release_at < 100)
      fail($sformatf("first ACT on channel 0 only %0d cycles after release, tRC is 100", cycle - release_at));
    note($sformatf("first ACT on channel 0 %0d cycles after release", cycle - release_at));
    wait_results("phase 3");

    // Recover with tRAS above tRC and every other term
    // The DRAM models fail any command before the recovery ends. Wait for each PREA.
    program_timing(2, 2, 60, 3, 20, 20, 8);
    for (int channel = 0; channel < channels; channel++)
      prea_before[channel] = model_prea_cycle(channel);
    core_reset(2);
    u_result.ignore = 0;
    release_at = cycle;
    wait_act_ready("core reset release");
    for (int channel = 0; channel < channels; channel++) begin
      while (model_prea_cycle(channel) == prea_before[channel]) begin
        @(posedge sample_clk);
        if (cycle - release_at > recovery_bound() + 64)
          fail($sformatf("no PREA on channel %0d %0d cycles after release, the recovery is %0d",
                         channel, cycle - release_at, recovery_bound()));
      end
    end
    note($sformatf("PREA on every channel by %0d cycles after release, recovery %0d from tRAS",
                   cycle - release_at, recovery_bound()));

    // Pulses across exactly one core edge and between two edges
    fill_after_short_reset(4, 1);
    fill_after_short_reset(5, 0);
    finish(refused_pushed == 16'd0);
  endtask

  // Pulse rst_n low across exactly one rising core_clk edge, or between two edges
  task automatic short_core_reset(input bit across_edge);
    @(posedge core_clk);
    #(0.1 * period_ns);
    rst_n = 1'b0;
    models_reset_assert();
    if (across_edge) begin
      @(posedge core_clk);
      #(SAMPLE_LEAD_NS);
    end else begin
      #(0.7 * period_ns);
    end
    rst_n = 1'b1;
    models_reset_release();
    for (int unit = 0; unit < 16; unit++) begin
      pushed[unit] = 0;
      room[unit] = 0;
    end
  endtask

  // Fill unit 5 after a core reset pulse of one edge or less
  // The partition gives four descriptor credits per group after any reset, so unit 5 holds
  // exactly 12 descriptors (8 in its ring, 4 in its FIFO) and must refuse the 13th and 14th.
  task automatic fill_after_short_reset(input int phase, input bit across_edge);
    logic [1:0] response;
    int         taken_edge;
    int         count;
    int         beats;
    string      pulse;
    if (across_edge)
      pulse = "across one core edge";
    else
      pulse = "between two core edges";
    set_ctrl(4'h0);
    wait_idle("disabling every channel");
    short_core_reset(across_edge);
    note($sformatf("rst_n pulsed %s", pulse));
    wait_cycles(300);

    // Push rows 100 to 113 to unit 5
    count = 0;
    for (int line = 0; line < desc_count; line++) begin
      if (int'(desc_line[line][39:36]) != phase)
        continue;
      if (desc_line[line][35:0] != {4'd5, fill_row(count)})
        fail($sformatf("desc.hex line %0d is not row %0d of unit 5", line + 1, 100 + count));
      push_line(line, OKAY);
      count++;
    end
    for (int extra = count; extra < count + 2; extra++) begin
      u_axi.write(ADDR_DESC + 12'h014, fill_row(extra), 4'hf, response, taken_edge);
      if (response != SLVERR)
        fail($sformatf("push %0d to DESC[5] after a core reset pulse %s answered %s, expected SLVERR with 12 descriptors held",
                       extra + 1, pulse, response_name(response)));
    end
    expect_register(ADDR_ERROR, 32'h0020_0000, "ERROR after pushes 13 and 14 to unit 5");
    expect_register(ADDR_LEVEL + 12'h004, 32'h0000_0080, "LEVEL[1] with unit 5 full");
    axi_write(ADDR_ERROR, 32'h0020_0000, OKAY);
    note($sformatf("unit 5 took %0d descriptors after the pulse and refused the next two", count));

    // Run the rows in push order
    beats = load_expected(phase);
    note($sformatf("phase %0d: %0d descriptors, %0d result beats expected", phase, count, beats));
    set_ctrl(4'hf);
    wait_results($sformatf("phase %0d", phase));
  endtask

  task automatic test_cfg_reset();
    int beats;
    int pulses;
    watchdog = 30000;

    // Short pulses, with the write waiting across the release or offered at it
    pulses = 4 * short_cfg_pulse;
    for (int pulse = 0; pulse < pulses; pulse++)
      cfg_pulse_write(pulse / 4 + 1, pulse % 4 >= 2, pulse % 2 == 1, 4'(pulse % 15 + 1));

    // Longer pulses, with the write offered in the cycle after the fall
    for (int pulse = pulses; pulse < pulses + 2 * (long_cfg_pulse - short_cfg_pulse); pulse++)
      cfg_pulse_write(short_cfg_pulse + 1 + (pulse - pulses) / 2, pulse % 2 == 1, 0, 4'(pulse % 15 + 1));
    note($sformatf("cfg_rst_n pulses of 1 to %0d core cycles, each CTRL write answered OKAY and applied", long_cfg_pulse));

    start(5, 14, 33, 4, 47, 30, 16);
    beats = load_expected(0);
    note($sformatf("phase 0: %0d descriptors, %0d result beats expected", phase_pushes(0), beats));
    start_push(0);
    wait_reads(0, 160 + int'(seed % 32));
    pause_pusher();
    @(negedge core_clk);
    #(0.3 * period_ns);
    cfg_rst_n = 1'b0;
    cfg_defaults();
    note("cfg_rst_n asserted");
    repeat (40) @(negedge core_clk);
    #(0.3 * period_ns);
    cfg_rst_n = 1'b1;
    note("cfg_rst_n released");
    program_timing(5, 14, 33, 4, 47, 30, 16);
    set_ctrl(4'hf);
    expect_register(ADDR_CTRL, 32'h0000_000f, "CTRL after reprogramming");
    resume_pusher();
    wait_results("phase 0");
    finish(refused_pushed == 16'd0);
  endtask

  // Write CTRL across a cfg_rst_n pulse
  // cfg_rst_n falls just before a core edge, which is a cfg_clk edge or the core edge between two,
  // and stays low for the given core cycles. The write is offered from the cycle after the fall,
  // or first at the release. The slave must take it only after it has left reset.
  task automatic cfg_pulse_write(input int cycles, input bit on_edge, input bit at_release, input logic [3:0] enables);
    int    ticket;
    int    released_at;
    string pulse;
    string offer;
    pulse = $sformatf("a %0d-cycle cfg_rst_n pulse that falls before the core edge between two cfg_clk edges", cycles);
    if (on_edge)
      pulse = $sformatf("a %0d-cycle cfg_rst_n pulse that falls before a cfg_clk edge", cycles);
    offer = "from the cycle after the fall of";
    if (at_release)
      offer = "at the release of";

    // Fall just before the chosen edge
    do
      @(negedge core_clk);
    while (cfg_clk_out !== !on_edge);
    #(0.3 * period_ns);
    cfg_rst_n = 1'b0;
    cfg_defaults();

    // Offer the write and release
    ticket = -1;
    for (int each = 0; each < cycles; each++) begin
      @(negedge core_clk);
      if (each == 0 && !at_release)
        ticket = u_axi.post_write(ADDR_CTRL, {28'd0, enables}, 4'hf, 0, 0, 0, 1);
    end
    #(0.3 * period_ns);
    if (ticket >= 0 && u_axi.write_finished > ticket)
      fail($sformatf("CTRL write answered during %s", pulse));
    cfg_rst_n = 1'b1;
    if (at_release)
      ticket = u_axi.post_write(ADDR_CTRL, {28'd0, enables}, 4'hf, 0, 0, 0, 1);
    released_at = cycle;

    // Wait for the response and read CTRL back
    while (u_axi.write_finished <= ticket) begin
      @(posedge sample_clk);
      if (cycle - released_at > 64)
        fail($sformatf("CTRL write offered %s %s not answered 64 cycles after the release", offer, pulse));
    end
    if (u_axi.write_response[ticket] != OKAY)
      fail($sformatf("CTRL write across %s answered %s, expected OKAY", pulse, response_name(u_axi.write_response[ticket])));
    reg_ctrl = {28'd0, enables};
    for (int channel = 0; channel < 4; channel++)
      model_set_enable(channel, enables[channel]);
    expect_register(ADDR_CTRL, {28'd0, enables}, $sformatf("CTRL written across %s", pulse));
  endtask

  task automatic test_refused();
    watchdog = 30000;
    u_result.stall_mode = u_result.STALL_RANDOM;
    start(13, 12, 28, 4, 40, 24, 11);
    run_phase(0);
    if (refused_pushed == 16'd0)
      fail("the case holds no descriptor that runs past word 1023");
    note($sformatf("units with refused descriptors: %04x", refused_pushed));
    wait_cycles(16);
    expect_register(ADDR_ERROR, {16'd0, refused_pushed}, "ERROR after refused descriptors");
    axi_write(ADDR_ERROR, {16'd0, refused_pushed}, OKAY);
    expect_register(ADDR_ERROR, 32'd0, "ERROR after clearing");
    refused_pushed = 16'd0;
    finish(1);
  endtask

  task automatic test_res_stall();
    int beats;
    int rows_before [16];
    int rows;
    int least;
    int waited;
    watchdog = 40000;
    u_result.stall_mode = u_result.STALL_LONG;
    start(13, 12, 28, 4, 40, 24, 9);
    run_phase(0);

    // Hold the stream and overfill the slots
    u_result.stall_mode = u_result.STALL_HOLD;
    for (int unit = 0; unit < units; unit++)
      rows_before[unit] = model_done(unit);
    beats = load_expected(1);
    beats += load_expected(2);
    note($sformatf("phases 1 and 2: %0d descriptors, %0d result beats expected, result stream held",
                   phase_pushes(1) + phase_pushes(2), beats));
    start_push(1);
    wait (push_served == push_requests);
    start_push(2);

    // Wait for the slots to fill
    waited = 0;
    do begin
      wait_cycles(64);
      waited += 64;
      least = 1000;
      for (int unit = 0; unit < units; unit++)
        if (model_done(unit) - rows_before[unit] < least)
          least = model_done(unit) - rows_before[unit];
    end while (least < 16 && waited < 8000);
    if (least < 16)
      fail($sformatf("a unit read only %0d rows in %0d cycles of a held result stream, too few to fill its 16 slots", least, waited));
    note($sformatf("every unit has read 16 rows after %0d cycles of a held result stream", waited));

    // Check closing rows against the slots
    // The drain may already hold one set of a unit, whose slot is then free again.
    wait_cycles(800);
    for (int unit = 0; unit < units; unit++) begin
      rows = model_done(unit) - rows_before[unit];
      if (rows > 17)
        fail($sformatf("unit %0d read %0d closing rows while the result stream was held, more than its 16 slots and one set in the drain",
                       unit, rows));
    end
    if (u_result.checked != expect_count - beats)
      fail("beats were taken while res_ready was held low");
    note("no unit read a closing row beyond its slots");

    // Release and drain the stream
    u_result.stall_mode = u_result.STALL_RANDOM;
    wait_results("phases 1 and 2");
    finish(1);
  endtask

  // Fetch credits and result slots after short core reset pulses
  // Each pulse cuts a phase while the result stream is held and the host keeps writing
  // activation banks 0 and 1, so that units hold filled slots and fetches wait in the store.
  // The next phases must then give every unit exactly its 16 slots and exact sums in order.
  task automatic test_reset_credits();
    watchdog = 40000;
    start(13, 12, 28, 4, 40, 24, 9);
    u_act.gap_percent = 25;
    fork
      u_act.rewrite_loop(0);
    join_none
    cut_by_pulse(0, 0, 6, 1);
    refill_slots("a pulse across one core edge");
    cut_by_pulse(1, 2, 14, 0);
    refill_slots("a pulse between two core edges");
    u_act.looping = 0;
    wait_cycles(16);
    note($sformatf("%0d activation beats written in all, ACTs cut by the pulses %0d %0d %0d %0d", u_act.beats,
                   u_dram0.cut_acts, u_dram1.cut_acts, u_dram2.cut_acts, u_dram3.cut_acts));
    finish(1);
  endtask

  // Let the pusher take a phase's lines again
  function automatic void rearm_phase(int phase);
    for (int line = 0; line < desc_count; line++)
      if (int'(desc_line[line][39:36]) == phase)
        line_done[line] = 0;
  endfunction

  function automatic int slowest_unit(int rows_before [16]);
    int slowest;
    slowest = 0;
    for (int unit = 1; unit < units; unit++)
      if (model_done(unit) - rows_before[unit] < model_done(slowest) - rows_before[slowest])
        slowest = unit;
    return slowest;
  endfunction

  // Push phases with the stream held and wait for every unit to read some closing rows
  task automatic hold_and_push(input int first_phase, input int last_phase, input int rows, input string what,
                               output int rows_before [16]);
    int waited;
    int slowest;
    u_result.stall_mode = u_result.STALL_HOLD;
    for (int unit = 0; unit < units; unit++)
      rows_before[unit] = model_done(unit);
    for (int phase = first_phase; phase <= last_phase; phase++) begin
      rearm_phase(phase);
      start_push(phase);
      if (phase < last_phase)
        wait (push_served == push_requests);
    end
    waited = 0;
    slowest = slowest_unit(rows_before);
    while (model_done(slowest) - rows_before[slowest] < rows) begin
      wait_cycles(16);
      waited += 16;
      if (waited > 8000)
        fail($sformatf("%s: unit %0d read only %0d closing rows in %0d cycles of a held stream, expected %0d, with %0d descriptors pushed to it since the last reset",
                       what, slowest, model_done(slowest) - rows_before[slowest], waited, rows, pushed[slowest]));
      slowest = slowest_unit(rows_before);
    end
    note($sformatf("%s: every unit has read %0d closing rows of a held stream after %0d cycles", what, rows, waited));
  endtask

  // Cut phases with a short pulse while slots fill and fetches wait
  task automatic cut_by_pulse(input int first_phase, input int last_phase, input int rows, input bit across_edge);
    int    rows_before [16];
    string pulse;
    pulse = across_edge ? "across one core edge" : "between two core edges";
    u_result.ignore = 1;
    hold_and_push(first_phase, last_phase, rows, first_phase == last_phase ? $sformatf("phase %0d", first_phase)
                  : $sformatf("phases %0d to %0d", first_phase, last_phase), rows_before);
    abort_pusher();
    short_core_reset(across_edge);
    u_result.clear();
    u_result.ignore = 0;
    note($sformatf("rst_n pulsed %s with the stream held and the host writing", pulse));
    wait_cycles(16);
    wait_act_ready($sformatf("a pulse %s", pulse));
  endtask

  // Refill every unit's slots from a held stream, then drain and check the stream
  // The drain takes one set out of its slot before it waits for res_ready, so one unit in all
  // may read a 17th closing row.
  task automatic refill_slots(input string after);
    int rows_before [16];
    int rows;
    int extra;
    int beats;
    int checked_before;
    checked_before = u_result.checked;
    beats = load_expected(1) + load_expected(2);
    note($sformatf("phases 1 and 2 after %s: %0d descriptors, %0d result beats expected, result stream held",
                   after, phase_pushes(1) + phase_pushes(2), beats));
    hold_and_push(1, 2, 16, $sformatf("after %s", after), rows_before);

    // Count closing rows against the slots
    wait_cycles(800);
    extra = 0;
    for (int unit = 0; unit < units; unit++) begin
      rows = model_done(unit) - rows_before[unit];
      if (rows > 17)
        fail($sformatf("unit %0d read %0d closing rows after %s with the stream held, more than its 16 slots and one set in the drain",
                       unit, rows, after));
      extra += rows - 16;
    end
    if (extra > 1)
      fail($sformatf("units read %0d closing rows beyond their 16 slots after %s with the stream held, and the drain holds one set",
                     extra, after));
    if (u_result.checked != checked_before)
      fail("beats were taken while res_ready was held low");
    note($sformatf("after %s every unit filled exactly its 16 slots", after));

    // Drain the slots through their wrap
    u_result.stall_mode = u_result.STALL_RANDOM;
    drain_results($sformatf("phases 1 and 2 after %s", after));
  endtask

  // Wait for the expected beats, and name the units that stop sending
  task automatic drain_results(input string what);
    int    last_checked;
    int    quiet;
    string missing;
    last_checked = u_result.checked;
    quiet = 0;
    while (u_result.outstanding != 0) begin
      @(posedge sample_clk);
      if (u_result.checked != last_checked) begin
        last_checked = u_result.checked;
        quiet = 0;
      end else begin
        quiet++;
      end
      if (quiet > 4000) begin
        missing = "";
        for (int unit = 0; unit < units; unit++)
          if (u_result.expected[unit].size() != 0)
            missing = {missing, $sformatf(" unit %0d (%0d)", unit, u_result.expected[unit].size())};
        fail($sformatf("%s: no beat for 4000 cycles, beats missing from%s", what, missing));
      end
    end
    note($sformatf("%s: all expected beats checked, %0d in all", what, u_result.checked));
  endtask

  task automatic test_contention();
    int bank;
    int line;
    int beats;
    watchdog = 40000;
    u_result.stall_mode = u_result.STALL_RANDOM;
    start(13, 14, 33, 4, 47, 30, 14);
    line = 0;
    while (line < desc_count && int'(desc_line[line][39:36]) != 0)
      line++;
    bank = int'(desc_line[line][27:18]) % 4;
    note($sformatf("host keeps writing activation bank %0d", bank));
    u_act.gap_percent = 5;
    fork
      u_act.rewrite_loop(bank / 2);
    join_none
    run_phase(0);
    u_act.looping = 0;
    wait_cycles(16);
    note($sformatf("%0d activation beats written in all", u_act.beats));

    // Long tRRD and tFAW, with group 0 on one bank asking for PRE after every row
    // Queue the rows with the channels disabled, so that every group asks at once
    program_timing(13, 14, 33, 15, 47, 127, 14);
    set_ctrl(4'h0);
    beats = load_expected(1);
    note($sformatf("phase 1: %0d descriptors pushed with every channel disabled, %0d result beats expected", phase_pushes(1), beats));
    start_push(1);
    wait (push_served == push_requests);
    wait_cycles(64);
    models_grant_check(1);
    set_ctrl(4'hf);
    wait_results("phase 1");
    models_grant_check(0);
    note($sformatf("most grants to other groups while a group asked: %0d %0d %0d %0d",
                   u_dram0.most_grants_passed, u_dram1.most_grants_passed,
                   u_dram2.most_grants_passed, u_dram3.most_grants_passed));
    finish(1);
  endtask

  task automatic test_disable();
    logic [31:0] data;
    int          reads_made;
    int          channel;
    string       fault;
    channel = 1;
    watchdog = 30000;
    start(5, 14, 33, 4, 47, 30, 12);
    void'(load_expected(0));
    start_push(0);
    wait_reads(channel, 160 + int'(seed % 32));
    pause_pusher();
    axi_write(ADDR_CTRL, 32'h0000_000f & ~(32'd1 << channel), OKAY);
    model_set_enable(channel, 0);
    note($sformatf("channel %0d disabled", channel));

    // Poll STATUS until the channel is idle
    reads_made = 0;
    do begin
      axi_read(ADDR_STATUS, data, OKAY);
      for (int other = 0; other < 4; other++)
        if (other != channel && data[other])
          fail($sformatf("STATUS %08x shows enabled channel %0d idle", data, other));
      reads_made++;
      if (reads_made > 400)
        fail($sformatf("channel %0d not idle after %0d STATUS reads", channel, reads_made));
    end while (!data[channel]);
    fault = model_idle_fault(channel);
    if (fault != "")
      fail($sformatf("STATUS shows channel %0d idle but %s", channel, fault));
    model_set_nop_only(channel, 1);
    note($sformatf("channel %0d idle after %0d STATUS reads", channel, reads_made));

    // Hold it idle while the others run
    resume_pusher();
    wait_cycles(300);
    pause_pusher();
    model_set_nop_only(channel, 0);
    set_ctrl(4'hf);
    note($sformatf("channel %0d enabled again", channel));
    resume_pusher();
    wait_results("phase 0");
    shorten_in_flight();
    idle_across_prea();
    finish(1);
  endtask

  // Read STATUS across the recovery PREA with every channel disabled
  // tRP is shorter than the recovery. rst_n falls before a cfg_clk edge or between two, and the
  // reads start 0, 2 or 4 cycles later, since a read takes three cfg_clk cycles. Together they
  // fall on each of the first eight cycles after the PREA. The STATUS monitor judges each read.
  task automatic idle_across_prea();
    logic [31:0] data;
    int          prea_before [4];
    int          release_at;
    int          reads;
    bit          all_seen;
    program_timing(13, 49, 33, 4, 60, 30, 12);
    set_ctrl(4'h0);
    wait_idle("disabling every channel");
    for (int channel = 0; channel < channels; channel++)
      prea_read_offsets[channel] = 32'd0;
    for (int pulse = 0; pulse < prea_pulses && !offsets_covered(); pulse++) begin
      do
        @(posedge sample_clk);
      while (cfg_clk_out !== 1'(pulse % 2));
      for (int channel = 0; channel < channels; channel++)
        prea_before[channel] = model_prea_cycle(channel);
      core_reset(2);
      u_result.ignore = 0;
      release_at = cycle;

      // Read from before the PREA until every channel is idle again
      wait_cycles(recovery_bound() - 16 + 2 * (pulse / 2 % 3));
      reads = 0;
      do begin
        axi_read(ADDR_STATUS, data, OKAY);
        reads++;
        all_seen = 1;
        for (int channel = 0; channel < channels; channel++)
          if (model_prea_cycle(channel) == prea_before[channel])
            all_seen = 0;
        if (cycle - release_at > recovery_bound() + int'(reg_timing0[13:8]) + 128)
          fail($sformatf("STATUS reads %08x %0d cycles after release, expected every channel idle after PREA and tRP",
                         data, cycle - release_at));
      end while (!all_seen || data[3:0] != 4'hf);
      note($sformatf("pulse %0d: %0d STATUS reads, PREA %0d cycles after release, idle %0d cycles after PREA, reads on cycles %08b after it",
                     pulse, reads, u_dram0.prea_cycle - u_dram0.release_cycle, u_dram0.cycle - u_dram0.prea_cycle,
                     prea_read_offsets[0][7:0]));
    end

    // Check that the reads covered the first cycles after each PREA
    if (!offsets_covered())
      fail($sformatf("STATUS reads after %0d pulses fell only on cycles %08b %08b %08b %08b (bit k: k cycles) after the PREA of channels 3 to 0",
                     prea_pulses, prea_read_offsets[3][7:0], prea_read_offsets[2][7:0], prea_read_offsets[1][7:0],
                     prea_read_offsets[0][7:0]));
    note("STATUS idle clear from the recovery PREA until tRP on every channel, read at every cycle 0 to 7 after it");
  endtask

  function automatic bit offsets_covered();
    for (int channel = 0; channel < 4; channel++)
      if (prea_read_offsets[channel][7:0] != 8'hff)
        return 0;
    return 1;
  endfunction

  // Shorten tRCD while the last burst of a row is still in flight
  // Unit 5 runs alone, two rows a phase on bank 0. Channel 1 is disabled after the first ACT
  // and tRCD is shortened. The channel is enabled again a little later in each phase after
  // the first row's last RD, so that the second ACT falls at every point of the RL + 12 cycles
  // in which the scheduler must still use the old tRCD.
  task automatic shorten_in_flight();
    int phase;
    int acts_before;
    int rows_before;
    phase = 1;
    while (phase_pushes(phase) != 0) begin
      // Start from the long tRCD, taken by every scheduler
      program_timing(13, 2, 3, 2, 4, 4, 16);
      while (u_dram1.timing_waiting)
        @(posedge sample_clk);
      void'(load_expected(phase));
      acts_before = u_dram1.group_acts[1];
      rows_before = model_done(5);
      start_push(phase);

      // Disable the channel and shorten tRCD under the first row
      while (u_dram1.group_acts[1] == acts_before)
        @(posedge sample_clk);
      set_ctrl(4'hd);
      program_timing(5, 2, 3, 2, 4, 4, 16);

      // Enable it again after the first row's last RD
      while (model_done(5) == rows_before)
        @(posedge sample_clk);
      wait_cycles(2 * (phase - 1));
      set_ctrl(4'hf);
      wait_results($sformatf("phase %0d", phase));
      note($sformatf("phase %0d: second ACT %0d cycles after the first row's last RD", phase, u_dram1.rd_gap));
      phase++;
    end

    // Check that the phases reached the last frame of the burst's flight
    if (u_dram1.flight_acts == 0)
      fail("no second ACT fell while the first row's last burst was in flight");
    if (u_dram1.flight_latest < u_dram1.t_rl + 12 - 8)
      fail($sformatf("the latest second ACT in flight came %0d cycles after the last RD, short of the last 8 cycles of RL + 12",
                     u_dram1.flight_latest));
    note($sformatf("%0d ACTs while a burst was in flight and a shorter tRCD waited, the latest %0d cycles after its RD",
                   u_dram1.flight_acts, u_dram1.flight_latest));
  endtask

  task automatic test_both_resets();
    logic [31:0] timing0;
    int          release_at;
    int          acts_before;
    int          pushes_before;
    int          beats;
    watchdog = 30000;
    ready_check_from_fall = 1;
    start(13, 14, 33, 4, 47, 30, 15);
    if (phase_pushes(0) != 0)
      run_phase(0);
    wait_cycles(64);
    note($sformatf("AXI slave idle: awready %b wready %b arready %b", axi_awready, axi_wready, axi_arready));
    @(negedge core_clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    models_reset_assert();
    for (int channel = 0; channel < 4; channel++)
      model_set_enable(channel, 0);
    for (int unit = 0; unit < 16; unit++) begin
      pushed[unit] = 0;
      room[unit] = 0;
    end
    reg_ctrl = 32'd0;
    reg_timing0 = TIMING0_RESET;
    reg_timing1 = TIMING1_RESET;
    refused_pushed = 16'd0;
    note("rst_n and cfg_rst_n asserted");

    // Leave a write waiting on the bus across the release
    timing0 = {4'd0, 4'd4, 2'd0, 6'd33, 2'd0, 6'd14, 2'd0, 6'd13};
    fork
      begin
        wait_cycles(20);
        @(negedge core_clk);
        axi_write(ADDR_TIMING0, timing0, OKAY, 4'hf, 0, 0, 0, 1);
        waiting_write_done = 1;
        note("write waiting across the release completed");
      end
    join_none
    repeat (40) @(negedge core_clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    models_reset_release();
    note("rst_n and cfg_rst_n released");
    wait_act_ready("release of both resets");
    wait (waiting_write_done);
    program_timing(13, 14, 33, 4, 47, 30, 15);
    set_ctrl(4'hf);
    write_activations();
    run_phase(1);

    // tRP longer than the recovery, with rows pushed while the recovery runs
    program_timing(4, 63, 8, 2, 12, 16, 16);
    core_reset(2);
    u_result.ignore = 0;
    release_at = cycle;
    wait_act_ready("core reset release");
    acts_before = u_dram0.acts;
    beats = load_expected(2);
    note($sformatf("phase 2: %0d descriptors, %0d result beats expected", phase_pushes(2), beats));
    pushes_before = pushes;
    start_push(2);
    while (u_dram0.acts == acts_before)
      @(posedge sample_clk);
    note($sformatf("first ACT on channel 0 %0d cycles after release and %0d after PREA, %0d of %0d rows pushed by then",
                   cycle - release_at, u_dram0.last_act - u_dram0.prea_cycle, pushes - pushes_before, phase_pushes(2)));
    wait_results("phase 2");
    finish(1);
  endtask

  // Register map, back-to-back pushes, full ring and pushes in reset
  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    int          write_edge;
    int          read_edge;
    real         read_ns;
    int          count [16];
    int          line;
    int          unit;
    int          full_unit;
    int          lag;
    int          aw_lag;
    int          w_lag;
    logic [31:0] timing0;
    logic [31:0] timing1;
    int          ticket;
    int          lead;
    int          fell_at;
    int          fell_edges;
    int          late_answers;
    watchdog = 30000;

    // Reset values
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CTRL, 32'd0, "CTRL reset value");
    expect_register(ADDR_ERROR, 32'd0, "ERROR reset value");
    expect_register(ADDR_TIMING0, TIMING0_RESET, "TIMING0 reset value");
    expect_register(ADDR_TIMING1, TIMING1_RESET, "TIMING1 reset value");
    for (int channel = 0; channel < channels; channel++)
      expect_register(ADDR_LEVEL + 12'(4*channel), 32'd0, "LEVEL reset value");
    for (int poll = 0; poll < polls; poll++) begin
      axi_read(ADDR_STATUS, data, OKAY);
      if (data == 32'h0000_000f)
        break;
    end
    if (data != 32'h0000_000f)
      fail($sformatf("STATUS reads %08x with every channel disabled, expected 0000000f", data));
    note("reset values read back");

    // Read-write fields, reserved bits and read-only registers
    axi_write(ADDR_TIMING0, 32'hffff_ffff, OKAY);
    expect_register(ADDR_TIMING0, 32'h0f3f_3f3f, "TIMING0 written with ones");
    axi_write(ADDR_TIMING1, 32'hffff_ffff, OKAY);
    expect_register(ADDR_TIMING1, 32'h001f_7f7f, "TIMING1 written with ones");
    axi_write(ADDR_TIMING0, 32'h0a15_2a05, OKAY);
    expect_register(ADDR_TIMING0, 32'h0a15_2a05, "TIMING0 pattern");
    axi_write(ADDR_TIMING1, 32'h000a_2a55, OKAY);
    expect_register(ADDR_TIMING1, 32'h000a_2a55, "TIMING1 pattern");
    axi_write(ADDR_CTRL, 32'hffff_fff0, OKAY);
    expect_register(ADDR_CTRL, 32'd0, "CTRL reserved bits");
    axi_write(ADDR_ID, 32'h0000_0000, OKAY);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    axi_write(ADDR_STATUS, 32'hffff_ffff, OKAY);
    axi_write(ADDR_LEVEL, 32'hffff_ffff, OKAY);
    expect_register(ADDR_LEVEL, 32'd0, "LEVEL after a write");
    expect_register(ADDR_DESC + 12'h004, 32'd0, "DESC read");

    // Unmapped addresses and partial strobes
    axi_write(12'h018, 32'h1, SLVERR);
    axi_write(12'h030, 32'h1, SLVERR);
    axi_write(12'h140, 32'h1, SLVERR);
    axi_write(12'hffc, 32'h1, SLVERR);
    axi_read(12'h01c, data, SLVERR);
    axi_read(12'h0fc, data, SLVERR);
    axi_read(12'h800, data, SLVERR);
    axi_write(ADDR_TIMING0, 32'h0102_0304, SLVERR, 4'h7);
    axi_write(ADDR_CTRL, 32'h0000_000f, SLVERR, 4'h1);
    expect_register(ADDR_TIMING0, 32'h0a15_2a05, "TIMING0 after a partial-strobe write");
    expect_register(ADDR_CTRL, 32'd0, "CTRL after a partial-strobe write");
    axi_write(ADDR_DESC, 32'h0000_0000, SLVERR, 4'he);
    expect_register(ADDR_LEVEL, 32'd0, "LEVEL after a partial-strobe push");

    // Write and read in one cycle
    fork
      u_axi.write(ADDR_TIMING1, 32'h0010_3c4b, 4'hf, write_response, write_edge);
      u_axi.read(ADDR_TIMING1, read_data, read_response, read_edge, read_ns);
    join
    if (write_response != OKAY || read_response != OKAY)
      fail("write and read in one cycle not answered OKAY");
    if (read_edge >= write_edge && read_data != 32'h0010_3c4b)
      fail($sformatf("read taken with or after a write returned %08x, expected the new value 00103c4b", read_data));
    if (read_edge < write_edge && read_data != 32'h000a_2a55)
      fail($sformatf("read taken before a write returned %08x, expected the old value 000a2a55", read_data));
    note($sformatf("write and read in one cycle: write taken at edge %0d, read at %0d, read %08x",
                   write_edge, read_edge, read_data));
    reg_timing1 = 32'h0010_3c4b;
    expect_register(ADDR_ERROR, 32'd0, "ERROR after register tests");
    note("register map checked");

    // Split address and data phases
    for (int round = 0; round < 12; round++) begin
      aw_lag = round % 6 < 3 ? 0 : round % 3 + 1;
      w_lag = round % 6 < 3 ? round % 3 + 1 : 0;
      timing0 = {4'd0, 4'(round + 1), 2'd0, 6'(3*round + 5), 2'd0, 6'(2*round + 7), 2'd0, 6'(round + 9)};
      timing1 = {11'd0, 5'(8 + round % 9), 1'b0, 7'(4*round + 11), 1'b0, 7'(5*round + 13)};
      axi_write(ADDR_TIMING0, timing0, OKAY, 4'hf, aw_lag, w_lag, round % 2);
      axi_write(ADDR_TIMING1, timing1, OKAY, 4'hf, w_lag, aw_lag, 0);
      if (round % 3 == 2) begin
        axi_write(12'h018, 32'hffff_ffff, SLVERR, 4'hf, aw_lag, w_lag, 0);
        axi_write(ADDR_TIMING0, ~timing0, SLVERR, 4'h7, w_lag, aw_lag, 0);
      end
      expect_register(ADDR_TIMING0, timing0, $sformatf("TIMING0 written with AWVALID %0d and WVALID %0d cycles late", aw_lag, w_lag));
      expect_register(ADDR_TIMING1, timing1, $sformatf("TIMING1 written with AWVALID %0d and WVALID %0d cycles late", w_lag, aw_lag));
    end

    // Back-to-back writes to different registers
    for (int round = 0; round < 4; round++) begin
      timing0 = {4'd0, 4'(round + 2), 2'd0, 6'(round + 20), 2'd0, 6'(round + 30), 2'd0, 6'(round + 40)};
      timing1 = {11'd0, 5'(round + 10), 1'b0, 7'(round + 50), 1'b0, 7'(round + 60)};
      fork
        axi_write(ADDR_TIMING0, timing0, OKAY, 4'hf, round % 2, 0, 0);
        axi_write(ADDR_TIMING1, timing1, OKAY, 4'hf, 0, round / 2, 0);
        axi_write(ADDR_ERROR, 32'hffff_ffff, OKAY, 4'hf, round / 2, round % 2, 0);
      join
      expect_register(ADDR_TIMING0, timing0, "TIMING0 after back-to-back writes");
      expect_register(ADDR_TIMING1, timing1, "TIMING1 after back-to-back writes");
    end
    expect_register(ADDR_ERROR, 32'd0, "ERROR after split and back-to-back writes");
    note("writes with address and data apart, and back-to-back writes, checked");

    // Back-to-back pushes with every channel disabled
    program_timing(13, 14, 33, 4, 47, 30, 12);
    write_activations();
    for (int each = 0; each < 16; each++)
      count[each] = 0;
    lag = 0;
    for (line = 0; line < desc_count; line++) begin
      unit = int'(desc_line[line][35:32]);
      if (int'(desc_line[line][39:36]) != 0 || count[unit] >= 12)
        continue;
      push_line(line, OKAY, lag % 3 == 1 ? 1 : 0, lag % 3 == 2 ? 1 : 0, lag % 4 == 3 ? 2 : 0);
      count[unit]++;
      lag++;
    end
    wait_cycles(40);
    for (int channel = 0; channel < channels; channel++) begin
      axi_read(ADDR_LEVEL + 12'(4*channel), data, OKAY);
      for (int group = 0; group < 4; group++) begin
        unit = 4*channel + group;
        if (refused_pushed[unit])
          continue;
        if (int'(data[4*group +: 4]) != (count[unit] > 4 ? count[unit] - 4 : 0))
          fail($sformatf("LEVEL[%0d] %08x: unit %0d shows %0d waiting after %0d pushes, expected %0d",
                         channel, data, unit, data[4*group +: 4], count[unit], count[unit] > 4 ? count[unit] - 4 : 0));
      end
    end
    note($sformatf("%0d back-to-back pushes each queued once", pushes));

    // Push to a full ring
    full_unit = -1;
    for (int each = 0; each < 16; each++)
      if (count[each] == 12 && full_unit < 0)
        full_unit = each;
    if (full_unit >= 0) begin
      axi_write(ADDR_DESC + 12'(4*full_unit), 32'd0, SLVERR);
      expect_register(ADDR_ERROR, (32'h1_0000 << full_unit) | {16'd0, refused_pushed}, "ERROR after a push to a full ring");
      axi_write(ADDR_ERROR, 32'h1_0000 << full_unit, OKAY);
      note($sformatf("push to the full ring of unit %0d answered SLVERR", full_unit));
    end

    // Run the pushed rows, then the rest of the phase
    u_result.stall_mode = u_result.STALL_RANDOM;
    void'(load_expected(0));
    set_ctrl(4'hf);
    start_push(0);
    wait_results("phase 0");
    wait_cycles(16);
    expect_register(ADDR_ERROR, {16'd0, refused_pushed}, "ERROR after phase 0");
    axi_write(ADDR_ERROR, 32'hffff_ffff, OKAY);
    expect_register(ADDR_ERROR, 32'd0, "ERROR after clearing every bit");
    refused_pushed = 16'd0;

    // Fill one ring with the channel disabled, then push into it and during a core reset
    set_ctrl(4'h0);
    for (int poll = 0; poll < polls; poll++) begin
      axi_read(ADDR_STATUS, data, OKAY);
      if (data == 32'h0000_000f)
        break;
    end
    if (data != 32'h0000_000f)
      fail($sformatf("STATUS reads %08x after disabling every channel", data));
    for (int push = 0; push < ring_pushes; push++) begin
      axi_write(ADDR_DESC + 12'h004, 32'h1000_0000 | 32'(push), OKAY, 4'hf, push % 2, 0, 0);
      model_add_row(1, 32'h1000_0000 | 32'(push));
      pushes++;
    end
    wait_cycles(16);
    expect_register(ADDR_LEVEL, 32'h0000_0080, "LEVEL after 12 pushes to unit 1");
    axi_write(ADDR_DESC + 12'h004, 32'h1000_0000, SLVERR);
    expect_register(ADDR_ERROR, 32'h0002_0000, "ERROR after a push to the full ring of unit 1");
    axi_write(ADDR_ERROR, 32'h0002_0000, OKAY);
    expect_register(ADDR_ERROR, 32'd0, "ERROR after clearing bit 17");
    note("full ring answered SLVERR and flagged in ERROR");
    @(negedge core_clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    models_reset_assert();
    for (int each = 0; each < 16; each++) begin
      pushed[each] = 0;
      room[each] = 0;
    end
    wait_cycles(24);
    axi_read(ADDR_STATUS, data, OKAY);
    if (!data[8])
      fail($sformatf("STATUS %08x does not show the core domain in reset", data));
    axi_write(ADDR_DESC + 12'h008, 32'h1000_0000, SLVERR);
    axi_write(ADDR_DESC + 12'h008, 32'h1000_0000, SLVERR, 4'hf, 1, 0, 1);
    expect_register(ADDR_ERROR, 32'd0, "ERROR after pushes during core reset");
    @(negedge core_clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    models_reset_release();
    wait_act_ready("core reset release");
    wait_cycles(8);
    for (int channel = 0; channel < channels; channel++)
      expect_register(ADDR_LEVEL + 12'(4*channel), 32'd0, "LEVEL after core reset");
    note("pushes during core reset answered SLVERR, rings emptied by the reset");

    // Refuse pushes answered after rst_n falls, and drop act_ready at its first edge
    // rst_n falls before a cfg_clk edge or between two. The push is offered in the cycle after
    // the fall or up to three cycles before it. One answered after the fall must be SLVERR,
    // since the reset empties the rings.
    ready_check_from_fall = 1;
    late_answers = 0;
    for (int pulse = 0; pulse < 5 * divider_phases; pulse++) begin
      lead = pulse / 2 - 1;
      do
        @(negedge core_clk);
      while (cfg_clk_out !== (!pulse[0] ^ (lead > 0 && lead % 2 == 1)));
      if (lead >= 0) begin
        ticket = u_axi.post_write(ADDR_DESC + 12'h00c, 32'h1000_0000 | 32'(pulse), 4'hf, 0, 0, 0, 1);
        repeat (lead) @(negedge core_clk);
      end
      #(0.3 * period_ns);
      rst_n = 1'b0;
      models_reset_assert();
      fell_at = cycle;
      fell_edges = u_axi.edges;
      @(negedge core_clk);
      if (lead < 0)
        ticket = u_axi.post_write(ADDR_DESC + 12'h00c, 32'h1000_0000 | 32'(pulse), 4'hf, 0, 0, 0, 1);
      while (u_axi.write_finished <= ticket) begin
        @(posedge sample_clk);
        if (cycle - fell_at > 64)
          fail("push offered at the fall of rst_n not answered in 64 cycles");
      end
      if (u_axi.answer_edge[ticket] > fell_edges) begin
        late_answers++;
        if (u_axi.write_response[ticket] != SLVERR)
          fail($sformatf("push taken at cfg_clk edge %0d and answered at edge %0d after rst_n fell got %s, expected SLVERR",
                         u_axi.write_edge[ticket] - fell_edges, u_axi.answer_edge[ticket] - fell_edges,
                         response_name(u_axi.write_response[ticket])));
      end
      @(negedge core_clk);
      #(0.3 * period_ns);
      rst_n = 1'b1;
      models_reset_release();
      wait_act_ready("core reset release");
    end
    if (late_answers == 0)
      fail("no push was answered after rst_n fell");
    wait_cycles(8);
    expect_register(ADDR_ERROR, 32'd0, "ERROR after pushes around the fall of rst_n");
    expect_register(ADDR_LEVEL, 32'd0, "LEVEL[0] after pushes around the fall of rst_n");
    note($sformatf("%0d pushes answered after rst_n fell, each SLVERR, and LEVEL empty after the resets", late_answers));

    // Enable again: nothing may run
    set_ctrl(4'hf);
    wait_cycles(400);
    if (phase_pushes(1) != 0)
      run_phase(1);
    finish(1);
  endtask

  // Run the selected test
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";

    // reset_credits runs the rows of res_stall
    case_name = test == "reset_credits" ? "res_stall" : test;
    seed = 1;
    for (int k = 0; k < test.len(); k++)
      seed = seed * 31 + int'(test[k]);
    if ($value$plusargs("seed=%d", seed))
      note($sformatf("seed %0d", seed));
    for (int unit = 0; unit < 16; unit++) begin
      pushed[unit] = 0;
      room[unit] = 0;
    end
    note($sformatf("start, core_clk period %0.3f ns", period_ns));
    watchdog = 40000;
    load_case();
    power_up();
    case (test)
      "workload": test_workload();
      "r4_rl16": test_r4_rl16();
      "mixed": test_mixed();
      "slow_group": test_slow_group();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "refused": test_refused();
      "axi": test_axi();
      "res_stall": test_res_stall();
      "contention": test_contention();
      "disable": test_disable();
      "both_resets": test_both_resets();
      "reset_credits": test_reset_credits();
      default: fail($sformatf("unknown test %s", test));
    endcase
  end

endmodule
