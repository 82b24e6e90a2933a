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
routing) with the ECO's layer settings and congestion allowed (``scripts/grt_probe.tcl``, in a
session of its own on two threads; run twice, with the same table) ended with no overflow
(M6 at 34.06%, 34,145 nets). On that database, before detailed routing, the global router
routes every net. In the ECO it does not (next section), so this table says nothing about the
ECO's global routing.

T31's detailed routing converges more slowly than T28's (14 passes to 0 violations): 23,638,
7,455, 5,666, 1,702, 1,055, 889, 845, 765, 696, 610, 502 and 435 violations after its first
twelve passes. The passes took 14.8, 24.1, 19.7, 13.0, 6.2, 5.5, 6.1, 5.8, 5.7, 9.9, 16.0 and
15.5 minutes, and the thirteenth had run 26 minutes when the run was stopped (09:30 UTC),
before its ECO, since it could not reach the ECO's global routing before the end of the
working session. The reported stop in ``eco_hold.tcl`` is therefore not reproduced here. Not
run: T31's ECO, its sign-off and the own checks of ``tests/signoff.sh``.

The ECO's global routing
------------------------

The global router routes only the nets that have no wires, and takes the wires of every
other net as blockages. A fresh global routing of C19's routed database (``5_route.odb``)
with ``scripts/grt_probe.tcl`` (one thread) routed no net (``Routed nets: 0``) and found
145,587 M2 and 214,303 M3 resources, against 342,198 and 496,822 on the database it was
routed from (``5_1_grt.odb``, 51,405 nets routed). In the ECO's FF hold session the global
router therefore routes only the touched nets, whose wires the session destroyed, through
the room that the other nets' wires leave. Its overflow there is that of the touched nets
alone. That is where GRT-0116 comes from; which nets overflowed in the reported run is not
known here, since T31's ECO did not run.

T31's detailed routing: where it stalls
---------------------------------------

T31's route stage was run again from its ``5_1_grt.odb`` in the same clone (14:53 UTC, the
same commands and twelve threads); its first pass ended on the same count, 23,638, and it was
stopped in its second pass, since it could not end within the session. The router's reports
after its fifth and tenth passes of the first run (``5_route_drc.rpt-5.rpt`` and
``-10.rpt``) were read:

- after the fifth pass, 591 of 889 violations lay in two 10 um tiles, x 170 to 180 and
  190 to 200 um, y 110 to 120 um; after the tenth, 282 of 502 lay between x 165 and 185 um and
  y 105 and 125 um, 175 of them on M6, 26 on M5, 26 on M7, 19 on M4 and 36 on V5 and V6;
- the nets named in those 282 are mostly the write data of ``u_obuf7`` (170 times) and
  ``u_obuf6`` (144 times), then ``fetch_addr`` (35) and ``read_data`` (21).

That window is channel 1's command-queue SRAM (``u_cmdq1``, x 170.0 to 176.1 um, y 104.8 to
121.6 um) and the rows east of it, under the first activation bank's corner (x 191.6 um,
y 118.8 um). The queue SRAM and the four buffer SRAMs west of it block M1 to M4, and the
buffer SRAMs' 208 pins each lie on their east edge in 2 um gaps. T31's placement put the
write-data registers of ``u_obuf6`` and ``u_obuf7`` east of the queue (drivers at x 183.9 to
198.9 and 178.3 to 204.7 um, y 108.8 to 117.7 um), so their nets cross the queue SRAM on M6
and drop through V5 and V4 into the gaps. On the global routes before repair
(``5_1_grt_unrepaired.odb``), 560 nets had guides over x 168 to 178 um, y 104 to 122 um,
with more guide area on M6 (1,048 um2) than on any other layer. The rows east of the queue
among the densest of the top: cells covered 34.1, 36.7 and 42.0 um2 of three 10 by 5 um
tiles there (x 180 to 190 um, y 110 to 120 um; x 190 to 200 um, y 110 to 115 um) after the
repairs on the global routes, against 28.4, 29.2 and 34.2 um2 at the tree stage. Over the
die those repairs added 1,552 slew buffers and 1,263 hold buffers.

Every touched net of T31's ECO there, the route stage's remaining violations among them,
would be globally routed through this window around the other nets' wires, which is a
likely place for the reported overflow; it was not run.

T32: a soft blockage east of the queue (not kept)
-------------------------------------------------

A soft blockage from the queue SRAM's halo to the bank's halo (x 178.1 to 189.6 um, y 102.8
to 123.6 um), in a clone of commit ``14a747c`` with T31's synthesis and stamps, the
partition's views of C19H and twelve threads: placement moved ``u_obuf6``'s and
``u_obuf7``'s write-data registers to x 195.5 and 201.7 um (median), under the bank. Global
routing had no overflow (M6 at 33.49%), but 557 nets still had guides over the queue SRAM
(T31: 560), with 1,010 um2 of M6 guide (T31: 1,048). The route stage was stopped in its
retune, and the blockage was not kept. A first attempt with placement regions instead, to
hold the inner rows' buffer logic north of their SRAMs, stopped in global placement
(``GPL-0305``, the region's fixed area counted as 2,705.9 um2 against its 683.8 um2).

T33: the inner rows' queue SRAMs raised
---------------------------------------

``flow/bgs_top/floorplan.tcl`` now stands the command-queue SRAM of each inner row (channels
1 and 2, whose buffer SRAMs keep 2 um gaps) flush with the buffer SRAMs' north edge: u_cmdq1
at x 170.0 to 176.1 um, y 115.9 to 132.7 um, u_cmdq2 at x 310.8 to 316.9 um, y 115.9 to
132.7 um. The rows under each, from the SRAM row's south edge to the queue's halo, are left to
cells and to routes on every layer. The outer rows keep their queues at the row's south edge.
Run in the same way as T32 (clone of ``14a747c`` with the ``floorplan.tcl`` of the commit that
adds this section, T31's synthesis and stamps, C19H's views, twelve threads, ``make
route-top``, from 17:02 UTC):

- placement: ``u_obuf6``'s and ``u_obuf7``'s write-data registers at x 188.0 and 198.8 um
  (median), y 115.6 and 114.2 um; ``tests/check_floorplan.py --block bgs_top --stage
  3_place`` passed (0 checks failed);
- tree stage at SS on placement estimates: top registers 380.6 to 531.8 ps (88.9 ps among
  them), block skew 116.7 ps (T31: 123.9 ps), setup -130.6 ps on 32 endpoints (T31: -127.3 ps
  on 27); at FF block skew 64.2 ps and hold met;
- global routing: no overflow, M6 the fullest at 33.94% (T31: 33.51%), 749,569 um of wire
  (T31: 755,520 um), 5 min 2 s (T31: 6 min 55 s); the slew repair on the global routes found
  724 slew violations and put in 1,246 buffers (T31: 856 and 1,552), but took 2,762 s
  (T31: 666 s), so the stage took 53 min against T31's 20; why it was slower was not looked
  into;
- guides of the global routes before repair, T33 against T31: over x 168 to 178 um, y 104 to
  134 um (the queue and the rows under it), 932 nets against 1,128, 1,635 um2 of M6 against
  1,815; over x 168 to 178 um, y 104 to 122 um, 703 and 1,013 um2 on M2 and M4 against 188
  and 449, and 969 um2 on M6 against 1,048: the routes that crossed the queue SRAM on M6 now
  pass under it on M2 and M4;
- the retune: 21 delay buffers in front of early gates and 109 clock cells resized, block
  skew on the global routes 93.3 ps at SS and 99.5 ps at FF (T31: 14 and 83, 98.6 and
  94.9 ps);
- the repairs on the global routes: 26 cells for setup, which left -10.4 ps at SS on one
  endpoint (T31: +12.9 ps), then 405, 3, 38 and 0 hold buffers (T31: 842, 131, 270 and 20);
- detailed routing, from 18:42 UTC: 21,715, 5,080, 3,909, 416, 155 and 107 violations after
  its first six passes, in 17.3, 25.4, 18.0, 12.1, 5.2 and 4.8 minutes (T31: 23,638, 7,455,
  5,666, 1,702, 1,055 and 889 in 14.8, 24.1, 19.7, 13.0, 6.2 and 5.5 minutes). The router's
  report after the sixth pass (``5_route_drc.rpt-5.rpt``) puts none of the 107 over or
  beside the queue SRAM (x 165 to 185 um), 6 on M6 and 48 on M4; 49 lie at x 110 to 120 um and
  43 at x 240 to 250 um, both at y 100 to 110 um, the north ends of the channels between the
  partitions. The run was stopped by the end of the session in its seventh pass.

Not run on T33: its detailed routing to the end, its ECO, its sign-off, the own checks, and
``make signoff`` from a clean checkout of the commit that raises the queues. IR drop with the
queues raised has not been measured (the grid over them is the same: their x positions under
the M7 strap pairs are unchanged).

Placed pictures, drawn by ``flow/lib/picture.tcl`` from each run's ``3_place.odb`` (units
coloured as in the README's pictures): T31 in ``doc/images/bgs_top_t31_placed.png``, with
channel 1's queue SRAM at the row's south edge and the buffers' logic east of it, and T33 in
``doc/images/bgs_top_t33_placed.png``, with the queue SRAMs of channels 1 and 2 raised.
