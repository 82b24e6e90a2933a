// Hold rule of group 2

module hold_rule_harness (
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

  logic         desc_credit;
  logic         refused;
  logic         unit_act_req;
  logic [13:0]  unit_act_row;
  logic [1:0]   unit_act_bank;
  logic         unit_rd_req;
  logic         fetch_valid;
  logic [9:0]   fetch_addr;
  logic         obuf_valid;
  logic [5:0]   obuf_addr;
  logic         obuf_last;
  logic [1:0]   obuf_size;
  logic [63:0]  obuf_data;

  logic [3:0]   act_req;
  logic [55:0]  act_row;
  logic [7:0]   act_bank;
  logic [3:0]   rd_req;
  logic [3:0]   act_grant;
  logic [3:0]   rd_grant;
  logic         lane_clear;
  logic         stat_idle;
  logic         ca_ck;
  logic [11:0]  ca_cmd;

  // Place the unit on group 2 of the scheduler
  always_comb begin
    act_req = other_act_req;
    act_row = other_act_row;
    act_bank = other_act_bank;
    rd_req = other_rd_req;
    act_req[GROUP] = unit_act_req;
    act_row[14*GROUP +: 14] = unit_act_row;
    act_bank[2*GROUP +: 2] = unit_act_bank;
    rd_req[GROUP] = unit_rd_req;
  end

  // Run in functional mode
  bgs_group u_group (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (1'b0),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .desc_credit  (desc_credit),
    .refused      (refused),
    .act_req      (unit_act_req),
    .act_row      (unit_act_row),
    .act_bank     (unit_act_bank),
    .act_grant    (act_grant[GROUP]),
    .rd_req       (unit_rd_req),
    .rd_grant     (rd_grant[GROUP]),
    .lane_valid   (lane_valid),
    .lane_data    (lane_data),
    .fetch_valid  (fetch_valid),
    .fetch_addr   (fetch_addr),
    .fetch_credit (fetch_credit),
    .bcast_valid  (bcast_valid),
    .bcast_addr   (bcast_addr),
    .bcast_data   (bcast_data),
    .obuf_valid   (obuf_valid),
    .obuf_addr    (obuf_addr),
    .obuf_last    (obuf_last),
    .obuf_size    (obuf_size),
    .obuf_data    (obuf_data),
    .obuf_credit  (obuf_credit)
  );

  bgs_sched u_sched (
    .clk         (clk),
    .reset       (reset),
    .test_enable (1'b0),
    .scan_mode   (1'b0),
    .par_trcd    (par_trcd),
    .par_trp     (par_trp),
    .par_tras    (par_tras),
    .par_trrd    (par_trrd),
    .par_trc     (par_trc),
    .par_tfaw    (par_tfaw),
    .par_rl      (par_rl),
    .par_enable  (par_enable),
    .act_req     (act_req),
    .act_row     (act_row),
    .act_bank    (act_bank),
    .rd_req      (rd_req),
    .act_grant   (act_grant),
    .rd_grant    (rd_grant),
    .lane_clear  (lane_clear),
    .stat_idle   (stat_idle),
    .ca_ck       (ca_ck),
    .ca_cmd      (ca_cmd)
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
      credits <= credits + 3'(desc_credit) - 3'(desc_valid);
  end

  // Send a descriptor only on a credit
`ifndef WITHOUT_CREDITS
  always_comb
    assume (!desc_valid || (!reset && credits != 3'd0));
`endif

  // Count the lane words that granted reads still owe
  // Reset recovery holds lane_clear past the last burst of a read from before the reset,
  // so no word is owed after reset.
  logic [10:0] owed;

  always_ff @(posedge clk) begin
    if (reset)
      owed <= 11'd0;
    else
      owed <= owed + (rd_grant[GROUP] ? 11'd8 : 11'd0) - 11'(lane_valid);
  end

  // Deliver lane words only for granted reads
`ifndef WITHOUT_LANES
  always_comb
    assume (!lane_valid || (!reset && owed != 11'd0));
`endif

  // Follow group 2's rows as the unit counts them
  logic [1:0] rows;
  logic [4:0] burst;

  always_ff @(posedge clk) begin
    if (reset) begin
      rows <= 2'd0;
      burst <= 5'd0;
    end else begin
      rows <= rows + 2'(act_grant[GROUP]) - 2'(rd_grant[GROUP] && burst == 5'd31);
      if (rd_grant[GROUP])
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
    bank_before <= act_bank[2*GROUP +: 2];
    rows_before <= rows;
    request_before <= act_req[GROUP];
    request_earlier <= request_before;
    grant_before <= act_grant[GROUP];
    grant_earlier <= grant_before;
  end

  // Check the hold rule
  always_comb
    if (edges == 2'd3
        && (request_before || (request_earlier && !grant_earlier) || rows_before == 2'd2))
      assert (act_bank[2*GROUP +: 2] == bank_before);

  // Reach a third row behind two open rows, and a new bank behind one open row
  always_comb
    if (edges == 2'd3 && !reset) begin
      cover (rows_before == 2'd2 && u_group.act_ptr != u_group.tail_ptr);
      cover (rows_before == 2'd1 && act_bank[2*GROUP +: 2] != bank_before);
    end

`ifdef INVARIANTS
  // Unit state in FIFO order
  // The pointers are three bits wide, so their differences count entries modulo eight.
  logic [2:0]  fill;
  logic [2:0]  activated;
  logic [2:0]  read;
  logic [10:0] position;

  assign fill = u_group.tail_ptr - u_group.head_ptr;
  assign activated = u_group.act_ptr - u_group.head_ptr;
  assign read = u_group.read_ptr - u_group.head_ptr;
  assign position = {read, u_group.read_burst, 3'b000}
                  - 11'({u_group.lane_burst, u_group.lane_word});

  // Credits and FIFO entries
  always_comb
    if (edges == 2'd3) begin
      assert (read <= activated && activated <= fill && fill <= 3'd4);
      assert (credits <= 3'd4 && u_group.credits_owed <= 3'd4);
      assert (4'(fill) + 4'(u_group.credits_owed) + 4'(u_group.desc_credit) + 4'(credits)
              == 4'd4);
    end

  // Rows and reads
  always_comb
    if (edges == 2'd3) begin
      assert (u_group.rows_open == 2'(activated - read) && activated - read <= 3'd2);
      assert (u_group.rows_open == rows && u_group.read_burst == burst);
      assert (u_group.rows_open != 2'd0 || u_group.read_burst == 5'd0);
      assert (owed == position && owed <= 11'd1024);
    end

  // Requests and grants
  always_comb
    if (edges == 2'd3) begin
      assert (!u_group.act_req
              || (u_group.act_ptr != u_group.tail_ptr && u_group.rows_open != 2'd2
                  && u_group.act_bank == u_group.queue_bank[u_group.act_ptr[1:0]]));
      assert (!act_grant[GROUP]
              || (u_group.act_ptr != u_group.tail_ptr && u_group.rows_open != 2'd2));
      assert (!u_group.rd_req || u_group.rows_open != 2'd0);
      assert (!rd_grant[GROUP] || u_group.rows_open != 2'd0);
      assert (!rd_grant[GROUP] || u_sched.slot == 3'(GROUP + 1));
      assert (u_sched.act_second == |act_grant);
    end
`endif

endmodule
