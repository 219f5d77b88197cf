Top run 19: partition run 13's views, stopped at the ECO round's limit
======================================================================

:stage: synthesis to detailed routing, ECO round (stopped); trial 19t of
        the clock tree from the run's placement
:commit: 651b293 (tree in build/src/top-19), in build/top-19, on the final
         views of partition run 13 (build/part-13); trial 19t with the
         balancing change of 8d851c1 (build/top-19t)
:date: 2026-12-21

The first top on the signed-off partition's views, with the ECO round's
slew margin of 15% and hold margin of 12 ps. Detailed routing ended with 0
violations in 3,179 s. The ECO round stopped before routing, because it
changed more nets than its limit allows::

    clock balancing: target 484.1 ps, 166 delay buffers
    clock sinks after balancing, slow: min 409.8 max 492.1 skew 82.3 ps
    [INFO RSZ-0032] Inserted 2285 hold buffers.
    eco before: setup WNS -35.6 ps, hold WNS -19.6 ps
    eco before: 23 slew violations
    [INFO RSZ-0038] Inserted 35 buffers in 34 nets.
    [INFO RSZ-0032] Inserted 267 hold buffers.
    eco: 3137 nets routed again
    Error: detail_route.tcl, 73 FLW-0975

Two causes were found. The hold margin of 12 ps brought 267 endpoints into
the round's repair (top run 18 at 8 ps: 4 hold buffers, 777 nets), as the
same margin had done in partition run 11's second round. The margin is back
at 8 ps, and the flat hold miss of top run 18 stays pending.

The clock balancing took its target from the latest group before balancing,
a return group at 484.1 ps, which read 413.3 ps once the other groups had
their chains, while the partitions stood at 449.2 ps. Every sink therefore
moved about 35 ps later than in top run 18, and the routed database read
setup -35.6 ps and hold -19.6 ps before the round (top run 18: -18.7 and
-16.8 ps). The target is now the partitions' latency, and a second round
balances the groups that read early after the first round's chains are
placed. Trial 19t ran the tree stage again from this run's placement with
that change:

===========================  =================  ====================
after balancing, slow        top run 19         trial 19t
===========================  =================  ====================
target                       484.1 ps           449.2 ps
delay buffers                166                129 + 10
group means                  413.3 to 483.2 ps  439.1 to 453.1 ps
sinks, min to max            409.8 to 492.1 ps  418.9 to 475.7 ps
skew                         82.3 ps            56.8 ps
===========================  =================  ====================

The trial was stopped after the balancing. The two fill-beat groups' own
spread (about 38 ps each) is most of the remaining skew. Top run 20 starts
from 8d851c1 with the change; its tree stage gave the trial's figures
(target 449.2 ps, 129 and 10 delay buffers, slow skew 56.8 ps), and it was
past the tree at landing. Its make
still carries the 12 ps hold margin, which c521321 takes back, so its ECO
round must run from the newer configuration. The ECO
round's database before the round (5_2_route_before_eco.odb) is kept in
build/top-19, and no sign-off or flat check was run on this run.
