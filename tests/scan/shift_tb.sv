// Scan shift testbench

`timescale 1ns/1ps

module shift_tb;

`ifdef BGS_TOP
  localparam int PORTS = 20;
  localparam int LANES = 4;
`else
  localparam int PORTS = 4;
  localparam int LANES = 1;
`endif
  localparam real PERIOD = 10.0;
  localparam int MARGIN = 128;
  localparam int WINDOW = 64;
  localparam int SNAPSHOTS = 32;

  `include "chains.svh"

  localparam int SHIFTS = LONGEST + MARGIN;

  logic               scan_clk = 1'b0;
  logic               core_clk = 1'b0;
  logic               strobe = 1'b0;
  logic               scan_mode = 1'b0;
  logic               scan_en = 1'b0;
  logic               rst_n = 1'b0;
  logic               cfg_rst_n = 1'b0;
  logic [PORTS-1:0]   scan_in = '0;
  wire  [PORTS-1:0]   scan_out;
  wire  [LANES-1:0]   lane_ck;
  wire  [12*LANES-1:0] lane_cmd;

  // Keep the functional clocks running at other rates, so that a register left on them
  // spoils its chain
  always #3.7 core_clk = ~core_clk;
  always #4.3 strobe = ~strobe;

  // Leave every functional input open. A chain flop that takes its D input then captures X.
`ifdef BGS_TOP
  bgs_top dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .rd0_rdqs  (strobe),
    .rd1_rdqs  (strobe),
    .rd2_rdqs  (strobe),
    .rd3_rdqs  (strobe),
    .rd4_rdqs  (strobe),
    .rd5_rdqs  (strobe),
    .rd6_rdqs  (strobe),
    .rd7_rdqs  (strobe),
    .rd8_rdqs  (strobe),
    .rd9_rdqs  (strobe),
    .rd10_rdqs (strobe),
    .rd11_rdqs (strobe),
    .rd12_rdqs (strobe),
    .rd13_rdqs (strobe),
    .rd14_rdqs (strobe),
    .rd15_rdqs (strobe),
    .ca0_ck    (lane_ck[0]),
    .ca0_cmd   (lane_cmd[11:0]),
    .ca1_ck    (lane_ck[1]),
    .ca1_cmd   (lane_cmd[23:12]),
    .ca2_ck    (lane_ck[2]),
    .ca2_cmd   (lane_cmd[35:24]),
    .ca3_ck    (lane_ck[3]),
    .ca3_cmd   (lane_cmd[47:36])
  );
`else
  bgs_channel dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .rd0_rdqs  (strobe),
    .rd1_rdqs  (strobe),
    .rd2_rdqs  (strobe),
    .rd3_rdqs  (strobe),
    .ca_ck     (lane_ck[0]),
    .ca_cmd    (lane_cmd[11:0])
  );
`endif

  // Name a command lane bit as the ports do (bit 0 is the clock, bits 1 to 12 the command)
  function automatic string lane_bit(int lane, int bit_index);
    string prefix;
    // Icarus Verilog 13 crashes on a constant condition that picks between string values,
    // so the name is built with an if
    if (LANES == 1)
      prefix = "ca";
    else
      prefix = $sformatf("ca%0d", lane);
    if (bit_index == 0)
      return {prefix, "_ck"};
    return $sformatf("%s_cmd[%0d]", prefix, bit_index - 1);
  endfunction

  function automatic logic lane_value(int lane, int bit_index);
    return bit_index == 0 ? lane_ck[lane] : lane_cmd[12*lane + bit_index - 1];
  endfunction

  // Watch the command lanes for any change while shifting
  bit     watching = 1'b0;
  int     lane_events [LANES*13];
  int     lane_cycles [LANES*13];
  realtime lane_first [LANES*13];
  logic   lane_seen [LANES*13];

  task automatic note_lane(bit sampled);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bit_index = 0; bit_index < 13; bit_index++) begin
        logic value;
        int slot;
        value = lane_value(lane, bit_index);
        slot = 13*lane + bit_index;
        if (value !== 1'b0) begin
          if (lane_events[slot] == 0 && lane_cycles[slot] == 0) begin
            lane_first[slot] = $realtime;
            lane_seen[slot] = value;
          end
          if (sampled)
            lane_cycles[slot]++;
          else
            lane_events[slot]++;
        end
      end
    end
  endtask

  always @(lane_ck or lane_cmd)
    if (watching)
      note_lane(1'b0);

  bit     pattern [CHAINS*SHIFTS];
  logic   observed [CHAINS*(SHIFTS+1)];
  int     failures = 0;
  integer seed = 1;

  function automatic bit sent(int chain, int cycle);
    return pattern[chain*SHIFTS + cycle];
  endfunction

  function automatic logic seen(int chain, int cycle);
    return observed[chain*(SHIFTS+1) + cycle];
  endfunction

  // True when scan_out follows scan_in after a delay of length cycles, inverted or not
  function automatic bit follows(int chain, int length, bit inversion);
    for (int cycle = length; cycle <= SHIFTS; cycle++)
      if (seen(chain, cycle) !== (sent(chain, cycle - length) ^ inversion))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string port_name(string kind, int index);
    return $sformatf("%s[%0d]", kind, index);
  endfunction

  // Compare every element with the bit shifted into it in the last cycles. A swapped pair
  // of neighbours differs from its expected bits in about half of the snapshots.
  int     element_wrong [ELEMENTS];
  int     latch_wrong [LATCHES];
  int     snapshots = 0;

  task automatic check_elements(int cycle);
    read_elements();
    snapshots++;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int index = 0; index < chain_length[chain]; index++)
        if (element_value[chain_first[chain] + index] !== (sent(chain, cycle - 1 - index) ^ !index[0]))
          element_wrong[chain_first[chain] + index]++;
    for (int latch = 0; latch < LATCH_COUNT; latch++) begin
      int source;
      source = latch_source[latch];
      if (latch_value[latch] !== (sent(latch_chain[latch], cycle - 1 - source - latch_previous[latch]) ^ !source[0]))
        latch_wrong[latch]++;
    end
  endtask

  task automatic check_chain(int chain);
    int  length;
    int  measured;
    bit  inversion;
    bit  measured_inversion;
    int  wrong;
    int  latches;
    int  wrong_latches;
    string verdict;

    length = chain_length[chain];
    inversion = length[0];

    // Measure the length from the flush
    measured = -1;
    if (follows(chain, length, inversion)) begin
      measured = length;
      measured_inversion = inversion;
    end else begin
      for (int delay = 1; delay <= SHIFTS - WINDOW && measured < 0; delay++)
        for (int flip = 0; flip < 2 && measured < 0; flip++)
          if (follows(chain, delay, flip[0])) begin
            measured = delay;
            measured_inversion = flip[0];
          end
    end

    wrong = 0;
    for (int index = 0; index < length; index++) begin
      int element;
      element = chain_first[chain] + index;
      if (element_wrong[element] > 0) begin
        if (wrong < 3)
          $display("shift: chain %0d element %0d %s wrong in %0d of %0d snapshots", chain, index,
                   element_name[element], element_wrong[element], snapshots);
        wrong++;
      end
    end

    latches = 0;
    wrong_latches = 0;
    for (int latch = 0; latch < LATCH_COUNT; latch++) begin
      if (latch_chain[latch] != chain)
        continue;
      latches++;
      if (latch_wrong[latch] > 0) begin
        $display("shift: chain %0d lockup %s wrong in %0d of %0d snapshots", chain,
                 latch_name[latch], latch_wrong[latch], snapshots);
        wrong_latches++;
      end
    end

    if (measured < 0)
      verdict = "no shift seen";
    else
      verdict = $sformatf("length %0d, inversion %0d", measured, measured_inversion);
    $display("shift: chain %2d %s -> %s: %s; list %0d, inversion %0d; %0d of %0d elements and %0d of %0d lockups right",
             chain, port_name("scan_in", chain), port_name("scan_out", chain), verdict, length,
             inversion, length - wrong, length, latches - wrong_latches, latches);

    if (measured < 0) begin
      $display("FAIL chain %0d shift", chain);
      failures++;
    end else if (measured != length || measured_inversion != inversion) begin
      $display("FAIL chain %0d length", chain);
      failures++;
    end
    if (wrong > 0) begin
      $display("FAIL chain %0d order", chain);
      failures++;
    end
    if (wrong_latches > 0) begin
      $display("FAIL chain %0d lockup", chain);
      failures++;
    end
  endtask

  initial begin
    int  start;
    bit  quiet;

    void'($value$plusargs("seed=%d", seed));
    load_tables();
    if (CHAINS != PORTS) begin
      $display("FAIL chain lists give %0d chains for %0d scan ports", CHAINS, PORTS);
      $display("SHIFT FAIL");
      $finish;
    end
    $display("shift: %0d chains, longest %0d, %0d shift cycles, seed %0d", CHAINS, LONGEST,
             SHIFTS, seed);

    // Draw each chain's own pattern
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < SHIFTS; cycle++)
        pattern[chain*SHIFTS + cycle] = $random(seed);
    for (int slot = 0; slot < LANES*13; slot++) begin
      lane_events[slot] = 0;
      lane_cycles[slot] = 0;
    end
    for (int element = 0; element < ELEMENTS; element++)
      element_wrong[element] = 0;
    for (int latch = 0; latch < LATCHES; latch++)
      latch_wrong[latch] = 0;

    // Enter shift with the resets released
    scan_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #(2*PERIOD);
    watching = 1'b1;
    note_lane(1'b0);

    // Shift, sampling scan_out and the elements after the falling edge and driving scan_in
    // after that
    for (int cycle = 0; cycle <= SHIFTS; cycle++) begin
      scan_clk = 1'b1;
      #(PERIOD/2) scan_clk = 1'b0;
      #(PERIOD/10);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain*(SHIFTS+1) + cycle] = scan_out[chain];
      note_lane(1'b1);
      if (cycle > SHIFTS - SNAPSHOTS)
        check_elements(cycle);
      if (cycle == SHIFTS)
        break;
      #(PERIOD*0.15);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = sent(chain, cycle);
      #(PERIOD/4);
      if (cycle % 256 == 255) begin
        $display("shift: cycle %0d of %0d", cycle + 1, SHIFTS);
        $fflush();
      end
    end
    watching = 1'b0;

    // Report the chains
    for (int chain = 0; chain < CHAINS; chain++)
      check_chain(chain);

    // Report the command lanes
    quiet = 1'b1;
    for (int slot = 0; slot < LANES*13; slot++) begin
      if (lane_events[slot] != 0 || lane_cycles[slot] != 0) begin
        $display("shift: %s left its shift value at %0.1f ns (%b), %0d changes, %0d of %0d samples wrong",
                 lane_bit(slot / 13, slot % 13), lane_first[slot], lane_seen[slot],
                 lane_events[slot], lane_cycles[slot], SHIFTS + 1);
        $display("FAIL lane %s", lane_bit(slot / 13, slot % 13));
        failures++;
        quiet = 1'b0;
      end
    end
    if (quiet)
      $display("shift: %0d command lane bits held ca_ck low and ca_cmd at NOP through %0d cycles",
               LANES*13, SHIFTS + 1);

    if (failures == 0)
      $display("SHIFT PASS: %0d chains, %0d flops, %0d snapshots", CHAINS, ELEMENTS, snapshots);
    else
      $display("SHIFT FAIL: %0d problems", failures);
    $finish;
  end

endmodule
