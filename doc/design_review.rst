Bulkhead-BGS design review
==========================

The plan was reviewed before design work, from the requirements and the plan alone. Each
finding below was shown with a failing case, and the plan was fixed. No requirement was
eased. Testbench tests are named by their plusarg, and all twelve pass on the RTL. Flow runs
are named by their record in runs/, and what is still open is marked so.

Findings of the plan review
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - With one in-order queue and one credit per channel, a full descriptor FIFO in group 0
       holds the descriptors of groups 1 to 3 behind it. A layer pushed group by group then
       runs one group at a time, and a slow group (R = 2) holds the whole channel to its
       rate.
     - serious
     - Each queue macro holds four 8-entry rings, one per group, with a credit per group
       (``desc_credit[3:0]``). The top sends from any ring whose group has a credit.
     - ``+test=slow_group``
   * - DR2
     - An R = 8 set closes and the next row starts at once. The eight accumulators stay
       readable for two cycles, but a 64-bit write moves two sums a cycle, so two sums are
       lost or the next row slips by 8 cycles (264 cycles a row).
     - serious
     - A 256-bit result register per group, loaded in one cycle and written out over four.
     - ``+test=workload``, where every row closes a set (row cycles at most 256, sums
       exact)
   * - DR3
     - A one-cycle ``rst_n`` in mid-row. The scheduler forgets open rows, the activate window
       and reads in flight. ``lane_clear`` is released while the strobe still toggles, so
       stale bursts enter the FIFO and later sums are wrong, and an ACT can hit an open bank
       or break the four-activate window.
     - serious
     - After release the scheduler keeps ``lane_clear`` and sends only NOP for
       max(tRAS, tRC, tFAW, RL + 12) cycles from the kept registers, then sends PREA and waits
       tRP before its first ACT. The same follows shift mode.
     - ``+test=core_reset``
   * - DR4
     - R = 1 with 16 staged elements, or with an unaligned base at 32, needs more elements
       for one burst than staging holds. No RD is issued, the group hangs and then blocks
       its channel.
     - serious
     - The activation base is given in 64-bit words. A descriptor whose burst cannot fit in
       staging, or whose words run past word 1023, is refused with an error bit. With 32 or
       more staged elements no size is refused for staging.
     - ``+test=refused`` (error bits, other units unaffected) and ``+test=mixed`` (R = 1
       rows complete)
   * - DR5
     - The staging hold time left out the fetch lead and the lane crossing. With 32 elements
       and RL 16, R = 4 rows take about 272 to 320 cycles instead of 256.
     - moderate
     - Hold time derived as 34 cycles at RL 16 plus bank waits. R = 4 needs 40 elements at
       full rate. The first synthesis kept 48, because at 40 the R = 4 run took 270 cycles
       a row with all 16 units fetching.
     - ``+test=r4_rl16`` and ``+test=workload``
   * - DR6
     - A descriptor push strobe from cfg_clk is high for two core edges and is queued twice,
       and a one-cycle core event can be missed by cfg_clk.
     - moderate
     - The divider's ``cfg_phase`` qualifies each cfg-to-core strobe, and core-to-cfg events
       are held until the next cfg_clk edge.
     - ``+test=axi``, back-to-back pushes in both divider phases
   * - DR7
     - Scan shift toggles ``ca_ck`` and shifts patterns out on ``ca_cmd``, so the DRAM sees
       random ACT and PRE words.
     - moderate
     - In shift mode a gate after the last flop holds ``ca_ck`` low and ``ca_cmd`` at NOP.
       Functional operation after scan starts through a core reset and the reset recovery.
     - ``tests/scan/run.sh``: every chain of both levels flushed, ``ca_ck`` and ``ca_cmd``
       checked at every change (passes on the routed partition, run C9), and the shift phase
       of ``+test=both_resets``
   * - DR8
     - The result write port does not mark where a set ends, so the drain can neither place
       ``res_last`` nor know how many sums the last beat holds.
     - moderate
     - The output buffer is cut into 16 fixed slots of four words, and the write port
       carries ``obuf_last`` and a 2-bit set size per group.
     - ``+test=mixed``
   * - DR9
     - The 42 um activation banks at the north edge stand over the 28 um output buffers of
       channels 1 and 2. The two heights together exceed the top band, so the macros
       overlap.
     - serious
     - The band is 59 um tall. Each channel's four buffers and queue stand side by side at
       the end of its partition's north edge away from the die's middle, so no macro stands
       under the banks. Channels 2 and 3 are placed mirrored.
     - top floorplan run with legal macros and halos (run T4), and the floorplan check in
       CI
   * - DR10
     - One strobe tree for the capture flops and the FIFO write side (about 300 sinks) needs
       two buffer levels after the mux, about 155 ps of insertion at SS against 120 ps.
     - serious
     - Only the 32 capture flops hang on the first branch, and the FIFO write side hangs on
       a buffered branch behind it. The insertion and spread limits apply to the capture
       flops.
     - partition clock tree runs C6 to C9: capture flops at 52 to 55 ps at SS. The lane
       table of all 16 lanes (``scripts/flat_timing.py``) waits for the routed top. Sign-off
       finds the capture flops 110 ps ahead of their clock's mean arrival (pending)
   * - DR11
     - With the divider on the balanced trunk, cfg_clk insertion is near 480 ps against
       420 ps. Top clusters at about 330 ps and partition flops at 550 ps give 220 ps of skew
       across the block against 100 ps, with heavy hold repair at the boundary.
     - serious
     - The divider is clocked from a tap near the root (cfg_clk about 400 ps), and the top's
       clusters are delayed at their roots to the partitions' arrival (about 550 ps).
     - ``scripts/flat_timing.py`` and the top's tree report (run T6). On the old partition
       views cfg_clk reaches 481 to 570 ps and the divider's early tap gives ``cfg_phase``
       a 225 ps hold miss: open
   * - DR12
     - With ck_out taken as inverted core_clk, the clock reaches its pin about 70 ps ahead
       of the command bits, which carry a flop's clock-to-output of 89 ps, so the
       bit-to-clock skew misses 60 ps.
     - moderate
     - ck_out comes from a rising-edge and a falling-edge toggle flop joined by an XOR, and
       each command bit leaves through a matching XOR cell, all in one cluster at the pins.
     - sign-off port budgets of ``ca_cmd`` against ``ca_ck`` on the routed partition (pass
       in run C9), and ``scripts/flat_timing.py`` for all four lanes. Synthesis removes the
       zero flops, so the matching XOR cells are missing: open

Findings of a later review
--------------------------

A later review found six more cases. Their fixes are now part of the interface document and
of the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR13
     - The reset synchronizer asserts its output asynchronously, and it feeds flops with a
       synchronous reset. Assertion then reaches them at any point of the cycle, so some
       bits of a command word can take the reset and others not, and the DRAM sees a garbled
       command.
     - serious
     - Two plain flops follow each reset synchronizer, so assertion also reaches the logic
       on a clock edge and is timed.
     - ``+test=core_reset``
   * - DR14
     - The falling-edge half of the last word of a burst waits for a further strobe edge to
       enter the FIFO. The DRAM sends none after the burst, so the word is stuck until the
       next burst and the row's sums are short.
     - serious
     - The falling-edge half word is stored in latches that are open while the strobe is
       low, and the write pointer moves on the falling edge, so the last word enters the
       FIFO without a further edge.
     - every testbench test, because the DRAM model sends no strobe edge after the last
       falling edge of a burst
   * - DR15
     - A channel is disabled for refresh while rows are open. The memory controller can then
       refresh a channel with open banks, and a row that waits for an output slot can stay
       open without limit.
     - serious
     - Clearing enable stops new ACTs. The scheduler finishes the rows it has activated,
       precharges, waits tRP and only then sets ``idle``. A row that closes a set reserves
       its output slot before its ACT, so it always finishes.
     - ``+test=disable``
   * - DR16
     - Activation fetches sent without flow control are lost when a bank arbiter cannot take
       them, for example with all 16 units on one bank. The unit then waits for a word that
       never comes, and its group hangs.
     - serious
     - Each group holds two fetch credits, and a credit returns when its request leaves the
       bank arbiter.
     - ``+test=contention``
   * - DR17
     - Both resets are asserted, so cfg_clk stops. At release the AXI slave can take the
       first write before its own reset or the core domain is running, and the write is
       lost.
     - moderate
     - The divider is held only while both resets are asserted. After both are released,
       both internal resets stay asserted until cfg_clk has given four rising edges, but for
       an overlap of exactly four edges as Bulkhead-BGS interface, Resets gives, and the AXI
       valid and ready outputs stay low meanwhile.
     - ``+test=both_resets``
   * - DR18
     - A configuration reset in mid-traffic puts the register file back to its reset values,
       which replace timings that open rows and the reset recovery still need.
     - serious
     - The reset values are the longest timings and read latency with every channel
       disabled. A scheduler takes new timings only while its channel has no open row and
       no read outstanding.
     - ``+test=cfg_reset``, and ``+test=disable``, which shortens tRCD while the last burst
       of a row is still in flight
