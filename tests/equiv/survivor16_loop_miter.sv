// Channel loop of group 2 against its mutant 16

module survivor16_loop_miter (
  input  logic         clk,
  input  logic         reset,

  input  logic [5:0]   par_trcd,
  input  logic [5:0]   par_trp,
  input  logic [5:0]   par_tras,
  input  logic [3:0]   par_trrd,
  input  logic [6:0]   par_trc,
  input  logic [6:0]   par_tfaw,
  input  logic [4:0]   par_rl,
  input  logic         par_enable,

  input  logic [3:0]   other_act_req,
  input  logic [55:0]  other_act_row,
  input  logic [7:0]   other_act_bank,
  input  logic [3:0]   other_rd_req,

  input  logic         desc_valid,
  input  logic [28:0]  desc_data,
  input  logic         lane_valid,
  input  logic [31:0]  lane_data,
  input  logic         fetch_credit,
  input  logic [3:0]   bcast_valid,
  input  logic [39:0]  bcast_addr,
  input  logic [255:0] bcast_data,
  input  logic         obuf_credit
);

  localparam int GROUP = 2;

  // Original loop
  logic         original_desc_credit;
  logic         original_refused;
  logic         original_unit_act_req;
  logic [13:0]  original_unit_act_row;
  logic [1:0]   original_unit_act_bank;
  logic         original_unit_rd_req;
  logic         original_fetch_valid;
  logic [9:0]   original_fetch_addr;
  logic         original_obuf_valid;
  logic [5:0]   original_obuf_addr;
  logic         original_obuf_last;
  logic [1:0]   original_obuf_size;
  logic [63:0]  original_obuf_data;
  logic [3:0]   original_act_req;
  logic [55:0]  original_act_row;
  logic [7:0]   original_act_bank;
  logic [3:0]   original_rd_req;
  logic [3:0]   original_act_grant;
  logic [3:0]   original_rd_grant;
  logic         original_lane_clear;
  logic         original_stat_idle;
  logic         original_ca_ck;
  logic [11:0]  original_ca_cmd;

  always_comb begin
    original_act_req = other_act_req;
    original_act_row = other_act_row;
    original_act_bank = other_act_bank;
    original_rd_req = other_rd_req;
    original_act_req[GROUP] = original_unit_act_req;
    original_act_row[14*GROUP +: 14] = original_unit_act_row;
    original_act_bank[2*GROUP +: 2] = original_unit_act_bank;
    original_rd_req[GROUP] = original_unit_rd_req;
  end

  bgs_group u_original_group (
    .clk (clk), .reset (reset), .test_enable (1'b0),
    .desc_valid (desc_valid), .desc_data (desc_data),
    .desc_credit (original_desc_credit), .refused (original_refused),
    .act_req (original_unit_act_req), .act_row (original_unit_act_row),
    .act_bank (original_unit_act_bank), .act_grant (original_act_grant[GROUP]),
    .rd_req (original_unit_rd_req), .rd_grant (original_rd_grant[GROUP]),
    .lane_valid (lane_valid), .lane_data (lane_data),
    .fetch_valid (original_fetch_valid), .fetch_addr (original_fetch_addr),
    .fetch_credit (fetch_credit),
    .bcast_valid (bcast_valid), .bcast_addr (bcast_addr), .bcast_data (bcast_data),
    .obuf_valid (original_obuf_valid), .obuf_addr (original_obuf_addr),
    .obuf_last (original_obuf_last), .obuf_size (original_obuf_size),
    .obuf_data (original_obuf_data), .obuf_credit (obuf_credit)
  );

  bgs_sched u_original (
    .clk (clk), .reset (reset), .test_enable (1'b0), .scan_mode (1'b0),
    .par_trcd (par_trcd), .par_trp (par_trp), .par_tras (par_tras), .par_trrd (par_trrd),
    .par_trc (par_trc), .par_tfaw (par_tfaw), .par_rl (par_rl), .par_enable (par_enable),
    .act_req (original_act_req), .act_row (original_act_row), .act_bank (original_act_bank),
    .rd_req (original_rd_req),
    .act_grant (original_act_grant), .rd_grant (original_rd_grant),
    .lane_clear (original_lane_clear), .stat_idle (original_stat_idle),
    .ca_ck (original_ca_ck), .ca_cmd (original_ca_cmd)
  );

  // Mutant loop
  logic         mutant_desc_credit;
  logic         mutant_refused;
  logic         mutant_unit_act_req;
  logic [13:0]  mutant_unit_act_row;
  logic [1:0]   mutant_unit_act_bank;
  logic         mutant_unit_rd_req;
  logic         mutant_fetch_valid;
  logic [9:0]   mutant_fetch_addr;
  logic         mutant_obuf_valid;
  logic [5:0]   mutant_obuf_addr;
  logic         mutant_obuf_last;
  logic [1:0]   mutant_obuf_size;
  logic [63:0]  mutant_obuf_data;
  logic [3:0]   mutant_act_req;
  logic [55:0]  mutant_act_row;
  logic [7:0]   mutant_act_bank;
  logic [3:0]   mutant_rd_req;
  logic [3:0]   mutant_act_grant;
  logic [3:0]   mutant_rd_grant;
  logic         mutant_lane_clear;
  logic         mutant_stat_idle;
  logic         mutant_ca_ck;
  logic [11:0]  mutant_ca_cmd;

  always_comb begin
    mutant_act_req = other_act_req;
    mutant_act_row = other_act_row;
    mutant_act_bank = other_act_bank;
    mutant_rd_req = other_rd_req;
    mutant_act_req[GROUP] = mutant_unit_act_req;
    mutant_act_row[14*GROUP +: 14] = mutant_unit_act_row;
    mutant_act_bank[2*GROUP +: 2] = mutant_unit_act_bank;
    mutant_rd_req[GROUP] = mutant_unit_rd_req;
  end

  bgs_group u_mutant_group (
    .clk (clk), .reset (reset), .test_enable (1'b0),
    .desc_valid (desc_valid), .desc_data (desc_data),
    .desc_credit (mutant_desc_credit), .refused (mutant_refused),
    .act_req (mutant_unit_act_req), .act_row (mutant_unit_act_row),
    .act_bank (mutant_unit_act_bank), .act_grant (mutant_act_grant[GROUP]),
    .rd_req (mutant_unit_rd_req), .rd_grant (mutant_rd_grant[GROUP]),
    .lane_valid (lane_valid), .lane_data (lane_data),
    .fetch_valid (mutant_fetch_valid), .fetch_addr (mutant_fetch_addr),
    .fetch_credit (fetch_credit),
    .bcast_valid (bcast_valid), .bcast_addr (bcast_addr), .bcast_data (bcast_data),
    .obuf_valid (mutant_obuf_valid), .obuf_addr (mutant_obuf_addr),
    .obuf_last (mutant_obuf_last), .obuf_size (mutant_obuf_size),
    .obuf_data (mutant_obuf_data), .obuf_credit (obuf_credit)
  );

  bgs_sched_mutant u_mutant (
    .clk (clk), .reset (reset), .test_enable (1'b0), .scan_mode (1'b0),
    .par_trcd (par_trcd), .par_trp (par_trp), .par_tras (par_tras), .par_trrd (par_trrd),
    .par_trc (par_trc), .par_tfaw (par_tfaw), .par_rl (par_rl), .par_enable (par_enable),
    .act_req (mutant_act_req), .act_row (mutant_act_row), .act_bank (mutant_act_bank),
    .rd_req (mutant_rd_req),
    .act_grant (mutant_act_grant), .rd_grant (mutant_rd_grant),
    .lane_clear (mutant_lane_clear), .stat_idle (mutant_stat_idle),
    .ca_ck (mutant_ca_ck), .ca_cmd (mutant_ca_cmd)
  );

  // Count the first three edges
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk)
    if (edges != 2'd3)
      edges <= edges + 2'd1;

  // Hold the reset over the first three edges
  always_comb
    if (edges != 2'd3)
      assume (reset);

  // Count the sender's descriptor credits
  // The count clears with the unit, because the top holds no credit after reset.
  logic [2:0] credits;

  always_ff @(posedge clk) begin
    if (reset)
      credits <= 3'd0;
    else
      credits <= credits + 3'(original_desc_credit) - 3'(desc_valid);
  end

  // Send a descriptor only on a credit
  always_comb
    assume (!desc_valid || (!reset && credits != 3'd0));

  // Count the lane words that granted reads still owe
  // Reset recovery holds lane_clear past the last burst of a read from before the reset,
  // so no word is owed after reset.
  logic [10:0] owed;

  always_ff @(posedge clk) begin
    if (reset)
      owed <= 11'd0;
    else
      owed <= owed + (original_rd_grant[GROUP] ? 11'd8 : 11'd0) - 11'(lane_valid);
  end

  // Deliver lane words only for granted reads
  always_comb
    assume (!lane_valid || (!reset && owed != 11'd0));

  // Follow group 2's rows as the unit counts them
  logic [1:0] rows;
  logic [4:0] burst;

  always_ff @(posedge clk) begin
    if (reset) begin
      rows <= 2'd0;
      burst <= 5'd0;
    end else begin
      rows <= rows + 2'(original_act_grant[GROUP]) - 2'(original_rd_grant[GROUP] && burst == 5'd31);
      if (original_rd_grant[GROUP])
        burst <= burst + 5'd1;
    end
  end

  // Keep the previous cycles of group 2's interface
  logic [1:0] bank_before;
  logic [1:0] rows_before;
  logic       request_before;
  logic       request_earlier;
  logic       grant_before;
  logic       grant_earlier;

  always_ff @(posedge clk) begin
    bank_before <= original_act_bank[2*GROUP +: 2];
    rows_before <= rows;
    request_before <= original_act_req[GROUP];
    request_earlier <= request_before;
    grant_before <= original_act_grant[GROUP];
    grant_earlier <= grant_before;
  end

  // Check the hold rule
  always_comb
    if (edges == 2'd3
        && (request_before || (request_earlier && !grant_earlier) || rows_before == 2'd2))
      assert (original_act_bank[2*GROUP +: 2] == bank_before);

  // Start both units from the same power-up state
  // The two loops stand for one unit in front of either scheduler, so its flops power up
  // alike. The schedulers power up independently.
  always_comb
    if (edges == 2'd0) begin
      assume (u_original_group.tail_ptr == u_mutant_group.tail_ptr);
      assume (u_original_group.head_ptr == u_mutant_group.head_ptr);
      assume (u_original_group.act_ptr == u_mutant_group.act_ptr);
      assume (u_original_group.read_ptr == u_mutant_group.read_ptr);
      assume (u_original_group.fetch_ptr == u_mutant_group.fetch_ptr);
      assume (u_original_group.credits_owed == u_mutant_group.credits_owed);
      assume (u_original_group.desc_credit == u_mutant_group.desc_credit);
      assume (u_original_group.refused == u_mutant_group.refused);
      assume (u_original_group.slot_held == u_mutant_group.slot_held);
      assume (u_original_group.slot_credits == u_mutant_group.slot_credits);
      assume (u_original_group.rows_open == u_mutant_group.rows_open);
      assume (u_original_group.act_req == u_mutant_group.act_req);
      assume (u_original_group.act_row == u_mutant_group.act_row);
      assume (u_original_group.act_bank == u_mutant_group.act_bank);
      assume (u_original_group.read_burst == u_mutant_group.read_burst);
      assume (u_original_group.rd_req == u_mutant_group.rd_req);
      assume (u_original_group.fetch_valid == u_mutant_group.fetch_valid);
      assume (u_original_group.fetch_credits == u_mutant_group.fetch_credits);
      assume (u_original_group.fetch_word == u_mutant_group.fetch_word);
      assume (u_original_group.fetch_addr == u_mutant_group.fetch_addr);
      assume (u_original_group.lane_word == u_mutant_group.lane_word);
      assume (u_original_group.lane_burst == u_mutant_group.lane_burst);
      assume (u_original_group.obuf_size == u_mutant_group.obuf_size);
      assume (u_original_group.obuf_valid == u_mutant_group.obuf_valid);
      assume (u_original_group.obuf_last == u_mutant_group.obuf_last);
      assume (u_original_group.write_word == u_mutant_group.write_word);
      assume (u_original_group.write_slot == u_mutant_group.write_slot);
      for (int entry = 0; entry < 4; entry++) begin
        assume (u_original_group.queue_row[entry] == u_mutant_group.queue_row[entry]);
        assume (u_original_group.queue_bank[entry] == u_mutant_group.queue_bank[entry]);
        assume (u_original_group.queue_size[entry] == u_mutant_group.queue_size[entry]);
        assume (u_original_group.queue_base[entry] == u_mutant_group.queue_base[entry]);
        assume (u_original_group.queue_last[entry] == u_mutant_group.queue_last[entry]);
      end
    end

  // Give both units the same staging and MAC outputs
  // The script cuts these nets free. Equal values cover every pair of runs up to the first
  // difference at the loops' ports, since both units see the same inputs until then.
  always_comb begin
    assume (u_mutant_group.stage_full == u_original_group.stage_full);
    assume (u_mutant_group.read_ready == u_original_group.read_ready);
    assume (u_mutant_group.head_data == u_original_group.head_data);
    assume (u_mutant_group.result_done == u_original_group.result_done);
    assume (u_mutant_group.folding == u_original_group.folding);
    assume (u_mutant_group.obuf_data == u_original_group.obuf_data);
  end

  // Compare the loops' outputs
  // The forwarded clock drops out, since its flops see no input but scan_mode.
  always_comb
    if (edges == 2'd3) begin
      assert (original_desc_credit == mutant_desc_credit);
      assert (original_refused == mutant_refused);
      assert (original_fetch_valid == mutant_fetch_valid);
      assert (!original_fetch_valid || original_fetch_addr == mutant_fetch_addr);
      assert (original_obuf_valid == mutant_obuf_valid);
      assert (original_obuf_addr == mutant_obuf_addr);
      assert (original_obuf_last == mutant_obuf_last);
      assert (original_obuf_size == mutant_obuf_size);
      assert (original_obuf_data == mutant_obuf_data);
      assert (original_act_grant == mutant_act_grant);
      assert (original_rd_grant == mutant_rd_grant);
      assert (original_lane_clear == mutant_lane_clear);
      assert (original_stat_idle == mutant_stat_idle);
      assert (original_ca_cmd == mutant_ca_cmd);
    end

  // Reach a waiting row of group 2, and a mutant next bank that differs while a row is open
  always_comb
    if (edges == 2'd3 && !reset) begin
      cover (u_original.next_valid[GROUP]);
      cover (u_original.current_valid[GROUP]
             && u_mutant.next_bank[GROUP] != u_original.next_bank[GROUP]);
    end

`ifdef INVARIANTS
  // Original unit in FIFO order
  // The pointers are three bits wide, so their differences count entries modulo eight.
  logic [2:0]  fill;
  logic [2:0]  activated;
  logic [2:0]  read;
  logic [10:0] position;

  assign fill = u_original_group.tail_ptr - u_original_group.head_ptr;
  assign activated = u_original_group.act_ptr - u_original_group.head_ptr;
  assign read = u_original_group.read_ptr - u_original_group.head_ptr;
  assign position = {read, u_original_group.read_burst, 3'b000}
                  - 11'({u_original_group.lane_burst, u_original_group.lane_word});

  // Credits and FIFO entries
  always_comb
    if (edges == 2'd3) begin
      assert (read <= activated && activated <= fill && fill <= 3'd4);
      assert (credits <= 3'd4 && u_original_group.credits_owed <= 3'd4);
      assert (4'(fill) + 4'(u_original_group.credits_owed) + 4'(u_original_group.desc_credit)
              + 4'(credits) == 4'd4);
    end

  // Rows and reads
  always_comb
    if (edges == 2'd3) begin
      assert (u_original_group.rows_open == 2'(activated - read) && activated - read <= 3'd2);
      assert (u_original_group.rows_open == rows && u_original_group.read_burst == burst);
      assert (u_original_group.rows_open != 2'd0 || u_original_group.read_burst == 5'd0);
      assert (owed == position && owed <= 11'd1024);
    end

  // Requests and grants
  always_comb
    if (edges == 2'd3) begin
      assert (!u_original_group.act_req
              || (u_original_group.act_ptr != u_original_group.tail_ptr
                  && u_original_group.rows_open != 2'd2
                  && u_original_group.act_bank
                     == u_original_group.queue_bank[u_original_group.act_ptr[1:0]]));
      assert (!original_act_grant[GROUP]
              || (u_original_group.act_ptr != u_original_group.tail_ptr
                  && u_original_group.rows_open != 2'd2));
      assert (!u_original_group.rd_req || u_original_group.rows_open != 2'd0);
      assert (!original_rd_grant[GROUP] || u_original_group.rows_open != 2'd0);
      assert (!original_rd_grant[GROUP] || u_original.slot == 3'(GROUP + 1));
      assert (u_original.act_second == |original_act_grant);
    end
  // Keep the scheduler's previous state of group 2
  logic       reset_before;
  logic [1:0] count_before;
  logic [4:0] column_before;

  always_ff @(posedge clk) begin
    reset_before <= reset;
    count_before <= 2'(u_original.current_valid[2]) + 2'(u_original.next_valid[2]);
    column_before <= u_original.column[2];
  end

  // State both copies share
  always_comb
    if (edges == 2'd3) begin
      assert (u_original.trcd == u_mutant.trcd);
      assert (u_original.trp == u_mutant.trp);
      assert (u_original.tras == u_mutant.tras);
      assert (u_original.trrd == u_mutant.trrd);
      assert (u_original.trc == u_mutant.trc);
      assert (u_original.tfaw == u_mutant.tfaw);
      assert (u_original.rl == u_mutant.rl);
      assert (u_original.settled == u_mutant.settled);
      assert (u_original.recovery == u_mutant.recovery);
      assert (u_original.recovery_count == u_mutant.recovery_count);
      assert (u_original.lane_clear == u_mutant.lane_clear);
      assert (u_original.longest_bank == u_mutant.longest_bank);
      assert (u_original.longest_lane == u_mutant.longest_lane);
      assert (u_original.recovery_length == u_mutant.recovery_length);
      assert (u_original.slot == u_mutant.slot);
      for (int bank = 0; bank < 16; bank++) begin
        assert (u_original.act_age[bank] == u_mutant.act_age[bank]);
        assert (u_original.pre_age[bank] == u_mutant.pre_age[bank]);
      end
      assert (u_original.bank_open == u_mutant.bank_open);
      assert (u_original.bank_pending == u_mutant.bank_pending);
      assert (u_original.rcd_ok == u_mutant.rcd_ok);
      assert (u_original.ras_ok == u_mutant.ras_ok);
      assert (u_original.act_ok == u_mutant.act_ok);
      assert (u_original.banks_ready == u_mutant.banks_ready);
      assert (u_original.current_valid == u_mutant.current_valid);
      assert (u_original.next_valid == u_mutant.next_valid);
      for (int group = 0; group < 4; group++) begin
        assert (u_original.column[group] == u_mutant.column[group]);
        if (group != 2) begin
          assert (u_original.current_bank[group] == u_mutant.current_bank[group]);
          assert (u_original.next_bank[group] == u_mutant.next_bank[group]);
        end
      end
      assert (u_original.rrd_wait == u_mutant.rrd_wait);
      assert (u_original.rrd_ready == u_mutant.rrd_ready);
      for (int entry = 0; entry < 4; entry++)
        assert (u_original.faw_wait[entry] == u_mutant.faw_wait[entry]);
      assert (u_original.faw_free == u_mutant.faw_free);
      assert (u_original.faw_pointer == u_mutant.faw_pointer);
      assert (u_original.last_granted == u_mutant.last_granted);
      assert (u_original.act_grant == u_mutant.act_grant);
      assert (u_original.rd_grant == u_mutant.rd_grant);
      assert (u_original.act_second == u_mutant.act_second);
      assert (u_original.issue_word == u_mutant.issue_word);
      assert (!u_original.act_second || u_original.act_row_low == u_mutant.act_row_low);
      assert (u_original.read_age == u_mutant.read_age);
      assert (u_original.read_quiet == u_mutant.read_quiet);
      assert (u_original.stat_idle == u_mutant.stat_idle);
      assert (u_original.cmd_word == u_mutant.cmd_word);
      assert (u_original.cmd_zero == u_mutant.cmd_zero);
    end

  // Group 2's banks where they matter
  always_comb
    if (edges == 2'd3) begin
      assert (!u_original.current_valid[2]
              || u_original.current_bank[2] == u_mutant.current_bank[2]);
      assert (!u_original.next_valid[2] || u_original.next_bank[2] == u_mutant.next_bank[2]);
      assert (!u_original.next_valid[2] || u_original.current_valid[2]);
      assert (reset_before || u_mutant.next_bank[2] == bank_before);
      assert (reset_before || rows == count_before);
      assert (reset_before || burst == column_before);
    end

  // Units equal after the first edge
  always_comb
    if (edges != 2'd0) begin
      assert (u_original_group.tail_ptr == u_mutant_group.tail_ptr);
      assert (u_original_group.head_ptr == u_mutant_group.head_ptr);
      assert (u_original_group.act_ptr == u_mutant_group.act_ptr);
      assert (u_original_group.read_ptr == u_mutant_group.read_ptr);
      assert (u_original_group.fetch_ptr == u_mutant_group.fetch_ptr);
      assert (u_original_group.credits_owed == u_mutant_group.credits_owed);
      assert (u_original_group.desc_credit == u_mutant_group.desc_credit);
      assert (u_original_group.refused == u_mutant_group.refused);
      assert (u_original_group.slot_held == u_mutant_group.slot_held);
      assert (u_original_group.slot_credits == u_mutant_group.slot_credits);
      assert (u_original_group.rows_open == u_mutant_group.rows_open);
      assert (u_original_group.act_req == u_mutant_group.act_req);
      assert (u_original_group.act_row == u_mutant_group.act_row);
      assert (u_original_group.act_bank == u_mutant_group.act_bank);
      assert (u_original_group.read_burst == u_mutant_group.read_burst);
      assert (u_original_group.rd_req == u_mutant_group.rd_req);
      assert (u_original_group.fetch_valid == u_mutant_group.fetch_valid);
      assert (u_original_group.fetch_credits == u_mutant_group.fetch_credits);
      assert (u_original_group.fetch_word == u_mutant_group.fetch_word);
      assert (u_original_group.fetch_addr == u_mutant_group.fetch_addr);
      assert (u_original_group.lane_word == u_mutant_group.lane_word);
      assert (u_original_group.lane_burst == u_mutant_group.lane_burst);
      assert (u_original_group.obuf_size == u_mutant_group.obuf_size);
      assert (u_original_group.obuf_valid == u_mutant_group.obuf_valid);
      assert (u_original_group.obuf_last == u_mutant_group.obuf_last);
      assert (u_original_group.write_word == u_mutant_group.write_word);
      assert (u_original_group.write_slot == u_mutant_group.write_slot);
      for (int entry = 0; entry < 4; entry++) begin
        assert (u_original_group.queue_row[entry] == u_mutant_group.queue_row[entry]);
        assert (u_original_group.queue_bank[entry] == u_mutant_group.queue_bank[entry]);
        assert (u_original_group.queue_size[entry] == u_mutant_group.queue_size[entry]);
        assert (u_original_group.queue_base[entry] == u_mutant_group.queue_base[entry]);
        assert (u_original_group.queue_last[entry] == u_mutant_group.queue_last[entry]);
      end
    end
`endif

endmodule
