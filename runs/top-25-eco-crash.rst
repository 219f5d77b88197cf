Top run 25: the top on partition run 18's views, stopped in its ECO round
=========================================================================

:stage: top: synthesis to detailed routing on partition run 18's views,
        then the route stage's ECO round, four times with its port-hold step and
        once without
:commit: 2e599db's flow in /var/cache/walensee-ifu/run25/src (tree of
         3fe0bab with the trunk stage's files), 8 threads,
         build folder /var/cache/walensee-ifu/run25/src/build/ifu
:date: 2026-12-23

``make top-route`` started at 07:23 and reached detailed routing in 42
minutes. The route stage's ECO round (``flow/common/eco.tcl``) then found::

    eco before: setup WNS -70.6 ps, hold WNS -21.5 ps
    eco before: 8 slew violations
    eco: 6 registers moved to a nearer leaf clock net
    port hold: pass 1: 42 buffers placed, 2 made faster and 2 taken out again under 5 ps of setup
    port hold: pass 2: 9 buffers placed, 1 made faster and 1 taken out again under 5 ps of setup
    port hold: 48 delay buffers kept, 3 pins left to repair for their setup slack: u_part0/simd_op_ready u_part1/simd_op_ready u_part1/simd_pick[8]
    port hold: 96 cells held through the timing repair
    repair_timing -setup_margin 20 -hold_margin 8 -repair_tns 100 -verbose
    Signal 11 received
     2# sta::SearchThru::searchThru(sta::Edge*, sta::Mode const*) const
     3# sta::hasFanin(sta::Vertex*, sta::SearchPred*, sta::Graph const*, sta::Mode const*)
     4# sta::Search::isEndpoint(sta::Vertex*, sta::SearchPred*, sta::Mode const*) const
     5# sta::RequiredVisitor::visit(sta::Vertex*)

The round was run again from the database that it had written before its
edits (``5_2_route_before_eco.odb``) with ``make top-eco``: once as it is at
eight threads, and once with one thread through the repair (a change in the
run's tree only, taken back since). OpenSTA crashed at the same place each
time, so the crash does not depend on threads. The round had taken three
port-hold buffers out again with ``remove_buffers`` (one in top run 24,
which did not crash). A fourth try took them out with OpenSTA's own network
edits instead (their loads moved to the input net with ``disconnect_pin``
and ``connect_pin``, then ``delete_instance`` and ``delete_net``, in the
run's tree only) and crashed at the same place, so the way they are taken
out is not the cause. The cause is not found; the change was not kept.

Two more tries narrowed it, both in the run's tree only and taken back:

- The port-hold buffers and their drivers not held (no ``set_dont_touch``)
  through the repair: the same crash.
- No port-hold step at all (``make top-eco ECO_PORT_HOLD_INPUTS=``): the
  repair ran through (24 setup endpoints, 102 hold buffers, 702 endpoints
  with hold misses found, some left) and the round went on to route 1,215
  nets; it was stopped there, since without the port-hold buffers the SIMD
  inputs keep their hold misses.

So the crash follows from the port-hold step's edits (``insert_buffer``,
``replace_cell`` and the removals) on this database, though neither the
holding nor the way of removal is the cause.

The top's setup before the round (-70.6 ps, against -34.4 ps in top run 24)
is worse on these views, and the SIMD inputs again have the least room.

Not done: no top database past detailed routing, so neither the top's trunk
stage nor its sign-off ran on partition run 18's views.
