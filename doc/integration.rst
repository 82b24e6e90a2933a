Bulkhead-BGS integration
========================

``bgs_top`` is hardened as one block of 486.216 by 161.46 um, and the device places four copies
of it for its 16 DRAM channels. Each copy holds its four channel partitions in a row along the
south edge, where their read lanes and command lanes meet the PHY. The SRAMs and the top's
logic stand in the band above them, and the host streams, AXI4-Lite, clocks, resets and test
ports leave from the north edge. The west and east edges carry no signal pin.

The block is not signed off. The clock and timing figures here come from flat timing F5 of
run T21E, the routed top after its ECO, on the partition of run C17H, and the IR figures from
T21E's grid. The pin positions were read from T12's routed database; the pin scripts and the
die have not changed since, and T21E's die is the same 486.216 by 161.46 um.

Outline
-------

The origin (0, 0) of each level is the south-west corner of its die.

+-----------------+----------------------+--------------------------+--------------------+
| Level           | Die (um)             | Core (um)                | Area               |
+=================+======================+==========================+====================+
| ``bgs_top``     | 0 0 486.216 161.46   | 0 0.54 486.216 160.92    | 78,504 um², 3.01:1 |
+-----------------+----------------------+--------------------------+--------------------+
| ``bgs_channel`` | 0 0 109.296 98.28    | 0.108 0.54 109.188 97.74 | 10,742 um²         |
+-----------------+----------------------+--------------------------+--------------------+

The partition's outline comes from its first synthesis at 58% utilization and an aspect of 9:8,
with a width of whole sites and whole M5 tracks (a multiple of 0.432 um). The top's outline is
the four partitions in a row 4.32 um above the south edge and 6.912 um from the west and east
edges, with channels of 11.664, 11.880 and 11.664 um between them (run P3 on T12), under a band
of 58.86 um. It is 9,004 sites wide and 598 rows of 0.27 um tall. Both outlines were fixed at
RTL freeze, against the specification's goals of 78,550 um² for the die and 10,750 um² for a
partition, and they replace the first estimate of 410 by 139 um in the specification, section
Floorplan.

+------------+----------------+-------------+----------------------------+
| Instance   | Origin (um)    | Orientation | Lanes                      |
+============+================+=============+============================+
| ``u_ch0``  | 6.912, 4.32    | R0          | 0 to 3, command lane 0     |
+------------+----------------+-------------+----------------------------+
| ``u_ch1``  | 127.872, 4.32  | R0          | 4 to 7, command lane 1     |
+------------+----------------+-------------+----------------------------+
| ``u_ch2``  | 249.048, 4.32  | MY          | 8 to 11, command lane 2    |
+------------+----------------+-------------+----------------------------+
| ``u_ch3``  | 370.008, 4.32  | MY          | 12 to 15, command lane 3   |
+------------+----------------+-------------+----------------------------+

``u_ch2`` and ``u_ch3`` are mirrored, so that each partition's north pin field faces the die's
middle. They stand 0.216 um further east than the plain pitch, because mirroring moves a
partition's tracks by half an M5 pitch.

Pins
----

The block has 751 signal pins, 427 on the north edge and 324 on the south edge. Each is an M5
rectangle 0.024 um wide that reaches 0.192 um in from the die edge, centred on an M5 track of
the block's grid. The first track lies 0.012 um from the west edge at a pitch of 0.048 um,
which makes the grid symmetric about the block's centre line. A copy that you place mirrored
(MY) therefore has its pins on the same track positions as a plain copy at the same origin. The
positions below were read from T12's routed database.

North edge
~~~~~~~~~~

The fields stand either side of the die's middle (x 243.108 um), and each partition's chain
ports stand above that partition's scan pins. The specification's budgets for the host streams
assume that the host-interface block abuts this edge.

+---------------------+---------------------------------------------------------+------------------+
| Field               | Ports, west to east                                     | x from, to (um)  |
+=====================+=========================================================+==================+
| AXI and top chains  | the 106 AXI ports in name order, ``cfg_clk_out``,       | 18.156, 83.100   |
|                     | ``scan_in[16:19]``, ``scan_out[16:19]``                 |                  |
+---------------------+---------------------------------------------------------+------------------+
| ``u_ch0`` chains    | ``scan_out[0:3]``, ``scan_in[0:3]``                     | 89.196, 95.244   |
+---------------------+---------------------------------------------------------+------------------+
| ``u_ch1`` chains    | ``scan_out[4:7]``, ``scan_in[4:7]``                     | 176.652, 182.700 |
+---------------------+---------------------------------------------------------+------------------+
| activation stream   | ``act_addr[0:8]``, ``act_data[0:127]``, ``act_ready``,  | 188.124, 239.100 |
|                     | ``act_valid``                                           |                  |
+---------------------+---------------------------------------------------------+------------------+
| clocks, resets,     | ``core_clk``, ``rst_n``, ``cfg_rst_n``, ``scan_clk``,   | 240.108, 246.108 |
| test                | ``scan_mode``, ``scan_en``, 1.2 um apart                |                  |
+---------------------+---------------------------------------------------------+------------------+
| ``u_ch2`` chains    | ``scan_in[11:8]``, ``scan_out[11:8]``                   | 269.964, 276.012 |
+---------------------+---------------------------------------------------------+------------------+
| result stream       | ``res_data[0:127]``, ``res_group[0:3]``, ``res_last``,  | 303.132, 383.100 |
|                     | ``res_ready``, ``res_valid``                            |                  |
+---------------------+---------------------------------------------------------+------------------+
| ``u_ch3`` chains    | ``scan_in[15:12]``, ``scan_out[15:12]``                 | 390.924, 396.972 |
+---------------------+---------------------------------------------------------+------------------+

South edge
~~~~~~~~~~

Each lane has 17 pins 0.576 um apart (9.216 um in all) with its strobe in the middle, under its
receiver. Each command lane has 13 pins at the same pitch with ``ca<C>_ck`` in the middle. In a
partition the four lanes are centred at one, three, five and seven eighths of its width and the
command lane at its middle, in place of the five 18 um slots that the specification planned
(section Floorplan). The lanes and bits of the mirrored partitions read reversed from the west.

+---------+------------------------------------+-------------------------+-------------------------+
| Channel | Lanes west to east, x of the       | Lane bits               | Command bits            |
|         | strobe or ``ca<C>_ck`` (um)        |                         |                         |
+=========+====================================+=========================+=========================+
| 0       | rd0 20.556, rd1 47.916, ca0        | dq[0:7], rdqs, dq[8:15] | cmd[0:5], ck, cmd[6:11] |
|         | 61.548, rd2 75.228, rd3 102.540    |                         |                         |
+---------+------------------------------------+-------------------------+-------------------------+
| 1       | rd4 141.516, rd5 168.876, ca1      | dq[0:7], rdqs, dq[8:15] | cmd[0:5], ck, cmd[6:11] |
|         | 182.508, rd6 196.188, rd7 223.500  |                         |                         |
+---------+------------------------------------+-------------------------+-------------------------+
| 2       | rd11 262.716, rd10 290.028, ca2    | dq[15:8], rdqs, dq[7:0] | cmd[11:6], ck, cmd[5:0] |
|         | 303.708, rd9 317.340, rd8 344.700  |                         |                         |
+---------+------------------------------------+-------------------------+-------------------------+
| 3       | rd15 383.676, rd14 410.988, ca3    | dq[15:8], rdqs, dq[7:0] | cmd[11:6], ck, cmd[5:0] |
|         | 424.668, rd13 438.300, rd12        |                         |                         |
|         | 465.660                            |                         |                         |
+---------+------------------------------------+-------------------------+-------------------------+

In T12 each lane data bit meets a BUFx2 in the rows under the partitions, each strobe a BUFx4,
and each command bit and ``ca<C>_ck`` leaves through a BUFx2. The 32 partition chain ports run
to the partition pins with no cell at the top.

Layers and blockages
~~~~~~~~~~~~~~~~~~~~

The top routes signals on M2 to M7 and clocks on M4 to M7, and its power grid uses M1, M2 and
M5 to M7. The partitions route on M2 to M6, and the SRAMs block M1 to M4. In T12 no wire of the
block lies on M8 or M9 (T12's sign-off run). Treat M1 to M7 as blocked over the whole outline.
The layers that your chip may route over the block, the keep-out around it and the grid on
which you place its copies are not fixed in the repository.

Power
-----

The block has one supply, VDD and VSS. The top's grid has its pins on M7, and each partition's
grid its pins on M6, where the top's M7 straps cross them through vias at a cut pitch of 0.078
um.

+-----------------------+--------+--------------+---------------+-----------------------------+
| Shapes                | Layer  | Width, space | Pitch, offset | Extent                      |
+=======================+========+==============+===============+=============================+
| rails                 | M1, M2 | 0.018        | 0.54, 0       | every row of both levels    |
+-----------------------+--------+--------------+---------------+-----------------------------+
| top straps            | M5     | 0.12, 0.072  | 5.4, 2.0      | the top's rows              |
+-----------------------+--------+--------------+---------------+-----------------------------+
| SRAM straps           | M5     | 0.12, 0.072  | 1.08, 0.3     | each SRAM and its 2 um halo |
+-----------------------+--------+--------------+---------------+-----------------------------+
| top straps            | M6     | 0.288, 0.096 | 5.4, 0.513    | the top's rows              |
+-----------------------+--------+--------------+---------------+-----------------------------+
| block supply pins     | M7     | 0.544, 0.128 | 10.8, 2.0     | the whole die               |
+-----------------------+--------+--------------+---------------+-----------------------------+
| partition straps      | M5     | 0.12, 0.072  | 5.4, 0.3      | each partition              |
+-----------------------+--------+--------------+---------------+-----------------------------+
| partition supply pins | M6     | 0.288, 0.096 | 5.4, 0.513    | each partition's core width |
+-----------------------+--------+--------------+---------------+-----------------------------+

In T12 the VSS straps on M7 are centred at x = 2.0 + 10.8k um and the VDD straps at 2.672 +
10.8k um, for k from 0 to 44, and run from y 0.53 to 160.93 um. One more pair near the east
edge (x 482.45 and 483.15 um) runs from y 0.91 to 104.18 um, which gives 46 pins of each net.
The database also holds the ends of the M1 and M2 rails and of 30 M6 straps of each net as
small pin shapes on the west and east edges.

The M7 straps keep the 10.8 um pitch. The floorplan moves each command-queue SRAM so that a
whole VDD and VSS pair crosses it, which T12's ``u_cmdq0`` lacked. T19 holds the same M7
pitch and offset as T12.

The specification splits the block's static IR budget of 2.5% between the two levels (section
Grid and IR drop). The two shares use the whole budget, and none is left for your grid.

+----------------+-----------------------+-------------------------------------------+------+
| Level          | Specification's share | Static drop, VSS and VDD                  | Run  |
+================+=======================+===========================================+======+
| top grid       | 1.5%                  | 1.08% and 1.23%                           | T21E |
+----------------+-----------------------+-------------------------------------------+------+
| each partition | 1.0%                  | 0.28% and 0.24%                           | C17H |
+----------------+-----------------------+-------------------------------------------+------+
| your grid      | not fixed             |                                           |      |
+----------------+-----------------------+-------------------------------------------+------+

The top's analysis takes the SRAMs at the specification's 4 mW per activation bank, 2 mW per
output buffer and 1.5 mW per queue, 54 mW in all.
Sign-off's power figure for T12 in the workload's full-load window is 237.48 mW, most of it
from the SRAMs' typical views.

Clocks
------

The clocks and their periods are those of the Bulkhead-BGS interface (section Clocks and
modes). The constraints define cfg_clk at ``u_clkrst/u_cfg_mux/Y``, cfg_clk_out on its port,
and ck_out0 to ck_out3 on the ``ca<C>_ck`` ports.

``core_clk`` enters at the middle of the north edge. Its root buffer drives the top's roots in
``u_clkrst`` and a trunk through a centre buffer and two side buffers to the four partition
clock pins, with the same wires and cells on each branch. ``u_core_mux`` is the root of the
top's registers, which are delayed to the partitions' arrival, and ``u_divider_mux`` is an
early tap for the cfg_clk divider. ``scan_clk`` has a trunk of the same shape. Each partition
selects core_clk or scan_clk at its root, and each lane receiver its strobe or scan_clk, with
its 32 capture flops on a short first branch. ``scan_mode`` high selects scan_clk at each root.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The figures below are from flat timing F5 of T21E and C17H with sign-off's parasitics of both
levels. The insertion of scan_clk has not been recorded.

+---------------------------------------+-------------------+-------------------+-----------------+
| From the port to                      | SS                | FF                | Specification's |
|                                       |                   |                   | limit           |
+=======================================+===================+===================+=================+
| core_clk, partition registers         | 455.4 to 527.5 ps | 312.6 to 366.2 ps | 595 ps          |
+---------------------------------------+-------------------+-------------------+-----------------+
| core_clk, skew within a partition     | 61.2 ps           | 42.6 ps           | 80 ps           |
+---------------------------------------+-------------------+-------------------+-----------------+
| core_clk, the top's registers         | 447.6 to 532.4 ps | 279.4 to 355.7 ps |                 |
+---------------------------------------+-------------------+-------------------+-----------------+
| core_clk, skew across the block       | 84.8 ps           | 86.9 ps           | 100 ps          |
+---------------------------------------+-------------------+-------------------+-----------------+
| core_clk, the cfg_clk registers       | 339.5 to 360.5 ps | 200.8 to 213.8 ps | 420 ps          |
+---------------------------------------+-------------------+-------------------+-----------------+
| ``rd<L>_rdqs``, lane L capture flops  | 103.2 ps at most  | 56.8 ps at most   | 120 ps          |
+---------------------------------------+-------------------+-------------------+-----------------+
| ``rd<L>_rdqs``, spread in a lane      | 11.3 ps at most   | 4.6 ps at most    | 25 ps           |
+---------------------------------------+-------------------+-------------------+-----------------+

The host-stream budgets count from core_clk's mean arrival at the block's registers, which
T12's final report puts at 424.6 ps for the top's registers and 429.9 ps for the partitions' at
SS. The budgets hold when your registers at the other end of those ports take core_clk at that
arrival.

Forwarded clocks and the PHY
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ca<C>_ck`` is ck_out, core_clk inverted. Each partition makes it in its command cluster from
a rising-edge and a falling-edge toggle flop joined by an XOR, so it runs from any start state
and keeps running through a core reset. ``ca<C>_cmd`` changes after the rising edge of
core_clk, and the DRAM samples it on the rising edge of ``ca<C>_ck`` in the middle of the word.
In shift mode ``ca<C>_ck`` stays low and ``ca<C>_cmd`` at NOP. The PHY receives the windows
below (run F5). The plan leaves 80.5 ps of the command window for the duty-cycle error of
core_clk at the command cluster (specification, section Command lane timing), but the built
design takes only 0.5 ps of it at SS (run F7), because the window is closed with an ideal
core_clk. Your core_clk must reach the block within 0.5 ps of a 50% duty cycle at SS, or the
DRAM's command window is broken. This shortfall is open.

+---------------------------------------+-------------------+-------------------+-----------------+
| Figure at the pins                    | SS                | FF                | Specification's |
|                                       |                   |                   | limit           |
+=======================================+===================+===================+=================+
| ``ca<C>_cmd`` valid before            | 414.5 ps          | 458.9 ps          | 380 ps          |
| ``ca<C>_ck`` rises                    |                   |                   |                 |
+---------------------------------------+-------------------+-------------------+-----------------+
| ``ca<C>_cmd`` valid after             | 364.1 ps, misses  | 441.1 ps          | 380 ps          |
| ``ca<C>_ck`` rises                    |                   |                   |                 |
+---------------------------------------+-------------------+-------------------+-----------------+
| bit-to-clock skew without duty error  | 22.8 to 23.3 ps   | 3.0 to 3.5 ps     | 60 ps           |
|                                       |                   |                   |                 |
+---------------------------------------+-------------------+-------------------+-----------------+
| ``rd<L>_dq`` to capture flops, setup  | +118.6, +56.9 ps  | +118.8, +94.4 ps  | 0               |
| and hold slack                        |                   |                   |                 |
+---------------------------------------+-------------------+-------------------+-----------------+

The route stage puts an HB2 delay cell ahead of each command bit's port buffer. T21E has
them, and the side after ck_out still misses by 6.0 to 15.9 ps at SS, while the skew meets
its limit. Every lane has at least 118.6 ps of setup slack at SS.

``cfg_clk_out`` is cfg_clk, forwarded to the AXI fabric from beside a cfg_clk leaf so that its
edge comes with those of the cfg_clk registers. It rises on every second rising edge of
core_clk, follows scan_clk in shift mode and stops low while both resets hold it (Resets,
step 3). The insertion of ``cfg_clk_out`` and of ``ca<C>_ck`` from ``core_clk`` has not been
recorded.

Port budgets
------------

Each clock carries 35 ps of setup and 8 ps of hold uncertainty, with derates of 0.95 and 1.05,
and of 0.90 and 1.10 on the SRAMs' cell delays. The inputs are driven by a BUFx2_ASAP7_75t_R,
the outputs drive 5 fF, and the AXI outputs drive 10 fF. Mean arrival is the clock's mean
arrival at the block's registers. A read lane's data is thus valid at the pin from 150 ps
before to 150 ps after each strobe edge, and a command word from 380 ps before to 380 ps after
each rising edge of ``ca<C>_ck``. The 1,111 ps bounds run from the port to the chains and to
the reset synchronizers. In shift the tester has 3.0 ns of the 10 ns period on each input and
output.

+-------+----------------------------------+----------------------------+--------------------------+
| Mode  | Ports                            | Timed against              | Delay, min and max       |
+=======+==================================+============================+==========================+
| func  | ``act_*`` inputs, ``res_ready``  | core_clk at mean arrival   | 0 and 500 ps             |
+-------+----------------------------------+----------------------------+--------------------------+
| func  | ``act_ready``, ``res_*`` outputs | core_clk at mean arrival   | 0 and 500 ps             |
+-------+----------------------------------+----------------------------+--------------------------+
| func  | AXI inputs and outputs           | cfg_clk_out at its pin     | 0 and 1,200 ps           |
+-------+----------------------------------+----------------------------+--------------------------+
| func  | ``rd<L>_dq``                     | rdqs<L> at pin, both edges | 150 and 405.5 ps         |
+-------+----------------------------------+----------------------------+--------------------------+
| func  | ``ca<C>_cmd``                    | ck_out<C> at ``ca<C>_ck``  | -380 and +380 ps         |
+-------+----------------------------------+----------------------------+--------------------------+
| func  | ``ca<C>_ck``, ``cfg_clk_out``    | core_clk                   | 0, as reference only     |
+-------+----------------------------------+----------------------------+--------------------------+
| func  | ``scan_en``                      | core_clk at mean arrival   | 0 and 500 ps             |
+-------+----------------------------------+----------------------------+--------------------------+
| func  | ``scan_in``                      | core_clk, ideal            | 0 and 500 ps, 1,111 ps   |
|       |                                  |                            | at most, no hold check   |
+-------+----------------------------------+----------------------------+--------------------------+
| func  | ``scan_out``                     |                            | false path               |
+-------+----------------------------------+----------------------------+--------------------------+
| func  | ``rst_n``, ``cfg_rst_n``         | core_clk                   | 0, 1,111 ps at most, no  |
|       |                                  |                            | hold check               |
+-------+----------------------------------+----------------------------+--------------------------+
| func  | ``scan_mode``, ``scan_clk``      | held at 0                  |                          |
+-------+----------------------------------+----------------------------+--------------------------+
| shift | ``scan_mode``, ``scan_en``       | held at 1                  |                          |
+-------+----------------------------------+----------------------------+--------------------------+
| shift | ``core_clk``, ``rd<L>_rdqs``     | held at 0                  |                          |
+-------+----------------------------------+----------------------------+--------------------------+
| shift | other inputs, all outputs        | scan_clk at mean arrival   | 0 and 3,000 ps           |
+-------+----------------------------------+----------------------------+--------------------------+

Resets
------

Both resets are active low and may be asserted and released asynchronously. Either one alone
leaves the other domain running. The synchronizers drop ``act_ready``, the AXI valid and
ready outputs and the partitions' ``rst_n`` at once, with no clock. Everything else is reached
through clocked stages, so core_clk must run for a reset to take effect. The repository fixes no least pulse
width, and the bench asserts ``rst_n`` for as little as one core cycle (``+test=core_reset``).
What each reset clears is given in the Bulkhead-BGS interface, section Resets. The block goes
through these steps:

#. ``rst_n`` low clears the core synchronizer at once, which drops ``act_ready``, and two
   plain registers take the reset to the units on the next core_clk edges. ``res_valid``
   goes low, and the command lanes send NOP while ``ca<C>_ck`` keeps running. The
   partitions' ``rst_n`` falls with the port, and each partition resets through its
   synchronizer and two registers.
#. ``cfg_rst_n`` low resets the cfg_clk registers the same way. Its synchronizer drops the
   AXI valid and ready outputs at once.
#. With both low together across four rising edges of core_clk and both cfg reset registers
   (``cfg_reset_stage`` and ``cfg_reset``) asserted, the divider stops and ``cfg_clk_out``
   stays low until the fourth core_clk edge after the first reset rises. After exactly four
   edges this can leave no gap on ``cfg_clk_out``.
#. At release each synchronizer lets go on its second edge. After a reset that stopped
   cfg_clk, both internal resets stay asserted until cfg_clk has given four rising edges.
   The exception is an overlap of exactly four edges in which ``rst_n`` rises before the
   same core_clk edge as ``cfg_rst_n`` or an earlier one: ``act_ready`` is then also high for
   one cycle at the sixth core_clk edge after ``rst_n`` rises, and a beat taken there is
   written.
   When the ports become ready again is given in the Bulkhead-BGS interface, section Resets.
#. Each partition's ``rst_n`` stays low, with no release in between, until one core cycle
   after the top's units leave reset. The partition leaves reset four core cycles after its
   ``rst_n`` rises.
#. Each scheduler sends NOP and keeps its lane write pointers cleared for max(tRAS, tRC,
   tFAW, RL + 12) cycles, then sends PREA and waits tRP. At the register file's reset values
   the first ACT comes about 191 cycles after release.

In test mode (``scan_mode`` high) each reset synchronizer passes its port straight through, and
the partitions' ``rst_n`` follows the port, so that the tester controls the resets.

Scan
----

The block has 20 chains, each from ``scan_in`` to ``scan_out`` of the same index. Chain 4c + k
is chain k of partition ``u_ch<c>``, and chains 16 to 19 are the top's. The lengths below are
those of C14's and T12's chain lists, 35,687 flops in all, and the scan shift simulation of T12
with C14 measured the same. Each rebuild stitches the chains again after global placement, and
the chain list of that build gives its lengths.

+------------------------+----------------------------+------------+---------+---------------+
| Ports                  | Chain                      | Flops      | Latches | ``scan_out``  |
+========================+============================+============+=========+===============+
| ``[4c]``               | chain 0 of ``u_ch<c>``     | 1,880      | 8       | as shifted in |
+------------------------+----------------------------+------------+---------+---------------+
| ``[4c+1]``, ``[4c+2]`` | chains 1, 2 of ``u_ch<c>`` | 1,880 each | 0       | as shifted in |
+------------------------+----------------------------+------------+---------+---------------+
| ``[4c+3]``             | chain 3 of ``u_ch<c>``     | 1,877      | 0       | inverted      |
+------------------------+----------------------------+------------+---------+---------------+
| ``[16]``               | top                        | 1,405      | 1       | inverted      |
+------------------------+----------------------------+------------+---------+---------------+
| ``[17]``, ``[18]``     | top                        | 1,405 each | 0       | inverted      |
+------------------------+----------------------------+------------+---------+---------------+
| ``[19]``               | top, ends at the divider   | 1,404      | 1       | as shifted in |
+------------------------+----------------------------+------------+---------+---------------+

Each scan flop passes its bit on from its inverted output, and the lockup latches do not
invert. ``scan_out`` therefore shows ``scan_in`` after n cycles of scan_clk, inverted when the
chain's n flops are odd. The reset synchronizers, the lane write pointers and the lanes'
falling-edge latches are outside the chains.

To shift, follow these steps:

#. Hold ``core_clk`` and the strobes ``rd<L>_rdqs`` low, and ``rst_n`` and ``cfg_rst_n`` high.
#. Raise ``scan_mode``. Each clock root selects scan_clk, ``ca<C>_ck`` goes low and
   ``ca<C>_cmd`` to NOP, and ``cfg_clk_out`` follows scan_clk.
#. Raise ``scan_en``, which opens the clock gates, and shift at scan_clk's 10 ns period with
   ``scan_in`` and ``scan_out`` inside the shift budgets above.
#. To return to func, assert ``rst_n`` and ``cfg_rst_n``, drop ``scan_en`` and ``scan_mode``,
   start core_clk and release both resets, as the Bulkhead-BGS interface gives (section
   Clocks and modes). The scheduler runs its reset recovery before its first ACT.

Test modes
----------

+---------+---------------+-------------+----------------------------+-----------------------+
| Mode    | ``scan_mode`` | ``scan_en`` | Clocks                     | Constraints           |
+=========+===============+=============+============================+=======================+
| func    | 0             | 0           | core_clk and strobes run   | ``bgs_top.func.sdc``  |
+---------+---------------+-------------+----------------------------+-----------------------+
| shift   | 1             | 1           | scan_clk 10 ns, others low | ``bgs_top.shift.sdc`` |
+---------+---------------+-------------+----------------------------+-----------------------+

No path from ``scan_mode`` is timed, since both modes hold it constant. The constraints define
no capture mode and the scan shift simulation keeps ``scan_en`` high, which leaves capture and
any at-speed test unchecked.

Timing views
------------

``make views`` writes the views of each level into ``build/views/<level>/`` from that level's
routed layout and constraints: the GDS (the top's with the partition's layout merged in), the
abstract LEF, Liberty at SS, TT and FF, netlists with and without power pins, SPEF for each
corner, SDC for each mode and corner (the port budgets count from a register's arrival,
which differs by corner) and a manifest of the set. Once written, the views are read back.
OpenSTA reads each netlist with its SPEF and the SDC of each mode, OpenROAD reads the abstract
LEF, and the pin lists of the views are compared.

To rebuild a view, rebuild the layout of its level and run ``make views`` again. The
partition's views come from the partition after its ECO (``build/bgs_channel_eco``), which
``make build/bgs_channel_eco/abstract/bgs_channel.lef`` rebuilds from synthesis, and the top's
from ``build/bgs_top_eco``, which ``make place-top cts-top route-top final-top eco-top``
rebuilds. ``make
signoff`` builds both levels to GDS and runs sign-off on each.

The partition's Liberty views are written one session a corner from its routed database with
its extracted parasitics. They carry the shift arcs from scan_clk beside the functional ones,
and they leave ck_out out, so that the top generates ck_out through the arcs from core_clk to
``ca_ck``. Since commit ``2936780`` each input carries the cells' 320 ps slew limit, and T12
was built on views without it.

What was not checked
--------------------

- T21E's sign-off run leaves open hold at FF (-11.9 ps on 2 endpoints in both modes), the
  shift-mode output hold at ``cfg_clk_out`` (-15.3 ps at FF), one pin over the slew limit
  at SS and 15 register clock pins with a slew over 60 ps at TT.
- Flat timing F5 misses setup by 70.6 ps at SS inside each partition (a scan step from the
  scheduler's falling-edge ck_fall flop into a lane capture flop), hold at the command
  outputs by 15.9 ps at SS, the command window after ``ca<C>_ck`` on all four channels, and
  the shift-mode hold at ``cfg_clk_out``.
- ``make signoff`` has not run to its end from a clean checkout.
- The top's views were built from T21E (``make views``) and read back (14 of 14). How the
  top's Liberty carries the forwarded clocks ``cfg_clk_out`` and ``ca<C>_ck`` is not fixed.
- The specification places the lanes in the PHY's pin order but does not give that order.
  Whether the reversed lanes of channels 2 and 3 suit the PHY is not fixed.
- Sign-off's antenna item did not apply at either level, so the antenna rules were not
  checked.
- Any timing or power figure that involves the SRAMs is an estimate, since they have typical
  views only.
