Top run 23: ECO rounds until met, SIMD input hold at the partition pins
=======================================================================

:stage: top: synthesis to GDS with four ECO rounds, sign-off, own checks
:commit: synthesis to detailed routing and rounds 1 to 3: 251f1ef (8
         threads, build/src/t23, build/top-23), on partition run 16's
         views; round 4 and GDS: c32c240 (build/src/t23b); sign-off from
         251f1ef (build/signoff/ifu-23) and again from 602bbe6 with the
         pending rows of this run (build/signoff/ifu-23b); own checks from
         251f1ef (build/checks-23)
:date: 2026-12-22

Partition run 16's views (``runs/part-16-short-skew-stage.rst``). Up to
the end of detailed routing the top took about 40 minutes at eight threads (route
stage with its first round: 52 minutes).

The rounds (``logs/asap7/ifu/base/5_2_route.log``, ``5_2_eco_round2.log``
to ``5_2_eco_round4.log``)::

    round 1: eco before: setup WNS -34.4 ps, hold WNS -18.1 ps, 23 slew violations
             useful skew: four data SRAMs and four miss_line registers, one stage each
             eco: 8 registers moved to a nearer leaf clock net
             [INFO RSZ-0032] Inserted 302 hold buffers.
             eco: 1553 nets routed again
             eco: 0 routing violations
             eco after: setup WNS 11.5 ps, hold WNS -10.2 ps, 0 slew violations
    round 2: 26 hold buffers, 58 nets, 0 routing violations; after: setup 11.1 ps, hold -9.9 ps
    round 3:  4 hold buffers, 12 nets, 0 routing violations; after: setup 11.5 ps, hold -10.1 ps
    round 4 (c32c240):
             port hold: 51 delay buffers in 2 passes
             eco: 89 nets routed again
             eco: 0 routing violations
             eco after: setup WNS 11.0 ps, hold WNS -2.1 ps, 0 slew violations

Top run 22's first round, on partition run 14's views, changed 1,586
nets and left 180 routing violations; this one changed 1,553 and routed
clean. Rounds 2 and 3 ran from ``make top-eco-rounds`` (251f1ef), which
stops once a round's own figures meet and otherwise runs up to three
rounds in all.

Cause of the hold that three rounds kept: a reading of the routed database
before the round and after round 2 on its extracted wires (a scratch
script, not kept) showed the worst hold on SIMD inputs into ``u_part0``
and ``u_part1``: 40 pick, op-ready and redirect pins under zero, worst
``u_part1/simd_op_ready``, with 44 ps of setup at SS on the same pin. These
inputs reach the partition pins from the top's ports with no register
between, and the partition's view asks 85 ps of hold at them against its
clock pin. repair_timing reported RSZ-0064 and added no buffer on that
pin in rounds 2 and 3. The fix (c32c240): the round gives these inputs their
delay at the partition pins themselves, one buffer a pass while the pin's
setup slack stays above 20 ps (``ECO_PORT_HOLD_INPUTS``,
``ECO_PORT_HOLD_SETUP_FLOOR``, ``PORT_HOLD_BLOCK_MASTERS``), the buffer
placed at the pin, not at the block's origin. Two pins were left where one
more buffer would cross the floor.

Weakness found: the GDS step for round 4 was started from the tree at
c32c240, whose files were all newer than the results, and ORFS's make began
again from synthesis (it reached detailed placement before it was
stopped). The routed database of round 4 was untouched; the results' dates
were set in stage order and ``make top-final`` then ran fill and the final
report only. ORFS decides by dates, not content, so a tree laid out anew
over an old build folder rebuilds every stage.

Sign-off (``signoff run signoff/ifu.toml -j 8``, 251f1ef, 25 minutes with
drc)::

    FAIL  slack   hold/func/FF: -0.001538 ns, simd1_op_ready to u_part1/simd_op_ready; 2 of 11900 endpoints miss
    FAIL  slack   hold/shift/FF: the same
    FAIL  slack   pending/setup/func/SS: nothing fails under the pending row: remove the row
    FAIL  clocks  pending/slew/*: nothing fails under the pending row: remove the row
    FAIL  record  setup_slack_ns 0.011537, recorded as -0.018342
    PASS  drc     3 of 3 items passed, 1495 s
    SIGNOFF FAIL ifu (not signed off): 26 passed; failed: slack, clocks, record

The pending rows and recorded figures were then brought up to this run
(602bbe6), and sign-off ran again from 602bbe6 (``-j 12``, build/src/so-23,
build/signoff/ifu-23b)::

    OPEN  slack        34 of 36 items passed
    SIGNOFF OPEN ifu (not signed off): 28 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults

The lock is not applicable in a copy of the tree outside the checkout; it
was compared in the checkout (``--only lock`` at c32c240: passes at both
levels).

============================  ==========================================================
setup at SS (func)            +11.5 ps, simd2_op_ready to u_part2 (top run 21g: -14.7 ps)
hold at FF (func, shift)      -1.5 ps on 2 endpoints, simd1_op_ready to u_part1
clock slew at TT              55.2 ps (limit 60; top run 21f: 71.3 ps)
port-register skew at SS      36.2 ps (limit 58.8)
static IR drop                1.65% VSS, 1.40% VDD (limit 2%)
power                         225.5 mW at SS on the bench's workload
cells, cell area, wire        28,276 placed, 3,977 um2, 453,592 um; router violations 0
drc, lvs, levels              pass
============================  ==========================================================

Own checks (``make -k check-own``, build/checks-23) on partition run 16
and top run 23::

    mode   corner   setup WNS   setup TNS   fail  hold WNS   hold TNS   fail
    func   slow           4.1         0.0      0      26.9        0.0      0
    func   fast         157.0         0.0      0       1.3        0.0      0
    shift  slow        2810.3         0.0      0      26.9        0.0      0
    shift  fast        4562.0         0.0      0       1.3        0.0      0
    skew          80.3 ps, limit 100
    insertion    549.0 ps, limit 600
    SLVT share within 28% at every level
    pass  utilization    47.9%
    FAIL  trunk segments off   580 on 62 nets (partition), 559 on 49 nets (top)
    pass  reserved M7 segments and vias 0, listed cells unpadded 0

Flat timing meets hold (+1.3 ps at FF) where the views read -1.5 ps.

Scan shift (``make sims sim-own-bad`` from 602bbe6): partition 8 chains,
9,447 flops in 1,437 shift cycles, and unit 36 chains, 42,454 flops in 1,709
shift cycles: both pass; the four-state reset simulation passes on the RTL
and on the gate-level unit; the bad partition netlist fails 2 of 8 chains
and the bad reset fails the four-state simulation, as they must. ``make handoff check-handoff`` (602bbe6) wrote all 22 views.
