// Descriptor queue of one channel

module bgs_cmdq (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        cfg_phase,
  input  logic        push_request,
  input  logic [1:0]  push_group,
  input  logic [28:0] push_data,
  output logic        push_full,
  output logic [15:0] level,
  output logic        desc_valid,
  output logic [1:0]  desc_group,
  output logic [45:0] desc_data,
  input  logic [3:0]  desc_credit
);

  logic        unit_reset;
  logic        clock_enable;
  logic        gated_clk;
  logic [2:0]  head [4];
  logic [2:0]  tail [4];
  logic [3:0]  count [4];
  logic [3:0]  full;
  logic [2:0]  credit [4];
  logic [3:0]  credit_return;
  logic        phase_before;
  logic        phase;
  logic        push_valid;
  logic        push_accepted;
  logic [3:0]  eligible;
  logic [1:0]  last_group;
  logic        send;
  logic [1:0]  send_group;
  logic        read_done;
  logic [1:0]  read_group;
  logic        data_clk;
  logic [28:0] descriptor;

  // Bits 45 to 29 of every entry are written as zero and not read back.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Register the reset beside the unit
  always_ff @(posedge clk) begin
    unit_reset <= reset;
  end

  // Register the returned credits at the boundary
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      credit_return <= 4'h0;
    end else begin
      credit_return <= desc_credit;
    end
  end

  // Mark the full rings
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      full[group] = count[group][3];
    end
  end

  // Follow cfg_phase in a register of the queue's own, so that the push logic meets no wire
  // from across the die. cfg_phase alternates while cfg_clk runs, so the value of the cycle
  // before, inverted, is the current one. While cfg_clk is stopped the copy stays high, which
  // is harmless because the configuration reset then holds the request low.
  always_ff @(posedge clk) begin
    phase_before <= cfg_phase;
  end

  assign phase = !phase_before;

  // Root clock gate
  assign clock_enable = unit_reset
                     || push_request
                     || push_full
                     || |credit_return
                     || send
                     || read_done
                     || desc_valid;

  bgs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gclk        (gated_clk)
  );

  // Take the push once, in the core cycle that starts at its cfg_clk edge, unless its ring is full
  assign push_valid = push_request && phase;
  assign push_accepted = push_valid && !full[push_group];

  // Load the flag only at core edges where cfg_clk does not rise, so that the cfg domain
  // samples it while it is stable.
  always_ff @(posedge gated_clk) begin
    if (phase) begin
      push_full <= push_valid && full[push_group];
    end
  end

  // Pick the next group that has a descriptor and a credit
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      eligible[group] = count[group] != 4'd0 && credit[group] != 3'd0;
    end
  end

  always_comb begin
    send = |eligible;
    send_group = last_group;
    for (int step = 4; step >= 1; step--) begin
      if (eligible[2'(last_group + 2'(step))]) begin
        send_group = 2'(last_group + 2'(step));
      end
    end
  end

  // Advance the ring pointers and count the descriptors and credits. The count is kept in
  // registers, so that LEVEL reaches the register file across the die without logic.
  always_ff @(posedge gated_clk) begin
    if (unit_reset) begin
      for (int group = 0; group < 4; group++) begin
        head[group] <= 3'd0;
        tail[group] <= 3'd0;
        count[group] <= 4'd0;
        credit[group] <= 3'd0;
      end
      last_group <= 2'd3;
    end else begin
      for (int group = 0; group < 4; group++) begin
        if (push_accepted && push_group == 2'(group)) begin
          tail[group] <= tail[group] + 3'd1;
        end
        if (send && send_group == 2'(group)) begin
          head[group] <= head[group] + 3'd1;
        end
        count[group] <= count[group]
                      + {3'h0, push_accepted && push_group == 2'(group)}
                      - {3'h0, send && send_group == 2'(group)};
        credit[group] <= credit[group]
                       + {2'h0, credit_return[group]}
                       - {2'h0, send && send_group == 2'(group)};
      end
      if (send) begin
        last_group <= send_group;
      end
    end
  end

  assign level = {count[3], count[2], count[1], count[0]};

  // Four rings of eight descriptors
  bgs_sram_tp_32x46 u_queue (
    .clk           (clk),
    .write_enable  (push_accepted),
    .write_address ({push_group, tail[push_group]}),
    .write_data    ({17'h0, push_data}),
    .read_enable   (send),
    .read_address  ({send_group, head[send_group]}),
    .read_data     (read_data)
  );

  // Register the read descriptor at the boundary
  always_ff @(posedge gated_clk) begin
    if (unit_reset) begin
      read_done <= 1'b0;
      desc_valid <= 1'b0;
    end else begin
      read_done <= send;
      desc_valid <= read_done;
    end
  end

  // Load the group only with a descriptor, since the channel reads desc_group only with desc_valid
  always_ff @(posedge gated_clk) begin
    if (send) begin
      read_group <= send_group;
    end
    if (read_done) begin
      desc_group <= read_group;
    end
  end

  bgs_clock_gate u_data_gate (
    .clk         (gated_clk),
    .enable      (read_done),
    .test_enable (test_enable),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    descriptor <= read_data[28:0];
  end

  assign desc_data = {17'h0, descriptor};

endmodule
