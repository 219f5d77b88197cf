Partition run 17 and top run 24: one clean make signoff
========================================================

:stage: both levels from a fresh clone to GDS, sign-off, own checks,
        simulations and hand-off views, in one ``make signoff``
:commit: 3fe0bab (clone of the repository in
         /var/cache/walensee-ifu/clean24/src, ``SIGNOFF_JOBS=8``, build
         folder /var/cache/walensee-ifu/clean24/build); sign-off again from
         e059560 in the checkout on the same databases
         (build/signoff/ifu_part-25, build/signoff/ifu-25)
:date: 2026-12-23

The clone was made at c89a937, and ``make build-part`` ran there first
(22:27 to 23:42). The clone was then fast-forwarded to 3fe0bab, which
changes only the top's ECO round (``flow/common/eco.tcl``,
``flow/common/port_hold.tcl``, ``flow/ifu/config.mk``; the partition does
not set the new variables), and ``make signoff`` ran from there. It found
the partition up to date, wrote its views again, and built everything else.
The partition's sign-off figures equal partition run 16's in all 95 figures
but a simulation time, so a run at a fixed commit and thread count repeats.

Times at eight threads: partition synthesis to views 75 minutes, partition
sign-off 12, top synthesis to GDS 78 (route stage with its round 55), top
sign-off 26 with DRC, own checks, simulations and hand-off views about 30.

The top's one ECO round (``logs/asap7/ifu/base/5_2_route.log``)::

    eco before: setup WNS -34.4 ps, hold WNS -18.1 ps
    eco: 8 registers moved to a nearer leaf clock net
    port hold: pass 1: 42 buffers placed, 2 made faster and 0 taken out again under 5 ps of setup
    port hold: pass 2: 19 buffers placed, 0 made faster and 1 taken out again under 5 ps of setup
    port hold: 60 delay buffers kept, 1 pins left to repair for their setup slack: u_part1/simd_op_ready
    [INFO RSZ-0032] Inserted 302 hold buffers.
    eco: 1647 nets routed again
    eco: 0 routing violations
    eco after: setup WNS 4.9 ps, hold WNS 0.4 ps

The round's figures met, so ``make top-eco-rounds`` ran no further round.

Sign-off in the clone (3fe0bab)::

    SIGNOFF PASS ifu_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    FAIL  slack        pending/hold/*/FF: nothing fails under the pending row ifu:slack:hold/*/FF: remove the row
    SIGNOFF FAIL ifu (not signed off): 28 passed; failed: slack; ...

Every timing item at the top passed. The one failure is the pending row of
top run 23's hold miss, which this run no longer has. e059560 removed the
row and wrote both levels' figures into ``runs/signoff.csv``; sign-off then
ran again in the checkout, where the lock is compared, on the same
databases. A first top run there read no partition sign-off at its default
place (the partition's had its own ``--out``) and failed levels and the
recorded power (49.4 mW, the top's own cells alone); with the partition's
report in place the top ran again (``-j 10``)::

    SIGNOFF PASS ifu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 57 s
    PASS  drc          3 of 3 items passed, 1142 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ifu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

============================  =========================  ==========================
figure                        top run 23 (of record)     top run 24
============================  =========================  ==========================
setup at SS (func)            +11.5 ps                   +5.8 ps, simd0_op_ready
hold at FF (func, shift)      -1.5 ps on 2 endpoints     +1.4 ps, simd1_op_ready
hold at SS, TT                +28.0, +15.2 ps            +22.2, +12.6 ps
clock slew at TT              55.2 ps                    55.3 ps
port-register skew at SS      36.2 ps                    36.0 ps
static IR drop                1.65%                      1.65%
power                         225.5 mW                   225.5 mW
placed cells, cell area       28,276, 3,977 um2          28,246, 3,974 um2
wire                          453,592 um                 453,587 um
ECO rounds                    4                          1
============================  =========================  ==========================

Own checks in the clone (``make -k check-own sims check-own-bad
sim-own-bad``)::

    func   slow   setup WNS 4.1    hold WNS 22.2
    func   fast   setup WNS 157.2  hold WNS 0.5
    skew          79.8 ps, limit 100
    insertion    548.1 ps, limit 600
    SLVT share within 28% at every level (partition 14.2%, top 7.0%, chip 13.0%)
    pass  utilization    47.9%
    FAIL  trunk segments off        580  on 62 nets (partition)
    FAIL  trunk segments off        497  on 37 nets, the farthest 67.429 um from a pin (top)
    pass  reserved M7 segments and vias 0, listed cells unpadded 0, at both levels
    SCAN PASS: 8 chains, 9447 flops, 1437 shift cycles
    SCAN PASS: 36 chains, 42454 flops, 1709 shift cycles
    XSIM PASS (RTL and gate-level unit)
    every bad input fails as it must
    hand-off complete: 22 views

``make signoff`` ended with exit 1 and listed ``signoff ifu`` (the stale
pending row above) and ``own checks`` (the rule report's trunk segments,
which stand in ``signoff/pending`` after three attempts).

The release bars (``signoff run --release``, in the checkout at the tree of
b0a5899, on the same databases; build/signoff/ifu_part-rel and
build/signoff/ifu-rel)::

    SIGNOFF PASS ifu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ifu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
