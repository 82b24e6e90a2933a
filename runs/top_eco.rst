Top level ECO on the routed database
====================================

``make eco-top`` takes the routed top of run T8 (``build/bgs_top/6_final.odb`` with its
extracted parasitics) through an ECO in ``build/bgs_top_eco``, then the flow's final report
and GDS merge. It is aimed at the misses of T8's sign-off run.

.. list-table::
   :header-rows: 1

   * - Miss on T8
     - Cause found
     - Edit
   * - clock pin slew, 196.5 ps at TT in u_obuf4
     - 21 leaf buffers of gated branches stood 22 to 66 um from their registers after
       legalization, with their delay buffers
     - each leaf, its dummy loads and the single-fanout buffers in front move to the
       registers' centre
   * - shift hold from the cfg_clk registers into the core domain, -125.7 ps
     - scan_clk reaches the cfg_clk registers through the cfg_clk mux without the divider's
       tap, about 270 ps at SS before the core registers
     - 16 of the tree's BUFx2 SLVT delay buffers on the mux's scan_clk input only
   * - slew 1.698 ns at the cfg_clk mux select
     - scan_mode runs about 600 um from one BUFx4 to the clock muxes, synchronizers and the
       four partitions, and is constant in both modes, so repair leaves it alone
     - four BUFx4 groups along the die behind a BUFx12f port buffer
   * - shift removal at the reset synchronizers, -35.7 and -24.2 ps
     - the inputs count from scan_clk's mean arrival
     - two HB4 delay cells in front of each synchronizer; the functional bound keeps 785.1
       and 770.1 ps
   * - shift output hold at scan_out[19], -226.3 ps
     - chain 19 ends at the divider on an early tap
     - six HB4 delay cells in front of the port
   * - setup -45.8 ps, res_ready into a u_drain clock gate, and routed slew
     - slew and setup repair had run on placement and global-routing estimates only
     - ``repair_design`` and ``repair_timing -setup`` at SS on the routed parasitics
   * - hold at scan SI pins, -74.1 ps at FF
     - hold repair had run on placement parasitics
     - ``repair_timing -hold`` at FF on the routed parasitics

Round 1: one session
--------------------

The first round repaired setup and hold in one session with both corners loaded. Hold
repair found 1,768 endpoints and put in 3,951 buffers before it reached its buffer limit.
A probe on T8 counted the endpoints under 15 ps of hold slack both ways::

    fast corner alone         329 endpoints (261 core_clk to core_clk, 68 cfg_clk to core_clk)
    slow and fast together    584 at fast, 272 at slow (cfg_clk_out, ck_out and cfg_clk paths)

With both corners in one session the divided and forwarded clocks take the slow corner's
latency at the fast one too, so most of the extra endpoints are not real. Detailed routing
then stopped in its third pass::

    [ERROR DRT-1231] Pin u_drain/res_data\[35\]$_DFFE_PP_/SI does not have access point

The script's retry read only the error's code from Tcl, not the pin, and gave up.

Round 2: two sessions
---------------------

The edits, slew repair and setup repair now run at SS alone (``flow/bgs_top/eco.tcl``) and
hold repair at FF alone (``flow/bgs_top/eco_hold.tcl``), which then legalizes the changed
cells, destroys the wires of their nets and of the scan pins beside them, routes globally and
routes in detail. The router's messages are written to a file for each attempt, and a pin
named in DRT-1231 loses its net's wires before the next attempt.

At SS setup repair ends at +22.2 ps from -40.7 ps (16 endpoints), with 190 buffers and 29
resized cells from slew repair. At FF hold repair finds 621 endpoints under 10 ps and meets
them with 1,269 buffers, then legalizes 1,587 cells. The first routing attempt went from
11,670 violations to 1,608 in its first passes and stopped with the same DRT-1231 on
``u_drain/res_data\[35\]$_DFFE_PP_/SI``. The second attempt, with that net's wires
destroyed, was still in its first pass when the machine that held T8's databases was
replaced, and the run ended there.

Not finished
------------

Neither round reached a routed database, so the ECO has no final report, GDS or sign-off
run, and every figure in this record comes from the ECO's own sessions on T8's
extracted parasitics. T8's databases were not kept, so the ECO can only be run again on
a rebuilt top. The next top is built with the symmetric trunk and the straps over the SRAMs,
which changes the clock leaves and the hold endpoints that the ECO was written against.

On T12
------

``make eco-top`` ran on the routed top of T12, first on five threads and then again on ten.
The setup session moved 45 clock leaves, mended 221 slew violations with 235 buffers and 51
resized cells, and could not repair the one setup endpoint (-43.66 ps, chain 3's lockup latch
into the cfg_clk divider's SI pin). The hold session at FF found 605 endpoints and put in
1,066 hold buffers, then legalized 1,441 cells and destroyed the wires of 1,240 nets and of
344 scan nets beside them.

The detailed router does not keep the untouched routing: its first pass found 14,568
violations, against 17,188 in T12's own first pass, so the ECO costs about as much as a
whole detailed route. On five threads the first pass took 25 minutes, and that run was
stopped. On ten threads the first attempt reached 1,801 violations after its second pass
and then stopped on DRT-1231 at ``u_obuf14/slot_size[3][1]`` SE, a scan pin beside a moved
cell. The retry destroyed that net's wires and started again from the first pass::

    16258 3473 3110 1791 1691 1686 1679 1678 1678 1678 1677 1677

From its sixth pass on it held at about 1,677 violations, most of them M1 and M2 spacing
(235 and 403), M2 shorts (139) and M2 end-of-line keep-outs (78), with each pass taking about
a minute on one thread. It was stopped after the twelfth pass of the retry. M1 spacing is
inside the cells' own pin shapes, which points at the legalized hold buffers and their
neighbours rather than at routing space; that cause has not been confirmed. The ECO has no
routed database, and T12 without it is the top that the sign-off figures describe.
