Partition clock tree, balancing and scan hold
=============================================

:stage: clock tree synthesis and timing repair, then global routing
:commit: working tree on 9dba4e7 (RTL of b6d945d), in build/ifu_part
:date: 2026-12-20

The partition was synthesized again for the review changes (30,609 cells,
9,330 flops) and placed at 63 steps (108.864 x 129.6 um, 47.5% starting
utilization). The tree step now runs the stock tree builder and then a hook
of the project (``flow/common/post_cts.tcl``) before any repair.

Balancing
---------

The stock tree gives each clock gate its own leaf tree and balances them
against the free registers only coarsely. Latency at SS, measured on the
capture side of every timing check (early, with 5% OCV)::

    clock sinks before balancing: min 284.8 max 403.1 skew 118.4 ps
    clock group u_fetch_buffer/u_return_gate/u_icg   256 sinks  mean 286.3
    clock group port:clk_core                       1501 sinks  mean 359.9

The hook puts a chain of BUFx2 stages ahead of each early clock gate, sized
from its group's mean against the latest group, and measures again::

    clock balancing: target 359.9 ps, 54 delay buffers
    clock sinks after balancing, slow: min 326.7 max 404.8 skew 78.2 ps
    clock sinks after balancing, fast: min 194.3 max 259.5 skew 65.2 ps

The remaining spread is within the free-register group itself (348 to
403 ps) and at the SRAM clock pins.

Scan hold
---------

With the clock built, about 5,700 scan inputs at FF and 3,600 at SS missed
hold by a few ps: each is fed straight from its neighbour's QN, and
neighbours along a chain stitched by location often belong to different
gate groups. Repairing them one endpoint at a time ran at about 100
endpoints a minute (5,800 endpoints in the first attempt). The hook now
inserts one BUFx2 on every such scan input in passes, timing both corners
once a pass, and leaves the rest to ``repair_timing``::

    scan hold: 13627 delay buffers on scan inputs
    [INFO RSZ-0046] Found 795 endpoints with hold violations.

The 13,627 buffers are the cost of chains that cross gate groups. A chain
order that keeps to one group would need far fewer.

Setup after the tree
--------------------

One path misses: the pick pin to the read enable of the high queue SRAM,
-28.9 ps at SS after repair. The SRAM's read clock arrives about 70 ps
before the mean register arrival that the port budget counts from. Delaying
it (useful skew) was tried and undone: with four stages the pick input's
hold at the same SRAM failed by 119 ps, because the pick path is both the
setup and the hold path. The hook now delays an SRAM only within the hold
slack of its inputs, which leaves the queue SRAMs as they are.

Global routing
--------------

With the platform's 0.25 adjustment on every layer, global routing failed
with 654 overflows, all in M5 and M6 over the east fetch SRAM pair, where
128 return pins on the north edge stand over the SRAMs and their nets can
only cross the SRAM tops on M5 and M6::

    M5   336153   45223   13.45%   1 / 2 / 159
    M6   227481   29843   13.12%   4 / 0 / 411

The floorplan had stored the platform's values, so the global-route hook now
reads the project's adjustments again. With 0.10 on M5 and M6, 339
overflows remained, 319 of them on M6; with 0.10 on M5 and none on M6 the
router reported none::

    M5    380358    47555   12.50%   0 / 0 / 0
    M6    336039    32612    9.70%   0 / 0 / 0
    Total 1771576  474935   26.81%   0 / 0 / 0

The stock repair after global routing then ran (setup -23.5 ps at the queue
SRAM's read enable, 834 hold endpoints), but the incremental global route
that follows it had written nothing for 54 minutes when it was stopped.
Repair after global routing is now left to the ECO round on the extracted
wires (``SKIP_INCREMENTAL_REPAIR = 1``).

Not checked in this record: detailed routing and every sign-off figure.

Detailed routing
----------------

``make part-final`` then routed the block at 8 threads (about 16.9 GB).
Violations after each pass of the detailed router::

    pass        0      1      2     3    4   5 to 8
    violations  9,940  1,305  924   113  25  19, 19, 15, 11, then 5 from pass 13 on

The router was still working on the last 5 violations (pass 21), in the north-east
corner over the east fetch SRAM pair, when this state landed, so the ECO
round, fill, the final report and GDS have not run on this block yet.
