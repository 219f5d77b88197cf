Partition runs 13r, 13s and 13t: an ECO round for the SIMD inputs
===================================================================

:stage: the ECO round again on partition run 13's routed database
        (``make part-eco``), each in a session of its own; none reached GDS
:commit: 13r: 85cb886, then 375a9e7 and f72c366 for its second and third
         tries (tree in build/src/part-13r); 13s: 4361c5a; 13t: d895aeb
         (build/part-13r and part-13t, copies of build/part-13v; 13s's
         folder was not kept after it was stopped)
:date: 2026-12-22

Top run 21f missed setup at SS on the SIMD inputs on the partitions' views:
``simd0_op_ready`` into ``u_part0`` by 13.9 ps, where partition run 13 met
its own 795 ps budget on that input by +16.5 ps. The top's budget counts
from the mean of the top's own registers, and the view's setup value lies
about 14 ps above the flat one; ``u_part0``'s input hold at the top
(11.3 ps) leaves no room to clock the partition later. The window at that
pin is negative at the top alone (setup -13.9 ps, hold +11.3 ps), so the
partition has to take the path's delay down.

The ECO round now repairs listed inputs to a later latest arrival than their
budget (``ECO_INPUT_SETUP_PORTS``, ``ECO_INPUT_SETUP_DELAY``): the partition
takes ``simd_pick`` and ``simd_op_ready`` to 825 ps, 30 ps past its budget;
its constraints and sign-off keep 795 ps.

Where the paths lie (probe on partition run 13's final database with
sign-off's extracted wires, build/probe/simd): the worst setup path from
``simd_op_ready`` runs to the op queue's ``op_data`` registers (+16.1 ps at
SS) through 56 ps of hold delay (``hold8041``, ``port_hold_158701``); the
worst hold paths run to ``spare_count``, ``spare_read`` and ``avail_q``
(+4.3 to +6.0 ps at FF). Useful skew cannot help: the ``op_data``
registers lie 16 to 18 ps before the partition's latest clock arrival, less
than one 25 ps stage, and a stage past the latest arrival would add to the
skew.

Attempts
--------

============  ===============================  =====================  ==================================
run           start                            round's repair         routing
============  ===============================  =====================  ==================================
13r, first    run 13 after its round           stopped: RSZ-0074      --
13r, second   as above, no rebuffering         crashed in             --
                                               ``stitchTrees``
                                               (buffer removal)
13r, third    as above, no rebuffering and     setup +3.8 ps at       376 violations, unchanged through
              no buffer removal                825 ps (+33.8 ps at    64 passes (269 on the tree's
                                               795), hold +2.9 ps;    non-default-rule nets at their
                                               62 cells resized,      buffers' pins); one stop at
                                               107 nets               DRT-1231
13s           run 13's routed database before  setup +6.7 ps at       236 violations a third of the
              any round                        825 ps, hold -7.8 ps   way into its first pass; stopped
                                               (``spare_count[1]``)
13t           as 13r, rules taken off before   as 13r                 107 violations after 64 passes,
              routing (``ECO_CLEAR_NDR``)                             all in the op queue by the queue
                                                                      SRAMs' read-data pins (shorts,
                                                                      end-of-line keep-out, spacing on
                                                                      M2 and M6); one stop at DRT-1231
============  ===============================  =====================  ==================================

The round's repair reached the margin in 13r and 13t: ``simd_op_ready``
would have had about +33.8 ps against the partition's budget, 17 ps more
than run 13. Hold repair in 13s, with the later arrival in force from the
start, could not give ``spare_count[1]`` its hold delay, which shares the
path to the input.

The routing failed in every try. A round in a session of its own routes the
changed nets among wires that a session's router did not lay itself: the
partition's first round, run in the route stage's own session, ended with no
violation (partition run 13), as did both of the top's rounds run apart
(top runs 21f and 21g). Taking the tree's non-default rules off (13t) cleared
the violations at the clock buffers' pins; those left lie where the round
resized 26 cells up among the op queue's SRAM pins, whose neighbours' wires
the round does not release.

Not done: no partition run of record came from these tries; partition run
13 stays the partition of record, and its views (run 13v) the views of the
top. What comes next:

- release for routing the nets whose wires cross a moved or resized cell,
  not only the cell's own nets, or keep the op queue's cells to their
  footprint in the round;
- or carry the later arrival into the partition's flow from the tree on, so
  that a whole partition run builds the margin (about 3.3 hours at 8
  threads).
