// Activation store and broadcast

module bgs_act_store (
  input  logic          clk,
  input  logic          reset,
  input  logic          reset_early,
  input  logic          test_enable,
  input  logic          act_valid,
  output logic          act_ready,
  input  logic [8:0]    act_addr,
  input  logic [127:0]  act_data,
  input  logic [15:0]   fetch_valid,
  input  logic [159:0]  fetch_addr,
  output logic [15:0]   fetch_credit,
  output logic [15:0]   bcast_valid,
  output logic [159:0]  bcast_addr,
  output logic [1023:0] bcast_data
);

  logic         unit_reset;
  logic         store_ready;

  // Host write stage
  logic         write_clk;
  logic         write_valid;
  logic         write_pair;
  logic [7:0]   write_row;
  logic [127:0] write_data;

  // Request queues, two entries per unit
  logic         queue_enable;
  logic         queue_clk;
  logic [15:0]  head_valid;
  logic [15:0]  tail_valid;
  logic [9:0]   head_word [16];
  logic [9:0]   tail_word [16];
  logic [15:0]  head_next_valid;
  logic [9:0]   head_next_word [16];
  logic [15:0]  head_load;
  logic [15:0]  bank_request [4];
  logic [15:0]  bank_grant [4];
  logic [15:0]  granted;

  // Banks
  logic [3:0]   bank_write;
  logic [3:0]   bank_enable;
  logic [7:0]   bank_address [4];
  logic [63:0]  bank_read_data [4];

  // Mark the bits above the lowest set bit; synthesis balances the OR chain into a prefix tree
  function automatic logic [15:0] above_first(input logic [15:0] vector);
    above_first[0] = 1'b0;
    for (int index = 1; index < 16; index++) begin
      above_first[index] = above_first[index - 1] | vector[index - 1];
    end
  endfunction

  // Register the reset beside the store, and the ready beside its port
  always_ff @(posedge clk) begin
    unit_reset <= reset;
    store_ready <= !reset;
  end

  // Drop act_ready as soon as rst_n falls. The registered reset reaches the store a few cycles
  // later, and a beat taken in between would be lost with the reset.
  assign act_ready = store_ready && !reset_early;

  // Register the host beat
  bgs_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (act_valid),
    .test_enable (test_enable),
    .gclk        (write_clk)
  );

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= act_valid && act_ready;
    end
  end

  always_ff @(posedge write_clk) begin
    write_pair <= act_addr[0];
    write_row <= act_addr[8:1];
    write_data <= act_data;
  end

  // Gate the request queues while no request is held, arriving or being granted
  assign queue_enable = unit_reset || |fetch_valid || |head_valid || |fetch_credit;

  bgs_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (test_enable),
    .gclk        (queue_clk)
  );

  // Queue fetch requests at the boundary. Credits keep a full queue from taking a request,
  // so the next head and the tail do not depend on the grant, which only enables their loads.
  always_comb begin
    for (int unit = 0; unit < 16; unit++) begin
      head_next_word[unit] = tail_valid[unit] ? tail_word[unit] : fetch_addr[10 * unit +: 10];
      head_next_valid[unit] = tail_valid[unit] || fetch_valid[unit];
      head_load[unit] = granted[unit] || !head_valid[unit];
    end
  end

  always_ff @(posedge queue_clk) begin
    if (unit_reset) begin
      head_valid <= 16'h0;
      tail_valid <= 16'h0;
    end else begin
      head_valid <= (head_load & head_next_valid) | (~head_load & head_valid);
      tail_valid <= (head_load & tail_valid & fetch_valid) | (~head_load & (tail_valid | fetch_valid));
    end
  end

  // Load a head word only with a request, since it is read only while its request is held
  always_ff @(posedge queue_clk) begin
    for (int unit = 0; unit < 16; unit++) begin
      if (head_load[unit] && head_next_valid[unit]) begin
        head_word[unit] <= head_next_word[unit];
      end
      if (fetch_valid[unit]) begin
        tail_word[unit] <= fetch_addr[10 * unit +: 10];
      end
    end
  end

  // Decode the bank of each head ahead of arbitration
  always_ff @(posedge queue_clk) begin
    if (unit_reset) begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_request[bank] <= 16'h0;
      end
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int unit = 0; unit < 16; unit++) begin
          if (head_load[unit]) begin
            bank_request[bank][unit] <= head_next_valid[unit] && head_next_word[unit][1:0] == 2'(bank);
          end
        end
      end
    end
  end

  // Return a credit when a request leaves its arbiter
  assign granted = bank_grant[0] | bank_grant[1] | bank_grant[2] | bank_grant[3];

  always_ff @(posedge queue_clk) begin
    if (unit_reset) begin
      fetch_credit <= 16'h0;
    end else begin
      fetch_credit <= granted;
    end
  end

  // Arbitrate, read and broadcast in each bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [15:0] priority_mask;
    logic [15:0] masked;
    logic [15:0] masked_above;
    logic [15:0] request_above;
    logic [15:0] pick;
    logic [15:0] grant;
    logic        clock_enable;
    logic        gated_clk;
    logic [7:0]  grant_row;
    logic        issued;
    logic [7:0]  issued_row;
    logic        read_clk;
    logic        read_valid;
    logic [7:0]  read_row;
    logic [63:0] read_word;
    logic        broadcast;

    // Root clock gate of the bank
    // The broadcast bits stand in front of the partition columns, so a copy beside the bank keeps
    // the gate open for their last cycle.
    assign clock_enable = unit_reset || |bank_request[bank] || issued || read_valid || broadcast;

    bgs_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (clock_enable),
      .test_enable (test_enable),
      .gclk        (gated_clk)
    );

    // Let a host write go first
    assign bank_write[bank] = write_valid && write_pair == bank[1];

    // Serve the units round robin, starting after the one granted last
    assign masked = bank_request[bank] & priority_mask;
    assign masked_above = above_first(masked);
    assign request_above = above_first(bank_request[bank]);
    assign pick = |masked ? masked & ~masked_above : bank_request[bank] & ~request_above;
    assign grant = bank_write[bank] ? 16'h0 : pick;
    assign bank_grant[bank] = grant;

    always_ff @(posedge gated_clk) begin
      if (unit_reset) begin
        priority_mask <= 16'h0;
      end else if (|grant) begin
        priority_mask <= |masked ? masked_above : request_above;
      end
    end

    always_comb begin
      grant_row = 8'h0;
      for (int unit = 0; unit < 16; unit++) begin
        grant_row = grant_row | ({8{pick[unit]}} & head_word[unit][9:2]);
      end
    end

    // Present the write or the granted address to the bank
    assign bank_enable[bank] = bank_write[bank] || |bank_request[bank];
    assign bank_address[bank] = bank_write[bank] ? write_row : grant_row;

    always_ff @(posedge gated_clk) begin
      if (unit_reset) begin
        issued <= 1'b0;
        read_valid <= 1'b0;
        broadcast <= 1'b0;
      end else begin
        issued <= |grant;
        read_valid <= issued;
        broadcast <= read_valid;
      end
    end

    always_ff @(posedge gated_clk) begin
      issued_row <= grant_row;
    end

    // Register the read word at the bank
    bgs_clock_gate u_read_gate (
      .clk         (gated_clk),
      .enable      (issued),
      .test_enable (test_enable),
      .gclk        (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_word <= bank_read_data[bank];
      read_row <= issued_row;
    end

    // Copy the word into the broadcast stage in front of each partition column
    for (genvar channel = 0; channel < 4; channel++) begin : g_column
      logic        column_clk;
      logic        column_valid;
      logic [7:0]  column_row;
      logic [63:0] column_word;

      bgs_clock_gate u_column_gate (
        .clk         (gated_clk),
        .enable      (read_valid),
        .test_enable (test_enable),
        .gclk        (column_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (unit_reset) begin
          column_valid <= 1'b0;
        end else begin
          column_valid <= read_valid;
        end
      end

      always_ff @(posedge column_clk) begin
        column_row <= read_row;
        column_word <= read_word;
      end

      assign bcast_valid[4 * channel + bank] = column_valid;
      assign bcast_addr[40 * channel + 10 * bank +: 10] = {column_row, 2'(bank)};
      assign bcast_data[256 * channel + 64 * bank +: 64] = column_word;
    end
  end

  // Store word w in bank w mod 4 at row w div 4
  bgs_sram_sp_256x64 u_bank0 (
    .clk          (clk),
    .enable       (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (write_data[63:0]),
    .read_data    (bank_read_data[0])
  );

  bgs_sram_sp_256x64 u_bank1 (
    .clk          (clk),
    .enable       (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (write_data[127:64]),
    .read_data    (bank_read_data[1])
  );

  bgs_sram_sp_256x64 u_bank2 (
    .clk          (clk),
    .enable       (bank_enable[2]),
    .write_enable (bank_write[2]),
    .address      (bank_address[2]),
    .write_data   (write_data[63:0]),
    .read_data    (bank_read_data[2])
  );

  bgs_sram_sp_256x64 u_bank3 (
    .clk          (clk),
    .enable       (bank_enable[3]),
    .write_enable (bank_write[3]),
    .address      (bank_address[3]),
    .write_data   (write_data[127:64]),
    .read_data    (bank_read_data[3])
  );

endmodule
