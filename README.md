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

The design is not signed off. The partition has been routed to GDS and taken through a whole
`signoff run` (run C9, on commit `2acd356`): 23 checks pass, including routing, DRC, LVS,
equivalence, gate-level simulation, crossings, IR drop and power, and slack, clocks and
electrical are open with their misses in [signoff/pending](signoff/pending). The top has been
through its clock tree and global routing on the views of run C5 (run T6); its detailed
routing, GDS and sign-off run are the next work. Run F1 is flat timing of the top at global
routing with the routed partition: the partition carries extracted parasitics and the top
none, so its figures are estimates ([runs/flat_timing.rst](runs/flat_timing.rst)). Bench, mutant and coverage figures come from
`signoff run --only` on commit `451b56b`. The SRAMs have typical views only, so every figure
that rests on them is an estimate.

RTL freeze: the RTL is frozen as of commit `7948752`, the last commit that changed `rtl/`.
A later change to `rtl/` needs a reason from a report, a review or a failing test, named in
its commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per 1 KB row, worst unit, R = 8 | at most 256 | 256.0 | bench `+test=workload` |
| R = 4 at read latency 16 | full rate | 256.1 | bench `+test=r4_rl16` |
| Bench runs | all pass | 12 of 12 on RTL, and on the synthesized and routed partition netlists | C9 |
| Coverage | 90% of lines and branches | 100% of lines and branches, both levels | coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | mutants |
| Partition cells | 52,000 bar (26,000 planned) | 47,063 at synthesis | C9 |
| Top's own cells | 32,000 bar (16,000 planned) | 21,711 placed | T5 |
| Partition utilization | 58% | 58.1% at synthesis, 71.3% routed | C9 |
| Channels between partitions | at most 12 um | 11.664, 11.880, 11.664 um | T6 |
| Outline | about 3:1 | die 486.216 x 159.30 um (3.05:1), partition 109.296 x 98.28 um | T6 |
| SLVT share | at most 32% | 21.2% partition, 15.6% top, 20.4% block | C9, T6 |
| Partition setup, routed (SS) | no violation | -101.0 ps on 12 endpoints (boundary inputs, one scan input) | C9 |
| Partition hold, routed | no violation | none in func at SS, TT and FF; -103.2 ps removal of `rst_n` in shift | C9 |
| Strobe insertion and spread at the capture flops, 16 lanes | 120 ps, 25 ps | 56.6 to 65.4 ps, spread at most 7.4 ps (SS); 32.8 to 40.4 ps (FF) | F1 |
| core_clk insertion to partition flops, skew in a partition (SS) | 595 ps, 80 ps | 400.3 to 497.6 ps, 74.3 ps | F1 |
| core_clk skew across the block, cfg_clk insertion (SS) | 100 ps, 420 ps | 212.6 ps (top flops up to 612.9 ps), 332.2 ps | F1 |
| Lane data-to-strobe slack, 16 lanes ([runs/lane_table.rst](runs/lane_table.rst)) | no violation at 150 ps | setup +66.2 ps, hold +76.4 ps worst (SS) | F1 |
| Command window before and after ck_out, bit-to-clock skew (SS) | 380 ps, 60 ps | 500.7 and 447.3 ps; 17.6 ps without the duty error, 58.8 to 62.1 ps at the ports | F1 |
| Flat setup and hold, func (SS / FF) | no violation | -90.0 / 0.0 ps setup, -321.2 / -219.7 ps hold (`cfg_phase` from the divider) | F1 |
| Partition IR drop | 1.0% of the 2.5% budget | 0.42% | C9 |
| Partition power, full-load window | | 17.6 mW (TT) | C9 |
| Idle to full-load standard-cell power | at most 15% | not measured: the top's own cells get no activity in the script's simulation | |
| DRC, LVS, routing of the partition | clean | clean | C9 |

Closed: the specification, interface and review table; the Murphi models (`make model`); the
reference model and bench cases; the RTL at full size, now frozen; the testbench with its
twelve runs, the mutant bar and full coverage, both in CI; the four-state reset check; the
constraints of both levels and modes; the partition from synthesis to GDS with scan chains,
the planned strobe branches, the command-lane cluster and hold repair, and its timing views
with shift arcs; the scan shift simulation of both levels and the scan-input fan-out check
(`tests/scan/`), which pass on the routed partition; the flat timing, lane table and
command-lane script (`scripts/flat_timing.py`) and the block figures script
(`scripts/block_figures.py`), each seen to fail on its bad input.

Open, in the order of the next work:

- The top's detailed routing, GDS and whole sign-off run, on the views of the routed
  partition. On the old views the top's tree misses the plan: cfg_clk reaches its flops at
  up to 570 ps against 420 ps, the divider's early tap gives `cfg_phase` a hold miss of
  225 ps, and hold repair stopped after 12,518 buffers ([runs/top_route.rst](runs/top_route.rst)).
- core_clk skew inside the partition (112.8 ps against 80 ps in run C7), which also costs the boundary
  inputs their hold buffers and the setup misses above
  ([runs/channel_clock_tree.rst](runs/channel_clock_tree.rst)).
- The partition's port buffers on the scan and strobe ports and the slew at the strobe mux
  inputs, the shift-mode reset timing, and the lane capture flops' distance from their
  clock's mean arrival (`signoff/pending`).
- The command lane: synthesis drops the zero flops, so the bits do not pass a matching XOR
  cell. The window holds in F1, but the literal bit-to-clock skew at the ports reaches
  62.1 ps in one lane.
- The idle to full-load power ratio, and a rebuild of both levels from a clean checkout with
  `make signoff`, which has not been run yet.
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
| `make place-top cts-top route-top final-top` | the top from synthesis to GDS on the routed partition's views |
| `make signoff` | both levels to GDS, then `signoff run` on each level and the own checks (`tests/signoff.sh`); hours, outside CI |
| `tests/scan/run.sh BLOCK --odb DB` | the scan shift simulation of a level's netlist |
| `python3 scripts/flat_timing.py` | flat timing of both levels with the clock, lane and command-lane figures |
| `python3 scripts/block_figures.py FIGURE` | SLVT share, utilization, channel widths and the power ratio |
| `make model` | the Murphi models of the scheduling protocol (outside CI) |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases/` |

Results go to `build/`, which you can make a link to a cache folder. Sign-off, the flow and the
own scripts use only the ASAP7 kit as installed with OpenROAD-flow-scripts.
