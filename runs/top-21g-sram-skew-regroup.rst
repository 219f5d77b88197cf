Top runs 21t, 21g and 21h: SRAM skew and leaf regrouping in the ECO round
==========================================================================

:stage: the ECO round again on top run 21f's routed database (``make
        top-eco top-final``), on partition run 13v's views
:commit: trial top run 21t: f72c366 (round only, build/top-21t); top run
         21g: 4361c5a (third round, build/top-21g, sign-off from d895aeb
         without drc); top run 21h: 34ed044 (fourth round on top run 21g,
         build/top-21h)
:date: 2026-12-22

Top run 21f missed setup at SS on a fill-line path into two data SRAMs'
``ce_in`` (-18.3 and -7.2 ps) and on three SIMD inputs, and clock slew at TT
on four fill-beat registers (71.3 ps against 60 ps). Three changes to the
ECO round address the first and the last; the SIMD inputs need the
partition (``runs/part-13r-simd-margin.rst``):

- The data SRAM ``g_way[1].g_chunk[3]`` had 598 ps of room at its outputs
  and kept its clock for 9.2 ps of hold at ``wd_in``, less than a stage's
  15 ps at FF. SRAM masters listed in ``ECO_HOLD_REPAIRED_MACROS`` now take
  their stage whatever their input hold, which the round's hold repair mends
  at their data pins; partitions still need the input hold first.
- Three ``g_fill[0]`` and three ``g_fill[1]`` beat registers lay 86 to 92 um
  from their leaf buffer (probe on run 21f: 12 loads, the far three at
  538.7 ps and 76 ps of slew at SS, the near nine at 521 ps and 36 ps).
- A register hanging on a branch of the tree with 14 clock buffers
  (``g_park[2].u_park.entry_addr[77]``) came up at 66.0 ps after run 21g's
  round (added in run 21h).

Trial top run 21t gave the far registers a second leaf buffer of the same
cell, driven from the group's own net. The round's lines::

    useful skew: u_icache.g_way[1].g_chunk[3].u_data.u_mem inputs -18.3 ps, outputs 597.7 ps, input hold 9.2 ps, 1 stages on each clock pin
    clock leaf split: clknet_leaf_18_u_icache.g_fill[0].u_gate.gclk, farthest register 91.9 um ...
    eco after: setup WNS -15.0 ps, hold WNS -9.5 ps

The new buffer sat 85 um from the net's driver, which lengthened that net
and clocked the group's other leaves 74 ps later at FF than the leaves of
its other branch: a scan path between two beat registers missed hold by
9.5 ps. The round now moves the far registers to the nearest leaf of the
same clock group (at most 16 registers a leaf), which adds no cell and
leaves the nets above the leaves as they were.

Top run 21g
-----------

The third round (``make top-eco top-final``, 8 threads, on a copy of top
run 21f). Its lines::

    eco before: setup WNS -18.3 ps, hold WNS 2.4 ps
    useful skew: u_icache.g_way[0].g_chunk[0].u_data.u_mem inputs 0.9 ps, outputs 585.0 ps, input hold 11.3 ps, 1 stages on each clock pin
    useful skew: u_icache.g_way[1].g_chunk[2].u_data.u_mem inputs -7.2 ps, outputs 748.1 ps, input hold 10.5 ps, 1 stages on each clock pin
    useful skew: u_icache.g_way[1].g_chunk[3].u_data.u_mem inputs -18.3 ps, outputs 597.7 ps, input hold 9.2 ps, 1 stages on each clock pin
    eco: 6 registers moved to a nearer leaf clock net
    [INFO RSZ-0032] Inserted 6 hold buffers.
    eco: 160 nets routed again
    eco: 0 routing violations
    eco after: setup WNS -14.5 ps, hold WNS -1.2 ps

Sign-off without drc (from d895aeb): 27 checks pass, slack FAIL, clocks
OPEN::

    FAIL  slack   hold/func/FF: -0.001214 ns, u_icache.g_fill[1].beat_q[127]$_DFF_P_/QN to u_icache.g_fill[1].beat_q[252]$_DFF_P_/SI
                  setup/func/SS: -0.014668 ns, simd0_op_ready to u_part0/simd_op_ready; 3 of 11907 endpoints miss, by 0.02498 ns in all
    OPEN  clocks  slew/func/TT: 65.983 ps (at most 60), u_icache.g_park[2].u_park.entry_addr[77]$_DFFE_PP_/CLK; 1 of 4666 pins over

- Both data SRAM enables meet (probe on the round's database: +2.3 and
  +12.8 ps); setup misses only on ``simd_op_ready`` into ``u_part0``
  (-14.7 ps), ``u_part3`` and ``u_part2``.
- The six far beat registers are within the clock slew limit; one register
  on a branch of the top's register tree is not (66.0 ps; in top run 21f it
  lay under the limit with the same wires, and the round's routing changed
  its net's load).
- Hold misses by 1.2 ps on one scan path from ``beat_q[127]``, one of the
  registers that moved to a nearer leaf and now clocks earlier.

Flat (make check-own, partition run 13v with top run 21g): setup -3.7 ps at
SS on 3 endpoints, hold -1.2 ps at FF (the same scan path), clock skew
91.2 ps and insertion 583.0 ps (met; the earliest sink is
``entry_addr[77]`` at 491.9 ps), SLVT share 13.0%, rule report 363 trunk
segments off their layers at the top, 635 in the partition.

Top run 21h
-----------

The fourth round (34ed044, 8 threads, on a copy of top run 21g) moved the
branch register ``g_park[2].u_park.entry_addr[77]`` to the nearest leaf of
its group (``clknet_leaf_159``)::

    eco before: setup WNS -14.5 ps, hold WNS -1.2 ps
    [INFO RSZ-0032] Inserted 3 hold buffers.
    eco: 30 nets routed again

Its detailed routing had reached 0 violations when the machine was
replaced: the round's closing timing, its final stage and its sign-off
never ran, and its database is lost with the build folder. Top run 21g
stays the last top with a sign-off; the three changes are in the flow that
the next top run starts from.
