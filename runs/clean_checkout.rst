``make signoff`` from a clean checkout: C15 and T15
=================================================

``make signoff`` was started in a fresh clone of the repository (``git clone`` into a folder
of its own, with an empty ``build/``), six threads (``NUM_CORES=6``), beside T14 on eight.

- The clone was made at commit ``1d31799``. Its make built the partition from synthesis to
  GDS, the threshold-voltage ECO and the three timing views (run C15), in 1 h 53 min
  (08:07 to 10:00 UTC); detailed routing took 1 h 27 min on six threads, with passes of
  15,473, 2,372, 1,872, 64, 6, 6 and 0 violations, the same as C14's on ten threads.
- When it reached the top, the run was stopped, the clone was fast-forwarded to commit
  ``e5387bd`` (the top's flow changes of this record's T14), and ``make signoff`` was started
  again. ``git diff --stat 1d31799 e5387bd`` over ``rtl``, ``flow/bgs_channel``, ``flow/lib``,
  the partition's constraints, ``Makefile`` and ``design.json`` is empty, and make took the
  partition as built.

C15's LEF and its slow, typical and fast Liberty views are byte for byte those of C14 in this
machine's working build. Its synthesis netlist differs from C14's in its header line only,
and its GDS in its stream dates.

The top (T15) then ran from synthesis through the global routes and their five repair
sessions, and its figures equal T14's at every step read: the tree stage (top registers
348.1 to 473.7 ps at SS, 66.4 ps of skew; 43 leaves moved), and the repair sessions (498
cells for slew and setup, 1,535, 12, 110 and 420 hold buffers, hold at FF +5.34 ps at the
end).

T15's detailed routing began with T14's first-pass count (27,627 violations). Since T15 and
T14 were the same design to that point, and T14's routing was not converging, T15 was
stopped by hand at 11:20 UTC to free its six threads. ``make signoff`` from a clean checkout
has therefore still not run to its end: the partition and the top through global routing
reproduce the working build; the top's detailed routing, both sign-off runs and the own
scripts in a clean clone are not run.
