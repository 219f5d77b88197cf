Instruction fetch and decode unit: plan
=======================================

The unit ``ifu`` fetches shader instructions for the four SIMDs of one compute
unit, decodes them into 128-bit internal ops and hands each SIMD scheduler one
op per cycle. It is built on ASAP7 at 850 MHz with OpenROAD-flow-scripts and
is delivered as two hardened levels. The partition ``ifu_part`` holds the
fetch buffer, align window, decoder and op queues of one SIMD and is placed
four times. The top ``ifu`` holds the shared instruction cache, the refill
arbiter, the line-return buses and the register ring node. The GPU has 80
compute units, each with one copy of the unit.

What is seen at the ports and registers is specified in the "Interface"
document, the instruction and op formats in the "Instruction set and op
format" document, and the cache pipeline and its protocol model in the
"Instruction cache" document. This plan covers the structure, floorplan,
clocking and power of both levels and derives their sizes and margins.
Figures from placement are taken with ideal clocks and are estimates until the
routed runs.

Names
-----

=========================  =======================================================
item                       name
=========================  =======================================================
levels                     ``ifu`` (top), ``ifu_part`` (partition)
partition instances        ``u_part0`` to ``u_part3``, west to east, ``u_part<n>``
                           serving SIMD ``n``
clocks                     ``clk_core`` (1.176 ns), ``clk_ring`` (5.0 ns), both
                           10 ns in scan shift
resets                     ``rst_core_n``, ``rst_ring_n``, active low,
                           asynchronous at the pins
modes                      ``func``, ``shift``
sizing parameter           ``WAVES``, wave slots per partition, 12 (see Wave
                           slots)
top port prefixes          ``simd<n>_``, ``l2_``, ``ring_``, ``scan_``, ``clk_``,
                           ``rst_``
partition port prefixes    ``simd_`` (its SIMD), ``fill_req_`` and ``fill_ret_``
                           (refill), ``cfg_`` and ``stat_`` (configuration and
                           status)
sign-off configurations    ``signoff/ifu.toml``, ``signoff/ifu_part.toml``
=========================  =======================================================

Partition
---------

Units
~~~~~

==============  ======================  ===========================================
unit            module                  contents
==============  ======================  ===========================================
fetch buffer    ``ifu_fetch_buffer``    four 32-byte line slots per wave in four
                                        ``ifu_rf_64x64`` banks, address {wave,
                                        slot}, bank ``k`` holding bytes 8k to 8k+7
                                        of each line, and the return register
align window    ``ifu_align``           per wave two 256-bit line registers and a
                                        4-bit dword pointer, the decode arbiter
decoder         ``ifu_decode``,         instruction register, D1, D2 and D3
                ``ifu_decode_rom``      expansion tables, 64-entry sequencer ROM,
                                        op register, queue room counters
op queues       ``ifu_op_queue``        eight ops per wave in two ``ifu_rf_128x64``
                                        (address {wave, entry}, low and high op
                                        halves), pick register and read path,
                                        output buffer of six ops
wave state      ``ifu_wave_state``      PC, fetch address, slot valid, pending and
                                        drop bits per wave, redirect handling,
                                        refill request arbiter
==============  ======================  ===========================================

Both round-robin arbiters are ``ifu_part_rr_arbiter``. ``cfg_depth`` is
registered at the pin, so no path starts at the static configuration input.

Pipeline
~~~~~~~~

Refill
   A wave requests its next 32-byte line while the slot at its request pointer
   is free and fewer lines are filled or pending (not dropped) than the
   configured depth (``DEPTH``, 1 to 4 lines, 2 after reset). The round-robin
   arbiter drives ``fill_req_*`` from a register, with the line address (bits
   47:5) and the tag {wave, slot}. The granted wave's fetch address is written
   back two cycles later from the request address plus one, and the wave makes
   no request meanwhile, so each wave requests at most once in three cycles.
   The slot is reserved at the request, so every return on ``fill_ret_*`` is
   accepted. The return is captured at the north edge and written to the fetch
   buffer in the next cycle. A return for a slot that is not pending, or is
   marked to drop, is not written.

Window load
   A wave is loaded while one of its window lines is neither valid nor
   arriving from the previous read and its next line is filled. One fetch
   buffer read per cycle serves all waves.

Window
   The two line registers of a wave form a ring of 16 dwords. The pointer's
   top bit names the current line and its low three bits the dword. A load
   fills the current line when it is empty, else the other one. A pointer
   that crosses into the other line frees the old one, and nothing is copied.

Align and decode
   The decode arbiter chooses one eligible wave a cycle ahead and registers its
   choice one-hot. A wave is eligible when all of these hold:

   - It is active and not stopped at a branch.
   - Its current line is valid, and either the other line is valid or the
     pointer is at dword 5 or below, because no instruction is longer than
     three dwords.
   - Its charged ops plus its need, plus three more if it is the wave in the
     loop in this cycle, are at most 8.

   The need is three, or the op count of an instruction that the wave could not
   take. Ops are charged at the take and released by the accept, in the cycle
   after the pick that claims them. The arbiter advances only when the expander
   will be free at the edge after next, that is when this cycle takes a one-op
   instruction or the expander has at most two ops left. In the loop cycle the
   dword at the pointer is selected, its length and op count decoded, and the
   instruction taken if its count fits the room (8 less the charged ops).
   Otherwise the pointer holds and the count becomes the wave's need.

Expand
   The expander writes one op per cycle through the op register to the wave's
   queue. A two- or three-op instruction, or a ROM sequence of four to eight
   ops, holds the expander for as many cycles. It never waits on a full queue,
   because the room was charged at the take. After a branch op the wave stops
   decoding until its redirect.

Pick
   The pick is captured in a 16-bit register at the partition's pins, which
   the partition's reset clears. The pins reach only this register and the
   ``op_avail`` flops. In the next cycle, the accept cycle, the registered
   pick selects the wave's head pointer through a 12-input one-hot AND-OR,
   which drives the queue read address. The SRAM delivers the op in the cycle
   after, and it is loaded into the output register or a spare at the end of
   that cycle, so the op leaves three cycles after its pick when ``op_ready``
   is high. Whether the pick is accepted (one bit, a queued op of that wave,
   room in the output buffer, a live partition) gates the read enable, the
   head and count update and the release of the wave's charged ops, not the
   address. An ignored pick is counted in its accept cycle.

   The SIMD picks from the previous cycle's ``op_avail`` (the "Interface"
   document, Pick). ``op_avail`` is written at the end of cycle ``t`` and
   counts every pick up to and including that of cycle ``t``, so the raw pick
   bit only selects between two values prepared from registers ahead of each
   flop. It serves the pick of cycle ``t + 2``, which is accepted in cycle
   ``t + 3``, so the accepts of cycles ``t`` to ``t + 3`` are not in its room
   term. That term is high while at most two ops are left after the edge, and
   the output buffer holds 2 + 4 = 6 ops, the output register and five spares.
   The accept allows a pick while at most four ops of picks accepted before
   the previous cycle are left after the last edge, because the read of the
   previous cycle's accept and its own still follow (4 + 2 = 6). A pick by
   the rule always meets it, since at most two ops were left when its
   ``op_avail`` bit was written and only two accepts have come since. The
   check stops a SIMD that breaks the rule from overwriting a spare.

The room rule charges the wave in the loop three more ops, and its ops are
released only after their pick, so one wave alone reaches at most 0.667 ops
per cycle. Two or more eligible waves keep the partition at one op per cycle.

Redirect
~~~~~~~~

A redirect stops any expansion of the wave and clears its ``op_avail`` bit in
the cycle in which it arrives, straight from the pins. In the next cycle, from
registers, the wave's queue and its charged ops are cleared together, and the
redirect either resumes or flushes the wave. It resumes when the wave is
stopped at a branch, is not marked by an invalidate-all, its queue was empty at
the redirect and the PC equals the line and dword at the wave's pointer. Then
the window and the fetched lines are kept. Any other redirect of wave ``w``
sets its PC and fetch address, empties its window, frees its filled
fetch-buffer slots and marks its pending slots to drop their returns. A slot
that waits for a dropped return stays busy until the return arrives, so a stale
line is never written into a reused slot. A pick in the redirect's cycle is
accepted or ignored before the queue is cleared, so an accepted one returns the
op from before the redirect. Its release of a charged op comes no later than
the clear, which keeps the count from wrapping. An ignored one leaves no op of
the old path behind.

The pulse ``cfg_invalidate`` marks every wave at the edge at which the cache
starts to hold new lookups for an invalidate-all. Every redirect clears its
wave's mark, so the first redirect of a wave after an invalidate-all flushes
it even when it is sequential, and its lines are looked up after the clear.

Top
---

===================  ======================  ==========================================
unit                 module                  contents
===================  ======================  ==========================================
refill arbiter       ``ifu_fill_arb``        round robin over the four input registers,
                                             inside ``ifu_icache``
instruction cache    ``ifu_icache``          tags, data, valid and LRU bits, miss
                                             registers, fill buffer, L2 request
park queues          ``ifu_icache_park``     four entries per partition
return buses         in ``ifu_icache``       a registered 256-bit return bus with tag
                                             to each partition
register ring node   ``ifu_ring_node``       frame path, configuration and status
                                             registers, the crossing to ``clk_core``
===================  ======================  ==========================================

Cache organization
~~~~~~~~~~~~~~~~~~

The cache holds 32 KB in two ways of 256 sets with 64-byte lines. Address bits
5:0 give the byte in the line (bit 5 selects the 32-byte half), bits 13:6 the
set and bits 47:14 the 34-bit tag.

============  =====================  ======  ========================================
memory        macro                  count   contents
============  =====================  ======  ========================================
data          ``fakeram_256x128``    8       SRAM ``4w + c`` holds 16-byte chunk
                                             ``c`` of way ``w``
tag           ``fakeram7_256x34``    2       one per way, the 34-bit tag
valid, LRU    flops                  768     512 valid bits, 256 LRU bits
============  =====================  ======  ========================================

The issue edge reads both tags, the requested half of both ways (four data
SRAMs) and the valid bits of the set. In the next cycle the tags are compared
and the way is selected into the return stage, which sits beside the SRAM row
and loads the return register of the requesting partition one cycle later. The
valid bits are read at issue rather than from the compare address,
because that 256-to-1 read held every failing endpoint of top run 3 (-146.3 ps).
No fill write and no invalidate clear shares a cycle with an issue, so the
bits read at issue are those the compare stage would see.

Misses, park queues, credits, fills and replays are specified in the
"Instruction cache" document, together with what their model checking found.
At most four L2 requests are outstanding, one per miss register.

Register ring
~~~~~~~~~~~~~

The ring node passes every 48-bit frame from ``ring_in`` to ``ring_out`` one
``clk_ring`` cycle later and serves the frames addressed to it. The
ring-domain registers are the master copy. The whole set crosses into the core
as a held shadow with a four-phase request and acknowledge handshake, an
invalidate-all crosses as one bit of that shadow, and status returns the same
way into a ring-domain snapshot. The shadow's data flops have no reset and
load only while the handshake is idle, so a ring reset alone neither changes
a copy under capture nor leaves a command behind. Each node lowers a nonzero
hop count by one and serves the frame that arrives with a count of 1. The
frame format, register map and handshake times are in the "Interface"
document (Register ring, Registers).

Resets
------

Each reset pin is synchronized in its own domain by ``ifu_reset_sync`` (two
flops, no reset). Every other flop has a synchronous active-low reset, because
no ASAP7 scan flop has an asynchronous one. Only valid bits, pending and drop
bits, pointers, counters and state are reset.

The core reset has one distribution register after its synchronizer, built
as two copies loaded from the synchronizer at the same edge, so they never
differ: ``core_reset_n`` in the band drives the cache and the top's own
logic, and ``strip_reset_n`` in the strip under the partitions drives their
reset gates. With one copy, half of its loads lay across the partition row
(top runs 12 and 13). The top forms each partition's ``rst_core_n`` from the
strip copy, the configuration-received
flag, the partition's ``ENABLE`` bit and a re-enable hold, without a further
register. The partition forces its SIMD outputs low while its ``rst_core_n``
is low, so they go idle at the edge at which the distributed reset asserts.
This forms a path from the distribution register through the partition to the
SIMD output pins, which is the tightest of the unit (see Reset path).

The live outputs are not driven from that tree. ``l2_live_q`` (at the north
edge by the L2 pins) and ``simd_live_q[n]`` (by each SIMD's pins) take the
synchronizer's output and the next values of the configuration flag and of the
partition's live condition, at the same edge as the distribution register.
Each is therefore high exactly while the logic that it announces is out of
reset (the cache for ``l2_live``, partition ``n`` for ``simd<n>_live``). The
synchronizer's first stage drives only its second stage, so the crossings
check sees a plain two-flop synchronizer. The cost is one cycle of reset
latency. The core goes idle at edge ``E3`` (the "Interface" document, Resets),
three edges after the pin falls, and leaves reset three edges after it rises,
the same for every port and the logic behind it.

The cache reports for each partition whether it still holds one of that
partition's requests (in its input register, the compare stage, a park entry,
the return stage or a return register). A partition enabled again stays in
reset until that clears, so no return of a request sent before it was disabled
can meet a reused {wave, slot} tag.

Every clock gate is an ``ifu_clock_gate``, whose enable is forced open while
its reset is asserted, so a synchronous reset reaches every gated flop. Valid,
pending and drop bits and all control bits stay on ungated flops.

Clocks and scan
---------------

``clk_core`` enters on the west edge at the middle of the band between the
cache and the partitions. The top's trunk is built by the flow before the
tree builder runs. It is a buffered H of ``BUFx24`` cells in that band: one
at the port, one at the west quarter, one at the centre of the partition row,
one on each arm and one above each partition's clock pin, so every partition
pin is five buffers from the port. The centre buffer drives only the two
arms. A tap buffer beside it, on the same input, feeds a buffer that carries
the top's own registers, SRAMs and clock gates, and the tree builder builds
their trees below that; it also feeds the middle strip branch. With one centre
net for all four loads, top run 15 routed that net to 377 um and the west
arm's input arrived 43 ps after the east arm's at SS. The trunk's nets can
be drawn at twice the width and spacing, which halves their resistance; with
M5 among those layers the router left rect-only shapes on M5 (top run 16's
trial), and the layers are chosen by a trial before a run of record uses
them. Inside a partition the trunk runs on M5 and M6. The
``clk_core`` pins are on M6 at both levels, so no trunk segment has to leave
its layers at a pin. The SRAM clock pins are clocked from the register tree,
so that they arrive with the registers. ``clk_ring`` feeds only the ring node
at the west end.

Every core register and SRAM clock pin at both levels is built to one target
latency, derived under Clock latency and skew. After the trees are built, the
flow measures each group of sinks (the free registers, each clock gate's
registers, the SRAMs and the partitions, whose latency is their pin's plus the
insertion from the partition's slow view) and puts delay buffers ahead of the
groups that arrive early. Left to the tree builder, the top reached the
partition pins 369 ps after the port and its sinks arrived at 575 to 646 ps
(top run 10). With the H, the pins are reached in about 236 ps and the sinks
arrive at 453 to 548 ps (top run 11), both at SS with placement parasitics.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells with SE on ``scan_en`` in the
netlist. Before the tree the flow replaces them with ``ICGx5`` (SLVT in the
partition, LVT at the top), because each drives a whole leaf tree. Each window
line register, each wave's PC and fetch address, the instruction register,
the return stage and each return register has its own gate. The partition has
51 gates and the top 6 (partition run 4, top run 3), 7 with the return stage.
Shift-mode timing leaves ``scan_en`` free rather than holding it at 1, since
OpenSTA passes no rising edge through a gate whose SE is held at 1. The gates
then pass the clock, and the registers behind them are timed in shift: 7,683
of the partition's 9,447 scan flops and 1,824 of the top's 4,666 (partition
run 19, top run 26).

Flops are swapped to ``SDFHx1`` (or its larger variants) and stitched in the
flow after global placement. The flops of one clock gate, or the free
registers, are walked as one serpentine, and the groups are visited in order
of location, so that neighbours in a chain share a branch of the tree. Chains
stitched by location alone crossed gate groups at 7,300 of 9,322 links and
took 11,926 delay buffers for shift hold; by group they take 441 (partition
flow to the tree, one netlist, before and after). ``SDFHx1`` has only an
inverted output, so the chains invert. No chain mixes clock domains, and no
chain ends on the first stage of a synchronizer.

Scan enable is distributed by a buffer tree built after placement: leaf
buffers of at most 48 enable pins at the centre of their region, branch
buffers of at most 12 leaves and one root at the pin, each sized until every
pin it drives is under 150 ps at SS. Left to repair, 46 enable pins of the
routed partition were over the 320 ps limit (partition run 6).

==============  ==================  ========================================  =====================
level           chains              ports                                     flops a chain
==============  ==================  ========================================  =====================
``ifu_part``    8, ``clk_core``     ``scan_in[7:0]``, ``scan_out[7:0]``       1,180 or 1,181 (partition run 13)
``ifu``         3, ``clk_core``     ``scan_in[34:32]``, ``scan_out[34:32]``   1,452 to 1,453 (top run 18)
``ifu``         1, ``clk_ring``     ``scan_in[35]``, ``scan_out[35]``         308 (top run 18)
==============  ==================  ========================================  =====================

Partition ``u_part<n>`` takes ``scan_in[8n+7:8n]`` and drives
``scan_out[8n+7:8n]``, which gives 36 chains for the unit. In shift mode both
clocks run at 10 ns, so the longest chain (1,453 flops in top run 18) loads in
about 14.5 us.

Floorplan
---------

Top
~~~

The die is 470.016 um by 241.92 um (272 by 140 steps of 1.728 um, 1.943:1).
``flow/ifu/floorplan.py`` derives it from the partition's LEF, as set out
under Die and placement grid, and ``flow/ifu/check_floorplan.py`` checks the
placed database against the same rules. The four partitions stand in a row
6.912 um above the south edge with 8.64 um channels that hold no cells.

==============  ============  ============
instance        x origin, um  y origin, um
==============  ============  ============
``u_part0``     5.184         6.912
``u_part1``     122.688       6.912
``u_part2``     240.192       6.912
``u_part3``     357.696       6.912
==============  ============  ============

The strip between the south edge and the partitions holds the top's port
buffers for the SIMD pins and the flops that form the partitions' resets: the
core reset synchronizer and the configuration flag between the middles of
``u_part1`` and ``u_part2``, and each partition's enable bits under that
partition. Each SIMD's pins lie on the south edge within its partition's span,
directly south of the partition's own pins. The L2 pins are on the north edge over the cache.
The reset, clock, scan and ring pins are on the west edge above the partition
row. The north and south pins are on M5, and the west pins on M4 except
the two clock pins (``clk_core`` and ``clk_ring``), which are on M6.

The cache's ten SRAMs form one row, 263.94 um wide, with their bottom edge at
y = 155.52 um. The row starts at x = 103.032 um, which centres it on the die
to the nearest site. No SRAM is rotated, because their pins are on M4. The
data SRAMs stand in facing pairs, chunk ``c`` of way 0 (MY) facing chunk
``c`` of way 1 (R0) across a 10.8 um pin channel, which holds the way select
and the fill write data of that chunk. The order from west to east is chunk
0, chunk 1, the tag pair, chunk 2 and chunk 3. The tag pair faces across a
17.28 um channel, with 17.28 um gaps to chunks 1 and 2, because its column
also holds the 768 valid and LRU flops and the hit logic that every chunk
reads; the other pairs stand 8.64 um apart. Each SRAM has a 1.08 um halo.
With 8.64 um pin channels and 2.16 um gaps (a 203.46 um row), global routing
of top run 9 overflowed in the tag column.

The band between the partitions' top edge (136.512 um) and the SRAM halos is
17.928 um tall. It holds the refill arbiter, the park queues, the fill buffer
and the clock trunk. Each partition's return register (262 flops) is kept in
the band directly north of its partition. The return buses run on M6 over the
band and drop to the partitions on M5 and M7. The ring node sits at the west
end of the band.

Partition
~~~~~~~~~

The partition outline is 108.864 um by 129.6 um (63 by 75 steps of 1.728 um,
480 rows), with a core margin of 16 sites (0.864 um) in x and four rows
(1.08 um) in y. Data flows from north to south. The margin in x was 24
sites until the per-wave resume compare (Changes after RTL freeze) brought
the starting utilization to 48.3% in the frozen outline; no pin stands on the
west or east edge, and the narrower margin adds 110 um2 of rows.

- The four fetch-buffer SRAMs stand along the north edge at y = 100.512 um in
  two facing pairs (MY and R0) at the west and east ends, each pair across a
  10.648 um channel. The wave state sits between the pairs.
- The align window array fills the middle, with the decoder below it.
- The two queue SRAMs sit at the middle of the south edge (y = 1.104 um),
  facing each other across a 12.96 um channel centred at x = 54.432 um that
  holds the pick AND-OR and the read address drivers.
- Every SRAM has a 1.08 um halo, which is a hard placement blockage.

The pins are placed from one pin order file, ``flow/pins/ifu_part.pins``,
which also places the top's SIMD pins. Each group starts at an offset from the
partition's west edge and is snapped to the tracks of its layer.

.. list-table::
   :header-rows: 1
   :widths: 12 8 14 10 56

   * - edge
     - layer
     - from, um
     - pitch, um
     - pins, in order
   * - south
     - M5
     - 2.976
     - 0.288
     - ``simd_redirect_valid``, ``_wave``, ``_pc``
   * - south
     - M5
     - 26.208
     - 0.288
     - ``simd_op_data[63:0]``, ``simd_op_valid``, ``simd_op_wave``, in front
       of the low queue SRAM
   * - south
     - M5
     - 46.560
     - 0.384
     - ``simd_pick`` interleaved with ``simd_op_avail``, ``simd_op_ready``,
       ``rst_core_n`` (at 59.232), in front of the channel
   * - south
     - M5
     - 59.808
     - 0.288
     - ``simd_op_data[127:64]``, in front of the high queue SRAM
   * - north
     - M5
     - 2.976
     - 0.192
     - ``fill_ret_data[127:0]``, over the west pair
   * - north
     - M5
     - 34.560
     - 0.288
     - ``fill_ret_valid``, ``fill_ret_tag``, ``fill_req_*``, ``scan_en``,
       ``scan_in`` interleaved with ``scan_out``, ``cfg_depth``, ``stat_*``
   * - north
     - M5
     - 77.760
     - 0.192
     - ``fill_ret_data[255:128]``, over the east pair
   * - north
     - M6
     - 54.432
     - 
     - ``clk_core``

``rst_core_n`` is on the south edge beside ``op_avail``, which it forces low
without a register. At the middle of the north edge its path would also cross
the partition, about 140 um of wire (partition run 1).

Power
-----

=============  ==================================================================
level          grid
=============  ==================================================================
partition      M1 and M2 rails on the rows. M5 straps (vertical) 0.12 um wide at
               a 5.4 um pitch, and M5 straps at 2.7 um over the SRAMs' M4
               supply pins. M6 straps (horizontal) 0.288 um wide, which are the
               partition's supply pins.
top            M1 and M2 rails, M5 and M6 straps in the top's own rows, M8
               (horizontal) straps 1.68 um wide over every M6 pair and a second
               one in each gap, M9 (vertical) straps 2.0 um wide, VDD and VSS
               in turn every 4.167 um, M7 bridges from each partition strap to
               the nearest M8 strap of its net. M5 straps over the SRAMs' M4
               supply pins.
=============  ==================================================================

The partition's M6 straps are 84 M6 tracks (5.376 um) apart and centred on M6
tracks. The first VSS strap is on track 27 (y = 1.744 um), and each VDD strap
lies six tracks (0.384 um) above its VSS strap, which gives 24 straps of each
net. The top reads their pitch and phase from the partition's LEF. Its own M6
straps continue them, and an M8 strap lies over every M6 pair, VDD and VSS in
turn, with a second M8 strap in each gap, 1.008 um clear of its neighbours.
Four-cut stacks join each M6 strap to the M8 strap of its net over it, on the
middle free M7 track of every group of four (``k mod 4 = 1``) up to the
partitions' north edge and every 32 tracks above it. An M6 strap with no M8
strap of its net over it reaches one through M7 bridges, VSS on the even
groups and VDD on the odd ones, so that no bridge crosses a stack of the other
net. No power shape lies on a reserved M7 track. The M9 straps alternate VDD
and VSS every 4.167 um, so every sixth strap of a rail lies under the chip's
bumps, which are assumed 50 um apart for each rail, each on a 16 um pad.
``flow/ifu/power_bumps.py`` writes the bumps from the die and keeps those
whose M9 strap lies wholly inside the core. The die holds 50 VDD bumps in ten
columns (x = 12.5 to 462.5 um) and 36 VSS bumps in nine (x = 50 to 450 um).
Each bump is given to sign-off as five source points 3 um apart along the
strap under its pad, because the pad joins the strap over its length. With
one point a bump, the routed database of top run 14 dropped 2.10% on VSS at
SS, and with the five points 1.66%. The drop budget and macro power are derived under Static IR drop.

Manufacturability rules
-----------------------

The rules are applied at build time by flow scripts that find the objects by
query, and they only tighten the kit.

- Clock trunk nets, from the root down to the last buffer above the leaf
  clusters, are routed on M6 and M7 at the top and on M5 and M6 in the
  partition.
- Every cell with five or more signal pins and every clock gate gets one site
  of placement padding on each side. This takes in every scan flop (D, SI, SE,
  CLK, QN) and the four-input AND-OR cells (AO22, AOI22) of the align and pick
  muxes.
- M7 track ``k``, counted from 0 at the die's west edge, is reserved when
  ``k mod 4 = 3``. The M7 tracks lie at x = 0.016 + 0.064k um, so the reserved
  ones lie at x = 0.208 + 0.256j um. The last track that fits in the
  470.016 um die is k = 7,343 (x = 469.968 um), so the die holds 7,344 M7
  tracks. Of these 1,836 are reserved, removed from the routing grid and
  obstructed, which leaves 5,508 for routing. Partitions route only up to M6,
  so the rule acts at the top, and every copy of the partition has the same
  abstract.

A rule report on each final routed database counts signal segments on reserved
tracks, clock trunk segments off their layers and listed cells without
padding. Each count must be zero.

A trunk net's cell pins lie on M1, so its wiring must pass the layers below
its range at each pin. A wire or via shape of a trunk net below the range is
pin access when it lies wholly within 1.0 um of a cell pin of that net, and
the report prints the farthest such shape. Every other shape below the range
counts as a trunk segment off its layers. The global router keeps its clock
layer range on only some clock nets, so the flow moves every run of a trunk
net's global route that lies below the range onto the range's layer of the
same direction before detailed routing, with a via stack where the run met the
net's other guides.

The detailed router still hops between the pins of tree buffers that stand
side by side on M4 (M3 to M5 at the top), because its cost has no layer
preference. After the ECO rounds, a stage of the flow therefore routes every
trunk net again whose wiring below the range lies more than 0.9 um from its
own pins (``make part-trunk``, ``make top-trunk``). In a copy of the
database, every other signal net is set aside, its wires and vias standing
as obstructions, and the layers below the range are obstructed except in a
window of 0.4 um around each pin of the nets being routed. A round takes
only nets whose windows keep apart, since a net can pass through another
routed net's window where the two touch, and windows of one net's pins are
kept 0.1 um apart where the pins allow. The new wires of each net that keeps
within the reach and has no routing violation are copied into the routed
database, which keeps every other wire. Each round is a session of its own;
a net that a round could not keep tries again with a window 0.2 um wider, up
to 0.8 um. A net still too far when the stage ends (after 32 rounds, or
when a round keeps nothing and each net left has had four tries) keeps its
wires, and the rule report counts it. ``make signoff`` runs the stage only
when ``SIGNOFF_TRUNK_ROUNDS`` is given, since at the top it is not finished.

Verification and sign-off
-------------------------

The Python reference model turns a program image into each wave's expected op
stream and counts fetched bytes and the instruction mix. The self-checking
testbench ``ifu_tb`` drives all four SIMD ports, an L2 model and the ring, and
checks every op, its cycle, ``op_avail``, the L2 rules and every ring frame.
It has the runs that the "Design review" document maps to the cases they
cover. The workload run keeps every partition picking on cache hits and
prints ``FIGURE ops_per_cycle`` and ``FIGURE bytes_per_op`` over the
steady-state window. The target is 4.0 ops per cycle, and the limit of 3.96
allows only for the window's edges. The cache protocol is model-checked in
Murphi (``make model``).

The control-logic mutants that survive fall in two classes, neither of which
can be seen at a port. One forces a window line register's clock gate open while
the synchronous reset is asserted. The line registers have no reset, the
line's valid bit does and rises only at the edge at which the gate loads
the register, and the line is read only while its valid bit is set. The
other holds or clears the fetch buffer's load arbiter pointer after a cycle
with no request (sign-off's mutant 109 on the partition after the resume
compare change: the grant condition stuck at 1). An idle cycle means every
request was served, so no wave starves, and only the order of two waves that
become ready in the cycle after it changes, which the specification leaves
free.

Directed runs
~~~~~~~~~~~~~

Every run uses a SIMD model whose scheduler picks from the previous cycle's
``op_avail``, leaves out the waves it picked or redirected in that cycle and
sends nothing while its ``simd<n>_live`` is low. Its L2 model drops every
outstanding request while ``l2_live`` is low, and the ring monitor checks the
hop count of every frame at ``ring_out``. Sign-off allows twelve runs, so the
cases of rows DR-24 to DR-28 of the "Design review" document are added to
the runs below.

.. list-table::
   :header-rows: 1
   :widths: 18 8 42 32

   * - run
     - row
     - stimulus
     - check
   * - ``+test=backpressure``
     - DR-24
     - Picks by the rule whenever the scheduler can, while ``op_ready`` is
       low for 1 to 40 cycles. Wave 5 with one op, seen available in two
       cycles. A wave picked in two cycles in a row, picks of drained waves
       and picks past the buffer room.
     - Every pick by the rule is accepted. Every other pick is accepted or
       ignored as the Pick rule states and counted in
       ``STAT_BAD_PICKS<n>``. No op is lost or repeated.
   * - ``+test=workload``
     - DR-24
     - The sustained workload with the scheduler above.
     - ``FIGURE ops_per_cycle`` at least 3.96.
   * - ``+test=core_reset``
     - DR-25
     - A core reset with L2 requests outstanding. Each SIMD redirects a wave
       in the first cycle in which its live bit is high, and SIMD 0 also in
       the cycle before it. SIMD 3 is disabled with returns held back by L2
       and enabled again.
     - The first redirect is ignored and the second starts the wave, which
       delivers its ops. ``l2_live`` falls at ``E3`` and rises in the first
       cycle with ``l2_ret_ready`` high, and no return is given for a dropped
       request. SIMD 3's live bit, ``op_avail`` and ``op_valid`` stay low
       until every held return has arrived.
   * - ``+test=ring``
     - DR-25, DR-28
     - A partition disabled and enabled again. Frames with hop 0 to 3
       through two nodes, the second being the unit again, with
       ``ring_out`` fed back into ``ring_in``.
     - Each live bit is checked in every cycle. Each node serves only its own
       frames, and every frame leaves with its hop count one lower, or 0
       unchanged.
   * - ``+test=invalidate``
     - DR-26
     - A wave stopped at a branch, with the next line in its window and later
       lines fetched. New code is written behind the branch, ``COMMAND``
       invalidates, and the sequential redirect follows after the stated
       time. A new program loaded directly behind a final branch, the same
       way.
     - Each wave runs the new bytes, and its lines reach L2 again.
   * - ``+test=ring_reset``
     - DR-27
     - A ring reset alone after a ``DEPTH`` write and after an
       invalidate-all. A ring reset in each ring cycle of a copy that
       carries a ``DEPTH`` write is not in the testbench: RTL simulation
       cannot show a mixed capture, and no run sweeps the reset over a copy.
     - No invalidate follows: a lookup of a cached line hits with no L2
       request. Waves keep fetching at the depth last received until the
       reset values arrive.

The decode arbiter grants the first eligible wave above the last wave that it
granted, in wave order and wrapping from wave 11 to wave 0. Its pointer moves
with every grant made while the expander will be free, and holds otherwise.
The ``+test=rom_hold`` run checks this order at the ports in seven rounds on
SIMD 1. In each round one wave stopped at a not-taken branch is resumed alone
onto an eight-op ROM sequence, and four more stopped waves are resumed one per
cycle while it keeps the expander busy, in an order unlike the expected one.
Their queues are empty, so the rise of each one's ``op_avail`` bit marks the
write of its first op, and the four bits must rise in the arbiter's order
counted up from the holder of the ROM sequence. A pointer bit of any wave
stuck at either value changes the order of some round, except bit 11 stuck at
1, which shows only when wave 11 is eligible again directly after its own
grant.

``signoff`` judges each level with its own configuration. The locked limits
hold the periods, uncertainties, top port budgets, cell counts, IR-drop
shares, routing layers and macro power. Scripts of the project measure what
sign-off does not: starting utilization and the other floorplan and scan
targets (``scripts/check_floorplan.py`` for the partition,
``flow/ifu/check_floorplan.py`` for the top), and, once the first full pass
exists, clock skew and insertion across both levels, flat timing, the SLVT
share, scan shift through every chain, a four-state reset simulation and the
rule report. None of the last six has run yet.

Derivations
-----------

Size of each level
~~~~~~~~~~~~~~~~~~

A scan flop (``SDFHx1``) is 1.35 um by 0.27 um, 0.3645 um2. The partition's
flops are set mostly by its window. The planned figure for the rest scales the
wave state of the first estimate (1,800 flops at 16 waves) to 12 waves.

======================================  ============  ====================
partition flops                         planned       partition run 5
======================================  ============  ====================
align window, 12 waves x 2 x 256        6,144         6,144
wave state                              1,350
pipeline and queue control              1,500
all but the window                      2,850         3,186
total                                   8,994         9,330
======================================  ============  ====================

The flops take 9,330 x 0.3645 = 3,401 um2. The other 21,279 cells, the 51
clock gates included, take 2,132 um2, about 0.10 um2 each, which is why the
cell count is above the plan while the area is close to it.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - level
     - cells
     - flops
     - cell area with scan flops
   * - ``ifu_part``, planned
     - 24,000
     - 11,492 at 16 waves
     - 5,600 um2
   * - ``ifu_part``, ORFS synthesis (partition run 5)
     - 30,609
     - 9,330
     - 5,533 um2
   * - ``ifu`` own cells, planned
     - 12,000
     - about 4,100
     - about 2,400 um2
   * - ``ifu`` own cells, after buffering (top run 4)
     - 24,680
     - 4,389 (top run 3)
     - 3,500 um2
   * - unit, planned
     - 108,000
     - about 50,000
     - about 24,800 um2
   * - unit, four partitions (synthesis) and the top (top run 4)
     - 147,116
     - 41,709
     - 25,630 um2

The trial synthesis with Yosys and ABC alone, before port buffers and scan,
counted 23,891 cells at 12 waves (see Wave slots). The flow's synthesis keeps
the hierarchy and adds port buffers, so it counts more.

The planned sizes are corrected to the synthesized figures: about 30,600
cells for the partition at 12 waves, the least the range allows (30,609
after synthesis in partition run 5, 30,883 with the registered pick in run 7),
and about 21,800 of the top's own (21,781 after synthesis). The first
estimate of the partition counted cells from the flops and a mean cell size,
and left out that the decoder's tables and the align muxes map to many small
cells (0.10 um2 on average), so the count rose while the area stayed near the
plan. The top's first estimate left out the flops that the cache protocol
needs besides the SRAMs: 768 valid and LRU bits, four park queues of four
requests, the 512-bit fill buffer, four 256-bit return registers and, since
the change after RTL freeze, the 256-bit return stage. The cell ceilings in
the limits stay at twice the first planned sizes (48,000 and 24,000) as
bounds on the synthesis settings.

Partition outline
~~~~~~~~~~~~~~~~~

Starting utilization is the synthesized netlist's cell area, with every flop
counted as its scan flop, over the core area outside the SRAMs and their
halos. Padding is not in the cell area, and the pin channels between facing
SRAMs hold logic, so they count as free area. The target is 48%, and the
floorplan check holds the value between 46% and 48%, because one step of
width moves it by about one point.

The height is fixed at 75 steps (129.6 um) by the top, whose partition row,
band and SRAM row set the die height. ``flow/ifu_part/floorplan.py`` sets the
width to the narrowest whole step at or under 48%.

=========================================  =============
item                                       value
=========================================  =============
outline, 63 x 75 steps                     108.864 x 129.6 um
core, 106.272 x 127.44 um                  13,543 um2
four ``fakeregfile_64x64``, 8.36 x 28.0    936 um2
two ``fakeregfile_128x64``, 8.36 x 33.6    562 um2
1.08 um halos, clipped at the core edge    394 um2
free core area                             11,652 um2
rows in the placed database                11,645 um2
cell area with scan flops                  5,533 um2
starting utilization                       47.5%
at 62 steps                                48.4%
=========================================  =============

The utilization and the rows are those of partition run 5. The outline
widened from 61 to 63 steps when the late picks, live outputs and invalidate
marks of the second review (the "Design review" document, DR-24 to DR-26)
added logic to the partition.

Die and placement grid
~~~~~~~~~~~~~~~~~~~~~~

A partition's pins and power straps must fall on the top's tracks in every
copy. The track pitches in x are 0.036 um (M1 to M4), 0.048 um (M5 and M6)
and 0.064 um (M7), and the site is 0.054 um wide. In y the horizontal layers
have pitches of 0.048 um (M4) and 0.064 um (M6). The least common multiple of
0.054, 0.036, 0.048 and 0.064 um is 1.728 um (32 sites, 36 M5 tracks, 27 M7
tracks), and it is also a multiple of the y pitches. Every partition origin,
the partition's size and the channel are therefore whole steps of 1.728 um,
and the floorplan script stops on a partition LEF that is not.

The die follows from the partition's LEF by these rules.

==================================  =========================================
figure                              rule and value
==================================  =========================================
west margin                         3 steps, 5.184 um
channel                             5 steps, 8.64 um (limit 10 um)
east margin                         2 steps, 3.456 um
die width                           5.184 + 4 x 108.864 + 3 x 8.64 + 3.456
                                    = 470.016 um (272 steps)
partition pitch                     108.864 + 8.64 = 117.504 um (68 steps)
partition x origins                 5.184 + 117.504n um
partition y origin                  4 steps, 6.912 um
partition top edge                  6.912 + 129.6 = 136.512 um
SRAM row bottom edge                11 steps above it, 155.52 um
die height                          155.52 + 84.0 (SRAM) + 1.08 (halo) +
                                    1.08 (core margin) = 241.68 um, rounded
                                    up to 241.92 um (140 steps)
aspect                              470.016 / 241.92 = 1.943:1
core margin                         1.08 um on every side
==================================  =========================================

The height cannot follow the width down, because the partition height, the
band and the SRAM row fix it, so the die is 1.943:1 rather than the 2:1 of
the planned 112.32 um partition. A y origin of 6 um would put the
partitions' M6 pins and straps 0.048 um off the top's M6 tracks, so the
nearest grid step, 6.912 um, is used. The SRAM row's bottom edge at
155.52 um is on the 0.048 um grid, so the SRAMs' M4 pins meet the top's M4
tracks.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at each level's registers.
Every port is driven by ``BUFx2_ASAP7_75t_R`` and every output drives 5 fF.
At the top the budgets are the requirements'. ``simd<n>_live`` and
``l2_live`` take those of the other outputs of their interface.

.. list-table::
   :header-rows: 1
   :widths: 50 15 20

   * - top ports
     - direction
     - budget
   * - ``simd<n>_pick``, ``simd<n>_op_ready``
     - in
     - 765 ps
   * - ``simd<n>_op_avail``, ``_op_valid``, ``_op_wave``, ``_op_data``,
       ``simd<n>_live``
     - out
     - 765 ps
   * - ``simd<n>_redirect_*``
     - in
     - 470 ps
   * - ``l2_req_ready``, ``l2_ret_valid``, ``l2_ret_data``
     - in
     - 530 ps
   * - ``l2_req_valid``, ``l2_req_addr``, ``l2_ret_ready``, ``l2_live``
     - out
     - 590 ps
   * - ``ring_*``
     - in, out
     - 2.5 ns (``clk_ring``)
   * - ``scan_*`` in every mode, and every port in ``shift``
     - in, out
     - 25% of the period

A partition port that reaches a top pin gets the top's budget plus the delay
of the top's port buffer and wire between the two pins. For an input that
delay makes the signal arrive later, and for an output the partition must
finish earlier, so in both cases it is added. It is estimated at 30 ps (one
``BUFx2`` at SS and under 10 um of wire across the south strip). Top run 4
shows 19.6 ps from ``u_part3/simd_op_avail[0]`` to its top pin at placement.
The estimate stays until a routed top gives the figure, which then replaces
it in the partition's constraints.

A partition port that connects only to the top's own logic has as its budget
the time given to the top's side of the path. The partition keeps the rest of
the period, less the 35 ps uncertainty. The partition's SDC and sign-off
configuration carry these budgets.

Every input's least delay is 0 from the mean at the top. In the partition,
``simd_pick``, ``simd_op_ready`` and ``simd_redirect_*`` hold from before the
partition's mean, since they reach it from top ports through a port buffer
with no logic between, and at FF the top's tree clocks a partition's
registers after the top's mean. The trunk's wires slow less than cells from
SS to FF, so a partition balanced to the top's sinks at SS arrives after them
at FF: 36 ps at the placement of top run 16's trial, and, with the trunk's
west arm the slower, 74 ps for ``u_part1`` and 33 ps for ``u_part3`` in top
run 15, where these inputs missed hold by up to 50.9 ps. ``simd_redirect_pc``,
which only loads the held redirect register, holds from 70 ps before the
partition's mean; the others, which also have long paths inside, from 40 ps,
and the top's trunk must keep the partitions within that at FF.

After the tree, the flow puts delay buffers at the data pins of the registers
that these inputs reach by a short path, one a pass while the pin's setup
slack stays over 40 ps in the partition (90 ps until partition run 11), so
that the delay does not lie ahead of their long paths; repair takes the
rest. The ECO round does the same on extracted wires. A register that takes
such an input by one path that is both its short and its long one, with less
setup slack than that, cannot be mended at its pin (``spare_count`` and
``op_data`` from ``simd_op_ready`` in partition run 12). Left to repair with every one of them at 70 ps,
the delay went where the input fans out, and the pick's path to the op
queue's avail register lost 80 ps of setup (partition run 10 after the tree,
stopped there). ``rst_core_n`` keeps 0, since delay on its tree would
lengthen its path to the SIMD outputs (see Reset path). Every other input
comes from a top register over the band's wires and keeps 0.

.. list-table::
   :header-rows: 1
   :widths: 36 8 12 44

   * - partition ports
     - dir
     - budget
     - reason
   * - ``simd_pick``, ``simd_op_ready``
     - in
     - 795 ps
     - top budget and 30 ps (estimate)
   * - ``simd_op_avail``, ``simd_op_valid``, ``simd_op_wave``, ``simd_op_data``
     - out
     - 795 ps
     - top budget and 30 ps (estimate)
   * - ``simd_redirect_*``
     - in
     - 500 ps
     - top budget and 30 ps (estimate)
   * - ``fill_ret_*``, ``fill_req_ready``, ``cfg_depth``,
       ``cfg_invalidate``
     - in
     - 500 ps
     - a top register and up to 250 um of wire along the band
   * - ``fill_req_*``, ``stat_*``
     - out
     - 600 ps
     - wire to the arbiter or the ring node and the logic there
   * - ``rst_core_n``
     - in
     - 250 ps
     - drives the SIMD outputs without a register
   * - ``scan_*``
     - in, out
     - 25% of the period
     - as at the top

Partition run 4 met every budget at placement.

The 30 ps allowed for the top's side of the SIMD inputs proved short at the
top. Its budget counts from the mean of the top's own registers, which the
trunk clocks after a partition's clock pin, and a partition's timing view
gives ``simd_op_ready`` a setup value about 14 ps above what flat timing
implies: top run 21f missed setup on the view by 13.9 ps into ``u_part0``
where the partition had kept +16.5 ps, and its input hold (11.3 ps) left no
room to clock that partition later. The ECO round therefore repairs
``simd_pick`` and ``simd_op_ready`` to 825 ps in place of 795 ps; the
partition's constraints and its sign-off keep 795 ps.

=================================================  ==================
path                                               slack, run 4
=================================================  ==================
``rst_core_n`` to ``simd_op_avail``                +6.1 ps
``simd_pick`` to the queue read address            +21.4 ps
``simd_pick`` into the decoder                     +20.3 ps
worst register to register                         +58.3 ps
align loop                                         +85.1 ps
``simd_redirect_*``                                +77.9 ps
``fill_req_*`` outputs                             +303.4 ps
``fill_ret_*``, ``cfg_depth``                      over +500 ps
=================================================  ==================

Reset path
~~~~~~~~~~

The partition has 1,176 - 250 - 795 - 35 = 96 ps from ``rst_core_n`` to its
SIMD outputs for its input buffer, the output gating and the output buffer.
Partition run 4 uses 90 ps of it, with SLVT cells and the reset tree's root
split from the 17 gates of the SIMD outputs.

At the top, the partition's timing view gives 92 ps from ``rst_core_n`` to
``simd_op_avail`` and the top's output buffer takes 20 ps, so the reset must
reach each partition pin by 1,176 - 35 - 765 - 20 - 92 = 264 ps. In top run 4
the reset flops sat at the west end of the band and the reset reached the
pins late.

==============  =================  ===========
partition       reset at its pin   slack
==============  =================  ===========
``u_part0``     250.0 ps           +2.3 ps
``u_part1``     357.4 ps           -92.7 ps
``u_part2``     325.3 ps           -60.4 ps
``u_part3``     384.7 ps           -120.0 ps
==============  =================  ===========

The floorplan script now keeps the reset synchronizer and the configuration
flag in the south strip between the middles of ``u_part1`` and ``u_part2``,
and each partition's enable bits under that partition, near its
``rst_core_n`` pin. No recorded top run has placed this yet. The flat timing
run will check that the two levels add up.

The flow places the synchronizer and ``core_reset_n`` in the band at the
middle of the partition row, and ``strip_reset_n``, the reset gates, the
partition live bits and the SIMD live registers in the strip, each gate at
its partition's ``rst_core_n`` pin and each SIMD live register at its port.

Clock latency and skew
~~~~~~~~~~~~~~~~~~~~~~

Every core register and SRAM clock pin at both levels is built to one target
latency from the ``clk_core`` pin of the top, at SS. The insertion limit of
600 ps holds with the late derate of 5% on every cell and wire of the path,
and after routing, so the budget is set at placement with room for both.

=======================================================  ==========  =======================
item                                                     budget      measured at placement
=======================================================  ==========  =======================
top trunk, port to each partition clock pin              220 ps      212 ps (top run 12)
partition, clock pin to its registers and SRAMs          290 ps      281 ps (partition run 7)
target latency for every core sink                       510 ps      493 ps (top run 12)
late derate, 5% of the target                            26 ps
growth from placement to extracted routing               40 ps
latest sink, flat, routed, late derate                   576 ps
insertion limit                                          600 ps
=======================================================  ==========  =======================

Measured flat on the routed databases with the derate (partition run 8, top
run 14), the latest sink arrived at 604.4 ps against the budget's 576 ps and
the limit's 600, and the sinks spread over 123.7 ps, the cache's data SRAM
clocks being the earliest at 480.7 ps. With partition run 12 and top run 18
the latest sink (a return register of the cache) arrived at 576.2 ps and the
sinks spread over 97.9 ps, both within their limits. The partition's part (its view's
insertion 258 ps, its registers 526 to 604 ps flat) is within budget; the
growth from placement to extracted routing was larger than allowed.

The growth allowance comes from the first full pass, in which the partition's
registers arrived 45 ps later in the flat timing of the routed databases than
the placement estimate with its derate. The trunk is an H of SLVT
``BUFx24`` cells, and the partition's tree uses SLVT buffers and ``ICGx5``
gates. In LVT with ``ICGx1`` gates the two figures were 236 ps and 321 ps
(top run 11, partition run 6), and the flat latest sink was 660 ps.

The skew limit of 100 ps holds over every core register and SRAM clock pin of
the unit, measured flat at SS and FF. It is shared as follows.

================================================  ==========
share                                             limit
================================================  ==========
skew inside a partition                           60 ps
trunk mismatch between the four partition pins    10 ps
top's own sinks against the target                30 ps
total                                             100 ps
================================================  ==========

The registers in the strip under the partitions (the strip copy of the
reset's distribution register, the partition live bits and the SIMD live
outputs) hang on branches of the trunk of their own, which leave the trunk
above a channel between two partitions and run straight down the channel to
a buffer in the strip, and the tree builder builds the tree below that
buffer. Each branch is balanced to the target like a clock gate's group. On
a leaf wire from the centre tap they arrived 33 ps after every other sink
(top run 11), and a branch over a partition wandered on M4 to M7 in global
routing and arrived 250 ps late (top run 12).

A trial of the trunk's layers (``TOP_TRUNK_TRIAL=1``, off in the flow of
record) puts that buffer in the strip's upper rows, above its M6 supply
straps, to drive its three registers with no tree below it, so that no
trunk net crosses the straps; it places each clock gate's tree root beside
its gate and moves trunk cells out of the rows under the straps. Built so,
top run 29 read 69.2 ps of clock slew at TT at ``simd_live_q[0]``, 88 um
from its strip buffer, against the 60 ps limit.

The balance is needed because each level would otherwise build its tree to
its own sinks. With the top's tree built to its own sinks at 250 ps and
300 ps inside a partition, the top's registers would clock 300 ps before the
partition's. The op output would then leave its partition register 300 ps
after the top's mean arrival, which leaves 1,176 - 765 - 35 - 300 = 76 ps for
clock-to-Q, two port buffers and the wire, and every bit of the return buses
would need 300 ps of hold delay.

Useful skew, where the flow delays the clock of an SRAM, a gated group or a
register for its setup, never moves a sink past the latest arrival of its
level's tree, so that it cannot add to the insertion or the skew. At the
top's SRAMs the ECO round takes such a stage whatever the SRAM's input hold,
which its hold repair then mends with delay cells at the data pins, as at a
register's; a partition's clock pin takes a stage only where its input hold
already allows it, since delay ahead of a partition's inputs costs the SIMD
inputs their setup.

A leaf clock net keeps its registers near its buffer. Where the tree builder
left a leaf's farthest register more than 70 um from it (top run 21: three
fill-beat registers of ``g_fill[0]`` 91.9 um away, 71.3 ps of clock slew at
TT against 60 ps), the ECO round moves the registers beyond 35 um to the
nearest leaf of the same clock group, which stays within 16 registers. A
second buffer on the group's net among them lengthened that net and clocked
the group's other leaves 74 ps later at FF (trial top run 21t).

Sign-off holds the registers on port paths to within 5% of the period
(58.8 ps) of their level's mean clock arrival. The queue SRAMs' read clock may
arrive late within that limit, but no budget counts on it.

Pick path
~~~~~~~~~

The pick is one-hot, so no decoder stands between the pin and the queue read
address. The SRAM setup comes from its typical-only Liberty and is derated by
10%.

=========================================================  =========
item                                                       delay
=========================================================  =========
period                                                     1,176 ps
pick input delay at the top pin                            -765 ps
setup uncertainty                                          -35 ps
SRAM address setup, 50 ps + 10%                            -55 ps
left before on-chip variation                              321 ps
5% derate on up to 250 ps of unshared clock path           -12 ps
left at the top pin                                        309 ps
top port buffer and wire (estimate)                        -30 ps
left at the partition pin                                  279 ps
=========================================================  =========

The 279 ps were shared out in SLVT. Partition run 4 places the path in
270 ps, with two placement buffers in place of the one fanout buffer and
LVT on the buffers.

=========================================================  ==========  ==========
stage                                                      allocation  run 4
=========================================================  ==========  ==========
pin wire and partition port buffer                         30 ps       31 ps
fanout buffers for each pick bit                           30 ps       79 ps
one-hot AND-OR, three levels                               75 ps       111 ps
read address driver and wire to both queue SRAMs           60 ps       49 ps
total                                                      195 ps      270 ps
=========================================================  ==========  ==========

The slack of +21.4 ps is taken with ideal clocks, so it does not yet carry
the 12 ps for derate on the clock path, which leaves about 9 ps.

Align loop
~~~~~~~~~~

The align loop must finish in one cycle. It starts at the registered one-hot
wave choice and runs through the 12-input wave select of the pointer, the
charged ops and the 16 dwords, the 16-to-1 dword select, the length and op
count decode of the first dword (``opcode[7]``, ``b`` = 0xFF and the group),
the room compare and the pointer add. It ends in the pointer and line valid
registers and, through the take and the op count, in the decode arbiter's
next choice. The rest of the instruction is selected beside the loop for the
expander. A crossing reaches the wave's PC two cycles later through registers,
so the 43-bit line increment runs from flop to flop, off the loop.

The loop has +85.1 ps at placement (partition run 4, +109.2 ps in run 3 on the
wider outline). Its risk is congestion rather than delay, because the padded
scan flops of the window and the AND-OR cells of the wave select crowd the
middle of the partition. Global placement ended with 1.00% of its tiles over
(partition run 4).

Static IR drop
~~~~~~~~~~~~~~

The static drop limit of 3% per rail holds at the sign-off corner (SS,
0.63 V, 100 C), so the shares are taken of 0.63 V and sign-off's power and
drop analysis is run at that corner. The drops of the two levels add.

=========================================================  ======  ========
share                                                      limit   at 0.63 V
=========================================================  ======  ========
top, from the bumps to the partition pins and its cells    2%      12.6 mV
partition, from its M6 pins to its cells                   1%      6.3 mV
total                                                      3%      18.9 mV
=========================================================  ======  ========

Macro power is the requirements' figure for each macro, taken at every
corner.

=======================  =====  ==========  ===========  ==========
macro                    count  each        total        current
=======================  =====  ==========  ===========  ==========
``fakeregfile_64x64``    4      0.9 mW      3.6 mW
``fakeregfile_128x64``   2      0.9 mW      1.8 mW
partition                                   5.4 mW       8.6 mA
``fakeram_256x128``      8      1.6 mW      12.8 mW
``fakeram7_256x34``      2      0.6 mW      1.2 mW
top SRAMs                                   14.0 mW      22.2 mA
unit SRAMs                                  35.6 mW      56.5 mA
=======================  =====  ==========  ===========  ==========

Inside a partition the drop is set by the via stacks from M2 to M5, not by the
straps. A VDD crossing of an M5 strap and a rail serves 5.4 um by 0.54 um of
cells, and the stack (V2, V3 and V4) is about 46 ohm, so the partition's
6.3 mV would be reached only at a cell power density of about 30 W/mm2.
Sign-off measured 0.88% in the partition (partition run 6).

Top run 14 and earlier measured the top's drop at TT against 0.7 V, where
its 2% is 14 mV. Each
partition draws 42.1 mW on the workload, 60.1 mA, through its M6 pins, and
the analysis joins all supply pins of a hardened block at one node, so the
current enters every pin strap at its middle, where the drop peaks. The
first grid (M8 over every other pair, 1.6 um straps, a stack every 2.048 um,
M9 at 25 um for each rail) gave 4.65% on VDD and 4.74% on VSS (top run 11).
Its parts at the worst partition, with sign-off's sheet resistances (M6
0.38 ohm a square, M7 to M9 0.401, V6 and V7 8.2 ohm a cut), were as follows.

=================================================  ===========  ===========
part                                               first grid   present grid
=================================================  ===========  ===========
M6 strap to the stacks and the stacks to M8        11.6 mV      3.6 mV
M8 sideways to the M9 straps, with V8              7.5 mV       1.9 mV
bumps into the M8 and M9 mesh                      13.5 mV      4.7 mV
total, VDD                                         32.5 mV      10.2 mV
=================================================  ===========  ===========

With the present grid a pin strap under an M8 strap of its own net has a
four-cut stack (4.1 ohm) every 0.256 um, 0.68 ohm seen from its middle, and
a strap reached through M7 bridges every 0.512 um sees 2.3 ohm (VSS, 1.8 um
bridges) or 3.3 ohm (VDD, 4.2 um bridges). Twelve straps of each kind per
rail give a partition 0.047 ohm, 2.8 mV. The M8 straps carry the current at
most 4.2 um sideways to an M9 strap of the rail, 1.9 mV at the worst
partition. The spread from the bumps scales with the mesh's equivalent
sheet resistance, the geometric mean of the two layers' sheets per rail,
1.46 ohm a square against 4.11 for the first grid, which puts it at 4.8 mV.
The estimate for VDD is 9.5 mV (1.36%), and VSS, with 36 bumps to VDD's 50,
about 11% more. The drop analysis of the grid on the routed database of top
run 11 with its power gives 1.46% on VDD and 1.62% on VSS, which leaves 0.4%
of the top's share. Sign-off of top run 14 at TT read 1.70% on VSS. At SS,
the corner of the shares, with the five-point bumps, it reads 1.37% on VDD
and 1.66% on VSS (8.7 and 10.5 mV of 0.63 V).

Throughput bound
~~~~~~~~~~~~~~~~

Each partition delivers one op per cycle on cache hits while at least two
waves are eligible, so the unit delivers four. The cache returns one 32-byte
half line per cycle to one partition, so four ops per cycle need at most
32 / 4 = 8 fetched bytes per delivered op, counting every byte fetched,
including those skipped after a taken branch and lines fetched ahead and
discarded at a redirect. The "Instruction set and op format" document states
the bound in its Throughput bound section.

=======================================  ==============  ===============
instruction stream                       bytes per op    ops per cycle
=======================================  ==============  ===============
one-dword, one-op instructions           4               4.0
two-dword, one-op instructions           8               4.0
three-dword, one-op instructions         12              2.67
one-dword, three-op (D3) instructions    1.33            4.0
=======================================  ==============  ===============

The workload run reads 4.000 ops per cycle at 4.83 bytes per op (bench run
``+test=workload``).

Wave slots
----------

``WAVES`` sets most of the partition's size. The window takes 512 flops and
the wave state about 112 flops for each wave, while the SRAMs keep their size.
Throughput is the same for any value from 12 to 16, because one op per cycle
needs only two eligible waves.

The value was decided by trial synthesis of the whole partition at 12 and 16
waves with ``make trial-synth``, using Yosys and ABC with ASAP7 LVT at SS,
before buffering, scan and placement (run record "Trial synthesis and the
wave-slot decision").
Twelve waves come nearest to the planned 24,000 cells, so ``WAVES`` is 12. The
pick and ``op_avail`` ports keep their 16 bits, and a pick of waves 12 to 15 is
ignored. The fetch-buffer and queue SRAMs use 48 of 64 and 96 of 128 words.

==============================  ===========  ==========  ==========
trial synthesis                 planned      16 waves    12 waves
==============================  ===========  ==========  ==========
partition cells                 24,000       29,888      23,891
flops                           11,500       11,790      9,182
cell area                       5,600 um2    5,428 um2   4,264 um2
==============================  ===========  ==========  ==========

The partition outline is derived from the 12-wave netlist of the flow under
Partition outline, and is fixed at RTL freeze.

RTL freeze
----------

The RTL is frozen from the commit that adds this section. The partition
outline is fixed at 108.864 um by 129.6 um and the die at 470.016 um by
241.92 um. From then on an RTL change must have a reason from a run record or
other report, a review or a failing test, and its commit message names that
reason.

Resume compare by wave
~~~~~~~~~~~~~~~~~~~~~~

Reason: every setup miss of partition run 9 (408 endpoints, -103.7 ps at SS)
and of run 8 (129 endpoints, -41.9 ps) starts at the held redirect's wave and
ends at a wave's fetch register, slot pointer or drop bits. The held wave
selected one of twelve 43-bit lines, the selected line was compared with the
held PC, and the one resume bit then steered 516 fetch-register inputs.

Change: each wave compares its own line and dword pointer with the held PC
and forms its own resume bit, and the held wave only decides which wave's bit
counts. The select leaves the path, and each resume bit drives one wave's
registers. ``make check-restructure`` proves the new ``ifu_wave_state`` equal
to the one before the change, register for register, from a copy of that
module kept as its reference; ``make check-restructure-bad`` drops one term of
the compare and must leave pairs unproven. The behaviour is unchanged, so the
interface, the model and the bench are unchanged.
