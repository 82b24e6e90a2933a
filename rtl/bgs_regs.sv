// Register file and AXI4-Lite slave

module bgs_regs (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        cfg_reset_early,
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_early,
  input  logic        cfg_phase,
  input  logic        test_enable,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic [3:0]  push_request,
  output logic [7:0]  push_group,
  output logic [28:0] push_data,
  input  logic [3:0]  push_full,
  input  logic [63:0] level,

  input  logic [3:0]  stat_idle,
  input  logic [15:0] stat_refused,

  output logic [23:0] par_trcd,
  output logic [23:0] par_trp,
  output logic [23:0] par_tras,
  output logic [15:0] par_trrd,
  output logic [27:0] par_trc,
  output logic [27:0] par_tfaw,
  output logic [19:0] par_rl,
  output logic [3:0]  par_enable
);

  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [31:0] BLOCK_ID = 32'h4247_5301;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_TIMING0 = 12'h010;
  localparam logic [11:0] ADDR_TIMING1 = 12'h014;

  // Register file
  logic [3:0]  enable;
  logic [31:0] error;
  logic [5:0]  trcd;
  logic [5:0]  trp;
  logic [5:0]  tras;
  logic [3:0]  trrd;
  logic [6:0]  trc;
  logic [6:0]  tfaw;
  logic [4:0]  rl;

  // AXI channels
  logic        aw_held;
  logic [11:0] aw_address;
  logic        w_held;
  logic [31:0] w_data;
  logic        w_strobe_full;
  logic        ar_held;
  logic [11:0] ar_address;
  logic        b_pending;
  logic [1:0]  b_response;
  logic        r_pending;
  logic [1:0]  r_response;
  logic [31:0] r_data;

  // Write decode
  logic        write_go;
  logic        write_ctrl;
  logic        write_error;
  logic        write_timing0;
  logic        write_timing1;
  logic        write_desc;
  logic        write_listed;
  logic        write_accepted;
  logic        push_start;

  // Descriptor push
  logic        push_pending;
  logic [3:0]  push_unit;
  logic        push_refused;
  logic [31:0] error_set;
  logic [31:0] error_clear;

  // Read decode
  logic        read_go;
  logic        read_listed;
  logic [31:0] read_value;

  // Slave reset
  logic        slave_open;

  // Core-domain views
  logic        unit_reset;
  logic [3:0]  stat_idle_q;
  logic [15:0] stat_refused_q;
  logic [15:0] refused_early;
  logic [15:0] refused_view;
  logic [3:0]  idle_view;
  logic [63:0] level_view;
  logic        reset_view;

  // Parameter copies
  logic        parameters_loaded;
  logic        parameter_enable;
  logic        parameter_clk;

  // Effective timings
  logic [5:0]  trcd_used;
  logic [5:0]  trp_used;
  logic [5:0]  tras_used;
  logic [3:0]  trrd_used;
  logic [6:0]  trc_used;
  logic [6:0]  tfaw_used;

  // Hold the ready and valid outputs low in reset
  // They drop as soon as cfg_rst_n falls, because cfg_reset follows two cfg_clk edges later and
  // would discard an access taken in between.
  assign slave_open = !cfg_reset && !cfg_reset_early;
  assign axi_awready = slave_open && !aw_held;
  assign axi_wready = slave_open && !w_held;
  assign axi_arready = slave_open && !ar_held;
  assign axi_bvalid = slave_open && b_pending;
  assign axi_rvalid = slave_open && r_pending;
  assign axi_bresp = b_response;
  assign axi_rresp = r_response;
  assign axi_rdata = r_data;

  // Hold the write address and data
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      aw_held <= 1'b0;
    end else if (axi_awvalid && axi_awready) begin
      aw_held <= 1'b1;
    end else if (write_go) begin
      aw_held <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      w_held <= 1'b0;
    end else if (axi_wvalid && axi_wready) begin
      w_held <= 1'b1;
    end else if (write_go) begin
      w_held <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (axi_awvalid && axi_awready) begin
      aw_address <= axi_awaddr;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (axi_wvalid && axi_wready) begin
      w_data <= axi_wdata;
      w_strobe_full <= &axi_wstrb;
    end
  end

  // Decode the write
  assign write_go = aw_held && w_held && !b_pending && !push_pending;
  assign write_ctrl = aw_address == ADDR_CTRL;
  assign write_error = aw_address == ADDR_ERROR;
  assign write_timing0 = aw_address == ADDR_TIMING0;
  assign write_timing1 = aw_address == ADDR_TIMING1;
  assign write_desc = aw_address[11:6] == 6'b000100 && aw_address[1:0] == 2'b00;
  assign write_listed = aw_address == ADDR_ID
                     || write_ctrl
                     || aw_address == ADDR_STATUS
                     || write_error
                     || write_timing0
                     || write_timing1
                     || (aw_address[11:4] == 8'h02 && aw_address[1:0] == 2'b00)
                     || write_desc;
  assign write_accepted = write_go && write_listed && w_strobe_full;
  assign push_start = write_accepted && write_desc;

  // Write the control and timing registers
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      enable <= 4'h0;
    end else if (write_accepted && write_ctrl) begin
      enable <= w_data[3:0];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      trcd <= 6'd63;
      trp <= 6'd63;
      tras <= 6'd63;
      trrd <= 4'd15;
    end else if (write_accepted && write_timing0) begin
      trcd <= w_data[5:0];
      trp <= w_data[13:8];
      tras <= w_data[21:16];
      trrd <= w_data[27:24];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      trc <= 7'd127;
      tfaw <= 7'd127;
      rl <= 5'd16;
    end else if (write_accepted && write_timing1) begin
      trc <= w_data[6:0];
      tfaw <= w_data[14:8];
      rl <= w_data[20:16];
    end
  end

  // Mark the cfg_clk cycle after the control or timing registers load
  always_ff @(posedge cfg_clk) begin
    parameters_loaded <= cfg_reset || (write_accepted && (write_ctrl || write_timing0 || write_timing1));
  end

  // Send an accepted descriptor to its channel for one cfg_clk cycle. Each channel has request
  // and group registers of its own, which stand by its queue, so that the queue's core-domain
  // logic meets no wire from across the die.
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      push_pending <= 1'b0;
      push_request <= 4'h0;
    end else begin
      push_pending <= push_start;
      push_request <= push_start ? 4'h1 << aw_address[5:4] : 4'h0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      if (push_start && aw_address[5:4] == 2'(channel)) begin
        push_group[2 * channel +: 2] <= aw_address[3:2];
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (push_start) begin
      push_unit <= aw_address[5:2];
      push_data <= w_data[28:0];
    end
  end

  // Refuse the push if the core was in reset or the ring was full when the push was taken
  assign push_refused = reset_view || |push_full;

  // Answer the write
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      b_pending <= 1'b0;
      b_response <= OKAY;
    end else if (write_go && !push_start) begin
      b_pending <= 1'b1;
      b_response <= write_accepted ? OKAY : SLVERR;
    end else if (push_pending) begin
      b_pending <= 1'b1;
      b_response <= push_refused ? SLVERR : OKAY;
    end else if (axi_bready) begin
      b_pending <= 1'b0;
    end
  end

  // Let a new error win over a clear in the same cycle
  assign error_set[31:16] = (push_pending && |push_full) ? 16'h1 << push_unit : 16'h0;
  assign error_set[15:0] = refused_view;
  assign error_clear = (write_accepted && write_error) ? w_data : 32'h0;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      error <= 32'h0;
    end else begin
      error <= (error & ~error_clear) | error_set;
    end
  end

  // Hold the read address
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      ar_held <= 1'b0;
    end else if (axi_arvalid && axi_arready) begin
      ar_held <= 1'b1;
    end else if (read_go) begin
      ar_held <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (axi_arvalid && axi_arready) begin
      ar_address <= axi_araddr;
    end
  end

  // Let a read wait for a write that is being applied, so that it returns the new value
  assign read_go = ar_held && !r_pending && !write_go && !push_pending;

  // Select the read data
  always_comb begin
    read_listed = 1'b1;
    read_value = 32'h0;
    casez (ar_address)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_CTRL: read_value = {28'h0, enable};
      ADDR_STATUS: read_value = {23'h0, reset_view, 4'h0, idle_view};
      ADDR_ERROR: read_value = error;
      ADDR_TIMING0: read_value = {4'h0, trrd, 2'h0, tras, 2'h0, trp, 2'h0, trcd};
      ADDR_TIMING1: read_value = {11'h0, rl, 1'h0, tfaw, 1'h0, trc};
      12'b0000_0010_??00: read_value = {16'h0, level_view[16 * ar_address[3:2] +: 16]};
      12'b0001_00??_??00: read_value = 32'h0;
      default: read_listed = 1'b0;
    endcase
  end

  // Answer the read
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      r_pending <= 1'b0;
      r_response <= OKAY;
    end else if (read_go) begin
      r_pending <= 1'b1;
      r_response <= read_listed ? OKAY : SLVERR;
    end else if (axi_rready) begin
      r_pending <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (read_go) begin
      r_data <= read_value;
    end
  end

  // Register the reset beside the unit
  always_ff @(posedge clk) begin
    unit_reset <= reset;
  end

  // Register the partition status at the boundary
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      stat_refused_q <= 16'h0;
    end else begin
      stat_refused_q <= stat_refused;
    end
  end

  always_ff @(posedge clk) begin
    stat_idle_q <= stat_idle;
  end

  // Load the views only at core edges where cfg_clk does not rise. The cfg domain then samples
  // them one core cycle after they settle and never while they change.
  always_ff @(posedge clk) begin
    if (cfg_phase) begin
      idle_view <= stat_idle_q;
      level_view <= level;
      reset_view <= unit_reset || reset_early;
    end
  end

  // Hold each refusal until the next cfg_clk edge
  always_ff @(posedge clk) begin
    refused_early <= cfg_phase ? 16'h0 : stat_refused_q;
  end

  always_ff @(posedge clk) begin
    if (cfg_phase) begin
      refused_view <= refused_early | stat_refused_q;
    end
  end

  // Treat timings of zero as one
  assign trcd_used = trcd | {5'h0, trcd == 6'd0};
  assign trp_used = trp | {5'h0, trp == 6'd0};
  assign tras_used = tras | {5'h0, tras == 6'd0};
  assign trrd_used = trrd | {3'h0, trrd == 4'd0};
  assign trc_used = trc | {6'h0, trc == 7'd0};
  assign tfaw_used = tfaw | {6'h0, tfaw == 7'd0};

  // Copy the parameters into each channel's boundary registers. The copies load in the core
  // cycles that follow a change and throughout a core reset, which refreshes them after shift.
  assign parameter_enable = unit_reset || parameters_loaded;

  bgs_clock_gate u_parameter_gate (
    .clk         (clk),
    .enable      (parameter_enable),
    .test_enable (test_enable),
    .gclk        (parameter_clk)
  );

  always_ff @(posedge parameter_clk) begin
    par_trcd <= {4{trcd_used}};
    par_trp <= {4{trp_used}};
    par_tras <= {4{tras_used}};
    par_trrd <= {4{trrd_used}};
    par_trc <= {4{trc_used}};
    par_tfaw <= {4{tfaw_used}};
    par_rl <= {4{rl}};
    par_enable <= enable;
  end

endmodule
