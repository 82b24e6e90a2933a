Top level hold: the tree, the SRAM clocks and the chains (T16a, T16b, T16)
=========================================================================

T12 missed hold at FF by 50.4 ps on 395 scan inputs, and T14's repair on its global routes
needed 2,077 hold cells, which crowded bank 2 of the activation store so that detailed routing
did not converge. Counting the tree stage too, T14 carried 9,841 hold buffers: 7,764 after the
tree and 2,077 on the global routes. This record follows the three causes found behind that
number and the flow changes that answer them.

Clock gates on long leaves
--------------------------

The tree builder puts the clock gates of the gated branches on a tree of their own, as macro
sinks, and sized their clusters to the die::

    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 218.6 um.

So one leaf ran 176 um to three gates. ``scripts/gate_arrivals.tcl`` reads the clock arrival at
every clock gate of the top, and ``scripts/gate_arrivals_compare.py`` sets the routed
database's extracted arrivals against the tree stage's placement estimate. On T12:

.. list-table::
   :header-rows: 1

   * - Corner
     - Gates
     - Routed minus estimate, mean
     - Median
     - Range
     - Gates more than 20 ps later routed
   * - SS
     - 103
     - 11.2 ps
     - 8.4 ps
     - -43.8 to 52.8 ps
     - 28
   * - FF
     - 103
     - 15.0 ps
     - 12.6 ps
     - -28.0 to 52.8 ps
     - 28

The five latest at FF were ``u_drain/g_channel[1].u_returned_gate`` (198.6 ps estimated,
251.4 ps routed), ``u_cmdq1/u_data_gate`` (215.3, 265.9), ``u_obuf0/u_write_gate`` (210.3,
260.1), ``u_drain/g_channel[0].u_returned_gate`` (224.0, 273.3) and ``u_obuf3/u_write_gate``
(226.8, 276.0). The registers behind these gates captured late, so hold repair on the
estimate left them short. ``flow/bgs_top/clock.tcl`` now gives the tree builder
``-macro_clustering_max_diameter 20``, and each gate shares a leaf only with gates within
20 um. The gates themselves stood 0.3 to 37 um from the centre of their registers in T14, so
they were not moved.

SRAM clocks tapped high in the tree
-----------------------------------

Trial T16a took T14's placement and C14's views through the new tree (eight threads). Hold
repair after the tree still inserted 9,232 buffers. A read of the tree database at FF in the
functional mode showed the worst misses at the SRAMs' write inputs, -80 to -103 ps, for
example ``u_cmdq0/u_queue/u_mem/waddr_in[4]``::

    178.41 ^ clkbuf_1_0_0_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
    130.65  309.05 ^ u_cmdq0/u_queue/u_mem_clock/Y (BUFx4_ASAP7_75t_L)
      5.51  314.56 ^ u_cmdq0/u_queue/u_mem/wclk (fakeregfile_32x46)
     50.00  369.88   library hold time
    -102.88   slack (VIOLATED)

The SRAMs' inputs need 50 ps of hold at every corner, so the flow clocks each SRAM from a
buffer beside it, meant to run ahead of the registers. The old rule walked up the tree until
the tap was 120 ps ahead of the target, which reached the tree's first levels. The SRAM
buffers then hung on two nets (``clknet_1_0_0_clk_regs`` and ``clknet_1_1_1_clk_regs``)
through up to 60 um of wire, after the branches had been balanced, and the SRAMs came 80 to
100 ps after their registers instead of before. ``flow/bgs_top/clock_post.tcl`` now clocks each
SRAM before the balance, from the net that drives the parent of its nearest ungated leaf (or
the leaf's own input where the parent stands more than 40 um away). The SRAM read paths start
218 ps after the clock (the models' clock-to-output), so the SRAMs can run ahead.

Trial T16b repeated T16a with this rule (four threads). The worst SRAM write-input miss at FF
on the tree fell to -25.1 ps at the activation-store banks and -58.3 ps at ``u_obuf0``, whose
SRAM stands 52.8 um from its nearest leaf. The top's registers came at 406.3 to 440.6 ps at
SS on the estimate (T14: 348.1 to 473.7 ps).

Chains across branches
----------------------

The chains are stitched by location before the tree exists. The Liberty's SI pin carries an
unconditional setup and hold check beside the two that are conditioned on SE (``when :
"(D * SE)"`` and ``"(!D * SE)"``), so the functional mode times every scan step as well, with
``scan_en`` held at 0 by case analysis. Holding ``scan_en`` disables only the conditioned
pair. Where a chain steps to a flop whose clock comes later, its SI pin needs hold.
``flow/bgs_top/scan_lockup.tcl`` puts a lockup latch on each step within one root whose
capturing clock comes more than 5 ps after the launching one at FF, clocked from the
launching flop's leaf and open while that clock is low, and writes it into the chain list.
On T14's tree 621 of 5,613 steps came more than 5 ps later. T16a took 568 latches, T16b 404,
with the latest capture 23.9 ps after its launch. The scan shift simulation passed on T16b's
repaired global-routing database (20 chains, 35,687 flops).

The chains were not reordered by branch: a chain that visits branches in order of arrival
crosses the die between branches, and the latches cost one cell a late step.

Delay cells and the free scan enable
------------------------------------

With the SRAM clocks mended, T16b's repair after the tree still inserted 9,532 BUFx2 cells,
since the platform's ``*xp*`` pattern bars the HB delay cells. Released for that session, as
T14H had done on the global routes, they brought it to 4,252 cells. The flow's own SDC also
dropped the hold checks of ``scan_en``, which it leaves free and which each sign-off mode
holds by case analysis. Of the 4,236 endpoints that the repair took on (within its 15 ps
margin), the largest groups were scan steps inside the activation store (677) and the drain
(242), the SRAM write inputs (about 1,100, up to -58.3 ps), ``act_data`` into the activation
store (128, -45.9 ps) and the register file (62, -36.1 ps).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - T14
     - T16b (global routing, not routed)
   * - hold cells after the tree
     - 7,764
     - 4,252
   * - hold cells on the global routes (five sessions)
     - 2,077
     - 1,552 (966, 4, 358, 224)
   * - lockup latches on scan steps
     - 1
     - 405
   * - hold at FF, functional, after the route repair
     - +5.3 ps
     - +11.9 ps
   * - cells in the 25 um square over activation-store bank 2 (hold cells)
     - 2,380 (540)
     - 1,944 (297); T12 had 1,936 (285) and routed clean

T16b's global routes had no overflow, with M2 at 23.5% and M7 at 8.3% (M7 now carries the
straps at 5.4 um). The hold cells stay in the thousands: most are the SRAMs' 50 ps input hold
and single scan steps between neighbouring flops, which the margin of 15 ps takes on.

T16
---

T16 took the top from its floorplan on C16's views with every change above, the M7 straps at
5.4 um and the slew margins from placement (flow at commit ``a6ddc56``, twelve threads). The
tree builder clustered the gates within 20 um, 43 displaced leaves were moved, and the top's
registers came at 435.3 to 466.1 ps at SS on the estimate. The chains took 311 lockup latches
(the latest capture 19.9 ps after its launch). Hold repair after the tree added 4,139 cells,
and the sessions on the global routes 421, 4, 236 and 405, so 5,205 in all against T14's
9,841. The global routes had no overflow (M6 at 33.9%, M7 at 8.2%), and the last session left
hold at FF in the functional mode at +5.2 ps and setup at SS at +21.1 ps after its own
session.

Its first detailed routing was killed by the kernel after 15 minutes, when the machine ran
out of memory beside C17's routing and a whole-die rule check of another experiment. The
second started at 17:57 UTC from the same global routes. Its passes ended with 21,310, 5,712,
4,375, 1,130, 710, 618, 576, 534, 517, 402, 259, 175, 63, 61, 61, 61, 40, 38, 37, 37, 37 and
30 violations (T14: 27,627, 9,418, 8,658,
3,701, ...; T12: 17,188, 3,647, 2,878, 438, ...). After the fifth pass, 380 of its 618
violations were on M6 and 67 on V5, shorts and spacing in the band y 100 to 125 um over the
SRAMs, 290 of them between x 0 and 100 um (``u_obuf0`` to ``u_obuf3``). Over the SRAMs only
M5 to M7 carry signals, and the M7 straps at 5.4 um leave M7 half the room they left in T12,
which is the likely cause of the slow passes. The hot square over bank 2 that held T14 back
was not among them. After the 21st pass the 37 violations left (23 shorts, 8 metal spacing,
26 on M6 and 10 on M4) all lay between x 80 and 86 um and y 112 and 118 um, over ``u_cmdq0``,
where the new M7 pair crosses the SRAM at x 82.7 to 83.9 um and the write-data nets of
``u_obuf2`` and ``u_obuf3`` cross it on M6 (one short is against VSS). The strap that the IR
row asked for is in the routes' way there. The run was still routing at the end of the
session, so T16 has no routed database, sign-off run, flat timing or block figures.

Where the hold cells of the tree stage go (T17)
-----------------------------------------------

T17 is T16's flow on C17's views (flow at commit ``6a76490``, twelve threads). Its tree
stage gave 329 lockup latches on 5,613 chain steps, and hold repair after the tree inserted
4,110 buffers for 3,793 endpoints. A read of its tree database before hold repair, at FF in
the functional mode with placement parasitics, sorted the 2,054 endpoints under the repair's
15 ps margin by their start and end (two threads, in a copy of the database):

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
   * - register
     - SRAM write inputs (``wdata_in``, ``waddr_in``, ``wen_in``, ``wd_in``)
     - 1,162
   * - register
     - scan flop SI pin (a chain step)
     - 602
   * - input port (``act_data``, ``axi_*``, ``act_addr``)
     - register D pin
     - 195
   * - register
     - register D pin
     - 92

The SRAM inputs missed by up to 65 ps before repair, and their misses followed the SRAM's
clock: ``u_obuf12``, clocked at 278.9 ps at FF, missed by 65.4 ps, and ``u_obuf9``, at
234.0 ps, by 4.1 ps. The registers' mean at FF was 246.1 ps. Every SRAM input had 303 to
807 ps of setup slack at SS. The repair's margin is not the cause: the same hold session with
``HOLD_SLACK_MARGIN`` at 10 and 6 ps instead of 15 inserted 3,308 and 2,974 buffers.

SRAM clocks ahead of the registers (trial T18a)
-----------------------------------------------

The SRAMs' read paths start 218 ps after their clock at every corner, so an SRAM can be
clocked well ahead of the registers that write it. ``flow/bgs_top/clock_post.tcl`` now moves
each SRAM's clock buffer up its branch, one net at a time, after the balance, until the SRAM
is clocked 50 ps before the registers' mean at FF, or until the next net up passes no pin
within the reach. Trial T18a ran T17's tree stage on T17's placement with that step (two
threads, three sessions as in the flow):

.. list-table::
   :header-rows: 1

   * - Tree
     - Hold buffers after the tree
     - Worst setup at SS after the setup session
   * - T17 (SRAMs beside their nearest leaf)
     - 4,110
     - 
   * - climbing, 60 um reach
     - 3,539
     - +59.9 ps
   * - climbing, 100 um reach (committed)
     - 3,100
     - +60.2 ps

With the 100 um reach, 15 of the 24 SRAMs reached the target (184.6 to 202.4 ps at FF,
against 196.2 ps). ``u_obuf0``, ``u_obuf1``, ``u_obuf12`` to ``u_obuf15``, ``u_cmdq3`` and two
banks stopped short, the next net up 100.9 to 143.6 um away. They stand at the die's west and
east ends, far from the tree's upper nets.

The climb has a cost that the balance does not see, since it comes after it. Each SRAM
buffer loads a net high in a branch, and the registers below that net come later. The
register-to-register endpoints under the margin rose from 92 to 331, most of them inside the
output buffers' write units (-10 to -30 ps), and the register file's paths from its cfg_clk
registers into its core_clk parameter copies went from -50 to -70 ps in T17 to -90 ps
(``u_regs/trp[2]`` into ``u_regs/par_trp[20]``: the cfg_clk register is clocked at 190 ps at
FF, the core_clk copy at about 300 ps). The next tree should move the SRAMs before the
balance and check them again after it, and bring the cfg_clk registers to the core_clk
registers' arrival.

T17 and the M7 straps
---------------------

T17 ran T16's flow on C17's views, with the partition's ECO of C17H swapped in before its
detailed routing (twelve threads, flow at commit ``6a76490``). Hold repair added 4,110 cells
after the tree and 644, 4, 157 and 74 on the global routes, with 10 buffers for setup, so
4,999 cells against T16's 5,205. The global routes had no overflow (21.9% of the resources
used), and the last session left hold at FF at +15.0 ps and setup at SS at +69.6 ps on the
global-routing parasitics.

Detailed routing stalled: 20,231, 5,154, 4,468, 1,260, 1,008, 877, 817, 785 and 780
violations after nine passes, about eight minutes a pass. After the fifth pass, 466 of the
877 were on M6 and 85 on V5, 491 of them over the SRAMs of channel 3 (x 400 to 420 um and
460 to 480 um, y 110 to 120 um), where ``u_cmdq3`` and ``u_obuf12`` to ``u_obuf15`` stand and
every net that crosses an SRAM runs on M6. T16's last violations lay over the mirror image of
that place, ``u_cmdq0``. T12, with M7 straps at 10.8 um, routed clean in 37 passes. Both stalls
lay over the SRAM band, where only M5 to M7 carry signals and the 5.4 um pitch took the most
room. T17 was stopped
after the ninth pass. The grid went back to 10.8 um, and the floorplan now moves each
command-queue SRAM under a whole strap pair (``flow/bgs_top/floorplan.tcl``), which is what
the IR row asked of the 5.4 um pitch: ``u_cmdq0`` by 3.24 um east and ``u_cmdq1`` by 0.70 um
east, while ``u_cmdq2`` and ``u_cmdq3`` stood under one already.

T18: the SRAM clocks and the stall over the outer SRAMs
-------------------------------------------------------

T18 took the top from its floorplan on C17H's views with the SRAM clocks climbing their
branches (100 um reach), the M7 straps back at 10.8 um and the command-queue SRAMs under a
strap pair (twelve threads, flow at commit ``c092561``). The chains took 538 lockup latches,
against 329 in T17, since the SRAM taps moved some registers. Hold repair after the tree
inserted 2,868 buffers (T17: 4,110), and the sessions on the global routes 1,587, 1, 29 and
58, with 0 for setup: 4,543 cells in all, against T17's 4,999. On the global routes the
functional hold session started at -56.3 ps at FF, against -28.4 ps in T17, and the shift
sessions left -12.0 ps at SS and -36.8 ps at FF unrepaired. The global routes had no
overflow (21.5% used, M6 33.7%, M7 8.9%).

Detailed routing stalled as T17's had: 20,548, 5,257, 4,260, 1,214, 888, 800 and 786
violations after seven passes. After the fifth, 528 of the 800 were on M6 and 75 on V5, and
they lay in the same places: over ``u_obuf0`` and the rows behind it (x 0 to 20 um, 172), east
of ``u_cmdq0`` (x 80 to 100 um, 173), over ``u_obuf12`` (x 460 to 480 um, 164) and west of
``u_cmdq3`` (x 400 to 420 um, 135), all at y 110 to 120 um. The nets named most were those of
``u_obuf0`` (189), ``u_drain`` (158), ``u_obuf12`` (152) and ``u_obuf15`` (127). The M7 pitch
was not the cause, since T18 had T12's pitch.

The global routes cross the SRAM rows on M6 a little more than T12's did (158 nets across
x = 20 um against 135, 296 across x = 475 um against 281). The rows behind the first SRAM of
each outer row, between the die's edge and ``u_obuf0`` (x 0 to 6.9 um) and ``u_obuf12``
(479.3 to 486.2 um), held 327 and 352 cells, 147 and 143 of them HB delay cells. The HB cells
behind ``u_obuf0`` drive 22 of its write pins, 32 further HB cells and 82 of the write unit's
inverters and registers, so the write registers of ``u_obuf0`` and their hold chains stand
behind the SRAM, across it from its pins, and every such net crosses the SRAM on M6. T12 had
518 and 440 cells there, but no HB cells, and its hold repair had left the SRAM inputs short
instead. These two SRAMs are among the eight whose clocks could not climb (the next net up
more than 100 um away), so their inputs still take several delay cells each.

T18 was stopped after the seventh pass. ``flow/bgs_top/floorplan.tcl`` now blocks those rows
for every cell (T19).

T19: the rows behind the outer SRAMs
------------------------------------

T19 is T18's flow with a soft blockage over the rows between the die's edge and ``u_obuf0``
and ``u_obuf12`` (twelve threads, flow at commit ``9ce5ad4``).
Two attempts before it failed: a hard blockage failed the detailed placer's row check on the
end caps inside it (DPL-0033), and shortened rows stopped the grid's channel repair
(PDN-0179).

.. list-table::
   :header-rows: 1

   * - Figure
     - T18
     - T19
   * - Cells behind ``u_obuf0``, placed
     - 176
     - 16
   * - Cells behind ``u_obuf0`` and ``u_obuf12`` on the global routes (HB cells)
     - 327 (147), 352 (143)
     - 67 (50), 64 (43)
   * - Nets across ``u_obuf12`` on M6 (x = 475 um)
     - 296
     - 195
   * - Nets across the queue rows on M6 (x = 85 and 405 um)
     - 303, 317
     - 319, 337
   * - Hold cells after the tree, on the global routes
     - 2,868, 1,675
     - 3,874, 822
   * - Detailed routing, violations after passes 0 to 5
     - 20,548, 5,257, 4,260, 1,214, 888, 800
     - 20,754, 5,182, 4,223, 631, 407, 361

The blockage keeps global placement out, and repair still legalized some HB cells there.
The queue rows (``u_cmdq0``, ``u_cmdq3``) carry more M6 crossings than before. Detailed routing
was run again from T19's repaired global routes in the next session, on the same flow and
twelve threads, and reached 0 violations after 33 passes in 2 h 6 min: 20,754, 5,182, 4,223,
631, 407, 361, 307, 277, 266, 244, 238, 181, 80, 44, then 23 by pass 16, 6 by pass 21, 1 by
pass 29 and 0 at pass 32. After pass 5 the violations lay on M6 (150 of 358) and M3 and M4,
around ``u_cmdq0`` (x 80 to 120 um), ``u_act_store``'s bank 1 beside ``u_ch1`` and ``u_cmdq3``
(x 400 um).

T19 routed and its ECO
----------------------

The final report of the routed T19 (extracted parasitics, one corner a session) gave setup
-151.4 ps at SS on 44 endpoints and hold -0.3 ps at FF on one, where the global routes had
given +13.6 ps and +8.2 ps. 35 of the setup misses run from ``res_ready`` into
``u_drain``'s result registers and their clock gate. The hold sessions on the global routes
time FF alone, and had put two HB4 cells on ``res_ready`` behind its port buffer. These take
216 ps at SS, and the input's fan-out of 128 loads runs through a chain of six slew buffers
(166 ps)::

    -> hold17215/Y (HB4xp67_ASAP7_75t_R)     102.8  1051.6
    -> port_buffer_19815796/Y (BUFx4)         49.0  1100.6
    -> hold17216/Y (HB4xp67_ASAP7_75t_R)     112.9  1213.5
    ...
    -> u_drain/_4114_/ENA (ICGx3)                   1515.9
       slack (VIOLATED)                             -151.4

The top's ECO (``make eco-top``) now takes the HB cells off every path that misses setup at
SS before its setup repair, and keeps its hold session, at FF alone, off the nets that held
them. A first try that timed both corners in the hold session found misses of up to 196 ps
on the command lanes and cfg_clk paths that sign-off, one corner at a time, does not see,
and put 1,123 cells on them. That try was stopped before routing and is not in the flow.

.. list-table::
   :header-rows: 1

   * - Figure (final report, extracted)
     - T19
     - T19 after the ECO
   * - Setup at SS
     - -151.4 ps, 44 endpoints
     - -16.8 ps, 1 endpoint
   * - Hold at FF
     - -0.3 ps, 1 endpoint
     - -12.2 ps, 5 endpoints
   * - core_clk at the top's registers at SS
     - 372.8 to 588.5 ps, mean 451.1 ps
     - 364.6 to 590.9 ps, mean 452.0 ps
   * - core_clk skew across the block at SS
     - 157.8 ps
     - 169.8 ps
   * - ECO cells
     -
     - 23 HB cells removed, 25 added or resized by the setup repair, 113 hold cells
   * - Detailed routing of the touched nets
     -
     - 446 nets, 972 violations after the first pass, 0 after seven

T19's sign-off (before the ECO, ``signoff run signoff/bgs_top.toml --record``) ended
``SIGNOFF FAIL``: 24 groups passed, and rtl, grid, ir, clocks and electrical failed with slack
open. Among the misses: the 48 command delay cells that the route stage adds had their
supplies on no net (the stage now ends with ``global_connect``, and the ECO's own
``global_connect`` ties them), so the IR analysis could not count them; 18 registers of the
activation store (``head_word[1]`` and ``tail_word[1]``) and the 32 SRAM address inputs behind
them were reported as differing from the RTL, while equivalence with the synthesized netlist
passed (see below); shift-mode hold at FF missed on 422 endpoints (-49.8 ps); and the top's register
clocks spread by 157.8 ps at SS. The spread comes from the SRAM climbs of T18's flow, above.

T19E: shift-mode hold in the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO above still left shift-mode hold at FF missing on 417 endpoints (-49.7 ps) and at SS
on 18 (-59.9 ps, ``u_regs/refused_view[6]`` into ``u_regs/error[6]``). In shift mode the
cfg_clk registers take scan_clk through the 16 delay buffers of the cfg_clk mux's scan leg,
at 535 ps at SS, and the core registers before them at 411 to 476 ps. The flow's own hold
sessions did not see these misses: the registers sit behind a clock gate whose test enable
is held at 1 in shift mode, and such a gate passes no edge in OpenSTA, so the registers were
untimed there (their clock pin read an arrival of -INF), while sign-off timed them. The ECO
now has shift-mode sessions at SS and FF with the shift mode's constraints and scan_en
left free. The SS session also shortens the scan leg by as many whole buffers as the
difference of the cfg_clk and core registers' means in shift mode holds (535.8 against
511.8 ps, so one buffer of 16.0 ps). The sessions added 21 cells at SS and 698 at FF, and
the functional session 2 more. 1,654 touched nets were routed again, 0 violations after
thirteen passes (36 minutes). This is T19E, in ``build/bgs_top_eco``.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - T19
     - T19's first ECO
     - T19E
   * - Setup at SS (func)
     - -192.2 ps, 54 endpoints
     - -57.5 ps, 1 endpoint
     - -71.1 ps, 6 endpoints
   * - Hold at FF (func)
     - -0.3 ps, 1 endpoint
     - -12.2 ps, 4 endpoints
     - -4.3 ps, 4 endpoints
   * - Hold in shift mode, SS and FF
     - -60.1 ps on 18, -49.8 ps on 422
     - -59.9 ps on 18, -49.7 ps on 417
     - met at SS, -10.2 ps on 89 at FF
   * - Pins over the slew limit at SS
     - 23 (0.465 ns)
     - 0
     - 4 (0.327 ns)
   * - Static IR drop, VDD and VSS
     - not counted (supplies on no net)
     - 1.23% and 1.08% (its supply-fixed rerun)
     - see the sign-off record

The setup miss that is left starts at ``res_ready``: the FF shift session put an HB4 cell
(106 ps at SS) behind the port buffer, on a net that the setup session had not touched, ahead
of the chain of six slew buffers that fans the input out to its 128 loads. Its hold need in
shift mode is real, since the input's minimum delay is 0 from scan_clk's mean arrival, so the
cure is a fan-out tree in place of the chain, which the ECO does not build.


T19's tree: SRAM climbs that loaded the tree
--------------------------------------------

T19's tree stage reported its registers at 373.4 to 582.7 ps at SS (skew 146.9 ps), although
the balance had left them at 430.1 to 468.5 ps. Before hold repair, 762 register inputs
missed hold at FF (T17: 92), most of them inside the output buffers, such as
``u_obuf11/write_size[0]`` (gated write branch, 242 ps at FF) into ``u_obuf11/slot_size[8][0]``
(register tree, 346 ps), -47.4 ps. The SRAM buffers had climbed onto nets high in the tree:
four hung on ``clknet_0_clk_regs`` (a 216 um by 40 um net), six on ``clknet_1_0_0_clk_regs``,
and three on the BUFx2 delay buffer ``clock_delay_467``, whose registers came about 100 ps
late. The climb judged only the SRAM's own arrival.

The climb now records every tree load's arrival after the balance, and undoes a step that
would bring any other load of the net above more than 3 ps later at either corner. Where
that stops it, BUFx4 repeaters (one each 100 um) from the nearest pin of each net further up
drive the SRAM buffer, and the net that clocks the SRAM earliest is kept. Steps whose SI pin
misses hold before repair now also take a lockup latch: the nominal arrivals had missed
steps that the derates make late (capture 5 ps later by arrival, 43 ps with the derates).

Probes on T19's placement, three threads; the third column is the flow of commit ``1330bae``.
The negative-slack counts are endpoints at FF on the estimated parasitics before hold repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - T19
     - Guarded climb only
     - Guarded climb, repeaters, lockups on SI slack
   * - Top registers at SS (late arrival, 1st to 99th percentile, mean)
     - 386.4 to 570.2 ps
     - 390.0 to 473.6 ps
     - 390.0 to 511.5 ps, 485.3 ps
   * - SRAMs clocked at least 50 ps before the registers' fast mean
     - 11 of 24
     - 0 of 24
     - 17 of 24
   * - Register inputs (D) with negative hold slack
     - 762
     - 61
     - 79
   * - SRAM inputs with negative hold slack
     - 775
     - 1,084
     - 299
   * - SI pins with negative hold slack
     - 235
     - 485
     - 28
   * - Lockup latches
     - 539
     - 539
     - 858
   * - Hold buffers of the tree stage
     - 3,874
     - 3,805
     - 2,350

The repeater search tried each net up to the tree's root within 300 um. The SRAMs at the
die's ends took two or three repeaters from the delay chain at the root, and ``u_obuf11``
came 75 ps ahead of its target. But the guard read only the loads of the net that it
climbed onto, and the slower edges passed on down: the registers' mean at SS moved from
about 450 to 485 ps, and the SRAMs climbed last (the queues and the activation banks) met a
tree 30 to 50 ps later than balanced and did not climb. The guard now reads the arrival at
one register of every leaf and at the four partition pins (commit ``5a77c58``, run T20). The port inputs (``act_data``, ``axi_*``, about 190) are not
changed by the tree. The cfg_clk pad moved its registers' late mean from 389.4 to 393.4 ps
only, since they were already within a buffer of the 405 ps target.

T20's tree stage
----------------

T20 is T19's placement (the same floorplan and placement flow, rebuilt at twelve threads)
through the tree stage of commit ``46c6b55``. The climb's guard reads one register of every
leaf and the four partition pins, and undoes a climb that spreads their arrivals by more
than 3 ps at either corner against the balance, or moves their mean by more than 10 ps.
A first T20 tree stage, which held every watched arrival to 3 ps against the balance, let
only five SRAMs climb and was stopped. T20 was stopped after its tree stage, so that the
routed T19 could be signed off; it has no global routes.

.. list-table::
   :header-rows: 1

   * - Figure (tree stage, estimated parasitics)
     - T19
     - T20
   * - Top registers at SS
     - 373.4 to 582.7 ps, skew 146.9 ps
     - 374.8 to 484.7 ps, skew 47.3 ps
   * - core_clk skew across the block, SS and FF
     - 166.2 ps
     - 74.5 ps and 76.6 ps
   * - SRAMs clocked at least 50 ps before the registers' fast mean
     - 11 of 24
     - 4 of 24
   * - Setup at SS before the route stage
     - -154.1 ps, 41 endpoints
     - -63.2 ps, 18 endpoints
   * - Hold buffers of the tree stage, lockup latches
     - 3,874, 539
     - 3,213, 838

T20's tree meets the specification's block skew limit at the tree stage, as T16's and T17's
did and T18's (80.1 ps) and T19's did not, but it still takes thousands of hold buffers. The guard is strict enough that most
SRAMs stay beside their leaves, and their inputs then take the delay cells. The lenient
guard of the T19 probe (2,350 buffers) moved the registers' mean by 35 ps instead.

The rtl check on T19
--------------------

Sign-off's rtl check compares the final netlist with the RTL register by register. On T19 and
T19E it reports 54 registers and 32 SRAM address inputs as differing. Its list of points
names 18 registers of the activation store's unit 1 (``head_word[1][2]`` to ``[9]`` and
``tail_word[1][*]``) as differing, and the 36 that they feed (``bank_request``, the banks'
``issued_row``) and the address inputs as unmatched,
while equiv (the final netlist against the synthesized one) passes, gatesim passes 24 of 24,
and T12's sign-off, on a synthesis of the same RTL and scripts, passed rtl. A fresh synthesis
of the frozen RTL gives a netlist identical to T19's (the same checksum). The synthesized netlist holds these registers as ``head_word[0][k]`` and
``head_word[1][k]``, 64 of each, with k = 2 to 9, 12 to 19 and so on, which reads as eight
units to a word and ten bits to a unit. The netlist's ``head_word[1][2]`` is then unit 8's
bit 2, while the RTL's ``head_word[1][2]`` is unit 1's. Unit 0's names agree either way, and
unit 1's are the only RTL names that are also the names of another unit's registers in the
netlist, which is the failing set. This reading was made from the names; the netlist's logic
was not traced. The registers should keep the RTL's
names in synthesis (the sign-off guide's ``splitnets`` and ``rename`` before the flop
mapping); that needs a new synthesis and layout.

The cause lies ahead of the flop mapping, in Yosys's memory passes. The arrays are written
one entry per unit in the same cycle, and the passes merged those write ports into a memory
two words wide, which ``memory_map`` then named by word. ``flow/lib/synth.tcl`` now maps the
top's register arrays to one register an entry before those passes run
(``SYNTH_ARRAYS_AS_REGISTERS = 1`` in the top's settings), so that ``head_word[1][2]`` is unit
1's bit 2 in the netlist as in the RTL. The partition's settings leave it off, and its
synthesis with the changed script gives the netlist of C14 and C16 (the same checksum). The
top's synthesis grows from 19,293 to 19,404 cells with the same 5,625 registers. Sign-off's
rtl check, run alone on T21's placed database (``signoff run --only rtl`` on a copy of the
top's configuration that names T21's files), passed.


T21: the committed tree flow routed
-----------------------------------

T21 is the top rebuilt from synthesis on the flow of commit ``934e987`` (twelve threads), with
the arrays kept as registers and the tree stage of T20. T21E is T21 through ``make eco-top``
on the same commit, whose setup session now keeps the later hold sessions off the nets of
every path within 120 ps of setup at SS (364 nets on T21). Figures from the flow's own
reports, with OpenROAD's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - T21
     - T21E
   * - Hold buffers of the tree stage, lockup latches
     - 3,238, 817
     -
   * - SRAMs clocked at least 50 ps before the registers' fast mean
     - 2 of 20 (the four activation banks climb by another rule)
     -
   * - Hold cells on the global routes (functional FF, shift SS, shift FF, functional FF)
     - 360, 5, 1, 41; setup +16.1 ps at SS after repair, no overflow
     -
   * - Detailed routing
     - 0 violations after 16 passes (19,440 at pass 0), 2 h 5 min
     - 190 nets routed again, 0 violations, 11 minutes
   * - Setup at SS
     - -72.3 ps, 29 endpoints (``res_ready`` into ``u_drain``)
     - met, worst 0.0 ps
   * - Hold at FF
     - -5.0 ps, 4 endpoints
     - -11.9 ps, 2 endpoints (``u_obuf4`` into an SI pin of ``u_obuf5``)
   * - Top registers at SS
     - 386.5 to 532.6 ps, mean 440.1 ps
     - 387.0 to 532.4 ps
   * - core_clk skew across the block, SS and FF
     - 98.8 ps and 77.4 ps
     - 98.6 ps and 77.2 ps
   * - ECO cells
     -
     - 1 delay cell removed, 22 added or resized by setup repair, 18 and 7 by shift-mode hold
       repair at SS and FF, 39 by functional hold repair at FF

The ECO's sessions took 18 minutes in all. The setup session removed the one delay cell on
``res_ready``'s paths, and setup repair then met SS with 17.2 ps to spare before routing. The
shift-mode sessions left -12.9 ps at SS and -15.3 ps at FF that their repair could not
mend. The two hold misses after routing were at +10.5 ps or better before it, so the ECO's
routing of the touched nets moved them.

T21E's sign-off
~~~~~~~~~~~~~~~

``signoff run signoff/bgs_top.toml --record`` on T21E (at commit ``c56f793``, the flow of
``934e987``) ended ``SIGNOFF FAIL bgs_top: 26 passed``. Setup, the rtl check and the port skew
of the port registers now pass (0 of 274 over, 53.5 ps against 55.6 ps at SS), as do DRC, LVS,
routing, the grid, IR drop, equivalence, bench (32 of 32), gatesim (24 of 24), mutants and
crossings. These remain::

    fail hold/func/FF: -0.011865 ns (at least 0), u_obuf4/write_data[31]$_DFF_P_/QN to u_obuf5/write_data[13]$_DFF_P_/SI; 2 of 15618 endpoints miss, by 0.01646 ns in all
    fail output_hold/shift/FF: -0.015292 ns (at least 0), scan_clk to cfg_clk_out; 1 of 247 endpoints miss, by 0.01529 ns in all
    fail slew/func/SS: 1 pins over; worst wire11351/A 0.3383 ns (at most 0.32)
    fail slew/func/TT: 164.33 ps (at most 60), u_cmdq3/desc_group[1]$_DFF_P_/CLK; 15 of 6443 pins over

The clock pins over 60 ps at TT hang at the far ends of leaves whose registers stretch over 56
to 108 um, read from T21E's database: ``clkbuf_leaf_144_clk_regs`` (a BUFx8) drives the
descriptor registers of both ``u_cmdq2`` and ``u_cmdq3`` across 107.6 um, and leaves of
``u_obuf5``, ``u_drain`` and an activation-store column span 56 to 67 um. The ECO moves a leaf
only when its registers' centre stands away from it, which these leaves' centres do not. The
output hold at ``cfg_clk_out`` is the forwarded clock against the u_regs register that the
shift constraints take as the tester's reference; hold repair leaves that path alone.

Trial T21F: leaf splits and cfg_clk_out delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T21F was T21 through ``make eco-top`` at commit ``e199068``, whose setup session split every
clock leaf over 60 um (13 leaves, the far half of each leaf's registers on a buffer of its own
at their centre) and whose shift-mode session at FF put HB1 cells in front of
``cfg_clk_out``'s port buffer until the port's estimated hold reached 10 ps (three cells,
-15.3 to +17.4 ps). The AXI ports, timed from the same pin, had 50 ps of hold to spare at FF on
T21E. The ECO's routing of the 217 touched nets ended with a short on M2 between
``u_act_store/g_bank[2].read_row[7]`` and ``u_drain/net9806`` after its first attempt, and
with two after the second, which released no more nets, so the session stopped and wrote no
database (22 minutes of routing). The change was taken back out of the flow (branch
``eco-leaf-split`` keeps it), so that ``make eco-top`` rebuilds T21E. Routing the split
leaves needs more passes, or the nets around the short released as well.

Trial T21G: a second ECO pass and the routing fallback
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T21G was T21 through the ECO of T21F again (leaf splits and ``cfg_clk_out`` delay cells), with
three changes to the ECO's routing and a second pass. It ran outside ``make`` as a trial, the
setup and shift-mode sessions at twelve threads and the routing sessions at four and six, so its
figures do not repeat under the Makefile's twelve.

- Routing fallback: when violations remain, the held nets named in them are released as before,
  and the routable nets named in them are routed again from the global routes that the session
  kept for them. A second global routing of the whole die for those nets stopped the router
  (``DRT-0053``), and releasing every held net within 2 um of a violation gave some nets guides
  that the router refused (``DRT-0218``).
- Guides: the database hands a net's guides back in the reverse of their order of creation,
  read back on T22's global routes (one net of 7 guides, taken and put back once: reversed). A
  held net's guides are now put back in their order.
- Names: the violation report escapes the brackets of a net's name as the database does, and
  the list parsing of the report dropped those escapes, so a net such as
  ``u_act_store/g_bank[2].read_row[7]`` was never found. Every name in the report must now be
  found.
- Second pass: the first pass's database is extracted (``do-6_report``), then a session at SS
  repairs slew and load and a session at FF repairs hold on that extraction, and the touched
  nets are routed as in the first pass.

At four threads the first pass's routing of the 217 touched nets ended with the same short
on M2 as T21F's, under the corner of activation bank 1 (``u_bank1`` ends at 233.098 um, the
short lies at 233.06 to 233.59 um, 0.1 um below it), between
``u_act_store/g_bank[2].read_row[7]`` and ``u_drain/net9806``. The router had left
``u_drain/net9806`` without wires. At six threads the first pass routed clean in one attempt
(238 nets routed again, 17 minutes). The second pass found nothing to repair at SS, put 19 hold
cells in at FF, and its routing ended with a short on M3 between ``u_regs/_0359_`` and the held
clock net ``clknet_0_u_regs/_1030_``, and a spacing violation between two held clock nets.
Releasing those two stopped the router with ``DRT-0218`` on one of them, the guides' order
already kept, so the cause of that refusal is not known. ``make eco-top`` now keeps the first
pass's database when the second pass cannot route clean, and says so in
``eco_second_pass_failed.txt``.

``signoff run signoff/bgs_top.toml --out build/signoff/bgs_top_t21g -j 8`` on T21G's first pass
(with the RTL of the top's unit gates already merged, so the rtl check compares another RTL
and fails, and the partition's sign-off counts as stale)::

    fail slew/func/SS: 1 pins over; worst wire11351/A 0.3385 ns (at most 0.32)
    fail hold/func/FF: -0.026448 ns (at least 0), u_obuf5/write_data[13]$_DFF_P_/QN to u_obuf5/write_data[6]$_DFF_P_/SI; 5 of 15618 endpoints miss
    fail slew/func/TT: 126.83 ps (at most 60), u_obuf5/write_data[3]$_DFF_P_/CLK; 4 of 6443 pins over
    SIGNOFF FAIL bgs_top (not signed off): 26 passed; failed: rtl, levels; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - T21E
     - T21G (trial)
   * - Output hold at ``cfg_clk_out`` in shift mode (FF)
     - -15.3 ps
     - met (three HB1 cells, +17.4 ps estimated)
   * - Register clock pins over 60 ps at TT
     - 15, worst 164.3 ps
     - 4, worst 126.8 ps
   * - Hold at FF
     - -11.9 ps, 2 endpoints
     - -26.4 ps, 5 endpoints (``u_obuf5``)
   * - Top registers at SS (flow's report), block skew
     - 387.0 to 532.4 ps, 98.6 ps
     - 379.7 to 554.6 ps, 121.2 ps
   * - DRC, LVS, setup
     - pass, pass, +17.0 ps
     - pass, pass, +17.8 ps

The split leaves closed 11 of the 15 clock pins, and the delay cells closed the output hold.
Each split copy was fed from the leaf's output, which put a buffer more in front of the far
registers: the top's latest register came 22 ps later and the hold misses in ``u_obuf5`` grew.
The ECO now feeds the copy from the leaf's own input. The slew pin at ``wire11351`` stayed
inside the limit in the ECO's own timing, so the second pass now repairs slew with 10% to
spare.

T22: the top with its unit clock gates
--------------------------------------

T22 is the top rebuilt from synthesis at twelve threads on the RTL with the top's unit clock
gates (merge ``2dc5e70``). Its stages up to the tree ran the flow of that commit, and its route
stage took ``flow/bgs_top/route.tcl`` of commit ``1daa334``, which delays each command bit by an
HB2 and an HB1 cell (specification, command lane timing). The run started before that edit, so
``make`` at ``1daa334`` repeats it. Synthesis gives 19,840 cells (T21:
19,404) with 28 more clock gates. The tree stage put in 3,251 hold buffers and 1,052 lockup
latches (T21: 3,238 and 817), and the global-route sessions 600 hold cells (T21: 407). Global
routing had no overflow. Detailed routing went from 24,277 violations at pass 0 to 1 at pass 35,
and that short on M6 stayed through pass 60, where the router stopped::

    violation type: Short
        srcs: net:net10134 net:net16469
        bbox = (191.5090, 135.2320) - (191.7470, 135.2640) on Layer M6

The ECO now routes the nets named in the route stage's remaining violations again. The flow's
final report on T22 at SS, on its own extraction::

    Report: core_clk at 6459 top registers 373.5 to 678.9 ps, mean 446.0 ps, skew 247.3 ps
    Report: setup at slow worst -132.1 ps, total -1500.4 ps, 37 failing endpoints
    Report: hold at fast worst -7.1 ps, total -43.3 ps, 12 failing endpoints

The tree's estimate at the tree stage put every top register at 517 ps or less but four
registers of the drain behind a leaf that could not move. After routing, 205 registers came
later than 560 ps, all of them the activation store's ``write_data`` registers. Their clock
passes seven BUFx2 cells of the balance's delay chain ahead of ``u_act_store/u_write_gate``,
and legalization spread those cells out, so each drives 6 to 11 fF of wire and takes 35 to 50 ps
at SS instead of about 16::

     1    9.18   53.58   34.57  279.26 ^ clock_delay_201/Y (BUFx2_ASAP7_75t_SL)
     1   10.66   61.85   49.90  329.16 ^ clock_delay_202/Y (BUFx2_ASAP7_75t_SL)
     1    8.09   48.51   45.01  374.16 ^ clock_delay_90/Y (BUFx2_ASAP7_75t_SL)
     ...
     1    1.02   10.32   20.89  518.08 ^ u_act_store/u_write_gate/GCLK (ICGx3_ASAP7_75t_SL)

The setup misses follow from it (``u_act_store/write_data[69]`` at -115.9 ps) and from
``res_ready`` again (``u_drain/res_data[66]`` at -65.4 ps), which the ECO's setup session
handles by taking the delay cells off. The delay chains of the balance need to stand together
beside the gate they feed, which the tree stage does not yet enforce, so T22 does not meet
the block's clock limits and is not the top that sign-off takes.

.. image:: ../doc/images/bgs_top_t22_routed.png
   :alt: T22 routed, the units coloured as in the placed picture, the activation store's cells in green around and between its four banks

The picture was drawn by ``flow/lib/picture.tcl`` from T22's database and scaled to 1,000
pixels wide with 32 colours.

``make eco-top`` on T22 (T22E, at commit ``9ae97f1``) moved 5 displaced leaves (the drain's,
96.6 um), split 14 leaves (one of the drain's root-gate leaves spans 213.4 um), took 10 delay
cells off paths short of setup, and put three HB1 cells ahead of ``cfg_clk_out`` (-10.1 to
+15.9 ps estimated at FF). Its first routing attempt of 522 touched nets, with 1,020 nets over
changed cells released, ended with 35 violations after 30 minutes, and the fallback then
stopped on a supply net named in a violation, which is neither held nor routed again. That is
fixed (commit ``7216b9b``), and the ECO's hold session was started again from the shift-mode
session's database. It had not finished when this record was written, so T22E has no
figures here.

T23 and T24: far registers, a locked tree and climbing gates
------------------------------------------------------------

T23 and T24 start from T22's placement (its synthesis, floorplan and placement are unchanged)
and run the tree stage again, at twelve threads.

Probe of T22 (``openroad`` on its tree-stage and routed databases, walking each register's
clock path back to the core clock mux). Two causes stood behind T22's 247.3 ps of skew:

- The balance's delay chain in front of ``u_act_store/u_write_gate`` (``clock_delay_274``,
  ``201``, ``202`` and ``90`` to ``93``) stood within 5 um of the gate on the tree stage's
  database and up to 25 um away on the routed one, since the legalizations after hold and
  slew repair moved it. ``u_act_store/write_data[69]`` came at 458.6 ps at SS on the
  estimate and at 644.5 ps routed.
- Channel 0's four ``returned`` registers of the drain, at x = 81 um, hung on a leaf of the
  drain's gated tree at x = 272 um through 190 um of wire and one repeater, at 592.6 ps at SS
  on the estimate, 75 ps after any other top register.

T23 (flow at commit ``a1c56d0``) moves a flop that stands more than 50 um from the leaf that
clocks it onto the nearest ungated leaf within 25 um when its own branch is ungated
(6 flops), or beside its leaf otherwise (27 flops, the four ``returned`` registers 195 um
among them), and locks every clock buffer after the balance (1,405 cells). Its balance ended
at 439.4 to 514.9 ps at SS (T22: 424.5 to 590.8 ps). The latest registers were now the
drain's, six tree levels below ``u_drain/u_clock_gate``, which hangs on a leaf of the core
tree. The tree stage's report at SS: top registers 380.7 to 517.4 ps, core_clk skew across
the block 101.8 ps (T22: 177.0 ps; T21: 74.5 ps), setup -109.3 ps on ``res_ready`` into the
drain's ``res_data`` registers. Its global routes took 971 hold cells in the three hold
sessions, without overflow. Its detailed routing was stopped in the first pass once T24's
tree was better.

T24 (flow at commit ``07008df``) lets a clock gate whose registers come later than the
target take its clock from the net above its driver, one level at a time, while that makes
them earlier, before the balance. Twelve gates climbed, ``u_drain/u_clock_gate`` four levels
(607.3 to 452.1 ps at SS). The balance ended at 440.7 to 467.3 ps. The tree stage's report:

    Report: core_clk at 6500 top registers 381.2 to 476.4 ps, mean 425.5 ps, skew 31.8 ps
    Report: core_clk skew across the block 74.5 ps
    Report: setup at slow worst -113.7 ps, total -904.3 ps, 14 failing endpoints

and 90.1 ps of block skew at FF, 3,386 hold buffers from the stage's hold session. The setup
misses are all ``res_ready`` into ``u_drain/res_data``: an HB4 hold cell on the input
(124.8 ps at SS) and a string of seven slew buffers in series on its 128-register enable
(230 ps), which the ECO's setup session has met before by taking delay cells off. The drain's
four ``returned``-word gates had climbed onto the output of ``u_drain/u_clock_gate`` itself,
which then drove 67.6 fF with a slew of 257.7 ps at SS. Its global routing was stopped
once T25's tree was ready.

T25 (flow at commit ``85f60f7``) lets a gate climb only onto a net that a buffer drives, and
undoes a climb that puts more than 60 ps of slew on the gate's clock pin at SS. Four gates
climbed (``u_drain/u_clock_gate`` one level, 523.3 to 459.1 ps; ``u_cmdq2/u_clock_gate``,
``u_drain/_4076_`` and a column gate of the activation store's bank 2), and the balance ended
at 440.7 to 468.2 ps at SS with 552 delay buffers. ``u_cmdq2/u_clock_gate`` and
``u_cmdq3/u_clock_gate`` drive their own trees with 86.4 and 91.5 ps of slew at SS, which the
stage reports and leaves. The tree stage's report:

    Report: core_clk at 6411 top registers 382.1 to 480.2 ps, mean 427.3 ps, skew 36.1 ps
    Report: core_clk skew across the block 74.5 ps
    Report: setup at slow worst -111.3 ps, total -1019.6 ps, 21 failing endpoints

with 78.4 ps of block skew at FF (top registers 232.4 to 299.9 ps) and 3,333 hold buffers
from the stage's hold session, so the hold cells are still counted in thousands. The setup
misses are ``res_ready``'s again. T25 went on to routing.

Where T25's hold cells go. A probe on T25's database before the stage's hold session
(``find_timing_paths`` at FF on the placement's estimate, endpoints under the 15 ps hold
margin) counted 927 SRAM inputs (worst -94.7 ps, at a write-data pin of an output buffer's
SRAM) and 324 flop inputs (252 D pins, worst -176.6 ps, and 72 SI pins, worst -8.6 ps). The
climb brought only ``u_obuf9``'s SRAM to its aim of 196.8 ps at FF (187.1 ps); the other 23
SRAMs are clocked at 205.7 to 289.7 ps, and each of their inputs takes several hold cells.

T26: the SRAMs' own clock trunk
-------------------------------

T26 (flow at commit ``b1949f4``, T22's placement, twelve threads) clocks the SRAMs from a
trunk of their own off the core clock mux's output, ahead of the root's four delay buffers:
a root BUFx12f beside the mux, seven group buffers (the SRAMs within 80 um of each other,
one to five a group) with up to two BUFx12f repeaters each, and each SRAM's own BUFx4. After
the balance of the registers each SRAM's buffer is delayed by whole BUFx2 buffers toward 50 ps
ahead of the registers' mean at FF. The SRAMs came 95.0 to 161.1 ps at FF on the trunk alone,
took 4 to 12 delay buffers each, and ended at 189.8 to 198.9 ps at FF against the aim of
194.2 ps (354.0 to 375.1 ps at SS). Four gates climbed, and the balance ended at 436.4 to
466.6 ps at SS. The tree stage's report:

    Report: core_clk at 6437 top registers 374.9 to 479.4 ps, mean 427.1 ps, skew 39.9 ps
    Report: core_clk skew across the block 74.5 ps
    Report: setup at slow worst -110.1 ps, total -1014.0 ps, 21 failing endpoints

with 82.0 ps of block skew at FF, and 1,812 hold buffers from the stage's hold session
(T25: 3,333). The same probe before the hold session counted 27 SRAM inputs under the
15 ps margin (worst -11.6 ps; T25: 927), 248 flop D pins (worst -178.1 ps, one divider step
in ``u_clkrst``) and 78 SI pins. By start and end, the D pins are mostly the top's inputs:
``act_data`` into the activation store's write registers (128), ``axi_wdata``,
``axi_awaddr`` and ``axi_araddr`` into ``u_regs`` (56), ``act_addr`` (8), and the cfg_clk
parameter registers' copies into core_clk in ``u_regs`` (about 45, worst -51.9 ps). Those
inputs and copies now carry most of the hold cells.

T26 went on to routing in place of T25, whose detailed routing was stopped after its first
pass; T25's global routes had taken 763 hold cells in the hold sessions.
