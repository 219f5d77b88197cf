Top trial 24x: port-hold buffers that keep their setup slack
=============================================================

:stage: top: one ECO round on top run 23's routed database after its third
        round, GDS, sign-off's slack group only
:commit: the round from the change of 3fe0bab before it was committed (tree
         build/src/t24x, 6 threads, build/top-24x), on partition run 16's
         views; the rest of the database is top run 23's (251f1ef); sign-off
         from 3fe0bab with the top's hold row taken out of the pending list
         (build/src/so-24x, build/signoff/ifu-24x)
:date: 2026-12-23

Cause (``runs/top-23-eco-rounds.rst``): top run 23's fourth round placed a
BUFx2 in LVT at ``u_part1/simd_op_ready``, where setup stood above the
round's 20 ps floor, and the round's setup repair to its own 20 ps margin
then made that buffer a BUFx6f in SLVT. Sign-off read -1.5 ps of hold there
with +16.6 ps of setup at SS: a window of 15 ps, which the delay of one
buffer fits in only if the buffer is chosen with its setup cost.

Change (3fe0bab): with ``ECO_PORT_HOLD_SETUP_KEEP`` set, each buffer must
leave its pin that much setup slack once it is in (5 ps at the top), or it
becomes the next cell of ``ECO_PORT_HOLD_CELLS`` (BUFx2 LVT, BUFx2 SLVT,
BUFx3 SLVT, BUFx4f SLVT), or is taken out after the last; the port-hold
buffers and the cells that drive them are dont_touch through the round's
timing repair. Pins from 10 ps of setup up get a try (was 20). The
partition does not set these, so its round is unchanged.

The first try of the change had no list of faster cells: the two buffers
that left under 5 ps of setup were taken out, and the round ended at hold
-9.8 ps. The round with the list (``logs/asap7/ifu/base/5_2_eco.log``,
30 minutes of detailed routing)::

    eco before: setup WNS 11.5 ps, hold WNS -10.1 ps
    port hold: pass 1: 38 buffers placed, 2 made faster and 0 taken out again under 5 ps of setup
    port hold: pass 2: 13 buffers placed, 0 made faster and 0 taken out again under 5 ps of setup
    port hold: 51 delay buffers kept, 0 pins left to repair for their setup slack
    port hold: 102 cells held through the timing repair
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 93 nets routed again
    eco: 0 routing violations
    eco after: setup WNS 5.2 ps, hold WNS 1.5 ps

Sign-off (``signoff run signoff/ifu.toml -j 4 --only slack``, 116 s)::

    PASS  slack        36 of 36 items passed, 116 s
    figures: period_ns=1.176 setup_slack_ns=0.005704 hold_slack_ns=0.002078
    SIGNOFF PARTIAL ifu (not signed off): 1 passed; not run: lock, design, ...

Setup +5.7 ps at SS, hold +2.1 ps at FF, both modes. Only the slack group
ran: this database mixes two commits and is a trial, not a run of record.
The clean ``make signoff`` from 3fe0bab applies the change from the route
stage's first round.
