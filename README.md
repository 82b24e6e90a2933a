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

- Partition: routed to GDS (run C9) and taken through a threshold-voltage ECO on the routed
  database (`make eco-channel`, run C10). A whole `signoff run` on C10 (commit `a18e6b4`)
  passes every check but slack and electrical: setup now passes at every corner, and the
  misses left are `rst_n` hold and removal in shift mode, the slew at the strobe mux inputs
  and the unbuffered scan ports.
- Top: rebuilt from synthesis on the partition's routed views (run T8), after sign-off's
  gate-level simulation of the layout netlist found a power-up fault in the cfg_clk divider
  ([runs/top_rebuild.rst](runs/top_rebuild.rst)). T8 is routed with no violation (47 passes)
  and streamed to GDS with the partition of C10. A whole `signoff run` on it (commit
  `6cbd786` with the flow of `ac2fea0`) passes bench, gatesim (24 of 24, on the RTL fix),
  coverage, mutants, rtl, equiv, structure, routing, LVS, power, grid, macros, placement,
  sdc, constrained and exceptions. Slack, electrical, clocks, IR drop and crossings fail on
  that run; each has a pending row now, written after it. DRC passes too. The verdict is `SIGNOFF FAIL bgs_top: 24 passed; failed: crossings, ir, slack, clocks, electrical, record; open: levels`. record fails because the run was not made with `--record`.
- Flat timing F1 was made on the older top (T6) at global routing, so its top figures are
  estimates ([runs/flat_timing.rst](runs/flat_timing.rst)).

Bench, mutant and coverage figures come from sign-off runs on the commits named in
[runs/](runs/). The SRAMs have typical views only, so every figure that rests on them is an
estimate.

RTL freeze: the RTL was frozen at commit `7948752`. One change has been made since, with its
reason: commit `c496156` makes the divider wait for cfg_reset before it stops, after sign-off's
gate-level simulation of the top's layout netlist failed every test from one random start
state. A later change to `rtl/` needs a reason from a report, a review or a failing test,
named in its commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per 1 KB row, worst unit, R = 8 | at most 256 | 256.0 | bench `+test=workload` |
| R = 4 at read latency 16 | full rate | 256.1 | bench `+test=r4_rl16` |
| Bench runs | all pass | 12 of 12 on RTL, and on the synthesized and routed partition netlists | C10 |
| Coverage | 90% of lines and branches | 100% of lines and branches, both levels | coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | mutants |
| Partition cells | 52,000 bar (26,000 planned) | 47,063 at synthesis | C9 |
| Top's own cells | 32,000 bar (16,000 planned) | 21,710 placed; 30,980 after the tree and hold repair | T8 |
| Partition utilization | 58% | 58.1% at synthesis, 71.3% routed | C9 |
| Channels between partitions | at most 12 um | 11.664, 11.880, 11.664 um | T6 |
| Outline | about 3:1 | die 486.216 x 159.30 um (3.05:1), partition 109.296 x 98.28 um | T8 |
| SLVT share | at most 32% | 21.2% partition, 15.6% top, 20.4% block | C9, T6 |
| Partition setup, routed (SS) | no violation | none | C10 |
| Partition hold, routed | no violation | none in func at SS, TT and FF; -103.2 ps removal of `rst_n` in shift | C10 |
| Top setup and hold, routed | no violation | setup -45.8 ps on 14 endpoints (SS); hold -43.0 ps (SS), -74.1 ps on 329 endpoints (FF), scan SI pins | T8 |
| Top IR drop | 1.5% of the 2.5% budget | 3.46% (VSS), 3.30% (VDD), at the u_cmdq0 SRAM | T8 |
| DRC, LVS, routing of the top | clean | routing, LVS and DRC clean | T8 |
| Strobe insertion and spread at the capture flops, 16 lanes | 120 ps, 25 ps | 56.6 to 65.4 ps, spread at most 7.4 ps (SS); 32.8 to 40.4 ps (FF) | F1 |
| core_clk insertion to partition flops, skew in a partition (SS) | 595 ps, 80 ps | 400.3 to 497.6 ps, 74.3 ps | F1 |
| core_clk skew across the block (SS) | 100 ps | 212.6 ps on T6 (F1); 103.5 ps estimated from the views on T8 | F1, T8 |
| cfg_clk insertion (SS) | 420 ps | 332.2 ps in flat timing of T6; 539.3 ps in the top's own report on T8, not reconciled | F1, T8 |
| Lane data-to-strobe slack, 16 lanes ([runs/lane_table.rst](runs/lane_table.rst)) | no violation at 150 ps | setup +66.2 ps, hold +76.4 ps worst (SS) | F1 |
| Command window before and after ck_out, bit-to-clock skew (SS) | 380 ps, 60 ps | 500.7 and 447.3 ps; 17.6 ps without the duty error, 58.8 to 62.1 ps at the ports | F1 |
| Partition IR drop | 1.0% of the 2.5% budget | 0.42% | C9 |
| Partition power, full-load window | | 17.6 mW (TT) | C9 |
| Idle to full-load standard-cell power | at most 15% | 24.57% (19.68 of 80.12 mW); misses | P1 |
| DRC, LVS, routing of the partition | clean | clean | C10 |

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

- The top's timing and electrical misses on its routed database (signoff/pending): setup on
  14 endpoints, hold at scan SI pins, shift-mode hold and removal, the scan_mode slew,
  clock-pin slew in u_obuf4, IR drop at the command-queue SRAMs, the ports that run straight
  to the partitions, and the scan_in crossing entry, which is written but not yet run. Flat
  timing with the top's own parasitics, the scan shift simulation of the routed top and the
  power ratio on it have not been run. cfg_clk reads 539.3 ps in the top's own report
  against 420 ps ([runs/top_rebuild.rst](runs/top_rebuild.rst)).
- The idle power ratio misses: the partitions' register clock leaves and the top's tree run
  ungated and draw 10.7 of the 19.7 mW idle, and the top keeps 69.5% of its full-load power
  when idle (run P1, on T6 at global routing).
- The partition's port buffers on the scan ports, the slew at the strobe mux inputs and the
  shift-mode reset timing. The ECO's full scope (`ECO_SCOPE=full`) carries these edits but its
  detailed routing stopped with DRT-1231.
- The top's tree scales by 1.9 between SS and FF and the partition's by 1.5, so the top cannot
  sit on the partitions at both corners. It is balanced at SS, which costs hold buffers.
- The command lane: synthesis drops the zero flops, so the bits do not pass a matching XOR
  cell. The window holds in F1, but the literal bit-to-clock skew at the ports reaches
  62.1 ps in one lane.
- A rebuild of both levels from a clean checkout with `make signoff` has not been run. make
  restarts stages by file dates, not by their inputs' content, so it rebuilds from the first
  stage whose inputs were touched.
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
| `make place-top cts-top route-top final-top` | the top from synthesis to GDS on the routed partition's views |
| `make signoff` | both levels to GDS, then `signoff run` on each level and the own checks (`tests/signoff.sh`); hours, outside CI |
| `tests/scan/run.sh BLOCK --odb DB` | the scan shift simulation of a level's netlist |
| `python3 scripts/flat_timing.py` | flat timing of both levels with the clock, lane and command-lane figures |
| `python3 scripts/block_figures.py FIGURE` | SLVT share, utilization, channel widths and the power ratio |
| `make model` | the Murphi models of the scheduling protocol (outside CI) |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases/` |

Results go to `build/`, which you can make a link to a cache folder. Sign-off, the flow and the
own scripts use only the ASAP7 kit as installed with OpenROAD-flow-scripts.
