Runs
====

Each run below was made with ``make`` from this repository, four threads a run unless the
row says otherwise. Timing is at SS (0.63 V, 100 C) for setup and FF for hold, with 5%
derates, 35 ps of setup and 8 ps of hold uncertainty, and ideal clocks up to placement. From
C6 on, clocks are propagated through the built tree. Overflow is global placement's final
density overflow and its routing estimate up to placement, and global routing's overflow
from C6 on. DRC is the detailed router's count. Area is cell area and utilization of the
core.

.. list-table::
   :header-rows: 1

   * - Run
     - Block
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - C1
     - bgs_channel
     - global placement stopped (GPL-0301)
     - 
     - 
     - 
     - 
     - 
     - 
     - Channel partition: unit regions and the legalizer
   * - C2
     - bgs_channel
     - global placement stopped (timer abort)
     - 
     - 
     - 
     - 
     - 
     - 
     - Channel partition: timing-driven global placement stops the timer
   * - C3
     - bgs_channel
     - detailed placement stopped (DPL-0033)
     - 
     - 
     - 
     - 
     - 
     - 
     - Channel partition: unit regions and the legalizer
   * - C4
     - bgs_channel
     - global placement
     - -3,777 ps (before repair)
     - -3,713 ns
     - -0.6 ps
     - 0.099; 0.45 in 11 tiles (0.03%)
     - 
     - 6,481 um2, 61.1%
     - Channel partition: first placement of the full RTL
   * - C4
     - bgs_channel
     - detailed placement
     - 0.0 ps (latch); flops +128.5 ps
     - 0
     - -0.4 ps
     - 
     - 
     - 6,894 um2, 65.0%
     - Channel partition: first placement of the full RTL
   * - C5
     - bgs_channel
     - clock tree (stock, for the views)
     - 
     - 
     - 
     - 
     - 
     - core_clk insertion 468 to 548 ps; strobes 228 to 282 ps
     - Top level: floorplan and placement on the partition's views
   * - T1
     - bgs_top
     - floorplan stopped (timer abort in repair)
     - 
     - 
     - 
     - 
     - 
     - 
     - Top level: floorplan and placement on the partition's views
   * - T2
     - bgs_top
     - detailed placement, views of the placed partition
     - -766.6 ps
     - -801.1 ns
     - -1,289.8 ps
     - 
     - 
     - 25,159 cells
     - Top level: floorplan and placement on the partition's views
   * - T3
     - bgs_top
     - detailed placement, views of the partition with its tree
     - -409.1 ps
     - -53.2 ns
     - -70.4 ps
     - 0.099; 1,264 in 15.5% of tiles
     - 
     - 25,139 cells
     - Top level: floorplan and placement on the partition's views
   * - T4
     - bgs_top
     - detailed placement, latest RTL; shift check fails (functional views)
     - -231.3 ps
     - -9.2 ns
     - -85.7 ps
     - 0.099; 1,275 in 31.6% of tiles
     - 
     - 22,400 cells, 3,680 um2 of own cells
     - Top level: floorplan and placement on the partition's views

   * - T5
     - bgs_top
     - detailed placement, reset stage in each unit, scan and host pins moved; six threads
     - -284.5 ps
     - -9.5 ns
     - -85.9 ps
     - 0.193; 1,191 in 13.5% of tiles
     - 
     - 21,711 cells
     - Top level: placed timing of the top's own logic
   * - C6
     - bgs_channel
     - clock tree stopped (DPL-0036 after 7,910 hold buffers); eight threads
     -
     -
     -
     -
     -
     -
     - Channel partition: clock tree, hold repair and global routing
   * - C7
     - bgs_channel
     - global routing stopped (GRT-0116); eight threads
     - -89.6 ps
     - -0.75 ns
     - +7.3 ps
     - 5,821
     -
     - 4,690 hold buffers
     - Channel partition: clock tree, hold repair and global routing
   * - C8
     - bgs_channel
     - global routing stopped (GRT-0116); eight threads
     - -21.2 ps
     - -0.15 ns
     - +7.7 ps
     - 128
     -
     - 2,734 hold buffers
     - Channel partition: clock tree, hold repair and global routing
   * - C9
     - bgs_channel
     - GDS and views; sign-off run (SIGNOFF FAIL, misses in signoff/pending); eight threads
     - -99.5 ps (sign-off, SS)
     - -0.19 ns
     - +0.0 ps in func at FF; -103.2 ps removal in shift
     - 0
     - 0
     - 7,558 um2, 71.3% of the core
     - Channel partition: clock tree, hold repair and global routing
   * - C10
     - bgs_channel
     - ECO on C9's routed database (flavour swaps), GDS and views; sign-off run (SIGNOFF OPEN)
     - met (sign-off, SS)
     - 0
     - +0.0 ps in func; -103.2 ps removal in shift
     - 0
     - 0
     - 7,558 um2, 71.3% of the core
     - Channel partition: ECO on the routed database
   * - T6
     - bgs_top
     - global routing, on the views of C5
     - -219.6 ps (SS, one corner a session)
     -
     - -225.4 ps (FF)
     - 0
     -
     - 12,518 hold buffers
     - Top level: clock tree and routing
   * - F1
     - bgs_top with bgs_channel
     - flat timing of T6 at global routing and the routed C9 (``scripts/flat_timing.py``)
     - -90.0 ps
     - -0.10 ns
     - -321.2 ps (SS), -219.7 ps (FF)
     -
     -
     -
     - Flat timing of the top on the routed partition
   * - T7
     - bgs_top
     - detailed routing stopped in its ninth pass (188 violations), on the views of C9; eight threads
     - -81.0 ps (SS, placement parasitics, scan inputs)
     - -0.18 ns
     - clean (FF)
     - 0
     - 188, stopped
     - 8,732 hold buffers
     - Top level: rebuild on the routed partition
   * - T8
     - bgs_top
     - from synthesis with the divider fix to GDS, on the partition of C10; detailed routing on ten threads; sign-off run SIGNOFF FAIL, then with the pending rows and the crossing entry SIGNOFF OPEN (recorded)
     - -45.8 ps (sign-off, SS)
     - -0.21 ns
     - -74.1 ps (FF), 329 endpoints
     - 0
     - 0 after 47 passes
     - 7,273 hold buffers
     - Top level: rebuild on the routed partition
   * - P1
     - bgs_top with bgs_channel
     - idle to full-load power (``scripts/block_figures.py power``) on C9 and T6 at global routing
     -
     -
     -
     -
     -
     - 19.68 of 80.12 mW, 24.57%
     - pending row power_ratio
   * - F2
     - bgs_top with bgs_channel
     - flat timing of the routed T8 and C10, with sign-off's parasitics of both (``scripts/flat_timing.py``)
     - -521.3 ps
     - -18.09 ns
     - -74.1 ps (FF), -302.2 ps (shift, SS)
     -
     -
     -
     - Flat timing of the top on the routed partition
   * - P2
     - bgs_top with bgs_channel
     - idle to full-load power, SLVT share, utilization and channels (``scripts/block_figures.py all``) on the routed C10 and T8
     -
     -
     -
     -
     -
     - 20.18 of 80.94 mW, 24.94%
     - Idle to full-load power on the routed levels
   * - K1
     - bgs_top
     - tree step on T8's placement: symmetric trunk, sides at the pairs' midpoints
     -
     -
     -
     -
     -
     - partition pins 163.7 to 177.5 ps (SS)
     - Top level trunk to the partition clock pins
   * - K2
     - bgs_top
     - tree step on T8's placement: sides clear of the SRAMs, trunk nets dont_touch
     -
     -
     -
     -
     -
     - partition pins 217.1 to 218.4 ps (SS)
     - Top level trunk to the partition clock pins
   * - K3
     - bgs_top
     - tree step on T8's placement: as K2 without leaf buffers
     -
     -
     -
     -
     -
     - partition pins 211.8 to 213.8 ps (SS)
     - Top level trunk to the partition clock pins
   * - E1
     - bgs_top
     - ECO on T8's routed database, setup and hold in one session; detailed routing stopped (DRT-1231)
     - 
     - 
     - 3,951 hold buffers at the buffer limit
     - 
     - stopped in pass 3
     - 
     - Top level ECO on the routed database
   * - E2
     - bgs_top
     - ECO on T8's routed database, setup at SS and hold at FF in sessions of their own; ended in detailed routing when the machine was replaced
     - +22.2 ps (ECO session, SS)
     - 
     - 621 endpoints met with 1,269 buffers (ECO session, FF)
     - 
     - 1,608 after the first passes, then DRT-1231
     - 
     - Top level ECO on the routed database
   * - C11
     - bgs_channel
     - rebuild on the frozen RTL with the scan port buffers and shift delays at placement; detailed routing ended unfinished in its third pass
     - -24.8 ps (tree stage, SS)
     - -0.16 ns
     - +7.7 ps (FF), 2,797 hold buffers
     - 0
     - 19,207 after pass 1, 3,356 after pass 2
     - 6,895 um2, 65.0% (detailed placement)
     - Channel partition: rebuild with gated boundary registers and earlier clock taps
   * - S0 to S3
     - bgs_channel
     - tree stage on C11's placement: stock tree and three kinds of earlier gate taps
     - met in S1 to S3
     -
     - +7.5 ps (FF)
     -
     -
     - latest core_clk register 409.4 ps (S0), 308.4 ps (S3)
     - Channel partition: rebuild with gated boundary registers and earlier clock taps
   * - C12
     - bgs_channel
     - gated boundary registers and the S3 tree; tree stage
     - met (tree stage, SS)
     - 0
     - +7.3 ps (FF), 2,561 hold buffers
     -
     -
     - 47,300 cells at synthesis; core_clk registers 239.1 to 318.4 ps at SS
     - Channel partition: rebuild with gated boundary registers and earlier clock taps
   * - C13
     - bgs_channel
     - C12 rebuilt, global routing with more room on M2 and M3, detailed routing on ten threads (0 violations, 2 h 4 min), GDS, views, threshold-voltage ECO; sign-off run SIGNOFF FAIL on two stale pending rows and the slew limit
     - met (sign-off, SS)
     - 0
     - +3.2 ps (sign-off), both modes
     - 0
     - 0
     - 7,568 um2, 71.4% of the core
     - Both levels routed after the rebuild: C13 and T9
   * - T9
     - bgs_top
     - placement trial carried on: tree, repair and global routing on C12's tree-stage views; detailed routing on five threads unfinished (3,122 violations after its third pass)
     - -5.1 ps (global routing, placement parasitics, SS)
     - -0.005 ns
     - -9.6 ps (FF), 7,856 hold buffers
     - 0
     - 16,575 after pass 1, 4,023 after pass 2, 3,122 after pass 3
     - 54,276 um2, 69.6% after hold repair
     - Both levels routed after the rebuild: C13 and T9
   * - C14
     - bgs_channel
     - C13 rebuilt from the repository on a new machine: the same figures at every stage, detailed routing on ten threads (0 violations, 1 h 3 min), GDS, views, threshold-voltage ECO; sign-off run SIGNOFF OPEN on the slew row alone; the slew-scope ECO stopped in its routing
     - met (sign-off, SS)
     - 0
     - +3.2 ps (sign-off), both modes
     - 0
     - 0
     - 7,568 um2, 71.4% of the core
     - Both levels rebuilt from the repository: C14, T10 to T13
   * - T10
     - bgs_top
     - placed, clocked and globally routed on C14's tree-stage views (``TOP_VIEWS=cts``), T9's figures again; detailed routing on five threads stopped in its third pass
     - -10.6 ps (tree stage, placement parasitics, SS)
     - -0.011 ns
     - 0 (tree stage, FF)
     - 0
     - 16,575 after pass 1, 4,023 after pass 2
     - 
     - Both levels rebuilt from the repository: C14, T10 to T13
   * - T11
     - bgs_top
     - from synthesis on the views of C14's ECO, cfg_clk divider in SLVT; tree, global routing with no overflow; detailed routing on ten threads unfinished (see record)
     - -14.7 ps (tree stage, placement parasitics, SS)
     - -0.021 ns
     - 0 (tree stage, FF)
     - 0
     - 17,194 after pass 1, 3,480 after pass 2, 15 after pass 33, then 15 to 93 up to pass 43 (71); stopped at the end of the round
     - 
     - Both levels rebuilt from the repository: C14, T10 to T13
   * - T12
     - bgs_top
     - T11 with 10 um gaps beside the outer output-buffer SRAMs; routed clean, GDS, whole sign-off run (OPEN: ir, slack, clocks, electrical, levels)
     - -43.7 ps (sign-off, SS)
     - -0.044 ns
     - -50.4 ps (sign-off, FF)
     - 0
     - 17,188 after pass 1, 0 after pass 37 (1 h 40 min, ten threads)
     - 4,603 um2 of the top's own cells
     - Both levels rebuilt from the repository: C14, T10 to T13
   * - F3
     - bgs_top with bgs_channel
     - flat timing of the routed T12 and C14, with sign-off's parasitics of both (``scripts/flat_timing.py``)
     - -146.1 ps
     - -0.67 ns
     - -29.2 ps (SS), -50.4 ps (FF)
     -
     -
     -
     - Flat timing of the top on the routed partition
   * - P3
     - bgs_top with bgs_channel
     - idle to full-load power, SLVT share, utilization and channels (``scripts/block_figures.py``) on the routed C14 and T12
     -
     -
     -
     -
     -
     - 13.14 of 73.83 mW, 17.80%
     - Idle to full-load power on the routed levels
   * - T13
     - bgs_top
     - T12's flow on partition views with a 320 ps slew limit at every input; placed, clocked and globally routed, no overflow; detailed routing not run
     - 0 (tree stage, placement parasitics, SS)
     - 0
     - 0 (tree stage, FF)
     - 0
     -
     -
     - Both levels rebuilt from the repository: C14, T10 to T13
   * - T12R
     - bgs_top
     - repair sessions on a copy of T12's global routes, one corner and mode a session
     - -27.8 ps (SS, global-routing parasitics)
     -
     - -3.8 ps (FF, shift), -18.7 ps (FF, func, read back)
     - 0
     -
     -
     - Top level repair on the global routes: T12R and T14
   * - T14
     - bgs_top
     - T13's views, repair on the global routes, leaves moved to their registers, command-bit delay cells; detailed routing not converged when the session ended (1,260 violations after pass 18)
     - -0.11 ps (SS, global-routing parasitics)
     -
     - +5.3 ps (FF, global-routing parasitics)
     - 0
     - 1,260 (pass 18)
     -
     - Top level repair on the global routes: T12R and T14
   * - T14H
     - bgs_top
     - T14's repair sessions with the HB delay cells released for hold, on a copy of T14's global routes
     - -0.11 ps (SS, global-routing parasitics)
     -
     - +11.2 ps (FF, global-routing parasitics)
     - 0
     -
     -
     - Top level repair on the global routes: T12R and T14
   * - C15
     - bgs_channel
     - ``make signoff`` in a clean clone: partition to GDS, ECO and views, byte for byte C14's views (six threads)
     - 0
     - 0
     -
     - 0
     - 0 (7 passes)
     -
     - make signoff from a clean checkout: C15 and T15
   * - T15
     - bgs_top
     - ``make signoff`` in a clean clone, on C15: equal to T14 through the global-route repair; stopped in detailed routing
     - -0.11 ps (SS, global-routing parasitics)
     -
     - +5.3 ps (FF, global-routing parasitics)
     - 0
     - 27,627 (pass 0)
     -
     - make signoff from a clean checkout: C15 and T15
   * - T16a
     - bgs_top
     - trial: T14's placement on C14's views through the tree with the clock gates clustered within 20 um and lockup latches on late scan steps (eight threads)
     - +91.1 ps (SS, tree, estimate)
     -
     - -289.7 ps before hold repair; 9,232 hold buffers
     -
     -
     -
     - Top level hold: the tree, the SRAM clocks and the chains
   * - T16b
     - bgs_top
     - trial: T16a with the SRAMs clocked before the balance beside their leaves, the HB cells for hold after the tree, and the five repair sessions on the global routes (four and three threads)
     - +18.8 ps (SS, global-routing parasitics)
     -
     - +11.9 ps (FF, global-routing parasitics); 4,252 hold cells after the tree, 1,552 on the global routes
     - 0
     -
     -
     - Top level hold: the tree, the SRAM clocks and the chains
   * - C16
     - bgs_channel
     - GDS, ECO and views with slew margins from placement and the slew session on the global routes (twelve threads); ca_ck stopped in sign-off's gate-level workload run, so replaced by C17
     - 0 (global routing)
     - 0
     -
     - 0
     - 0 (7 passes, 56 min)
     - 7,573 um2, 71.4%
     - Partition slew from placement, and the ck_out tap (C16, C17)
   * - C17
     - bgs_channel
     - GDS, ECO and views from C16's placement with the ck_out tap on an ungated branch, and a whole sign-off run (twelve threads)
     - 0
     - 0
     - -4.3 ps (FF, shift mode, 22 endpoints); functional mode met
     - 0
     - 0
     - 7,573 um2, 71.4%
     - Partition slew from placement, and the ck_out tap (C16, C17)
   * - T16
     - bgs_top
     - detailed routing on C16's views with the new tree, lockup latches, HB hold cells and M7 straps at 5.4 um (twelve threads); first routing killed for memory, the second still routing at the end of the session
     - +21.1 ps (SS, global-routing parasitics)
     -
     - +5.2 ps (FF, global-routing parasitics); 5,205 hold cells
     - 0
     - 21,310 (pass 0) to 30 (pass 21), the last over u_cmdq0
     -
     - Top level hold: the tree, the SRAM clocks and the chains
   * - C17H
     - bgs_channel
     - C17 through the ECO's new hold scope: 110 delay cells on boundary inputs, 230 nets routed again with every other net's wires held (three threads); whole sign-off run, then ``--release``: SIGNOFF PASS
     - 0
     - 0
     - +4.1 ps (FF, both modes)
     - 0
     - 0 (ECO routing, 6 passes)
     - 7,580 um2
     - Partition shift-mode hold by ECO (C17H)
   * - T17
     - bgs_top
     - T16's flow on C17's views (twelve threads); global routing with no overflow, 4,999 hold cells; detailed routing stopped after nine passes
     - +69.6 ps (SS, global-routing parasitics)
     -
     - +15.0 ps (FF, global-routing parasitics)
     - 0
     - 20,231 (pass 0) to 780 (pass 8), on M6 over the SRAMs of channel 3
     -
     - Top level hold: the tree, the SRAM clocks and the chains
   * - T18a
     - bgs_top
     - T17's placement through the tree stage with the SRAM clocks climbing their branches (two threads)
     - +60.2 ps (SS, after the setup session)
     -
     - 3,100 hold buffers after the tree (T17: 4,110)
     -
     -
     -
     - Top level hold: the tree, the SRAM clocks and the chains
   * - T18
     - bgs_top
     - from the floorplan on C17H's views: SRAM clocks climbing their branches, M7 back at 10.8 um, queues under a strap pair (twelve threads); 4,543 hold cells; detailed routing stopped after seven passes
     - +18.6 ps (SS, global-routing parasitics, after the setup session)
     -
     - +13.3 ps (FF, func, global-routing parasitics); shift -36.8 ps (FF) unrepaired
     - 0
     - 20,548 (pass 0) to 786 (pass 6), on M6 over the outer SRAM rows
     -
     - Top level hold: the tree, the SRAM clocks and the chains
   * - T19
     - bgs_top
     - T18's flow with a soft blockage behind ``u_obuf0`` and ``u_obuf12`` (twelve threads); 4,696 hold cells; routed and GDS, detailed routing run again from the repaired global routes in the next session
     - -151.4 ps (SS, extracted; +13.6 ps on the global routes)
     - -1,896.4 ps, 44 endpoints
     - -0.3 ps (FF, func, extracted); shift -49.8 ps (FF, sign-off) on 422 endpoints
     - 0
     - 0 after 33 passes (20,754 at pass 0)
     - 4,853.5 um² (sign-off)
     - Top level hold: the tree, the SRAM clocks and the chains
   * - T19E
     - bgs_top
     - T19 through ``make eco-top`` (flow at commit ``cb8639b``): delay cells off the paths short of setup, setup at SS, shift-mode hold at SS and FF, functional hold at FF; 1,654 touched nets routed again
     - -71.1 ps (SS, sign-off), 6 endpoints
     - -117.9 ps
     - -4.3 ps (FF, func, sign-off); shift -10.2 ps (FF) on 89 endpoints
     - 0
     - 0 after 13 passes (2,535 at pass 0)
     - 4,925.3 um² (sign-off)
     - Top level hold: the tree, the SRAM clocks and the chains
   * - T20
     - bgs_top
     - T19's placement through the tree stage with the SRAM climbs guarded at one register of every leaf (twelve threads); stopped after the tree stage
     - -63.2 ps (SS, estimated)
     - -716.9 ps, 18 endpoints
     - 3,213 hold buffers and 838 lockup latches after the tree; block skew 74.5 ps (SS)
     -
     -
     -
     - Top level hold: the tree, the SRAM clocks and the chains
   * - T21
     - bgs_top
     - synthesis with the arrays kept as registers and T20's tree stage, flow at commit ``934e987`` (twelve threads); 3,238 hold buffers and 817 lockup latches after the tree, 407 hold cells on the global routes; routed and GDS
     - -72.3 ps (SS, extracted; +16.1 ps on the global routes)
     - -1,215.8 ps, 29 endpoints
     - -5.0 ps (FF, func, extracted), 4 endpoints
     - 0
     - 0 after 16 passes (19,440 at pass 0)
     -
     - Top level hold: the tree, the SRAM clocks and the chains
   * - T21E
     - bgs_top
     - T21 through ``make eco-top`` (flow at commit ``934e987``): one delay cell removed, 22 cells from setup repair, 25 from shift-mode and 39 from functional hold repair; 190 nets routed again
     - +17.0 ps (SS, sign-off)
     - 0
     - -11.9 ps (FF, func, sign-off) on 2 endpoints; shift -15.3 ps (FF) at ``cfg_clk_out``
     - 0
     - 0 after the ECO's routing
     - 4,799.6 um² (sign-off)
     - Top level hold: the tree, the SRAM clocks and the chains
   * - T21F
     - bgs_top
     - T21 through ``make eco-top`` at commit ``e199068``: 13 clock leaves split, three HB1 cells ahead of ``cfg_clk_out``; stopped with two shorts on M2 after the ECO's second routing attempt
     -
     -
     -
     -
     - 2 (attempt 2 of the ECO's routing)
     -
     - Top level hold: the tree, the SRAM clocks and the chains
   * - T21G
     - bgs_top
     - trial: T21 through the ECO of T21F with the second pass and the routing fallback, outside ``make`` (routing at four and six threads); first pass routed clean, second pass stopped (``DRT-0218``) and the first pass's database kept; sign-off without record
     - +17.8 ps (SS, sign-off)
     - 0
     - -26.4 ps (FF, sign-off), 5 endpoints; ``cfg_clk_out`` output hold met
     - 0
     - 0 (first pass)
     - 4,802.6 um² (sign-off)
     - Top level hold: the tree, the SRAM clocks and the chains
   * - T22
     - bgs_top
     - synthesis on the RTL with the top's unit clock gates (merge ``2dc5e70``, twelve threads), route stage of ``1daa334``; 3,251 hold buffers and 1,052 lockup latches after the tree, 600 hold cells on the global routes; routed and GDS
     - -132.1 ps (SS, extracted)
     - -1,500.4 ps, 37 endpoints
     - -7.1 ps (FF, func, extracted), 12 endpoints
     - 0
     - 1 after 60 passes (24,277 at pass 0)
     -
     - Top level hold: the tree, the SRAM clocks and the chains
   * - F5
     - bgs_top with bgs_channel
     - flat timing of the routed T21E and C17H, with sign-off's parasitics of both (``scripts/flat_timing.py``); block skew 84.8 ps (SS), command window after ck_out 364.1 ps
     - -70.6 ps
     - -600.0 ps
     - -15.9 ps (SS), -11.9 ps (FF); shift -47.7 ps (FF)
     -
     -
     -
     - Flat timing of the top on the routed partition
   * - F6
     - bgs_top with bgs_channel
     - flat timing of the routed T22 (before its ECO) and C17H, functional mode only, with each level's extraction from the flow; command window 384.0 ps before and 383.1 ps after ck_out at worst
     - -127.0 ps
     - -1,342.9 ps
     - -27.8 ps (SS), -10.6 ps (FF)
     -
     -
     -
     - Flat timing of the top on the routed partition
   * - P5
     - bgs_top with bgs_channel
     - idle to full-load power, SLVT share, utilization and channels (``scripts/block_figures.py all``) on the routed C17H and T21E
     -
     -
     -
     -
     -
     - 13.62 of 74.24 mW, 18.34%
     - Idle to full-load power on the routed levels
   * - P6
     - bgs_top with bgs_channel
     - idle to full-load power, SLVT share, utilization and channels (``scripts/block_figures.py all``) on the routed C17H and T22, the top with its unit clock gates, before T22's ECO
     -
     -
     -
     -
     -
     - 8.51 of 70.75 mW, 12.03%
     - Idle to full-load power on the routed levels
   * - C18
     - bgs_channel
     - routed from synthesis on the mended RTL (twelve threads); 8 detailed-routing passes
     - 0
     -
     - -4.2 ps (FF, shift, sign-off's slack check)
     - 0
     - 0
     -
     - Both levels rebuilt on the mended resets
   * - C18H
     - bgs_channel
     - ECO on C18, hold scope at a 10 ps margin: 68 swaps, 48 delay cells, 96 nets routed again
     - 0
     -
     - met
     - 0
     - 0
     -
     - Both levels rebuilt on the mended resets
   * - T28
     - bgs_top
     - routed from synthesis on the mended RTL and C18's tree-stage views, final stage on C18H's views; block skew 166.5 ps at SS; sign-off run before its ECO
     - -222.0 ps
     - -6,727 ps
     - -16.0 ps (SS, shift), -12.9 ps (FF, shift)
     - 0
     - 0
     -
     - Both levels rebuilt on the mended resets
   * - P7
     - bgs_top with bgs_channel
     - idle to full-load power at SS, 0.63 V, 100 C (``scripts/block_figures.py power``) on the routed C18H and T28 before its ECO
     -
     -
     -
     -
     -
     - 15.45 of 66.29 mW, 23.31%
     - Both levels rebuilt on the mended resets
   * - T28G
     - bgs_top
     - ECO on T28 at ten threads (C18H's abstract, slow clock pins split or buffered, hold at SS and FF), its remaining route violations routed again in a session of their own; sign-off run, not signed off (LVS shorts from the split leaves' old wires)
     - -28.3 ps
     - -32.5 ps
     - -20.0 ps (SS), -7.4 ps (FF)
     - 0
     - 1 (router), 56 markers at sign-off
     -
     - Both levels rebuilt on the mended resets
   * - F7
     - bgs_top with bgs_channel
     - flat timing of T28G and C18H, both modes, with each level's extraction from the flow; command window 380.5 ps before and 403.3 ps after ck_out at worst, 0.5 ps of duty-cycle tolerance at SS; block skew 193.5 ps at SS
     - -28.3 ps
     - -32.5 ps
     - -20.0 ps (SS), -31.8 ps (FF, shift)
     -
     -
     -
     - Both levels rebuilt on the mended resets
   * - T28I
     - bgs_top
     - ``make eco-top`` on T28 again at ten threads (commit ``bfa0a20``): first pass routed to 0 violations, second pass stopped (DRT-0218) and the first pass stood; sign-off run recorded, routing and LVS clean
     - -30.7 ps
     - -62.0 ps
     - -18.6 ps (SS), -14.2 ps (FF)
     - 0
     - 0
     -
     - Both levels rebuilt on the mended resets
   * - T28M
     - bgs_top
     - the ECO's second pass again on T28I, with setup repair and the slew buffers (``flow/bgs_top/patch_t28r.sh``); flow report
     - -35.1 ps
     - -35.1 ps
     - met (FF)
     - 0
     - 0
     -
     - Both levels rebuilt on the mended resets
   * - T28P
     - bgs_top
     - T28M with a lockup latch's scan path split three times and three far repeaters split; sign-off of slack and electrical alone
     - met (+9.8 ps)
     - 0
     - -2.4 ps (FF, shift, ``cfg_clk_out``)
     - 0
     - 0
     -
     - Both levels rebuilt on the mended resets
   * - T28Q
     - bgs_top
     - T28P with two HB1 cells more in front of ``cfg_clk_out``; not taken
     - met
     - 0
     - -43.3 ps (SS, AXI outputs)
     - 0
     - 0
     -
     - Both levels rebuilt on the mended resets
   * - F8
     - bgs_top with bgs_channel
     - flat timing of T28P and C18H, both modes, with each level's extraction from the flow; setup and functional hold met at SS and FF; command window 380.5 ps before and 403.4 ps after ck_out at worst, 0.5 ps of duty-cycle tolerance at SS; block skew 193.1 ps at SS, 173.5 ps at FF
     - met
     - 0
     - -34.6 ps (FF, shift, ``cfg_clk_out`` against flat timing's reference)
     -
     -
     -
     - Both levels rebuilt on the mended resets
   * - T28R
     - bgs_top
     - T28P with one BUFx2 more on the cfg clock mux's scan_clk leg (``flow/bgs_top/patch_t28r.sh``); sign-off run recorded: SIGNOFF PASS, 30 passed
     - +9.8 ps
     - 0
     - +5.8 ps (FF, shift, ``cfg_clk_out``)
     - 0
     - 0
     -
     - Both levels rebuilt on the mended resets
   * - P8
     - bgs_top with bgs_channel
     - idle to full-load power at SS, 0.63 V, 100 C (``scripts/block_figures.py power``) on the routed C18H and the signed-off T28R
     -
     -
     -
     -
     -
     - 15.51 of 66.38 mW, 23.36%
     - Both levels rebuilt on the mended resets
   * - S1
     - bgs_top with bgs_channel
     - core_clk arrival at the top's registers on T28R with sign-off's extraction, against F8's partition registers (``scripts/skew_probe.tcl``, ``scripts/skew_probe.py``): block skew 193.1 ps at SS, 173.5 ps at FF; what-ifs of upsized clock cells and lower wire resistance: 113.1 and 118.5 ps at best on M6 and M7, no ECO made
     -
     -
     -
     -
     -
     -
     - Both levels rebuilt on the mended resets
   * - G1
     - bgs_top
     - clock arrival at T28's top registers at SS: tree stage (placement estimate) 455.8 to 516.8 ps, global routes 477.5 to 646.3 ps, routed 462.2 to 623.9 ps; global routes within -31.1 to +7.6 ps of routed
     - 
     - 
     - 
     - 
     - 
     - 
     - Both levels rebuilt on the mended resets
   * - t29
     - bgs_top
     - ``make eco-top`` on T28 at commit ``0b3f9e0`` (ten threads): first pass's routing left 2 violations, second attempt stopped the router (DRT-0218); not finished
     - 
     - 
     - 
     - 
     - 2
     - 
     - Both levels rebuilt on the mended resets
   * - T30
     - bgs_top
     - T28's global routes, clock retune (2 climbs, 21 delay buffers, 5 cells resized; 92.4/92.2 ps estimated), repairs, detailed routing (11 passes, 1 h 44 min), GDS; twelve threads
     - -75.3 ps
     - -1,133 ps
     - 
     - 
     - 0
     - 
     - Both levels rebuilt on the mended resets
   * - F9
     - bgs_top with bgs_channel
     - flat timing of T30 and C18H before T30's ECO: block skew 135.1 ps at SS, 94.1 ps at FF
     - -75.3 ps
     - 
     - -62.5 ps (FF, shift, ``cfg_clk_out``)
     - 
     - 
     - 
     - Both levels rebuilt on the mended resets
   * - T30E
     - bgs_top
     - ``make eco-top`` on T30 (ten threads, commit ``061b09f``): both passes routed to 0 violations; slack and electrical: setup -3.8 ps, hold -3.4 ps, 4 slew pins
     - -3.8 ps
     - 
     - -3.4 ps (FF)
     - 
     - 0
     - 
     - Both levels rebuilt on the mended resets
   * - T30H
     - bgs_top
     - T30E with ``flow/bgs_top/patch_t30.sh`` (T30F, T30G, T30H: splits, resizes, two delay cells); sign-off run recorded: SIGNOFF PASS, 30 passed
     - +14.4 ps
     - 0
     - +6.1 ps
     - 
     - 0
     - 
     - Both levels rebuilt on the mended resets
   * - F10
     - bgs_top with bgs_channel
     - flat timing of T30H and C18H: block skew 142.2 ps at SS, 115.2 ps at FF; setup and functional hold met
     - met
     - 0
     - -10.1 ps (FF, shift, against flat timing's reference)
     - 
     - 
     - 
     - Both levels rebuilt on the mended resets
   * - C19
     - bgs_channel
     - ``make signoff`` in a clean clone of commit ``86e3c58`` (twelve threads): synthesis to GDS, detailed routing passes equal to C18's, 0 violations
     - 
     - 
     - 
     - 
     - 0
     - 
     - ``make signoff`` from a clean checkout: C19, C19H and T31
   * - C19H
     - bgs_channel
     - C19's ECO in the same make (three threads): 48 delay cells, 104 nets routed again to 0 violations; ``signoff run --release``: SIGNOFF PASS, 27 passed, every recorded figure equal to C18H's
     - 0
     - 0
     - +1.0 ps (FF)
     - 
     - 0
     - 7,571.7 um2
     - ``make signoff`` from a clean checkout: C19, C19H and T31
   * - T31
     - bgs_top
     - ``make signoff``'s top in the same clone, on C19H's views: tree stage (setup -127.3 ps and block skew 123.9 ps at SS on placement estimates), global routing with no overflow, retune and repairs; detailed routing 435 violations after twelve passes, stopped before its ECO
     - -127.3 ps (tree stage)
     - -1,784.6 ps (tree stage)
     - 
     - 0 (global routing)
     - 435 (pass 12)
     - 
     - ``make signoff`` from a clean checkout: C19, C19H and T31
   * - T32
     - bgs_top
     - T31's synthesis with a soft blockage east of ``u_cmdq1``'s SRAM (clone of ``14a747c``, twelve threads): global routing with no overflow, 557 nets still over the queue SRAM (T31: 560); stopped in the retune, not kept
     - 
     - 
     - 
     - 0 (global routing)
     - 
     - 
     - ``make signoff`` from a clean checkout: C19, C19H and T31
   * - T33
     - bgs_top
     - T31's synthesis with the inner rows' queue SRAMs raised (``flow/bgs_top/floorplan.tcl``, twelve threads): tree stage block skew 116.7 ps at SS; global routing with no overflow, 932 nets over the queue and the rows under it (T31: 1,128); repairs -10.4 ps setup at SS on the global routes, 446 hold buffers; detailed routing 21,715, 5,080, 3,909, 416, 155 and 107 violations after six passes (T31: 23,638, 7,455, 5,666, 1,702, 1,055 and 889), none over the queue SRAM; stopped in the seventh
     - -130.6 ps (tree stage)
     - -1,485.3 ps (tree stage)
     - 
     - 0 (global routing)
     - 107 (pass 6)
     - 
     - ``make signoff`` from a clean checkout: C19, C19H and T31
