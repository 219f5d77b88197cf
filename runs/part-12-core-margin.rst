Partition run 12: narrower core margin, port hold in the ECO round
==================================================================

:stage: synthesis to GDS with the ECO round, views, and a full sign-off run;
        a second ECO round on a copy (12e), stopped in its detailed routing
:commit: 8a1c77e (tree in build/src/part-12), in build/part-12; the second
         round from 4fbfa26's scripts on a copy of its routed database
         (build/src/part-12e, build/part-12e)
:sign-off: from 8a1c77e (build/signoff/ifu_part-12)
:date: 2026-12-21

Run 11's netlist read 48.3% of starting utilization in the frozen outline,
and CI's floorplan check failed on it. The core margin in x went from 24
sites to 16, which adds 110 um2 of rows: the same netlist (31,272 cells)
reads 47.9%. No pin stands on the west or east edge. The run also carries
the reset-path unbuffering after placement's repair, the port-hold setup
floor of 40 ps (was 90) and useful skew held under the latest clock arrival.

Flow
----

::

    pass  utilization    47.9% (5628 um2 of cells with scan flops over 11755 um2 of rows)
    clock sinks after balancing, slow: min 257.3 max 294.8 skew 37.5 ps
    scan hold: 278 delay buffers on scan inputs
    port hold: 46 data pins to delay, 19 left to repair for their setup slack   (pass 10)
    port hold: 582 delay buffers at data pins in 10 passes
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.   (-7.2 ps, op_data[122])
    [INFO FLW-0009] Clock clk_core slack 1.690          (global routing; run 11: -7.341)
    Took 5678 seconds: detailed_route ...               (run 11: 3,464 s, machine shared)
    eco before: setup WNS 7.5 ps, hold WNS -9.2 ps
    eco: 118 nets routed again
    eco after: setup WNS 6.8 ps, hold WNS -8.9 ps

No placement buffer stood on the core reset's path to the SIMD outputs this
time, so the unbuffering step found nothing, and the output setup of run 11
(-2.6 ps) is met at +6.8 ps.

The hold that remained is ``simd_op_ready``, which holds from 40 ps before
the block's mean, into the op queue's data and spare-count registers. The
port-hold step after the tree ran out of its ten passes with 46 pins still
short, and the flow's hold repair could only buffer where ``op_ready`` fans
out, ahead of its long paths, which the setup margin forbids. The ECO round
had no port-hold step of its own.

Sign-off
--------

=================================  ==============  ==============
item                               run 11          run 12
=================================  ==============  ==============
output setup, func, SS             -2.6 ps         +6.8 ps
setup, func, SS                    met             +14.9 ps
hold, FF                           -5.3 ps (2)     -8.4 ps (13), ``simd_op_ready`` to ``op_data[122]``
hold, TT                           +8.2 ps         +6.8 ps
IR drop, worst net                 0.64%           0.97% (VDD)
clock skew, latency (SS)           45.9, 264 ps    43.5, 279 ps
power on the workload              44.1 mW         44.0 mW
starting utilization               48.3%           47.9%
=================================  ==============  ==============

28 checks pass, drc, lvs, routing, ir, clocks, electrical, gatesim, bench,
coverage and mutants among them. ``SIGNOFF FAIL`` on slack alone: the hold
above, and the pending row for output setup, which nothing fails under any
more. With the pending rows of the landing, slack alone again
(build/signoff/ifu_part-12-slack)::

    OPEN  slack        35 of 36 items passed, 460 s

Second ECO round (12e)
----------------------

The second round ran on a copy of the routed database with the port-hold
step in the round (commit 4fbfa26), hold alone, 8 ps of hold margin and the
setup margin of 10 ps kept::

    eco before: setup WNS 6.8 ps, hold WNS -8.9 ps
    port hold: 55 data pins to delay, 3 left to repair for their setup slack
    port hold: 0 data pins to delay, 5 left to repair for their setup slack
    port hold: 61 delay buffers at data pins in 2 passes
    final |  0 |  1 |  0 |  +0.2% |  -8.215 |  -8.215 | u_op_queue/spare_count[1]$_SDFF_PN0_/D
    eco: 407 nets routed again
    eco: routing attempt 1 stopped at DRT-1231 on {u_align/g_wave\[2\].g_line\[0\].line\[46\]$_DFF_P_/SE}

The step delayed the 61 data pins that had the setup slack for it. Five did
not: ``spare_count[1]`` and its like take ``op_ready`` by one path that is
both the short and the long one, with under 40 ps of setup at SS, so a
delay cell at the pin trades the hold miss for a setup miss. The router's
second attempt reached 477 violations after two passes in 82 minutes at four
threads on a shared machine, and the round was stopped to give the top's run
the cores. No sign-off ran on it.

The class that is left is the hold budget of ``op_ready`` itself. The
partition holds it from 40 ps before the block's mean, while the top's
pass-through inputs held with +18.2 ps at FF in top run 17; the next step is
to move part of that margin into the partition's budget for ``op_ready``
(the plan, Port budgets) and to check the top's side in the same pair.

Rule report
-----------

``scripts/rule_report.py`` on the final database, at the partition level
without a top (so without the top's M7 frames)::

    FAIL  trunk segments off        606  on 64 nets, the farthest 11.328 um from a pin
    pass  listed cells unpadded       0

The first ECO round now pads the cells it places (run 11: 11 unpadded).
Trial 12t is the third attempt at the trunk count.

The scan shift simulation ran in the next session on the final netlist and
chain file (``make scan-sim-part``, build/sims-12)::

    SCAN PASS: 8 chains, 9447 flops, 1437 shift cycles, 240 s

Unchecked: the flat timing and the clock check with a top built on these
views (top run 18 was in its ECO round's routing at landing), and the
hand-off views.
