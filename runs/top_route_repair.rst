Top level repair on the global routes: T12R and T14
===================================================

T12's sign-off left hold at FF missing by 50.4 ps on 395 endpoints, scan inputs of the
command queues and the drain fed from the activation store. The tree's repair had put
that hold at 0 on parasitics estimated from the placement. This record follows the cause
and the flow change that answers it.

Cause
-----

The worst path, ``column_word[17]`` of the activation store into ``u_cmdq1/descriptor[18]``
SI, was read three ways on T12's databases at FF in the functional mode (scripts in a
scratch folder, not kept; one corner loaded):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - clock at ``clkbuf_leaf_2_clk/Y``
     - clock at ``u_cmdq1/u_data_gate/CLK``
     - worst hold, whole top
     - total negative hold slack
   * - placement estimate (tree stage, ``4_cts.odb``)
     - 162.3 ps
     - 186.6 ps
     - +17.2 ps on this path
     -
   * - global routes read back from ``5_1_grt.odb``
     - 204.8 ps
     - 230.1 ps
     - -44.4 ps
     - -2,975 ps
   * - extracted, routed (``6_final.spef``; sign-off)
     - 230.7 ps
     - 280.7 ps
     - -50.4 ps
     - -3,968 ps

``clkbuf_leaf_2_clk`` is a BUFx8 whose net runs from x = 38 um to x = 214 um to three clock
gates of gated branches and a delay buffer (47 fF extracted). Its delay doubled from the
estimate to the routed net, and the gated branch behind ``u_cmdq1``'s gate came that much
later than the estimate; the data paths into its scan inputs are a flop and a wire. The
global routes see most of it, the placement estimate none.

The same read at SS showed 438 slew violations on the global routes after the flow's own
repair at global routing (the worst 486 ps against 320 ps at an INVx1 driving four column
registers 100 um apart), which a repair in a session with the slow corner alone removed.

T12R: a trial on T12's global routes
------------------------------------

``flow/bgs_top/route_repair.tcl`` was run on a copy of T12's ``5_1_grt.odb`` in a scratch
folder (four threads), each session with one corner and one mode's constraints, as the tree
is repaired:

.. list-table::
   :header-rows: 1

   * - Session
     - before
     - cells added
     - after
   * - slew and setup, SS, functional
     - setup -34.0 ps (the divider's scan input), 438 slew violations
     - 484 buffers, 185 resized
     - setup -27.8 ps, 1 slew violation (``u_core_mux/B2``, a clock net, which sign-off's
       extraction of T12 passes)
   * - hold, FF, functional, 20 ps margin
     - -45.3 ps
     - 3,884 buffers
     - -19.2 ps
   * - hold, SS, shift
     - -39.9 ps
     - 15 buffers
     - +18.0 ps
   * - hold, FF, shift
     - -3.8 ps
     - 115 buffers
     - -3.8 ps

Read back on the result, hold at FF in the functional mode was -18.7 ps and -217.6 ps in
total, at SRAM write-data inputs and scan inputs, after the legalization of the new buffers.
The flow therefore ends with a second functional round at FF, and takes the tree's hold
margin of 15 ps in place of the trial's 20 ps. The setup miss at the divider is the lockup
latch's; no repair reaches it.

Flow changes (commit 3c2b3c9)
----------------------------

- ``flow/bgs_top/stages.mk``: after the global router, five repair sessions on its routes
  (slew and setup at SS, hold at FF, hold at SS and FF in shift mode, hold at FF again); the
  result takes the name ``5_1_grt.odb`` for detailed routing, and the router's own database
  is kept as ``5_1_grt_unrepaired.odb``.
- ``flow/bgs_top/place.tcl``: no lockup latch ahead of the cfg_clk divider, whose clock is the
  earliest tap of core_clk, so that every flop feeding it is clocked later and has a whole
  cycle (T12: setup -43.7 ps at SS through ``scan_lockup_3_1``).
- ``flow/bgs_top/clock_post.tcl``: two HB4 cells in front of the cfg_clk domain's reset
  synchronizer too (T12: removal -36.3 ps at SS in shift mode).
- ``flow/bgs_top/route.tcl``: a buffer at every output port that logic drives bare (T12:
  ``scan_out[18]``).

- ``flow/bgs_top/route.tcl``: an HB2xp67 delay cell, held from repair, ahead of each of the
  48 command-bit port buffers (commit after b4de7c6). Flat timing F3 had the bits changing
  18 to 23 ps too soon after ck_out rose at SS (valid after 356.9 to 362.1 ps against 380 ps,
  valid before 449.8 to 452.2 ps) and the bit-to-clock skew 61.8 to 63.0 ps against 60 ps,
  with the bits early. The cell gives about 45 ps at SS and 22 ps at FF by its Liberty table
  at this load, which puts both sides near 405 ps at SS.
- ``flow/bgs_top/clock_post.tcl``: leaves that legalization displaced more than 20 um from
  their registers go back on a free site at the registers' centre, held while the rest is
  legalized (commit b4de7c6). On T12's tree database it moved 44 of 45 such leaves; the
  other cells moved 7.4 um at most.

T14
---

T14 takes the top from its floorplan with these changes, on the views of C14 with the
input slew limit of T13 (eight threads). Its first tree moved the displaced leaves after the
balance; since the flow legalizes the tree builder's cells before ``clock_post.tcl``, the
balance had counted their long wires, and the move left the top's registers at 96.9 ps of
skew at SS (estimate), against 71.6 ps in T12. That tree was discarded before detailed
routing, and the move now comes before the balance, with the leaves held until the last
legalization (commit be48aa1). The tree stage then reads, on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - T12
     - T14
   * - top registers at SS, skew
     - 347.3 to 476.9 ps, 71.6 ps
     - 348.1 to 473.7 ps, 66.4 ps
   * - top registers at FF, skew
     - 217.0 to 297.0 ps, 47.8 ps
     - 214.5 to 302.5 ps, 55.7 ps
   * - core_clk skew across the block, SS and FF
     - 92.2 and 86.2 ps
     - 92.2 and 88.7 ps
   * - leaves more than 20 um from their registers
     - 45
     - 2 (43 moved; no free site near the other two)
   * - setup at SS, hold at FF
     - -4.9 ps on 1 endpoint, 0
     - 0, 0

After the tree, the global routes had no overflow (M6 at 34.4%), and the five repair sessions
on them gave:

.. list-table::
   :header-rows: 1

   * - Session
     - cells added
     - after
   * - slew and setup, SS, functional
     - 498
     - setup -0.11 ps, hold at SS -49.4 ps (shift paths the functional mode also times)
   * - hold, FF, functional
     - 1,535
     - -7.1 ps
   * - hold, SS, shift
     - 12
     - +15.1 ps
   * - hold, FF, shift
     - 110
     - +9.9 ps
   * - hold, FF, functional again
     - 420
     - +5.3 ps

Detailed routing (eight threads, from 09:21 UTC) did not converge like T12's. Its passes
ended with 27,627, 9,418, 8,658, 3,701, 2,836, 2,598, 2,431, 2,356, 2,208, 2,028, 1,515,
1,099, 980, 746, 538, 297, 229 and 1,260 violations (T12: 17,188, 3,647, 2,878, 438, 196, 117,
... 0 in 37 passes). After the fifth pass 1,356 of 2,598 violations (shorts, end-of-line
keep-out, metal spacing) lay in one 25 um square, x 225 to 250 um, y 100 to 125 um, over
bank 2 of the activation store: 2,388 cells there against 1,946 in T12, 546 of them hold
buffers against 286. The run was still routing when the session ended, so T14 has no routed
database, sign-off run, flat timing or block figures; T12's stand.

T14H: hold repair with the delay cells
-------------------------------------

The platform's ``*xp*`` pattern in ``DONT_USE_CELLS`` bars the HB delay cells, so hold repair
strings BUFx2 cells. The same five sessions were run on a copy of T14's unrepaired global
routes (four threads) with ``HB1xp67`` to ``HB4xp67`` released in the hold sessions only
(a scratch copy of ``route_repair.tcl``, not committed):

.. list-table::
   :header-rows: 1

   * - Figure
     - T14
     - T14H
   * - hold cells added after the tree, all sessions
     - 2,077
     - 1,067
   * - hold at FF, functional, at the end
     - +5.3 ps
     - +11.2 ps
   * - cells in the hot square, hold cells among them
     - 2,388, 546
     - 2,198, 442

This is judged at global routing only; T14H was not routed.

C14R: the slew and setup session on the partition's global routes
-----------------------------------------------------------------

On a copy of C14's ``5_1_grt.odb`` (one thread, the session's constraints path taken from
the design's name in a scratch copy), report_check_types showed no slew violation at SS on
the global routes, while sign-off read 91 pins over the limit once routed (worst 0.346 ns).
With the 20% slew margin, repair_design found 52 nets and added or resized 56 cells; the
scheduler's three INVx1 drivers behind sign-off's violators became INVx2. The partition's
flow does not run this session yet; it was not routed.
