Bench against mutants
=====================

Runs
----

``signoff run signoff/bgs_top.toml --only mutants`` on the first bench that passed all twelve
runs, then on the extended bench, each on the default draw and on ``--seed 2``.

Cause
-----

The first bench caught 24 of the 30 mutants drawn over all modules, below the bar of 26::

    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    note: survivor 22 (all): rtl/bgs_sched.sv:135: u_ch0.u_sched.trcd[0] inverted
    note: survivor 94 (control): rtl/bgs_regs.sv:156: 'axi_awvalid && axi_awready' stuck at 1

Every test used the same even tRCD, so a RD one cycle early never met an RD slot. No test
filled a unit's 16 output slots, and the AXI master always sent address and data together.

Fix
---

Each test now programs its own odd tRCD (5, 11, 13 or 15). ``res_stall`` pushes two more
phases of single-row sets while the result stream is held, so every unit fills all its
slots. The AXI master separates the address and data phases by one to three cycles in both
orders, and drives a neighbouring address with inverted data while valid is low.

.. list-table::
   :header-rows: 1

   * - Draw
     - First bench
     - Extended bench
   * - default, all modules
     - 24 of 30
     - 26 of 30
   * - default, control logic
     - 17 of 20
     - 20 of 20
   * - seed 2, all modules
     - 25 of 30
     - 26 of 30
   * - seed 2, control logic
     - 14 of 20
     - 14 of 20

Left alone
----------

Four survivors of the default draw change nothing that the ports show: an output-buffer
write enable stuck high (it rewrites the last word with the same data), the lane strobe mux
in scan mode (the RTL has no chains, and leaving shift needs a reset), a fetch credit during
reset (the partition is still in reset when it arrives) and a staging slot that is not
released (it is refilled before any burst needs it). Seed 2 leaves fairness-only mutants of
three round-robin arbiters, which no port check of the bench measures exactly, and a tFAW
window count that is not reset, which a test with tFAW lowered just before a core reset
would catch. That test is not written yet. The seed-2 control figure sits exactly at the bar.

Scheduler survivors of C14
--------------------------

Runs
~~~~

``signoff run signoff/bgs_channel.toml --only lock,design,bench,mutants -j 2`` on the bench
of C14, then on the bench below. The RTL did not change, so both runs drew the same mutants.
The lock check had nothing to compare on this machine. With the new bench, ``--only bench``
passed 20 of 20 items on the partition and 32 of 32 on the top. The twelve runs took 16.7 s
of CPU together in the mutant run, against 12.2 s in the run on C14's bench.

Cause
~~~~~

Sign-off's default draw on the partition left four survivors, all in the scheduler::

    survivor 16 (all): rtl/bgs_sched.sv:277: the value after 'if (current_valid[group]) begin' stuck at 1 in 'if (reset) begin', in the logic of u_sched.next_bank
    survivor 27 (all): rtl/bgs_sched.sv:144: bit 0 of the value after 'end else if (settled) begin' stuck at 1, in the logic of u_sched.trp (Yosys's $mux, pin Y, bit 0 of 6)
    survivor 91 (control): rtl/bgs_sched.sv:435: u_sched.read_age[1] stuck at 1 (Yosys's $dff, pin Q, bit 1 of 6)
    survivor 97 (control): rtl/bgs_sched.sv:435: u_sched.read_quiet stuck at 1

Survivor 27 keeps bit 0 of the working tRP set, so an even tRP waits one cycle more. The DRAM
model checked each timing as a lower bound only, and a late ACT passed. Survivors 91 and 97
let the scheduler take new timings while a burst is still in flight, about halfway through
RL + 12 with the fast read age and at once with the quiet bit stuck. Every test programmed its
timings with the channel quiet, and the DRAM model applied them at once, so no row was ever
activated in that time with a timing pending.

Fix
~~~

The DRAM model now takes new timings as the scheduler does. It keeps the old set while a row
is open, a bank is timing out or RL + 12 cycles have not passed since the last RD. From the
first quiet cycle it applies the shorter of each pair for 8 cycles, and then the new set.
``+test=disable`` gained nine phases in which unit 5 runs alone with two rows on bank 0. Its
channel is disabled after the first ACT, tRCD is shortened from 13 to 5, and the channel is
enabled again 0 to 16 cycles after the first row's last RD. The second ACTs fall 11, 12, 19,
20 and 27 cycles after that RD, all before RL + 12 (28 at RL 16), so the scheduler must read
the second row at tRCD 13. The test fails if no second ACT falls in the last 8 of those cycles.

The DRAM model also has a check, switched on by a test, that a waiting group's ACT takes the
first ACT slot that its bank, tRRD and tFAW allow. It takes the frame from the RD slots. It
judges only ACTs whose group had asked for at least 4 cycles before its bank became free.
``+test=slow_group`` gained a phase 3 in which unit 5 runs four rows on bank 0 at tRP 16. PRE
takes slot 4, so each due ACT slot is slot 4, and the three ACTs that follow a PRE are judged.
The test fails if fewer than three were judged.

Bad inputs
~~~~~~~~~~

Each of three patches was first applied by hand to a copy of the project, where the run it
names failed, and then run through the faults check (``signoff run signoff/bgs_top.toml
--only faults -j 2``), which lists them now and found each caught.
``tests/cases/trp_copy_bad.patch`` sets bit 0 of the working tRP, and ``slow_group`` fails
with ``ACT to bank group 1 bank 0 1 cycles late``. ``tests/cases/read_quiet_bad.patch`` drops
the quiet bit from the settle condition, and ``tests/cases/read_age_bad.patch`` holds bit 1
of the read age at 1. ``disable`` fails on both with ``tRCD: RD to bank group 1 bank 0 5
cycles after its ACT (tRCD 13)``, in phase 1 and phase 3. The two counts that guard the new
phases were seen to fail once on a bench copy whose sweep started 40 cycles late and whose
promptness check judged no ACT.

.. list-table::
   :header-rows: 1

   * - Draw
     - C14's bench
     - This bench
   * - default, all modules
     - 28 of 30
     - 29 of 30
   * - default, control logic
     - 18 of 20
     - 20 of 20

Left alone
~~~~~~~~~~

Survivor 16 changes nothing that the ports show. The mutant loads group 2's ``next_bank`` from
the group's ``act_bank`` in every cycle instead of at the ACT of the group's second row.
``next_bank`` is read only when the current row's last RD ends it with a second row waiting,
and then it moves into ``current_bank``. The group loads ``act_bank`` only while it has fewer
than two rows open. In the cycle after the second row's grant it loads the granted row's bank
once more, and from then until the cycle after the current row's last RD grant it holds that
bank. The scheduler ends the row one cycle before that grant reaches the group, so the copy
is always the bank that the unmutated scheduler stored. The argument rests on the group's row
count and its ``act_bank`` register across the unit boundary, and sign-off's proof did not
settle it within its minute. In a scratch copy of the bench an assertion
compared ``next_bank`` with the previous cycle's ``act_bank`` at all 1,386 row ends with a
second row waiting in the twelve runs and found no difference, and the mutation put into all
four groups passed every run. The proofs recorded in "Survivor 16 of the channel's mutation
run" later showed the unit and scheduler loop equal at every output but ``ca_ck`` with the
mutant in place, under the partition's credit and lane-word rules; ``ca_ck`` is equal by the
scheduler's own clock proof.
