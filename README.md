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

The design is not signed off. Both levels are routed to GDS and have had a whole sign-off
run, and their misses are listed with their figures in [signoff/pending](signoff/pending).

The partition figures below come from run C14, the current design's partition rebuilt from
this repository to GDS (flow at commit `a600979`,
[runs/machine_rebuild.rst](runs/machine_rebuild.rst)). The top figures come from run T12, the
top rebuilt on C14's views with wide gaps beside the outer output-buffer SRAMs (flow at
commit `5d42148`, sign-off run on commit `2ef3404`), and the block-level figures from flat
timing F3 and the block figures run P3 on T12 and C14. The top's flow has changed since T12
([runs/top_route_repair.rst](runs/top_route_repair.rst)): the partition's timing views limit
the slew at every input (commit `2936780`); the top is repaired on its global routes, one
corner and mode a session; displaced clock leaves go back to their registers before the
balance; no lockup latch feeds the early cfg_clk divider tap; cfg_rst_n is delayed into the
cfg_clk synchronizer for shift; scan_out[18] gets a port buffer; and each command bit gets an
HB2 delay cell (commits `3c2b3c9` to `b98c12b`). Run T14 took that flow to detailed routing,
which had not converged when the session ended (1,260 violations after its 18th pass, most
of the earlier ones over bank 2 of the activation store, where its 2,077 hold buffers
crowded), so no routed top has these changes yet.

- Partition: C14 is routed with no violation (seven passes, 1 h 3 min on ten threads),
  streamed to GDS and taken through the threshold-voltage ECO (`make eco-channel`, whose
  default is the flavours scope). A whole `signoff run --record` on it gives `SIGNOFF OPEN
  bgs_channel: 25 passed; open: electrical`; the open item is the pending slew row (91 pins,
  worst 0.346 ns against 0.32 ns at SS). Setup and hold pass at every corner in both modes.
  Among the passing checks are DRC, LVS, routing, gatesim (24 of 24), bench, coverage,
  mutants, rtl, equiv, crossings, clocks, power and IR drop. The scan shift simulation, the
  scan-input check and the four-state reset check pass on it. The bench gained checks after
  C14's sign-off run; on the partition, `signoff run --only lock,design,bench,mutants` passes
  with them ([runs/bench_mutants.rst](runs/bench_mutants.rst)), and T12's sign-off run used
  them.
- Top: T12 is routed with no violation (37 passes, 1 h 40 min on ten threads) and streamed
  to GDS with the partition of C14. A whole `signoff run --record` on it gives `SIGNOFF OPEN
  bgs_top: 25 passed; open: ir, slack, clocks, electrical, levels`. DRC, LVS, routing,
  gatesim (24 of 24), bench (32 of 32), coverage, mutants, equivalence and crossings pass.
  The scan shift simulation (20 chains, 35,687 flops) and the scan-input check pass on the
  routed top.
- Flat timing F3 ([runs/flat_timing.rst](runs/flat_timing.rst)) on T12 and C14 with
  sign-off's parasitics of both levels, and the power, SLVT, utilization and channel figures
  of `scripts/block_figures.py` (run P3, [runs/power_ratio.rst](runs/power_ratio.rst)) on the
  same databases, give the block-level figures below.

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
| Bench runs | all pass | sign-off's bench 32 of 32 items and gatesim 24 of 24 on the routed top (T12), 20 of 20 and 24 of 24 on the routed partition (C14) | T12, C14 |
| Coverage | 90% of lines and branches | 100% of lines and branches, both levels | coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (partition, bench at commit `6f2f473`); 28 of 30, 18 of 20 on C14's bench | [runs/bench_mutants.rst](runs/bench_mutants.rst), C14 |
| Partition cells | 52,000 bar (26,000 planned) | 47,300 at synthesis | C14 |
| Top's own cells | 32,000 bar (16,000 planned) | 21,659 placed; 32,500 routed after the tree, hold and slew repair | T12 |
| Partition utilization | 58% | 58.06% at synthesis (C9); 71.4% routed (7,567.6 of 10,602.6 um2) | C14 |
| Channels between partitions | at most 12 um | 11.664, 11.880, 11.664 um | P3 (T12) |
| Outline | about 3:1 | die 486.216 x 161.46 um (78,504 um2, 3.01:1), routed; partition 109.296 x 98.28 um (10,742 um2) | T12, C14 |
| SLVT share | at most 32% | 19.90% partition, 20.57% top, 19.99% block | P3 (C14, T12) |
| Partition setup, routed (SS) | no violation | none (worst slack 0) | C14 |
| Partition hold, routed | no violation | none, both modes, every corner (worst +3.2 ps) | C14 |
| Top setup and hold, routed | no violation | setup -43.7 ps on 1 endpoint (SS); hold -29.2 ps (SS), -50.4 ps on 395 endpoints (FF), scan SI pins | T12 |
| Top IR drop | 1.5% of the 2.5% budget | 1.71% (VSS), 1.69% (VDD), at the u_cmdq0 SRAM | T12 |
| DRC, LVS, routing of the top | clean | routing, LVS and DRC clean | T12 |
| Strobe insertion and spread at the capture flops, 16 lanes | 120 ps, 25 ps | 101.8 to 104.9 ps, spread at most 12.6 ps (SS); 55.9 to 58.3 ps, at most 6.0 ps (FF) | F3 |
| core_clk insertion to partition flops, skew in a partition (SS) | 595 ps, 80 ps | 435.4 to 516.0 ps, 66.1 ps | F3 |
| core_clk skew across the block (SS) | 100 ps | 100.8 ps (top flops 415.2 to 511.9 ps); misses | F3 |
| cfg_clk insertion (SS) | 420 ps | 345.0 to 380.4 ps | F3 |
| Lane data-to-strobe slack, 16 lanes ([runs/lane_table.rst](runs/lane_table.rst)) | no violation at 150 ps | setup +117.2 ps, hold +55.8 ps worst (SS); +118.5 and +93.4 ps (FF) | F3 |
| Command window before and after ck_out, bit-to-clock skew (SS) | 380 ps, 60 ps | 449.8 and 356.9 ps, after ck_out misses by 17.9 to 23.1 ps on all four channels; skew 61.8 to 63.0 ps without the duty error, misses | F3 |
| Partition IR drop | 1.0% of the 2.5% budget | 0.27% (VSS), 0.25% (VDD) | C14 |
| Partition power, full-load window | | 15.81 mW (TT) | C14 |
| Idle to full-load standard-cell power | at most 15% | 17.80% (13.14 of 73.83 mW); misses | P3 (C14, T12) |
| DRC, LVS, routing of the partition | clean | clean; slew limit missed on 91 pins (0.346 ns at SS) | C14 |

Closed: the specification, interface and review table; the Murphi models (`make model`); the
reference model and bench cases; the RTL at full size, frozen; the testbench with its twelve
runs, the mutant bar and full coverage, both in CI, with better tests for three of the four scheduler mutants that survived C14's draw; the four-state reset check; the
constraints of both levels and modes; the partition from synthesis to GDS with scan chains,
the planned strobe branches (listed under `[[timing.offset]]`), the command-lane cluster,
hold repair and its ECO, and its timing views with shift arcs; the scan shift simulation of
both levels and the scan-input fan-out check (`tests/scan/`); the flat timing, lane table
and command-lane script (`scripts/flat_timing.py`) and the block figures script
(`scripts/block_figures.py`), each seen to fail on its bad input; the power ratio
measurement, which now covers the top's own cells.

Open, in the order of the next work:

- The top's sign-off misses on T12 (signoff/pending): hold at FF on 395 scan SI pins (-50.4
  ps) and in shift, 432 slew pins at SS, 85 register clock pins over 60 ps at TT, one setup
  endpoint (-43.7 ps, chain 3's lockup latch into the cfg_clk divider's SI pin, which the
  ECO's setup repair could not mend), cfg_rst_n removal in shift (-36.3 ps) and the scan_out[18]
  port buffer. `make eco-top` moves the displaced clock leaves and repairs slew, setup and
  hold on the routed parasitics ([runs/top_eco.rst](runs/top_eco.rst)), but its detailed
  routing reroutes most of the die from the new global routes (14,568 violations in its
  first pass on T12), met DRT-1231 once, and on its retry held at about 1,677 violations
  (mostly M1 and M2 spacing) from its sixth pass on, so it was stopped and has no routed
  database.
- The flat timing misses of F3: setup -146.1 ps at SS from the register file's parameter
  outputs into u_ch3, where the partition's input buffer takes 848 ps behind an unbuffered
  top net (the partition's timing view gives its inputs scalar constraints and no slew
  limit, so the top's repair and sign-off do not see it; the views now carry the cells' 320
  ps limit, and run T13 showed the net buffered and the path at +419.7 ps at global routing,
  but no routed top has them yet), the command window after ck_out (17.9 to 23.1 ps short) and its
  bit-to-clock skew (up to 3.0 ps over) at SS on all four channels, and block skew 0.8 ps
  over 100 ps.
- IR drop at the top: 1.71% and 1.69% against 1.5% at the command-queue SRAM u_cmdq0 (T12),
  down from 3.46% in T8 with the straps over the SRAMs.
- The partition's slew misses (C13 and C14: 91 pins, 0.346 ns against 0.32 ns at SS, in
  g_group[2]'s staging store). `make eco-channel ECO_SCOPE=slew` upsizes the six drivers and
  reroutes their 12 nets, but its detailed routing reroutes most of the partition (2,298
  violations in its first pass; 1,369 in run slew2 with the swaps after the routing) and met
  DRT-1231 at two scan pins in both attempts, so the default stays the flavours scope.
- Mutant survivor 16 (`next_bank` reloaded every cycle in group 2) has an argument for
  equivalence at the ports in [runs/bench_mutants.rst](runs/bench_mutants.rst) but no proof,
  so it stays listed as a survivor.
- The idle power ratio: 17.80% against 15% (run P3, from 24.94% in P2 once the partition's
  boundary registers were gated). The top draws 7.0 of the 13.1 mW idle, 4.2 mW of it in
  its clock tree; its register-file parameters and the drain's offer registers are not gated.
- `make signoff` from a clean checkout has not been run to its end. In a fresh clone it built
  the partition to GDS with views byte for byte those of C14 (run C15) and the top equal to
  T14 through the global-route repair (T15), and was stopped in the top's detailed routing
  ([runs/clean_checkout.rst](runs/clean_checkout.rst)). Each stage has been run here on its
  own (C14, T12, the sign-off runs, flat timing F3 and the block figures).
- The top's detailed routing on the new flow (T14) converges slowly around bank 2 of the
  activation store. Releasing the HB delay cells for the hold sessions halved the hold cells
  (2,077 to 1,067) and left hold at FF at +11.2 ps on the global routes (T14H, not routed);
  that change is not in the flow yet. The partition's slew row would likely close with the
  same slew session on its global routes (C14R: 52 nets repaired, not routed).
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
