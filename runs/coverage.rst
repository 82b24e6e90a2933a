Bench coverage
==============

The sign-off coverage check builds the bench with Verilator line coverage and merges all
twelve runs. The specification's bar is 90% of the RTL's lines and 90% of its branches.
Toggles are judged only for emitted Verilog and for RTL without procedures or branches, and
neither configuration reported a toggle item, so no toggle figure exists for this design.

Runs
----

These were run from the repository root, each pinned to three cores with ``taskset -c 0-2``:

.. code-block:: sh

   signoff run signoff/bgs_top.toml --only coverage --out build/signoff/cov_top
   signoff run signoff/bgs_channel.toml --only coverage --out build/signoff/cov_channel
   signoff run signoff/bgs_top.toml --only lock,design,bench,mutants --out build/signoff/cov_mut
   signoff run signoff/bgs_top.toml --only mutants --seed 2 --out build/signoff/cov_mut_seed2
   signoff run signoff/bgs_channel.toml --only lock,design,bench --out build/signoff/cov_ch_bench
   signoff run signoff/bgs_top.toml --only lock,design,bench,coverage --out build/signoff/cov_top_final
   signoff run signoff/bgs_channel.toml --only lock,design,bench,coverage --out build/signoff/cov_channel_final

Cause
-----

The first run already passed, with every line covered and three branches left open in both
configurations::

    rtl/bgs_clock_mux.sv:12   bgs_clock_mux   cond_then   assign clk = select ? clk1 : clk0;
    rtl/bgs_reset_sync.sv:22  bgs_reset_sync  cond_then   assign rst_n_out = test_mode ? rst_n_async : stage[1];
    rtl/bgs_sched.sv:166      bgs_sched       cond_then   longest_bank <= 7'(par_tras) > par_trc ? 7'(par_tras) : par_trc;

No run raised ``scan_mode``, so the scan_clk side of every clock mux and the reset bypass of
every synchronizer were never taken. Every test programmed tRC above tRAS, so the recovery
length never came from tRAS. All three can be reached from the ports. The Bulkhead-BGS
interface (Clocks and modes) lets you enter shift mode and leave it through a core reset,
and its register map places no order between tRAS and tRC.

Fix
---

No run was added, because the bench already has the twelve runs that the design check
allows. Two existing runs were extended instead.

``both_resets`` now powers up through shift mode. With both resets low it raises
``scan_mode`` and ``scan_en`` and then releases both resets for 64 core cycles. It checks
that ``ca<C>_ck`` stays low, ``ca<C>_cmd`` stays at NOP, ``cfg_clk_out`` stays low and
``act_ready``, ``res_valid`` and the AXI valid and ready outputs stay low, because every
clock root then follows scan_clk. scan_clk is held low throughout, since the design states
no period for it. The run then asserts both resets, drops ``scan_mode`` and continues with
its usual power-up.

``core_reset`` ends with one more core reset at tRAS 60, tRC 20, tFAW 20 and RL 8, so the
recovery of 60 cycles comes from tRAS alone. The DRAM models fail any command before the
recovery ends, and the run waits for the PREA on every channel. It fails when a PREA has not
come 64 cycles after the recovery should have ended. In the clean run every PREA came by 73
cycles after release.

No coverage exclusion is needed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Extended bench
   * - bgs_top lines
     - 100% (986 of 986)
     - 100% (986 of 986)
   * - bgs_top branches
     - 99.23% (385 of 388)
     - 100% (388 of 388)
   * - bgs_channel lines
     - 100% (536 of 536)
     - 100% (536 of 536)
   * - bgs_channel branches
     - 98.53% (201 of 204)
     - 100% (204 of 204)
   * - toggles
     - not judged
     - not judged

Both coverage checks also note three points in constant functions or in code that
constants switch off, which they do not count. All twelve runs pass at both levels. They
took 13.0 s of simulation together in the final run of the top, against 12.6 s before.

The mutants were drawn only on the extended bench. The RTL did not change, so the draw is
the one of the run record Bench against mutants.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - default
     - 27 of 30
     - 19 of 20
   * - seed 2
     - 26 of 30
     - 14 of 20

The default draw's survivors are the output-buffer write enable, the lane strobe mux with
scan_clk stuck at 1, a fetch credit during reset and a descriptor-ring tail that is not
reset. Seed 2 leaves six survivors in control logic, among them two round-robin arbiters and
the tFAW window count without its reset.

Bad inputs
----------

Each new check was seen to fail once on a copy of the RTL with a deliberate fault.
``tests/cases/shift_gate_bad.patch`` removes the gate that holds ``ca_ck`` low in shift, and
``both_resets`` fails at 31.6 ns with ``ca0_ck is 1 in shift mode, expected low``.
``tests/cases/recovery_tras_bad.patch`` takes the recovery's bank term from tRC alone, and
``core_reset`` fails with ``command a00 33 cycles after core reset release, before the PREA
that ends the recovery (at least 60 cycles)``. Both were run through the faults check with a
private configuration that lists each patch as a ``[[fault]]`` whose ``fails`` is the run it
breaks. To repeat one without that configuration, copy the project without ``build`` and
``.git``, apply the patch there with ``patch -p1`` and run ``signoff run
signoff/bgs_top.toml --only bench`` in the copy. This was done once for the first patch, and
the run ended with ``SIGNOFF FAIL`` on ``run/test=both_resets``.

Not checked
-----------

- The reset bypass is covered but its effect is not checked, because that needs scan_clk
  edges. The same holds for the scan_clk side of each clock mux, which is checked only in
  that the clock roots stand still while scan_clk is low.
- The lane strobe mux with scan_clk stuck still survives in both draws, and the seed-2 draw
  still leaves the tFAW window count without its reset, so the seed-2 control figure stays
  exactly at the bar.
- gatesim was not run with the new phases. The shift phase judges only outputs that reset
  or the scan_mode gates fix, so it should hold from a random start, but this has not been
  seen.
