Interface
=========

The unit ``ifu`` serves the four SIMDs of one compute unit. Each SIMD picks
waves and receives their decoded ops, and sends a redirect for every branch.
The unit fetches 64-byte lines from L2 and is configured and observed over a
daisy-chained register ring. All ports of one group are sampled and driven on
the rising edge of their clock.

Top ports
---------

``<n>`` is the SIMD number, 0 to 3. SIMD ``n`` is served by partition
``u_part<n>``.

============================  ===  =====  ==========  ==================================
port                          dir  width  clock       function
============================  ===  =====  ==========  ==================================
``clk_core``                  in   1                  core clock, 850 MHz
``rst_core_n``                in   1      async       core reset, active low
``clk_ring``                  in   1                  ring clock, 200 MHz
``rst_ring_n``                in   1      async       ring reset, active low
``simd<n>_pick``              in   16     clk_core    one-hot wave pick
``simd<n>_op_avail``          out  16     clk_core    wave has an unclaimed op
``simd<n>_op_valid``          out  1      clk_core    op transfer valid
``simd<n>_op_ready``          in   1      clk_core    op transfer ready
``simd<n>_op_wave``           out  4      clk_core    wave of the op
``simd<n>_op_data``           out  128    clk_core    the op
``simd<n>_redirect_valid``    in   1      clk_core    redirect strobe
``simd<n>_redirect_wave``     in   4      clk_core    wave to redirect
``simd<n>_redirect_pc``       in   48     clk_core    new PC; bits 1:0 are ignored
``simd<n>_live``              out  1      clk_core    partition accepts picks and redirects
``l2_req_valid``              out  1      clk_core    line request valid
``l2_req_ready``              in   1      clk_core    line request ready
``l2_req_addr``               out  48     clk_core    line address, bits 5:0 zero
``l2_ret_valid``              in   1      clk_core    return beat valid
``l2_ret_ready``              out  1      clk_core    return beat ready
``l2_ret_data``               in   256    clk_core    return beat
``l2_live``                   out  1      clk_core    requests are live
``ring_in_valid``             in   1      clk_ring    frame valid
``ring_in_data``              in   48     clk_ring    frame
``ring_out_valid``            out  1      clk_ring    frame valid
``ring_out_data``             out  48     clk_ring    frame
``scan_en``                   in   1                  scan shift enable
``scan_in``                   in   36                 scan chain inputs
``scan_out``                  out  36                 scan chain outputs
============================  ===  =====  ==========  ==================================

A wave number at or above ``WAVES`` (12 in this design) names no wave, so
``op_avail[15:12]`` are always low and a pick of waves 12 to 15 is ignored.

SIMD interface
--------------

Pick
~~~~

``simd<n>_pick`` has one bit for each wave, and no bit set means no pick. The
partition registers the pick at its pins and accepts or ignores it in the next
cycle. The SIMD scheduler picks from the previous cycle's ``op_avail``. It may
pick wave ``w`` in cycle ``t`` only if all of these hold:

- ``simd<n>_live`` is high in cycle ``t``;
- ``op_avail[w]`` was high in cycle ``t - 1``;
- the SIMD neither picked nor redirected wave ``w`` in cycle ``t - 1``.

While the SIMD keeps to this rule, every pick is accepted.

Wave ``w`` has a queued op in cycle ``t`` when an op of ``w`` was written to
its queue by the end of cycle ``t - 1``, no pick accepted before cycle ``t``
has claimed it and no redirect has removed it. A redirect of ``w`` in cycle
``r`` removes, at the end of cycle ``r + 1``, every op of ``w`` that the
accept in cycle ``r + 1`` does not claim (Redirect).

The accept of a pick made in cycle ``t`` takes place in cycle ``t + 1``. The
pick is accepted when all of these hold:

- exactly one bit is set, and that wave ``w`` is below ``WAVES``;
- ``simd<n>_live`` is high in cycles ``t`` and ``t + 1``;
- wave ``w`` has a queued op in cycle ``t + 1``, so an op written in cycle
  ``t`` counts;
- at most four ops of picks accepted up to cycle ``t - 1`` had not
  transferred on ``op_*`` by the end of cycle ``t``.

Any other nonzero pick is ignored and counts once in ``STAT_BAD_PICKS<n>``.
The last condition never holds back a pick made by the scheduler rule. It
keeps a SIMD that breaks the rule from overflowing the output buffer, which
holds six ops.

``op_avail[w]`` is a register. It is high in cycle ``t + 1`` exactly when
all of these hold:

- wave ``w`` was redirected neither in cycle ``t - 1`` nor in cycle ``t``;
- wave ``w`` has at least two queued ops in cycle ``t + 1`` if bit ``w`` of
  the pick was set in cycle ``t``, and at least one otherwise;
- at most two of the ops of picks accepted up to cycle ``t - 1`` had not
  transferred on ``op_*`` by the end of cycle ``t``.

Bit ``w`` of the pick counts in the second term whether or not the pick is
later accepted. After an ignored pick, such as one with more than one bit
set, ``op_avail[w]`` can therefore be low for one cycle although the op is
still queued.

``op_avail`` in cycle ``t + 1`` serves the pick in cycle ``t + 2``, which is
accepted in cycle ``t + 3``. Its third term leaves room in the output buffer
for the ops of the accepts in cycles ``t`` to ``t + 3``, so a scheduler that
keeps to the rule never fills the buffer, however long ``op_ready`` stays low.
With ``op_ready`` held high and one pick in every cycle, that term stays true
and the partition delivers one op per cycle. The scheduler needs queued ops of
at least two waves for this, because it cannot pick one wave in two cycles in a
row. A wave has at most eight ops in its queue. Ops picked before a core reset
are lost.

Ops of one wave are delivered in program order. Each accepted pick returns
exactly one op, and ops leave in pick order across waves.

Decoded op
~~~~~~~~~~

``op_valid``, ``op_wave`` and ``op_data`` form a valid/ready channel. An op
transfers in a cycle in which ``op_valid`` and ``op_ready`` are both high.
While ``op_valid`` is high and ``op_ready`` is low, the outputs hold. The op of
a pick made in cycle ``t`` and accepted first appears on the outputs in cycle
``max(t + 3, u + 1)``, where ``u`` is the cycle in which the op of the
previous accepted pick transferred. With ``op_ready`` held high, every op
appears exactly three cycles after its pick. ``op_data`` follows the op format
of the "Instruction set and op format" document.

Redirect
~~~~~~~~

The SIMD sends a redirect for every branch op it receives, with the address of
the next instruction whether the branch was taken or not. A redirect also
starts a wave: after reset every wave is idle until its first redirect.

- A redirect of a wave that is stopped at a branch, whose PC equals the
  address after the branch, resumes decoding if every op of the wave, the
  branch included, was accepted before the redirect's cycle, as it is once
  the SIMD has received the branch op. The window and the fetched lines are
  kept.
- Any other redirect sets the wave's PC, drops every op of the wave that is
  queued and not yet picked, discards its fetched lines, and fetches from the
  new PC.

Ops picked before a redirect are delivered. A pick and a redirect of the same
wave in the same cycle return the op from before the redirect when the pick is
accepted. When that pick is ignored, no op of the old path is delivered. The
first op of the new path can be picked no earlier than its ``op_avail`` bit
allows.

An invalidate-all (``COMMAND``, Registers) marks every wave of every
partition. The next redirect of a marked wave is handled as in the second
case above even when it would resume, so the wave drops its window and
fetched lines and fetches from the new PC. That redirect clears the mark.
Every wave is marked by the time the cache holds new lookups for the
invalidate-all, so the lines that a marked wave fetches after the redirect are
looked up after the cache is cleared. This is how new code written behind a
branch, or a new program loaded directly after the last branch of the old
one, reaches a wave.

The SIMD sends a branch's redirect only after it has received the branch op.
A redirect naming a wave at or above ``WAVES`` is ignored.

Decoding of a wave stops after its branch op until the redirect arrives. No
op after a branch is delivered before the branch's redirect.

Live
~~~~

``simd<n>_live`` is driven directly by a register, with no logic after it. It
is high exactly in the cycles in which partition ``n`` accepts a redirect,
that is while the core is live, the partition is enabled in ``ENABLE`` and it
has left its own reset (Resets). The SIMD sends no redirect and no pick while
it is low. A redirect or pick sent while it is low is ignored and is not
counted. After a reset, or after its partition is enabled again, the SIMD
starts its waves with redirects in the first cycle in which ``simd<n>_live``
is high or later.

L2 interface
------------

``l2_req_valid``, ``l2_req_ready`` and ``l2_req_addr`` form a valid/ready
channel. Once raised, ``l2_req_valid`` and ``l2_req_addr`` hold until the
request transfers, except at a core reset. ``l2_req_addr`` is a 64-byte line address with bits 5:0 zero. At
most four requests are outstanding, that is sent and not fully returned.

``l2_ret_valid``, ``l2_ret_ready`` and ``l2_ret_data`` form a valid/ready
channel. Each request is answered by two beats, bytes 0 to 31 of the line
first, with byte ``i`` of a beat on ``l2_ret_data[8i+7:8i]``, and returns
come in request order. L2 may leave idle cycles between
beats and between returns. ``l2_ret_ready`` can stay low between two beats
while the unit writes a completed line into the cache. It is high in every
other cycle in which ``l2_live`` is high.

``l2_live`` is driven directly by a register, with no logic after it. It falls
at edge ``E3`` of a core reset and rises in the first live cycle (Resets).
While it is low, L2 must drop every outstanding request and return nothing for
it, and the unit completes no handshake on ``l2_req_*`` or ``l2_ret_*``. L2
takes the reset from ``l2_live`` and not from its own view of ``rst_core_n``,
whose synchronizer can see the pin one edge earlier or later than the unit
does.

Register ring
-------------

Frames are 48 bits and move on ``clk_ring``.

=====  ========  ==================================================
bits   field     meaning
=====  ========  ==================================================
47:41  hop       nodes still to pass, counted down by each node
40     write     1 for a register write, 0 for a read
39:32  address   register address
31:0   data      write data, or read data on the way back
=====  ========  ==================================================

Every frame that enters at ``ring_in`` in one cycle leaves at ``ring_out``
in the next cycle. A node changes a frame as follows.

- Hop 0: passed unchanged. The frame has already been served.
- Hop 1: the frame is for this node. A write updates the register and
  passes the frame with hop 0. A read passes the frame with hop 0 and the
  register's value in ``data``. An address with no register reads 0 and
  ignores writes.
- Hop 2 or more: passed with the hop count one lower.

Registers
~~~~~~~~~

The configuration registers are held in the ring clock domain. A write
reaches the core at most 6 ring cycles and 4 core cycles after the frame
leaves the node (35 ns at the nominal clocks), and about 9 ns after the
frame leaves the node when no copy is in flight. Status is read from a snapshot that the core refreshes
every 6 ring cycles, so a read is answered in the same frame and shows a state at most 9 ring cycles old. These bounds hold at the rated
clocks, ``clk_core`` at 850 MHz and ``clk_ring`` at 200 MHz.

=======  ======================  ====  =============  =======================================
address  name                    type  reset          bits
=======  ======================  ====  =============  =======================================
0x00     ``ID``                  RO    0x49465530     identification
0x01     ``DEPTH``               RW    0x00000001     1:0 fetch-ahead depth minus one
0x02     ``ENABLE``              RW    0x0000000F     3:0 partition enable, one bit per SIMD
0x03     ``COMMAND``             WO    0              0 invalidate-all; reads 0
0x10+n   ``STAT_OPS<n>``         RO    0              ops delivered by SIMD ``n``, wrapping
0x14+n   ``STAT_BAD_PICKS<n>``   RO    0              15:0 ignored picks of SIMD ``n``, wrapping
0x18     ``STAT_MISSES``         RO    0              cache misses sent to L2, wrapping
0x19     ``STAT_STATE``          RO    0              bit 0 core live, bit 1 invalidate busy
=======  ======================  ====  =============  =======================================

Bits not listed read 0 and ignore writes. The fetch-ahead depth is the number
of 32-byte lines each wave keeps fetched or requested ahead of its window.

A disabled partition is held as if in reset: it accepts no pick or redirect,
its ``simd<n>_live``, ``op_avail`` and ``op_valid`` are low and it sends no
request. Its ``STAT_OPS<n>`` and ``STAT_BAD_PICKS<n>`` read 0. When it is
enabled again it stays in reset until the cache has answered every request it
sent before it was disabled, and then starts with every wave idle.
``simd<n>_live`` rises in that cycle, and a redirect sent to the partition
before it is ignored. Picks while a partition is in reset or disabled are not
counted.

Writing 1 to ``COMMAND`` bit 0 invalidates the whole cache and marks every
wave (Redirect). New lookups are held until no miss is outstanding, then every
line is made invalid, and lookups resume. When no earlier request waits, the
lookups are held and the waves marked at most two core cycles later than a
configuration write in the same place would reach the core, that is at most 6
ring cycles and 6 core cycles after the frame leaves the node. Two writes
carry two requests, however close together. Requests are carried at least 6
ring cycles apart, and each waiting one holds the lookups and marks the waves
at most 6 ring cycles and 6 core cycles after the one before it. Up to 15 can
wait, and further ones merge with the last waiting one.

Resets
------

Both resets are asynchronous at the pins and are synchronized in their own
domains by two flip-flops. The ring reset acts two edges of ``clk_ring``
after its pin changes. The core reset passes through one more register
(two copies loaded at the same edge, one for the cache and one for the
partitions), which drives the reset of the whole core, so it acts three edges of ``clk_core``
after its pin changes. A pin that changes within the setup window of the
first edge can act one edge later. Every other flip-flop is reset
synchronously. At power-up, ``clk_ring`` must run and ``rst_ring_n`` must
stay low across at least four of its rising edges before ``rst_core_n`` first
rises.

Each live output has its own register, which is loaded from the
synchronizer at the same edge as the core's reset register. ``l2_live`` is
high exactly in the cycles in which the cache is out of reset, and
``simd<n>_live`` exactly in those in which partition ``n`` is out of reset,
so a live output and the ports behind it never disagree by a cycle.

Core reset
~~~~~~~~~~

Let the pin ``rst_core_n`` fall between edges ``E0`` and ``E1`` of
``clk_core``. In the cycles up to ``E3`` every port still works normally.
From edge ``E3`` on, ``simd<n>_live``, ``op_avail``, ``op_valid``, ``l2_live``,
``l2_req_valid`` and ``l2_ret_ready`` are low and every pick, redirect, L2
request handshake and return beat is ignored. L2 must drop every request
accepted at ``E3`` or before and return nothing more for them, which it can
take from ``l2_live``.

Let the pin rise between edges ``F0`` and ``F1``. The pin must stay low
across at least three rising edges of ``clk_core`` (``F0`` no earlier than
``E3``). The core leaves reset at edge ``F3``, takes its whole configuration
from the ring domain and then goes live. The first live cycle comes at most 6
ring cycles and 4 core cycles after ``F3``. If the ring domain is in reset
at ``F3``, or enters reset before the first live cycle, this bound counts
from the release of the synchronized ring reset instead. The first live
cycle is the first cycle in which ``l2_live`` is high.
``l2_ret_ready`` is high in that cycle, and ``simd<n>_live`` rises in it for
every enabled partition. A redirect in that cycle is accepted and one in the
cycle before it is ignored. No pick can be accepted in either cycle, because
no op is available yet. A pick in the first live cycle counts in
``STAT_BAD_PICKS<n>`` and one in the cycle before it is not counted. The core
goes live only while ``clk_ring`` runs. After a core reset every wave is idle
and the cache is empty.

Configuration written over the ring during a core reset is kept and used when
the core goes live. An invalidate-all written during a core reset, or before
the core goes live after it, has no effect, because the cache is empty and
every wave idle.

Ring reset
~~~~~~~~~~

Let ``rst_ring_n`` fall between edges ``R0`` and ``R1`` of ``clk_ring``. From
edge ``R2`` on, ``ring_out_valid`` is low and frames at ``ring_in`` are dropped.
The configuration registers return to their reset values, and the core keeps
running on the configuration it last received until the ring domain has left reset and sent its reset values, which
reach the core at most 6 ring cycles and 4 core cycles after the synchronized
ring reset is released. The first frame accepted after the ring reset
is the one in the first cycle after the synchronized ring reset is
released, two edges after the pin rises. Commands waiting in the ring domain
are lost, and the status registers read 0 until the first snapshot
after the reset, which is taken at most 9 ring cycles after that release.

A ring reset alone never invalidates the cache, never marks a wave and never
gives the core a mix of two copies. A copy that is on its way to the core when
the ring reset asserts is taken whole or not at all, and an invalidate-all
that it carries acts once or is lost.

Clock domains
-------------

``clk_core`` and ``clk_ring`` are asynchronous. Configuration crosses as a
held copy of the whole register set with a four-phase request and acknowledge
handshake, whose reset state is idle. The copy's data flops have no reset and
are loaded only while the handshake is idle, so the core always sees a set
that was complete in the ring domain, and a ring reset cannot change the copy
while the core samples it. While any register has been written since the last
copy, a new copy is sent as soon as the handshake is idle, so a write made
during a transfer is carried by the next one.

The invalidate-all command travels as one bit of a copy. Each copy carries at
most one command, and the core acts on it once, two cycles after it first sees
the copy's request, unless that is the first copy after a core reset. A later
write cannot merge a command away, and the handshake's reset state carries
none, so a ring reset cannot create one. Status crosses the other way with a
handshake of its own.

``clk_ring`` may stop and start again while the core runs. The core keeps the
configuration it last received, and the ring-cycle bounds count edges of
``clk_ring``.

Meeting requests
----------------

============================================  ================================================
case                                          outcome
============================================  ================================================
pick and redirect of one wave in one cycle    an accepted pick returns the op from before the
                                              redirect. An ignored one, such as a pick of two
                                              waves, counts once and no op of the old path is
                                              delivered
redirect during a multi-op instruction or     no further op of the old path is written; ops
ROM sequence of that wave                     already picked are delivered
picks of several partitions in one cycle      independent; each SIMD has its own queues
two partitions miss on one line               one L2 request; both get the line after its fill
misses to lines of one set                    each is filled in turn into the least recently
                                              used way; requests waiting on a fill replay
                                              before the next fill is written
fill and lookup on one set                    the fill is written whole in one cycle in which
                                              lookups stall; no lookup sees part of a line
invalidate-all during misses                  lookups stop, outstanding misses complete and
                                              their requests are answered, then all lines
                                              become invalid
ring write during a transfer                  carried by the next copy; the order of writes to
                                              one register is kept
ring write during a core reset                kept, applied when the core goes live
ring reset while a copy is carried            the core takes the copy whole or not at all; its
                                              command acts once or is lost
invalidate-all and a redirect to the next PC  the redirect is a full one if it comes after the
of a wave stopped at a branch                 wave was marked; the wave fetches its lines again
                                              and they are looked up after the clear
pick of a wave picked in the previous cycle   accepted only if the wave still has a queued op
                                              and the output buffer has room (Pick)
pick of a wave redirected in the previous     ignored and counted, because the redirect
cycle                                         removes every queued op of the wave before the
                                              pick's accept (Pick)
same-address read and write of a two-port     never issued: a fetch-buffer slot is read only
SRAM                                          after its fill, an op queue entry only in a cycle
                                              after its write
============================================  ================================================

Partition ports
---------------

``ifu_part`` is hardened and placed four times. Its ports are those of one
SIMD (prefix ``simd_``), the refill request and return, configuration and
status, scan and the core clock.

====================  ===  =====  ====================================================
port                  dir  width  function
====================  ===  =====  ====================================================
``clk_core``          in   1      core clock
``rst_core_n``        in   1      synchronous reset, active low, from the top
``simd_pick``         in   16     as ``simd<n>_pick``
``simd_op_avail``     out  16     as ``simd<n>_op_avail``
``simd_op_valid``     out  1      as ``simd<n>_op_valid``
``simd_op_ready``     in   1      as ``simd<n>_op_ready``
``simd_op_wave``      out  4      as ``simd<n>_op_wave``
``simd_op_data``      out  128    as ``simd<n>_op_data``
``simd_redirect_*``   in   53     as ``simd<n>_redirect_*``
``fill_req_valid``    out  1      line request valid
``fill_req_ready``    in   1      request credit from the cache
``fill_req_addr``     out  43     bits 47:5 of the 32-byte line
``fill_req_tag``      out  6      {wave, slot}
``fill_ret_valid``    in   1      line return valid
``fill_ret_tag``      in   6      tag of the request
``fill_ret_data``     in   256    the 32-byte line
``cfg_depth``         in   2      fetch-ahead depth minus one
``cfg_invalidate``    in   1      invalidate-all, one-cycle pulse
``stat_ops``          out  32     ops delivered
``stat_bad_picks``    out  16     ignored picks
``scan_en``           in   1      scan shift enable
``scan_in``           in   8      scan chain inputs
``scan_out``          out  8      scan chain outputs
====================  ===  =====  ====================================================

``rst_core_n`` of a partition is low while the top's core reset is asserted,
while the core has not received its configuration and while the partition is
disabled. The partition's outputs to the SIMD are forced low in every cycle in
which ``rst_core_n`` is low, so they go idle at the edge at which the reset
asserts. The top's ``simd<n>_live`` register equals that signal in every
cycle. A request transfers when ``fill_req_valid`` and ``fill_req_ready`` are
both high. Every return is accepted. Returns to one partition can come in any
order.

``cfg_invalidate`` comes from a register of the top and is high for one cycle
when an invalidate-all reaches the core, in the cycle before the cache holds
new lookups. If it is high in cycle ``t``, every wave is marked at the end of
``t``, and a redirect at ``simd_redirect_*`` in cycle ``t`` or later is the
first to see the mark. A partition in reset ignores it, because its waves are
idle.
