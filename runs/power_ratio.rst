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

The top's unit gates, for run P6
--------------------------------

The top's units now stop their clocks while they have nothing to do. The buffers, queues, drain
and activation store have root ``bgs_clock_gate`` instances whose enables come from their own
reset, valid, credit and busy registers, and the register file gates its parameter copies.
Registers that are read only with a valid bit load only with that bit. Every new gate takes
``scan_en`` as its test enable, as the existing gates do, so scan shift still clocks every
flop. The change adds only clock gates and load conditions, and every output port of
``bgs_top`` keeps its value at every core_clk edge. The change answers run P4, in which the top kept 7.34 of its
11.05 mW when idle, 4.40 mW of it in its clock tree and 2.28 mW in its registers (P4's
breakdown by cell kind).

.. list-table::
   :header-rows: 1

   * - Unit and gate
     - Enable
     - Flops behind the gate
     - Estimated idle saving
   * - ``u_obuf0`` to ``u_obuf15``, ``u_clock_gate``
     - ``unit_reset``, ``write_valid`` or ``obuf_credit``, now or in the cycle before
       (``settling``)
     - 56 in each buffer
     - 2.01 mW for the sixteen
   * - ``u_act_store``, ``u_queue_gate``
     - ``unit_reset``, or a bit of ``fetch_valid``, ``head_valid`` or ``fetch_credit``
     - 432
     - 1.69 mW with the bank gates
   * - ``u_act_store``, ``g_bank[b].u_clock_gate``
     - ``unit_reset``, the bank's ``bank_request`` bits, ``issued``, ``read_valid`` or
       ``broadcast`` (``read_valid`` of the cycle before)
     - 391 in each bank, 360 of them behind the read and column gates
     - included above
   * - ``u_cmdq0`` to ``u_cmdq3``, ``u_clock_gate``
     - ``unit_reset``, ``push_request``, ``push_full``, a returned credit, ``send``,
       ``read_done`` or ``desc_valid``
     - 90 in each queue, 29 of them behind the descriptor gate
     - 0.58 mW for the four
   * - ``u_drain``, ``u_offer_gate``
     - ``unit_reset``, or a bit of ``set_ready`` or ``waiting``
     - 48
     - 0.51 mW with the root gate
   * - ``u_drain``, ``u_clock_gate``
     - ``unit_reset``, a bit of ``waiting`` or ``read_enable``, ``return_early``, a bit of
       ``return_load``, or ``res_valid``
     - 605, 256 of them behind the channel word gates
     - included above
   * - ``u_regs``, ``u_parameter_gate``
     - ``unit_reset``, or ``parameters_loaded``, which marks the cfg_clk cycle after the control
       or timing registers load or reset
     - 168, which synthesis merges into 45
     - 0.10 mW

In all, the gates are estimated to take 4.9 mW off the top's idle power, against the 2.3 mW
that the specification's 15% needs. The estimate starts from run P4's idle cell table. For each
unit it adds the idle power of the registers that its gates stop, that of its clock gates that
now hang below a root gate, and the unit's share of the top's clock tree, in which each tree
cell's power is shared out over the register and gate clock pins below it. Counting only the
tree cells whose pins all lie in one unit gives a lower bound of 2.8 mW. The flop counts come
from a Yosys synthesis of each unit (``read_slang``, ``proc``, ``memory_map``, ``opt_dff``),
grouped by clock net.

With the full-load figure unchanged, the estimates put the ratio between 11.4% and 14.2%. The
gates also take some power off the full-load window, which raises the ratio, and at the lower
bound the ratio stays within 15% only while full-load power falls by less than 4.0 mW.

Two enables take signals from across the die. The drain's offer gate takes ``set_ready`` from
the buffers at the die's ends, and the activation store's queue gate takes ``fetch_valid``
from the partitions, as the synthesized gates of its tail words already did. Their timing is
known only from the next layout.

The checks below were run from the repository root on this RTL, and the first of them also on
the RTL before the gates (commit ``c56f793``). For the port traces, a monitor bound into
``bgs_tb`` wrote the ports of both builds.

.. list-table::
   :header-rows: 1

   * - Check
     - This RTL
     - RTL before the gates
   * - ``signoff run signoff/bgs_top.toml --only bench,coverage,mutants -j 2``, bench
     - 32 of 32 items
     - 32 of 32 items
   * - the same run, coverage of lines and branches
     - 100% (998 of 998), 100% (392 of 392)
     - 100% (990 of 990), 100% (388 of 388)
   * - the same run, mutants over all modules and in control logic
     - 26 of 30 (bar 26), 19 of 20 (bar 14)
     - 27 of 30, 19 of 20
   * - ``signoff run signoff/bgs_top.toml --only lock,design``
     - design passes 14 of 14, lock has nothing to compare
     -
   * - the twelve bench tests with every ``bgs_top`` output port written at each core_clk edge
       and each ``ca<C>_ck`` edge
     - traces identical to those of the RTL before the gates
     -
   * - ``python3 tests/equiv/top_gates.py``
     - all five units proved equal to the RTL before the gates, in about 14 minutes
     -
   * - ``python3 tests/equiv/top_gates.py --patch tests/cases/top_gates_bad.patch --unit bgs_obuf``
     - fails, as it must
     -
   * - ``tests/xcheck/run.sh`` and ``tests/xcheck/run.sh --bad``
     - 0 unknown values in 400 cycles, and the broken copy fails
     -
   * - ``make synth-top TOP=FOLDER TOP_THREADS=2``, then ``signoff run signoff/bgs_top.toml
       --early FOLDER/1_synth.v``
     - 5,642 flops, 131 ICGs and no latch in the top's units, and sdc, constrained and
       exceptions pass
     -

The mutant draw follows the RTL, so the two columns drew different mutants. Three of the four
survivors over all modules also survived the earlier draw and change nothing that the ports
show. They are an output buffer's write enable stuck high, a lane's strobe mux in scan mode and
a fetch credit during reset. The fourth is a staging slot that is not released, which the run
record Bench against mutants describes under Left alone. The control survivor is a queue's
unit_reset stuck low for its tail pointers, as before.

The ratio itself had not been measured then. Run P6 below measures it on T22, the top laid
out with these gates.

P6: C17H and T22
----------------

``scripts/block_figures.py all --top-odb T22/6_final.odb`` at commit ``9ae97f1`` (T22 routed,
before its ECO; the partition C17H; the bench's workload on both routed netlists, extracted
parasitics, the same windows as P4 and P5)::

    full (1826 to 3974 ns): 70.75 mW (top 7.728 mW, u_ch0 15.75 mW, u_ch1 15.76 mW, u_ch2 15.74 mW, u_ch3 15.77 mW)
    idle (4656 to 5767 ns): 8.51 mW (top 2.502 mW, u_ch0 1.501 mW, u_ch1 1.502 mW, u_ch2 1.502 mW, u_ch3 1.502 mW)
    ok    idle over full load: 8.51 / 70.75 mW = 12.03% (at most 15%), parasitics extracted
      top       clock tree     dynamic   3.4894 /   1.9222
      top       registers      dynamic   1.7598 /   0.3274
    ok    bgs_top: 6285 of 31637 cells are SLVT, 19.87% (at most 32%)

.. list-table::
   :header-rows: 1

   * - Figure
     - P5 (T21E)
     - P6 (T22)
   * - Idle over full load
     - 13.62 of 74.24 mW, 18.34%
     - 8.51 of 70.75 mW, 12.03%
   * - Top, idle and full load
     - 7.61 of 11.22 mW
     - 2.50 of 7.73 mW
   * - Top's clock tree, idle (dynamic)
     - 4.53 mW
     - 1.92 mW
   * - Top's registers, idle (dynamic)
     - 2.42 mW
     - 0.33 mW
   * - Top's standard cells routed, SLVT share
     - 31,092, 21.83%
     - 31,637, 19.87%

The gates took 5.1 mW off the top's idle power, against the estimate of 2.8 to 4.9 mW, and 3.5
mW off its full-load power, since the units' clocks also stop between bursts under load. The
ratio meets the specification's 15% with 2.97 points to spare. T22 misses the block's clock
limits (its clock tree's delay chain in front of the activation store's write gate; record
Top level hold: the tree, the SRAM clocks and the chains, section T22) and was measured before
its ECO, so the figure is the routed layout's with its gates, not that of a signed-off top.
The partitions are unchanged from P5.
