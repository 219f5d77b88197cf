Top runs 20 and 21: partition run 13's views, without and with the derates
==========================================================================

:stage: synthesis to GDS with the ECO round, sign-off without drc (drc in a
        run of its own), flat checks
:commit: top run 20: 8d851c1 (tree in build/src/top-20), resumed after the
         tree with the ECO margins of c521321; top run 21: 7c36f48 (tree in
         build/src/top-21) on partition run 13v's views (build/part-13v);
         sign-off of top run 21 from cdd29ad (build/src/so-21, build/ links
         to top-21 and part-13v)
:date: 2026-12-21 and 22

Both runs start from the same RTL, scripts and floorplan on partition run
13's database. Top run 20 was built on the views as ``write_timing_model``
wrote them; top run 21 on the same views with the derates in their setup and
hold values (``runs/part-13v-view-derates.rst``). Each ran from synthesis
at 6 (run 20) and 8 (run 21) threads; run 21 took 2 h 28 min to GDS.

Tree and routing
----------------

=====================================  ====================  ====================
                                       top run 20            top run 21
=====================================  ====================  ====================
balancing target (partitions)          449.2 ps              449.2 ps
delay buffers, two rounds              129 + 10              131 + 10
slow skew after balancing              56.8 ps               63.6 ps
fast skew after balancing              117.5 ps              119.3 ps
hold buffers after the tree            1,885                 1,832
global routing overflow                0                     0
detailed routing                       0 violations, 3,785 s 0 violations, 3,183 s
ECO round: before (setup, hold)        -69.9 ps, -10.3 ps    -62.4 ps, -10.1 ps
ECO round: slew pins before            16                    6
ECO round: nets routed again           895                   849
ECO round: after (setup, hold)         -40.0 ps, +6.5 ps     -37.1 ps, +6.8 ps
ECO round: slew pins after             1                     0
=====================================  ====================  ====================

Top run 20's worst path after its round is the refill arbiter's
``held_valid[2]`` into a data SRAM's address (-40.0 ps, probe on its routed
database with its extracted wires). Its round's repair had reached +7.7 ps
before the changed nets were routed again. No sign-off ran on top run 20,
which is superseded by run 21 (its views leave out the derates).

Top run 21's round gave ``u_part3``'s clock pin one delay stage (its inputs
-39.9 ps, outputs +195.9 ps, input hold 36.7 ps); the other partitions'
input hold left no room for a stage.

Sign-off of top run 21
----------------------

``signoff run signoff/ifu.toml`` without drc, from cdd29ad: 25 checks pass,
SIGNOFF FAIL on four::

    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row ifu:electrical:slew/*: remove the row
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.024432 ns (at least 0), simd2_op_ready to u_part2/simd_op_ready; 6 of 11907 endpoints miss, by 0.07367 ns in all
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 71.347 ps (at most 60), u_icache.g_fill[0].beat_q[161]$_DFF_P_/CLK; 4 of 4666 pins over
    FAIL  record       18 of 19 items passed
            fail setup_slack_ns: -0.024432, recorded as 0.008601 (within 0.0235)
    PASS  levels       1 of 1 items passed

- Slew: every pin within the limit at every corner (top run 18: 5 pins
  over, up to 0.376 ns). The ECO round's 15% slew margin holds; the pending
  row is removed.
- Hold: met at every corner in both modes (worst +0.06 ps).
- Setup: the six misses are ``simd_op_ready`` into ``u_part2`` (-24.4 ps),
  ``u_part1`` (-14.9 ps) and ``u_part0`` (-13.5 ps), a ``simd_pick`` bit
  into ``u_part2`` (-7.4 ps), and a fill-line path into a data SRAM's
  ``ce_in`` (-8.1 ps).
- Clock slew: four pins of one leaf net of the fill-beat group
  ``u_icache.g_fill[0]`` at 71.3 ps at TT (limit 60). The net
  ``clknet_leaf_18_u_icache.g_fill[0].u_gate.gclk`` has 13 loads spread
  over 114 um in x (179.7 to 294.0 um) from one BUFx24.
- ``levels`` passes for the first time: partition run 13's sign-off PASS
  counts for the GDS that top run 21 was built on.
- Power 225.45 mW (the partitions at 44 mW each from their own run), IR
  drop within 2%.

The record check fails because runs/signoff.csv still held top run 18's
figures; they are now top run 21's.

Flat timing and clock (make check-own, partition run 13v with top run 21)
--------------------------------------------------------------------------

::

    mode   corner   setup WNS   setup TNS   fail  hold WNS   hold TNS   fail
    func   slow          -8.1        -9.8      2      25.8        0.0      0
    func   fast         146.9         0.0      0       5.1        0.0      0
    shift  slow        3088.1         0.0      0      25.8        0.0      0

Hold across the levels is met flat for the first time (+5.1 ps at FF,
partition run 12 with top run 18: -3.3 ps on 18 return-bus endpoints): the
views' hold values now carry the derates, and the top repaired to them. Flat
setup misses on two endpoints: the same ``ce_in`` path as sign-off
(-8.1 ps, top logic only) and ``simd2_op_ready`` into ``u_part2``'s op
queue (-1.7 ps).

The SIMD inputs read 22.7 ps worse in sign-off on the views than flat. Of
that, 8.3 ps is the reference of the input budget: sign-off counts from the
mean over the top's own registers (``u_icache.g_return[0].data_q[74]`` at
532.1 ps, late), flat timing from the mean over all the unit's registers,
most of them inside the partitions (523.8 ps). The rest, about 14 ps, is in
the view: flat, the pin of ``u_part2`` must be reached by 1309.6 ps, on the
view by 1295.7 ps. The written value (49.3 ps nominal at SS for the falling
input) lies 8 ps above what the partition's own session gives without
derates (40.9 ps), and the derates add 24.6 ps on top of it.

What comes next
---------------

- The SIMD inputs need about 25 ps more at the top on the views. The
  partition meets its own budget with +16.5 ps on ``simd_op_ready``, whose
  path carries 55 ps of hold delay (``hold8041``, ``port_hold_158701``) for
  its least input delay of -40 ps. Moving partition clocks later is closed
  off by the flat skew, which the top's own spread already sets (top run 18
  with partition run 12: 97.9 ps).
- The leaf clock net of 114 um wants a split, or the fill-beat group's
  registers a tighter cluster.

Top run 21f: a second ECO round
-------------------------------

:commit: 4669c8c (tree in build/src/top-21f), in build/top-21f, a copy of
         top run 21 after its first round; sign-off from 83a4b43
         (build/src/so-21f and so-21fd)

Two changes to the ECO round, each made from top run 21's figures: the
round reads the constraints again on the extracted wires, so that the port
budgets count from the register that sign-off picks (cdd29ad), and useful
skew at a macro's clock pins charges hold a stage's delay at FF (15 ps,
measured 14.8 ps for the BUFx6f ahead of ``u_part3``'s pin) with no margin,
since hold repair follows (4669c8c). ``make top-eco top-final`` ran the
round again on top run 21's routed database at 8 threads. A first attempt
with the SDC change alone (top run 21e, 202 nets) was stopped in its routing
to start this one. The round's lines::

    eco before: setup WNS -25.6 ps, hold WNS -0.9 ps
    useful skew: u_part1 inputs -16.0 ps, outputs 171.0 ps, input hold 15.6 ps, 1 stages on each clock pin
    useful skew: u_part2 inputs -25.6 ps, outputs 180.9 ps, input hold 23.1 ps, 1 stages on each clock pin
    [INFO RSZ-0032] Inserted 28 hold buffers.
    eco: 188 nets routed again
    eco: 0 routing violations
    eco after: setup WNS -18.3 ps, hold WNS 2.4 ps
    eco after: 0 slew violations

``u_part0`` (11.3 ps of input hold) got no stage.

Sign-off without drc: slack and clocks OPEN on their pending rows, every
other check passes or is not applicable. Setup at SS misses on five
endpoints, 48.1 ps in all (top run 21: six, 73.7 ps):

============================================  ==========  ===========
endpoint                                      top run 21  top run 21f
============================================  ==========  ===========
``fill_line_q[0]`` to a data SRAM's ``ce_in``  -8.1 ps     -18.3 ps
``simd0_op_ready`` into ``u_part0``            -13.5 ps    -13.9 ps
a second data SRAM's ``ce_in``                 met         -7.2 ps
``simd3_op_ready`` into ``u_part3``            met         -5.8 ps
``simd2_op_ready`` into ``u_part2``            -24.4 ps    -2.9 ps
``simd1_op_ready`` into ``u_part1``            -14.9 ps    met
============================================  ==========  ===========

The ``ce_in`` path is the same logic as in top run 21; its OA211 gate
behind a 34-load buffer took 9 ps more after the round's routing. The clock
slew of the ``g_fill[0]`` leaf net is unchanged (71.3 ps at TT). Hold is met
at every corner, +2.3 ps at worst (top run 21: +0.06 ps); slew 0.273 ns at
worst against 0.32; IR drop 1.45% (VDD) and 1.65% (VSS) against 2%; power
225.5 mW; levels and record pass. The verdict without drc::

    SIGNOFF PARTIAL ifu (not signed off): 27 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults; not run: drc

drc in a sign-off run of its own (``--only drc``, build/src/so-21fd)::

    PASS  drc          3 of 3 items passed
            note: the deck ran on 240 of the die's 1200 windows; --seed draws others

Top run 21's drc passed the same way (3,258 s).

Flat timing (partition run 13v with top run 21f): setup -18.3 ps at SS on
seven endpoints (the two ``ce_in`` paths, -18.3 and -7.2 ps, and five
``simd0_op_ready`` paths into ``u_part0``'s op queue, -4.0 ps at worst),
hold +5.1 ps at FF. Moving two partitions' clocks later moves the unit's
mean later too, so ``u_part0``, which kept its clock, lost flat setup.
