Partition run 21, top runs 29 and 30: make signoff from a fresh clone again
===========================================================================

:stage: ``make signoff`` from a fresh clone (issue 31: at 8ab32f1 it stopped
        in the top's second ECO round on 122 routing violations, FLW-0976)
:commit: partition run 21 and top run 29: ``make signoff SIGNOFF_JOBS=8`` in
         a clone started at 8ab32f1 and moved to cecf5e2 and then e1e3269
         before its partition's ECO round ran
         (/var/cache/walensee-ifu/run31, eight threads); top run 30: the
         top from synthesis at 2359869 on partition run 21's views
         (/var/cache/walensee-ifu/run32, eight threads)
:date: 2026-12-25

The failure in issue 31
-----------------------

The reported log ends in the top's second ECO round, which routed the nets
that its repair had changed and left 122 violations. The lines before the
count are not in the report, so whether the router first stopped at
DRT-1231 is not known. Top run 27 (the top flow of 73fda75 and 9fce94c,
without the strap-row step, on partition run 20's views) failed the same way after a DRT-1231 stop: the round destroyed the
wires of the stopped instance's nets and routed again in the same session,
and that second routing ended at 110 violations. Partition runs 9 and 12
had ended so too (528 and 477).

A second ``detailed_route`` in one OpenROAD session starts from the router's
own state of the first. On the flow's gcd (ORFS's asap7 example, routed by
ORFS, a scratch test): with the wires of 215 nets destroyed and a first
routing cut to two passes, 9 violations were left; the wires of the 7 nets
that they name were destroyed and a second routing in the same session
stayed at the same 9 through its 64 passes. A new session on the database
that the first routing wrote ended at 0 after four passes, and so did a new
session on the database that the second wrote.

What changed
------------

- cecf5e2, e1e3269: the ECO round routes once in its own session as
  before. If that routing stops at DRT-1231 or leaves violations, the
  routing goes on in new sessions (``flow/common/eco_route_session.tcl``),
  each loading the database that the last one wrote, at most four; the one
  that routes clean runs the antenna report, extraction and the round's
  timing, writes ``5_2_route.odb``, and the stage ends there. On DRT-1231
  the movable cells that abut the stopped pin's instance in its row are
  placed again with four sites of padding (fewer where that finds no room),
  and an instance stopped on twice is placed again itself. The tree's
  non-default rules come off before the new sessions, as ``ECO_CLEAR_NDR``
  does in the partition (partition run 13r). Both paths were run on gcd:
  the violations path (9 violations, one new session, 0 left, the round
  finished and the stage ended) and the DRT-1231 step called on a register
  pin (two abutting cells placed again at two sites of padding after four
  found no room, one new session, 0 left). No DRT-1231 or violation left
  has yet sent a round of this project's levels to the new sessions.
- 2359869: the trunk trial's steps at the top (strip buffers above the
  strip's straps with no tree below them, gate roots beside their gates,
  trunk cells out of the strap rows: 73fda75, 52c6d38, 56c8025; the split
  ECO round: 9fce94c) run only with ``TOP_TRUNK_TRIAL=1``. With them on,
  top run 29 missed clock slew at sign-off (below); with them off, the top
  flow is top run 26's again.

Partition run 21
----------------

The partition's flow is unchanged since partition run 19, and run 21
repeats it: the route stage's round read setup -16.6 ps and hold -10.2 ps
before it and left +0.6 and +4.2 ps, with 0 routing violations (as run 19),
and no further round ran. Sign-off in the clone (no lock there)::

    SIGNOFF PASS ifu_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with ``record`` passing on all 19 recorded figures.

Top run 29 (the trunk trial's steps on)
---------------------------------------

The clone was at e1e3269, with the trial's steps on and the top's
non-default rules taken off before each round's routing
(``ECO_CLEAR_NDR``, which 2359869 moved into the new sessions). Strap
rows: 75 trunk cells moved out after the tree and 7 left; 36 and then 25
moved after timing repair, 25 left (balancing delay chains). The rounds::

    round 1: eco before: setup WNS -24.9 ps, hold WNS -7.6 ps, 51 slew violations
             port hold: 45 delay buffers kept
             eco: 156 nets routed again, 0 routing violations
             eco after: setup WNS 2.3 ps, hold WNS -16.5 ps, 0 slew violations
    round 2: 146 hold buffers, 1106 nets routed again, 0 routing violations
             eco after: setup WNS 4.4 ps, hold WNS 5.6 ps, 0 slew violations

Both rounds routed clean in their own session. Sign-off in the clone::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 69.21 ps (at most 60), simd_live_q[0]$_DFF_P_/CLK; 1 of 4666 pins over
            fail slew/shift/TT: 69.21 ps (at most 60), simd_live_q[0]$_DFF_P_/CLK; 1 of 4666 pins over
    SIGNOFF FAIL ifu (not signed off): 28 passed; failed: clocks

``clk_core_south_net0`` runs from the south strip buffer
``clk_core_south0`` (BUFx24, x = 112.4 um) to ``part_live_q[0]`` (60.9 um),
``simd_live_q[0]`` (24.4 um) and ``simd_live_q[1]`` (142.6 um) with no tree
below it: the far register lies 88 um away. Setup +5.0 ps and hold +5.9 ps
at sign-off. The own checks were stopped after sign-off to give the
machine to top run 30, so the rule report of this top was not run.

Top run 30 (the flow of record)
-------------------------------

The top again from synthesis, at 2359869 with the trial's steps off, on
partition run 21's views, through ``make top-route``, ``top-eco-rounds``,
``top-trunk`` (no rounds) and ``top-final`` at eight threads. Its
synthesis, floorplan and placement logs equal top run 29's apart from
paths and times. The tree took 105 balancing delay buffers, as top run 26.
The route stage's round (``logs/asap7/ifu/base/5_2_route.log``)::

    eco before: setup WNS -34.4 ps, hold WNS -18.1 ps
    eco before: 23 slew violations
    eco: 8 registers moved to a nearer leaf clock net
    port hold: 60 delay buffers kept, 1 pins left to repair for their setup slack: u_part1/simd_op_ready
    [INFO RSZ-0032] Inserted 302 hold buffers.
    eco: 1647 nets routed again
    eco: 0 routing violations
    eco after: setup WNS 4.9 ps, hold WNS 0.4 ps
    eco after: 0 slew violations
    eco rounds: met, no further round

as in top run 26. Sign-off in the checkout at 2359869, with build/ifu on
this database and build/ifu_part on partition run 21's::

    SIGNOFF PASS ifu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ifu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... wire_length_um=4.5359e+05 power_mw=225.51 period_ns=1.176 setup_slack_ns=0.005771 hold_slack_ns=0.00142 timed_endpoints=29919 ...

``record`` passed on all 20 of the top's recorded figures and all 19 of the
partition's, each equal to the recorded value. The own checks on these
databases (``make -k check-own sims check-own-bad sim-own-bad``, then
``make handoff check-handoff check-shift check-shift-bad``)::

    flat timing   func slow setup +4.1 ps, func fast hold +0.5 ps, shift met; flat timing met
    clock report  skew 79.8 ps (limit 100), insertion 548.1 ps (limit 600)
    SLVT share    14.2% partition, 7.0% top, 13.0% chip (limit 28%)
    utilization   47.9%, target 46% to 48%
    rule report   partition: FAIL trunk segments off 580 on 62 nets; top: FAIL 497 on 37 nets; every other rule passes
    scan          SCAN PASS: 8 chains, 9447 flops (partition); SCAN PASS: 36 chains, 42454 flops (top)
    reset         XSIM PASS (both)
    bad cases     each fails as it must (flat timing, clock, SLVT, utilization, rules, scan, reset)
    make -k ...   exit 2, on check-rules alone
    hand-off      hand-off complete: 22 views in build/handoff
    shift mode    PASS at ifu_part_slow, ifu_part_fast, ifu_slow and ifu_fast (check-shift); the bad case fails as it must

Not done
--------

- No single ``make signoff`` process has run end to end at the landed
  commit. The partition came from the run that started at 8ab32f1 (its
  flow is unchanged since), and the top was rebuilt from synthesis in
  another tree.
- The new routing sessions have run only on gcd; no round of this
  project's levels has taken them. The failure of issue 31 was not
  reproduced: a run of 8ab32f1's top on partition run 21's views was
  started and stopped in detailed routing to give the machine to top
  run 30.
- The rule report of top run 29 was not run.
