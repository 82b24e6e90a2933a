// AXI4-Lite master

`timescale 1ns/1ps

module bgs_tb_axi (
  input  logic        core_clk,
  input  logic        sample_clk,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int TIMEOUT = 4000;

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          lag0;
    int          lag1;
    int          lag2;
    bit          now;
  } request_t;

  request_t    write_queue[$];
  request_t    read_queue[$];
  int          write_posted = 0;
  int          write_finished = 0;
  int          read_posted = 0;
  int          read_finished = 0;
  logic [1:0]  write_response [int];
  int          write_edge [int];
  int          answer_edge [int];
  logic [31:0] read_data [int];
  logic [1:0]  read_response [int];
  int          read_edge [int];
  real         read_ns [int];
  int  edges = 0;
  real edge_ns = 0.0;
  real drive_ns = -1.0;
  bit  write_taken = 0;
  bit  read_taken = 0;
  bit  hold_b = 0;
  bit  hold_r = 0;
  logic [1:0]  held_bresp = 2'b00;
  logic [33:0] held_r = 34'd0;

  // Values just before each core edge, and so before each cfg_clk edge
  logic        pre_awvalid = 0;
  logic        pre_awready = 0;
  logic        pre_wvalid = 0;
  logic        pre_wready = 0;
  logic        pre_bvalid = 0;
  logic        pre_bready = 0;
  logic [1:0]  pre_bresp = 2'b00;
  logic        pre_arvalid = 0;
  logic        pre_arready = 0;
  logic        pre_rvalid = 0;
  logic        pre_rready = 0;
  logic [31:0] pre_rdata = 32'd0;
  logic [1:0]  pre_rresp = 2'b00;
  logic        pre_rst_n = 0;
  bit          released = 0;

  initial begin
    awvalid = 1'b0;
    awaddr = 12'h000;
    wvalid = 1'b0;
    wdata = 32'd0;
    wstrb = 4'h0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = 12'h000;
    rready = 1'b0;
  end

  function automatic void fail(string message);
    $display("BENCH FAIL [%0.3f ns] AXI: %s", $realtime, message);
    $finish;
  endfunction

  always @(posedge sample_clk) begin
    pre_awvalid = awvalid;
    pre_awready = awready;
    pre_wvalid = wvalid;
    pre_wready = wready;
    pre_bvalid = bvalid;
    pre_bready = bready;
    pre_bresp = bresp;
    pre_arvalid = arvalid;
    pre_arready = arready;
    pre_rvalid = rvalid;
    pre_rready = rready;
    pre_rdata = rdata;
    pre_rresp = rresp;
    pre_rst_n = cfg_rst_n;
    if (cfg_rst_n)
      released = 1;
  end

  // Check the slave's outputs at each edge
  // In a reset after power-up every valid and ready output must be low from the first edge
  // after the fall. Power-up itself may start from any state and is not judged.
  always @(posedge cfg_clk) begin
    edges++;
    edge_ns = $realtime;
    if (!pre_rst_n) begin
      if (released && (pre_awready || pre_wready || pre_arready || pre_bvalid || pre_rvalid))
        fail($sformatf("valid or ready output high at a cfg_clk edge with cfg_rst_n low (awready %b wready %b arready %b bvalid %b rvalid %b)",
                       pre_awready, pre_wready, pre_arready, pre_bvalid, pre_rvalid));
      hold_b = 0;
      hold_r = 0;
    end else begin
      check_responses();
    end
  end

  function automatic void check_responses();
    if (pre_bvalid && !write_taken)
      fail("BVALID high with no write whose address and data were both taken");
    if (pre_rvalid && !read_taken)
      fail("RVALID high with no read address taken");
    if (hold_b && (!pre_bvalid || pre_bresp != held_bresp))
      fail("BVALID or BRESP changed while BREADY was low");
    if (hold_r && (!pre_rvalid || {pre_rresp, pre_rdata} != held_r))
      fail("RVALID, RDATA or RRESP changed while RREADY was low");
    hold_b = pre_bvalid && !pre_bready;
    held_bresp = pre_bresp;
    hold_r = pre_rvalid && !pre_rready;
    held_r = {pre_rresp, pre_rdata};
  endfunction

  // Address of a neighbouring register
  // The slave must take each address and data at its handshake, so the buses carry another
  // live register's address and inverted data whenever their valid is low.
  function automatic logic [11:0] other_address(logic [11:0] address);
    return address ^ 12'h004;
  endfunction

  // Move to the middle of the next cfg_clk cycle, where inputs change
  task automatic next_edge();
    @(posedge cfg_clk);
    @(negedge core_clk);
    drive_ns = $realtime;
  endtask

  task automatic align();
    if ($realtime != drive_ns)
      next_edge();
  endtask

  // Queue a write; the lags delay AWVALID, WVALID and BREADY by whole cycles, and now
  // drives at once, for a write left waiting while cfg_clk is stopped
  function automatic int post_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                    int aw_lag, int w_lag, int b_lag, bit now);
    request_t request;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.lag0 = aw_lag;
    request.lag1 = w_lag;
    request.lag2 = b_lag;
    request.now = now;
    write_queue.push_back(request);
    write_posted++;
    return write_posted - 1;
  endfunction

  function automatic int post_read(logic [11:0] address, int ar_lag, int r_lag);
    request_t request;
    request.address = address;
    request.data = 32'd0;
    request.strobe = 4'h0;
    request.lag0 = ar_lag;
    request.lag1 = r_lag;
    request.lag2 = 0;
    request.now = 0;
    read_queue.push_back(request);
    read_posted++;
    return read_posted - 1;
  endfunction

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output int taken_edge,
                       input int aw_lag = 0, input int w_lag = 0, input int b_lag = 0, input bit now = 0);
    int ticket;
    ticket = post_write(address, data, strobe, aw_lag, w_lag, b_lag, now);
    while (write_finished <= ticket)
      @(write_finished);
    response = write_response[ticket];
    taken_edge = write_edge[ticket];
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      output int taken_edge, output real taken_ns, input int ar_lag = 0, input int r_lag = 0);
    int ticket;
    ticket = post_read(address, ar_lag, r_lag);
    while (read_finished <= ticket)
      @(read_finished);
    data = read_data[ticket];
    response = read_response[ticket];
    taken_edge = read_edge[ticket];
    taken_ns = read_ns[ticket];
  endtask

  // Carry out writes in order
  initial begin
    request_t request;
    bit       aw_done;
    bit       w_done;
    int       aw_edge;
    int       w_edge;
    int       step;
    int       taken_step;
    forever begin
      wait (write_posted != write_finished);
      request = write_queue.pop_front();
      if (request.now)
        drive_ns = $realtime;
      else
        align();
      aw_done = 0;
      w_done = 0;
      aw_edge = 0;
      w_edge = 0;
      step = 0;
      taken_step = 0;
      forever begin
        awvalid = !aw_done && step >= request.lag0;
        awaddr = awvalid ? request.address : other_address(request.address);
        wvalid = !w_done && step >= request.lag1;
        wdata = wvalid ? request.data : ~request.data;
        wstrb = wvalid ? request.strobe : ~request.strobe;
        bready = write_taken && step >= taken_step + request.lag2;
        next_edge();
        step++;
        if (pre_awvalid && pre_awready && !aw_done) begin
          aw_done = 1;
          aw_edge = edges;
        end
        if (pre_wvalid && pre_wready && !w_done) begin
          w_done = 1;
          w_edge = edges;
        end
        if (aw_done && w_done && !write_taken) begin
          write_taken = 1;
          taken_step = step;
          write_edge[write_finished] = aw_edge > w_edge ? aw_edge : w_edge;
        end
        if (pre_bvalid && pre_bready) begin
          write_response[write_finished] = pre_bresp;
          answer_edge[write_finished] = edges;
          break;
        end
        if (step > TIMEOUT)
          fail($sformatf("write to 0x%03x got no %s in %0d cycles", request.address,
                         !aw_done ? "AWREADY" : !w_done ? "WREADY" : "BVALID", TIMEOUT));
      end
      awvalid = 1'b0;
      awaddr = other_address(request.address);
      wvalid = 1'b0;
      wdata = ~request.data;
      wstrb = ~request.strobe;
      bready = 1'b0;
      write_taken = 0;
      write_finished++;
    end
  end

  // Carry out reads in order
  initial begin
    request_t request;
    bit       ar_done;
    int       step;
    int       taken_step;
    forever begin
      wait (read_posted != read_finished);
      request = read_queue.pop_front();
      align();
      ar_done = 0;
      step = 0;
      taken_step = 0;
      forever begin
        arvalid = !ar_done && step >= request.lag0;
        araddr = arvalid ? request.address : other_address(request.address);
        rready = ar_done && step >= taken_step + request.lag1;
        next_edge();
        step++;
        if (pre_arvalid && pre_arready && !ar_done) begin
          ar_done = 1;
          taken_step = step;
          read_edge[read_finished] = edges;
          read_ns[read_finished] = edge_ns;
          read_taken = 1;
        end
        if (pre_rvalid && pre_rready) begin
          read_data[read_finished] = pre_rdata;
          read_response[read_finished] = pre_rresp;
          break;
        end
        if (step > TIMEOUT)
          fail($sformatf("read of 0x%03x got no %s in %0d cycles", request.address, !ar_done ? "ARREADY" : "RVALID", TIMEOUT));
      end
      arvalid = 1'b0;
      araddr = other_address(request.address);
      rready = 1'b0;
      read_taken = 0;
      read_finished++;
    end
  end

endmodule
