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

![bgs_top routed (run T28R, after its ECO): the four partitions along the south edge, the SRAM band above them, the activation store, drain, command queues and register file in the band under the north pin field](doc/images/bgs_top_t28r_routed.png)

## Status

Both levels of the current RTL are signed off: the partition C18H and the top T30H each end
`SIGNOFF PASS` in a recorded run (T30H at commit `31382e4`; the earlier top T28R at `6de9475`).
`make signoff` rebuilds the partition of record from the committed files (C19H, equal to C18H
in every recorded figure, `SIGNOFF PASS` under `--release`), but not the top: T30H came from
T28's global routes, an earlier retune and `flow/bgs_top/patch_t30.sh`, which make does not
run, so the top figures in [runs/signoff.csv](runs/signoff.csv) are T30H's, and no top that
make builds has been signed off (see Open). The top's floorplan now raises the inner rows'
command-queue SRAMs (T33), after the top that make built before (T31) stalled in detailed
routing over channel 1's queue SRAM. The block still misses three of its own targets, which
sign-off does not judge: the idle power ratio at SS, the core_clk skew across the block and
the command window's duty-cycle tolerance; each stands with its figure in
[signoff/pending](signoff/pending). Release 1.0 has not been made (see Release below).

- Reset mends: the RTL took four mends after its freeze, each for a failing case that the
  bench now reproduces (commits `3e519fd` and `938dc3b`, with the bench at `c7a4a98` and the
  power-up test `tests/powerup/run.sh` at `c6ed05c`): a core reset pulse of one cycle or less
  gave each bank group a fifth descriptor credit; the AXI slave took accesses between
  `cfg_rst_n`'s fall and its internal reset and never answered them; at power-up cfg_clk
  could stop before both cfg reset registers held the reset; and STATUS showed a channel idle
  for one cycle three cycles after the recovery PREA. Both levels were built again on that
  RTL ([runs/reset_mend.rst](runs/reset_mend.rst)).
- Partition: C18H is the partition of the current RTL: C18 built from synthesis (flow at
  commit `3e519fd`, eight routing passes to 0 violations), then the ECO's hold scope at a
  10 ps margin (commit `20fa474`: 68 flavour swaps and 48 delay cells, 96 nets routed again to
  0 violations in 13 minutes). `signoff run signoff/bgs_channel.toml --release` on C18H (at
  commit `20fa474`) ended `SIGNOFF PASS bgs_channel: 28 passed`, with DRC, LVS, routing,
  equivalence with a synthesis repeated from the same RTL (the first was removed by a make
  run, see the record), crossings, IR drop (0.26%), bench (20 of 20), gatesim (24 of 24),
  coverage and mutants among them, setup met and hold +1.0 ps at FF in both modes. The
  partition has no row in [signoff/pending](signoff/pending). The routed C18 alone missed
  shift-mode hold at FF by 4.2 ps on 25 boundary inputs. A recorded run, `signoff run
  signoff/bgs_channel.toml --record` at commit `405c8ba`, ended `SIGNOFF PASS bgs_channel: 27
  passed`, and its figures are in [runs/signoff.csv](runs/signoff.csv).
- Top: T28 is the top of the current RTL, built from synthesis on C18's tree-stage views
  (flow at commit `bfb8023`, twelve threads) and routed to 0 violations in 14 passes. T28R is
  its ECO, the top of record until T30H. `make eco-top` (TOP_THREADS=10) at commit `bfa0a20` gave T28I:
  the partitions take C18H's abstract, 15 slow clock leaves are split, hold is repaired at SS
  and FF, and 1,232 nets were routed again to 0 violations; its second pass did not route, so
  its first pass stood. `flow/bgs_top/patch_t28r.sh` at commit `6de9475` then took T28I to
  T28R outside make: the second pass again with setup repair and the slew buffers (T28M), two
  splits of a lockup latch's scan path across the die and one of three far repeaters (T28N to
  T28P), and one delay cell on the shift-mode leg of the cfg clock mux (T28R), each routed to
  0 violations. `signoff run signoff/bgs_top.toml --record` on T28R (twelve jobs, at commit
  `6de9475`) ended `SIGNOFF PASS bgs_top: 30 passed`: setup +9.8 ps (SS) and hold +5.8 ps
  (the shift-mode output hold at `cfg_clk_out`, FF) at worst over both modes and three
  corners, no pin over the slew limit, DRC, LVS and routing clean, bench (32 of 32), gatesim
  (24 of 24), coverage (100%), mutants (26 of 30, 19 of 20 in control), the project faults (8
  of 8), equivalence, crossings, IR drop, the clocks and the levels check; its figures are in
  its record (runs/signoff.csv now holds T30H's). T28I's recorded run (at `498cb7a`) had missed setup by
  30.7 ps, hold by 18.6 ps at SS and 14.2 ps at FF, the shift-mode output hold at
  `cfg_clk_out` and slew on 11 pins ([runs/reset_mend.rst](runs/reset_mend.rst), sections T28I
  to F8). Flat timing F8 on T28P and C18H meets setup and functional hold at SS and FF, but
  the drain's late returned-word clocks keep the core_clk skew across the block at 193.1 ps
  at SS, so the top's tree stage still needs the bound on a gate's routed input wire and a
  new route.
- Next top: T30 is T28's route stage run again from T28's global routes with the new clock
  retune (commit `c2465c6`), routed to 0 violations. `make eco-top` on T30 (T30E, commit
  `061b09f`) ran both passes to 0 violations and met the shift-mode output hold at
  `cfg_clk_out` with the shift session's new scan_clk leg delay; `flow/bgs_top/patch_t30.sh`
  then took it to T30H (three far drivers split, two cells upsized, two scan inputs delayed,
  one lockup-latch scan path upsized), whose slack and electrical items pass alone (setup
  +14.4 ps, hold +6.1 ps). `signoff run signoff/bgs_top.toml --record` on T30H (twelve jobs,
  at commit `31382e4`) ended `SIGNOFF PASS bgs_top: 30 passed`, setup +14.4 ps and hold
  +6.1 ps at worst, and its figures now stand in [runs/signoff.csv](runs/signoff.csv); T28R's
  are in its record. T30H is the top of record. Flat timing F10 on T30H gives a block skew of
  142.2 ps at SS and 115.2 ps at FF (F8 on T28P: 193.1 and 173.5 ps), the scan lockup latches
  on the falling edge the latest. The hand-off views were built for T28R, not yet for T30H,
  and the power ratio was last measured on T28R (P8).
- Block figures: flat timing F5 and the block figures run P5, both on T21E and C17H at commit
  `c56f793`, give most block-level figures below; they rest on the RTL before the reset mends.
  The power ratio also comes from P6 on T22 and C17H at commit `9ae97f1`. P5 and P6 timed
  power with the typical Liberty (TT, 0.7 V, 25 C); `scripts/block_figures.py` now takes the
  specification's corner, SS at 0.63 V and 100 C (commit `5688dca`). Run P7 on the routed C18H and T28 (before its ECO), at SS, gives 23.31%:
  15.45 of 66.29 mW, of which 8.8 mW is leakage when idle; P8 on C18H and T28R gives 23.36%.

Bench, mutant and coverage figures come from sign-off runs on the commits named in
[runs/](runs/). The SRAMs have typical views only, so every figure that rests on them is an
estimate.

RTL freeze: the RTL was frozen at commit `7948752`. Four changes have been made since, each
with its reason: commit `c496156` makes the divider wait for cfg_reset before it stops, after
sign-off's gate-level simulation of the top's layout netlist failed every test from one random
start state; commit `0e4ac54` gates the partition's wide boundary registers on their valid
bits, as the specification's clock tree plan states, after run P2 measured the idle power at
24.94% against 15%; and the merge `2dc5e70` (commits `21d23d1` to `86a2060`) gates the top's
units at root clock gates on their own valid, credit and busy registers, after run P4 found
the top keeping 7.34 of its 11.05 mW when idle; and commits `3e519fd` and `938dc3b` mend the
resets and STATUS idle after the four failing cases under Status. Bench (32 of 32), coverage (100%) and mutants
(26 of 30 at the bar) were run again on that RTL, and `tests/equiv/top_gates.py` proves each
gated unit's ports equal to the ungated unit's. A later change to `rtl/` needs a reason from a report, a review or a failing test,
named in its commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per 1 KB row, worst unit, R = 8 | at most 256 | 256.0 | bench `+test=workload` |
| R = 4 at read latency 16 | full rate | 256.1 | bench `+test=r4_rl16` |
| Bench runs | all pass | sign-off's bench 32 of 32 items and gatesim 24 of 24 on the routed top (T28R, after its ECO), 20 of 20 and 24 of 24 on the routed partition (C18H); `reset_credits` runs in coverage and mutants | T28R, C18H |
| Coverage | 90% of lines and branches | 100% of lines and branches, both levels | coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | top: 26 of 30, 19 of 20 (T28R's sign-off run, bench with `reset_credits`); partition: 29 of 30, 20 of 20 (bench at commit `6f2f473`); 28 of 30, 18 of 20 on C14's bench | T28R, [runs/bench_mutants.rst](runs/bench_mutants.rst), C14 |
| Partition cells | 52,000 bar (26,000 planned) | 47,300 at synthesis | C14 |
| Top's own cells | 32,000 bar (16,000 planned) | 18,295 at sign-off's count (buffers and ties aside); 31,092 standard cells routed, with the tree, hold and slew repair and the ECO | T21E, P5 |
| Partition utilization | 58% | 58.3% at synthesis (6,184.0 um2 of 10,602.6 um2, the figure the target is read against); 65.5% placed, 71.3% after the tree, 71.4% routed ([runs/area_by_stage.rst](runs/area_by_stage.rst)) | C16 |
| Channels between partitions | at most 12 um | 11.664, 11.880, 11.664 um | P5 (T21E) |
| Outline | about 3:1 | die 486.216 x 161.46 um (78,504 um2, 3.01:1), routed; partition 109.296 x 98.28 um (10,742 um2) | T21E, C17H |
| SLVT share | at most 32% | 20.16% partition, 21.83% top, 20.38% block (T21E); 19.87% top, 20.12% block (T22) | P5 (C17H, T21E), P6 (C17H, T22) |
| Partition setup, routed (SS) | no violation | none (worst slack 0, a latch) | C18H, C17H |
| Partition hold, routed | no violation | +1.0 ps at FF in both modes | C18H |
| Top setup and hold, routed | no violation | setup +14.4 ps and hold +6.1 ps at worst over both modes and three corners (T30H, recorded sign-off); setup +9.8 ps (SS), hold +5.8 ps (shift-mode output hold at `cfg_clk_out`, FF) on T28R; setup -222.0 ps before its ECO (T28) | T30H, T28R, T28 |
| Top IR drop | 1.5% of the 2.5% budget | 1.23% (VDD), 1.08% (VSS), at `u_cmdq1`'s SRAM | T28R |
| DRC, LVS, routing of the top | clean | DRC (sign-off's sampled windows), LVS and routing clean | T28R |
| Strobe insertion and spread at the capture flops, 16 lanes | 120 ps, 25 ps | at most 103.2 ps, spread at most 11.3 ps (SS); at most 56.8 ps, spread at most 4.6 ps (FF) | F5 |
| core_clk insertion to partition flops, skew in a partition (SS) | 595 ps, 80 ps | 455.4 to 527.5 ps, 61.2 ps | F5 |
| core_clk skew across the block | 100 ps | 142.2 ps at SS and 115.2 ps at FF on T30H after its ECO (F10), 135.1 and 94.1 ps on T30 before it (F9), the scan lockup latches on the falling edge the latest, a miss; 193.1 and 173.5 ps on T28P (F8); 84.8 ps at SS, 86.9 ps at FF on T21E | F10, F9, F8, F5 |
| cfg_clk insertion (SS) | 420 ps | 339.5 to 360.5 ps | F5 |
| Lane data-to-strobe slack, 16 lanes ([doc/lane_table.rst](doc/lane_table.rst)) | no violation with data valid 150 ps either side of each strobe edge | setup +118.6 ps, hold +56.9 ps worst (SS); +118.8 and +94.4 ps (FF) | F5 |
| Command window before and after ck_out, bit-to-clock skew (SS) | 380 ps, 60 ps | at least 380.5 ps before and 403.4 ps after, skew 31.0 to 32.7 ps (T28P); 384.0 and 383.1 ps on T22 | F8 (T28P, C18H), F6 |
| Duty-cycle error of core_clk that the command window takes (SS) | 80.5 ps (the plan's command lane table) | 0.5 ps on ca0 (0.5 to 4.3 ps on the four lanes), a miss: the window is closed with an ideal core_clk; 3.1 ps on T22 | F8 (T28P, C18H), F6 |
| Partition IR drop | 1.0% of the 2.5% budget | 0.26% (1.84 mV) | C18H |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS under `--release`, 28 groups | C18H |
| Partition power, full-load window | | 15.75 mW (TT) | C17H |
| Idle to full-load standard-cell power (SS, 0.63 V, 100 C) | at most 15% | 23.36% at SS, a miss (15.51 of 66.38 mW; the top 3.52 of 7.73 mW, each partition about 3.0 of 14.7 mW) on C18H and T28R (P8); 23.31% on T28 before its ECO (P7); at TT: 12.03% with the top's unit clock gates on T22, 18.34% on T21E without them | P8 (C18H, T28R), P7, P6 (C17H, T22), P5 (C17H, T21E) |
| DRC, LVS, routing of the partition | clean | clean, and no pin over the slew limit | C18H |

Closed: the specification, interface and review table; the Murphi models (`make model`); the
reference model and bench cases; the RTL at full size, frozen, with its reset mends and
their tests (the bench, `tests/powerup/`); the testbench with its twelve
runs, the mutant bar and full coverage, both in CI, with better tests for three of the four scheduler mutants that survived C14's draw; the four-state reset check; the
constraints of both levels and modes; the partition from synthesis to GDS with scan chains,
the planned strobe branches (listed under `[[timing.offset]]`), the command-lane cluster,
hold repair and its ECO, and its timing views with shift arcs; the scan shift simulation of
both levels and the scan-input fan-out check (`tests/scan/`); the flat timing, lane table
and command-lane script (`scripts/flat_timing.py`) and the block figures script
(`scripts/block_figures.py`), each seen to fail on its bad input; the power ratio
measurement, which now covers the top's own cells; the partition's slew limit (C17); the
hand-off views target and their read-back, with the views of C18H and T28R built and read back (14 of 14 checks on each level); the top of the current RTL after its ECO
(T28R), with setup and hold at every mode and corner, slew, routing, LVS, DRC, the clocks
group and the macro check of the partition's LEF passing sign-off (see Status for the
verdict).

Open, in the order of the next work:

- `make signoff` from a clean checkout does not run to its end. At commit `86e3c58` it was
  reported to stop in the top's ECO, in the first pass's FF hold session
  (`flow/bgs_top/eco_hold.tcl`, `GRT-0116`: global routing finished with congestion). A
  clean clone of that commit here rebuilt the partition exactly (C19 and C19H, `SIGNOFF PASS
  bgs_channel: 27 passed` under `--release`, every recorded figure equal to C18H's). Its top
  (T31) did not reach the ECO within a session: detailed routing stood at 435 violations
  after twelve passes, the last four 10 to over 26 minutes each, and more than half of the
  violations lay over and beside channel 1's command-queue SRAM (`u_cmdq1`), most on M6,
  where the write data of `u_obuf6` and `u_obuf7` crossed it to their SRAMs' pins. The ECO's global routing routes only the nets
  whose wires it destroyed, around every other net's wires, so the reported overflow is that
  of the touched nets; which nets overflowed is not known, since T31's ECO did not run. The
  floorplan now raises the queue SRAMs of the two inner rows (T33), which takes those routes
  under the queue on M2 and M4 (107 violations after six passes, against T31's 889, none of them over the queue);
  T33's detailed routing is recorded as far as it ran, and its
  ECO, sign-off and a `make signoff` on it have not been run
  ([runs/clean_signoff.rst](runs/clean_signoff.rst)).
  Also open: `make eco-top` at commit `0b3f9e0` on T28 (t29) stopped in its first pass's
  routing (2 violations after 24 passes, then DRT-0218 when held nets near them were
  released), as T28I's second pass had, while on T30 (T30E) both passes routed clean; the
  release of held nets in `flow/lib/eco_route.tcl` still stops the router whenever a first
  attempt leaves violations, and the last misses of an ECO still take a patch script
  (`flow/bgs_top/patch_t30.sh`, T28R's `flow/bgs_top/patch_t28r.sh`), outside make.
- The core_clk skew across the block: 142.2 ps at SS and 115.2 ps at FF on T30H (F10), 135.1
  and 94.1 ps on T30 before its ECO (F9), against 100 ps; 193.1 and 173.5 ps on T28P (F8). The
  ECO's own tree edits (leaves moved and split) moved the latest sinks later again. The tree stage balances on
  placement estimates that came out up to 107 ps early for the two-gate branches of the drain
  and the activation store; the global routes read within 31 ps of routed (G1). The route
  stage now tunes the tree again on the global routes (`flow/bgs_top/clock_retune.tcl`), and
  T30 is T28's route stage run again with it. At SS the latest sinks of T30 are scan lockup
  latches on the falling edge, 35 ps after the rising edge that the retune timed; the retune
  now times them on the falling edge, which has not been through a route yet. An ECO on
  T28R's wires alone could not reach 100 ps (S1: 113.1 and 118.5 ps at best). Records:
  [runs/reset_mend.rst](runs/reset_mend.rst), sections S1 to F9.
- The top's hold cells are still counted in thousands, though fewer: 1,812 buffers after
  T26's tree, with the SRAMs on a trunk of their own (T25, on the register tree: 3,333, with
  927 SRAM inputs under the 15 ps margin before repair against T26's 27). Most of T26's go to
  the top's inputs (`act_data` into the activation store's 128 write registers, the AXI
  address and data inputs) and to the cfg_clk parameter copies in `u_regs`.
- Flat timing F8 on T28P and C18H misses shift-mode hold at FF where sign-off, which times
  the top alone, meets it: -34.6 ps at `cfg_clk_out` against flat timing's own reference
  register (sign-off's shift constraints take another), and -7.6 ps from `u_cmdq0/descriptor[18]`
  into `u_ch0/desc_data_q[18]` across the partition's boundary. T28R's extra cell on the
  shift-mode cfg_clk leg has not been through flat timing.
- The command window meets on every lane in F8 (at least 380.5 ps before and 403.4 ps after
  ck_out at SS, skew 31.0 to 32.7 ps), with the bits now early rather than late: the top's
  route stage delays each bit by an HB2 and an HB1 cell, derived from F5 (specification,
  command lane timing).
- Mutant survivor 16 (`next_bank` reloaded every cycle in group 2): complete k-induction
  proofs show the loop of bank-group unit and scheduler equal to the same loop around the
  mutant at every output, and the hold rule that the earlier scheduler proof assumed, under
  two rules of the partition's interface (descriptors only on a credit, lane words only for
  a granted read) ([runs/survivor16.rst](runs/survivor16.rst)). Those rules are not proven
  for the top's command queue and DRAM model, and sign-off's proof, which allows any input at
  the partition's pins, cannot settle the mutant, so it stays a survivor.
- The idle power ratio misses at the specification's corner: 23.31% at SS, 0.63 V, 100 C on
  C18H and T28 (P7). Leakage is 8.8 of the idle window's 15.45 mW, 6.9 mW of it in SLVT
  cells (the partitions' combinational cells 4.13 mW, their clock trees 2.00 mW). Swapping
  the partitions' SLVT logic to LVT alone would give about 19%, so 15% takes both levels
  rebuilt with LVT ahead of SLVT in synthesis and in the tree
  ([runs/reset_mend.rst](runs/reset_mend.rst)). P8 on C18H and the signed-off T28R gives
  23.36% (15.51 of 66.38 mW).
- Hand-off views: not yet built for T30H, the top of record. Built for C18H and T28R and read
  back, 14 of 14 checks on each level (the
  worst slack of each mode at SS and FF equal to sign-off's), at commits `09eb06e` and
  `0b3f9e0` ([runs/reset_mend.rst](runs/reset_mend.rst), section Views of C18H and T28R). The
  top's Liberty carries no arcs for the AXI ports or cfg_clk_out.
- The shift session of the ECO now delays the cfg clock mux's scan_clk leg until
  cfg_clk_out's shift-mode output hold has 20 ps at FF (commit `0b3f9e0`, T28R's mend), in
  place of delay cells in front of the port buffer; T30E met it at sign-off's slack items
  without a patch.
- The command window takes 0.5 ps of core_clk duty-cycle error at SS on T28P (F8, as on T28G
  in F7; 3.1 ps on T22 in F6), against the 80.5 ps of the plan; the specification and the integration notes
  say so, and `scripts/flat_timing.py` checks each lane's tolerance against 80.5 ps.
- Both levels are larger than planned, mainly from the groups' MACs and staging stores;
  `STAGE_ELEMS` stays at 48 because at 40 the R = 4 run falls to 270 cycles a row
  ([runs/stage_elems.rst](runs/stage_elems.rst)). The partition's growth from synthesis to
  routing is split by cause in [runs/area_by_stage.rst](runs/area_by_stage.rst).

## Release

Release 1.0 has not been made. It needs `make signoff` in a clean clone to end with both
levels at SIGNOFF PASS under `--release`, or with only misses that three attempts could not
fix, the views and their read-backs passing, and the lane table and power ratio measured on
the released databases.

## Hand-off views

`make views` writes each level's views to `build/views/LEVEL/`: the GDS, an abstract LEF with
pins and obstructions, Liberty at SS, TT and FF (one session a corner, from the functional
constraints without port drivers), the netlist with and without supply pins, SPEF for each
corner, the written SDC for each mode and corner, and `MANIFEST.txt` with each file's size,
checksum, run and commit. `tests/views/readback.sh LEVEL` times the netlist, SPEF and SDC in
OpenSTA at SS and FF against the sign-off run (within 1 ps), reads the LEF in OpenROAD with
the kit's technology LEF, and compares the Liberty's pins with the LEF's and the netlist's.
Chip integration is described in [doc/integration.rst](doc/integration.rst).

## Building and testing

You need the tools of the ASAP7 flow on this machine: `signoff` (the project's sign-off
command, which this project needs), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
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
| `make signoff` | both levels to GDS, then `signoff run --release` on each level, the views with their read-back, and the own checks (`tests/signoff.sh`); hours, outside CI |
| `make views` | the hand-off views of both levels in `build/views/` |
| `tests/views/readback.sh LEVEL` | the read-back of a level's views |
| `tests/equiv/survivor16.sh` | the conditional proof for mutant survivor 16 |
| `tests/equiv/hold_rule.sh`, `tests/equiv/survivor16_loop.sh` | the proofs of group 2's hold rule and of the unit and scheduler loop against mutant 16, under the partition's interface rules |
| `python3 tests/equiv/top_gates.py` | the proofs that the top's unit clock gates leave each unit's ports as they were before the gates (`--patch tests/cases/top_gates_bad.patch` must fail) |
| `scripts/area_by_stage.tcl`, `scripts/gate_arrivals.tcl` | area by stage and cause, and clock arrival at the top's clock gates |
| `tests/scan/run.sh BLOCK --odb DB` | the scan shift simulation of a level's netlist |
| `python3 scripts/flat_timing.py` | flat timing of both levels with the clock, lane and command-lane figures |
| `python3 scripts/block_figures.py FIGURE` | SLVT share, utilization, channel widths and the power ratio |
| `make model` | the Murphi models of the scheduling protocol (outside CI) |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases/` |

Both levels run at twelve threads in every stage (`CHANNEL_THREADS` and `TOP_THREADS` in the
`Makefile`), since the placer's and router's results repeat exactly only at one thread count.
The proofs in `tests/equiv/` also need SymbiYosys. Results go to `build/`, which you can make a
link to a cache folder. Sign-off, the flow and the
own scripts use only the ASAP7 kit as installed with OpenROAD-flow-scripts.
