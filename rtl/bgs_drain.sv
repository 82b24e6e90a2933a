// Result drain

module bgs_drain (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,
  input  logic [15:0]   set_ready,
  input  logic [31:0]   set_size,
  output logic [15:0]   read_enable,
  output logic [1:0]    read_word,
  output logic [15:0]   slot_free,
  input  logic [1023:0] read_data,
  input  logic          res_ready,
  output logic          res_valid,
  output logic [3:0]    res_group,
  output logic          res_last,
  output logic [127:0]  res_data
);

  logic         unit_reset;
  logic         offer_clk;
  logic         clock_enable;
  logic         gated_clk;
  logic         busy;
  logic         start;
  logic         finish;
  logic [15:0]  waiting;
  logic [31:0]  waiting_size;
  logic [15:0]  priority_mask;
  logic [15:0]  masked;
  logic [15:0]  masked_above;
  logic [15:0]  ready_above;
  logic [15:0]  pick;
  logic [3:0]   pick_unit;
  logic [1:0]   pick_size;
  logic [1:0]   pick_last_word;
  logic [3:0]   pick_channel;
  logic [3:0]   unit;
  logic [3:0]   unit_channel;
  logic [1:0]   size;
  logic [1:0]   last_word;
  logic         reading;
  logic         return_early;
  logic [1:0]   return_word;
  logic [3:0]   return_load;
  logic         return_final;
  logic [255:0] channel_data;
  logic [63:0]  unit_data;
  logic [127:0] second_beat;

  // Mark the bits above the lowest set bit; synthesis balances the OR chain into a prefix tree
  function automatic logic [15:0] above_first(input logic [15:0] vector);
    above_first[0] = 1'b0;
    for (int index = 1; index < 16; index++) begin
      above_first[index] = above_first[index - 1] | vector[index - 1];
    end
  endfunction

  // Register the reset beside the unit
  always_ff @(posedge clk) begin
    unit_reset <= reset;
  end

  // Register the offers, which come from the ends of the die, before the arbiter. A unit's offer
  // keeps showing its served set for two cycles after the set's last read, which is harmless
  // because no set starts before the fourth cycle after a last read. The sizes hold while no unit
  // offers, since the arbiter reads a size only with its offer.
  bgs_clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (unit_reset || |set_ready || |waiting),
    .test_enable (test_enable),
    .gclk        (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    if (unit_reset) begin
      waiting <= 16'h0;
    end else begin
      waiting <= set_ready;
    end
  end

  always_ff @(posedge offer_clk) begin
    waiting_size <= set_size;
  end

  // Root clock gate
  // A set runs from its start to its last beat with at least one of these bits set.
  assign clock_enable = unit_reset
                     || |waiting
                     || reading
                     || return_early
                     || |return_load
                     || res_valid;

  bgs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gclk        (gated_clk)
  );

  // Start a set when the previous one has left
  assign finish = res_valid && res_ready && res_last;
  assign start = !busy && |waiting;

  // Serve the units round robin, starting after the one served last
  assign masked = waiting & priority_mask;
  assign masked_above = above_first(masked);
  assign ready_above = above_first(waiting);
  assign pick = |masked ? masked & ~masked_above : waiting & ~ready_above;

  always_comb begin
    pick_unit = 4'd0;
    pick_size = 2'd0;
    for (int index = 0; index < 16; index++) begin
      pick_unit = pick_unit | ({4{pick[index]}} & 4'(index));
      pick_size = pick_size | ({2{pick[index]}} & waiting_size[2 * index +: 2]);
    end
  end

  assign pick_last_word = {&pick_size, pick_size[1]};

  for (genvar channel = 0; channel < 4; channel++) begin : g_pick
    assign pick_channel[channel] = |pick[4 * channel +: 4];
  end

  always_ff @(posedge gated_clk) begin
    if (unit_reset) begin
      busy <= 1'b0;
      priority_mask <= 16'h0;
    end else if (start) begin
      busy <= 1'b1;
      priority_mask <= |masked ? masked_above : ready_above;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      unit <= pick_unit;
      unit_channel <= pick_channel;
      size <= pick_size;
      last_word <= pick_last_word;
    end
  end

  // Read the words of the set one per cycle and free its slot with the last read
  assign reading = |read_enable;

  always_ff @(posedge gated_clk) begin
    if (unit_reset) begin
      read_enable <= 16'h0;
      slot_free <= 16'h0;
      read_word <= 2'd0;
    end else if (start) begin
      read_enable <= pick;
      slot_free <= pick_last_word == 2'd0 ? pick : 16'h0;
      read_word <= 2'd0;
    end else if (reading && read_word != last_word) begin
      slot_free <= read_word + 2'd1 == last_word ? read_enable : 16'h0;
      read_word <= read_word + 2'd1;
    end else begin
      read_enable <= 16'h0;
      slot_free <= 16'h0;
    end
  end

  // Follow each read through the register file and its channel's read register, and decode
  // where its word goes one cycle ahead
  always_ff @(posedge gated_clk) begin
    if (unit_reset) begin
      return_early <= 1'b0;
      return_load <= 4'h0;
    end else begin
      return_early <= reading;
      return_load <= {4{return_early}} & (4'h1 << return_word);
    end
  end

  always_ff @(posedge gated_clk) begin
    return_word <= read_word;
    return_final <= return_word == last_word;
  end

  // Take each read word into a register of its channel. The read enables are one-hot, so an
  // AND-OR selects the buffer read in the cycle before.
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic        returned_clk;
    logic [3:0]  returned;
    logic [63:0] selected;
    logic [63:0] word;

    always_ff @(posedge gated_clk) begin
      returned <= read_enable[4 * channel +: 4];
    end

    always_comb begin
      selected = 64'h0;
      for (int group = 0; group < 4; group++) begin
        selected = selected | ({64{returned[group]}} & read_data[256 * channel + 64 * group +: 64]);
      end
    end

    bgs_clock_gate u_returned_gate (
      .clk         (gated_clk),
      .enable      (|returned),
      .test_enable (test_enable),
      .gclk        (returned_clk)
    );

    always_ff @(posedge returned_clk) begin
      word <= selected;
    end

    assign channel_data[64 * channel +: 64] = word;
  end

  // Select the served unit's channel
  always_comb begin
    unit_data = 64'h0;
    for (int channel = 0; channel < 4; channel++) begin
      unit_data = unit_data | ({64{unit_channel[channel]}} & channel_data[64 * channel +: 64]);
    end
  end

  // Assemble the beats and send the sums that the set does not hold as zero
  always_ff @(posedge gated_clk) begin
    if (return_load[0]) begin
      res_data[63:0] <= {unit_data[63:32] & {32{size != 2'd0}}, unit_data[31:0]};
    end else if (res_valid && res_ready && !res_last) begin
      res_data[63:0] <= second_beat[63:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (return_load[0]) begin
      res_data[127:64] <= 64'h0;
    end else if (return_load[1]) begin
      res_data[127:64] <= unit_data;
    end else if (res_valid && res_ready && !res_last) begin
      res_data[127:64] <= second_beat[127:64];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (return_load[2]) begin
      second_beat[63:0] <= unit_data;
    end
    if (return_load[3]) begin
      second_beat[127:64] <= unit_data;
    end
  end

  // Offer the set once its last word is in and hold each beat until it is taken
  always_ff @(posedge gated_clk) begin
    if (unit_reset) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_group <= 4'd0;
    end else if (|return_load && return_final) begin
      res_valid <= 1'b1;
      res_last <= size != 2'd3;
      res_group <= unit;
    end else if (res_valid && res_ready) begin
      res_valid <= !res_last;
      res_last <= 1'b1;
    end
  end

endmodule
