// Output buffer of one unit

module bgs_obuf (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        obuf_valid,
  input  logic [5:0]  obuf_addr,
  input  logic        obuf_last,
  input  logic [1:0]  obuf_size,
  input  logic [63:0] obuf_data,
  output logic        obuf_credit,
  output logic        set_ready,
  output logic [1:0]  set_size,
  input  logic        read_enable,
  input  logic [1:0]  read_word,
  input  logic        slot_free,
  output logic [63:0] read_data
);

  logic        unit_reset;
  logic        clock_enable;
  logic        gated_clk;
  logic        settling;
  logic        write_clk;
  logic        write_valid;
  logic [5:0]  write_address;
  logic        write_last;
  logic [1:0]  write_size;
  logic [63:0] write_data;
  logic [15:0] slot_valid;
  logic [15:0] slot_completed;
  logic [15:0] slot_cleared;
  logic [1:0]  slot_size [16];
  logic [3:0]  read_slot;

  // Register the reset beside the unit
  always_ff @(posedge clk) begin
    unit_reset <= reset;
  end

  // Register the write at the boundary
  bgs_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (obuf_valid),
    .test_enable (test_enable),
    .gclk        (write_clk)
  );

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= obuf_valid;
    end
  end

  always_ff @(posedge write_clk) begin
    write_address <= obuf_addr;
    write_last <= obuf_last;
    write_size <= obuf_size;
    write_data <= obuf_data;
  end

  // Sixteen slots of four words
  bgs_sram_tp_64x64 u_buffer (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  ({read_slot, read_word}),
    .read_data     (read_data)
  );

  // Root clock gate
  // Keep the gate open for one cycle after each write, credit or reset, since the offer to the
  // drain follows the slots a cycle late. The write valid, credit and reset registers stay on the
  // free clock, so the enable comes from this unit's own registers.
  assign clock_enable = unit_reset || write_valid || obuf_credit || settling;

  bgs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gclk        (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    settling <= unit_reset || write_valid || obuf_credit;
  end

  // Mark a set complete with its last word, and free its slot with the credit, a cycle after
  // the drain's last read. The drain's pulse then crosses the die into a register only.
  assign slot_completed = (write_valid && write_last) ? 16'h1 << write_address[5:2] : 16'h0;
  assign slot_cleared = obuf_credit ? 16'h1 << read_slot : 16'h0;

  always_ff @(posedge gated_clk) begin
    if (unit_reset) begin
      slot_valid <= 16'h0;
    end else begin
      slot_valid <= (slot_valid & ~slot_cleared) | slot_completed;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write_valid && write_last) begin
      slot_size[write_address[5:2]] <= write_size;
    end
  end

  // Return the slot
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      obuf_credit <= 1'b0;
    end else begin
      obuf_credit <= slot_free;
    end
  end

  // Offer the oldest set to the drain
  always_ff @(posedge gated_clk) begin
    if (unit_reset) begin
      read_slot <= 4'd0;
    end else if (obuf_credit) begin
      read_slot <= read_slot + 4'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (unit_reset) begin
      set_ready <= 1'b0;
    end else begin
      set_ready <= slot_valid[read_slot] && !obuf_credit;
    end
  end

  always_ff @(posedge gated_clk) begin
    set_size <= slot_size[read_slot];
  end

endmodule
