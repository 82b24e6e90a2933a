// Channel scheduler

module bgs_sched (
  input  logic        clk,
  input  logic        reset,
  // The scheduler has no clock gate, so the shift enable has no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_mode,

  input  logic [5:0]  par_trcd,
  input  logic [5:0]  par_trp,
  input  logic [5:0]  par_tras,
  input  logic [3:0]  par_trrd,
  input  logic [6:0]  par_trc,
  input  logic [6:0]  par_tfaw,
  input  logic [4:0]  par_rl,
  input  logic        par_enable,

  input  logic [3:0]  act_req,
  input  logic [55:0] act_row,
  input  logic [7:0]  act_bank,
  input  logic [3:0]  rd_req,
  output logic [3:0]  act_grant,
  output logic [3:0]  rd_grant,

  output logic        lane_clear,
  output logic        stat_idle,

  output logic        ca_ck,
  output logic [11:0] ca_cmd
);

  localparam int GROUPS = 4;
  localparam int BANKS = 16;
  localparam int WINDOW = 4;

  localparam logic [2:0] OP_ACT = 3'b001;
  localparam logic [2:0] OP_ACT_ROW = 3'b010;
  localparam logic [2:0] OP_RD = 3'b011;
  localparam logic [2:0] OP_PRE = 3'b100;
  localparam logic [2:0] OP_PREA = 3'b101;

  typedef enum logic [1:0] {
    HOLD,
    PRECHARGE,
    SETTLE,
    RUN
  } recovery_t;

  // Working timings
  logic [5:0]  trcd;
  logic [5:0]  trp;
  logic [5:0]  tras;
  logic [3:0]  trrd;
  logic [6:0]  trc;
  logic [6:0]  tfaw;
  logic [4:0]  rl;
  logic        settled;

  // Reset recovery
  recovery_t   recovery;
  logic        running;
  logic        run_seen;
  logic [6:0]  recovery_count;
  logic [6:0]  longest_bank;
  logic [6:0]  longest_lane;
  logic [6:0]  recovery_length;

  // Command slots
  logic [2:0]  slot;
  logic        act_second;
  logic        free_slot;
  logic        act_slot;

  // Banks
  logic [6:0]  act_age [BANKS];
  logic [5:0]  pre_age [BANKS];
  logic [BANKS-1:0] bank_open;
  logic [BANKS-1:0] bank_pending;
  logic [BANKS-1:0] rcd_ok;
  logic [BANKS-1:0] ras_ok;
  logic [BANKS-1:0] act_ok;
  logic [BANKS-1:0] bank_activate;
  logic [BANKS-1:0] bank_precharge;
  logic [BANKS-1:0] bank_finish;
  logic        banks_ready;

  // Activated rows of each group
  logic [GROUPS-1:0] current_valid;
  logic [1:0]  current_bank [GROUPS];
  logic [4:0]  column [GROUPS];
  logic [GROUPS-1:0] next_valid;
  logic [1:0]  next_bank [GROUPS];
  logic [GROUPS-1:0] row_end;

  // Activate window
  logic [3:0]  rrd_wait;
  logic        rrd_ready;
  logic [6:0]  faw_wait [WINDOW];
  logic [WINDOW-1:0] faw_free;
  logic [1:0]  faw_pointer;
  logic        faw_ready;

  // Slot arbiter
  logic [GROUPS-1:0] act_ready;
  logic [GROUPS-1:0] pre_ready;
  logic [1:0]  pre_bank [GROUPS];
  logic [GROUPS-1:0] requesting;
  logic [GROUPS-1:0] head;
  logic [1:0]  head_group;
  logic [1:0]  last_granted;
  logic [GROUPS-1:0] act_fire;
  logic [GROUPS-1:0] pre_fire;
  logic [GROUPS-1:0] rd_fire;
  logic        act_any;
  logic        prea_fire;

  // Command words
  logic [11:0] issue_next;
  logic [11:0] issue_word;
  logic [8:0]  act_row_next;
  logic [8:0]  act_row_low;
  logic [5:0]  read_age;
  logic        read_quiet;

  // Output cluster
  logic [11:0] cmd_word;
  logic [11:0] cmd_zero;
  logic        ck_rise;
  logic        ck_fall;

  // Load the working timings
  // The reset values are the longest timings, so rows that the scheduler forgot are covered.
  always_ff @(posedge clk) begin
    if (reset) begin
      trcd <= 6'd63;
      trp <= 6'd63;
      tras <= 6'd63;
      trrd <= 4'd15;
      trc <= 7'd127;
      tfaw <= 7'd127;
      rl <= 5'd16;
    end else if (settled) begin
      trcd <= par_trcd;
      trp <= par_trp;
      tras <= par_tras;
      trrd <= par_trrd;
      trc <= par_trc;
      tfaw <= par_tfaw;
      rl <= par_rl;
    end
  end

  // Allow new timings only while nothing is open, in flight or timing out
  always_ff @(posedge clk) begin
    if (reset)
      settled <= 1'b0;
    else
      settled <= recovery == HOLD
              || (run_seen && current_valid == '0 && bank_pending == '0 && banks_ready && read_quiet);
  end

  // Find the recovery length
  always_ff @(posedge clk) begin
    longest_bank <= 7'(par_tras) > par_trc ? 7'(par_tras) : par_trc;
    longest_lane <= par_tfaw > 7'(par_rl) + 7'd12 ? par_tfaw : 7'(par_rl) + 7'd12;
    recovery_length <= longest_bank > longest_lane ? longest_bank : longest_lane;
  end

  // Recover from reset
  // Hold the lanes clear and send NOP, then PREA, and give the banks' timers one cycle to
  // see the PREA before the first ACT is decided.
  always_ff @(posedge clk) begin
    if (reset) begin
      recovery <= HOLD;
      recovery_count <= '0;
      lane_clear <= 1'b1;
    end else begin
      case (recovery)
        HOLD: begin
          recovery_count <= recovery_count + 7'd1;
          if (recovery_count >= recovery_length) begin
            recovery <= PRECHARGE;
            lane_clear <= 1'b0;
          end
        end
        PRECHARGE: recovery <= SETTLE;
        SETTLE:    recovery <= RUN;
        default:   recovery <= RUN;
      endcase
    end
  end

  assign running = recovery == RUN;
  assign prea_fire = recovery == PRECHARGE;

  // Mark the second cycle of RUN and after
  // banks_ready shows the recovery's PREA only from then, so the idle status and new timings
  // wait for it.
  always_ff @(posedge clk) begin
    if (reset)
      run_seen <= 1'b0;
    else
      run_seen <= running;
  end

  // Count the slots of the next command
  always_ff @(posedge clk) begin
    if (reset)
      slot <= '0;
    else
      slot <= slot + 3'd1;
  end

  // Mark the free slots
  // Slots 0 to 3 belong to the reads of groups 0 to 3. An ACT takes two words, so it may start
  // in slots 4 to 6 only.
  assign free_slot = running && slot[2] && !act_second;
  assign act_slot = free_slot && slot != 3'd7;

  // Bank timers
  // The ages start at two, so that a comparison registered a cycle ahead is exact for the
  // command after next.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int GROUP = bank / 4;
    localparam logic [1:0] INDEX = 2'(bank % 4);

    assign bank_activate[bank] = act_fire[GROUP] && act_bank[2*GROUP +: 2] == INDEX;
    assign bank_precharge[bank] = pre_fire[GROUP] && pre_bank[GROUP] == INDEX;
    assign bank_finish[bank] = rd_fire[GROUP] && row_end[GROUP] && current_bank[GROUP] == INDEX;

    always_ff @(posedge clk) begin
      if (reset) begin
        act_age[bank] <= '0;
        pre_age[bank] <= '0;
        bank_open[bank] <= 1'b0;
        bank_pending[bank] <= 1'b0;
      end else begin
        if (bank_activate[bank])
          act_age[bank] <= 7'd2;
        else if (act_age[bank] != 7'd127)
          act_age[bank] <= act_age[bank] + 7'd1;
        if (bank_precharge[bank] || prea_fire)
          pre_age[bank] <= 6'd2;
        else if (pre_age[bank] != 6'd63)
          pre_age[bank] <= pre_age[bank] + 6'd1;
        if (bank_activate[bank])
          bank_open[bank] <= 1'b1;
        else if (bank_precharge[bank])
          bank_open[bank] <= 1'b0;
        if (bank_finish[bank])
          bank_pending[bank] <= 1'b1;
        else if (bank_precharge[bank])
          bank_pending[bank] <= 1'b0;
      end
    end

    // Compare the timers one cycle early
    // The bits miss the command issued in the same cycle. That is safe, because an ACT is
    // followed by its second word, and a bank that takes a PRE still shows as open.
    always_ff @(posedge clk) begin
      if (reset) begin
        rcd_ok[bank] <= 1'b0;
        ras_ok[bank] <= 1'b0;
        act_ok[bank] <= 1'b0;
      end else begin
        rcd_ok[bank] <= act_age[bank] >= 7'(trcd);
        ras_ok[bank] <= act_age[bank] >= 7'(tras);
        act_ok[bank] <= !bank_open[bank] && pre_age[bank] >= trp && act_age[bank] >= trc;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      banks_ready <= 1'b0;
    else
      banks_ready <= &act_ok;
  end

  // Activated rows of each group
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    assign row_end[group] = column[group] == 5'd31;

    always_ff @(posedge clk) begin
      if (reset) begin
        current_valid[group] <= 1'b0;
        current_bank[group] <= '0;
        column[group] <= '0;
        next_valid[group] <= 1'b0;
        next_bank[group] <= '0;
      end else if (act_fire[group]) begin
        if (current_valid[group]) begin
          next_valid[group] <= 1'b1;
          next_bank[group] <= act_bank[2*group +: 2];
        end else begin
          current_valid[group] <= 1'b1;
          current_bank[group] <= act_bank[2*group +: 2];
        end
      end else if (rd_fire[group]) begin
        column[group] <= column[group] + 5'd1;
        if (row_end[group]) begin
          current_valid[group] <= next_valid[group];
          current_bank[group] <= next_bank[group];
          next_valid[group] <= 1'b0;
        end
      end
    end

    // Read in the group's own slot
    assign rd_fire[group] = slot == 3'(group)
                         && current_valid[group]
                         && rd_req[group]
                         && rcd_ok[4*group + int'(current_bank[group])];

    // Ask for a slot to open the next row
    assign act_ready[group] = act_req[group]
                           && par_enable
                           && running
                           && !next_valid[group]
                           && act_ok[4*group + int'(act_bank[2*group +: 2])];

    // Ask for a slot to close a finished row
    always_comb begin
      pre_ready[group] = 1'b0;
      pre_bank[group] = '0;
      for (int index = 3; index >= 0; index--) begin
        if (bank_pending[4*group + index] && ras_ok[4*group + index]) begin
          pre_ready[group] = 1'b1;
          pre_bank[group] = 2'(index);
        end
      end
    end
  end

  assign requesting = act_ready | pre_ready;

  // Pick the first requesting group after the one granted last
  always_comb begin
    head = '0;
    head_group = '0;
    for (int step = GROUPS; step >= 1; step--) begin
      if (requesting[2'(last_granted + 2'(step))]) begin
        head = '0;
        head[2'(last_granted + 2'(step))] = 1'b1;
        head_group = 2'(last_granted + 2'(step));
      end
    end
  end

  // Grant the head
  // A PRE of the group goes before its ACT. An ACT that the slot, tRRD or tFAW holds back
  // keeps the head, so that no later group overtakes it.
  assign pre_fire = head & pre_ready & {GROUPS{free_slot}};
  assign act_fire = head & ~pre_ready & {GROUPS{act_slot && rrd_ready && faw_ready}};
  assign act_any = |act_fire;

  always_ff @(posedge clk) begin
    if (reset)
      last_granted <= 2'd3;
    else if (|(pre_fire | act_fire))
      last_granted <= head_group;
  end

  // Space the ACTs by tRRD
  always_ff @(posedge clk) begin
    if (reset) begin
      rrd_wait <= '0;
      rrd_ready <= 1'b0;
    end else begin
      if (act_any)
        rrd_wait <= trrd;
      else if (rrd_wait != 4'd0)
        rrd_wait <= rrd_wait - 4'd1;
      rrd_ready <= rrd_wait <= 4'd2;
    end
  end

  // Keep the last four ACTs in the tFAW window
  // The pointer names the oldest of the four, whose slot the next ACT takes.
  for (genvar entry = 0; entry < WINDOW; entry++) begin : g_window
    always_ff @(posedge clk) begin
      if (reset) begin
        faw_wait[entry] <= '0;
        faw_free[entry] <= 1'b0;
      end else begin
        if (act_any && faw_pointer == 2'(entry))
          faw_wait[entry] <= tfaw;
        else if (faw_wait[entry] != 7'd0)
          faw_wait[entry] <= faw_wait[entry] - 7'd1;
        faw_free[entry] <= faw_wait[entry] <= 7'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      faw_pointer <= '0;
    else if (act_any)
      faw_pointer <= faw_pointer + 2'd1;
  end

  assign faw_ready = faw_free[faw_pointer];

  // Register the grants
  always_ff @(posedge clk) begin
    if (reset) begin
      act_grant <= '0;
      rd_grant <= '0;
      act_second <= 1'b0;
    end else begin
      act_grant <= act_fire;
      rd_grant <= rd_fire;
      act_second <= act_any;
    end
  end

  // Compose the command word
  always_comb begin
    issue_next = '0;
    act_row_next = '0;
    issue_next |= {12{act_second}} & {OP_ACT_ROW, act_row_low};
    issue_next |= {12{prea_fire}} & {OP_PREA, 9'd0};
    for (int group = 0; group < GROUPS; group++) begin
      issue_next |= {12{rd_fire[group]}} & {OP_RD, 2'(group), current_bank[group], column[group]};
      issue_next |= {12{pre_fire[group]}} & {OP_PRE, 2'(group), pre_bank[group], 5'd0};
      issue_next |= {12{act_fire[group]}} & {OP_ACT, 2'(group), act_bank[2*group +: 2], act_row[14*group+9 +: 5]};
      act_row_next |= {9{act_fire[group]}} & act_row[14*group +: 9];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      issue_word <= '0;
    else
      issue_word <= issue_next;
  end

  always_ff @(posedge clk)
    if (act_any)
      act_row_low <= act_row_next;

  // Track reads on the lanes
  always_ff @(posedge clk) begin
    if (reset) begin
      read_age <= '0;
      read_quiet <= 1'b0;
    end else begin
      if (|rd_fire)
        read_age <= '0;
      else if (read_age != 6'd63)
        read_age <= read_age + 6'd1;
      read_quiet <= read_age >= 6'(rl) + 6'd12;
    end
  end

  // Report the idle channel
  always_ff @(posedge clk) begin
    if (reset)
      stat_idle <= 1'b0;
    else
      stat_idle <= run_seen && !par_enable && current_valid == '0 && bank_pending == '0 && banks_ready;
  end

  // Command flops at the pins
  always_ff @(posedge clk) begin
    if (reset)
      cmd_word <= '0;
    else
      cmd_word <= issue_word;
  end

  // Pass each bit through an XOR with a zero flop, so that it sees the same cells as ca_ck
  always_ff @(posedge clk)
    cmd_zero <= '0;

  // Forwarded clock
  // The falling-edge flop follows the rising one, so the pair always gives core_clk inverted.
  // The rising flop restarts when both agree, which also settles them after power-up without
  // stopping the clock during reset.
  always_ff @(posedge clk) begin
    if (ck_rise != ck_fall)
      ck_rise <= ~ck_rise;
    else
      ck_rise <= 1'b0;
  end

  always_ff @(negedge clk)
    ck_fall <= ~ck_rise;

  // Quiet the lane in shift
  assign ca_ck = (ck_rise ^ ck_fall) & ~scan_mode;
  assign ca_cmd = (cmd_word ^ cmd_zero) & {12{~scan_mode}};

endmodule
