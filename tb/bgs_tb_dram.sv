// DRAM channel model

`timescale 1ns/1ps

module bgs_tb_dram #(
  parameter int CHANNEL = 0
) (
  input  logic        core_clk,
  input  logic        ck,
  input  logic [11:0] cmd,
  input  logic [63:0] sets_received,
  output logic        rdqs0,
  output logic        rdqs1,
  output logic        rdqs2,
  output logic        rdqs3,
  output logic [15:0] dq0,
  output logic [15:0] dq1,
  output logic [15:0] dq2,
  output logic [15:0] dq3
);

  // Command opcodes
  localparam logic [2:0] OP_NOP = 3'b000;
  localparam logic [2:0] OP_ACT = 3'b001;
  localparam logic [2:0] OP_ACT_ROW = 3'b010;
  localparam logic [2:0] OP_RD = 3'b011;
  localparam logic [2:0] OP_PRE = 3'b100;
  localparam logic [2:0] OP_PREA = 3'b101;

  // Checking modes
  // START ignores the lane until reset has acted after power-up. FLIGHT follows a reset
  // assertion, while commands issued before the reset reached the scheduler still arrive.
  // QUIET allows only NOP until the PREA that ends the reset recovery.
  localparam int MODE_START = 0;
  localparam int MODE_FLIGHT = 1;
  localparam int MODE_QUIET = 2;
  localparam int MODE_RUN = 3;

  localparam int GRACE = 16;
  localparam int SETTLE = 16;
  localparam int PUSH_SETTLE = 48;
  localparam int TAKE_CYCLES = 8;
  localparam int PROMPT_LEAD = 4;
  localparam int STATUS_SETTLE = 8;
  localparam int NEVER = -1000000;

  localparam int BANK_UNKNOWN = 0;
  localparam int BANK_CLOSED = 1;
  localparam int BANK_OPEN = 2;

  typedef struct {
    int bank;
    int row;
    bit last;
    bit refused;
    int push_cycle;
  } pending_t;

  typedef struct {
    int bank;
    int row;
    int next_burst;
  } active_t;

  // Timings in force, zero acting as one
  int  t_rcd = 63;
  int  t_rp = 63;
  int  t_ras = 63;
  int  t_rrd = 15;
  int  t_rc = 127;
  int  t_faw = 127;
  int  t_rl = 16;
  real period_ns = 1.111;

  // Timings programmed but not yet taken by the scheduler
  int  held [7];
  int  programmed [7];
  bit  timing_waiting = 0;
  int  quiet_cycles = 0;

  // Bursts in flight
  int  last_rd = NEVER;
  int  rd_gap = 0;
  int  flight_acts = 0;
  int  flight_latest = NEVER;

  // Bank state
  int bank_state [4][4];
  int open_row [4][4];
  int act_cycle [4][4];
  int pre_cycle [4][4];
  int act_history[$];
  int last_act = NEVER;
  int prea_cycle = NEVER;

  // Rows pushed, activated and read
  pending_t pending [4][$];
  active_t  active [4][$];
  int       rows_done [4];
  int       closing_acts [4];
  int       sets_base [4];
  int       waited [4];
  int       passed [4];
  int       group_acts [4];
  int       group_precharges [4];

  // ACT slots of a lone group
  bit prompt_check = 0;
  int prompt_acts = 0;
  bit frame_known = 0;
  int frame_cycle = 0;
  int asked_since [4];

  // Grants passing a requesting group
  bit grant_check = 0;
  int grant_bound = 3;
  int asking [4];
  int grants_passed [4];
  int most_grants_passed = 0;

  // Second ACT word
  bit act_open = 0;
  int act_group;
  int act_bank;
  int act_row_high;

  // Reset, enable and idle
  int mode = MODE_START;
  bit in_reset = 1;
  int quiet_cycle = GRACE;
  int release_cycle = 0;
  int recovery_cycles = 0;
  bit enabled = 0;
  int enable_cycle = 0;
  int disable_cycle = 0;
  bit nop_only = 0;

  // Clock checks and counts
  int  cycle = 0;
  bit  ck_check = 0;
  bit  ck_arm = 0;
  int  ck_edges = 0;
  real core_rise_ns = 0.0;
  real word_ns = 0.0;
  int  acts = 0;
  int  reads = 0;
  int  precharges = 0;
  int  cut_acts = 0;
  int  rd_total = 0;
  int  most_passed = 0;
  int unsigned phase_state = 32'h9e37_79b9 ^ (CHANNEL << 8);

  bgs_tb_lane #(.LANE(4*CHANNEL)) u_lane0 (.rdqs(rdqs0), .dq(dq0));
  bgs_tb_lane #(.LANE(4*CHANNEL+1)) u_lane1 (.rdqs(rdqs1), .dq(dq1));
  bgs_tb_lane #(.LANE(4*CHANNEL+2)) u_lane2 (.rdqs(rdqs2), .dq(dq2));
  bgs_tb_lane #(.LANE(4*CHANNEL+3)) u_lane3 (.rdqs(rdqs3), .dq(dq3));

  initial begin
    for (int group = 0; group < 4; group++) begin
      rows_done[group] = 0;
      closing_acts[group] = 0;
      sets_base[group] = 0;
      waited[group] = 0;
      passed[group] = 0;
      group_acts[group] = 0;
      group_precharges[group] = 0;
      asking[group] = 0;
      grants_passed[group] = 0;
      asked_since[group] = NEVER;
      for (int bank = 0; bank < 4; bank++) begin
        bank_state[group][bank] = BANK_UNKNOWN;
        open_row[group][bank] = 0;
        act_cycle[group][bank] = NEVER;
        pre_cycle[group][bank] = NEVER;
      end
    end
  end

  function automatic void fail(string message);
    $display("BENCH FAIL [%0.3f ns] channel %0d, command cycle %0d: %s", $realtime, CHANNEL, cycle, message);
    $finish;
  endfunction

  // Weight byte of the case hash
  function automatic logic [7:0] weight(int channel, int group, int bank, int row, int index);
    logic [31:0] x;
    x = (32'(channel) << 30) | (32'(group) << 28) | (32'(bank) << 26) | (32'(row) << 12) | 32'(index);
    x = x * 32'h9e37_79b1;
    x = x ^ (x >> 15);
    x = x * 32'h85eb_ca77;
    x = x ^ (x >> 13);
    return x[7:0];
  endfunction

  function automatic int at_least_one(int value);
    return value < 1 ? 1 : value;
  endfunction

  function automatic void apply_timing(int values [7]);
    t_rcd = at_least_one(values[0]);
    t_rp = at_least_one(values[1]);
    t_ras = at_least_one(values[2]);
    t_rrd = at_least_one(values[3]);
    t_rc = at_least_one(values[4]);
    t_faw = at_least_one(values[5]);
    t_rl = values[6];
  endfunction

  // Take new timings as the scheduler does
  // The scheduler keeps its old timings while a row is open, a bank is timing out or a burst
  // may still be in flight, RL + 12 cycles after the last RD. From the first quiet cycle
  // either set may be in use, so each rule takes the shorter one until the channel has been
  // quiet long enough for the scheduler to have loaded the new set.
  function automatic void set_timing(int rcd, int rp, int ras, int rrd, int rc, int faw, int rl);
    held = '{t_rcd, t_rp, t_ras, t_rrd, t_rc, t_faw, t_rl};
    programmed = '{rcd, rp, ras, rrd, rc, faw, rl};
    timing_waiting = 1;
    quiet_cycles = 0;
    if (mode == MODE_RUN)
      follow_timing();
    else
      take_timing();
  endfunction

  function automatic void take_timing();
    if (timing_waiting)
      apply_timing(programmed);
    timing_waiting = 0;
  endfunction

  function automatic void follow_timing();
    int shorter [7];
    if (!timing_waiting)
      return;
    if (!channel_quiet(1)) begin
      quiet_cycles = 0;
      return;
    end
    if (quiet_cycles == 0) begin
      for (int index = 0; index < 7; index++)
        shorter[index] = held[index] < programmed[index] ? held[index] : programmed[index];
      apply_timing(shorter);
    end
    quiet_cycles++;
    if (quiet_cycles >= TAKE_CYCLES)
      take_timing();
  endfunction

  // Report whether no row is open, no bank is timing out and, if asked, no burst is in flight
  function automatic bit channel_quiet(bit reads);
    if (reads && cycle - last_rd < t_rl + 12)
      return 0;
    if (cycle - prea_cycle < t_rp)
      return 0;
    for (int group = 0; group < 4; group++)
      for (int bank = 0; bank < 4; bank++)
        if (bank_state[group][bank] == BANK_OPEN || cycle - pre_cycle[group][bank] < t_rp
            || cycle - act_cycle[group][bank] < t_rc)
          return 0;
    return 1;
  endfunction

  // Give each lane its own strobe period
  // The strobes run slightly fast: a strobe slower than the command clock would let
  // back-to-back bursts fall further behind with every read.
  function automatic void set_period(real core_ns, int unsigned seed);
    period_ns = core_ns;
    phase_state = seed | 1;
    u_lane0.set_strobe(core_ns * 0.997, seed ^ 32'h1111_0000);
    u_lane1.set_strobe(core_ns * 0.9975, seed ^ 32'h2222_0000);
    u_lane2.set_strobe(core_ns * 0.9965, seed ^ 32'h3333_0000);
    u_lane3.set_strobe(core_ns * 0.998, seed ^ 32'h4444_0000);
  endfunction

  function automatic real burst_phase_ns();
    phase_state ^= phase_state << 13;
    phase_state ^= phase_state >> 17;
    phase_state ^= phase_state << 5;
    return period_ns * real'(phase_state % 1000) / 1000.0;
  endfunction

  // Bench controls
  function automatic void add_row(int group, logic [31:0] descriptor);
    pending_t entry;
    int       words;
    words = 128 >> descriptor[17:16];
    entry.row = int'(descriptor[13:0]);
    entry.bank = int'(descriptor[15:14]);
    entry.last = descriptor[28];
    entry.refused = int'(descriptor[27:18]) + words > 1024;
    entry.push_cycle = cycle;
    pending[group].push_back(entry);
  endfunction

  function automatic void reset_assert();
    in_reset = 1;
    take_timing();
    frame_known = 0;
    if (mode != MODE_START) begin
      mode = MODE_FLIGHT;
      quiet_cycle = cycle + GRACE;
    end
    for (int group = 0; group < 4; group++) begin
      pending[group].delete();
      active[group].delete();
      rows_done[group] = 0;
      closing_acts[group] = 0;
      waited[group] = 0;
      passed[group] = 0;
      asking[group] = 0;
      grants_passed[group] = 0;
      asked_since[group] = NEVER;
    end
  endfunction

  function automatic void reset_release(int recovery);
    in_reset = 0;
    release_cycle = cycle;
    recovery_cycles = recovery;
    for (int group = 0; group < 4; group++)
      sets_base[group] = int'(sets_received[16*group +: 16]);
  endfunction

  function automatic void lower_recovery(int recovery);
    if (recovery < recovery_cycles)
      recovery_cycles = recovery;
  endfunction

  function automatic void set_enable(bit enable);
    if (enable && !enabled)
      enable_cycle = cycle;
    if (!enable && enabled)
      disable_cycle = cycle;
    enabled = enable;
  endfunction

  function automatic void set_nop_only(bit value);
    nop_only = value;
  endfunction

  function automatic void set_prompt_check(bit value);
    prompt_check = value;
    if (value)
      prompt_acts = 0;
  endfunction

  function automatic void set_grant_check(bit value);
    grant_check = value;
    if (value)
      most_grants_passed = 0;
  endfunction

  function automatic void start_ck_check();
    ck_arm = 1;
  endfunction

  function automatic int done(int group);
    return rows_done[group];
  endfunction

  function automatic real row_time(int group, int row);
    case (group)
      0: return row < u_lane0.row_start_ns.size() ? u_lane0.row_start_ns[row] : -1.0;
      1: return row < u_lane1.row_start_ns.size() ? u_lane1.row_start_ns[row] : -1.0;
      2: return row < u_lane2.row_start_ns.size() ? u_lane2.row_start_ns[row] : -1.0;
      default: return row < u_lane3.row_start_ns.size() ? u_lane3.row_start_ns[row] : -1.0;
    endcase
  endfunction

  function automatic int rows_started(int group);
    case (group)
      0: return u_lane0.row_start_ns.size();
      1: return u_lane1.row_start_ns.size();
      2: return u_lane2.row_start_ns.size();
      default: return u_lane3.row_start_ns.size();
    endcase
  endfunction

  // Report why the channel is not idle, or an empty string
  function automatic string idle_fault();
    for (int group = 0; group < 4; group++) begin
      if (active[group].size() != 0)
        return $sformatf("unit %0d still has %0d activated rows", 4*CHANNEL + group, active[group].size());
      for (int bank = 0; bank < 4; bank++) begin
        if (bank_state[group][bank] != BANK_CLOSED)
          return $sformatf("bank group %0d bank %0d is not precharged", group, bank);
        if (cycle - pre_cycle[group][bank] < t_rp - 1)
          return $sformatf("bank group %0d bank %0d was precharged only %0d cycles ago (tRP %0d)",
                           group, bank, cycle - pre_cycle[group][bank], t_rp);
      end
    end
    return "";
  endfunction

  // Command cycle of the word launched by the core edge at edge_ns
  function automatic int cycle_at(real edge_ns);
    return cycle - $rtoi((word_ns - edge_ns) / period_ns + 0.5);
  endfunction

  function automatic int prea_offset(real edge_ns);
    return cycle_at(edge_ns) - prea_cycle;
  endfunction

  // Report why a STATUS read taken at edge_ns may not show the channel idle, or an empty string
  // Idle stays clear through the reset recovery, and from its PREA until tRP and tRC have
  // passed. Reads in the first cycles after release may still show the state before the reset.
  function automatic string status_idle_fault(real edge_ns);
    int at;
    int free_at;
    at = cycle_at(edge_ns);
    if (at >= release_cycle + STATUS_SETTLE && (prea_cycle < release_cycle || at < prea_cycle))
      return $sformatf("the read was taken %0d cycles after core reset release, during the recovery before PREA",
                       at - release_cycle);
    if (at < prea_cycle || at - prea_cycle >= (t_rp > t_rc ? t_rp : t_rc))
      return "";
    free_at = prea_cycle + t_rp;
    for (int group = 0; group < 4; group++)
      for (int bank = 0; bank < 4; bank++)
        if (act_cycle[group][bank] + t_rc > free_at)
          free_at = act_cycle[group][bank] + t_rc;
    if (at >= free_at - 1)
      return "";
    return $sformatf("the read was taken %0d cycles after PREA, before tRP (%0d) and tRC (%0d) had passed",
                     at - prea_cycle, t_rp, t_rc);
  endfunction

  function automatic void post_burst(int group, real start_ns, logic [255:0] data, bit row_start);
    case (group)
      0: u_lane0.post(start_ns, data, row_start);
      1: u_lane1.post(start_ns, data, row_start);
      2: u_lane2.post(start_ns, data, row_start);
      default: u_lane3.post(start_ns, data, row_start);
    endcase
  endfunction

  // Count a grant against every other group that has been asking for one
  // A group may wait through one grant of each other group, three in all.
  function automatic void count_grant(int group);
    grants_passed[group] = 0;
    if (!grant_check)
      return;
    for (int other = 0; other < 4; other++) begin
      if (other == group || asking[other] < SETTLE)
        continue;
      grants_passed[other]++;
      if (grants_passed[other] > most_grants_passed)
        most_grants_passed = grants_passed[other];
      if (grants_passed[other] > grant_bound)
        fail($sformatf("unit %0d has asked for an ACT or PRE through %0d grants to other groups (at most %0d)",
                       4*CHANNEL + other, grants_passed[other], grant_bound));
    end
  endfunction

  // Open a row
  function automatic void activate(int group, int bank, int row, int at);
    pending_t entry;
    active_t  opened;
    int       unit;
    unit = 4*CHANNEL + group;
    if (nop_only)
      fail($sformatf("ACT to bank group %0d bank %0d while STATUS shows the channel idle", group, bank));
    if (mode == MODE_RUN && !enabled && at >= disable_cycle + GRACE)
      fail($sformatf("ACT to bank group %0d bank %0d %0d cycles after the channel was disabled", group, bank, at - disable_cycle));
    if (bank_state[group][bank] == BANK_UNKNOWN)
      fail($sformatf("ACT to bank group %0d bank %0d before any precharge since power-up", group, bank));
    if (bank_state[group][bank] == BANK_OPEN)
      fail($sformatf("ACT to open bank: bank group %0d bank %0d holds row %0d", group, bank, open_row[group][bank]));
    if (at - pre_cycle[group][bank] < t_rp)
      fail($sformatf("tRP: ACT to bank group %0d bank %0d %0d cycles after its precharge (tRP %0d)",
                     group, bank, at - pre_cycle[group][bank], t_rp));
    if (at - prea_cycle < t_rp)
      fail($sformatf("tRP: ACT to bank group %0d bank %0d %0d cycles after PREA (tRP %0d)",
                     group, bank, at - prea_cycle, t_rp));
    if (at - act_cycle[group][bank] < t_rc)
      fail($sformatf("tRC: ACT to bank group %0d bank %0d %0d cycles after its last ACT (tRC %0d)",
                     group, bank, at - act_cycle[group][bank], t_rc));
    if (at - last_act < t_rrd)
      fail($sformatf("tRRD: ACT %0d cycles after the previous ACT (tRRD %0d)", at - last_act, t_rrd));
    if (act_history.size() == 4 && at - act_history[0] < t_faw)
      fail($sformatf("tFAW: fifth ACT %0d cycles after the first of four (tFAW %0d)", at - act_history[0], t_faw));
    if (prompt_check && mode == MODE_RUN)
      check_prompt(group, bank, at);

    // Count ACTs that come while new timings wait for a burst in flight alone
    rd_gap = at - last_rd;
    if (timing_waiting && channel_quiet(0) && rd_gap < t_rl + 12) begin
      flight_acts++;
      if (rd_gap > flight_latest)
        flight_latest = rd_gap;
    end

    act_history.push_back(at);
    if (act_history.size() > 4)
      void'(act_history.pop_front());
    last_act = at;
    bank_state[group][bank] = BANK_OPEN;
    open_row[group][bank] = row;
    act_cycle[group][bank] = at;
    acts++;
    group_acts[group]++;
    asked_since[group] = NEVER;
    if (mode != MODE_RUN)
      return;
    count_grant(group);

    // Match the unit's next accepted descriptor
    while (pending[group].size() != 0 && pending[group][0].refused) begin
      void'(pending[group].pop_front());
      rows_done[group]++;
    end
    if (pending[group].size() == 0)
      fail($sformatf("ACT to bank %0d row %0d for unit %0d, which has no descriptor waiting", bank, row, unit));
    entry = pending[group].pop_front();
    if (entry.bank != bank || entry.row != row)
      fail($sformatf("unit %0d activated bank %0d row %0d, but its next descriptor is bank %0d row %0d",
                     unit, bank, row, entry.bank, entry.row));
    opened.bank = bank;
    opened.row = row;
    opened.next_burst = 0;
    active[group].push_back(opened);
    if (entry.last)
      closing_acts[group]++;

    // Count grants that pass over a waiting group
    for (int other = 0; other < 4; other++) begin
      if (other == group) begin
        passed[other] = 0;
      end else if (waited[other] >= SETTLE) begin
        passed[other]++;
        if (passed[other] > most_passed)
          most_passed = passed[other];
        if (passed[other] > 4)
          fail($sformatf("unit %0d has waited through %0d ACTs to other groups with its bank free", 4*CHANNEL + other, passed[other]));
      end
    end
  endfunction

  function automatic bit act_slot(int at);
    int slot;
    slot = ((at - frame_cycle) % 8 + 8) % 8;
    return slot >= 4 && slot <= 6;
  endfunction

  // Check that a waiting group's ACT took the first slot that its bank allowed
  // RD slots give the frame, and an ACT may start in slots 4 to 6 only. A bank that took PRE
  // still shows as open in the next cycle, so the ACT comes two cycles after PRE at the soonest.
  function automatic void check_prompt(int group, int bank, int at);
    int free_at;
    int due;
    if (!frame_known || asked_since[group] == NEVER)
      return;
    free_at = pre_cycle[group][bank] + t_rp;
    if (act_cycle[group][bank] + t_rc > free_at)
      free_at = act_cycle[group][bank] + t_rc;
    if (prea_cycle + t_rp > free_at)
      free_at = prea_cycle + t_rp;
    if (asked_since[group] > free_at - PROMPT_LEAD)
      return;
    due = free_at;
    if (pre_cycle[group][bank] + 2 > due)
      due = pre_cycle[group][bank] + 2;
    if (last_act + t_rrd > due)
      due = last_act + t_rrd;
    if (last_act + 2 > due)
      due = last_act + 2;
    if (act_history.size() == 4 && act_history[0] + t_faw > due)
      due = act_history[0] + t_faw;
    while (!act_slot(due))
      due++;
    prompt_acts++;
    if (at > due)
      fail($sformatf("ACT to bank group %0d bank %0d %0d cycles late: its bank was free from cycle %0d (tRP %0d, tRC %0d), and the first ACT slot then was cycle %0d, not %0d",
                     group, bank, at - due, free_at, t_rp, t_rc, due, at));
  endfunction

  // Read one burst
  function automatic void read(int group, int bank, int burst, real edge_ns);
    active_t      oldest;
    logic [255:0] data;
    int           row;
    int           index;
    real          start_ns;
    int           unit;
    unit = 4*CHANNEL + group;
    if (bank_state[group][bank] != BANK_OPEN)
      fail($sformatf("RD to closed bank: bank group %0d bank %0d burst %0d", group, bank, burst));
    if (cycle - act_cycle[group][bank] < t_rcd)
      fail($sformatf("tRCD: RD to bank group %0d bank %0d %0d cycles after its ACT (tRCD %0d)",
                     group, bank, cycle - act_cycle[group][bank], t_rcd));
    row = open_row[group][bank];
    last_rd = cycle;
    if (mode == MODE_RUN) begin
      frame_cycle = cycle - group;
      frame_known = 1;
      if (active[group].size() == 0)
        fail($sformatf("RD for unit %0d, which has no activated row", unit));
      oldest = active[group][0];
      if (oldest.bank != bank)
        fail($sformatf("unit %0d read bank %0d, but its oldest unread row is on bank %0d", unit, bank, oldest.bank));
      if (oldest.next_burst != burst)
        fail($sformatf("unit %0d read burst %0d of row %0d, expected burst %0d", unit, burst, row, oldest.next_burst));
      oldest.next_burst++;
      active[group][0] = oldest;
      if (oldest.next_burst == 32) begin
        void'(active[group].pop_front());
        rows_done[group]++;
      end
    end
    for (int half = 0; half < 16; half++) begin
      index = 32*burst + 2*half;
      data[16*half +: 8] = weight(CHANNEL, group, bank, row, index);
      data[16*half + 8 +: 8] = weight(CHANNEL, group, bank, row, index + 1);
    end
    start_ns = edge_ns - period_ns / 2.0 + real'(t_rl) * period_ns + burst_phase_ns();
    post_burst(group, start_ns, data, mode == MODE_RUN && burst == 0);
    reads++;
    rd_total++;
  endfunction

  // Close a bank
  function automatic void precharge(int group, int bank, bit all);
    if (bank_state[group][bank] == BANK_OPEN) begin
      if (cycle - act_cycle[group][bank] < t_ras)
        fail($sformatf("tRAS: %s of bank group %0d bank %0d %0d cycles after its ACT (tRAS %0d)",
                       all ? "PREA" : "PRE", group, bank, cycle - act_cycle[group][bank], t_ras));
      if (mode == MODE_RUN)
        for (int k = 0; k < active[group].size(); k++)
          if (active[group][k].bank == bank)
            fail($sformatf("%s of bank group %0d bank %0d after only %0d of the 32 bursts of row %0d",
                           all ? "PREA" : "PRE", group, bank, active[group][k].next_burst, active[group][k].row));
    end
    if (bank_state[group][bank] != BANK_CLOSED)
      pre_cycle[group][bank] = cycle;
    bank_state[group][bank] = BANK_CLOSED;
  endfunction

  // Track how long each group has waited with a row to open and its bank free
  function automatic void track_waiting();
    pending_t entry;
    bit       ready;
    int       reserved;
    int       position;
    for (int group = 0; group < 4; group++) begin
      ready = mode == MODE_RUN && enabled && !nop_only && cycle - enable_cycle >= SETTLE;
      position = 0;
      while (position < pending[group].size() && pending[group][position].refused)
        position++;
      if (position >= pending[group].size()) begin
        ready = 0;
      end else begin
        entry = pending[group][position];
        reserved = closing_acts[group] - (int'(sets_received[16*group +: 16]) - sets_base[group]);
        if (cycle - entry.push_cycle < PUSH_SETTLE)
          ready = 0;
        if (active[group].size() > 1)
          ready = 0;
        if (entry.last && reserved > 13)
          ready = 0;
      end

      // Note when the unit began to ask for its next row, whatever the state of its bank
      if (!ready)
        asked_since[group] = NEVER;
      else if (asked_since[group] == NEVER)
        asked_since[group] = cycle;
      if (ready && (bank_state[group][entry.bank] != BANK_CLOSED || cycle - pre_cycle[group][entry.bank] < t_rp
                    || cycle - act_cycle[group][entry.bank] < t_rc))
        ready = 0;
      if (ready) begin
        waited[group]++;
      end else begin
        waited[group] = 0;
        passed[group] = 0;
      end

      // A read bank that tRAS lets close asks for PRE
      if (mode == MODE_RUN && enabled)
        for (int bank = 0; bank < 4; bank++)
          if (bank_state[group][bank] == BANK_OPEN && cycle - act_cycle[group][bank] >= t_ras && !bank_reading(group, bank))
            ready = 1;
      if (ready) begin
        asking[group]++;
      end else begin
        asking[group] = 0;
        grants_passed[group] = 0;
      end
    end
  endfunction

  function automatic bit bank_reading(int group, int bank);
    for (int k = 0; k < active[group].size(); k++)
      if (active[group][k].bank == bank)
        return 1;
    return 0;
  endfunction

  // Decode one command word
  function automatic void decode(logic [11:0] word, real edge_ns);
    logic [2:0] opcode;
    int         group;
    int         bank;
    opcode = word[11:9];
    group = int'(word[8:7]);
    bank = int'(word[6:5]);
    word_ns = core_rise_ns;
    if (mode == MODE_START && cycle >= GRACE)
      mode = MODE_QUIET;
    if (mode == MODE_FLIGHT && cycle >= quiet_cycle)
      mode = MODE_QUIET;
    if (mode == MODE_START)
      return;
    if (mode == MODE_RUN)
      follow_timing();
    if ($isunknown(word))
      fail($sformatf("unknown bits on ca%0d_cmd: %b", CHANNEL, word));

    // Complete an ACT
    // A core reset may reach the scheduler between the two words and turn the second into NOP.
    // The DRAM then ignores the first word, and the NOP is decoded as usual.
    if (act_open) begin
      act_open = 0;
      if (opcode == OP_ACT_ROW) begin
        activate(act_group, act_bank, (act_row_high << 9) | int'(word[8:0]), cycle - 1);
        track_waiting();
        return;
      end
      if (mode != MODE_FLIGHT || word != 12'h000)
        fail($sformatf("ACT first word for bank group %0d bank %0d not followed by the second word (got %03x)",
                       act_group, act_bank, word));
      cut_acts++;
    end

    if (nop_only && word != 12'h000)
      fail($sformatf("command %03x while STATUS shows the channel idle", word));
    if (mode == MODE_QUIET && word != 12'h000) begin
      if (opcode == OP_PREA && !in_reset && cycle - release_cycle >= recovery_cycles)
        mode = MODE_RUN;
      else if (in_reset)
        fail($sformatf("command %03x during core reset", word));
      else
        fail($sformatf("command %03x %0d cycles after core reset release, before the PREA that ends the recovery (at least %0d cycles)",
                       word, cycle - release_cycle, recovery_cycles));
    end

    case (opcode)
      OP_NOP: begin
        if (word != 12'h000)
          fail($sformatf("malformed NOP %03x", word));
      end
      OP_ACT: begin
        act_open = 1;
        act_group = group;
        act_bank = bank;
        act_row_high = int'(word[4:0]);
      end
      OP_ACT_ROW: begin
        fail($sformatf("ACT second word %03x without a first word", word));
      end
      OP_RD: begin
        read(group, bank, int'(word[4:0]), edge_ns);
      end
      OP_PRE: begin
        if (word[4:0] != 5'd0)
          fail($sformatf("malformed PRE %03x", word));
        precharge(group, bank, 0);
        precharges++;
        group_precharges[group]++;
        if (mode == MODE_RUN)
          count_grant(group);
      end
      OP_PREA: begin
        if (word[8:0] != 9'd0)
          fail($sformatf("malformed PREA %03x", word));
        for (int each_group = 0; each_group < 4; each_group++)
          for (int each_bank = 0; each_bank < 4; each_bank++)
            precharge(each_group, each_bank, 1);
        precharges++;
        prea_cycle = cycle;
      end
      default: begin
        fail($sformatf("unknown opcode in command %03x", word));
      end
    endcase
    track_waiting();
  endfunction

  // Check the forwarded clock
  always @(posedge core_clk) begin
    if (ck_check && ck_edges != 1)
      fail($sformatf("ca%0d_ck gave %0d rising edges in one core cycle", CHANNEL, ck_edges));
    ck_edges = 0;
    core_rise_ns = $realtime;
    if (ck_arm)
      ck_check = 1;
  end

  // Sample each word just after the rising edge of ck
  initial begin
    real edge_ns;
    forever begin
      @(posedge ck);
      edge_ns = $realtime;
      ck_edges++;
      if (ck_check && (edge_ns - core_rise_ns < 0.25 * period_ns || edge_ns - core_rise_ns > 0.75 * period_ns))
        fail($sformatf("ca%0d_ck rose %0.3f ns after core_clk, not in the middle of the command word",
                       CHANNEL, edge_ns - core_rise_ns));
      #0.010;
      cycle++;
      decode(cmd, edge_ns);
    end
  end

endmodule
