Partition run 20, top trial 27t and top run 27: the trunk stage at both levels
==============================================================================

:stage: partition: the trunk stage (``make part-trunk``) on partition run
        19's routed database, then fill, GDS, views and sign-off. Top: trial
        27t from the clock tree on partition run 19's views, and run 27 from
        synthesis on partition run 20's views, both with the new top clock
        tree and the split ECO round
:commit: partition: the flow of 447d507 (the stage as in 2e599db) in
         /var/cache/walensee-ifu/trunk27, 6 threads, sign-off from 447d507
         in the checkout (``-j 2``, build/signoff/ifu_part-20). Trial 27t:
         the flow of 73fda75 and 9fce94c in /var/cache/walensee-ifu/top27t,
         8 threads. Top run 27: the same flow in
         /var/cache/walensee-ifu/trunk27, 6 threads
:date: 2026-12-24

Partition run 20
----------------

Partition run 19 repeats run 17's layout, so its trunk stage repeats
partition run 18's: 188 trunk nets, 66 reaching farther than 0.9 um below
M5, done in 18 rounds (00:02 to 01:18 at six threads). The rule report of
the final database::

    pass  reserved M7 segments        0
    pass  reserved M7 vias            0
          clock nets from clk_core: 1130, of which 188 trunk nets and 942 leaf nets; trunk layers M5-M6
    pass  trunk nets unrouted         0
          pin access: 10900 shapes below M5 within 1.0 um of a pin, the farthest 0.899 um (delaynet_7_clk_core M4)
    pass  trunk segments off          0
    pass  listed cells unpadded       0
    every rule met

No KLayout "Macro not found" warning in the GDS merge: the work folder was
copied to a folder of the same depth.

``signoff run signoff/ifu_part.toml -j 2 --out build/signoff/ifu_part-20``,
in the checkout at 447d507 with build/ifu_part on this database::

    SIGNOFF PASS ifu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +4.1 ps at SS (``u_align/select[4]`` to ``g_wave[0].current``, as in
run 19), hold +0.025 ps at FF on a scan shift step inside
``u_align/g_wave[10].g_line[0]`` (line[62] to line[61]'s SI), wire length
283,348 um and 44.03 mW, as partition run 18. The hold margin at FF is
therefore 0.0 ps where run 19 has 4.2 ps; no ECO round runs after the
stage. Its picture is ``runs/ifu_part-20-6_final.png``.

The pair of record stays partition run 19 with top run 26: no top built
on partition run 20's views has been signed off.

Top trial 27t
-------------

The trial took top run 26's placement (partition run 19's views) and ran
the clock tree stage and everything after it with two changes (73fda75):

- The strip buffers stand 2 um below the strip's top edge, above its M6
  supply straps (y = 3.14 to 3.81 um), and drive their three registers with
  no tree below them. Trial 24t had left four of its six nets here, from
  the strip buffers down to the tree buffers that the tree builder had put
  in the lowest rows, across the straps.
- Each clock gate's tree root is placed beside its gate: the seven roots
  stand 0.05 to 0.09 um from their gates' GCLK pins. In trial 24t the two
  return gates that were left stood 0.8 and 1.1 um from their roots on the
  other side of the band's straps (VSS y = 142.91 to 143.20 um, VDD 143.30
  to 143.58 um).

Balancing then needed 113 delay buffers (105 in run 26), and the skew
after it was 42.6 ps at SS.

Detailed routing ran, and the route stage's ECO round stopped::

    eco before: setup WNS -7.4 ps, hold WNS -13.8 ps
    port hold: pass 1: 36 buffers placed, 0 made faster and 2 taken out again under 5 ps of setup
    port hold: 36 delay buffers kept, 2 pins left to repair for their setup slack: u_part1/simd_op_ready u_part0/simd_op_ready
    repair_timing -setup_margin 20 -hold_margin 8 -verbose
    [ERROR STA-2300] vertex port_hold_3612144/A level 23 != bfs level 22
    Signal 6 received

This is the same place as top run 25's crash (signal 11 in OpenSTA's
search, in repair_timing after the port-hold passes), now on partition
run 19's views, and now with a message: a vertex's level was not updated
after the step had taken buffers out again. 9fce94c therefore splits the
round (``ECO_PORT_HOLD_SPLIT``): the route stage's round runs the
port-hold step and no timing repair, and the later rounds
(``eco_stage.tcl``) repair timing with no port-hold step, holding the
earlier rounds' port-hold buffers. Each round is a session of its own,
which builds its timing graph anew from the written database.

From the database that the stopped round had written before its edits::

    round 1 (port hold only): setup -6.6 ps, hold -18.9 ps, 0 slew violations
    round 2: setup +7.4 ps, hold -1.7 ps, 0 slew violations
    round 3: setup +6.2 ps, hold -0.7 ps, 0 slew violations

The round figures come from the rounds' own extraction; the trial was not
signed off.

The trunk stage then started from 469 segments on 41 nets (the rule report
of ``5_2_route_before_trunk.odb``; run 24 had 497 on 37). The strip's
``clk_core_south_net0`` to ``2`` are leaf nets now and no longer counted.
The rule report of the stage's database after round 7::

    FAIL  trunk segments off         31  on 5 nets, the farthest 8.837 um from a pin: clknet_0_clk_core_top_regs (M4 M5), clknet_0_u_icache.g_return\[2\].u_gate.gclk (M3 M4 M5), clknet_1_0__leaf_u_icache.g_return\[2\].u_gate.gclk (M2 M3), net10055 (M2), net10056 (M2)

against 82 on 6 nets, the farthest 66.2 um, in trial 24t. Every try of
``clknet_0_u_icache.g_return[2].u_gate.gclk`` ended in M6 spacing to VDD
at (296.50, 142.75) um: the gate stands in a row under the band's straps,
and its root now beside it. ``clknet_0_clk_core_top_regs`` ended in M4 and
M6 spacing to set-aside wires near (233.5, 147.6) um. Rounds 1 to 7 took
20, 14, 11, 11, 7, 6 and 7 minutes with the machine shared with top run
27. Rounds 8 and 9 kept nothing (the same two nets, 2 violations each),
and the trial was stopped in round 10 to free the machine; the stage's
stall rule had not yet ended it.

Strap rows (52c6d38)
--------------------

Since the nets left stand at strap pairs, 52c6d38 moves every cell with a
pin on a trunk net (the rule report's definition) out of the rows under the
M6 straps, to the nearer clear row, after the tree and again after timing
repair. The top has 45 strap pairs (one every 5.376 um from y = 137.5 um,
and the strip's). Tried on trial 27t's placement by the clock tree stage
alone (2 threads)::

    strap rows (after the tree, pass 1): 75 trunk cells moved out, 7 left in the rows of 45 strap pairs
    strap rows (after timing repair, pass 1): 36 trunk cells moved out, 25 left in the rows of 45 strap pairs

The legalizer puts the rest back: after the tree two ``clkload`` cells and
two ``clk_core_top_regs`` buffers, after timing repair mostly the balancing
delay chains (``clock_delay_*``). No route has run with this step.

Top run 27
----------

Top run 27 runs ``make top-route``, ``top-eco-rounds``, ``top-trunk`` with
32 rounds and ``top-final`` on partition run 20's views, with 73fda75 and
9fce94c (not 52c6d38). The route stage's round (port hold only) read
setup -53.7 ps and hold -16.9 ps before it and left -34.5 and -26.0 ps.
The second round's ``repair_timing`` ran through in 24 seconds on these
views, where top run 25's crashed on partition run 18's, and went on to
route 1,123 nets. Its detailed routing then stopped at DRT-1231 (no
access point for ``u_icache.g_return[2].data_q[250]``'s SE pin); the
round's retry, with the wires of five nets destroyed, left 110 routing
violations, and the round failed on them (FLW-0976)::

    eco: routing attempt 1 stopped at DRT-1231 on {u_icache.g_return\[2\].data_q\[250\]$_DFF_P_/SE}; 5 nets of their instances and of the round lose their wires
    eco: 110 routing violations
    [ERROR FLW-0976] ECO routing left 110 violations.

Top run 27 ends there, with no routed database after a repair round. The
cause of the violations was not looked into. In trial 27t the same round
routed 1,238 nets with 0 violations.

Top run 28
----------

Top run 28 was started at 56c8025 from top run 27's placement (the same
netlist and partition run 20's views), from the clock tree on, 8 threads,
in /var/cache/walensee-ifu/top28, so that the strap-row step is routed.
After the tree it moved 82 trunk cells out of the strap rows and left 5
(three under the straps themselves). It was in detailed routing when this
record was written and has no other figures.

Not done
--------

- No top on partition run 20's views has reached sign-off; top run 27's
  second ECO round failed on 110 routing violations.
- The trunk stage at the top is not finished in either run; the rule
  report's trunk item is still open at the top.
- The strap-row step has not been routed.
- The partition's hold margin at FF after the trunk stage is 0.0 ps.
