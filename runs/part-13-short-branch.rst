Partition run 13: hold delay on the short branch
================================================

:stage: synthesis to GDS with the ECO round, views, sign-off
:commit: 06cdbe8 (tree in build/src/part-13), in build/part-13
:sign-off: from c93a03c (build/signoff/ifu_part-13), ``SIGNOFF PASS``
:date: 2026-12-21

Partition run 12 missed hold at FF by 8.4 ps on 13 op queue registers fed
by ``simd_op_ready``. On its sign-off parasitics, ``spare_count[1]`` had
34.6 ps of setup at SS at its data pin, under the 40 ps floor of the
port-hold step, so the step left it to the flow's hold repair, which
buffered where ``op_ready`` fans out and stopped at its setup margin. The
short path reaches the register through an OA21 input that the long paths
do not pass, with 63.1 ps of setup there.

The port-hold step now takes the gate input on the worst short path
nearest the register whose setup slack keeps the floor, where the data pin
has too little. Nothing else changed from run 12 (the flow of 4fbfa26,
which also runs the step in the ECO round and gives it 20 passes after the
tree).

Flow
----

After the tree::

    port hold: 96 pins to delay (17 on short branches), 1 left to repair for their setup slack
    port hold: 781 delay buffers in 13 passes
    (hold repair)  final | ... | -7.301 | -39.126 | u_op_queue/spare_count[1]$_SDFF_PN0_/D

ECO round::

    eco before: setup WNS 6.6 ps, hold WNS -8.9 ps
    port hold: 37 pins to delay (1 on short branches), 0 left to repair for their setup slack
    port hold: 43 delay buffers in 2 passes
    [INFO RSZ-0032] Inserted 44 hold buffers.
    eco: 169 nets routed again
    eco: 0 routing violations
    eco after: setup WNS 6.1 ps, hold WNS 4.9 ps

After the tree, the placement estimates gave ``spare_count[1]``'s short
branch too little setup as well, and the flow's hold repair left it at
-7.3 ps. On extracted wires the ECO round found room on its short branch.
Detailed routing took 6,203 s and the round 2,666 s at eight threads, beside
the top's runs.

Sign-off
--------

``SIGNOFF PASS ifu_part: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``. The first sign-off run of these views (from
651b293) failed slack only on the pending hold row, which
no longer matched a miss; it was stopped and run again once the row was
removed.

========================  =======================  =======================
item                      run 12                   run 13
========================  =======================  =======================
setup, SS                 +6.8 ps                  +6.1 ps (core reset to
                                                   ``simd_op_avail[2]``)
hold, FF                  -8.4 ps (13 endpoints)   +4.4 ps
hold, TT                  +6.8 ps                  +13.5 ps
hold, SS                  +27.2 ps                 +28.4 ps
IR drop                   0.97%                    0.97%
power, SS                 43.97 mW                 44.00 mW
cell area                 6,377.7 um2              6,384.6 um2
placed cells              36,085                   36,177
clock skew                43.5 ps                  45.0 ps
clock latency             279.0 ps                 276.5 ps
port-register skew        20.5 ps                  20.8 ps
========================  =======================  =======================

Own checks
----------

The scan shift simulation passes on the final netlist (build/sims-13)::

    SCAN PASS: 8 chains, 9447 flops, 1437 shift cycles, 193 s

The rule report on the final database, without the top's frames::

    FAIL  trunk segments off        635  on 69 nets, the farthest 11.328 um from a pin
    pass  listed cells unpadded       0

The trunk count stays pending after its three attempts (run 12: 606).
Flat timing and the flat clock check need the top built on these views
(top run 19 stopped at its ECO round's net limit; top run 20 was in
placement at landing).
