# Bulkhead-BGS

Bulkhead-BGS is the bank-group compute and activate scheduler of an accelerator-in-memory
device, built in ASAP7 for a 900 MHz core clock. It streams 1 KB weight rows from four DRAM
channels through sixteen read lanes, multiplies them by INT8 activations in sixteen bank-group
units (64 multiply-accumulates per cycle) and returns exact INT32 sums to the host-interface
block. The channel partition `bgs_channel` is hardened once and placed four times under the
top `bgs_top`, which holds 24 SRAM macros, the activation store, the output drain, the command
queues and the AXI4-Lite register file.

![bgs_channel routed: four group columns over the four lane receivers at the south edge, the scheduler between groups 1 and 2, boundary registers under the north pin field](doc/images/bgs_channel_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/).

## Status

The design is not signed off. Both levels have sign-off misses, listed with their figures in
[signoff/pending](signoff/pending).

The partition figures below come from run C14, the current design's partition rebuilt from
this repository to GDS on a new machine (flow at commit `a600979`,
[runs/machine_rebuild.rst](runs/machine_rebuild.rst)); it repeats C13's figures at every
stage. The top figures still come from the routed top T8 (commit `2824c64`), built on the
partition before its boundary registers were gated. The current top (run T11: die 486.216 x
161.46 um, partitions 4.32 um above the south edge) has been placed, clocked and globally
routed on the views of C14 after its ECO, and its detailed routing was still running (15 to 93
violations a pass from its 21st pass to its 43rd, around the output-buffer SRAMs) when this round ended, so it has no routed
database, sign-off run or flat timing.

- Partition: C14 is routed with no violation (seven passes, 1 h 3 min on ten threads),
  streamed to GDS and taken through the threshold-voltage ECO (`make eco-channel
  ECO_SCOPE=flavors`). A whole `signoff run --record` on it gives `SIGNOFF OPEN bgs_channel:
  25 passed; open: electrical`; the open item is the pending slew row (91 pins, worst 0.346
  ns against 0.32 ns at SS). Setup and hold pass at every corner in both modes. Among the
  passing checks are DRC, LVS, routing, gatesim (24 of 24), bench, coverage, mutants, rtl,
  equiv, crossings, clocks, power and IR drop. The scan shift simulation, the scan-input
  check and the four-state reset check pass on it.
- Top: rebuilt from synthesis on the partition's routed views (run T8), after sign-off's
  gate-level simulation of the layout netlist found a power-up fault in the cfg_clk divider
  ([runs/top_rebuild.rst](runs/top_rebuild.rst)). T8 is routed with no violation (47 passes)
  and streamed to GDS with the partition of C10. A whole `signoff run --record` on it (commit
  `2824c64`) gave `SIGNOFF OPEN bgs_top: 25 passed; open: ir, slack, clocks, electrical,
  levels`. The scan shift simulation passed on the routed top.
- Flat timing F2 on the routed T8 and C10 with sign-off's parasitics
  ([runs/flat_timing.rst](runs/flat_timing.rst)) and the block figures P2
  ([runs/power_ratio.rst](runs/power_ratio.rst)) give the block-level figures of the table
  below; neither has been run on C13 or C14.

Bench, mutant and coverage figures come from sign-off runs on the commits named in
[runs/](runs/). The SRAMs have typical views only, so every figure that rests on them is an
estimate.

RTL freeze: the RTL was frozen at commit `7948752`. Two changes have been made since, each
with its reason: commit `c496156` makes the divider wait for cfg_reset before it stops, after
sign-off's gate-level simulation of the top's layout netlist failed every test from one random
start state, and commit `0e4ac54` gates the partition's wide boundary registers on their valid
bits, as the specification's clock tree plan states, after run P2 measured the idle power at
24.94% against 15%. A later change to `rtl/` needs a reason from a report, a review or a failing test,
named in its commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per 1 KB row, worst unit, R = 8 | at most 256 | 256.0 | bench `+test=workload` |
| R = 4 at read latency 16 | full rate | 256.1 | bench `+test=r4_rl16` |
| Bench runs | all pass | sign-off's bench 20 of 20 items and gatesim 24 of 24 on the routed partition (C14); 12 of 12 runs on RTL and the synthesized and routed netlists (C10) | C14, C10 |
| Coverage | 90% of lines and branches | 100% of lines and branches, both levels | coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 (partition) | C14 |
| Partition cells | 52,000 bar (26,000 planned) | 47,300 at synthesis | C14 |
| Top's own cells | 32,000 bar (16,000 planned) | 21,710 placed; 30,980 after the tree and hold repair | T8 |
| Partition utilization | 58% | 58.06% at synthesis (C9); 71.4% routed (7,567.6 of 10,602.6 um2) | C14 |
| Channels between partitions | at most 12 um | 11.664, 11.880, 11.664 um | P2 (T8) |
| Outline | about 3:1 | die 486.216 x 159.30 um (3.05:1) routed in T8; 486.216 x 161.46 um (3.01:1) in the current flow (T11, not routed); partition 109.296 x 98.28 um | T8, T11 |
| SLVT share | at most 32% | 21.25% partition, 21.16% top, 21.23% block | P2 (C10, T8) |
| Partition setup, routed (SS) | no violation | none (worst slack 0) | C14 |
| Partition hold, routed | no violation | none, both modes, every corner (worst +3.2 ps) | C14 |
| Top setup and hold, routed | no violation | setup -45.8 ps on 14 endpoints (SS); hold -43.0 ps (SS), -74.1 ps on 329 endpoints (FF), scan SI pins | T8 |
| Top IR drop | 1.5% of the 2.5% budget | 3.46% (VSS), 3.30% (VDD), at the u_cmdq0 SRAM | T8 |
| DRC, LVS, routing of the top | clean | routing, LVS and DRC clean | T8 |
| Strobe insertion and spread at the capture flops, 16 lanes | 120 ps, 25 ps | 74.4 to 80.9 ps, spread at most 13.2 ps (SS); 44.1 to 50.2 ps, at most 10.9 ps (FF) | F2 |
| core_clk insertion to partition flops, skew in a partition (SS) | 595 ps, 80 ps | 521.7 to 634.5 ps, 74.4 ps; misses in all four partitions (u_ch3 634.5 ps) | F2 |
| core_clk skew across the block (SS) | 100 ps | 160.0 ps (top flops 474.6 to 576.3 ps); misses | F2 |
| cfg_clk insertion (SS) | 420 ps | 471.6 to 485.2 ps; misses | F2 |
| Lane data-to-strobe slack, 16 lanes ([runs/lane_table.rst](runs/lane_table.rst)) | no violation at 150 ps | setup +110.6 ps, hold +63.7 ps worst (SS); +114.5 and +91.4 ps (FF) | F2 |
| Command window before and after ck_out, bit-to-clock skew (SS) | 380 ps, 60 ps | 400.5 and 345.4 ps, after ck_out misses by 34.6 ps on ca0 and ca3; skew 18.0 to 19.8 ps without the duty error | F2 |
| Partition IR drop | 1.0% of the 2.5% budget | 0.27% (VSS), 0.25% (VDD) | C14 |
| Partition power, full-load window | | 15.81 mW (TT) | C14 |
| Idle to full-load standard-cell power | at most 15% | 24.94% (20.18 of 80.94 mW); misses | P2 |
| DRC, LVS, routing of the partition | clean | clean; slew limit missed on 91 pins (0.346 ns at SS) | C14 |

Closed: the specification, interface and review table; the Murphi models (`make model`); the
reference model and bench cases; the RTL at full size, frozen; the testbench with its twelve
runs, the mutant bar and full coverage, both in CI; the four-state reset check; the
constraints of both levels and modes; the partition from synthesis to GDS with scan chains,
the planned strobe branches (listed under `[[timing.offset]]`), the command-lane cluster,
hold repair and its ECO, and its timing views with shift arcs; the scan shift simulation of
both levels and the scan-input fan-out check (`tests/scan/`); the flat timing, lane table
and command-lane script (`scripts/flat_timing.py`) and the block figures script
(`scripts/block_figures.py`), each seen to fail on its bad input; the power ratio
measurement, which now covers the top's own cells.

Open, in the order of the next work:

- The top on the routed partition (run T11 onward): detailed routing to its end, the final
  report and GDS, the whole sign-off run, flat timing, the block figures and the scan shift
  simulation. T11's detailed routing (ten threads) went from 17,194 violations after its first
  pass to 15 after its 33rd, then rose and fell between 15 and 93 up to its 43rd (71, about 2 h 35
  min); the rest are M6 shorts and end-of-line
  keep-outs between the slew-repair buffers' nets into the output-buffer SRAMs `u_obuf2` and
  `u_obuf3` (and `u_obuf14` and `u_obuf15`), whose pins, all on their left edges, face the
  neighbouring SRAM across a narrow gap; T8 met the same spot and needed 47 passes. The gap
  or the SRAMs' orientation is the next change. `make signoff` from a clean checkout has not
  been run to its end.
- The partition's slew misses (C13 and C14: 91 pins, 0.346 ns against 0.32 ns at SS, in
  g_group[2]'s staging store). `make eco-channel ECO_SCOPE=slew` upsizes the six drivers and
  reroutes only their 12 nets, but its detailed routing found 2,298 violations across the
  partition in its first pass and was stopped twice; the cause is not found.
- cfg_clk insertion: with the divider and its inverter in SLVT (`flow/bgs_top/clock.tcl`) the
  latest cfg_clk register arrives at 412.6 ps at SS on T11's tree stage (placement
  parasitics) against 420 ps, from 457.5 ps before the change; it has not been measured on a
  routed top.
- The top's sign-off misses on T8 (signoff/pending). The shift-mode delays, the scan_clk
  leg of the cfg_clk mux and scan_mode's buffer groups now run in the build
  (`flow/bgs_top/clock_post.tcl`, `flow/bgs_top/route.tcl`), and rows under the partitions
  hold the lane and command-lane port buffers. These ran in T9's and T11's tree and global
  routing (no south port buffer more than 10 um from its port); their effect on sign-off is
  not measured, since neither is routed. `make eco-top`
  keeps the routed repair and the clock-leaf moves ([runs/top_eco.rst](runs/top_eco.rst)).
- IR drop at the top: each command-queue SRAM (6.08 um wide) is crossed by one M5 strap
  pair, so its current leaves through 14 vias. The SRAM grid in `flow/bgs_top/pdn.tcl` puts
  straps over the SRAMs at 1.08 um pitch, six pairs and 84 vias there. T11 carries it to
  global routing; its drop has not been analysed.
- The clock targets (run F2). On C12's tree stage the partition's registers arrive 239.1 to
  318.4 ps after its pin at SS, 79.3 ps apart against 80 ps. On T11's tree stage, on the
  views of the routed partition, the block's core_clk insertion is 479.2 ps against 595 ps and
  its skew 92.2 ps against 100 ps (placement parasitics, `flow/bgs_top/report.tcl`); flat
  timing of the routed levels has not been run on them. C14 passes sign-off's clock checks.
- The idle power ratio (24.94%, run P2). The partition's boundary registers are now gated;
  the top's register-file parameters, the drain's offer registers and the unit-level gating
  of the partitions' free registers are not, and no power run has been made on the change.
- The command window after ck_out missed by 34.6 ps at SS on ca0 and ca3 in F2, while the
  window before it had 20.5 ps to spare. The falling-edge ck_out flop now takes the tree
  tap closest to 50 ps ahead of the command leaf (46.4 ps with the stock tree), and the
  window has not been measured on it.
- Both levels are larger than planned, mainly from the groups' MACs and staging stores;
  `STAGE_ELEMS` stays at 48 because at 40 the R = 4 run falls to 270 cycles a row
  ([runs/stage_elems.rst](runs/stage_elems.rst)).

## Building and testing

You need the tools of the ASAP7 flow on this machine: `signoff` (the project's sign-off
command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog and Python 3. `make model` also needs Rumur (`apt-get install
rumur`).

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, bench, mutants, coverage, synthesis, partition placement, early sign-off, scan and floorplan checks |
| `make place-channel` | synthesis, floorplan, power grid and placement of `bgs_channel` |
| `make final-channel views-channel` | the partition's clock tree, routing, GDS, and its LEF and Liberty views (one session a corner) |
| `make eco-channel` | the partition's ECO on its routed database, with its GDS and views, in `build/bgs_channel_eco` |
| `make place-top cts-top route-top final-top` | the top from synthesis to GDS on the routed partition's views; with `TOP_VIEWS=cts` it starts on the partition's tree-stage views, and its final stage takes the routed partition's |
| `make eco-top` | the top's ECO on its routed database, with its GDS, in `build/bgs_top_eco` |
| `make signoff` | both levels to GDS, then `signoff run` on each level and the own checks (`tests/signoff.sh`); hours, outside CI |
| `tests/scan/run.sh BLOCK --odb DB` | the scan shift simulation of a level's netlist |
| `python3 scripts/flat_timing.py` | flat timing of both levels with the clock, lane and command-lane figures |
| `python3 scripts/block_figures.py FIGURE` | SLVT share, utilization, channel widths and the power ratio |
| `make model` | the Murphi models of the scheduling protocol (outside CI) |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases/` |

Results go to `build/`, which you can make a link to a cache folder. Sign-off, the flow and the
own scripts use only the ASAP7 kit as installed with OpenROAD-flow-scripts.
