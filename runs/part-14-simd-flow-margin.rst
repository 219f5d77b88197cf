Partition runs 14 and 15 and top run 22: the SIMD margin built in
=================================================================

:stage: partition: synthesis to GDS with the ECO round, views, sign-off
        (run 14); synthesis to GDS with the ECO round and views (run 15);
        top: synthesis to the ECO round (run 22)
:commit: partition run 14: b64afc6 (8 threads, build/part-14, sign-off from
         f50576c in build/signoff/ifu_part-14); partition run 15: 7bde696
         (6 threads, build/part-15); top run 22: b64afc6 on partition run
         14's views (8 threads, build/top-22), its round again from 8454af6
:date: 2026-12-22

The machine was replaced before this session, and the build folder with
it: every database was built again from committed files. A partition run
took 75 minutes to its views on this machine (detailed routing 39 minutes,
the round 19 minutes, at eight threads).

The top missed setup on ``simd_op_ready`` into ``u_part0`` by 14.7 ps
(top run 21g), and a round on partition run 13 that repaired the pick
inputs against 825 ps failed in its routing three times (partition tries
13r, 13s, 13t). Two runs from synthesis:

- Partition run 14 (b64afc6): the flow's constraints give ``simd_pick`` and
  ``simd_op_ready`` 825 ps, so placement and the tree's repair work to it;
  sign-off and the views keep 795 ps.
- Partition run 15 (7bde696): 795 ps in the flow, 825 ps in the round only.

Their rounds::

    run 14: eco before: setup WNS -16.6 ps, hold WNS -10.2 ps
            port hold: 27 delay buffers in 2 passes
            [INFO RSZ-0032] Inserted 22 hold buffers.
            eco: 143 nets routed again
            eco: non-default rules taken off 110 nets before routing
            eco: 0 routing violations
            eco after: setup WNS -0.5 ps, hold WNS 4.2 ps
    run 15: eco before: setup WNS -8.8 ps, hold WNS -8.2 ps
            eco: 0 routing violations
            eco after: setup WNS 6.9 ps, hold WNS -7.7 ps

Both rounds routed clean in the session of the detailed router. Run 15
misses hold by 7.7 ps and got no sign-off.

Sign-off of partition run 14 (from f50576c, ``-j 6``)::

    FAIL  slack   setup/func/SS: -0.000529 ns, u_align/select[4]$_SDFF_PN0_/QN to u_align/g_wave[8].current$_SDFFE_PP0P_/D; 1 of 19417 endpoints miss
    SIGNOFF FAIL ifu_part (not signed off): 27 passed; failed: slack

Hold +4.2 ps at FF, power 44.02 mW, cell area 6,399 um2, wire 283,260 um.
The one miss is inside the align logic, not on a SIMD input; the round's
useful skew gave ``g_wave[8].current`` no stage (room 21.4 ps). The SIMD
input slack at 795 ps was not read from the reports in this session.
Partition run 13 stays the partition of record.

Top run 22 (b64afc6, on partition run 14's views): routed in 26 minutes;
its round found setup -27.3 ps, hold -32.9 ps and 30 slew pins, moved 27
registers to nearer leaves, and stopped at its net limit::

    eco: 1586 nets routed again
    [ERROR FLW-0975] ECO changed 1586 nets, over its limit of 1500.

The limit is now 2,000 (8454af6). The round started again from the routed
database before the round (``make top-eco``) changed the same 1,586 nets
and left violations in its routing::

    eco: 1586 nets routed again
    eco: 180 routing violations
    [ERROR FLW-0976] ECO routing left 180 violations.

Top run 22 has no GDS and no sign-off. A round of this size needs its
cause found first: before the round the top stood at hold -32.9 ps and 30
slew pins on partition run 14's views, where top run 21's first round, on
partition run 13v's views, changed 849 nets.
