Both levels rebuilt from the repository: C14, T10 to T13
========================================================

The machine that held C13's and T9's databases was replaced, so both levels were built again
from the committed files into an empty ``build/``. C14 is the partition rebuilt, T10 the top
on C14's tree-stage views (``TOP_VIEWS=cts``), and T11 the top on the views of C14 after its
ECO, the flow's default. Stage times below are wall-clock times on this machine, which ran
C14's first detailed-routing pass in 12 minutes where C13's took 29 min 36 s.

C14: the partition rebuilt
--------------------------

``NUM_CORES=10 make build/bgs_channel_eco/abstract/bgs_channel.lef`` rebuilt the partition
from synthesis. It gave C13's figures again to the buffer and the violation: setup met and
hold +7.3 ps after the tree, global routing with no overflow and the same demand (M2 94,641,
M3 163,764), 32 slew buffers and 169 hold buffers after global routing, and detailed routing
passes of 15,473, 2,372, 1,872, 64, 6, 6 and 0 violations. Stage times::

    global placement   2 min 37 s
    clock tree         3 min  9 s   (with the repair in clock_post.tcl)
    global routing     5 min  7 s   (with its repair)
    detailed routing   1 h 2 min 36 s on ten threads, 17.4 GB at its peak
    final report       2 min 11 s

The partition ECO with a slew scope
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/bgs_channel/eco.tcl`` gained ``ECO_SCOPE=slew``: the threshold-voltage swaps of the
flavours scope, which keep their layout and wires, then the slew pass's upsizing, with only the
upsized cells legalized and only their nets routed again. Its first run still destroyed the
wires of 550 nets, since the swapped cells' nets stayed in the touched-net list; with that
list cleared it destroyed 12 (and two scan nets beside the moved cells)::

    ECO: 269 cells swapped in place
    ECO: slew driver g_group\[2\].u_group/u_staging/_3877_ INVx4_ASAP7_75t_SL -> INVx5_ASAP7_75t_SL
    ECO: pass 1, 6 slew drivers upsized
    ECO: 6 cells to place, 51571 locked
    ECO: wires of 12 of 12 touched nets destroyed

Its detailed routing nonetheless checked the whole partition and found 2,298 violations after
its first pass, on every layer (M1 metal spacing 345, M2 811, shorts on M3 178), then 1,227;
in its third pass it stopped with DRT-1231 on two scan pins, and the second attempt started
again from a whole first pass. That run (ten threads) was stopped after 46 minutes, so that
the top could start, and the flavours scope (``ECO_SCOPE=flavors``, six minutes with the
final report, GDS and views) made ``build/bgs_channel_eco`` for T11. A second slew-scope
run, in a folder of its own on four threads beside T11, gave the same 2,298 violations after
its first pass (about 40 minutes) and 1,416 at 90% of its second, and was stopped at 00:29 to
make room for a CI run. Why a reroute of 12 nets meets violations all over a partition that
routed clean was not found; the slew row stays pending.

C14's sign-off run
~~~~~~~~~~~~~~~~~~

``signoff run signoff/bgs_channel.toml -j 4 --record`` on the flavours ECO (32 minutes)::

    SIGNOFF OPEN bgs_channel (not signed off): 25 passed; open: electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The figures it recorded equal C13's (``runs/signoff.csv`` did not change): setup slack 0,
hold +3.2 ps, 15.81 mW, 7,567.6 um2 of cells, 241,100 um of wire. The one open item is the
pending slew row (91 pins, worst 0.3464 ns against 0.32 ns at SS in both modes). Slack (39 of
39), DRC, LVS, routing, gatesim (24 of 24), bench (20 of 20), mutants, coverage, clocks, IR
drop and the rest pass. The scan shift simulation (``tests/scan/run.sh bgs_channel``, 65 s),
the scan-input check and the four-state reset check (``tests/xcheck/run.sh``, 0 unknown
values in 400 cycles) pass on this partition.

Sign-off's mutant draw on C14 caught 28 of 30 (2 others proved equivalent) and 18 of 20 in
the control logic, above the specification's bars. Its survivors, all in the scheduler, had
no better test then. The run record Bench against mutants answers them in its section
Scheduler survivors of C14::

    survivor 16 (all): rtl/bgs_sched.sv:277: the value after 'if (current_valid[group]) begin' stuck at 1 in 'if (reset) begin', in the logic of u_sched.next_bank
    survivor 27 (all): rtl/bgs_sched.sv:144: bit 0 of the value after 'end else if (settled) begin' stuck at 1, in the logic of u_sched.trp
    survivor 91 (control): rtl/bgs_sched.sv:435: u_sched.read_age[1] stuck at 1
    survivor 97 (control): rtl/bgs_sched.sv:435: u_sched.read_quiet stuck at 1

T10: the top on C14's tree-stage views
---------------------------------------

The Makefile now builds the partition's tree-stage views (``abstract_cts``, one session a
corner) and starts the top on them with ``TOP_VIEWS=cts``; the top's final stage and GDS
still take the views and GDS of the partition after its ECO. The top's placement check then
failed: with the views' scan_clk arcs, ``check_setup`` listed the partitions' scan_clk pins
as unclocked in the functional mode (their core_clk pins in shift) and 1,772 partition inputs
as unconstrained for the held clock. ``flow/lib/check_stage.tcl`` now lets such an item stand
only where the partition's pin of the held clock is at a constant and, for an input, a path
of the mode's own clocks ends there; every other finding fails, as does a finding whose items
are not all listed. Both modes then pass (1,776 items let stand in each). With the host
inputs' two ``set_input_delay`` lines taken out of the functional SDC, the check fails on 139
ports without an input delay and 138 further unconstrained endpoints.

T10 reproduced T9's tree and global routing on the same views: 17 leaves more than 20 um
from their registers, core_clk skew across the block 96.8 ps, setup -10.6 ps at SS at the
tree stage, 1,070 slew buffers after global routing with no overflow (M6 30.4%). Its detailed
routing on five threads gave T9's counts, 16,575 and 4,023 after two passes (about 68
minutes beside C14's routing and ECOs), and was stopped in its third pass for T11.

cfg_clk's source path in SLVT
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T9's cfg_clk path (see "Both levels routed after the rebuild: C13 and T9") had the divider
as SDFHx4 LVT and its output inverter as INVx4 RVT, 133 ps between them; the two clock muxes
were already SLVT. ``flow/bgs_top/clock.tcl`` now gives the divider and the inverter SLVT, as
the tree's buffers have (the root cell and the divider's mux are swapped too where they are
not SLVT). On T10's placement, in a scratch folder with the stage commands of ``cts-top``,
the latest cfg_clk register moved from 457.5 ps to 418.1 ps at SS at the tree stage
(placement parasitics), against the specification's 420 ps.

T11: the top on the views of C14's ECO
--------------------------------------

``NUM_CORES=10 make place-top cts-top route-top final-top`` from synthesis on the views in
``build/bgs_channel_eco`` (flavours scope). At the tree stage (``flow/bgs_top/report.tcl``,
one corner a session, placement parasitics)::

    Report: core_clk at 5402 top registers 350.3 to 475.0 ps, mean 407.9 ps, skew 65.3 ps
    Report: core_clk at the partition registers 359.4 to 479.2 ps, mean 419.3 ps (view 169.2 to 261.5 ps inside)
    Report: core_clk skew across the block 92.2 ps
    Report: cfg_clk at 224 registers 339.3 to 412.6 ps, mean 375.7 ps
    Report: setup at slow worst -14.7 ps, total -21.4 ps, 2 failing endpoints
    Report: hold at fast worst 0.0 ps, total 0.0 ps, 0 failing endpoints

Global routing ended with no overflow (M6 the fullest at 30.8%), and its repair put in 942
buffers for 767 slew violations.

T11's detailed routing on ten threads, from 23:57, went through 43 passes in 2 h 35 min::

    17194 3480 2633 407 271 230 216 182 173 152 107 98 97 97 46 37 37 30 30 28 28 23 18 18 18
    24 18 18 16 16 16 16 15 93 89 89 17 17 17 15 15 71 71
 The
report after the tenth pass puts 66 of its 107 violations at x 40 to 60 um, y 100 to 120 um
and 40 at x 420 to 440 um: shorts and end-of-line keep-outs on M6 between the nets of
``u_obuf2`` and ``u_obuf3`` (and of ``u_obuf14`` and ``u_obuf15``), the slew-repair buffers'
nets into the output-buffer SRAMs whose pins, all on their left edges, face the neighbouring
SRAM across a narrow gap. After the 40th pass 11 of the 15 left were there, on M6, and 2 at
x 420 to 440 um. T8 met the same spot and needed 47 passes. The routing was still running
when this round ended, so T11 has no routed database, final report, GDS, sign-off run, flat
timing, block figures, scan shift simulation or routed picture.

T12: wide gaps beside the outer output-buffer SRAMs
----------------------------------------------------

Every pin of an output-buffer SRAM (``fakeregfile_64x64``, 8.36 x 28 um, 210 pins) lies on
one edge, and in T8 and T11 each of those edges faced the back of the next SRAM across 2 um.
The router has to lift each pin from M4 to M5 inside that gap, and the outer channels' rows,
whose read data travels furthest to the drain and the result port field, also carry the
repair buffers' nets there. ``flow/bgs_top/floorplan.tcl`` now takes the gaps from
``::obuf_gaps`` (``flow/bgs_top/setup.tcl``): 10 um in channels 0 and 3, 2 um in channels 1
and 2, whose rows end at the activation banks. A wide gap on a pin side gets a soft
placement blockage, so global placement leaves its rows to the pins' routing while repair
buffers can still be legalized there::

    Floorplan: u_obuf0/u_buffer/u_mem                  6.912  104.760 MY
    Floorplan: soft blockage 15.272 to 25.272 beside u_obuf0/u_buffer/u_mem
    ...
    Floorplan: u_cmdq3/u_queue/u_mem                 399.762  104.760 R0

``NUM_CORES=10 make place-top cts-top route-top final-top`` from the floorplan on the same
views as T11. At the tree stage (placement parasitics)::

    Report: core_clk at 5402 top registers 347.3 to 476.9 ps, mean 408.9 ps, skew 71.6 ps
    Report: core_clk at the partition registers 360.5 to 481.3 ps, mean 420.9 ps (view 169.2 to 261.5 ps inside)
    Report: core_clk skew across the block 92.2 ps
    Report: cfg_clk at 224 registers 336.7 to 416.8 ps, mean 375.9 ps
    Report: setup at slow worst -4.9 ps, total -4.9 ps, 1 failing endpoints
    Report: hold at fast worst 0.0 ps, total 0.0 ps, 0 failing endpoints

Global routing ended with no overflow (M6 the fullest at 34.3%, against 30.8% in T11). Its
repair found 490 slew violations, resized 139 cells and put in 877 buffers. Detailed
routing on ten threads ended clean after 37 passes in 1 h 40 min::

    17188 3647 2878 438 196 117 84 84 37 37 35 35 17 17 13 12 11 13 9 9 9 4 4 4 4 4 4
    2 2 2 2 2 2 16 13 13 0

The violations left after the tenth pass were no longer in the wide gaps. They stood at the
pin edges of ``u_obuf4`` (x 136 um) and ``u_obuf11`` (x 315 um) in the inner rows, which
keep 2 um, and on M6 over ``u_obuf0``.

.. list-table::
   :header-rows: 1

   * - Run
     - Outer gaps
     - Global routing, M6
     - Detailed routing
   * - T11
     - 2 um
     - 30.8%
     - 71 violations after 43 passes (2 h 35 min), stopped
   * - T12
     - 10 um, soft blockage
     - 34.3%
     - clean after 37 passes (1 h 40 min)

The slew scope of the partition ECO ran again in a separate worktree, on five threads, with
the upsizing and its routing moved ahead of the threshold-voltage swaps (run slew2). Its
detailed routing still found violations across the whole partition in its first pass (1,369,
then 1,150), so the swaps were not their cause: the router reroutes most of the partition
from the incremental global routes. In its third pass it stopped on DRT-1231 at the same two
scan pins as before (``u_sched/act_ok[8]`` SE and a staging flop's SI), started again from
its first pass (2,516 violations) and was stopped to free the cores for the top's sign-off.
The change stays out of the repository and the partition keeps the flavours-scope ECO.

T12's sign-off run
~~~~~~~~~~~~~~~~~~

The final stage's report on T12's extracted parasitics (``flow/bgs_top/report.tcl``)::

    Report: core_clk at 5402 top registers 358.1 to 511.9 ps, mean 424.6 ps, skew 96.7 ps
    Report: core_clk at the partition registers 363.2 to 496.5 ps, mean 429.9 ps (view 169.2 to 261.5 ps inside)
    Report: core_clk skew across the block 107.6 ps
    Report: cfg_clk at 224 registers 301.2 to 371.2 ps, mean 336.0 ps
    Report: setup at slow worst -43.7 ps, total -43.7 ps, 1 failing endpoints
    Report: hold at fast worst -50.4 ps, total -3968.3 ps, 395 failing endpoints

A whole ``signoff run signoff/bgs_top.toml -j 10 --record`` on T12 (commit ``2ef3404``, with
the partition of C14 after its flavours-scope ECO) took 27 minutes::

    SIGNOFF OPEN bgs_top (not signed off): 25 passed; open: ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, record

DRC, LVS, routing, gatesim (24 of 24), bench (32 of 32), coverage, mutants, equivalence,
crossings, power, grid and the rest pass. The open items, each in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Item
     - T8
     - T12
   * - setup, SS
     - -45.8 ps, 14 endpoints
     - -43.7 ps, 1 endpoint (chain 3's lockup latch into the divider's SI)
   * - hold, FF
     - -74.1 ps, 329 endpoints
     - -50.4 ps, 395 endpoints (scan SI pins into the command queues)
   * - shift removal and hold
     - -35.7, -125.7, -226.3 ps
     - -36.3 ps (cfg_rst_n removal), -60.8 ps hold at SS
   * - slew, SS
     - 329 pins, 1.698 ns
     - 432 pins, 0.457 ns
   * - clock pin slew, TT
     - 48 pins, 196.5 ps
     - 85 pins, 189.9 ps
   * - port buffers
     - 310 ports
     - 1 port (scan_out[18])
   * - IR drop
     - 3.46% VSS, 3.30% VDD
     - 1.71% VSS, 1.69% VDD (limit 1.5%)

The scan shift simulation (``tests/scan/run.sh bgs_top``, 20 chains, 35,687 flops, 443 s)
and the scan-input check pass on the routed top.

``make eco-top`` then ran on T12 with five threads. Its setup session moved 45 clock leaves,
mended 221 slew violations (235 buffers, 51 cells resized) and could not repair the one
setup endpoint (-43.66 ps). Its hold session found 605 endpoints at FF and put in 1,066
hold buffers, legalized 1,441 cells and destroyed the wires of 1,240 nets and 344 scan nets
beside them. The detailed router's first pass then found 14,568 violations, nearly as many
as T12's own first pass, since it reroutes most of the die from the new global routes. The
run on ten threads that followed held at about 1,677 violations and was stopped too (run
record Top level ECO on the routed database, section On T12), so the ECO has no routed
database.

T13: partition inputs with a slew limit
---------------------------------------

Flat timing F3 found the register file's parameter outputs reaching u_ch3 through an
unbuffered top net, whose edge costs the partition's input buffer 848 ps, while neither
level's sign-off saw it. The partition's timing view gives each input a scalar constraint
and no slew limit. ``flow/bgs_channel/views.tcl`` now writes ``max_transition : 320`` (the
cells' own limit) into every input pin of each corner's view, and the Makefile makes the
ECO views follow ``views.tcl`` and the top's floorplan follow the view libraries.

T13 took the top of T12 from its floorplan to global routing on such views (ten threads
for the views and the partition's ECO, five for the top, in a separate worktree); its
detailed routing was not run. At global routing the net into ``u_ch3/par_trc[4]`` has a
``BUFx16f`` repeater, the slew at the pin is 165.7 ps at SS, and the path has +419.7 ps of
setup slack on global-routing parasitics, where F3 read -146.1 ps. None of the three slew
violators left after the repair is at a partition pin.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - T12
     - T13
   * - setup at the tree stage
     - -4.9 ps, 1 endpoint
     - 0
   * - core_clk skew across the block at the tree stage
     - 92.2 ps
     - 92.2 ps
   * - cfg_clk at the tree stage
     - 336.7 to 416.8 ps
     - 334.1 to 415.2 ps
   * - global routing: slew violations, buffers put in, M6
     - 490, 877, 34.3%
     - 498, 954, 34.5%

The top's routed database, sign-off run and flat timing still come from T12, which was
built before this change.
