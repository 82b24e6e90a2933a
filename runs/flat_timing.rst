Flat timing of the top on the routed partition
==============================================

Run
---

``scripts/flat_timing.py`` on the top after its clock tree and global routing (run T6,
``build/bgs_top_h/5_1_grt.odb``) and on the routed partition (run C9), four sessions of one
mode and one corner each, two at a time::

    python3 scripts/flat_timing.py --top-odb build/bgs_top_h/5_1_grt.odb \
        --channel-odb build/bgs_channel/6_final.odb \
        --channel-spef SS=build/bgs_channel/6_final.spef \
        --channel-spef FF=build/bgs_channel/6_final.spef --out build/flat/t6

The partition carries its extracted parasitics, from the flow's single typical extraction
at both corners. The top has no parasitics yet, so every figure that crosses the top is an
estimate, and the script fails its parasitics item for the 39,514 top nets. The top was
balanced against the views of run C5, not against the routed partition.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - core_clk insertion to partition flops
     - 400.3 to 497.6 ps
     - 239.9 to 315.1 ps
     - 595 ps
   * - core_clk skew within a partition
     - 74.3 ps
     - 63.3 ps
     - 80 ps
   * - core_clk skew across the block
     - 212.6 ps (top flops 502.2 to 612.9 ps)
     - 119.9 ps
     - 100 ps
   * - cfg_clk insertion
     - 314.0 to 332.2 ps
     - 165.6 to 168.3 ps
     - 420 ps
   * - strobe insertion at the capture flops, 16 lanes
     - 56.6 to 65.4 ps
     - 32.8 to 40.4 ps
     - 120 ps
   * - strobe spread within a lane
     - 3.4 to 7.4 ps
     - 2.6 to 6.4 ps
     - 25 ps
   * - worst data-to-strobe setup and hold slack, 16 lanes
     - +66.2 and +76.4 ps
     - +95.1 and +100.3 ps
     - 0
   * - command valid before and after ck_out rising
     - 500.7 and 447.3 ps
     - 448.2 and 463.4 ps
     - 380 ps
   * - command bit-to-clock skew without the duty error, at the ports
     - 17.6 ps, 58.8 to 62.1 ps
     - 21.8 ps, 17.1 to 17.7 ps
     - 60 ps
   * - worst setup and hold, func
     - -90.0 and -321.2 ps
     - 0.0 and -219.7 ps
     - 0

The lane table was then kept in ``runs/``; it is now ``doc/lane_table.rst``, from F4. Every lane has its 32 capture flops on the
right strobe edges.

The worst hold path at both corners is the plan's own: the cfg_clk divider hangs on an early
tap of the core tree, and ``cfg_phase`` samples it on the delayed tree::

    hold     -321.2  u_clkrst/divider$_SDFF_PP0_/QN -> u_clkrst/cfg_phase$_SDFF_PP0_/D

The next are register-file paths into the core-domain parameter shadows (-139.0 ps at SS)
and into the queue macros' write enables. The setup miss is a scan path from a lockup latch
into the divider's SI pin. The top's registers arrive up to 115 ps after the partitions' at
SS, which breaks the block skew limit. The top's detailed routing had not finished when this
run was made, so none of this is final.

Not checked here
----------------

The top's own parasitics, the shift-mode clock figures, and the command skew measured
literally at the ports (58.8 to 62.1 ps at SS), which the script reports but does not judge.

Run F2: the routed top
======================

``scripts/flat_timing.py`` on the routed top of run T8 and the partition after its ECO (run
C10), each with the parasitics that sign-off extracted from its layout, two sessions at a
time on one thread each (10 min 43 s)::

    python3 scripts/flat_timing.py --top-signoff build/signoff/bgs_top_t8a \
        --channel-signoff build/signoff/bgs_channel --out build/flat/t8 --jobs 2 --threads 1

Every loaded net of both levels is annotated. 211 checks pass and 15 fail.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - core_clk insertion to partition flops
     - 521.7 to 634.5 ps
     - 314.4 to 429.3 ps
     - 595 ps
   * - core_clk mean arrival in u_ch0, u_ch1, u_ch2, u_ch3
     - 553.0, 553.7, 547.0, 585.4 ps
     - 361.4, 336.2, 332.9, 389.5 ps
     -
   * - core_clk skew within a partition
     - 74.4 ps
     - 58.3 ps
     - 80 ps
   * - core_clk at the top's own flops
     - 474.6 to 576.3 ps
     - 281.7 to 385.0 ps
     -
   * - core_clk skew across the block
     - 160.0 ps
     - 147.6 ps
     - 100 ps
   * - cfg_clk insertion
     - 471.6 to 485.2 ps
     - 243.6 to 260.3 ps
     - 420 ps
   * - strobe insertion at the capture flops, 16 lanes
     - 74.4 to 80.9 ps
     - 44.1 to 50.2 ps
     - 120 ps
   * - strobe spread within a lane
     - 7.2 to 13.2 ps
     - 5.3 to 10.9 ps
     - 25 ps
   * - worst data-to-strobe setup and hold slack, 16 lanes
     - +110.6 and +63.7 ps
     - +114.5 and +91.4 ps
     - 0
   * - command valid before and after ck_out rising
     - 400.5 and 345.4 ps
     - 432.5 and 444.0 ps
     - 380 ps
   * - command bit-to-clock skew without the duty error
     - 18.0 to 19.8 ps
     - 26.3 to 28.8 ps
     - 60 ps
   * - worst setup and hold, func
     - -521.3 and -43.0 ps
     - -13.7 and -74.1 ps
     - 0
   * - worst hold, shift
     - -302.2 ps
     - -231.5 ps
     - 0

The lane table came from this run until F4.

The worst setup path is one that neither level's own sign-off sees. A register-file
output drives the parameter port of u_ch3 through an unbuffered top net, and the partition's
first hold buffer behind the pin takes 1,261 ps on the slewed input::

    setup    -521.3  u_regs/par_trc[24]$_DFF_P_/QN -> u_ch3/par_trc_q[3]$_DFF_P_/D
      66.1  694.7 v u_regs/_1166_/Y (INVx5_ASAP7_75t_R)
    1260.9 1955.6 v u_ch3/hold9563/Y (HB4xp67_ASAP7_75t_R)

The partition's timing view tables end below that slew, so the top's own timing reads the
arc at the table's edge. The top's slew repair after routing is the fix (the top ECO).

u_ch3 sits 32 ps later than the other partitions at SS, behind its trunk buffer's 128.9 ps
on a 125 um wire, so its flops reach 634.5 ps. The top's flops spread over 101.8 ps by
themselves, so the block skew would miss even with the partitions in line. On the routed
parasitics cfg_clk reads 485.2 ps, where the top's own report had 539.3 ps on placement
parasitics.

The shift-mode hold misses are the scan_out ports and ``cfg_clk_out``, which leave from the
divider and the cfg_clk registers on early taps, and the cfg_clk registers' paths into the
core domain. In shift mode scan_clk reaches the cfg_clk registers through the cfg_clk mux
without the divider's delay.

The command window misses its hold side at SS on ca0 and ca3 by 34 ps (345.4 ps against
380), where F1 had 447.3 ps on the unrouted top.

Run F3: the routed top T12
==========================

``scripts/flat_timing.py`` on the routed top of run T12 and the partition of C14 after its
ECO, with the parasitics that each level's sign-off run extracted, two sessions at a time on
two threads each (about 10 minutes)::

    python3 scripts/flat_timing.py --top-signoff build/signoff/bgs_top \
        --channel-signoff build/signoff/bgs_channel --out build/flat/final --jobs 4 --threads 2

Every loaded net of both levels is annotated. 212 checks pass and 14 fail.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - core_clk insertion to partition flops
     - 435.4 to 516.0 ps
     - 293.4 to 353.9 ps
     - 595 ps
   * - core_clk mean arrival in u_ch0, u_ch1, u_ch2, u_ch3
     - 463.5, 467.6, 478.0, 476.6 ps
     - 317.0, 320.8, 331.3, 330.0 ps
     -
   * - core_clk skew within a partition
     - 66.1 ps
     - 46.2 ps
     - 80 ps
   * - core_clk at the top's own flops
     - 415.2 to 511.9 ps
     - 259.9 to 355.3 ps
     -
   * - core_clk skew across the block
     - 100.8 ps
     - 95.4 ps
     - 100 ps
   * - cfg_clk insertion
     - 345.0 to 380.4 ps
     - 199.4 to 220.2 ps
     - 420 ps
   * - strobe insertion at the capture flops, 16 lanes
     - 101.8 to 104.9 ps
     - 55.9 to 58.3 ps
     - 120 ps
   * - strobe spread within a lane
     - 10.0 to 12.6 ps
     - 3.4 to 6.0 ps
     - 25 ps
   * - worst data-to-strobe setup and hold slack, 16 lanes
     - +117.2 and +55.8 ps
     - +118.5 and +93.4 ps
     - 0
   * - command valid before and after ck_out rising
     - 449.8 and 356.9 ps
     - 476.0 and 438.5 ps
     - 380 ps
   * - command bit-to-clock skew without the duty error
     - 61.8 to 63.0 ps
     - 18.0 to 18.7 ps
     - 60 ps
   * - worst setup and hold, func
     - -146.1 and -29.2 ps
     - 0 and -50.4 ps
     - 0
   * - worst hold, shift
     - -29.2 ps
     - -50.4 ps
     - 0

The lane table came from this run until F4.

Against F2, the partitions now sit within 15 ps of each other and cfg_clk, whose divider
and inverter are SLVT, arrives 105 ps sooner. Block skew misses by 0.8 ps, and the spread of
the top's own flops (96.7 ps) is most of it.

The worst setup path is again the register file's parameter outputs into u_ch3, a path that
neither level's own sign-off sees::

    setup    -146.1  u_regs/par_trc[25]$_DFF_P_/QN -> u_ch3/par_trc_q[4]$_DFF_P_/D
      70.3  649.8 ^ u_regs/_1165_/Y (INVx5_ASAP7_75t_R)
     848.0 1497.8 ^ u_ch3/input548/Y (BUFx2_ASAP7_75t_R)
     115.4 1613.2 ^ u_ch3/hold9244/Y (HB4xp67_ASAP7_75t_R)

The partition's timing view gives ``par_trc[4]`` a scalar setup constraint and no slew limit,
so the top's repair leaves the net from the register file's inverter unbuffered and the
top's sign-off reads no miss there.

The scheduler takes new parameters only while its channel is quiet, but the partition's
input registers sample them every cycle. The path is therefore timed in one cycle, with no
multicycle exception, since none has a proof, and it stays a miss. The top's slew and setup
repair on the routed parasitics (``make eco-top``) is the next step for it.

The command window misses its hold side at SS on all four channels by 18 to 23 ps, and the
bit-to-clock skew at SS is 1.8 to 3.0 ps over its 60 ps. The hold misses in both modes are
the top's own, those of its sign-off run.

F4: T19E and C17H
-----------------

F4 is ``scripts/flat_timing.py --top-signoff build/signoff/bgs_top_eco4 --channel-signoff
build/signoff/bgs_channel --out build/flat/f4``, on T19E with the parasitics of a sign-off run
of a copy of ``signoff/bgs_top.toml`` whose files named T19E's folder (stopped after its
extraction and timing, before DRC), and C17H with its release sign-off's. It wrote ``doc/lane_table.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - F3 (T12, C14)
     - F4 (T19E, C17H)
   * - Setup at SS
     - -146.1 ps
     - -90.5 ps (``u_ch0/u_sched/ck_fall`` into a lane capture flop's SI pin), -82.8 ps
       (``res_ready``)
   * - Hold at SS, at FF (func)
     - -29.2 ps, -50.4 ps
     - -21.6 ps (``ca0_cmd[8]``), -4.3 ps
   * - Hold in shift mode at SS, at FF
     -
     - -48.6 ps, -64.3 ps (``scan_clk`` to ``cfg_clk_out``)
   * - core_clk at the top's registers at SS
     - 415.2 to 511.9 ps
     - 421.8 to 607.0 ps
   * - core_clk at the partitions' registers at SS, skew in a partition
     - 435.4 to 516.0 ps, 66.1 ps
     - 475.0 to 543.9 ps, 61.3 ps
   * - core_clk skew across the block at SS, FF
     - 100.8 ps
     - 185.3 ps, 117.2 ps
   * - cfg_clk insertion at SS
     - 345.0 to 380.4 ps
     - 351.5 to 376.4 ps
   * - Strobe insertion and spread at SS (worst lane)
     - 104.9 ps, 12.6 ps
     - 103.2 ps, 11.3 ps
   * - Lane setup and hold slack at SS (worst lane)
     - +117.2 ps, +55.8 ps
     - +13.2 ps, +57.0 ps
   * - Command valid before and after ck_out at SS, bit-to-clock skew
     - 449.8, 356.9 ps, 63.0 ps
     - 412.6 to 413.4 ps, 358.4 to 365.2 ps, 22.4 to 23.5 ps

The block skew comes from the top's own registers (185.3 ps among them), the spread that
T18's SRAM climbs left in T19's tree. The command window still misses its side after ck_out
by 15 to 22 ps, although the route stage's HB2 cells now sit on every command bit; the skew
now meets its 60 ps. Lanes 0 to 3, those of ``u_ch0``, have 13.2 to 20.6 ps of setup slack at SS against 119 ps
and more on the other twelve. T19E's sign-off lists shift-mode hold misses at FF from
``rd3_dq[8]`` into ``u_ch0``, so the ECO's shift-mode session has likely put delay cells on
these lane inputs; the paths were not traced.


F5: T21E and C17H
-----------------

F5 is ``scripts/flat_timing.py --top-signoff build/signoff/bgs_top --channel-signoff
build/signoff/bgs_channel --out build/flat/f5``, on T21E with the parasitics of its recorded
sign-off run and C17H with its release sign-off's. ``doc/lane_table.rst`` now comes from F5.

.. list-table::
   :header-rows: 1

   * - Figure
     - F4 (T19E, C17H)
     - F5 (T21E, C17H)
   * - Setup at SS
     - -90.5 ps, -82.8 ps (``res_ready``)
     - -70.6 ps (``u_ch0/u_sched/ck_fall`` into a lane capture flop's SI pin); ``res_ready`` met
   * - Hold at SS, at FF (func)
     - -21.6 ps (``ca0_cmd[8]``), -4.3 ps
     - -15.9 ps (``ca0_cmd[9]``), -11.9 ps (``u_obuf4`` into an SI pin of ``u_obuf5``)
   * - Hold in shift mode at SS, at FF
     - -48.6 ps, -64.3 ps (``scan_clk`` to ``cfg_clk_out``)
     - -30.8 ps, -47.7 ps (``scan_clk`` to ``cfg_clk_out``)
   * - core_clk at the top's registers at SS
     - 421.8 to 607.0 ps
     - 447.6 to 532.4 ps
   * - core_clk at the partitions' registers at SS, skew in a partition
     - 475.0 to 543.9 ps, 61.3 ps
     - 455.4 to 527.5 ps, 61.2 ps
   * - core_clk skew across the block at SS, FF
     - 185.3 ps, 117.2 ps
     - 84.8 ps, 86.9 ps
   * - cfg_clk insertion at SS
     - 351.5 to 376.4 ps
     - 339.5 to 360.5 ps
   * - Strobe insertion and spread at SS (worst lane)
     - 103.2 ps, 11.3 ps
     - 103.2 ps, 11.3 ps
   * - Lane setup and hold slack at SS (worst lane)
     - +13.2 ps, +57.0 ps
     - +118.6 ps, +56.9 ps
   * - Command valid before and after ck_out at SS, bit-to-clock skew
     - 412.6 to 413.4 ps, 358.4 to 365.2 ps, 22.4 to 23.5 ps
     - 414.5 to 415.7 ps, 364.1 to 374.0 ps, 22.8 to 23.3 ps

The block skew now meets its 100 ps at both corners, since T21's tree holds the top's
registers within 84.8 ps. The lanes of ``u_ch0`` have 118.6 ps of setup slack like the others,
so the 13 to 21 ps of F4 came from T19E's shift-mode delay cells, which T21E's ECO no longer
puts on paths near setup. Three misses are left from the hierarchy. The scan step from the
scheduler's falling-edge ``ck_fall`` flop into a lane's first capture flop misses setup at SS
in the functional mode in each partition (sign-off of the partition alone passes it). The
command outputs' hold at SS and the window after ck_out (6 to 16 ps short) both follow the
partition's command and ck_out flops on their different branches. The shift-mode hold at
``cfg_clk_out`` is the top's sign-off miss, deeper here, since flat timing takes its tester
reference from the whole block's registers.

Strobe crossings in flat timing
-------------------------------

F5's setup miss was the scan step from ``ck_fall`` into the SI pin of a lane's first rise
capture flop, timed from core_clk's falling edge to the strobe's rising edge with the full
insertion of each clock (516 ps of core_clk against 79 ps of strobe). The partition's own
constraints bound every path between core_clk and a strobe by one period with the clocks'
latency ignored and drop its hold check, and the partition's sign-off times the step that way.
The top's constraints have no such path, since core_clk and the strobes meet only inside the
partitions, so flat timing timed these paths as if the clocks were one synchronous pair.
``scripts/flat_session.tcl`` now applies the partition's exceptions to the crossings between
core_clk and the sixteen strobes.

``scripts/flat_timing.py --top-signoff build/signoff/bgs_top --channel-signoff
build/signoff/bgs_channel --modes func --corners SS`` on T21E and C17H afterwards (commit
``a5b310f``)::

    flat: bounded the crossings between core_clk and 16 strobes to 1111.000000
    setup WNS 0.0 ps, TNS 0.0 ps; hold WNS -15.9 ps, TNS -444.7 ps

The worst setup path is now a lane latch that borrows time (slack 0). The hold miss at
``ca0_cmd[9]`` and the command window after ck_out are unchanged by this, and the top's route
stage now delays the command bits by an HB1 cell more for them (specification, command lane
timing).

F6: T22 and C17H, functional mode
---------------------------------

F6 is ``scripts/flat_timing.py --top-odb T22/6_final.odb --channel-odb
build/bgs_channel_eco/6_final.odb --modes func`` with each level's own extraction from the
flow (``6_final.spef``, one file for SS and FF), on T22 before its ECO, at commit ``43fd454``.
The shift mode was not run. T22's route stage delays each command bit by an HB2 and an HB1
cell::

    command lane    before    after     skew  at ports     duty
    ca0              387.0    390.0     11.9      43.6     48.7
    ca1              384.1    383.1     12.9      48.6     54.0
    ca2              385.8    394.7     13.2      38.7     45.3
    ca3              384.0    392.8     14.4      40.3     46.9

.. list-table::
   :header-rows: 1

   * - Figure
     - F5 (T21E, C17H)
     - F6 (T22, C17H)
   * - Command valid before and after ck_out at SS
     - 414.5 to 415.7 ps, 364.1 to 374.0 ps
     - 384.0 to 387.0 ps, 383.1 to 394.7 ps
   * - Bit-to-clock skew at SS
     - 22.8 to 23.3 ps
     - 11.9 to 14.4 ps
   * - Setup at SS
     - met after the crossing exceptions
     - -127.0 ps (``act_data[69]`` into ``u_act_store/write_data[69]``), -76.5 ps (``res_ready``)
   * - Hold at SS, at FF
     - -15.9 ps (``ca0_cmd[9]``), -11.9 ps
     - -27.8 ps (``u_obuf0`` into an SI pin of ``u_act_store``), -10.6 ps (``u_act_store`` into ``u_ch1``)
   * - core_clk skew across the block at SS, FF
     - 84.8 ps, 86.9 ps
     - 247.4 ps, 149.7 ps

The command window now meets on every lane at SS, with 3.1 to 14.7 ps to spare, and the
command outputs no longer miss hold. The other misses are T22's: the activation store's
``write_data`` registers at up to 678.9 ps behind the spread delay chain (record Top level
hold: the tree, the SRAM clocks and the chains, section T22), and ``res_ready``'s delay cell,
which the ECO takes off.
