Channel partition: clock tree, hold repair and global routing
==============================================================

Runs
----

``make cts-channel grt-channel`` from the placed partition (``make place-channel``), eight
threads. The tree is the tree builder's, with the clock gates and clock muxes swapped to
strong SLVT cells before it (``flow/bgs_channel/clock.tcl``) and the planned branches built
after it (``flow/bgs_channel/clock_post.tcl``). Repair then runs at SS and FF in one session.
Figures below come from the stage reports and from separate sessions with one corner
loaded.

Strobe branches (C6)
--------------------

With the stock tree (run C5) each lane's capture flops sat behind five to eight delay
buffers, because the tree builder balanced them against the FIFO write side and its eight
entry gates::

    1306.6 ^ clkbuf_2_1__f_g_group[0].u_lane/strobe/Y (BUFx8_ASAP7_75t_L)
    1332.5 ^ delaybuf_6_rdqs0/Y (BUFx8_ASAP7_75t_L)
    1332.7 ^ g_group[0].u_lane/rise_capture[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

which is 222 ps of insertion at SS. After the tree, the script moves the 32 capture flops
of each lane onto one BUFx12f at their centre, driven straight from the strobe mux, and
leaves the write side on its own branch. The capture flops then arrive at 48 to 51 ps at
SS, against the limit of 120 ps. The write side arrives at about 200 ps, which the
half-cycle transfer from capture to FIFO absorbs.

The same script puts the twelve command flops and both forwarded-clock flops on one leaf,
and hangs the falling-edge flop of ``ck_out`` two buffer levels earlier. With one corner
loaded the command window at SS was +100.3 ps before and -69.1 ps after the rising edge of
``ck_out`` on the common leaf, because ``ck_out`` rises through the falling-edge flop (112 ps
from clock to output, against 66 ps for the rising flop), the later falling edge of the
tree and the slower input of the XOR. Synthesis also removed the zero flops and their XOR
cells from the command bits, so the bits do not pass a matching XOR cell.

Hold repair (C6 to C8)
----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Setup WNS at SS
     - Global route overflow
   * - C6
     - hold margin 15 ps
     - 7,910, then ``[ERROR DPL-0036] Detailed placement failed``
     -
     -
   * - C7
     - hold margin 8 ps, command lane held from repair
     - 4,690
     - -89.6 ps (boundary inputs)
     - 5,821, all within 30 um of the north-east corner
   * - C8
     - hold repair may use the kit's HB delay cells
     - 2,734
     - -21.2 ps
     - 128
   * - C9
     - M4 to M6 reserved at 10% instead of 25% in global routing
     - 2,734, then 151 at global route
     - -13.3 ps after global-route repair
     - 0

In C6 the repair saw every command bit fail hold by about 250 ps. That figure comes from the
two-corner session, where the forwarded clock's latency mixes the corners; with one corner
loaded the bits fail by 69 ps at SS and pass at FF. The flow therefore holds the command
lane's cells from repair and drops its ports from the session's repair. The sign-off command
and the lane script judge the command lane one corner at a time.

Most hold buffers sit at the boundary inputs under the pin field. Their flops hang on the
free register tree, which the tree builder delays to match the gated units, while the input
budget counts from the register nearest the mean arrival. At FF a broadcast flop saw its
clock at 259.6 ps and the reference register at 196.1 ps, so each input needed about 75 ps of
delay, seven BUFx2 cells, and about 1,800 of them crowded the north-east corner::

    bcast_data[189] -> bcast_data_q[189]$_DFF_P_/D   -65.7 ps hold at FF before repair

The kit's HB delay cells take two cells for the same delay. The means of the two branches
were 365.7 ps (free, 1,454 registers) and 347.9 ps (gated, 5,425) at SS, so trimming the
free branch's delay chain removed only one buffer. The spread inside the branches is what
costs hold buffers: core_clk arrives at partition registers from 301.7 to 414.5 ps at SS
(112.8 ps of skew, against the specification's 80 ps) and from 183.5 to 260.6 ps at FF.

Global routing
--------------

The 128 remaining overflows of C8 sat on M3 and M5 under the north pin field, where every
boundary net comes down from its M5 pin, while M5 and M6 carried 16% and 4% of their
capacity. Reserving 10% of M4 to M6 instead of the platform's 25% (in
``flow/bgs_channel/route.tcl``, read before global routing) removed them::

    Total          1464161        423377           28.92%             0 /  0 /  0

Open
----

- core_clk skew inside the partition: 112.8 ps at SS, against 80 ps.
- The command lane's window before matching cells; see the sign-off run for the routed
  figure.
- The lane capture flops lead the write side by about 150 ps, so the chain hops from a
  capture flop into the write side fail hold in shift by about 62 ps before repair; the
  repair covers them with delay cells. Ordering the chains so that they enter the capture
  flops last would save those cells.
