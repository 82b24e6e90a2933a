``make signoff`` from a clean checkout: C19, C19H and T31
=========================================================

``make signoff`` was reported to stop in a clean checkout of commit ``86e3c58``: the top's
ECO ended in its first pass's FF hold session (``flow/bgs_top/eco_hold.tcl``) with
``[ERROR GRT-0116] Global routing finished with congestion``, so neither level reached
sign-off. To reproduce it, the repository was cloned at ``86e3c58`` into a folder of its own
with an empty ``build/``, on a machine whose build folder was empty, and ``make signoff`` was
started there at 03:35 UTC with the Makefile's thread counts (twelve, three for the
partition's ECO). ``make synth-top`` ran beside it in the same clone from 03:36 (the same
rule, which the later make then took as built), so that the top's synthesis did not wait for
the partition.

C19 and C19H: the partition
---------------------------

The partition was built from synthesis to GDS (C19), then its ECO (C19H), with the same
figures as C18 and C18H at every step read:

- detailed routing: passes of 16,048, 2,583, 2,042, 67, 37, 22, 22 and 0 violations in
  4,518 s on twelve threads (C18: the same counts);
- the ECO's hold scope at 10 ps: 48 delay cells, 96 touched nets, 104 nets routed again to 0
  violations in 872 s on three threads.

``signoff run signoff/bgs_channel.toml --release -j3``, in the clone, with its output in a
folder of its own outside it, on C19H (05:46 to 06:50 UTC)::

    SIGNOFF PASS bgs_channel: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Its figures equal the partition's rows of ``runs/signoff.csv`` (C18H's recorded run at
``405c8ba``) in every recorded figure, at the file's precision: setup slack 0, hold +1.012 ps, 15.831 mW, 7,571.7 um2 of cells,
244,712 um of wire, 46,708 cells at synthesis, 32,393 timed endpoints. So the partition of
record rebuilds from the committed files.

T31: the top that ``make signoff`` builds
-----------------------------------------

``make signoff`` places, clocks and routes the top on the views of the partition after its
ECO (``TOP_VIEWS=eco``, the Makefile's default). T28, the top under T30H, was built on the
partition's tree-stage views (``TOP_VIEWS=cts``), and T30 is T28's route stage run again from
T28's own global routes with the retune of commit ``c2465c6``; the route stage now runs the
retune of commit ``f8784fd``, and T30H's last edits are in ``flow/bgs_top/patch_t30.sh``,
which make does not run. T31 is therefore a top of its own, not T30H again. Read from its
logs:

- stage times: floorplan to placement 8 min, tree stage 18 min, global routing 20 min,
  retune and five repair sessions 12 min;
- the tree stage's report at SS on placement estimates: top registers 384.2 to 539.4 ps
  (92.1 ps among them, over the clock plan's 80 ps), core_clk skew across the block 123.9 ps,
  setup -127.3 ps on 27 endpoints; slew over 320 ps on the cfg-side registers of ``u_obuf7``
  and the column gates of activation bank 2 (up to 20.1 ps over). The stage's report marks
  these ``FAIL``; make does not stop on it;
- global routing with no overflow (M6 the fullest at 33.51%);
- the retune: 14 delay buffers in front of early gates, the block skew estimate 114.5 ps at
  SS and 94.9 ps at FF;
- the repairs on the global routes: 16 buffers for setup, then 842, 131, 270 and 20 hold
  buffers (functional FF, shift SS, shift FF, functional FF).

A fresh global routing of the repaired database (``5_1_grt.odb``, the input of detailed
routing), as the ECO's hold session runs it on the whole die but with congestion allowed
(``scripts/grt_probe.tcl``, in a session of its own on two threads; run twice, with the same table), ended with no overflow either (M6 at 34.06%, 34,145
nets). Whatever overflows in the ECO's global routing comes after the route stage's
repairs: from the ECO's edits or from what detailed routing leaves.

T31's detailed routing converges more slowly than T28's (14 passes to 0 violations): 23,638,
7,455, 5,666, 1,702, 1,055, 889, 845, 765, 696, 610, 502 and 435 violations after its first
twelve passes, six to ten minutes a pass from the fifth on (09:30 UTC). The run was stopped
there, before its ECO, since it could not reach the ECO's global routing before the end of
the working session; the reported stop in ``eco_hold.tcl`` is therefore not reproduced here, and no
change to the ECO was made without its congestion report. Not run: T31's ECO, its sign-off
and the own checks of ``tests/signoff.sh``.
