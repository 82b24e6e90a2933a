Survivor 16 of the channel's mutation run
=========================================

The scheduler keeps two rows for each bank group. These are the current row, whose reads it
issues, and at most one waiting row, whose bank ``next_bank`` it stores at the waiting row's
ACT. When the current row's last RD is issued, the waiting row's bank moves into
``current_bank``. Mutant 16 of the draw "all" sticks the enable of group 2's ``next_bank``
at 1, so that outside reset the register is reloaded from ``act_bank`` in every cycle.
``tests/cases/survivor16_mutant.patch`` makes the same change in the source. The reset and
the loaded data are unchanged, and the enable is always on.

Cause
-----

At the scheduler's own ports the mutant is not equivalent, because ``act_bank`` is an input.
A scratch bench, which was not kept, drove two copies of the scheduler. Group 2 was granted
rows in banks 1 and 2, and ``act_bank`` then showed bank 3. From cycle 288, the second row's
reads left the mutant as RD to bank 3 (``ca_cmd`` 0x760 against 0x740). The mutant is
therefore equivalent only when the unit holds ``act_bank`` as long as the scheduler may still
copy it. The unit does so because it reloads ``act_bank`` only while ``act_ready`` is high.
The reload takes the queue entry at ``act_ptr``, which the grant moves one cycle after the
scheduler's ACT, and ``act_ready`` is low while two rows are open. This gives the hold rule
below. Group 2's ``act_bank`` in cycle *c* equals its value in cycle *c* - 1 if any of these
holds.

.. list-table::
   :header-rows: 1

   * - Condition
     - Unit's reason
   * - ``act_req`` in *c* - 1
     - the request was registered from ``act_ready``, and the entry at ``act_ptr`` has not moved
   * - ``act_req`` in *c* - 2 and no ``act_grant`` in *c* - 2
     - ``act_ptr`` has not moved yet
   * - two rows open in *c* - 1, counted from ``act_grant`` and from every 32nd ``rd_grant``
     - ``act_ready`` is low

Method
------

Three proofs check the mutant. The first shows the scheduler equal to the mutant under the
hold rule. The second proves the rule with the bank group unit driving the scheduler. The
third compares the loop of unit and scheduler with the same loop around the mutant directly,
so that it does not rest on putting the first two together.

Scheduler under the hold rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/equiv/survivor16_miter.sv`` instantiates ``bgs_sched`` and the patched copy, renamed
``bgs_sched_mutant``. Every input is shared and free. Every register starts at any value,
and reset is held over the first three clock edges and is free after them. From then on
every output must be equal. The proof assumes the hold rule on group 2 and nothing else.
``tests/equiv/survivor16.sh`` runs three SymbiYosys tasks from ``tests/equiv/survivor16.sby``.

.. list-table::
   :header-rows: 1

   * - Task
     - Outputs
     - Engine
   * - clock
     - ``ca_ck``, with both clock edges modelled for its falling-edge flop
     - ABC's PDR
   * - ports
     - all others, on the rising edge alone (the task checks that no falling-edge flop is left)
     - k-induction of depth 4 with Yices
   * - search
     - as ports, only when ports is not proven, as a counterexample search of 40 cycles from power-up
     - ABC's bmc3

The induction is closed with invariants that the same task proves. Every register of the two
copies is equal, apart from group 2's two banks. ``act_row_low`` is compared only while the
ACT's second word is due. Group 2's current bank is equal while its row is valid, and its
next bank is equal while the waiting row is valid. A waiting row implies a current row. The
mutant's ``next_bank`` equals the previous cycle's ``act_bank``. The row count and burst
count taken from the grants equal the scheduler's own count and column of one cycle earlier.

Hold rule with the unit
~~~~~~~~~~~~~~~~~~~~~~~

``tests/equiv/hold_rule_harness.sv`` connects ``bgs_group`` to group 2 of ``bgs_sched`` as
``bgs_channel`` does. The scheduler's inputs from the other three groups and the timing
parameters are free. ``test_enable`` and ``scan_mode`` are tied low, since you hold
``scan_en`` and ``scan_mode`` low in ``func`` and return from shift only through a core
reset (Bulkhead-BGS interface, Clocks and modes). Registers power up and reset as in the
scheduler's proof. The harness asserts the hold rule in the form in which
``survivor16_miter.sv`` assumes it, with the rows counted from the scheduler's grants.

The unit's inputs are free apart from two assumptions, which the partition's interface gives.

.. list-table::
   :header-rows: 1

   * - Assumption at the unit
     - Source
   * - A descriptor comes only while the sender holds a credit, and not during reset. The
       harness counts ``desc_credit`` pulses less descriptors and clears the count with reset.
     - Bulkhead-BGS interface, Credits. The top holds no credit after reset and sends a
       descriptor only on a credit. The boundary registers delay the credit and the
       descriptor by a cycle each, which can only raise the count that the unit sees.
   * - A lane word comes only for a RD granted since the last reset. The harness adds eight
       words for each ``rd_grant`` and takes one for each lane word.
     - Bulkhead-BGS interface, Read lanes, gives eight words for each RD. The reset recovery
       holds ``lane_clear`` for RL + 12 cycles, past the burst of a RD issued before the
       reset (Bulkhead-BGS specification, Core reset).

``fetch_credit``, ``obuf_credit``, the broadcast and the lane data stay free.
``tests/equiv/gated_units.sh`` makes two changes to the elaborated netlist, which keep every
behaviour of the unit and give the solver a single clock.

.. list-table::
   :header-rows: 1

   * - Change
     - Why it keeps every behaviour
   * - The outputs of staging and of the MAC (``read_ready``, ``stage_full``, ``head_data``,
       ``result_done``, ``folding`` and ``obuf_data``) are cut and driven by free values.
     - A free value covers every value that the real blocks give.
   * - Each flop behind the unit's root clock gate is moved to ``clk`` with the gate's
       ``enable`` as its enable (``tests/equiv/gated_flop.v``), and the latch is removed.
     - With ``test_enable`` low the latch holds ``enable`` while ``clk`` is high, so a gated
       flop takes its input at exactly the rising edges that end a cycle with ``enable``
       high. The script checks that no latch and no flop on another clock is left.

The earlier attempt modelled both clock edges for the gate and ran ABC's PDR, and it had not
finished after 15 minutes. With the gate replaced, k-induction of depth 4 closes in seconds.
The same task proves these invariants together with the rule.

.. list-table::
   :header-rows: 1

   * - Invariant
     - What it tracks
   * - ``read_ptr``, ``act_ptr`` and ``tail_ptr`` follow ``head_ptr`` in this order and at
       most four entries on
     - the FIFO order of reads, ACTs and pushes
   * - the FIFO fill, ``credits_owed``, ``desc_credit`` and the sender's count add up to four
     - the descriptor credits
   * - ``rows_open`` and ``read_burst`` equal the counts taken from the grants, and
       ``rows_open`` equals the activated entries not fully read
     - that the clock gate is open at every grant
   * - the lane words owed equal eight for each granted RD less the words received, and
       stay at or below 1,024
     - that lane words never run ahead of the reads
   * - ``act_req`` implies a pending entry, fewer than two open rows and ``act_bank`` equal
       to the entry at ``act_ptr``
     - the registered request
   * - ``act_grant`` implies a pending entry and fewer than two open rows, and
       ``act_second`` equals any ``act_grant``
     - the one ACT grant of each request
   * - ``rd_req`` and ``rd_grant`` imply an open row, and group 2's ``rd_grant`` comes in slot 3
     - the read slots

A cover task then runs from power-up to show that the assumptions leave the cases open that
the rule constrains. It must reach a third descriptor waiting behind two open rows, and a
new bank shown while one row is open.

Loop against the mutant
~~~~~~~~~~~~~~~~~~~~~~~

``tests/equiv/survivor16_loop_miter.sv`` builds the unit and scheduler loop twice, once with
``bgs_sched`` and once with ``bgs_sched_mutant``, which ``tests/equiv/survivor16_loop.sh``
makes from the patch as ``survivor16.sh`` does. Both loops share every input and take the two
assumptions above. The two units power up alike, since they stand for the one unit in front
of either scheduler, and the two schedulers power up independently. The staging and MAC
outputs are cut in both units and held equal. Until the loops' ports first differ, both units
see the same inputs, so equal values cover every pair of real runs.

The miter compares every output of both loops but ``ca_ck``.

.. list-table::
   :header-rows: 1

   * - Block
     - Outputs compared
   * - ``bgs_group``
     - ``desc_credit``, ``refused``, ``fetch_valid``, ``fetch_addr`` while ``fetch_valid`` is
       set, and the result write (``obuf_valid``, ``obuf_addr``, ``obuf_last``,
       ``obuf_size``, ``obuf_data``)
   * - ``bgs_sched``
     - ``act_grant`` and ``rd_grant`` of all four groups, ``lane_clear``, ``stat_idle`` and
       ``ca_cmd``

The forwarded clock's flops take no input but ``scan_mode``, and the clock task of the
scheduler's proof shows ``ca_ck`` equal for any inputs. The induction uses the invariants of
the hold rule on the original loop, the scheduler invariants of the first proof and the
equality of every register of the two units. Its cover task must reach a waiting row of
group 2, and a cycle with a current row in which the mutant's ``next_bank`` differs from the
original's, which shows that the mutant does change the register.

Running the proofs
~~~~~~~~~~~~~~~~~~

Run these from the repository root. Each script keeps its files in ``build/equiv/``, prints
its progress and ends with a PASS or FAIL line. A proof that is not decided, or that runs out
of its time, gives FAIL.

.. code-block:: sh

   tests/equiv/survivor16.sh
   tests/equiv/survivor16.sh --patch tests/cases/survivor16_bad.patch
   tests/equiv/hold_rule.sh
   tests/equiv/hold_rule.sh --patch tests/cases/hold_rule_bad.patch
   tests/equiv/hold_rule.sh --without credits
   tests/equiv/hold_rule.sh --without lanes
   tests/equiv/survivor16_loop.sh
   tests/equiv/survivor16_loop.sh --patch tests/cases/survivor16_bad.patch

``tests/cases/survivor16_bad.patch`` sticks the enable of group 2's ``current_bank`` at 1
instead, which changes the bank of the current row's reads.
``tests/cases/hold_rule_bad.patch`` makes the unit reload ``act_bank`` whenever an entry waits
for its ACT, also while two rows are open. ``--without`` drops one of the two assumptions.

.. list-table::
   :header-rows: 1

   * - Script
     - Tasks
   * - ``hold_rule.sh``
     - prove (k-induction of depth 4 with Yices), then search (ABC's bmc3 over 40 cycles) when
       prove fails, or reach (covers over 40 cycles with Yices) when it passes
   * - ``survivor16_loop.sh``
     - ports (k-induction of depth 4 with Yices), then search or reach in the same way

The search and cover tasks read the netlist without the invariants, so that a counterexample
breaks the rule or a compared output rather than a helper.

Result
------

The runs below shared the machine with a layout job, so their times vary with its load. The
times are those of the whole script.

.. list-table::
   :header-rows: 1

   * - Run
     - Proof
     - Search
     - Cover
     - Exit
     - Time
   * - ``survivor16.sh``
     - clock PASS, ports PASS by k-induction
     - not run
     - none
     - 0
     - 120 s
   * - ``survivor16.sh --patch tests/cases/survivor16_bad.patch``
     - clock PASS, ports UNKNOWN, induction fails at the mutant's ``next_bank`` invariant
     - FAIL, ``rd_grant`` differs in frame 30
     - none
     - 1
     - 305 s
   * - ``hold_rule.sh``
     - PASS by k-induction
     - not run
     - PASS, both reached, in steps 26 and 34
     - 0
     - 77 s
   * - ``hold_rule.sh --patch tests/cases/hold_rule_bad.patch``
     - UNKNOWN, induction fails at the rule
     - FAIL, the rule breaks in frame 34
     - not run
     - 1
     - 67 s
   * - ``hold_rule.sh --without credits``
     - UNKNOWN
     - FAIL, the rule breaks in frame 9
     - not run
     - 1
     - 14 s
   * - ``hold_rule.sh --without lanes``
     - UNKNOWN
     - PASS, no break within 40 cycles, so the run ends undecided
     - not run
     - 1
     - 386 s
   * - ``survivor16_loop.sh``
     - PASS by k-induction
     - not run
     - PASS, both reached, in steps 32 and 24
     - 0
     - 224 s
   * - ``survivor16_loop.sh --patch tests/cases/survivor16_bad.patch``
     - UNKNOWN, induction fails at the mutant's ``next_bank`` invariant
     - FAIL, ``rd_grant`` differs in frame 30
     - not run
     - 1
     - 1,190 s

The final lines of the passing runs were::

    survivor16 PASS: every output of bgs_sched equals the copy changed by tests/cases/survivor16_mutant.patch while group 2 keeps the hold rule
    hold_rule PASS: group 2's act_bank keeps the hold rule with bgs_group driving bgs_sched
    survivor16_loop PASS: bgs_group with bgs_sched equals bgs_group with the copy changed by tests/cases/survivor16_mutant.patch at every output but ca_ck

The counterexamples of the failing runs show what each check guards.

.. list-table::
   :header-rows: 1

   * - Run
     - Counterexample
   * - ``survivor16.sh`` with the broken patch
     - Group 2's ACT opens bank 3 in slot 5. In the group's next RD slot the unit shows bank
       2, and the broken copy issues an RD to bank 2, which is not open, while the original
       waits for tRCD of bank 3.
   * - ``hold_rule.sh`` with the broken patch
     - Group 2's second ACT is granted in cycle 32, and two rows are open from cycle 33. In
       cycle 34 the broken unit shows bank 0 of its third descriptor in place of bank 3 of the
       waiting row.
   * - ``hold_rule.sh --without credits``
     - A descriptor arrives in each of cycles 3 to 7, ahead of the credits. The fifth
       overwrites the entry at ``act_ptr`` while its request is up, and ``act_bank`` changes
       in cycle 9.
   * - ``survivor16_loop.sh`` with the broken patch
     - Group 2's ACT to bank 3 is granted in cycle 26, and from cycle 28 the unit shows bank 1
       of its next descriptor. The broken copy's ``rd_grant`` comes in cycle 30, for an RD to
       bank 1, while the original waits for tRCD of bank 3.

Open
----

Survivor 16 is an equivalent mutant of the channel as long as group 2's inputs keep the
partition's interface, and you can count it as equivalent in the mutation run. What the
proofs leave open is listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - Status
   * - The credit rule of the descriptors and the lane word rule
     - They are the interface contract and are assumed at the unit. Neither is proven for
       ``bgs_top``, whose command queue sends a descriptor only on a credit and whose DRAM
       model sends lane data only for an issued RD. The bench drives ``bgs_top`` and keeps
       both in every case, so no bench case can show the mutant.
   * - The need for each rule
     - Without the credit rule the hold rule breaks in cycle 9. Without the lane word rule the
       search of 40 cycles finds no break, because a stray lane word can move ``head_ptr``
       only after 256 words. That rule's need rests on the RTL. Lane words that no granted
       RD asked for move ``head_ptr``, which can close the unit's clock gate with a row open,
       so that a grant is lost.
   * - Sign-off's proof
     - It allows any input at the partition's pins, so it still cannot settle the mutant.
   * - Shift mode
     - Not covered. The proofs tie ``test_enable`` and ``scan_mode`` low. Shift leaves the
       flops in any state, and you return through a core reset, from which the proofs start.
   * - The clock gate of the unit
     - Replaced by flop enables. The scripts check the netlist's structure after the change,
       but no proof compares the change with the latch.
   * - Staging and the MAC
     - Free in both proofs, so ``obuf_data`` is equal in the loop proof by construction. The
       mutant changes only the scheduler, whose outputs are all compared.
