Partition run 16: a short useful-skew stage in the ECO round
============================================================

:stage: partition: synthesis to GDS with the ECO round, views, sign-off
:commit: e090f9f (8 threads, build/part-16); sign-off from 251f1ef
         (``-j 6``, build/signoff/ifu_part-16)
:date: 2026-12-22

The machine was replaced again before this session and the build folder
with it; this run was built from committed files. Up to detailed routing
it is partition run 14 again (same inputs, eight threads): the round's
figures before repair are the same to the tenth of a picosecond.

Cause: partition run 14 missed setup at sign-off by 0.5 ps on
``u_align/g_wave[8].current``. Its round's useful skew gave that register
no stage, since the room under the latest clock arrival (21.4 ps) was less
than one 25 ps BUFx2 stage, and the setup repair that followed left it at
-0.5 ps. The change (e090f9f): where not even one stage fits, a register
takes one short stage, a BUFx2 in SLVT, counted at 20 ps (OpenSTA on the SS
libraries gives 18 ps into 1 fF, against 21 ps for the LVT one).

The round (``logs/asap7/ifu_part/base/5_2_route.log``)::

    eco before: setup WNS -16.6 ps, hold WNS -10.2 ps
    useful skew: u_align/g_wave\[3\].current$_SDFFE_PP0P_, input -16.6 ps, outputs 195.9 ps, room 22.5 ps, 1 stages of BUFx2_ASAP7_75t_SL
    useful skew: u_align/g_wave\[8\].current$_SDFFE_PP0P_, input -15.8 ps, outputs 181.9 ps, room 21.4 ps, 1 stages of BUFx2_ASAP7_75t_SL
    (and g_wave[4], [2] and [7], one short stage each)
    [INFO RSZ-0032] Inserted 24 hold buffers.
    eco: 160 nets routed again
    eco: non-default rules taken off 110 nets before routing
    eco: 0 routing violations
    eco after: setup WNS 0.6 ps, hold WNS 4.2 ps
    eco after: 0 slew violations

The route stage with its round took 61 minutes at eight threads; the run
took 90 minutes from synthesis to its views.

Sign-off (``signoff run signoff/ifu_part.toml -j 6``, 11 minutes)::

    SIGNOFF PASS ifu_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

============================  ==========================================================
setup at SS (func)            +4.1 ps, u_align/select[4] to u_align/g_wave[0].current
output setup at SS            +5.9 ps, rst_core_n to simd_op_avail[1]
hold at FF (func)             +4.2 ps, u_op_queue/tail[13] to the low queue SRAM's waddr_in[1]
clock latency, skew, slew     260.3 ps mean at SS, 27.3 ps skew, 28.1 ps slew at TT
port-register skew            11.3 ps at SS (limit 58.8)
static IR drop                0.73% VDD, 0.64% VSS (limit 1%)
power                         44.03 mW at SS on the bench's workload
cell area, wire               6,399.6 um2, 283,273 um, router violations 0
============================  ==========================================================

Partition run 16 is the partition of record; its views (md5 list in
``ifu_part.views.md5``) are those that top run 23 is built on.
