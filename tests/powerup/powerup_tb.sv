// Power-up reset check

`timescale 1ns/100fs

module powerup_tb;

  localparam realtime HALF_PERIOD = 0.5555;
  localparam int RESET_CYCLES = 12;
  localparam int OFFER_CYCLE = 6;
  localparam int CLOSED_EDGES = 4;
  localparam int LIMIT_CYCLES = 200;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [31:0] CTRL_VALUE = 32'h0000_000A;
  localparam logic [1:0] OKAY = 2'b00;

  // Ports
  logic          core_clk;
  logic          rst_n;
  logic          cfg_rst_n;
  logic          cfg_clk_out;
  logic          scan_clk;
  logic          scan_mode;
  logic          scan_en;
  logic [19:0]   scan_in;
  logic [19:0]   scan_out;
  logic          rd0_rdqs;
  logic [15:0]   rd0_dq;
  logic          rd1_rdqs;
  logic [15:0]   rd1_dq;
  logic          rd2_rdqs;
  logic [15:0]   rd2_dq;
  logic          rd3_rdqs;
  logic [15:0]   rd3_dq;
  logic          rd4_rdqs;
  logic [15:0]   rd4_dq;
  logic          rd5_rdqs;
  logic [15:0]   rd5_dq;
  logic          rd6_rdqs;
  logic [15:0]   rd6_dq;
  logic          rd7_rdqs;
  logic [15:0]   rd7_dq;
  logic          rd8_rdqs;
  logic [15:0]   rd8_dq;
  logic          rd9_rdqs;
  logic [15:0]   rd9_dq;
  logic          rd10_rdqs;
  logic [15:0]   rd10_dq;
  logic          rd11_rdqs;
  logic [15:0]   rd11_dq;
  logic          rd12_rdqs;
  logic [15:0]   rd12_dq;
  logic          rd13_rdqs;
  logic [15:0]   rd13_dq;
  logic          rd14_rdqs;
  logic [15:0]   rd14_dq;
  logic          rd15_rdqs;
  logic [15:0]   rd15_dq;
  logic          ca0_ck;
  logic [11:0]   ca0_cmd;
  logic          ca1_ck;
  logic [11:0]   ca1_cmd;
  logic          ca2_ck;
  logic [11:0]   ca2_cmd;
  logic          ca3_ck;
  logic [11:0]   ca3_cmd;
  logic          act_valid;
  logic          act_ready;
  logic [8:0]    act_addr;
  logic [127:0]  act_data;
  logic          res_valid;
  logic          res_ready;
  logic [3:0]    res_group;
  logic          res_last;
  logic [127:0]  res_data;
  logic          axi_awvalid;
  logic          axi_awready;
  logic [11:0]   axi_awaddr;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [31:0]   axi_wdata;
  logic [3:0]    axi_wstrb;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [11:0]   axi_araddr;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;

  // Start state
  logic [5:0]  start_both_asserted;
  logic        start_cfg_reset_stage;
  logic        start_cfg_reset;

  // Progress
  int          cycle = 0;
  bit          released = 0;
  int          rises = 0;
  int          errors = 0;
  bit          ready_seen = 0;
  bit          ready_reported = 0;
  bit          reset_reported = 0;
  bit          aw_taken = 0;
  bit          w_taken = 0;
  bit          read_taken = 0;
  int          responses = 0;
  logic [1:0]  write_response;
  bit          read_done = 0;
  logic [1:0]  read_response;
  logic [31:0] read_data;

  bgs_top dut (.*);

  function automatic void error(string message);
    errors++;
    $display("cycle %0d: ERROR %s", cycle, message);
  endfunction

  // Read the start state and set it before the first core edge
  // The hierarchical assignments stand in for the random values these registers can hold at
  // power-up, which a random start rarely gives.
  initial begin
    if (!$value$plusargs("both_asserted=%b", start_both_asserted)
        || !$value$plusargs("cfg_reset_stage=%b", start_cfg_reset_stage)
        || !$value$plusargs("cfg_reset=%b", start_cfg_reset)) begin
      $display("POWERUP FAIL: give +both_asserted, +cfg_reset_stage and +cfg_reset");
      $finish;
    end
    dut.u_clkrst.both_asserted = start_both_asserted;
    dut.u_clkrst.cfg_reset_stage = start_cfg_reset_stage;
    dut.u_clkrst.cfg_reset = start_cfg_reset;
    $display("start: both_asserted %b, cfg_reset_stage %b, cfg_reset %b",
             start_both_asserted, start_cfg_reset_stage, start_cfg_reset);
  end

  // Hold every other input at a known value
  initial begin
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    {rd0_rdqs, rd1_rdqs, rd2_rdqs, rd3_rdqs, rd4_rdqs, rd5_rdqs, rd6_rdqs, rd7_rdqs} = '0;
    {rd8_rdqs, rd9_rdqs, rd10_rdqs, rd11_rdqs, rd12_rdqs, rd13_rdqs, rd14_rdqs, rd15_rdqs} = '0;
    {rd0_dq, rd1_dq, rd2_dq, rd3_dq, rd4_dq, rd5_dq, rd6_dq, rd7_dq} = '0;
    {rd8_dq, rd9_dq, rd10_dq, rd11_dq, rd12_dq, rd13_dq, rd14_dq, rd15_dq} = '0;
    act_valid = 1'b0;
    act_addr = '0;
    act_data = '0;
    res_ready = 1'b1;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;
  end

  // Drive core_clk and count its rising edges
  initial begin
    core_clk = 1'b0;
    forever begin
      #HALF_PERIOD core_clk = 1'b1;
      #HALF_PERIOD core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle++;
  end

  // Count cfg_clk_out rising edges after the release
  always @(posedge cfg_clk_out) begin
    if (released) begin
      rises++;
    end
    if (released && rises <= CLOSED_EDGES) begin
      $display("cycle %0d: cfg_clk_out rising edge %0d after the release", cycle, rises);
    end
  end

  // Name the point in the reset sequence
  function automatic string stage();
    if (!released) begin
      return "before the release";
    end
    return $sformatf("%0d cfg_clk_out edges after the release", rises);
  endfunction

  // Check the ready outputs in the middle of each cycle while the write waits
  always @(negedge core_clk) begin
    if (cycle >= OFFER_CYCLE && rises < CLOSED_EDGES && !ready_reported
        && {axi_awready, axi_wready, axi_arready} !== 3'b000) begin
      error($sformatf("ready outputs %b%b%b (AW, W, AR) %s, expected low until edge %0d",
                      axi_awready, axi_wready, axi_arready, stage(), CLOSED_EDGES));
      ready_reported = 1;
    end
    if (!ready_seen && {axi_awready, axi_wready, axi_arready} === 3'b111) begin
      $display("cycle %0d: ready outputs high %s", cycle, stage());
      ready_seen = 1;
    end
  end

  // Check the internal resets from the release
  // At the ports the slave's early cfg reset term can hide a cfg_reset that leaves too soon,
  // so both registered resets are read inside the top as well.
  always @(negedge core_clk) begin
    if (released && rises < CLOSED_EDGES && !reset_reported
        && {dut.u_clkrst.reset, dut.u_clkrst.cfg_reset} !== 2'b11) begin
      error($sformatf("internal resets %b%b (reset, cfg_reset) %s, expected high until edge %0d",
                      dut.u_clkrst.reset, dut.u_clkrst.cfg_reset, stage(), CLOSED_EDGES));
      reset_reported = 1;
    end
  end

  // Follow the handshakes at each cfg_clk_out edge
  always @(posedge cfg_clk_out) begin
    if (axi_awvalid && axi_awready) begin
      aw_taken = 1;
      $display("cycle %0d: write address taken", cycle);
    end
    if (axi_wvalid && axi_wready) begin
      w_taken = 1;
      $display("cycle %0d: write data taken", cycle);
    end
    if (axi_arvalid && axi_arready) begin
      read_taken = 1;
      $display("cycle %0d: read address taken", cycle);
    end
    if (axi_bvalid && axi_bready) begin
      responses++;
      write_response = axi_bresp;
      $display("cycle %0d: write answered with BRESP %b", cycle, axi_bresp);
    end
    if (axi_rvalid && axi_rready) begin
      read_done = 1;
      read_response = axi_rresp;
      read_data = axi_rdata;
      $display("cycle %0d: read answered with RRESP %b, RDATA 0x%08h", cycle, axi_rresp, axi_rdata);
    end
  end

  // Drop each valid in the middle of the cycle after its handshake
  always @(negedge core_clk) begin
    if (aw_taken) begin
      axi_awvalid = 1'b0;
    end
    if (w_taken) begin
      axi_wvalid = 1'b0;
    end
    if (read_taken) begin
      axi_arvalid = 1'b0;
    end
  end

  // Power up, offer the write in reset, release and read CTRL back
  // Inputs move at a falling edge, away from the edge that samples them.
  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    $display("resets asserted for %0d cycles, CTRL write offered from cycle %0d", RESET_CYCLES, OFFER_CYCLE);

    wait (cycle == OFFER_CYCLE - 1);
    @(negedge core_clk);
    axi_awaddr = ADDR_CTRL;
    axi_awvalid = 1'b1;
    axi_wdata = CTRL_VALUE;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;

    wait (cycle == RESET_CYCLES);
    @(negedge core_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    released = 1;
    $display("cycle %0d: resets released", cycle);

    // Wait for the answer
    while (responses == 0 && cycle < RESET_CYCLES + LIMIT_CYCLES) begin
      @(negedge core_clk);
    end
    if (responses == 0) begin
      error($sformatf("write not answered within %0d cycles of the release (address %0s, data %0s)",
                      LIMIT_CYCLES, aw_taken ? "taken" : "not taken", w_taken ? "taken" : "not taken"));
    end else if (write_response !== OKAY) begin
      error($sformatf("write answered with BRESP %b, expected OKAY", write_response));
    end

    // Read CTRL back
    if (responses != 0) begin
      axi_araddr = ADDR_CTRL;
      axi_arvalid = 1'b1;
      while (!read_done && cycle < RESET_CYCLES + LIMIT_CYCLES) begin
        @(negedge core_clk);
      end
      if (!read_done) begin
        error($sformatf("CTRL read not answered within %0d cycles of the release", LIMIT_CYCLES));
      end else if (read_response !== OKAY || read_data !== CTRL_VALUE) begin
        error($sformatf("CTRL read back 0x%08h with RRESP %b, expected 0x%08h with OKAY",
                        read_data, read_response, CTRL_VALUE));
      end
    end

    // Let a stray second answer show
    repeat (8) @(negedge core_clk);
    if (responses > 1) begin
      error($sformatf("%0d write responses for one write", responses));
    end
    if (rises < CLOSED_EDGES) begin
      error($sformatf("only %0d cfg_clk_out edges after the release", rises));
    end

    // Report the verdict
    if (errors == 0) begin
      $display("POWERUP PASS: start %b %b %b, CTRL written and read back after %0d cfg_clk_out edges",
               start_both_asserted, start_cfg_reset_stage, start_cfg_reset, rises);
    end else begin
      $display("POWERUP FAIL: start %b %b %b, %0d errors",
               start_both_asserted, start_cfg_reset_stage, start_cfg_reset, errors);
    end
    $finish;
  end

endmodule
