Bulkhead-BGS interface
======================

This document gives what you see at the ports and registers of ``bgs_top`` and of the
channel partition ``bgs_channel``. It is complete enough to write a testbench or a
reference model from. Sizes, budgets and the reasons behind them are derived in the
Bulkhead-BGS specification.

Numbering
---------

Unit ``U`` (0 to 15) is bank group ``g = U mod 4`` of channel ``c = U div 4``. Channel
``c`` is partition ``u_ch<c>`` and owns read lanes ``4c`` to ``4c+3``. Lane ``4c+g``
feeds unit ``4c+g``. Activation word ``w`` (0 to 1023) holds elements ``8w`` to
``8w+7``, element ``8w+e`` in bits ``[8e+7:8e]``. Word ``w`` lives in activation bank
``w mod 4``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - configuration domain reset, active low
   * - ``cfg_clk_out``
     - out
     - 1
     -
     - cfg_clk (core_clk divided by 2), forwarded to the AXI fabric
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - 1 each
     -
     - test clock, test mode, shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20 each
     - scan_clk
     - chain ``4c+k`` runs in partition ``c``, chains 16 to 19 in the top
   * - ``rd<L>_rdqs``
     - in
     - 1
     -
     - read strobe of lane ``L`` (0 to 15)
   * - ``rd<L>_dq``
     - in
     - 16
     - rdqs<L>, both edges
     - read data of lane ``L``
   * - ``ca<C>_ck``
     - out
     - 1
     -
     - forwarded command clock of channel ``C`` (0 to 3)
   * - ``ca<C>_cmd``
     - out
     - 12
     - ck_out<C>
     - command word of channel ``C``
   * - ``act_valid``, ``act_ready``
     - in, out
     - 1 each
     - core_clk
     - activation stream handshake
   * - ``act_addr``
     - in
     - 9
     - core_clk
     - beat address ``a``; the beat holds words ``2a`` and ``2a+1``
   * - ``act_data``
     - in
     - 128
     - core_clk
     - word ``2a`` in ``[63:0]``, word ``2a+1`` in ``[127:64]``
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1 each
     - core_clk
     - result stream handshake
   * - ``res_group``
     - out
     - 4
     - core_clk
     - unit ``U`` that produced the beat
   * - ``res_last``
     - out
     - 1
     - core_clk
     - last beat of a result set
   * - ``res_data``
     - out
     - 128
     - core_clk
     - four INT32 sums, sum ``i`` of the beat in ``[32i+31:32i]``
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - in, out, in
     -
     - cfg_clk
     - AXI4-Lite write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - cfg_clk
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - cfg_clk
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - in, out, in
     -
     - cfg_clk
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - cfg_clk
     - AXI4-Lite read data

The AXI ports are timed against ``cfg_clk_out``. Inputs are sampled on its rising edge and
outputs change after it. Every other stream port is sampled on the rising edge of
``core_clk``. A transfer takes place in a cycle where valid and ready are both high.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
   * - core_clk
     - port ``core_clk``
     - 1.111 ns
   * - cfg_clk
     - divide-by-2 register on core_clk in ``bgs_clkrst``
     - 2.222 ns
   * - cfg_clk_out
     - generated on port ``cfg_clk_out``
     - 2.222 ns
   * - rdqs0 to rdqs15
     - ports ``rd<L>_rdqs`` (rdqs0 to rdqs3 in the partition)
     - 1.111 ns, asynchronous to core_clk
   * - ck_out0 to ck_out3
     - generated on ports ``ca<C>_ck`` (ck_out in the partition)
     - 1.111 ns, core_clk inverted
   * - scan_clk
     - port ``scan_clk``
     - 10 ns

There are two modes. In ``func`` you hold ``scan_mode`` and ``scan_en`` low. In ``shift``
you hold ``scan_mode`` high, which selects scan_clk at every clock root, and shift with
``scan_en`` high. During shift ``ca<C>_ck`` stays low and ``ca<C>_cmd`` stays at NOP. Shift
leaves the scan flops in an arbitrary state, those of the register file included, and only
``cfg_rst_n`` restores the register file. To return to ``func``, assert ``rst_n`` and
``cfg_rst_n``, drop ``scan_en`` and ``scan_mode``, and release both resets with core_clk
running. The scheduler then runs the reset recovery below.

cfg_clk rises on every second rising edge of core_clk. The cfg domain and the core domain
are timed together as synchronous clocks. A cfg-domain strobe is taken by the core domain
exactly once, in the core cycle that starts at a cfg_clk rising edge. A core-domain event is
held until the next cfg_clk rising edge, so it is never lost.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Ports meanwhile
   * - ``rst_n``
     - every core_clk register: units, schedulers, descriptor rings, output buffer
       pointers, drain, activation store control, lane write pointers (through
       ``lane_clear``). SRAM contents are not cleared.
     - ``act_ready`` and ``res_valid`` low. Descriptor pushes answered SLVERR and never
       run. Command lanes send NOP. ``ca<C>_ck`` keeps toggling.
   * - ``cfg_rst_n``
     - every cfg_clk register: AXI slave and register file to their defaults. An AXI access
       that the slave has taken and not answered is lost.
     - every AXI valid and ready output low

Both resets are asserted and released asynchronously at the ports. Inside, each passes a
reset synchronizer and then two more plain registers, so both assertion and release
reach the logic on a clock edge and are timed. ``act_ready`` and the AXI valid and ready
outputs are also held low by the synchronizer's output, so they fall as soon as the port
falls and stay low until the registered reset lets go. The activation store and the AXI
slave therefore take no transfer that the reset would then discard. After a ``rst_n`` pulse
that falls and rises between two rising edges of core_clk, ``act_ready`` is also high, and a
push sampled there is accepted, at the third rising edge. What is taken there is written or
queued normally.

The first cycle after release is the first active edge at which the domain's internal reset
has let go. ``act_ready`` and the AXI ready outputs rise in the cycle before it. After a
reset of its own this is the sixth core_clk edge after ``rst_n`` rises, and the fifth
cfg_clk edge after ``cfg_rst_n`` rises.

A reset of one domain alone leaves the other running. Once both resets have been low
together across four rising edges of core_clk, cfg_clk stops and rises again at the fourth
core_clk edge after the first of them rises. After exactly four edges the stop can be too
short to show on ``cfg_clk_out``. After such a reset, each internal reset stays asserted
until cfg_clk has given at least four rising edges after its restart, so neither domain
takes a transfer before the other is running. The exception is an overlap of exactly four
edges in which ``rst_n`` rises before the same core_clk edge as ``cfg_rst_n`` or an earlier
one. Then ``act_ready`` is also high for one cycle at the sixth core_clk edge after ``rst_n``
rises, and a beat taken there is written. After a shorter overlap, each domain leaves reset
as after a reset of its own. The register file is in the cfg domain, so a core
reset alone keeps the programmed timings, enables and error bits. The descriptor rings are
in the core domain and are emptied by ``rst_n``.

A cfg reset loses every AXI access that the slave has taken and not yet answered. A write
whose address is taken before the reset and whose data comes after it, or the reverse,
pairs its later half with a later write. Assert ``cfg_rst_n`` only while no AXI access is
partly done, or reset the AXI fabric with it.

The reset values of the register file are the longest supported DRAM timings and read
latency, with every channel disabled. A scheduler takes new timings from the register
file only while its channel has no open row and no read outstanding, so a configuration
reset in mid-traffic never shortens a timing that an open row still needs. To change the
timings of a channel in use, clear its enable, wait until ``STATUS`` shows it idle, write
the timings, and set the enable again no sooner than RL + 12 core cycles later.

After ``rst_n`` is released the scheduler of each channel sends only NOP, and keeps the lane
write pointers cleared, for ``max(tRAS, tRC, tFAW, RL + 12)`` cycles taken from the register
file as it stands during the wait. It then sends PREA and waits tRP before its first ACT.
This covers rows that were open and reads that were in flight when the reset came. The
channel's ``idle`` bit stays clear until tRP has passed after the PREA and tRC after each
bank's last ACT, and from
the PREA until then the scheduler takes no new timings.

In the first cycle after ``rst_n`` is released, a beat offered on the activation stream is
written. The register file samples the core's reset for a descriptor push at the core_clk
edge one core cycle before the cfg_clk edge at which the push raises ``axi_bvalid``. If
``rst_n`` has fallen by that edge, the push is answered SLVERR and its descriptor never
runs. If that edge is the first cycle after release or later, the reset does not refuse the
push. In the first cycle after ``cfg_rst_n`` is released, an AXI access offered then, or one
that waited at the release, completes normally.

Activation stream
-----------------

A beat writes words ``2a`` and ``2a+1`` into banks ``2a mod 4`` and ``2a+1 mod 4``.
``act_ready`` is low only during core reset, so a beat is never refused otherwise. When a
host write and a fetch read need the same bank in one cycle, the write goes first and the
read is served in a later cycle. A descriptor is running from when it leaves its ring for
the unit, that is once ``LEVEL`` no longer counts it. If you overwrite a word that a running
descriptor still needs, the unit may take the old or the new value. Write the activations of
a layer before you push its descriptors.

Descriptors and rows
--------------------

You push a descriptor into the ring of unit ``U`` by an AXI write to ``DESC[U]``. The
32-bit write data is the descriptor below. Each channel's queue holds four rings of eight
descriptors, one ring per group. The top sends a descriptor to the unit whenever the
unit's own 4-entry descriptor FIFO has room, so the unit holds up to 12 descriptors in all.
A full ring or a stalled group never holds back the other groups.

.. list-table:: Descriptor
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[13:0]``
     - row
     - DRAM row
   * - ``[15:14]``
     - bank
     - bank within the unit's bank group
   * - ``[17:16]``
     - size
     - ``R = 1 << size`` output rows (1, 2, 4 or 8)
   * - ``[27:18]``
     - base
     - activation word address of the row's first element
   * - ``[28]``
     - last
     - the row closes its result set
   * - ``[31:29]``
     - reserved
     - write 0, ignored

A DRAM row holds 1,024 INT8 weights ``W[j]``. Weight ``j`` multiplies activation element
``A[8 base + j div R]`` and is added into sum ``j mod R``. Signed INT8 products are
added into signed 32-bit sums without saturation. A result set is every row that the unit
executes from the row after the previous ``last`` row up to and including the next one.
Every row of one set must have the same size, and you must not change it within a set. The
sums of a set start at zero.

A row needs ``128 / R`` words (16, 32, 64 or 128). A unit refuses a descriptor whose
words run past word 1023 (``base + 128/R > 1024``), or whose burst needs more words than
its staging holds. A unit checks each descriptor as it takes it from the ring and drops a
refused one at once, setting its bit in ``ERROR``, while the descriptors ahead of it may
still be waiting to run. If the dropped descriptor carried ``last``, the set stays open.
With the planned staging size of 48 elements, no size is refused for staging.

A unit executes its descriptors in push order. Each unit reads its row in 32 bursts of
32 bytes and consumes its rows strictly in order. At R = 8 and R = 4 a unit streams a
row in 256 core cycles, and a later row that is on another bank follows without a gap. At
R = 2 and R = 1 the rows run correctly at a lower rate, which depends on activation bank
traffic.

Results
-------

When the row marked ``last`` is complete, the unit writes its ``R`` sums to its output
buffer. The drain sends every set on the result stream as beats of four sums:

.. list-table::
   :header-rows: 1

   * - R
     - Beats
     - Contents
   * - 8
     - 2
     - sums 0 to 3, then sums 4 to 7 with ``res_last``
   * - 4
     - 1
     - sums 0 to 3, ``res_last``
   * - 2
     - 1
     - sums 0 and 1, sums 2 and 3 zero, ``res_last``
   * - 1
     - 1
     - sum 0, sums 1 to 3 zero, ``res_last``

The second beat of a set is offered in the cycle after the first is taken, and no other set
comes between them. Sets of one unit leave in the order they completed. Between units the
drain goes round robin over the units that have a complete set, starting after the unit it
served last. While ``res_valid`` is high and ``res_ready`` low, the beat is held unchanged.
A stalled result stream fills each unit's 16 output slots. A unit then issues no reads for a
row that closes a set until a slot is free, and its other rows and the other units go on
until their own slots are full.

Command lane
------------

The scheduler drives one 12-bit command word per core cycle. ``ca<C>_cmd`` changes after
the rising edge of core_clk and ``ca<C>_ck`` rises in the middle of each word, so the DRAM
samples each word on the rising edge of ck_out.

.. list-table:: Command words
   :header-rows: 1

   * - Command
     - ``[11:9]``
     - ``[8:7]``
     - ``[6:5]``
     - ``[4:0]``
   * - NOP
     - 000
     - 0
     - 0
     - 0
   * - ACT, first word
     - 001
     - bank group
     - bank
     - row ``[13:9]``
   * - ACT, second word
     - 010
     - row ``[8:7]``
     - row ``[6:5]``
     - row ``[4:0]``
   * - RD
     - 011
     - bank group
     - bank
     - burst (column) 0 to 31
   * - PRE
     - 100
     - bank group
     - bank
     - 0
   * - PREA
     - 101
     - 0
     - 0
     - 0

The second ACT word always follows the first in the next cycle. The DRAM ignores a first ACT
word that is not followed by the second one. The time of an ACT is the cycle of its first
word. The scheduler keeps the following rules, with times in core cycles:

.. list-table::
   :header-rows: 1

   * - Rule
     - Meaning
   * - tRCD
     - ACT to RD on the same bank
   * - tRAS
     - ACT to PRE on the same bank
   * - tRP
     - PRE (or PREA) to ACT on the same bank
   * - tRC
     - ACT to ACT on the same bank
   * - tRRD
     - ACT to ACT on any two banks of the channel
   * - tFAW
     - at most four ACTs in any ``tFAW`` consecutive cycles
   * - open bank
     - no ACT to an open bank, no RD to a closed bank

A requesting group gets an ACT or PRE slot within four grants of the channel's slot
arbiter. Each group owns one RD slot in every 8 cycles, so its lane streams without gaps.
The rows of one unit are read in push order, and each row's bursts in order 0 to 31.

When you clear a channel's enable, its scheduler issues no new ACT. It finishes every
row that it has activated, precharges the banks, waits until tRP and tRC have passed and
then sets the channel's ``idle`` bit in ``STATUS``. Rows that close a set have their output
slot reserved before their ACT, so these rows always finish. While ``idle`` is set the
device's memory controller may refresh the channel. Setting enable again resumes with the
next descriptor. A core reset clears ``idle`` and its recovery sends PREA on every channel,
so assert ``rst_n`` only while the memory controller is refreshing no channel.

Read lanes
----------

For a RD issued in cycle ``t``, the DRAM drives the first rising edge of ``rd<L>_rdqs``
after ``RL`` core cycles (RL from 8 to 16, at a phase of its own). The burst has eight
strobe cycles. Each edge carries one 16-bit half word, rising edge first, centred in a
555 ps data eye. The strobe rests low between bursts and after the last falling edge.
Half word ``2k`` (on rising edge ``k``) is weight bytes ``4k`` and ``4k+1`` of the burst,
half word ``2k+1`` (on falling edge ``k``) bytes ``4k+2`` and ``4k+3``, the lower byte in
``[7:0]``.

The falling-edge half word is stored in latches that are open while the strobe is low, and
the write pointer moves on the falling edge, so the last word of a burst enters the FIFO
without a further strobe edge.

Channel partition ports
-----------------------

Every port of ``bgs_channel`` but the clocks, resets, test ports, lanes and command lane is
registered just inside the partition, and again at the top. All of them are on core_clk.
A valid or credit bit is a one-cycle pulse. A descriptor, address or data field has meaning
only in a cycle in which its valid bit is set. Both sides register these fields only in such
cycles, so at other times a field may show an older value.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``rst_n``
     - in
     - 1 each
     - clock, reset (synchronized again inside)
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - test
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - four chains
   * - ``rd<g>_rdqs``, ``rd<g>_dq[15:0]``
     - in
     -
     - lanes of groups 0 to 3
   * - ``ca_ck``, ``ca_cmd[11:0]``
     - out
     -
     - command lane
   * - ``desc_valid``, ``desc_group[1:0]``, ``desc_data[45:0]``
     - in
     -
     - one descriptor for group ``desc_group``; bits ``[45:29]`` are zero
   * - ``desc_credit[3:0]``
     - out
     - 4
     - one pulse for each free entry of group ``g``'s descriptor FIFO
   * - ``fetch_valid[3:0]``, ``fetch_addr[39:0]``
     - out
     -
     - group ``g`` requests word ``fetch_addr[10g+9:10g]``
   * - ``fetch_credit[3:0]``
     - in
     - 4
     - one pulse when group ``g``'s request leaves the bank arbiter
   * - ``bcast_valid[3:0]``, ``bcast_addr[39:0]``, ``bcast_data[255:0]``
     - in
     -
     - bank ``b`` broadcasts word ``bcast_addr[10b+9:10b]`` with data ``bcast_data[64b+63:64b]``
   * - ``obuf_valid[3:0]``, ``obuf_addr[23:0]``, ``obuf_last[3:0]``, ``obuf_size[7:0]``,
       ``obuf_data[255:0]``
     - out
     -
     - group ``g`` writes word ``obuf_addr[6g+1:6g]`` of slot ``obuf_addr[6g+5:6g+2]``,
       with sums ``2w`` and ``2w+1`` in ``obuf_data[64g+31:64g]`` and
       ``[64g+63:64g+32]``; ``obuf_last[g]`` marks word 3, which completes the set, and
       ``obuf_size[2g+1:2g]`` is the set's size code
   * - ``obuf_credit[3:0]``
     - in
     - 4
     - one pulse when the drain frees a slot of group ``g``
   * - ``par_trcd[5:0]``, ``par_trp[5:0]``, ``par_tras[5:0]``, ``par_trrd[3:0]``,
       ``par_trc[6:0]``, ``par_tfaw[6:0]``, ``par_rl[4:0]``, ``par_enable``
     - in
     -
     - DRAM timings in core cycles, read latency, channel enable
   * - ``stat_idle``
     - out
     - 1
     - disabled, and every bank precharged with tRP and tRC elapsed, the reset recovery's
       PREA included
   * - ``stat_refused[3:0]``
     - out
     - 4
     - one pulse for each descriptor that group ``g`` refused

Credits
~~~~~~~

Descriptors, activation fetches and result writes use credits, so no valid and ready loop
crosses the partition edge.

.. list-table::
   :header-rows: 1

   * - Path
     - Credits per group
     - After reset
   * - descriptors, top to partition
     - 4
     - the top holds none. The partition returns four ``desc_credit`` pulses for each group
       once its own reset is released.
   * - fetch requests, partition to top
     - 2
     - the partition holds two for each group
   * - result slots, partition to top
     - 16
     - the partition holds sixteen for each group

The top holds a partition's reset from the fall of ``rst_n`` until one core cycle after its
own units leave reset, with no release in between. The top side of every path is thus
running before the partition sends on it, and each group returns its four descriptor
credits once for each reset. A group writes its slots in order 0 to 15 and then wraps. It
writes the four words of a set in order 0 to 3 in consecutive cycles.

Activation broadcast
~~~~~~~~~~~~~~~~~~~~

A bank reads a word once for each granted request and broadcasts it with its address to
all 16 units. Every unit that is waiting for that word takes it, whichever unit asked.
Each bank's arbiter serves the 16 groups round robin, so a request waits at most 15
grants of its bank. An uncontended request reaches staging 6 cycles after the group
registers it.

Register map
------------

Byte addresses on AXI4-Lite, 32-bit accesses. ``axi_wstrb`` must be all ones. A write with
another strobe, or any access to an address not listed, gets SLVERR and changes nothing.
Writes to read-only registers are ignored and answered OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x42475301
     - block identifier and version
   * - 0x004
     - CTRL
     - RW
     - 0x0
     - ``[3:0]`` enable of channels 0 to 3
   * - 0x008
     - STATUS
     - RO
     -
     - ``[3:0]`` idle of channels 0 to 3, ``[8]`` core domain in reset
   * - 0x00C
     - ERROR
     - W1C
     - 0x0
     - ``[15:0]`` descriptor refused by unit ``U``, ``[31:16]`` push to the full ring of
       unit ``U``
   * - 0x010
     - TIMING0
     - RW
     - 0x0F3F3F3F
     - tRCD ``[5:0]``, tRP ``[13:8]``, tRAS ``[21:16]``, tRRD ``[27:24]``
   * - 0x014
     - TIMING1
     - RW
     - 0x00107F7F
     - tRC ``[6:0]``, tFAW ``[14:8]``, RL ``[20:16]``
   * - 0x020 + 4c
     - LEVEL[c]
     - RO
     -
     - descriptors waiting in the rings of channel ``c``, group ``g`` in ``[4g+3:4g]``
   * - 0x100 + 4U
     - DESC[U]
     - WO
     -
     - push a descriptor to the ring of unit ``U``; reads return 0

RL must lie between 8 and 16. Timings of zero act as one. A reserved bit reads as zero.

A push gets SLVERR, and its descriptor never runs, when the core domain is in reset (see
Resets) or the ring is full. A full ring also sets its bit in ``ERROR``. Back-to-back pushes
are each queued exactly once, in either divider phase. ``LEVEL`` and ``STATUS`` show the
state of at most two core cycles before the read. Because the top sends descriptors on at once,
``LEVEL`` counts only descriptors that wait in the ring, not those in the unit.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - host write and fetch read on one bank in one cycle
     - the write goes first, the read follows in a later cycle
   * - several units waiting for one word
     - one read, every waiting unit takes the broadcast
   * - a unit's own request still queued when another unit's fetch brings the word
     - the unit takes the earlier broadcast; the later one is read again and ignored or
       taken again with the same data
   * - push to a full ring
     - SLVERR, dropped, ``ERROR[16+U]`` set
   * - push during core reset
     - SLVERR, never run, as in Resets
   * - two AXI writes to one register in consecutive cycles
     - applied in order. While a write's response waits, the slave takes the next write's
       address and data and applies it once that response is taken.
   * - AXI write and read in one cycle
     - the write is applied first, and the read returns the new value. A write that waits
       behind an earlier write's response is applied after that response, and a read taken
       meanwhile may return the old value.
   * - W1C write to ``ERROR`` in the cycle an error bit is set
     - the new error wins and the bit stays set
   * - result stream stalled
     - beats held, slots fill, reads of closing rows wait, nothing is lost
   * - access in the first cycle after a reset
     - taken normally, as in Resets
