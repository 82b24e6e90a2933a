// Clocks and resets of the top

module bgs_clkrst (
  input  logic core_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_n,
  input  logic cfg_rst_n,
  output logic clk,
  output logic cfg_clk,
  output logic cfg_clk_out,
  output logic cfg_phase,
  output logic reset,
  output logic reset_early,
  output logic cfg_reset,
  output logic cfg_reset_early,
  output logic partition_rst_n
);

  logic       divider_clk;
  logic       divider;
  logic       core_rst_n_sync;
  logic       cfg_rst_n_core_sync;
  logic       cfg_rst_n_sync;
  logic [5:0] both_asserted;
  logic       hold;
  logic [2:0] restart_count;
  logic       restart_done;
  logic       reset_stage;
  logic       cfg_reset_stage;
  logic       partition_stage;
  logic       partition_hold;

  // Core clock root
  bgs_clock_mux u_core_mux (
    .clk0   (core_clk),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk    (clk)
  );

  // Give the divider a mux of its own so that it can hang on a tap near the clock root,
  // ahead of the delayed clusters of the top.
  bgs_clock_mux u_divider_mux (
    .clk0   (core_clk),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk    (divider_clk)
  );

  // Synchronize both resets to the core clock
  bgs_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (scan_mode),
    .rst_n_out   (core_rst_n_sync)
  );

  bgs_reset_sync u_cfg_reset_core_sync (
    .clk         (clk),
    .rst_n_async (cfg_rst_n),
    .test_mode   (scan_mode),
    .rst_n_out   (cfg_rst_n_core_sync)
  );

  // Stop the divider only while both resets are asserted. Wait six core cycles first, so that
  // the configuration reset has reached its logic through three cfg_clk edges before cfg_clk stops.
  always_ff @(posedge clk) begin
    both_asserted <= {both_asserted[4:0], 1'b1} & {6{!core_rst_n_sync && !cfg_rst_n_core_sync}};
  end

  // Stop it only once both cfg reset registers are high, too. At power-up the wait register can
  // start full, and cfg_clk would then stop before the cfg reset registers hold the reset, which
  // the slave would then leave after one cfg_clk edge of the restart.
  assign hold = both_asserted[5] && cfg_reset_stage && cfg_reset;

  // Divide by two. The toggle is written as an if so that a four-state simulation leaves the
  // unknown start on the first edge, since every start value is valid in silicon.
  always_ff @(posedge divider_clk) begin
    if (hold) begin
      divider <= 1'b0;
    end else if (divider) begin
      divider <= 1'b0;
    end else begin
      divider <= 1'b1;
    end
  end

  // Follow the divider in the core domain. cfg_phase is high in each core cycle that starts
  // at a cfg_clk rising edge, and it takes the divider's next value, so it never drifts.
  always_ff @(posedge clk) begin
    if (hold) begin
      cfg_phase <= 1'b0;
    end else begin
      cfg_phase <= !divider;
    end
  end

  // cfg_clk root
  bgs_clock_mux u_cfg_mux (
    .clk0   (divider),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk    (cfg_clk)
  );

  assign cfg_clk_out = cfg_clk;

  // Count four cfg_clk edges after a restart
  always_ff @(posedge clk) begin
    if (hold) begin
      restart_count <= 3'd0;
    end else if (cfg_phase && !restart_done) begin
      restart_count <= restart_count + 3'd1;
    end
  end

  assign restart_done = restart_count[2];

  // Register the core reset twice
  always_ff @(posedge clk) begin
    reset_stage <= !core_rst_n_sync || !restart_done;
    reset <= reset_stage;
  end

  // Flag the core reset from the port's edge, ahead of the registered reset
  assign reset_early = !core_rst_n_sync;

  // Assert the partitions' reset with the port and release it one cycle after the units' own
  // reset stages. Each stage of the chain overlaps the next, so a short pulse cannot let the
  // partitions out of reset before the chain asserts again. In test mode it follows the port
  // through the synchronizer's bypass so that scan controls it.
  always_ff @(posedge clk) begin
    partition_stage <= reset;
    partition_hold <= partition_stage;
  end

  assign partition_rst_n = core_rst_n_sync
                        && (scan_mode || !(reset_stage || reset || partition_stage || partition_hold));

  // Synchronize the configuration reset and register it twice
  bgs_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .test_mode   (scan_mode),
    .rst_n_out   (cfg_rst_n_sync)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_reset_stage <= !cfg_rst_n_sync || !restart_done;
    cfg_reset <= cfg_reset_stage;
  end

  // Flag the configuration reset from the port's edge, ahead of the registered reset
  assign cfg_reset_early = !cfg_rst_n_sync;

endmodule
