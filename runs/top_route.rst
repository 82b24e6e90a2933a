Top level: clock tree and routing
=================================

Runs
----

The top was taken from its placed database (run T5) through the clock tree, repair, global
and detailed routing with the rules in ``flow/bgs_top/stages.mk``, four threads, in a build
folder of its own and on a copy of the partition views of run C5 (the partition with the
stock tree)::

    make cts-top route-top TOP=$PWD/build/bgs_top_h CHANNEL_VIEWS=$PWD/build/bgs_top_views \
        NUM_CORES=4 -o $PWD/build/bgs_top_h/3_place.odb
    make $PWD/build/bgs_top_h/6_final.odb TOP=... CHANNEL_VIEWS=... NUM_CORES=4

The ``-o`` keeps make from rebuilding synthesis and placement, whose inputs changed after T5.
The hold repair stopped at its buffer limit in the rule's own run and was run again by hand
with the limit caught (see below). The GDS was not made, since the partition's own GDS does
not exist yet.

Clock tree
----------

The clock plan is built in three steps. ``flow/bgs_top/clock.tcl`` places a root buffer under
the core_clk port and a trunk to the four partition clock pins: a centre buffer 3.5 um above
the partitions' north edges, a leaf buffer over each pin, and on the two near branches a delay
buffer chosen by measurement to match the far branches' 150 um of wire. scan_clk gets the same
trunk. The two core clock muxes stand under the port, so the divider hangs on the trunk's
root. The SRAM clock pins are taken off the tree, and the tree builder builds only the nets
below the top's roots (``-clk_nets``), so the trunk is not buffered again::

    Clock: core_clk_trunk_delay_u_ch2 takes BUFx3_ASAP7_75t_R, 1.5 ps from the far pins at 175.3 ps
    Clock: core_clk_trunk_delay_u_ch1 takes BUFx2_ASAP7_75t_L, 1.6 ps from the far pins at 175.3 ps
    Clock: 44 SRAM clock pins taken off the tree

``flow/bgs_top/clock_post.tcl`` then delays the top's branches. The target is the partition
pins' arrival plus the midpoint of the partition's own clock tree path in its view (435 ps at
SS). Each branch is delayed at its highest cell by whole SLVT buffers, as far as its latest
register allows, so that gated and free branches end together. The builder's tree alone spread
the top's registers over 123 ps at SS; after five rounds they spread over 29 ps::

    Clock: round 1, 5402 registers at 405.4 to 528.3 ps, mean 445.6 ps, 220.9 ps at the fast corner, 4 delay buffers
    Clock: round 3, 5402 registers at 581.0 to 615.8 ps, mean 603.9 ps, 306.3 ps at the fast corner, 485 delay buffers
    Clock: target 705.7 ps, for 358.0 ps at the fast corner
    Clock: round 5, 5402 registers at 677.3 to 706.1 ps, mean 697.4 ps, 356.5 ps at the fast corner, 705 delay buffers

The top's tree, mostly buffers, scales by 2.0 between SS and FF, the partition's view by 1.75.
A tree balanced at SS (613 ps) left the top's registers 40 to 80 ps ahead of the partitions'
at FF, and hold repair needed a buffer at each of the 1,004 failing partition inputs. No path
into a partition came within 150 ps of failing setup at SS, so the last rounds balance FF with
10 ps to spare for hold, and the top runs about 60 ps behind the partitions at SS.

Each SRAM gets a clock buffer of its own, fed from the nearest ungated branch 120 ps ahead of
the registers. Hung straight on a leaf, two SRAMs 50 um away took their clock 212 ps late
and their inputs missed hold by 252 ps. cfg_clk_out is taken from beside a cfg_clk leaf, so
the AXI ports' clock comes with the registers' and not 70 ps before them.

Repair runs in two sessions of one corner each (``flow/bgs_top/repair.tcl``), setup at SS,
then hold at FF. With both corners in one session, cfg_clk and the forwarded ck_out took the
slow corner's latency at the fast corner too. Hold repair then chased misses that a session
of one corner does not have (ca_cmd at -465 ps of hold and -280 ps of setup at once, the AXI
inputs at -370 ps) and stopped at its buffer limit (RSZ-0060).

Results after the tree and repair (``4_cts``, parasitics from the placement, one corner a
session, functional constraints with scan_en held as sign-off reads them):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - core_clk at the partition pins
     - 154 to 180 ps
     - 90 to 122 ps
     - about 250 ps planned
   * - core_clk at the partitions' registers (pins plus view)
     - 538 to 667 ps
     - 305 to 405 ps
     - 595 ps
   * - core_clk at the top's registers, early to late
     - 588 to 776 ps, mean 664 ps
     - 347 to 448 ps, mean 392 ps
     - about 550 ps planned
   * - late arrivals at the top's registers
     - 687 to 776 ps
     - 
     - 80 ps of skew
   * - cfg_clk at its 224 registers
     - 481 to 570 ps
     - 250 to 298 ps
     - 420 ps
   * - worst setup (SS) and hold (FF)
     - -219.6 ps, 2 endpoints, -0.25 ns
     - -225.4 ps, 61 endpoints, -2.5 ns
     - 0

Repair and legalization undid part of the balance. The late arrivals at SS spread over 89 ps
after it, against 29 ps when the delays were placed: 5,075 of the 5,402 registers lie between
700 and 740 ps, but 200 lie between 760 and 776 ps (in ``u_obuf6`` and the store's fetch
credits, among others). The delay buffers were counted with each chain stacked on one spot,
and legalization then spread them, and the SRAMs' own clock buffers load branches that were
measured without them. Both causes are likely, neither was confirmed.

The hold repair inserted 12,518 buffers before it stopped at 40% of the instance count. The
remaining misses are the cfg-to-core paths in ``bgs_regs`` (-60 to -74 ps) and the divider
into ``cfg_phase`` (-225 ps), which the repair could not mend. The setup misses are a scan path
into the divider (its SI is timed against the root tap, 600 ps ahead of the lockup latch that
feeds it) and ``res_ready`` into a clock gate's enable (-31.5 ps).

The clock plan check (``make check-clock-top``, ``flow/bgs_top/report.tcl``) fails: the
partitions' registers reach 667 ps, the divided clock 570 ps, and the skew across the block
exceeds 100 ps because the partition's own tree in the C5 view spreads over 102 ps. Its bad
input, ``tests/cases/clock_stock_tree/run.sh``, builds the tree without the delays and must
fail on the skew among the top's registers. It did (122.7 ps against 80 ps)::

    Report FAIL: core_clk skew 122.7 ps among the top's registers, over 80 ps
    Case PASS: the check failed the unbalanced tree on its skew

Routing
-------

The first global route, with the platform's even adjustment replaced by 0.5 on M2 to 0.1 on
M5 to M7, had 1,515 overflowing tiles after 15 extra rounds, 1,166 of them in the 2.16 um strip
between the south edge and the partitions. That run ended at round 17, terminated from outside.
The lane and command ports stand straight under their partition pins, but no row lies in that
strip, so their port buffers stood in the channels and 324 nets ran along the strip, which has
24 horizontal tracks a tile.
``flow/bgs_top/route.tcl`` removes the 292 buffers between a south port and a single
partition pin. Each of those pins has the partition's own port buffer behind it.

The strip then routed, and the overflow gathered at the west edge of the first activation
bank (x 190 to 200 um, the full height of the band) and between the second bank and the
central column. The banks stand from the north edge down to 116.6 um and block M1 to M4, so
every net between the west half and the centre crosses them on M6 or passes the 16 um strip
beneath them. With a quarter of each layer held back, overflow grew again from 298 tiles at
round 15 to 471 at round 20. With M6 and M7 at 0.0, M5 at 0.05, M4 at 0.1, M3 at 0.2 and M2 at
0.35, global routing converged after 13 extra rounds with no overflow::

    M6              822656        266707           32.42%             0 /  0 /  0
    Total          5010765       1052676           21.01%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflowing tiles
     - Where
   * - T5 estimate in placement
     - 1,191 overflow in 13.5% of tiles
     - 
   * - adjustments 0.5 to 0.1, port buffers kept, round 15
     - 1,515
     - 1,166 in the south strip, the rest at bank 0's west edge
   * - port buffers removed, rounds 15 and 20
     - 298, then 471
     - bank 0's west edge, bank 1 to the central column
   * - M6 and M7 at 0.0
     - 0
     - 

Timing repair is left out at global routing (``SKIP_INCREMENTAL_REPAIR = 1``), since the stock
step repairs both corners in one session. ``flow/bgs_top/route_post.tcl`` repairs slew and load
on the routed estimate instead: 430 slew misses, 786 buffers in 371 nets.

Detailed routing and final
--------------------------

Detailed routing started from the overflow-free global route. Its first pass took 25 minutes
on four threads, on a busy machine, and left 18,415 violations, most of them
end-of-line keep-outs, shorts and spacing on M2 to M4::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   1209     68    734     25    848     58    339     36    827     17     25
    eolKeepOut           0   2616      0    809      0   1397      0    411      0    192      0     15

That run stopped in its second pass. Detailed routing was started again from the same global
route on eight threads. Its violation count by pass::

    18415  4602  4380  987  704  669  533  507  482  453  389  349

It converges more slowly than the partition's, which went from 19,455 to none in 13 passes,
and had not finished when this record was written, so no DRC count, final timing, GDS or
routed picture of the top exists yet. ``build/bgs_top_h/top_grt.png`` shows the placement
after the tree, the repairs and global routing.

Not checked
-----------

- No GDS was written and the KLayout rule check was not run, since routing did not finish.
- Sign-off was run only early on the global route (``--early``): constraints, exceptions and
  taps pass, in both modes, on the routed partition's views, which now carry shift arcs.
- Flat timing of this global route with the routed partition is run F1
  (``runs/flat_timing.rst``).
- Power was not analysed, and the grid was not changed. Its M6 to M7 vias use a cut pitch of
  0.078 um, 46 nm of spacing between 32 nm cuts, above the 45 nm that the deck wants.
- The views are those of the partition with the stock tree. The routed partition's views
  now exist (run C9), and the tree's target moves with them, since it is taken from the
  views: the top is to be rebuilt from placement on them.
