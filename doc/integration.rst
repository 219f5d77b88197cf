Integration notes
=================

The unit ``ifu`` is delivered as one hardened block for each compute unit,
built on ASAP7 with OpenROAD-flow-scripts. It contains four copies of the
hardened partition ``ifu_part`` in a row along its south edge, one for each
SIMD, and its own instruction cache, refill arbiter, return buses and
register ring node. Ports and their behaviour are specified in the
"Interface" document. Floorplan, clocking and budgets are derived in the
"Instruction fetch and decode unit: plan" document, called the plan below.

Both levels pass sign-off (``SIGNOFF PASS ifu_part`` and ``SIGNOFF PASS
ifu``) in functional and scan shift mode on the databases of one ``make
signoff`` from a fresh clone at commit 4d5159c, partition run 19 and top
run 26, signed off from 421112a and 2332a2f. Their layout repeats that of
partition run 17 and top run 24 (``make signoff`` at commit 3fe0bab,
release 1.0), and every functional figure is the same. In shift mode
every register behind a clock gate is clocked and ``scan_en`` is timed to
every SE pin.
Partition run 17 gives the same sign-off figures as partition run 16.
Top run 24 repeats top run 23 up to its ECO round, whose figures before the
round are the same, and differs from it by that round, which delays the
SIMD inputs at the partition pins. Figures named after partition run 16 or
top run 23 come from those runs, and the slack and rule report figures
come from runs 17 and 24. The rule report still finds clock trunk segments
off their layers (see Known limitations).

Each measured figure below names the run that gave it. A figure that no
later run recorded keeps its older run and is marked as such. Each open miss
stands in ``signoff/pending`` with its figure and cause.

Outline and placement
---------------------

The outline was fixed at RTL freeze and follows from the partition's size
by the rules of the plan (Die and placement grid).

=====================  =====================================================
item                   value
=====================  =====================================================
outline                470.016 um by 241.92 um (1.943:1)
partitions             ``u_part<n>``, 108.864 um by 129.6 um (the LEF of
                       partition run 16), in R0 at x = 5.184 + 117.504n um
                       and y = 6.912 um
cache SRAM row         ten SRAMs along the north edge, bottom edge at
                       y = 155.52 um, from x = 103.032 um, 263.94 um wide
signal layers          M1 to M7 (partitions M1 to M6)
supply layers          M8 and M9, pins on M9
origin in the chip     a multiple of 1.728 um in x and y
orientation            R0 or MX
=====================  =====================================================

A step of 1.728 um is the least common multiple of the site width and the
M1 to M7 track pitches. An origin on that grid therefore puts the block's
pins and tracks on the chip's tracks. R0 and MX keep the x positions of
the M7 tracks, and with them the reserved ones.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

M7 track ``k`` lies at x = 0.016 + 0.064k um from the block's west edge.
Track ``k`` is reserved for the chip when ``k mod 4 = 3``, which puts the
reserved tracks at x = 0.208 + 0.256j um for j = 0 to 1,835, over the whole
height of the die.

=========================================  ================  ==============
figure                                     value             run
=========================================  ================  ==============
M7 tracks over the die                     7,344             top run 23
tracks reserved and taken out of the grid  1,836             top run 23
tracks left to the block's routing         5,508             top run 23
=========================================  ================  ==============

These counts were read from the final database of top run 23. Its routing
grid holds the M7 tracks as three patterns of 1,836 tracks at a 0.256 um
step, and it holds 1,836 routing obstructions on M7. They follow from the
die width alone, as derived in the plan (Manufacturability rules).

The floorplan step removes the reserved tracks from the block's routing grid
and covers each with a routing obstruction one wire wide, and no power shape
lies on them. The chip may route its own buses on these tracks anywhere over
the outline. It must leave the other M7 tracks and all of M8 and M9 over the
block free, because the block routes signals on M7 and joins its M6 straps
to M8 through stacks and bridges on the middle free track of each group of
four (``k mod 4 = 1``).

The rule report (``make check-rules``) counts signal segments and vias on
reserved tracks. It found none on top run 23 with partition run 16. The
partition routes nothing above M6 (sign-off of partition run 16 measures no
wire on M7), so it has no M7 shape of its own.

Pins
----

The signal pins of the block lie on its boundary. The SIMD pins are on the
south edge, the L2 pins on the north edge, and the clocks, resets, scan and
ring pins on the west edge. The east edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 10 8 48 34

   * - edge
     - layer
     - pins
     - placed by
   * - south
     - M5
     - ``simd<n>_*``, within the span of ``u_part<n>``
     - ``flow/pins/pin_order.py`` from ``flow/pins/ifu_part.pins``, and
       ``flow/ifu/pins.tcl`` for ``simd<n>_live``
   * - north
     - M5
     - ``l2_*``, over the cache SRAM row
     - ``flow/ifu/pins.tcl``
   * - west
     - M4
     - ``rst_core_n``, ``rst_ring_n``, ``scan_*``, ``ring_*``, above the
       partition row
     - ``flow/ifu/pins.tcl``
   * - west
     - M6
     - ``clk_core``, ``clk_ring``, in the band between the partitions and
       the SRAM row
     - ``flow/ifu/pins.tcl``

SIMD pins
~~~~~~~~~

The SIMD pin order is kept in the partition's pin order file,
``flow/pins/ifu_part.pins``. The generator ``flow/pins/pin_order.py`` reads
it and writes the ``place_pin`` commands for the partition's pins and,
renamed to ``simd<n>_`` and moved by the origin of ``u_part<n>``, for the
top's SIMD pins, which therefore lie directly south of the partition's. Each
pin is snapped to the nearest track of its layer. The pins of SIMD ``n`` are
those of SIMD 0 moved east by 117.504n um.

.. list-table::
   :header-rows: 1
   :widths: 36 11 8 22 23

   * - pins, west to east
     - group start in the pin order, um
     - pitch, um
     - pin centres in the partition, partition run 16, um
     - SIMD 0 in the top, top run 23, um
   * - ``simd<n>_redirect_valid``, ``redirect_wave[3]`` to ``[0]``,
       ``redirect_pc[47]`` to ``[0]``
     - 2.976
     - 0.288
     - 2.988 to 17.964
     - 8.172 to 23.148
   * - ``simd<n>_live`` (top only)
     - 19.200
     -
     -
     - 24.396
   * - ``simd<n>_op_data[63]`` to ``[0]``, ``op_valid``, ``op_wave[3]`` to
       ``[0]``, in front of the low queue SRAM
     - 26.208
     - 0.288
     - 26.220 to 45.804
     - 31.404 to 50.988
   * - ``simd<n>_pick[0]``, ``op_avail[0]``, ``pick[1]``, ``op_avail[1]`` and
       so on to ``op_avail[15]``, then ``op_ready``, in front of the channel
       between the queue SRAMs
     - 46.560
     - 0.384
     - 46.572 to 58.860
     - 51.756 to 64.044
   * - ``simd<n>_op_data[127]`` to ``[64]``, in front of the high queue SRAM
     - 59.808
     - 0.288
     - 59.820 to 77.964
     - 65.004 to 83.148

The top's positions were read from the LEF that the hand-off wrote from top
run 23, and the partition's from the LEF of partition run 16, on which top
run 23 was built. Each top pin lies 5.184 um (the origin of ``u_part0``)
east of its partition pin.

The order must match the scheduler's. The pick, ``op_avail`` and
``op_ready`` pins must stay at the middle of the span, because the pick
arrives late in the cycle and is registered at the partition's pins in
front of the queue SRAMs. A different order needs a new pin order file and
a new partition run.

L2 pins
~~~~~~~

``flow/ifu/pins.tcl`` spreads the L2 pins at one pitch over the width of the
SRAM row, in the order below from west to east.

.. list-table::
   :header-rows: 1
   :widths: 58 28 14

   * - pins, west to east
     - x from and to, um
     - run
   * - ``l2_ret_data[0]`` to ``[127]``
     - 103.452 to 207.084
     - top run 23
   * - ``l2_ret_valid``, ``l2_ret_ready``, ``l2_live``, ``l2_req_valid``,
       ``l2_req_ready``
     - 207.900 to 211.164
     - top run 23
   * - ``l2_req_addr[0]`` to ``[47]``
     - 211.980 to 250.332
     - top run 23
   * - ``l2_ret_data[128]`` to ``[255]``
     - 251.148 to 354.780
     - top run 23

The pitch is 0.816 um.

West pins
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 52 10 24 14

   * - pins, south to north
     - layer
     - y from and to, um
     - run
   * - ``rst_core_n``, ``rst_ring_n``
     - M4
     - 138.252, 138.636
     - top run 23
   * - ``clk_ring``
     - M6
     - 140.112
     - top run 23
   * - ``clk_core``
     - M6
     - 145.488
     - top run 23
   * - ``scan_en``
     - M4
     - 148.044
     - top run 23
   * - ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]`` and so on to
       ``scan_out[35]``, 0.288 um apart
     - M4
     - 148.332 to 168.780
     - top run 23
   * - ``ring_in_valid``, ``ring_in_data[0]`` to ``[47]``
     - M4
     - 172.044 to 185.868
     - top run 23
   * - ``ring_out_valid``, ``ring_out_data[0]`` to ``[47]``
     - M4
     - 186.156 to 199.980
     - top run 23

``clk_core`` lies at the middle of the band that carries its trunk, and
``clk_ring`` one partition strap pitch (5.376 um) lower, in the same gap
between the partitions' M6 strap pairs.

The partition's signal pins are on M5 on its north and south edges (382 and
220 pins in the LEF of partition run 16), with ``clk_core`` on M6 at the
middle of the north edge (x = 54.444 um) and ``rst_core_n`` on the south edge
beside ``op_ready`` (x = 59.244 um). The chip sees them only through the top.

Clocks
------

==============  ========================================  =================
pin             functional mode                           scan shift
==============  ========================================  =================
``clk_core``    850 MHz (1.176 ns)                        100 MHz
``clk_ring``    200 MHz (5.0 ns), asynchronous to         100 MHz
                ``clk_core``
==============  ========================================  =================

``clk_core`` drives an H trunk of ``BUFx24`` cells in the band. Its centre
buffer drives the two arms alone, and the arms feed the four partitions'
clock pins. A tap buffer beside the centre buffer, on the same input, feeds
the cache SRAMs, the top's registers and the middle branch down to the
strip. The core registers and SRAM clock pins of both levels are balanced to
one target latency. ``clk_ring`` reaches only the ring node at the west end
of the band. Its power-up order is given in the "Interface" document
(Resets).

Clock latency
~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's
registers. The chip's tree must therefore reach the block's ``clk_core`` pin
earlier than the SIMD schedulers' and L2's registers by the block's mean
latency, and the same holds for ``clk_ring`` and the ring's neighbours.
The top's Liberty views of top run 23 give no usable clock-tree path at TT
and FF (see Hand-off), so the mean arrivals below stand in for them. They
are counted from the top's clock pins.

.. list-table::
   :header-rows: 1
   :widths: 40 11 11 11 27

   * - mean clock arrival at the top's registers
     - SS
     - TT
     - FF
     - run
   * - ``clk_core``, sign-off
     - 467.3 ps
     - 371.9 ps
     - 318.5 ps
     - top run 23
   * - ``clk_ring``, sign-off
     - 225.8 ps
     - 169.0 ps
     - 138.7 ps
     - top run 23
   * - ``clk_core``, after routing (the flow's extraction)
     - 504.0 ps
     - not recorded
     - 348.7 ps
     - top run 17, not recorded for a later top

Sign-off of top run 23 puts the skew of the top's tree at 70.7 ps at SS and
its clock slew at 55.2 ps at TT (limit 60 ps). On sign-off's database and
parasitics of top run 23, the arms reach the partition clock pins at
253.9 ps (``u_part3``) to 276.1 ps (``u_part1``) at SS and at 191.5 to
211.8 ps at FF. These are counted as sign-off counts its sink arrivals, as
the mean of the early and the late arrival with the derates. The two pins
on the west arm (``u_part0`` and ``u_part1``) are reached about 20 ps later
than the two on the east arm. The top balances its own sinks to the
partition pin's arrival plus the insertion of the partition's slow view,
which the flow takes as the midpoint of the view's rising
``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk_core``. Top run
23 read 213.6 ps from the view of partition run 16, whose figures are given
below.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - ``clk_core`` of ``ifu_part``, partition run 16
     - SS
     - TT
     - FF
   * - ``min_clock_tree_path``, rising, in the Liberty view
     - 190.5 ps
     - 153.4 ps
     - 134.7 ps
   * - ``max_clock_tree_path``, rising, in the Liberty view
     - 236.7 ps
     - 195.4 ps
     - 175.4 ps
   * - mean arrival at the registers, sign-off
     - 260.3 ps
     - 201.5 ps
     - 172.1 ps

Sign-off of partition run 16 puts the skew of its tree at 27.3 ps, the
largest over the corners (at FF), and its clock slew at 28.1 ps at TT.

``make check-clock`` measures the ``clk_core`` arrival flat, with the
partitions' netlists in the top and the extracted parasitics of both levels,
at SS with the 5% late derate.

.. list-table::
   :header-rows: 1
   :widths: 46 20 34

   * - flat figure at SS
     - value
     - run
   * - earliest sink (``u_icache.g_way[1].g_chunk[1].u_data.u_mem``, the
       clock pin of a data SRAM of the cache)
     - 468.7 ps
     - partition run 16, top run 23
   * - latest sink, the insertion delay
       (``u_ring.status_shadow_bad_picks[12]``, a status register of the
       ring node), limit 600 ps
     - 549.0 ps
     - partition run 16, top run 23
   * - skew over every core register and SRAM clock pin, limit 100 ps
     - 80.3 ps
     - partition run 16, top run 23

The insertion delay and the skew meet their limits (partition run 13v with
top run 21f: 583.0 ps and 90.7 ps). Sign-off holds the registers on port
paths within 58.8 ps of their mean arrival. They lie within 11.3 ps in
partition run 16 and within 36.2 ps in top run 23, both at SS.

Resets
------

Both resets are active low and asynchronous at the pins, and each is
synchronized in its own domain by two flops. The core reset passes one more
register before it resets the core. The edges below count from the pin change.
A pin that changes within the setup window of the first edge can act one edge
later, so the SIMDs and L2 must follow ``simd<n>_live`` and ``l2_live`` rather
than their view of the pin.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - pin
     - acts at
     - what it does alone
   * - ``rst_core_n``
     - third ``clk_core`` edge (``E3`` and ``F3`` in the "Interface"
       document, Resets)
     - From ``E3`` the live outputs, ``op_avail``, ``op_valid``,
       ``l2_req_valid`` and ``l2_ret_ready`` are low, and picks, redirects
       and L2 handshakes are ignored. Ops picked before the reset
       are lost, the cache is emptied and all waves are idle. The ring keeps
       forwarding frames and takes configuration writes, which apply when
       the core goes live. After ``F3`` the core loads its whole
       configuration from the ring domain and then goes live, which needs
       ``clk_ring`` running.
   * - ``rst_ring_n``
     - second ``clk_ring`` edge
     - ``ring_out_valid`` is low and frames at ``ring_in`` are dropped. The
       configuration registers return to their reset values, and the core
       runs on the configuration it last received until the ring domain has
       left reset and sent the reset values. Commands waiting in the ring
       domain are lost, and status reads 0 until the first snapshot. The
       cache is not invalidated and no wave is marked.

SIMD interface
--------------

Each SIMD scheduler picks waves with a one-hot ``simd<n>_pick`` and receives
their ops on ``simd<n>_op_*``. The scheduler may pick wave ``w`` in cycle
``t`` only if all of these hold:

- ``simd<n>_live`` is high in cycle ``t``.
- ``op_avail[w]`` was high in cycle ``t - 1``.
- The scheduler neither picked nor redirected wave ``w`` in cycle ``t - 1``.

A pick made by this rule is always accepted. ``op_avail`` is driven by
registers, and the scheduler registers it in turn and makes its pick late in
the next cycle. With ``op_ready`` held high, the op of a pick in cycle ``t``
appears on the outputs in cycle ``t + 3``, three cycles later. Each stall of
``op_ready`` while an earlier op waits adds a cycle. Ops leave in pick order,
and one op per cycle needs queued ops in at least two waves, because the rule
keeps the scheduler from picking one wave in two cycles in a row. Waves 12
to 15 do not exist, so ``op_avail[15:12]`` are low.

The scheduler sends a redirect for every branch op, with the address of the
next instruction whether the branch was taken or not, and sends no pick and
no redirect while ``simd<n>_live`` is low. After a reset, or after its
partition is enabled again, it starts its waves with redirects in the first
cycle in which ``simd<n>_live`` is high or later. The accept conditions, the
redirect rules and the cases in which requests meet are in the "Interface"
document.

L2 interface
------------

The unit sends 48-bit line addresses on ``l2_req_*`` and keeps at most four
requests outstanding. L2 answers each request with two 32-byte beats on
``l2_ret_*``, bytes 0 to 31 first, and returns come in request order.

``l2_live`` is driven by a register. It falls at edge ``E3`` of a core reset
and rises in the first live cycle, in which ``l2_ret_ready`` is high. While it
is low, L2 must drop every outstanding request and return nothing for it, and
the unit completes no handshake on ``l2_req_*`` or ``l2_ret_*``. L2 must take
its reset from ``l2_live`` and not from a synchronizer of its own on
``rst_core_n``, which can see the pin one edge earlier or later than the unit.

Register ring
-------------

The block is one node of the chip's register ring. A frame that enters at
``ring_in`` leaves at ``ring_out`` one ``clk_ring`` cycle later, so the block
adds one cycle to the ring's latency.

=====  ========  ==================================================
bits   field     meaning
=====  ========  ==================================================
47:41  hop       nodes still to pass
40     write     1 for a register write, 0 for a read
39:32  address   register address
31:0   data      write data, or read data on the way back
=====  ========  ==================================================

A node passes a frame with hop 0 unchanged and lowers a hop count of 2 or
more by one. It serves the frame that arrives with hop 1 and passes it on
with hop 0, and a read carries the register's value on in ``data``. A frame
injected with hop ``h`` is therefore served by the ``h``-th node that it
enters, and the 7-bit count reaches at most 127 nodes. The register map and
the times at which writes reach the core are in the "Interface" document
(Registers).

Software that writes new code must write ``COMMAND`` bit 0
(invalidate-all) and send the redirect that reaches the code only after the
waves have been marked, within the time that the "Interface" document
states.

Scan
----

The block has 36 scan chains. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``, and no chain mixes clock domains.

.. list-table::
   :header-rows: 1
   :widths: 16 30 36 18

   * - chains
     - owner and clock
     - flops a chain
     - run
   * - ``[8n+7:8n]``
     - ``u_part<n>``, ``clk_core``
     - 1,181 (seven chains) and 1,180 (one)
     - partition run 16
   * - ``[34:32]``
     - top, ``clk_core``
     - 1,452, 1,453 and 1,453
     - top run 23
   * - ``[35]``
     - top ring node, ``clk_ring``
     - 308
     - top run 23

In scan shift both clocks run at 10 ns with ``scan_en`` high, and the scan
ports have a quarter of the period of their chain's clock as budget. The
flops are stitched by clock-gate group and location after global placement.
The order is in the chain files that the flow writes (``scan_chains.txt``
for the partition, ``scan_chains_clk_core.txt`` and
``scan_chains_clk_ring.txt`` for the top). Every stage inverts, because
``SDFHx1`` has only an inverted output. The flow ends a chain of odd
length in an inverter and one of even length in a buffer, so every chain
carries the data from its ``scan_in`` to its ``scan_out`` without
inversion.

``scan_en`` feeds the scan flops and the SE pins of the clock gates, so the
gates are open in shift. Inside each partition it is distributed by a buffer
tree with its root at the pin, built so that each enable pin sees under
150 ps of slew at SS with placement parasitics. After routing, the worst
slew of partition run 16 at SS is at such an enable pin (the SE pin of the
scan flop ``u_wave_state/g_wave[8].fetch_register[8]``), 304.7 ps against
the 320 ps limit. Sign-off holds ``scan_en`` at 0 in functional mode. In shift mode it leaves
``scan_en`` free, with a quarter of the shift period as its input budget,
so every clock gate passes the clock, every register behind a gate is
timed on D and SI, and ``scan_en`` is timed to every SE pin of the flops
and the gates at the shift period: at SS the worst is +6,798.9 ps of 9,498
SE pins in partition run 19 (a clock gate's) and +3,103.2 ps of 4,673 in
top run 26 (``u_icache.g_return[3].data_q[134]``), and +2,802.8 ps to a
partition's ``scan_en`` pin. The chip must change ``scan_en`` only while
the clocks run at the shift period or are stopped.

The shift simulation through every chain of the partition
(``make scan-sim-part``) passed on the final netlist and chain file of
partition run 16, with 8 chains and 9,447 flops in 1,437 shift cycles. The
unit's simulation (``make scan-sim-top``) passed on top run 23 with
partition run 16, with 36 chains and 42,454 flops in 1,709 shift cycles.
Sign-off found no port that meets logic without a buffer, in partition
run 16 or in top run 23.

Power
-----

The block has one supply net (``VDD``) and one ground net (``VSS``).

.. list-table::
   :header-rows: 1
   :widths: 12 12 58 18

   * - level
     - layer
     - supply pins
     - run
   * - ``ifu``
     - M9
     - 56 straps for each net, 2.0 um wide, over the whole height, VDD
       centred at x = 4.166 + 8.334i um and VSS at x = 8.333 + 8.334i um
       (i = 0 to 55)
     - top run 23
   * - ``ifu_part``
     - M6
     - 24 straps for each net, 0.288 um wide, x = 0.864 to 108.0 um,
       5.376 um apart, the first VSS strap centred at y = 1.744 um and each
       VDD strap 0.384 um above its VSS strap
     - partition run 16

Sign-off takes the chip's bumps as the sources, each rail's bumps 50 um
apart on M9. VDD bumps are at (12.5 + 50i, 25 + 50j) um and VSS bumps at
(50i, 50j) um from the block's south-west corner, wherever the M9 strap lies
wholly inside the core, which gives 50 VDD and 36 VSS bumps. Each bump is
given as five source points 3 um apart along the strap under its 16 um pad.
``flow/ifu/power_bumps.py`` writes them into the top's sign-off
configuration. The chip's grid must deliver the full supply at these bumps,
because the block takes the whole 3% static drop.

Static IR drop
~~~~~~~~~~~~~~

The 3% limit per rail is shared between the levels, and their drops add.
The top's share runs from the bumps to the partitions' M6 pins and the
top's cells, and the partition's from its M6 pins to its cells. The
shares are taken of 0.63 V, the SS supply, and both levels are analysed at
SS.

.. list-table::
   :header-rows: 1
   :widths: 12 9 11 26 24 18

   * - level
     - share
     - at 0.63 V
     - worst net
     - other net
     - run
   * - ``ifu_part``
     - 1%
     - 6.3 mV
     - VDD, 0.73% (4.6 mV)
     - VSS, 0.64% (4.1 mV)
     - partition run 16
   * - ``ifu``
     - 2%
     - 12.6 mV
     - VSS, 1.65% (10.4 mV)
     - VDD, 1.40% (8.8 mV)
     - top run 23

Both levels meet their shares. The partition's worst VDD point is a hold
buffer near its north-east corner. Its analysis feeds the 24 M6 pin straps
of each net as ideal supplies. The top's analysis of top run 23 ran with
the views of partition run 16.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

Sign-off computes power at SS from the activity of the bench's workload run
(``+test=workload``), in which all four partitions pick on cache hits. In
partition run 16 the activity is counted from 1,253 to 3,369.8 ns of the run
(2,116.8 ns).

.. list-table::
   :header-rows: 1
   :widths: 44 16 16 24

   * - figure
     - value
     - corner
     - run
   * - one partition
     - 44.0 mW
     - SS
     - partition run 16
   * - the unit, four partitions and the top
     - 225.5 mW
     - SS
     - top run 23, with partition run 16's views
   * - throughput of the workload
     - 3.996 ops per cycle at 4.774 fetched bytes per op
     - RTL simulation
     - sign-off of partition run 16

The SRAMs' power is only what their Liberty views and the macro figures of
the plan (Static IR drop) state, and the activity comes from a simulation
without cell delays, which leaves out glitch power. Power and IR drop are
therefore estimates.

Timing views and constraints
----------------------------

The chip must meet the top port budgets of the plan (Port budgets). An input
must arrive no later than its budget after the mean clock arrival at the
block's registers. For an output, the budget is the time left to the chip's
logic between the pin and the next edge. The budgets assume that each input
is driven by a cell no weaker than ``BUFx2_ASAP7_75t_R`` and that each
output drives at most 5 fF. Timing is signed off at SS (0.63 V, 100 C), TT
(0.70 V, 25 C) and FF (0.77 V, 0 C) with 5% on-chip variation on extracted
parasitics.

The SRAMs are the kit's abstract models (``fakeregfile_64x64`` and
``fakeregfile_128x64`` in the partition, ``fakeram_256x128`` and
``fakeram7_256x34`` at the top), and their Liberty views are typical only.
The constraints of both levels spread their delays by 10% each way and grow
their setup checks by 10%, and any figure on a path through an SRAM is an
estimate. This covers the queue SRAM read that follows the pick, the cache
lookup and the cache's fill write.

The partition's views (``ifu_part_slow.lib``, ``ifu_part_typ.lib``,
``ifu_part_fast.lib``) are timing models that ``make part-abstract`` wrote
from the final database of partition run 16 and its SPEF, with propagated
clocks and an undriven ``clk_core``, one corner in each session. They rest on
the SRAM views above. The timing model that OpenROAD writes leaves the
derates out of each input's setup and hold value (partition run 12, fast
view: 117.3 ps of hold at ``fill_ret_data[86]``, where the partition's own
session times 129.3 ps and flat timing 129.5 ps), so each value is raised by
what the derates cost on that pin in the session that wrote it (from commit
7c36f48). In the views of partition run 16 this raises 1,380 check values on
345 pins, by at most 26.5 ps of hold and 48.7 ps of setup at SS. The chip's
own timing on these views therefore carries the block's derates, and its own
derates apply to the views' delay arcs as usual. Top run 23 was built on the
views of partition run 16, and the top's own LEF and Liberty views were
written from top run 23 (see Hand-off). The paths between the levels are
also timed flat, from the netlists and SPEF of both levels, by
``make check-flat-timing``.

Sign-off of each level, functional mode (an estimate wherever the path
passes an SRAM):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - check
     - ``ifu_part``, partition run 19 (as run 17)
     - ``ifu``, top run 26 on partition run 19's views (as top run 24)
   * - setup at SS
     - +4.1 ps (``u_align/select[4]`` to ``u_align/g_wave[0].current``),
       outputs +5.9 ps (``rst_core_n`` to ``simd_op_avail[1]``)
     - +5.8 ps (``simd0_op_ready`` into ``u_part0``)
   * - hold at SS and TT
     - +24.9 ps and +13.6 ps
     - +22.2 ps and +12.6 ps
   * - hold at FF
     - +4.2 ps (``u_op_queue/tail[13]`` to the low queue SRAM's
       ``waddr_in[1]``)
     - +1.4 ps (``simd1_op_ready`` into ``u_part1``)
   * - slew at SS
     - met, worst 304.7 ps against 320 ps
     - met, worst 286.2 ps (top run 23)

In shift mode, with every register behind a clock gate clocked,
partition run 19 meets setup and hold at every corner: setup +4,874.9 ps
at SS, hold +4.2 ps at FF (the functional mode's endpoint), +24.9 ps at SS
and +13.6 ps at TT. 7,683 of its 9,447 scan flops sit behind its 51 clock
gates; the worst hold at the SI pin of one of them is +5.3 ps at FF
(``u_align/g_wave[3].g_line[0].line[147]``). Top run 26 meets them too:
setup +2,802.8 ps at SS (``scan_en`` into ``u_part3``), hold +1.4 ps at FF
on the functional mode's endpoint, +22.2 ps at SS and +12.6 ps at TT; the
worst hold at the SI pin of a register behind one of its 7 clock gates is
+7.1 ps at FF (``u_icache.g_fill[0].beat_q[85]``). The figures are
sign-off's (partition from 421112a, top from 2332a2f); the record is
"Partition run 19 and top run 26" in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - flat timing
     - worst slack
     - run
   * - setup at SS, functional mode (``u_align/select[4]`` to
       ``u_align/g_wave[0].current``, inside a partition)
     - +4.1 ps
     - partition run 19, top run 26
   * - hold at FF, functional and shift modes
     - +0.5 ps (+1.3 ps in partition run 16 with top run 23, ``simd_live_q[2]``
       to ``simd2_live``)
     - partition run 19, top run 26

The SIMD inputs can read worse on the views than flat. In top run 23 the two
``simd1_op_ready`` endpoints missed hold at FF by 1.5 ps on the views, where
flat timing found no hold path below +1.3 ps. Top run 24's ECO round gives
these pins their delay at the partition pins with a cell chosen to keep
5 ps of setup, and meets hold there by 1.4 ps. These inputs reach the
partition pins from the top's ports with no register between, and the
partition's fast view asks 84.9 ps of hold at that pin. In top run 21 the
same inputs missed setup by 24.4 ps on the views and by 1.7 ps flat, because
sign-off counts the input budget from the mean of the top's own registers,
8.3 ps later than the unit's mean in that run, and the view's setup value
lay about 14 ps above the flat one (as recorded for top runs 20 and 21).
Before the views carried the derates, the return buses into the partitions
held 6 to 12 ps better on the views than flat (partition run 12 with top
run 18: +3.1 ps on the views, -3.3 ps flat).

Hand-off
--------

``make handoff`` writes the views of both levels into ``build/handoff/``
from the final databases, and ``make check-handoff`` fails on any view that
is missing or empty. The partition's GDS, LEF and Liberty are copied after
the same checksum test that the top's flow makes, because they are the views
that the top was built and signed off on.

``make signoff`` at commit 3fe0bab ran ``make handoff`` and ``make
check-handoff`` on partition run 17 and top run 24 and wrote all 22 views,
the views of release 1.0. The views of partition run 19 and top run 26
were written and checked in the same way, with ``make check-shift``, from
commit 2332a2f and 236c760. The partition's GDS, LEF and Liberty views carry
the checksums of those that the top was built on. The sizes below are
those of partition run 16 and top run 23 (commit 602bbe6).

=========================  ======================================  ======================================
view                       ``ifu_part/``                           ``ifu/``
=========================  ======================================  ======================================
GDS                        ``ifu_part.gds``                        ``ifu.gds``, the partition merged in
LEF abstract               ``ifu_part.lef``, M6 straps as supply   ``ifu.lef``
Liberty, SS, TT and FF     ``ifu_part_{slow,typ,fast}.lib``        ``ifu_{slow,typ,fast}.lib``
netlist                    ``ifu_part.v``                          ``ifu.v``
SPEF                       ``ifu_part_{slow,typ,fast}.spef``       ``ifu_{slow,typ,fast}.spef``
SDC                        ``ifu_part_{func,shift}.sdc``           ``ifu_{func,shift}.sdc``
=========================  ======================================  ======================================

Each Liberty view is written in a session with only its corner's libraries
loaded, because with several corners loaded the timing model takes the slow
corner's clock-to-output for all of them, and from the SDC's ``view`` mode,
which leaves the clock ports undriven. Its setup and hold values carry the
derates, as described under Timing views and constraints; at the top, the
two reset inputs, whose only paths are under path exceptions, keep the
values as the timing model wrote them. The kit has one set of extraction
rules, so the three SPEF files of a level are one extraction. The top's
Liberty views of top run 23 give a ``max_clock_tree_path`` below the
``min_clock_tree_path`` at TT and FF (227.4 ps against 329.2 ps for
``clk_core`` at TT, rising), which appears to be the arrival at a
partition's clock pin without the partition's own tree. Its setup, hold and
clock-to-output arcs are not affected. The SRAMs are empty cells in the GDS,
because the kit's SRAM models have no layout.

The written shift-mode SDC leaves ``scan_en`` free, as sign-off's shift
mode does. ``make check-shift`` reads each level's written shift SDC in a
plain OpenSTA session on the hand-off netlist and SPEF at SS and FF: every
register behind a clock gate has a timed hold path on SI, every SE pin a
timed path from ``scan_en``, and no endpoint is unconstrained (the record
"Partition run 19 and top run 26" gives the paths). ``make check-shift-bad`` shows
the check failing on an SDC that holds ``scan_en`` at 1, through which
OpenSTA passes no rising edge at any clock gate, so that the registers
behind the gates go untimed. The pin order
(``flow/pins/ifu_part.pins``, with ``flow/ifu/pins.tcl`` for the top's other
pins) and the rule report (``make check-rules``) are kept in the repository.

Known limitations
-----------------

- Four ops per cycle hold only while the fetched bytes per delivered op
  average at most 8. Code heavy in literals delivers fewer.
- The outline is 1.943:1 rather than 2:1. The partition height, the band and
  the SRAM row fix the height, and the partition is narrower than the
  planned 112.32 um.
- The top's margins on the SIMD inputs into the partitions are small:
  +5.8 ps of setup at SS and +1.4 ps of hold at FF in top run 24. Flat
  timing with partition run 17 reads +4.1 ps of setup and +0.5 ps of hold.
- The rule report finds clock trunk segments off their layers beyond the
  1.0 um pin-access reach, 580 on 62 nets in partition run 17 and 497 on
  37 nets in top run 24 (the same in runs 19 and 26). The detailed router
  takes M4 between tree buffers that stand side by side. No listed cell
  lacks its padding in either run. The trunk stage leaves none in the
  partition (partition run 20, not delivered: no top on its views has been
  signed off).
  The trunk stage that followed the release routes these nets again: on
  partition run 17's database it left none (partition run 18), on top run
  24's it left 82 on 6 nets (trial 24t). The views of this release are
  those of runs 17 and 24, built before that stage.
- Sign-off's DRC deck runs on a sample of windows. It passed on 36 of the
  partition's 143 windows in partition run 16 and on 240 of the die's 1,200
  windows in top run 23.
