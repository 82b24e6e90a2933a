Both levels routed after the rebuild: C13 and T9
================================================

C13 is C12 (gated boundary registers and the S3 tree, see "Channel partition: rebuild with
gated boundary registers and earlier clock taps") taken to GDS with more routing room on M2
and M3. T9 is the top on the new floorplan, placed, clocked and routed on the partition's
tree-stage views, then finished on the views of the routed partition.

C13: the partition with more room on M2 and M3
----------------------------------------------

The stage stamps of the build named their inputs by absolute path, so moving the checkout
made every stage look changed, and ``make grt-channel`` rebuilt C12 from the floorplan on
(ten threads). The stamps now name project files by relative path. The rebuild gave C12's
figures again to the buffer: 2,561 hold buffers after the tree, setup met, hold +7.3 ps, the
same 68 delay buffers trimmed and the same ck_out tap.

C11's detailed routing had ended its first pass with 19,207 violations, four in five on M2
and M3 (5,511 end-of-line keep-out on M2 alone), and global routing had loaded M2 and M3 to
46% and 48% while M4 to M6 stood at 24%, 15% and 2%. ``flow/bgs_channel/route.tcl`` now
reserves more of the lower layers for pin access. A first split (0.60, 0.45, 0.20, 0.15 on
M2, M3, M4, M5 to M6) left global routing in its overflow passes after 15 minutes, and was
stopped. The second (0.45, 0.35, 0.15, 0.10) routed with no overflow in 102 s:

.. list-table::
   :header-rows: 1

   * - Layer
     - C12 demand (0.25, 0.25, 0.10)
     - C13 demand (0.45, 0.35, 0.15, 0.10)
   * - M2
     - 113,521 (46.3%)
     - 94,641 (54.4%)
   * - M3
     - 177,760 (48.2%)
     - 163,764 (53.3%)
   * - M4
     - 78,059 (24.5%)
     - 92,348 (29.2%)
   * - M5
     - 44,752 (14.6%)
     - 60,101 (19.6%)
   * - M6
     - 3,560 (1.6%)
     - 8,740 (3.9%)

Repair after global routing added 32 buffers for slew and 169 hold buffers (C12: 151).
Detailed routing ran on ten threads, with a violation report asked after every pass
(``DETAILED_ROUTE_ARGS``, given on the command line); the router wrote none before it
ended. The first pass took 29 min 36 s and left 15,473 violations (C11: 19,207 after
42 min 44 s on six threads), still mostly end-of-line keep-out on M2 (4,560). The passes
then went 2,372, 1,872, 64, 6, 6 and 0, and routing ended with no violation after 2 h 4 min
(19 h 19 min of CPU, 16.9 GB at its peak)::

    [INFO DRT-0199]   Number of violations = 15473.
    [INFO DRT-0199]   Number of violations = 2372.
    [INFO DRT-0199]   Number of violations = 1872.
    [INFO DRT-0199]   Number of violations = 64.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.

T9: the top on the partition's tree-stage views
-----------------------------------------------

The partition's views of C12's tree stage (``views.tcl`` with ``VIEW_SOURCE=4_cts``, one
session a corner; C13's tree stage is the same database) carried the top trial's placement
on into the tree and global routing, in a scratch folder, with the stage commands of
``flow/bgs_top/stages.mk`` (tree and repair on three threads, then four). Measured by
``flow/bgs_top/report.tcl``, one corner a session, on placement parasitics::

    Clock: core_clk trunk with sides at 153.3 and 332.9 um
    Clock: u_ch3/core_clk    223.6 ps at the slow corner
    Clock: round 5, 5402 registers at 425.3 to 455.4 ps, mean 443.7 ps, 239.3 ps at the fast corner, 466 delay buffers
    Clock: 17 leaves more than 20 um from their registers
    Report: core_clk at 5402 top registers 366.4 to 484.7 ps, mean 421.5 ps, skew 60.7 ps
    Report: core_clk at the partition registers 375.8 to 501.1 ps, mean 438.4 ps (view 178.5 to 275.3 ps inside)
    Report: core_clk skew across the block 96.8 ps
    Report: cfg_clk at 224 registers 377.3 to 449.9 ps, mean 412.4 ps
    Report: setup at slow worst -5.1 ps, total -5.1 ps, 1 failing endpoints
    Report: hold at fast worst -9.6 ps, total -12.3 ps, 3 failing endpoints

Hold repair after the tree put in 7,856 buffers, and repair at global routing 1,070 more
for slew, with no overflow (M6 the fullest at 30.4%). The block skew (96.8 ps against 100)
and insertion (501.1 ps against 595) hold on these views; cfg_clk does not (449.9 ps at
SS against the specification's 420 ps).

cfg_clk insertion
~~~~~~~~~~~~~~~~~

The latest cfg_clk register's clock path at global routing, at SS: the core_clk port and the
trunk root 34.8 ps; the divider's tap, a mux under the port, 53.3 ps, driving 100 um of wire
to the divider (107 ps slew, 29.3 ps of wire); the divider's clock to output 93.6 ps and its
inverter 39.6 ps; the cfg_clk mux 55.3 ps; then five tree stages with a clock gate, 143.8
ps, to 449.9 ps. Two changes to the tree stage were tried and dropped, since neither helped:

- The divider and its inverter beside the tap: the tree builder moves the cfg_clk mux to its
  registers in any case (86.99, 144.99 um, wherever it stood before), so the wire moved to
  the inverter's output, and the mux, with a 112 ps input slew, took 115 ps: 479.6 ps at the
  tree stage.
- The same, with three BUFx12f repeaters over the 166 um to the mux: 460.6 ps at the tree
  stage, against 457.5 ps without either change. The divider's output then drives its own
  scan path across the die (31.4 fF, 92.0 ps).

What is left is in the tree below the mux (143.8 ps in five stages for 224 registers) and the
divider's drive; cfg_clk insertion stays a listed miss.

C13 to GDS, views and sign-off
------------------------------

``make NUM_CORES=8 build/bgs_channel_eco/abstract/bgs_channel.lef`` then ran fill, the final
report, the GDS, the three views (one session a corner) and the threshold-voltage ECO
(``ECO_SCOPE=flavors``) in 18 minutes::

    ECO: 0 boundary endpoints under the setup margin at SS
    ECO: 269 boundary inputs slowed for hold
    ECO: 269 cells swapped, written to .../build/bgs_channel_eco/6_1_fill.odb

A whole ``signoff run signoff/bgs_channel.toml -j 6 --record`` on its output took 39
minutes::

    SIGNOFF FAIL bgs_channel (not signed off): 24 passed; failed: slack, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Setup and hold pass at every corner in both modes (worst setup slack 0, hold +3.2 ps), so
the two pending rows for ``rst_n`` in shift mode and for the unbuffered scan ports match
nothing any more, and each of them fails the run as a stale row. They are removed, and
``signoff run signoff/bgs_channel.toml --only slack,electrical`` with the new rows gives
slack PASS (39 of 39) and electrical OPEN; the whole run was not repeated. What is
left is the slew limit: 91 pins over 0.32 ns at SS in both modes, worst 0.346 ns at gate
inputs of g_group[2]'s staging store behind one INVx4 driver. Among the passing checks are
DRC (36 of 110 windows), LVS, routing, gate-level simulation (24 of 24), bench (20 of 20),
coverage (100% of 540 lines and 204 branches), mutants (27 of 30, 18 of 20 in control),
equivalence, crossings, clocks and IR drop (0.27% on VSS, 0.25% on VDD, against 1%). Power
in the workload's full-load window is 15.81 mW (C9: 17.6 mW). The scan shift simulation
(``tests/scan/run.sh bgs_channel``) and the scan-input check pass on the ECO's database.

The partition ECO with ``ECO_SCOPE=full`` found six drivers to upsize for slew (that INVx4
and five inverters of one and two in the scheduler and at the ports) and destroyed the wires
of 550 nets; its detailed routing was at 10% of its first pass after five minutes and was
stopped, since it would not have ended, with the views and a sign-off run after it, within
this round. The slew row stays pending with these figures.

T9's detailed routing
~~~~~~~~~~~~~~~~~~~~~

Detailed routing of T9 started from the overflow-free global route on five threads, beside
C13's. Its first pass took 46 min and left 16,575 violations, its second 69 min and left
4,023, and its third (about 40 min) 3,122; it was still running when this round ended, so
T9 has no routed database. T8 had needed 47 passes on ten threads (2 h 49 min) to end with no violation.

Not run
-------

On C13: the full-scope ECO to its end, flat timing (``scripts/flat_timing.py``), the block
figures (``scripts/block_figures.py``) and the power ratio with the gated boundary registers,
all of which need the routed top as well. On T9: detailed routing to its end, the final
report on C13's views, GDS, sign-off, the scan shift simulation and the layout picture.
