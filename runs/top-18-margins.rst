Top run 18: ECO margins and useful-skew ceiling on partition run 12's views
===========================================================================

:stage: synthesis to GDS with the ECO round, sign-off without drc, flat checks
:commit: 8a1c77e (tree in build/src/top-18), in build/top-18, on the final
         views of partition run 12 (build/part-12)
:sign-off: from 17999b2's constraints and configuration, all checks but drc
           (build/signoff/ifu-18); drc from 3a725a7 (build/signoff/ifu-18-drc)
:date: 2026-12-21

The run repairs setup to 20 ps and hold to 8 ps in its ECO round (top run
17: 10 and 5), and no useful-skew step moves a sink past the latest arrival
of the level. Detailed routing reached 0 violations in the session that
started the run. The ECO round, cut off there by the end of the session,
ran again in the next session from the routed database that the round had
saved (``make top-eco`` at six threads, then ``make top-final``).

Clock tree
----------

Balancing after the tree, at SS on placement parasitics::

    partition insertion from its view: 239.25149 ps
    clock sinks before balancing: min 251.8 max 449.2 skew 197.4 ps
    clock balancing: target 448.7 ps, 132 delay buffers
    clock sinks after balancing, slow: min 406.3 max 457.6 skew 51.3 ps

The two fill-beat groups spread over 35 ps each, which is most of the
51.3 ps, against the plan's 30 ps share for the top's own sinks.

ECO round
---------

::

    eco before: setup WNS -18.7 ps, hold WNS -16.8 ps
    eco before: 21 slew violations
    useful skew: u_icache.way_valid\[1\]$_DFFE_PP_, input -18.7 ps, outputs 148.9 ps, 1 stages
    [INFO RSZ-0038] Inserted 10 buffers in 12 nets.
    [INFO RSZ-0051] Resized 6 instances: 2 up, 0 up match, 0 down, 4 VT
    [INFO RSZ-0032] Inserted 4 hold buffers.
    eco: 777 nets routed again
    eco: 0 routing violations
    eco after: setup WNS 8.6 ps, hold WNS -2.6 ps

The round's routing took about 80 minutes at six threads beside the
partition's detailed routing.

Sign-off
--------

26 checks pass (clocks, gatesim, lvs, routing, ir, power, macros, bench,
coverage, mutants among them). ``slack`` fails only because two pending
rows no longer match a miss, ``electrical`` is open on slew and ``levels``
fails because partition run 12 is not signed off. drc passed in a sign-off
run of its own from 3a725a7 (build/signoff/ifu-18-drc, six jobs, 3,840 s,
240 of the die's 1,200 windows).

===========================  =========================  ==============================================
item                         top run 17                 top run 18
===========================  =========================  ==============================================
setup, SS                    -4.5 ps (1 endpoint)       +8.6 ps
hold, FF                     -1.9 ps (3 endpoints)      +3.1 ps
slew pins over 0.32 ns, SS   1 (0.3245 ns)              5 (``wire10025/A`` 0.3763 ns, ``_35976_/B``
                                                        0.3713 ns, three more)
clock skew (sign-off)        not recorded               91.8 ps
port-register skew           not recorded               50.9 ps, limit 58.8
clock slew                   59.99 ps                   55.8 ps, limit 60
IR drop, worst net           1.65%                      1.65%
power, SS                    225.8 mW                   225.3 mW
===========================  =========================  ==============================================

The slew pins are the input of a buffer that the round placed (a 132 um
by 48 um net from another of its buffers) and four 113 to 118 um nets
from ``BUFx3`` cells. The round repaired slew to the limit itself on
placement estimates. On the final database, 143 pins lie over 0.272 ns and
225 over 0.256 ns at SS (the flow's extraction). The round now takes a slew
margin at the top (``ECO_SLEW_MARGIN`` of 15%).

Flat checks
-----------

``make check-own`` with partition run 12 (build/checks-18)::

    earliest     478.3  u_icache.g_fill[0].beat_q[145]$_DFF_P_/CLK
    latest       576.2  u_icache.g_return[1].data_q[213]$_DFF_P_/CLK
    skew          97.9 ps, limit 100
    insertion    576.2 ps, limit 600
    clock targets met

    mode   corner   setup WNS   setup TNS   fail  hold WNS   hold TNS   fail
    func   slow          -0.7        -0.7      1      26.2        0.0      0
    func   fast         158.9         0.0      0      -3.3      -28.6     18
    shift  slow        3183.1         0.0      0      26.2        0.0      0
    shift  fast        4705.6         0.0      0      -3.3      -28.6     18

    FAIL  trunk segments off        531  on 54 nets, the farthest 67.429 um from a pin (top)
    pass  listed cells unpadded       0  (top)
    SLVT share within 28% at every level

Flat skew and insertion are met for the first time (106.2 ps and 602.4 ps
with partition run 11 and top run 17). The flat setup miss is
``simd3_op_ready`` into ``u_part3``'s ``ops_event``, which the top's SIMD
budget times from its own mean arrival (534.0 ps at SS) while the op
queue's registers are clocked at 454.6 ps with the early derate. The hold
misses are the return buses into ``u_part0``'s fetch buffer: at FF the top's
return register is clocked at 303.1 ps and the partition's at 390.1 ps,
and flat timing reads about 6 ps less hold there than sign-off does on the
views. A round at 12 ps of hold margin changed too many nets in top run
19, so the margin stays at 8 ps.

``make handoff check-handoff`` wrote all 22 views from partition run 12
and this run (build/handoff-18). The scan shift simulation of every chain
of the unit passes on this run's netlist with partition run 12's
(``make scan-sim-top``, build/sims-18)::

    chain 35: 308 flops listed, non-inverting, 0 output errors, 0 flop errors: pass
    SCAN PASS: 36 chains, 42454 flops, 1709 shift cycles, 357 s
