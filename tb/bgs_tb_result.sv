// Result stream monitor

`timescale 1ns/1ps

module bgs_tb_result (
  input  logic         core_clk,
  input  logic         sample_clk,
  input  logic         rst_n,
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [3:0]   res_group,
  input  logic         res_last,
  input  logic [127:0] res_data,
  output logic [255:0] sets_received
);

  localparam int STALL_NONE = 0;
  localparam int STALL_RANDOM = 1;
  localparam int STALL_LONG = 2;
  localparam int STALL_HOLD = 3;
  localparam int RESET_SETTLE = 12;

  logic [128:0] expected [16][$];
  int           sets [16];
  int           checked = 0;
  int           outstanding = 0;
  int           ignored = 0;
  bit           ignore = 0;
  int           stall_mode = STALL_NONE;
  bit           held = 0;
  logic [132:0] held_beat = '0;
  int           open_unit = -1;
  int           stall_left = 0;
  int           toggle_left = 0;
  int           settle_left = 0;
  int unsigned  random_state = 32'hbb67_ae85;

  initial begin
    res_ready = 1'b1;
    for (int unit = 0; unit < 16; unit++)
      sets[unit] = 0;
    sets_received = '0;
  end

  function automatic void fail(string message);
    $display("BENCH FAIL [%0.3f ns] results: %s", $realtime, message);
    $finish;
  endfunction

  function automatic int unsigned random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Bench controls
  function automatic void set_seed(int unsigned seed);
    random_state = seed | 1;
  endfunction

  function automatic void add(int unit, bit last, logic [127:0] data);
    expected[unit].push_back({last, data});
    outstanding++;
  endfunction

  function automatic void clear();
    for (int unit = 0; unit < 16; unit++)
      expected[unit].delete();
    outstanding = 0;
  endfunction

  function automatic string describe(logic [127:0] data);
    return $sformatf("%08x %08x %08x %08x", data[127:96], data[95:64], data[63:32], data[31:0]);
  endfunction

  // Check one beat against the unit's next expected beat
  function automatic void accept();
    logic [128:0] beat;
    int           unit;
    unit = int'(res_group);
    if (open_unit >= 0 && unit != open_unit)
      fail($sformatf("beat of unit %0d arrived inside the set of unit %0d", unit, open_unit));
    open_unit = res_last ? -1 : unit;
    if (res_last) begin
      sets[unit]++;
      sets_received[16*unit +: 16] = 16'(sets[unit]);
    end
    if (ignore) begin
      ignored++;
      return;
    end
    if (expected[unit].size() == 0)
      fail($sformatf("unexpected beat from unit %0d: last %0b, sums (3 to 0) %s", unit, res_last, describe(res_data)));
    beat = expected[unit].pop_front();
    outstanding--;
    if (beat[128] != res_last || beat[127:0] != res_data)
      fail($sformatf("unit %0d beat %0d: got last %0b, sums (3 to 0) %s; expected last %0b, sums %s",
                     unit, sets[unit], res_last, describe(res_data), beat[128], describe(beat[127:0])));
    checked++;
  endfunction

  // Drop the held beat and the open set at the fall of rst_n
  // A pulse between two edges is never sampled low, and the drain drops res_valid a few cycles
  // after the fall even with res_ready low, so the hold checks wait until it has.
  always @(negedge rst_n) begin
    held = 0;
    open_unit = -1;
    settle_left = RESET_SETTLE;
  end

  // Take beats and check that a stalled beat is held
  always @(posedge sample_clk) begin
    if (!rst_n) begin
      held = 0;
      open_unit = -1;
    end else begin
      if (settle_left > 0) begin
        held = 0;
        settle_left--;
        if (settle_left == 0 && res_valid)
          fail($sformatf("res_valid still high %0d cycles after rst_n fell, unit %0d", RESET_SETTLE, res_group));
      end
      if (held && !res_valid)
        fail($sformatf("res_valid fell while res_ready was low, unit %0d", held_beat[132:129]));
      if (held && {res_group, res_last, res_data} != held_beat)
        fail($sformatf("beat of unit %0d changed while res_ready was low", held_beat[132:129]));
      if (res_valid && res_ready)
        accept();
      held = res_valid && !res_ready;
      held_beat = {res_group, res_last, res_data};
    end
  end

  // Drive back-pressure
  always @(negedge core_clk) begin
    case (stall_mode)
      STALL_RANDOM: begin
        res_ready = random() % 100 >= 30;
      end
      STALL_LONG: begin
        if (stall_left > 0) begin
          res_ready = 1'b0;
          stall_left--;
        end else if (toggle_left > 0) begin
          res_ready = random() % 2 == 0;
          toggle_left--;
        end else begin
          stall_left = 40 + random() % 260;
          toggle_left = 20 + random() % 80;
          res_ready = 1'b0;
        end
      end
      STALL_HOLD: begin
        res_ready = 1'b0;
      end
      default: begin
        res_ready = 1'b1;
      end
    endcase
  end

endmodule
