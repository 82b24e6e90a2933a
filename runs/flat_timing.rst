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

The lane table is ``runs/lane_table.rst``. Every lane has its 32 capture flops on the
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
