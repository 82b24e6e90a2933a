Bulkhead-BGS specification
==========================

Bulkhead-BGS is the bank-group compute and activate scheduler of an accelerator-in-memory
device. It sits on the ASAP7 logic die under the DRAM stack and runs at a 900 MHz core clock.
It streams weight rows out of four DRAM channels, multiplies them by INT8 activations and
returns exact INT32 sums to the host-interface block. Each channel has four bank groups, and
each bank group has a read lane and a compute unit of its own. The block holds 16 units and
peaks at 64 multiply-accumulates per core cycle. The device uses four copies of the block for
its 16 channels.

The block is built at two levels. The channel partition ``bgs_channel`` is hardened once and
placed four times (``u_ch0`` to ``u_ch3``). The top level ``bgs_top`` holds the four
partitions, all 24 SRAM macros, the activation store and its crossbar, the output drain, the
command queues, the register file and the AXI4-Lite slave. What you see at the ports and
registers is given in the interface document (Bulkhead-BGS interface). This specification
explains how the block meets it and derives the main sizes and margins.

Where a figure was both planned and measured, the planned figure is kept beside the measured
one. The measurements come from the run records in ``runs/``, each named by its run, and
figures that rest on the typical-only SRAM models are marked as estimates.

Data flow
---------

You write row descriptors over AXI4-Lite into the command queue of a channel. The queue holds
a ring of eight descriptors for each bank group, and the top sends a descriptor on from any
ring whose group has room in its 4-entry descriptor FIFO. A busy or slow group therefore does
not hold back the others.

A unit takes its descriptors in push order. For each row it fetches the activation words the
row needs, reserves an output slot if the row closes a result set, and asks the channel
scheduler to activate the row. The scheduler issues the ACT when the bank timers and the
activate window allow it, and then issues the row's 32 reads in the group's read slots. The
DRAM returns each 32-byte burst on the group's read lane over eight strobe cycles. The lane
receiver captures it on both strobe edges and passes it as 32-bit words through an
asynchronous FIFO into core_clk.

The unit multiplies four weights a cycle by staged activation elements in two stages
(multiply, then add and accumulate) and adds the products into up to eight INT32
accumulators. When the row marked last is complete, the unit copies its accumulators into a
256-bit result register in one cycle, which lets the next row start at once, and writes the
sums into its output buffer at the top over the next four cycles. The drain sends complete
sets on the result stream.

Activations arrive on the activation stream and are written into four activation banks at the
top, interleaved by 64-bit word. A unit fetches a word by its address. The bank reads the
word once and broadcasts it with its address to all 16 units, and each unit that is waiting
for that word takes it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - In block
     - Job
     - Planned cells each
     - Synthesized cells each
   * - bgs_channel
     - ``bgs_lane_rx``
     - 16
     - DDR capture on the read strobe, 8-word asynchronous FIFO into core_clk
     - 700
     - 986
   * - bgs_channel
     - ``bgs_group``
     - 16
     - descriptor FIFO, activation staging and fetches, four INT8 MACs, eight INT32
       accumulators, result register and result writes
     - 5,000
     - 9,703 to 9,789
   * - bgs_channel
     - ``bgs_sched``
     - 4
     - 16 bank timers, activate window and tRRD, fair slot arbiter, read slots, reset
       recovery, command encoder and the command output cluster
     - 3,000
     - 2,964
   * - bgs_channel
     - ``bgs_channel``
     - 4
     - boundary registers and their clock gates, reset synchronizer, clock mux
     - 1,200
     - 1,494
   * - bgs_top
     - ``bgs_act_store``
     - 1
     - four activation banks, host writes, request arbiter per bank, broadcast pipeline
     - 5,000
     - 5,799
   * - bgs_top
     - ``bgs_obuf``
     - 16
     - write side of one output buffer, 16 slots of four words with their set sizes
     - 300
     - 461 to 467
   * - bgs_top
     - ``bgs_drain``
     - 1
     - round-robin drain of the output buffers to the result stream
     - 3,000
     - 2,639
   * - bgs_top
     - ``bgs_cmdq``
     - 4
     - four 8-entry descriptor rings of one channel, sent on the partition's credits
     - 500
     - 497 to 500
   * - bgs_top
     - ``bgs_regs``
     - 1
     - AXI4-Lite slave, register file, core-domain copies of the parameters
     - 2,500
     - 1,372
   * - bgs_top
     - ``bgs_clkrst``
     - 1
     - cfg_clk divider and its core-domain phase, clock muxes, reset synchronizers
     - 100
     - 74

The synthesized cells are the standard cells of each unit instance, tie cells included, in
the netlists ``build/bgs_channel/1_synth.v`` for the partition and ``build/bgs_top/1_synth.v``
for the top. They come from the synthesis of run C16 for the partition (C17 kept C16's
netlist) and of run T17 for the top. A range is given where the copies of a unit differ. The
``bgs_channel`` row counts the partition's cells outside the other units. The SRAM macros are
not counted, and neither are the four partitions, which are black boxes in the top's
synthesis. Fillers and tap cells are added only after synthesis. ``scripts/unit_cells.py``
counts the cells of each instance path in a netlist, and these commands give the figures:

.. code-block:: sh

   python3 scripts/unit_cells.py build/bgs_channel/1_synth.v \
       'bgs_lane_rx=g_group[{0..3}].u_lane' 'bgs_group_mac=g_group[{0..3}].u_group/u_mac' \
       'bgs_group_staging=g_group[{0..3}].u_group/u_staging' \
       'bgs_group=g_group[{0..3}].u_group' bgs_sched=u_sched
   python3 scripts/unit_cells.py build/bgs_top/1_synth.v 'bgs_channel=u_ch{0..3}' \
       bgs_act_store=u_act_store 'bgs_obuf=u_obuf{0..15}' bgs_drain=u_drain \
       'bgs_cmdq=u_cmdq{0..3}' bgs_regs=u_regs bgs_clkrst=u_clkrst

A cell counts towards the longest prefix that holds it, so the ``bgs_group`` row of the first
command gives the group without its MAC block and staging store.

A partition comes to 47,300 cells against the planned 26,000 (the units' planned figures add
up to 27,000), and the top's own logic to 19,265 cells against the planned 16,000 (17,400 from
the units). With its 24 SRAM macros and the four partitions, the top's netlist holds 19,293
instances, the count that its synthesis report gives. About 18,900 of the partition's
21,300 cells over its plan lie in the four ``bgs_group`` instances, and the group's size comes
from its function. The staging size of 48 elements (see Staging size) and the four INT8 MACs
with their eight INT32 accumulators make up nine tenths of the group, as the table below
shows. In the top, the output buffers' write sides and the activation store are larger than
planned, and the register file and the drain are smaller.

.. list-table:: Cells of one ``bgs_group``
   :header-rows: 1

   * - Part
     - Instance
     - Holds
     - Synthesized cells
   * - ``bgs_group_mac``
     - ``u_mac``
     - four INT8 multipliers (radix-4 Booth) in two stages, eight INT32 accumulators with the
       folds for R = 2 and R = 1, the 256-bit result register
     - 4,675 to 4,732
   * - ``bgs_group_staging``
     - ``u_staging``
     - 48 activation elements in six 64-bit words with their addresses, a capture register
       for each bank's broadcast word
     - 4,180 to 4,209
   * - rest of ``bgs_group``
     -
     - root clock gate, descriptor FIFO and credits, output slot reservation, ACT and RD
       requests, fetches, result writes
     - 848
   * - whole group
     - ``g_group[g].u_group``
     -
     - 9,789 in group 0, 9,703 in groups 1 to 3

SRAMs, clock gates, clock muxes and synchronizers are used only through the project's
wrappers (``bgs_sram_sp_256x64``, ``bgs_sram_tp_64x64``, ``bgs_sram_tp_32x46``,
``bgs_clock_gate``, ``bgs_clock_mux``, ``bgs_sync``, ``bgs_reset_sync``).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use
     - Ports
     - Power for IR analysis
   * - fakeram_256x64
     - 4
     - 16.72 x 42
     - activation banks, 1,024 words or 8,192 elements in all
     - one read-write port
     - 4 mW each
   * - fakeregfile_64x64
     - 16
     - 8.36 x 28
     - output buffer of one group, 16 slots of four words (two sums a word)
     - one read and one write port
     - 2 mW each
   * - fakeregfile_32x46
     - 4
     - 6.08 x 16.8
     - command queue of one channel, four rings of eight descriptors
     - one read and one write port
     - 1.5 mW each

All macros are clocked by core_clk and stand in the top. The kit gives typical views only, so
the macros are timed with a 10% derate, and any timing figure that involves them is an
estimate. In the typical model a bank's output is valid 218 ps after its clock, or about
240 ps with the derate. Each SRAM output goes straight into a register, which still has most
of the period. The kit's behavioural model of the register files has a single clock and
address, unlike their timing views with separate read and write ports, so the project writes
its own simulation models behind the wrappers. The queue's 46-bit words carry the 29 used
descriptor bits, and the rest are zero.

Rates and sizes
---------------

Activation demand
~~~~~~~~~~~~~~~~~

A unit takes four weights a cycle and reads a 1 KB row in 256 cycles. With ``R`` output rows
it needs ``4/R`` activation elements a cycle.

.. list-table::
   :header-rows: 1

   * - R
     - Elements per row
     - Elements per cycle
     - Words per row
     - Cycles per word
   * - 8
     - 128
     - 0.5
     - 16
     - 16
   * - 4
     - 256
     - 1
     - 32
     - 8
   * - 2
     - 512
     - 2
     - 64
     - 4
   * - 1
     - 1,024
     - 4
     - 128
     - 2

Staging size
~~~~~~~~~~~~

A read can be issued only when the unit can take the whole burst at full rate, because the
lane cannot be held off. The activation words of the burst must be in staging, or on their
fixed way there (see Bank group unit), before the RD. A word stays in staging from its fetch
request until the last burst that uses it has been consumed. That takes 6 cycles of fetch,
the read latency RL (8 to 16 cycles), about 4 cycles to cross the lane into core_clk and
8 cycles to consume the burst, or 34 cycles at RL 16. At R = 8 a word serves two bursts and
stays 8 cycles longer. A unit that starts a new word each ``c`` cycles needs ``ceil(hold/c)``
words in staging, plus room for any wait at a busy bank.

.. list-table:: Staging at RL 16
   :header-rows: 1

   * - R
     - Hold per word (cycles)
     - Words in use
     - Least elements
     - Spare cycles with 48 elements
   * - 8
     - 42
     - 3
     - 24
     - 54
   * - 4
     - 34
     - 5
     - 40
     - 14
   * - 2
     - 34
     - 9
     - 72
     - below full rate
   * - 1
     - 34
     - 17
     - 136
     - below full rate

R = 8 needs 24 elements with no bank wait. With 32 it has 22 spare cycles, which cover the
longest round-robin wait at one bank (15 grants), and R = 8 runs at full rate from 32
elements. R = 4 runs at full rate from 40 elements with 6 spare cycles. ``STAGE_ELEMS`` is
48, which leaves R = 4 about 14 cycles for bank waits. At 40, the value nearest the planned
size, the R = 4 run at RL 16 took 270 cycles a row with 16 units fetching (run record
Staging size at the first synthesis), so 48 is the smallest default that keeps R = 4 at full rate. The top
instantiates the partition without overrides. R = 2 and R = 1 cannot run at full rate within 64 elements and run correctly at a
lower rate. A burst at R = 1 needs 32 elements (four words). With 32 or more staged elements
no descriptor is refused for staging.

Activation bank bandwidth
~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank reads one 64-bit word a cycle, and the four banks give 32 elements a cycle.

.. list-table::
   :header-rows: 1

   * - R
     - Elements per cycle for 16 units
     - Share of the banks
   * - 8
     - 8
     - 25%
   * - 4
     - 16
     - 50%
   * - 2
     - 32
     - 100%
   * - 1
     - 64
     - 200%

These are worst cases in which no two units use the same word. A word that several units wait
for is read once. Host writes take bank cycles ahead of reads, and you should write a layer's
activations before you push its descriptors. Note that a host that writes one bank in each
cycle holds back that bank's reads until it stops.

Each group holds two fetch credits. A credit returns about five cycles after its request
(through the boundary registers, the arbiter and back). A group can thus ask for about 0.4
words a cycle, more than three times the R = 4 demand.

Command lane use
~~~~~~~~~~~~~~~~

One 12-bit command word leaves per core cycle. An ACT takes two consecutive words, and RD,
PRE and PREA take one. Each group owns one RD slot in 8 cycles, which matches its burst
length and lets its lane stream without gaps. ACT and PRE use the other cycles through the
fair slot arbiter.

.. list-table:: Lane words per row and group
   :header-rows: 1

   * - Command
     - Words
   * - ACT
     - 2
   * - RD
     - 32
   * - PRE
     - 1
   * - Total in 256 cycles
     - 35 (13.7%)

Four groups use 140 of 256 words, about 55% of the lane. The fixed RD slots take half the
lane, and ACT and PRE need 12 of the other 128 words. At full rate a channel issues four ACTs
in 256 cycles. The activate window does not limit that even at its longest setting, and the
ACT of a group's next row can be issued while the current row streams. A next row on another
bank follows without a gap. A next row on the same bank waits for PRE, tRP and tRCD, which
leaves a gap of at least ``tRP + tRCD`` cycles.

Descriptors and results
~~~~~~~~~~~~~~~~~~~~~~~

At R = 8 and R = 4 the 16 units together start one row in 16 core cycles. An AXI4-Lite push
takes at least two cfg_clk cycles (four core cycles). A host that pushes at least once in 16
core cycles keeps all units busy. Each unit can hold 12 descriptors (8 in its ring and 4 in
its FIFO), about 3,000 cycles of work at full rate, and you can push in batches.

The heaviest result traffic comes when each R = 8 row closes a set. The 16 units then produce
two beats each in 256 cycles, one beat in 8 cycles for the block. While sets are waiting and
``res_ready`` is high, the drain sends a set of two beats every 9 cycles and a set of one beat
every 5 or 6 cycles, against one set in 16 cycles at the heaviest traffic.

Channel partition
-----------------

Inside a partition the four lane receivers sit along the south edge just above their pins,
and the command output cluster sits in the middle of that edge with the scheduler above it.
The four groups stand in a row above the lanes. The boundary registers stand at the pin field
on the north edge (see Floorplan).

Conventions
~~~~~~~~~~~

Each internal module takes ``clk`` and a synchronous, active-high ``reset``. ``bgs_channel``
makes the reset from its ``rst_n`` port through ``bgs_reset_sync`` and two plain flops (see
Reset path). Each clock gate takes ``test_enable``, driven from the ``scan_en`` port, which
lets clocks pass in shift. Valid, grant and credit bits are one-cycle pulses. ``bgs_channel``
registers the partition ports just inside the partition, except the clocks, reset, test
ports, lanes and command lane. The units drive and receive those ports through this one
register stage. The descriptor, broadcast, fetch address and result-write fields of that
stage load only in a cycle in which their valid bit is set, and hold their value otherwise.
Each bank's broadcast has a clock gate of its own, and the descriptor, the fetch addresses
and the result writes have one gate each. ``bgs_channel`` also holds the core_clk and
scan_clk mux at the partition's clock root, routes each descriptor to the group named by
``desc_group``, and gathers the groups' refusals into ``stat_refused``.

.. list-table:: Wrappers
   :header-rows: 1

   * - Wrapper
     - Ports
     - Behaviour
   * - ``bgs_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gclk``
     - latch-based clock gate, mapped to ``ICGx1_ASAP7_75t_R`` (the RTL may instantiate
       that kit cell)
   * - ``bgs_clock_mux``
     - ``clk0``, ``clk1``, ``select``, ``clk``
     - ``select`` high gives ``clk1`` (scan_clk, selected by ``scan_mode``)
   * - ``bgs_sync``
     - ``clk``, ``d``, ``q``, parameters ``WIDTH`` and ``STAGES`` (2)
     - plain flop synchronizer without reset
   * - ``bgs_reset_sync``
     - ``clk``, ``rst_n_async``, ``test_mode``, ``rst_n_out``
     - asynchronous assertion, synchronous release through two stages. In test mode the
       output follows the input, and scan controls the reset.

Bank group unit
~~~~~~~~~~~~~~~

``bgs_group`` has the parameter ``STAGE_ELEMS`` and, besides ``clk``, ``reset`` and
``test_enable``, the ports below.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``desc_valid``, ``desc_data[28:0]``
     - in
     - a descriptor for this group, bits as in the interface document
   * - ``desc_credit``
     - out
     - one pulse for each freed FIFO entry. After reset the group sends four pulses by
       itself.
   * - ``refused``
     - out
     - one pulse for each refused descriptor
   * - ``act_req``, ``act_row[13:0]``, ``act_bank[1:0]``
     - out
     - level, held until ``act_grant``. It names the row of the next descriptor in push
       order that needs its row opened.
   * - ``act_grant``
     - in
     - the scheduler issued the ACT for the presented row
   * - ``rd_req``
     - out
     - level. The next burst of the oldest activated row can be taken at full rate now.
   * - ``rd_grant``
     - in
     - the scheduler issued the RD for that burst
   * - ``lane_valid``, ``lane_data[31:0]``
     - in
     - one burst word a cycle from the lane, eight words a burst, bursts in RD order. It
       cannot be held off.
   * - ``fetch_valid``, ``fetch_addr[9:0]``
     - out
     - a request for one activation word, only while the group holds a fetch credit
   * - ``fetch_credit``
     - in
     - a request of this group has left its bank arbiter. The group holds two credits after
       reset.
   * - ``bcast_valid[3:0]``, ``bcast_addr[39:0]``, ``bcast_data[255:0]``
     - in
     - the broadcast words of the four banks
   * - ``obuf_valid``, ``obuf_addr[5:0]``, ``obuf_last``, ``obuf_size[1:0]``,
       ``obuf_data[63:0]``
     - out
     - one result write, encoded as at the partition port
   * - ``obuf_credit``
     - in
     - the drain freed one of this group's slots

The group raises ``act_req`` only for a descriptor it has accepted, only after it has
reserved an output slot if the row carries last, and only while at most one other activated
row of the group is still unread. A group thus has at most two rows activated and not fully
read. The scheduler counts the 32 RDs of each activated row, and the group counts
``rd_grant`` pulses the same way.

For ``rd_req`` each activation word of the burst must have been requested and must either be
in staging or have left its bank arbiter. The group knows the second case when it holds both
of its fetch credits again, since credits come back in no fixed order. This is safe because a
request that has left the arbiter reaches staging within 7 cycles (6, plus a repeater stage
if one is added). The data of a RD issued after the credit returned reaches the unit at least
RL + 3 cycles later, which is 11 cycles or more.

The group has a clock gate at its root, which is closed while the group has nothing to do.

Lane receiver
~~~~~~~~~~~~~

.. list-table:: ``bgs_lane_rx``
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``rdqs``, ``dq[15:0]``
     - in
     - the lane's strobe and data, straight from the ports
   * - ``scan_clk``, ``scan_mode``, ``test_enable``
     - in
     - test
   * - ``clk``, ``reset``
     - in
     - core side
   * - ``lane_clear``
     - in
     - asynchronous clear of the write pointer, active high, from the scheduler
   * - ``valid``, ``data[31:0]``
     - out
     - one FIFO word a cycle while the FIFO is not empty, the rising-edge half word in
       ``[15:0]`` and the falling-edge half word in ``[31:16]``

The receiver holds its own ``bgs_clock_mux`` (rdqs or scan_clk), and the 32 capture flops
hang on the short branch right after it. Sixteen rising-edge flops capture half word ``2k``
on rising edge ``k`` and sixteen falling-edge flops capture half word ``2k+1`` on falling
edge ``k``. On falling edge ``k`` the FIFO entry at the write pointer takes the rising half
word, half a strobe cycle after it was captured, and the write pointer moves on. The falling
half word goes into latches of that entry which are open while the strobe is low. Their entry
select comes from a register on the rising edge. It is stable while the strobe is low, and
the latches of another entry cannot open. The strobe rests low after a burst, and the last
word of a burst is complete without a further strobe edge.

The write pointer is Gray coded and reaches core_clk through a two-flop ``bgs_sync``. The
write side never checks for a full FIFO, because the lane cannot be held off, and the core
side reads a word in each cycle that one is present. Eight entries cover the pointer
synchronizer with room to spare. ``lane_clear`` clears the write pointer, which is kept out
of the scan chains together with the latches.

Scheduler
~~~~~~~~~

.. list-table:: ``bgs_sched``
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``reset``, ``test_enable``, ``scan_mode``
     - in
     - clock, reset, test
   * - ``par_trcd[5:0]``, ``par_trp[5:0]``, ``par_tras[5:0]``, ``par_trrd[3:0]``,
       ``par_trc[6:0]``, ``par_tfaw[6:0]``, ``par_rl[4:0]``, ``par_enable``
     - in
     - the channel's parameters, registered by ``bgs_channel``
   * - ``act_req[3:0]``, ``act_row[55:0]``, ``act_bank[7:0]``, ``rd_req[3:0]``
     - in
     - the groups' requests, group ``g`` in ``act_row[14g+13:14g]`` and
       ``act_bank[2g+1:2g]``
   * - ``act_grant[3:0]``, ``rd_grant[3:0]``
     - out
     - grants to the groups
   * - ``lane_clear``
     - out
     - clears the lane write pointers, reset value 1
   * - ``stat_idle``
     - out
     - the channel's idle bit
   * - ``ca_ck``, ``ca_cmd[11:0]``
     - out
     - the command lane

The scheduler holds the 16 bank timers, the open-bank state, the activate window and the tRRD
counter, the fair slot arbiter, the fixed RD slots, the reset recovery and the disable
sequence. It works from copies of the timings. During the reset wait it loads them from
``par_*`` in every cycle. Afterwards it loads them only while the channel has no open row
and no read outstanding, and every bank has passed tRP and tRC, so a shorter new value never
cuts short a bank that is still timing out. The bank-ready flag shows the recovery's PREA
only from the second cycle of the run state, so both these loads and the idle bit wait for
that cycle.

The command lane runs in frames of eight cycles. Slots 0 to 3 are the RD slots of groups 0 to 3.
Slots 4 to 7 go to the slot arbiter, and the first word of an ACT may start only in slots 4, 5
or 6, so its second word lands in 5, 6 or 7 and a frame holds up to two ACTs. Within a group a
pending PRE goes before the group's next ACT. An ACT at the head of the arbiter that waits for
its slot, tRRD or tFAW holds the arbiter, so no other group overtakes it, and the four-grant
bound holds. PREA is sent once, at the end of the reset wait. A command reaches ``ca_cmd`` one
cycle after its grant register.

The activate grant takes one cycle. In cycle ``t`` the arbiter sees the registered requests
of the four groups, the bank-ready bits registered in cycle ``t - 1``, the registered count
of ACTs in the tFAW window, the tRRD counter and the free slots of the command lane. It
grants the first eligible group after the one granted last, and the result ends in the grant
register. The grant register, the window count and the tRRD counter load on the same edge.
The next decision already sees this ACT, and no bypass is needed. Each bank-ready bit is
compared against its timer one cycle early, which makes it exact in the cycle it is used.
With four groups served in turn, a requesting group gets a slot within four grants.

The command output cluster stands at the command pins. ck_out comes from a rising-edge toggle
flop and a falling-edge flop joined by an XOR. The falling-edge flop takes the inverse of the
rising one, so ``ca_ck`` is core_clk inverted from any start state and keeps running through
reset. Each command bit leaves its rising-edge flop through a matching XOR cell whose other
input is a register that holds zero, so bit and clock see the same cells. A final gate holds ``ca_ck`` low and ``ca_cmd`` at NOP while ``scan_mode`` is high.

Partition boundary
~~~~~~~~~~~~~~~~~~

A registered boundary path runs from a flop inside the partition to a flop at the top, or
back. Because the top's wires run up to 250 um, the top gets 65% of the period.

.. list-table::
   :header-rows: 1

   * - Side
     - Share
     - Time
   * - partition, flop to pin or pin to flop
     - 35%
     - 389 ps
   * - top, pin to flop or flop to pin
     - 65%
     - 722 ps

The partition is constrained with 722 ps of input and output delay on its registered ports.
Its 389 ps hold the clock-to-output or setup of the boundary flop, the short route to the pin
field and the uncertainty. Descriptors, fetches and result writes use credits, and no valid
and ready loop crosses the boundary.

Clocks and timing
-----------------

The clocks, their sources and the modes are listed in the interface document (Clocks and
modes). cfg_clk is made by a divide-by-2 register in ``bgs_clkrst``, and cfg_clk and core_clk
are timed together as synchronous clocks. ``bgs_clkrst`` also gives the divider state to the
core domain as the enable ``cfg_phase``. Each cfg-to-core strobe is qualified by it and is
taken once. Each core-to-cfg event is held until the next cfg_clk edge.

Clock tree
~~~~~~~~~~

core_clk enters at the middle of the north edge. A root buffer (BUFx12f) under the port drives
the top's clock roots in ``bgs_clkrst`` and a trunk to the four partition clock pins. The
trunk has a centre buffer above the partitions' north edges and two side buffers (all
BUFx16f), each halfway between the clock pins of a pair of partitions (``u_ch0`` and
``u_ch1``, ``u_ch2`` and ``u_ch3``) and just clear of the SRAMs. Each side buffer drives the
two pins of its pair. Every branch then has the same wires and cells, so the four pins stay
in line at both corners whatever the routed wires' resistance, and the trunk nets are held
from repair. On the placement of run T8 this trunk (trial K3) put the four pins at 211.8 to
213.8 ps at SS on placement parasitics. scan_clk has a trunk of the same shape, and
``bgs_clock_mux`` at each partition's root selects core_clk or scan_clk.

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - Planned insertion
     - Limit
     - Measured at SS (F5)
   * - core_clk to partition flops
     - about 550 ps (250 ps at the top, 300 ps inside)
     - 595 ps
     - 455.4 to 527.5 ps
   * - core_clk to top flops
     - about 550 ps, by delaying each cluster at its root
     - the skew limits below
     - 447.6 to 532.4 ps
   * - cfg_clk to cfg flops
     - about 400 ps, divider on a tap near the root
     - 420 ps
     - 339.5 to 360.5 ps
   * - rdqs to the 32 capture flops of a lane
     - about 105 ps at SS (one buffer level after the mux)
     - 120 ps, spread 25 ps within the lane
     - 102.4 to 103.2 ps, spread 11.3 ps at most

Skew is limited to 80 ps within a partition and 100 ps across the block. Flat timing F5 of the
routed top of run T21E on the partition of run C17H measured 61.2 ps within a partition and
84.8 ps across the block at SS (86.9 ps at FF). The cfg-to-core paths launch ahead of their capture clock, which hold repair
covers, and the core-to-cfg paths lose that lead in setup. Clock gates stand at the root of
each unit, at the core side of each lane, at each bank's broadcast register and at each output
buffer's write register. The wide broadcast and result-write registers on both sides of the
partition boundary load only with their valid bit and have clock gates of their own.

Both levels swap the clock gates and clock muxes of synthesis (``ICGx1_ASAP7_75t_R`` and
``AO22x2_ASAP7_75t_R``) for the SLVT cells ``ICGx3_ASAP7_75t_SL`` and
``AO22x2_ASAP7_75t_SL`` before the tree is built, since the weak gates add about 40 ps each.
The tree builder then uses SLVT buffers only (BUFx4, BUFx8 and BUFx12f), so that the top's
branches scale between the corners as the partition's tree does, and the tree's wires are
estimated on M5, where the tree is routed. At the top the builder gets only the nets below
the roots in ``bgs_clkrst``, so it leaves the trunk alone. It clusters the sinks and repairs
the clock nets, and it groups the clock gates of the gated branches at most four at a time
within 20 um, so that each gated branch is driven from beside it. With the builder's own
cluster diameter, sized to the die (218.6 um in run T14), one leaf ran 176 um to three gates.
Before the balance, each leaf that legalization left more than 20 um from its registers is
moved back to them. A flop that stands more than 50 um from the leaf that clocks it then goes
onto the nearest ungated leaf within 25 um, where its branch is ungated, or to a free site
beside its leaf, so that its data wire carries the distance and not the clock (run T23: 6 and
27 flops). A clock gate whose registers come later than the balance's target takes its clock
from the net above its driver, one buffer level at a time, while that makes them earlier and
leaves at most 60 ps of slew on its clock pin at SS, and only onto nets that a buffer drives.
Without the climbs, the drain's registers, six levels below its root gate, stayed 50 ps past
the target (run T23). Once balanced, every clock buffer is locked, so that the legalizations
after hold and slew repair move data cells only; in run T22 they had spread a delay chain of
the balance over 25 um, and 205 registers came 186 ps late after routing.

The cfg_clk divider has its own early tap (``u_divider_mux``). Its register and the inverter
after it stand beside the clock's root cell at their strongest SLVT drive, and the root cell
and the divider's clock mux are SLVT as well.

Balance of the top's registers
""""""""""""""""""""""""""""""

The top's registers (root ``u_clkrst/u_core_mux``) are aimed at the middle of the partitions'
registers at SS. The target is the mean arrival at the partition clock pins, plus the
earliest register in the partition's slow view, plus 37 ps, half of the skew within a
partition that flat timing F1 measured (74.3 ps). Each early branch is delayed at its highest
cell by whole BUFx2 (SLVT) buffers, in five rounds, until every register is within about one
buffer's delay of the target. The top's tree scales more between the corners than the
partition's (2.0 against 1.75 between SS and FF in run T6), so from the third round the target
moves towards balance at FF with 10 ps of margin for hold. It moves by at most 15 ps, which
keeps the top's registers inside the partitions' spread at SS. In run T16 the top's registers
came at 435.3 to 466.1 ps at SS on the placement estimate.

SRAM clocks
"""""""""""

The SRAMs are taken off the tree before the builder runs, since it would give them a macro
tree of their own, clocked well before the registers. They take their clock from a trunk of
their own off the core clock mux's output, ahead of the root's delay buffers: a BUFx12f beside
the mux, a BUFx12f for each group of SRAMs whose clock pins lie within 80 um of the group's
first, BUFx12f repeaters every 80 um from the root to the group, and a BUFx4 of each SRAM's own
beside its clock pins (all SLVT). After the registers are balanced, each SRAM's buffer is
delayed by whole BUFx2 buffers until the SRAM's clock comes 50 ps before the registers' mean
arrival at FF. The SRAMs' inputs need 50 ps of hold, and their read paths start 218 ps after
the clock (see Memories), so the SRAMs can run ahead; their write inputs had 300 ps or more
of setup slack at SS. In run T26 the 24 SRAMs came at 189.8 to 198.9 ps at FF against an aim
of 194.2 ps, and at 354.0 to 375.1 ps at SS, 80 to 100 ps ahead of the registers there.

Earlier trees hung each SRAM on the register tree. Tapped high in the tree after the balance,
the SRAMs came 80 to 100 ps after their registers at FF, and hold repair put 9,232 buffers on
their inputs (trial T16a). Beside the nearest leaf, climbing the branch under a guard against
spreading the registers, only one of 24 reached the aim in run T25, and 927 SRAM inputs were
under the hold margin before the tree's hold repair (3,333 buffers). With the trunk, 27 SRAM
inputs were under it (1,812 buffers in run T26), and the rest of the hold cells go to the
host and AXI inputs (``act_data`` into the activation store's write registers alone, 128
endpoints), the cfg_clk parameter copies and a few scan steps.

Scan lockup latches
"""""""""""""""""""

The chains are stitched by location before the tree exists, falling-edge segments first. A
lockup latch clocked by the launching root is put in wherever a chain moves to another root on
the same edge. The kit's scan flop checks hold at its SI pin also with ``scan_en`` low, so the
functional mode times every step of a chain. After the top's tree, a further latch
(``DLLx1_ASAP7_75t_L``, or ``DHLx1_ASAP7_75t_L`` on falling-edge steps) is put on each step
within one root whose capturing clock comes more than 5 ps after the launching one at FF. It
is clocked from the launching flop's own leaf and is open while that clock is low, which holds
the bit for half a cycle. Steps up to 5 ps later are left to hold repair, and so are steps whose
buffers also serve other pins. The latch ahead of the cfg_clk divider is removed, since the
divider is clocked from the earliest tap and such a latch costs half a cycle of setup (run
T12 missed setup by 43.7 ps at SS through one). In run T16 the chains took 311 latches, with
the latest capture 19.9 ps after its launch. A latch also goes on each step whose SI hold
slack with the derates, read before the tree is edited, is negative. Run T21's chains took
817 latches, 436 of them for that slack alone.

Forwarded cfg_clk
"""""""""""""""""

``cfg_clk_out`` is taken from beside the ungated cfg_clk leaf nearest its port. The port's
buffer is fed from the input net of that leaf, so the AXI ports' clock comes with the cfg_clk
registers' and not ahead of the tree, where it came about 70 ps before them (run T6). In
shift mode scan_clk reaches the cfg_clk registers through the cfg_clk mux without the
divider's tap, so a chain of 16 BUFx2 (SLVT) on the mux's scan_clk input brings them back in
line with the core registers. That chain stands only in the scan_clk leg, and functional
timing is unchanged.

Partition tree
""""""""""""""

Each lane's 32 capture flops hang on one BUFx12f at their centre, driven straight from the
strobe mux, and the FIFO write side stays on its own branch of the tree. The command flops
share the leaf of the rising toggle flop of ck_out. The falling toggle flop is clocked from the
nearby tree buffer whose output comes closest to 50 ps ahead of that leaf at SS, on an
ungated branch. In run C16 the nearest tap lay behind a scheduler clock gate, and ``ca_ck``
stopped while that gate was closed in sign-off's gate-level workload run. Each group's root
gate hangs on the top buffer of the root tree, and each unit gate on the top buffer under its
root gate, or one level lower where its own tree is more than 12 ps faster than the slowest.
The tree builder's delay chains are then trimmed, the most widely shared buffers first, while
the registers behind each stay at least 15 ps later on average than those behind none.

Read lane timing
~~~~~~~~~~~~~~~~

A lane's bit time is 555.5 ps. At the pin the data is valid 150 ps before and after each
strobe edge. At the limits the strobe reaches the capture flops of a lane between 95 and
120 ps after the pin. The pin-to-flop delay ``d`` of each data bit must therefore lie between
``120 + hold + 8 - 150`` and ``95 - setup - 35 + 150`` ps, with the capture flop's hold and
setup times and the hold and setup uncertainty. That is between ``hold - 22`` and
``210 - setup`` ps. The capture flops stand next to their pins and the data paths are short.
A bit needs a delay cell only where ``d`` falls below the first bound.

The FIFO write side hangs on a buffered branch behind the capture flops. The half-cycle
transfer from the rising-edge flops into the FIFO gains the extra insertion of that branch,
and its hold check is half a strobe cycle away.

Command lane timing
~~~~~~~~~~~~~~~~~~~

ca_cmd changes after the rising edge of core_clk and ck_out rises on the falling edge, in the
middle of the word.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - word period
     - 1,111
   * - ck_out rising after the word changes
     - 555.5
   * - required valid time before and after ck_out rising
     - 380
   * - margin on each side
     - 175.5
   * - bit-to-clock skew, at most
     - 60
   * - setup uncertainty
     - 35
   * - left for the duty-cycle error of core_clk at the cluster
     - 80.5

The command flops and the rising toggle flop share one leaf of the partition's tree, and the
falling toggle flop takes a tap about 50 ps earlier (see Clock tree). ck_out rises through the
falling toggle flop, which has the longer clock-to-output, on the later falling edge and
through the slower input of the XOR, and the earlier tap makes up for that. The lane's cells
stand in the scheduler's column over the command pins and are held from repair. Synthesis
removes the zero registers of the command bits and their XOR cells (run C6), so the bits do not
pass a matching XOR cell, and the bit-to-clock skew comes from the output cells and from
placement and routing within the cluster. Flat timing F5 measured 22.8 to 23.3 ps of it at SS,
against the 60 ps above.

ck_out still rises later than the middle of the word, so the top delays each command bit by an
HB2 and an HB1 cell ahead of its port buffer. With the HB2 alone, F5 measured the bits valid
414.5 to 415.7 ps before ck_out rose and 364.1 to 374.0 ps after at SS. Centring the window
takes 20.9 to 25.5 ps more, and the HB1 adds about 28 ps at SS, which leaves about 6 ps
either side on the worst lane.

The constraints give core_clk an ideal 50% waveform. A duty-cycle error moves ck_out's rising
edge, which comes from the falling edge, against the bits by the same amount, so the design
takes as much error as the worse side of its window has slack. F7, on the top after its
ECO (T28G), measured 380.5 ps before and 403.3 ps after ck_out at worst at SS, so the built
design takes 0.5 ps of duty-cycle error, not the 80.5 ps in the table above. This is a miss, listed in the sign-off's pending list, and
``scripts/flat_timing.py`` reports the tolerance of each lane as ``duty_tolerance``.

Activation broadcast
~~~~~~~~~~~~~~~~~~~~

An uncontended fetch reaches staging in 6 of the 8 cycles allowed.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where
     - Step
   * - 0
     - partition edge
     - the request is registered in the partition's boundary register
   * - 1
     - top
     - the request is registered at its bank arbiter
   * - 2
     - bank
     - the granted address is presented to the SRAM
   * - 3
     - bank
     - the read word is registered
   * - 4
     - top
     - the word is registered in a broadcast stage in front of each partition column
   * - 5
     - partition edge
     - the word is registered inside the partition
   * - 6
     - group
     - the word is written into staging

The two spare cycles are kept for a repeater stage if the far partition needs one.

Timing exceptions
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Paths
     - Exception
     - Reason
   * - lane FIFO entries and Gray write pointer to core_clk
     - maximum delay of one core period, data path only
     - asynchronous crossing. The pointer changes one bit at a time and passes two flops, so
       the data must settle within a period.
   * - ``lane_clear`` to the write-pointer clears
     - no recovery or removal check against rdqs
     - ``lane_clear`` is released only after the strobe has been quiet for RL + 12 cycles
   * - ``rst_n`` and ``cfg_rst_n`` to their synchronizers, and through the synchronizers'
       clear to the logic that they hold at once
     - maximum delay of one core period, no hold check
     - asynchronous by design. Release is synchronized. The bound keeps the assertion's
       paths to ``act_ready``, the AXI outputs, the push refusal and the partitions' ``rst_n``
       short.

   * - ``scan_in`` ports to the chains, chain ends to ``scan_out``, in the functional mode
     - maximum delay of one core period from ``scan_in``, no hold check, false path to
       ``scan_out``
     - the chain ports carry no functional data. ``scan_in`` reaches only scan-flop SI pins,
       lockup latches and the partitions' ``scan_in`` pins, which ``scan_en`` at 0
       deselects, and ``tests/scan/inputs.sh`` checks that structure on the database. The
       shift mode times the same ports against scan_clk.

scan_clk and the functional clocks belong to different modes, and no path between them is
timed.

Floorplan
---------

The block is a rectangle of 486.216 by 161.46 um (78,504 um², about 3:1), first estimated at
410 by 139 um. The four partitions stand in a row along the south edge with channel 0 at the
west, and the top band above them holds the macros and the top's logic. The origin of each
level is the south-west corner of its die.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - First estimate (um)
     - As built (um)
   * - outline
     - 410 x 139
     - 486.216 x 161.46, rows from y 0.54 to 160.92
   * - partitions
     - 90 x 80, west edges at 7, 109, 211 and 313
     - 109.296 x 98.28, west edges at 6.912, 127.872, 249.048 and 370.008, south edges at
       4.32
   * - channels between partitions
     - 12
     - 11.664, 11.880 and 11.664
   * - top band
     - 59 tall, above the partitions
     - 58.86 tall, above the partitions
   * - activation banks
     - four of 16.72 x 42 at the north edge in the middle, about 87 wide with their pin
       columns
     - four of 16.72 x 42 from y 118.8, x 191.646 to 294.55 (102.9 wide) with their pin
       columns
   * - buffer and queue rows
     - 4 x 8.36 + 6.08 = 39.5 of macros, 28 tall, one row per channel
     - the same macros from y 104.784, one row per channel, 47.5 long for channels 1 and 2
       and 79.5 for channels 0 and 3

The partition's outline comes from its first synthesis at 58% utilization and an aspect of
9:8, with a width of whole sites and whole M5 tracks (a multiple of 0.432 um). Its rows run
from x 0.108 to 109.188 and y 0.54 to 97.74 um, which leaves two free rows at the north and
south edges under the pins and two free sites at the west and east edges. The 6,185 um² of
cells in the synthesis report of run C16 fill 58% of those rows, an average of 0.131 um² for
each of the 47,300 cells. The first estimate had 0.16 um² for each of 26,000 cells (an ASAP7
flop is 0.29 um²).

The top's outline is the four partitions 4.32 um above the south edge and 6.912 um from the
west and east edges, under the band. The offsets are whole sites and whole M5 tracks, which
keeps the partitions' pins on the top's tracks. The rows between the partitions' 2 um halo
and the south edge hold the port buffers of the lanes and command lanes. Because the
partition is hardened once, ``u_ch2`` and ``u_ch3`` are placed mirrored (MY), which turns
their pin fields towards the die's middle as well. They stand 0.216 um further east than the
plain pitch, since mirroring moves a partition's tracks by half an M5 pitch, and their lanes
read from east to west.

Each partition's lanes sit on its own south edge. A lane's 17 pins stand 0.576 um apart
around its strobe (``dq[7:0]``, ``rdqs``, ``dq[15:8]``), and lanes 0 to 3 are centred at one,
three, five and seven eighths of the width (13.66, 40.99, 68.31 and 95.63 um). The command
lane's 13 pins stand at the same pitch in the middle (54.65 um), with ``ca_ck`` in the middle
of its 12 bits. This replaces the five slots of 18 um of the first estimate. The top places
each lane and command-lane port straight under its partition pin.

For global placement the partition's rows are divided into columns in proportion to the
units' cell areas, from west to east group 0, group 1, the scheduler, group 2 and group 3.
The scheduler's column stands over the command lane, each lane receiver is confined to a box
just above its pins, and each group to the column above its lane, which keeps each strobe
tree local. The boundary registers and port buffers belong to no unit and take the rows left
free, a band along the north edge under the pin field and the gaps between the lanes. In run
C16 the lane boxes reached y 15.1 um, the scheduler's column was 8.1 um wide and each group's
25.3 um, and the band under the pin field was 12.1 um tall. The regions are released once
global placement has followed them.

The 42 um banks and the 28 um buffer rows cannot stand above one another in the 58.86 um
band. Each channel's four output buffers and its queue therefore stand in a row just above
its partition, from the end of its north edge away from the die's middle, and no macro stands
under the banks. The rows of channels 0 and 1 run east from x 6.912 and 127.872 um, those of
channels 2 and 3 run west to x 358.334 and 479.294 um, and the queue stands at the inner end
of each row. Every macro has a halo of 2 um, which keeps rows and cells away from it.

Each SRAM has all its signal pins on one long edge, which an abutting macro would cover.
Every macro is turned with its pins towards the die's middle (MY west of the middle and R0
east of it), so that each row's pins face a gap before the next macro. The four banks stand
two either side of a central column of 20 um, which holds their arbiters and broadcast
registers. The inner banks face the column, and each outer bank faces its inner neighbour
across an 8 um channel. The rows of channels 1 and 2 end at x 175.37 and 310.824 um, about
16 um from the banks.

In the rows of channels 1 and 2 the gaps are 2 um, the width of the halos. The rows of
channels 0 and 3 stand furthest from the drain and the result pins, and their nets carry
repair buffers. Their gaps are 10 um, and each of the four gaps between the macros of such a
row holds a soft placement blockage (x 15.272 to 25.272, 33.632 to 43.632, 51.992 to 61.992
and 70.352 to 80.352 um in channel 0). The blockage keeps global placement out, so that the
gap's routing tracks serve the pins, and repair buffers may still be legalized there. With
gaps of 2 um, detailed routing took 47 passes in run T8 and had not finished after 43 in run
T11, on shorts between the nets of neighbouring output buffers. With 10 um gaps run T12
routed clean. The SRAMs block M1 to M4 only, and the top routes over them on M5 to M7.

The partition's 761 north-edge signal pins stand in a field 50 um wide at the end of its
north edge towards the die's middle, 0.5 um from the corner. They are all on M5, about
0.066 um apart, and take 73% of the field's M5 tracks. From the outer end of the field they
hold the result writes, the descriptors, status and parameters, the test ports, reset and
clock, the fetches and the broadcast, which puts the result writes towards the top's output
buffers and the broadcast towards the activation banks.

The top's pins are on M5 as well. On the north edge, AXI and the top's own scan chains stand
to the west (x 18.156 to 83.1 um), the activation stream above banks 0 and 1 (188.124 to
239.1 um), the clocks, resets and test ports in the middle (240.108 to 246.108 um) and the
result stream to the east (303.132 to 383.1 um). Each partition's chain ports stand above
its scan pins.

Power
-----

Grid and IR drop
~~~~~~~~~~~~~~~~

Partitions route signals on M2 to M6 and the top on M2 to M7. Each level has supply rails on
M1 and M2 along every row and M5 and M6 straps over its own rows. The partition's M6 straps
are its supply pins. The top's M7 straps are the block's supply pins and cross the whole die,
partitions included, through M6-to-M7 vias at a cut pitch of 0.078 um. They stand at 5.4 um,
so that a strap pair crosses every SRAM, the 6.08 um wide queues included. At 10.8 um no pair
crossed ``u_cmdq0``, and run T12's static drop of 1.71% against the top's share of 1.5% was
worst there. Over each SRAM and its halo the top adds M5 straps at 1.08 um, joined to the
SRAM's M4 supply pins and to the M6 straps, which gives the narrowest SRAM six pairs.

.. list-table:: Power grid
   :header-rows: 1

   * - Level
     - Layer
     - Width, spacing (um)
     - Pitch, offset (um)
     - Extent
   * - both
     - M1, M2
     - 0.018
     - 0.54, 0
     - rails on every row
   * - partition
     - M5
     - 0.12, 0.072
     - 5.4, 0.3
     - the partition's rows
   * - partition
     - M6
     - 0.288, 0.096
     - 5.4, 0.513
     - the partition's rows, as its supply pins
   * - top
     - M5
     - 0.12, 0.072
     - 5.4, 2.0
     - the top's rows
   * - top
     - M5
     - 0.12, 0.072
     - 1.08, 0.3
     - each SRAM and its 2 um halo
   * - top
     - M6
     - 0.288, 0.096
     - 5.4, 0.513
     - the top's rows
   * - top
     - M7
     - 0.544, 0.128
     - 5.4, 2.0
     - the whole die, as the block's supply pins

The drops of the two levels add, and the 2.5% static IR limit is split into 1.0% inside a
partition and 1.5% in the top grid. IR analysis uses the macro powers given under Memories,
54 mW in all. A channel's buffer row draws 9.5 mW from 39.5 um of macros 28 um tall, and the
banks 16 mW, which makes these two groups the densest loads of the top grid.

Idle power
~~~~~~~~~~

When channels are enabled but have no descriptors, standard-cell power must stay at or below
15% of full load. In a design this rich in registers the clock network and the flops' clock
pins are expected to take about half of full-load power. With a few percent of leakage and
the clock trunk above the gates still running, that leaves room for only about a tenth of the
flops to stay clocked while idle. The gates listed under Clock tree stop all the wide
registers. The schedulers' timers, the command output clusters, the register file and the
small control state of the queues and the drain keep running. These figures are estimates
until the power of the workload's windows has been analysed.

Threshold voltages
~~~~~~~~~~~~~~~~~~

LVT is the main library and is not restricted. SLVT cells are allowed on the paths that need
them, up to 32% of the cells of each level, and the share is counted after each repair.

Resets and modes
----------------

Reset path
~~~~~~~~~~

Each of ``rst_n`` and ``cfg_rst_n`` passes ``bgs_reset_sync`` and then two plain flops, which
give the domain's synchronous reset. The plain flops make the assertion reach the logic on a
clock edge as well. It is then timed like any other path, and a command word is never cut in
mid-cycle. A first ACT word whose second word is lost to the reset is ignored by the DRAM.
The AXI ready and valid outputs and ``act_ready`` are also gated by the synchronizer's
output, which asserts with the port, and so is the core reset that the register file
samples for a descriptor push. No access or beat is then taken between the port's fall and
the registered reset, which would discard it. After a ``rst_n`` pulse that falls and rises
between two rising edges of core_clk, the synchronizer has let go and the registers that
follow the registered reset have not yet changed at the third rising edge, so ``act_ready``
is high there and a push sampled there is accepted. What is taken there is written or
queued normally. The reset synchronizers and the lane write
pointers are the only flops outside the scan chains, because the kit has no scan flop with
an asynchronous reset. All other flops use a synchronous reset.

Each partition synchronizes its ``rst_n`` again in the same way. The top holds that input
low from the fall of its own ``rst_n`` until one core cycle after its units leave reset,
because the synchronizer's output and every stage of the top's reset chain overlap. A short
pulse thus cannot release a partition early, and its groups send their descriptor credits
once for each reset. A partition leaves reset four core cycles after its ``rst_n`` rises.

Core reset
~~~~~~~~~~

A core reset can come while rows are open and reads are returning, and the scheduler forgets
both. After ``rst_n`` is released, the scheduler runs the recovery that the interface
document states (Resets). RL + 12 covers a RD issued just before the reset, whose burst
starts RL cycles later, lasts 8 and needs about 4 more to cross the lane. tRAS covers a row
activated just before the reset, tRC a later ACT to the same bank when tRC exceeds tRAS + tRP,
and tFAW the ACTs that still count in the window. At the
reset values of the register file the recovery is 127 cycles of NOP, then PREA and 63 cycles
of tRP. The first ACT then comes about 191 cycles after release. A core reset alone keeps the
programmed values, which are usually shorter. Meanwhile the activation stream and descriptor
pushes are accepted and fetches run, and the first rows start as soon as the ACTs are
allowed.

Configuration reset
~~~~~~~~~~~~~~~~~~~

A configuration reset alone puts the register file back to its reset values (the longest
timings and read latency, with all channels disabled), and the core keeps running. Each
scheduler then runs the disable sequence below, and it takes the new timings only when its
channel has no open row and no read outstanding. A reset in mid-traffic therefore never
shortens a timing that an open row or the recovery still needs. You reprogram the timings and
enables from the first cycle after release, and the rows waiting in the rings go on.

Both resets
~~~~~~~~~~~

The divider is held only while both resets are asserted. Either reset alone leaves cfg_clk
running. Once both have been low together across four rising edges of core_clk, and both
flops of the configuration reset hold it, cfg_clk and ``cfg_clk_out`` stop. The flops must hold it first,
since a divider that stopped before them would let the slave out of reset on the first
cfg_clk edge of the restart. After such a reset, each internal reset stays asserted until
cfg_clk has given four rising edges, which a counter in the core domain counts from the restart.
Neither domain takes a transfer before the other runs, with the one exception below. cfg_clk
and ``cfg_clk_out`` rise again at the fourth core_clk edge after the first reset rises, so after
exactly four edges the stop can be too short to show. The exception is an overlap of exactly
four edges in which ``rst_n`` rises before the same core_clk edge as ``cfg_rst_n`` or an
earlier one. The first synchronizer then lets go at the edge at which the restart count is
cleared, so the core's registered reset lets go for one cycle first: ``act_ready`` is high
for one cycle at the sixth core_clk edge after ``rst_n`` rises, and a beat taken there is
written. An AXI write that waits at release completes normally once the slave leaves reset.

Shift mode
~~~~~~~~~~

In shift mode ``bgs_clock_mux`` selects scan_clk at each clock root, the clock gates pass the
clock, and the command lanes stay quiet (ca_ck low, ca_cmd at NOP). Falling-edge flops stand
at the head of their chain, which makes each chain move one bit per scan_clk cycle. Shift
leaves the flops in an arbitrary state. You return to ``func`` through both resets as the
interface document describes, and the scheduler runs the reset recovery. Each partition has 4
chains and the top has 4.

Disabling a channel
~~~~~~~~~~~~~~~~~~~

When you clear a channel's enable, its scheduler issues no new ACT, finishes the rows it has
activated, precharges the banks, waits until tRP and tRC have passed and then sets ``idle``.
Rows that close a set have their output slot reserved before their ACT, and they finish even
when the result stream is stalled. A group has at most two activated rows. At R = 8 and
R = 4 the channel becomes idle within about 64 bursts of 8 cycles plus tRP, or about 600
cycles at the longest timings. R = 2 and R = 1 rows take longer. While ``idle`` is set, the
lane carries only NOP and the device's memory controller may refresh the channel.

Verification
------------

The top-level testbench ``bgs_tb`` is written from this specification and the interface
document by someone other than the RTL's author, and it checks the block against a reference
model. It tests both levels, with the partitions where they stand. Its sustained workload
(``+test=workload``) must show at most 256 core cycles per row in the steady state, and it
gives the full-load and idle windows for the power ratio. The tests that cover the design
review's findings are listed in the Bulkhead-BGS design review.

The scheduling protocol (descriptor rings and credits, bank timers, the activate window, fair
slots, read slots and the reset recovery) is model-checked in Murphi, together with a cycle
model of the one-cycle grant pipeline, as the document Model check of the activate scheduling
protocol describes. The message model was started first and the ``bgs_sched`` RTL was written
alongside it, following the rules that the model fixed. Both models pass with ``make model``. Their four counterexamples run as bench phases:
tRC of 100 across a core reset (``+test=core_reset``), one group alternating banks with every
timing at 1 (``+test=slow_group``), the first ACT at tRP of 63 after PREA
(``+test=both_resets``) and the four-grant bound at tRRD 15 and tFAW 127
(``+test=contention``).
