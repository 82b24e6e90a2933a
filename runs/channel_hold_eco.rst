Partition shift-mode hold by ECO (C17H)
=======================================

C17 missed hold at FF in shift mode by 4.3 ps on 22 endpoints, the worst from the input
``fetch_credit[3]`` into ``fetch_credit_q[3]``. The shift mode's input budgets count from
the mean arrival of scan_clk, which lies earlier than the branch of these registers, and
the flow repairs hold in the functional mode's constraints only. The partition ECO keeps
25 ps of hold at FF in the functional mode on every boundary input, for about 12 ps in shift
mode, but its default scope then only swapped threshold voltages. The input buffer and the
hold cell on ``fetch_credit[3]`` were in the slowest flavour already, so the port was left
short without a message.

The fix
-------

``flow/bgs_channel/eco.tcl`` has a new scope, ``hold``, now the default of ``make
eco-channel``. After the flavour swaps, each boundary input whose hold at FF is still under
the 25 ps margin gets a delay cell in front of its worst endpoint's D pin, the least of HB1
to HB3 that meets the margin while setup at SS keeps 10 ps. The swapped cells keep their
wires, and the delay cells' nets are routed by ``eco_route_changed``
(``flow/lib/eco_route.tcl``, record ECO routing of the changed nets only), which holds the
wires of every other net. The ECO runs on three threads, pinned in the ``Makefile``.

C17H is that ECO on C17's routed partition::

    ECO: 160 boundary inputs slowed for hold
    ECO: 110 delay cells on boundary inputs, 0 inputs still under the hold margin:
    ECO: 110 cells to place, 52019 locked
    ECO: 220 touched nets, 215 nets over changed cells released
    ECO: attempt 1 ended with 0 violations (717 s)
    ECO: 230 nets routed again (220 touched), 0 violations (717 s)

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - HB1xp67_ASAP7_75t_R
     - 59
   * - HB2xp67_ASAP7_75t_R
     - 37
   * - HB3xp67_ASAP7_75t_R
     - 14

The delay cells went on the broadcast inputs (47), the parameter registers ``par_*`` (42),
``desc_data`` (8), ``bcast_valid``, ``fetch_credit`` and ``obuf_credit`` (4 each) and one
each on ``desc_valid`` and ``par_enable``. The router's passes gave 376, 34, 26, 1, 1 and 0
violations. The partition's earlier ECO scopes rerouted most of the die for a dozen nets
(2,298 violations in the first pass on C14).

Sign-off
--------

``signoff run signoff/bgs_channel.toml --record`` on C17H, beside T17's detailed routing:

.. list-table::
   :header-rows: 1

   * - Figure
     - C17
     - C17H
   * - Worst hold at FF, shift mode
     - -4.3 ps, 22 endpoints
     - +4.1 ps (``stat_refused[2]``, inside the partition)
   * - Worst hold at FF, functional mode
     - met
     - +4.1 ps
   * - ``slack`` group
     - fail
     - every item passes; the pending row is removed

The first whole run (``--record``, which wrote the figures in ``runs/signoff.csv``) passed
26 groups and failed ``slack`` only on the pending row, which named a miss that no longer
failed::

    FAIL  slack        39 of 40 items passed, 1296 s
            fail pending/hold/shift/FF: nothing fails under the pending row bgs_channel:slack:hold/shift/FF: remove the row

With the row removed, ``signoff run signoff/bgs_channel.toml --release`` on the same
database (three cores, 46 min) signed the partition off::

    SIGNOFF PASS bgs_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Among the 28 groups are DRC, LVS, routing, equivalence, crossings, IR drop, bench (20 of 20),
gatesim (24 of 24), coverage, mutants, the outline goal and the release's comparison with
the recorded figures. Mutant survivor 16 stays listed. The partition has no row left in
``signoff/pending``.

Views
-----

``make views-bgs_channel VIEWS_THREADS=3 VIEWS_RUN=C17H`` wrote the partition's 16 view files
and their manifest from C17H, and ``tests/views/readback.sh bgs_channel`` passed 14 of 14
checks. The worst slack of each mode and corner read back from the netlist, SPEF and SDC
equals sign-off's to the picosecond::

    readback: pass: hold shift FF: read back 0.004071 ns, sign-off 0.004071 ns
    readback: pass: hold func FF: read back 0.004136 ns, sign-off 0.004136 ns
    readback: pass: bgs_channel_ff.lib: 842 pins equal to the abstract's
