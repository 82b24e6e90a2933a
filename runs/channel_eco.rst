Channel partition: ECO on the routed database
=============================================

Run
---

Run C10 is ``make eco-channel`` on the routed partition of run C9 (``flow/bgs_channel/eco.tcl``,
four threads), followed by a whole sign-off run on its output::

    make eco-channel NUM_CORES=4
    signoff run signoff/bgs_channel.toml -j 4 --record

The ECO reads C9's database with the flow's extracted parasitics and the functional
constraints with scan_en held, as sign-off reads them. By default it swaps threshold
voltages only. The R, L and SL flavours of a cell share one layout, so no wire moves, and the
final report, GDS and views are written again.

Cause and fix
-------------

C9 missed setup at SS on eight broadcast and descriptor inputs by up to 99.5 ps. Hold repair
after the tree had put HB4xp67 cells on their long wires, at over 200 ps each. The ECO steps
the slowest cells of each failing path towards faster flavours while hold at FF keeps 25 ps,
and slows 53 other boundary-input cells whose hold at FF was under that margin. Shift mode
reads hold at the boundary inputs 13.4 ps tighter than the functional mode at FF, because its
budgets count from scan_clk's mean arrival::

    ECO: 53 boundary inputs slowed for hold
    ECO: 62 cells swapped, written to /work/main/build/bgs_channel_eco/6_1_fill.odb

The LEF of the views equals C9's, and the core_clk arcs in the slow view are unchanged, so
the top's tree, balanced on C9's views, still holds.

Results
-------

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - C9
     - C10
   * - setup, func, SS
     - -99.5 ps, 8 endpoints (after the scan_in constraint fix)
     - met at every corner
   * - hold at the boundary inputs, shift, FF
     - -1.8 ps, 11 endpoints
     - met
   * - hold and removal of rst_n, shift, SS
     - -68.4 and -103.2 ps
     - unchanged
   * - slew, func, SS
     - 173 pins
     - unchanged
   * - port buffers
     - 8 ports
     - unchanged
   * - verdict
     - 23 passed, slack, clocks and electrical open
     - 24 passed, slack and electrical open

``SIGNOFF OPEN bgs_channel (not signed off): 24 passed; open: slack, electrical``. Clocks
passes since the capture flops are listed under ``[[timing.offset]]`` (commit ``c4183f2``).

Not used
--------

``ECO_SCOPE=full`` adds port buffers on the scan ports, upsizes the drivers of slow nets, puts
hold cells on rst_n and scan_in, and moves the strobe write side earlier. Its detailed routing
took 33 minutes for the first pass on four threads and stopped in the third with DRT-1231 on
two pins that the ECO had not touched (``weight_a[3][3]/SE``, ``queue_row[1][3]/SI``). The cure
that ``eco.tcl`` now applies, destroying those nets' wires and routing again, has not been run.
