Top trial 24t: the trunk stage on top run 24's routed database
===============================================================

:stage: the trunk stage alone on a copy of top run 24's routed database
        (after its ECO round), no fill, GDS or sign-off
:commit: the stage between 42887d9 and 2e599db (a net with a violation
         keeps its old wires and tries again; the stall rule came after),
         6 threads, each round with at most 5 router iterations, in
         build/trunk4/top
:date: 2026-12-23

The rule report of top run 24 counted 497 clock trunk segments off M6-M7
on 37 nets, the farthest 67.4 um from a pin. The stage picked 42 nets with
a shape below M6 more than 0.9 um from their pins.

=====  ===========  ==========  ====  =====================
round  nets far     routed      kept  left for violations
=====  ===========  ==========  ====  =====================
1      42           29          16    11
2      26           17          10    6
3      16           14          8     5
4      8            8           1     6
5      7            6           0     5
6      7            6           1     4
7-10   6            6           0     5 each round
=====  ===========  ==========  ====  =====================

The router took 14 minutes in round 1 and 3.5 to 5 minutes in rounds 5 to
10, with some minutes more a round to read and write the database. The
trial was stopped after round 10.

The rule report of the trial's database::

    FAIL  trunk segments off         82  on 6 nets, the farthest 66.164 um from a pin: clk_core_south_net0 (M5), clk_core_south_net1 (M5), clk_core_south_net2 (M5), clk_core_trunk_net_south2 (M5), u_icache.g_return\[1\].u_gate.gclk (M3 M4), u_icache.g_return\[2\].u_gate.gclk (M4)

The six nets left:

- ``clk_core_south_net0`` to ``net2``: every try ends with an M7 spacing
  violation against the VSS strap above a pin near the south edge (y = 3.1
  to 3.4 um, at x = 85.1, 218.2 and 358.0 um). Their old wires run on M5
  along the edge, up to 66 um. ``clk_core_trunk_net_south2`` kept an M5
  shape 10 um from its pins in each try, which the fences should not allow;
  its cause was not found.
- ``u_icache.g_return[1]`` and ``[2]`` gate clocks: M6 spacing to set-aside
  metal and to VSS beside the clock gates, unchanged through the tries.

Where the south nets' pins lie (a probe of the routed database): the strip
under the partitions runs from y = 0 to 6.9 um. Its buffers
``clk_core_south0`` to ``2`` stand at the x of the channels between the
partitions with their outputs at y = 4.3 to 4.6 um, and the tree buffers
that they drive have their inputs at y = 1.1 to 1.3 um; the ECO round's
delay buffer ``clock_delay_510060`` on ``clk_core_trunk_net_south2`` stands
at y = 4.7 um. Between them the strip carries the VSS and VDD M6 straps
(y = 3.14 to 3.42 and 3.52 to 3.81 um, over the whole width), with the M6
to M8 stacks of ``flow/ifu/pdn_stack.tcl`` rising from them on M7 at a
pitch of 0.512 um. Every net that must cross those straps inside the strip
got an M7 spacing violation against a supply stub in every try. The trunk's
buffers in the strip, and the tree that CTS builds below them there, put
trunk nets where M6-M7 is crowded by supply metal; the strip buffers
standing above the strip, so that only leaf nets cross the straps, is the
change to try next. It is not made yet.

The stage now ends when a round keeps nothing and each net left has had
four tries (2e599db), so on this database it would have stopped with these
six nets once each had been tried four times. The return gates' neighbourhood was
not examined.
