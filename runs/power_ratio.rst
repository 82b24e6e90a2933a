Idle to full-load power on the routed levels
============================================

Run P2 is ``scripts/block_figures.py all --threads 3`` on the routed top of run T8 and the
partition after its ECO (run C10), each with parasitics extracted from its own layout
(48 min 50 s). It replaces P1, which used the top of T6 at global routing. Power is at the
typical corner from the workload's two windows, with the SRAM macros left out and each
partition counted from its own netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P2
     - Limit
   * - full load, 1,826 to 3,974 ns
     - 80.12 mW
     - 80.94 mW (top 10.47, each partition 17.6)
     -
   * - idle, 4,656 to 5,767 ns
     - 19.68 mW
     - 20.18 mW (top 7.21, each partition 3.24)
     -
   * - idle over full load
     - 24.57%
     - 24.94%
     - 15%
   * - SLVT share, partition, top, block
     - 21.2%, 15.6%, 20.4%
     - 21.25%, 21.16%, 21.23%
     - 32%
   * - partition utilization, synthesis and routed
     - 58.1%, 71.3%
     - 58.06%, 71.28%
     - 58%
   * - channels between partitions
     - 11.664, 11.880, 11.664 um
     - 11.664, 11.880, 11.664 um
     - 12 um

Where the idle power goes, in mW, full load against idle, with the four partitions summed::

    top       clock tree     dynamic   4.9656 /   4.4573
    top       registers      dynamic   3.1222 /   2.1961
    partition clock tree     dynamic  20.8045 /   6.3130
    partition registers      dynamic  20.9145 /   4.5406
    partition (level glue)                              11.5161 /   4.8554
    partition u_sched                                    2.4372 /   1.9887

The clock trees draw 10.9 mW of the 20.2 mW idle, and the registers 6.7 mW although the
datapath is idle. The top's tree keeps 89.8% of its full-load power, and the partitions'
level glue, which holds the boundary registers that load every cycle, keeps 42%. To reach
15% (12.1 mW), the boundary registers on both sides of the partition edge need clock gates
on their valid signals, and the partitions' register leaves (``clk_regs``) need gating by
unit. That is an RTL change, with this run as its reason, and a rebuild of both levels. It
has not been made.

Run P3: T12 and C14
===================

``scripts/block_figures.py`` on the routed top of T12 and the partition of C14 after its
ECO, with the boundary registers of the partition gated on their valid bits (commit
``0e4ac54``). The power figure took about 57 minutes, most of it in building and running the
netlist simulation of the workload::

    python3 scripts/block_figures.py slvt --threads 1
    python3 scripts/block_figures.py utilization --threads 1
    python3 scripts/block_figures.py channels --threads 1
    python3 scripts/block_figures.py power --threads 3

.. list-table::
   :header-rows: 1

   * - Figure
     - P2 (C10, T8)
     - P3 (C14, T12)
     - Limit
   * - idle over full load
     - 24.94% (20.18 of 80.94 mW)
     - 17.80% (13.14 of 73.83 mW)
     - 15%
   * - SLVT share, partition, top, block
     - 21.25%, 21.16%, 21.23%
     - 19.90%, 20.57%, 19.99%
     - 32%
   * - partition utilization at synthesis
     - 58.06%
     - 58.34%
     - 58% within 2 points
   * - channels between partitions
     - 11.664, 11.880, 11.664 um
     - 11.664, 11.880, 11.664 um
     - 12 um

Where the idle power goes, in mW, full load against idle, with the four partitions summed::

    top       clock tree     dynamic   4.7473 /   4.2056
    top       registers      dynamic   3.1356 /   2.2003
    partition clock tree     dynamic  16.5897 /   2.8766
    partition registers      dynamic  18.5745 /   1.6040
    partition (level glue)                               7.4308 /   1.1191
    partition u_sched                                    1.8988 /   1.4500

Gating the partition's boundary registers took the partitions' idle power from 15.7 mW to
6.1 mW. The top now draws 7.0 of the 13.1 mW idle, and its clock tree keeps 89% of its
full-load power. The top's register-file parameters and the drain's offer registers are the
next candidates for gating, with this run as the reason; that RTL change has not been made.

P4: C17H and T19E
-----------------

``scripts/block_figures.py power --top-odb`` on T19E's database (the bench's workload on both
routed netlists, extracted parasitics, full window 1,826 to 3,974 ns, idle window 4,656 to
5,767 ns)::

    full (1826 to 3974 ns): 74.07 mW (top 11.05 mW, u_ch0 15.75 mW, u_ch1 15.76 mW, ...)
    idle (4656 to 5767 ns): 13.35 mW (top 7.343 mW, u_ch0 1.502 mW, u_ch1 1.502 mW, ...)
    FAIL  idle over full load: 13.35 / 74.07 mW = 18.03% (at most 15%), parasitics extracted

Against P3 (17.80%, T12 and C14), the four partitions draw 0.1 mW less when idle and the top
about 0.3 mW more (7.0 mW in P3). The top's idle power is 55% of the block's, and the
top's register groups stay ungated by unit, so the ratio cannot reach 15% without that
RTL change.


P5: C17H and T21E
-----------------

``scripts/block_figures.py all`` on T21E's database and C17H's (the bench's workload on both
routed netlists, extracted parasitics, the same windows as P4)::

    full (1826 to 3974 ns): 74.24 mW (top 11.22 mW, u_ch0 15.75 mW, u_ch1 15.76 mW, ...)
    idle (4656 to 5767 ns): 13.62 mW (top 7.611 mW, u_ch0 1.502 mW, u_ch1 1.502 mW, ...)
    FAIL  idle over full load: 13.62 / 74.24 mW = 18.34% (at most 15%), parasitics extracted
      top       clock tree     dynamic   5.1098 /   4.5290
      top       registers      dynamic   3.3890 /   2.4235

.. list-table::
   :header-rows: 1

   * - Figure
     - P4 (T19E)
     - P5 (T21E)
   * - Idle over full load
     - 13.35 of 74.07 mW, 18.03%
     - 13.62 of 74.24 mW, 18.34%
   * - Top, idle and full load
     - 7.34 of 11.05 mW
     - 7.61 of 11.22 mW
   * - Top's clock tree when idle
     - 4.21 mW
     - 4.53 mW
   * - Top's standard cells routed, SLVT share
     - 32,376, 21.64%
     - 31,092, 21.83%

T21's tree keeps the top's registers closer together, with 817 lockup latches and 3,238 hold
buffers on its branches, and its clock tree draws 0.3 mW more when idle. Nothing in the top's
register groups is gated by unit yet, so the ratio moved with the tree alone.
