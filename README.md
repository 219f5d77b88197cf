# walensee-ifu: shader instruction fetch and decode unit

`ifu` fetches shader instructions for the four SIMDs of one GPU compute unit,
decodes them into 128-bit internal ops and hands each SIMD scheduler one op
per cycle. It is built on ASAP7 at 850 MHz as two hardened levels: the
partition `ifu_part` (twelve wave slots, fetch buffer, align window,
variable-length decoder with D1, D2 and D3 tables and a sequencer ROM, op
queues), placed four times, and the top `ifu` (32 KB two-way instruction
cache, refill arbiter, four 256-bit return buses, register ring node). The
specification is in `doc/`: the plan, the interface, the instruction set, the
cache protocol, the design review table and the integration notes.

![the routed top, run 23](runs/ifu-6_final.png)

The routed top (top run 23): the four partitions in blue, the cache's SRAM
row in grey, the top's own cells in green, its clock trunk in red and its
leaf nets in amber. The routed partition (run 16) is in
`runs/ifu_part-6_final.png`.

The design is **not signed off**. Both levels are routed to GDS, and every
sign-off miss stands in `signoff/pending` with its figure and cause. The
partition of record, partition run 16, is signed off: `SIGNOFF PASS
ifu_part` (28 checks pass). The top of record is top run 23, built on
partition run 16's views with four ECO rounds. Its sign-off passes setup,
clocks, IR drop, LVS, DRC and levels, and misses hold at FF by 1.5 ps on two
endpoints (`simd1_op_ready` into `u_part1`), which flat timing of the same
databases meets (+1.3 ps); that miss stands in `signoff/pending`, so the
verdict is `SIGNOFF OPEN ifu` (28 checks pass), not a pass.

## Targets and results

Timing figures are sign-off's, at SS (0.63 V, 100 C), TT and FF with 5% OCV
(10% on the typical-only SRAM views), on extracted parasitics of the final
layout. Partition figures are from partition run 16
(`runs/part-16-short-skew-stage.rst`, commit e090f9f, signed off from
251f1ef), top figures from top run 23 (`runs/top-23-eco-rounds.rst`:
commit 251f1ef to its third ECO round, the fourth round and GDS from
c32c240, on partition run 16's views; signed off with drc from 251f1ef and
again from 602bbe6), unless the row says otherwise. The own checks ran
from 251f1ef on both databases.

| target | specification | result | run |
|---|---|---|---|
| core clock, partition | 850 MHz (1,176 ps) at SS | met at every corner: +4.1 ps at SS on `u_align/select[4]` to `g_wave[0].current` (run 14: -0.5 ps; run 13: +6.1 ps) | partition run 16 |
| hold, partition | met at every corner | met at every corner: +4.2 ps at FF | partition run 16 |
| core clock, top | as above | met at every corner: +11.5 ps at SS on `simd2_op_ready` into `u_part2` (top run 21f: -18.3 ps on 5 endpoints) | top run 23 |
| hold, top | met at every corner | missed at FF by 1.5 ps on 2 endpoints, `simd1_op_ready` into `u_part1`, in both modes (flat timing: +1.3 ps); met at SS and TT | top run 23 |
| throughput on cache hits | 4 ops per cycle (goal at least 3.96) | 3.996 | bench `+test=workload`, both levels |
| fetched bytes per op | at most 8 for 4 ops per cycle | 4.77 in the workload mix | bench `+test=workload` |
| wave slots | 12 to 16 | 12 | partition run 16 |
| partition starting utilization | 48% | 47.9% (108.864 x 129.6 um, core margin in x 16 sites) | `make check-utilization`, partition run 16 |
| die outline | about 2:1, partitions in a row | 470.016 x 241.92 um (1.943:1) | `make check-floorplan-top` |
| skew and insertion, core domain | 100 ps and 600 ps flat | 80.3 ps and 549.0 ps at SS with the late derate: met (partition run 13v with top run 21f: 90.7 ps and 583.0 ps) | `make check-clock`, partition run 16 with top run 23 |
| routing, DRC, LVS | clean | partition run 16: router 0, deck passes, LVS passes; top run 23: router 0, deck passes (in the sign-off run, 1,495 s), LVS passes | sign-off |
| static IR drop | 1% partition, 2% top | partition 0.73% (VDD; VSS 0.64%): met; top 1.65% (VSS; VDD 1.40%) at SS: met | sign-off's ir, partition run 16, top run 23 |
| power | reported | partition 44.0 mW at SS on the bench's workload (run 16), unit 225.5 mW (top run 23) | sign-off's power |
| flat timing across the levels | setup and hold met | met: setup +4.1 ps at SS, hold +1.3 ps at FF, in both modes (partition run 13v with top run 21f: setup -18.3 ps) | `make check-flat-timing`, partition run 16 with top run 23 |
| rule report | zero violations | reserved M7 clean; trunk segments off their layers beyond the 1.0 um pin-access reach: 580 on 62 nets (partition run 16; 635 in run 13) and 559 on 49 nets (top run 23; 351 in top run 21f), after three attempts; listed cells unpadded: 0 at both levels: missed | `make check-rules`, partition run 16 with top run 23 |
| scan | every chain shifts | partition: 8 chains of 1,180 or 1,181 flops, 9,447 flops in 1,437 shift cycles: passes; unit: 36 chains, 42,454 flops in 1,709 shift cycles: passes | `make scan-sim-part` and `make scan-sim-top`, partition run 16 with top run 23 |
| line and branch coverage | 90% | 100% of lines at both levels; 99.5% of branches (partition run 16) and 99.7% (top run 23) | sign-off's coverage |
| mutants | 85% of 30, 70% of 20 | 30 of 30 and 19 of 20 at both levels | sign-off's mutants (partition run 16, top run 23) |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` at every level is signed off. It also uses
OpenROAD-flow-scripts with OpenROAD, OpenSTA and Yosys (read_slang built in),
Verilator, Icarus Verilog, KLayout, ImageMagick (the layout pictures), Python 3, and Debian's `rumur` for `make
model`. The targets that `signoff` does not measure (scan shift through every
chain, four-state reset, flat timing across the hierarchy, skew and insertion
measured flat, SLVT share, starting utilization and the rule report) are
covered by the project's own scripts, each shown failing on a bad input.

## Use

| command | what it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, the ECO rounds included, then `signoff` on each level and every own check (hours; outside CI) |
| `make bench` | lock, design, the testbench runs and coverage through `signoff` |
| `make mutants` | signoff's mutation check |
| `make model-test` | the reference model's self-test |
| `make model` | both Murphi models of the refill protocol (outside CI) |
| `make trial-synth` | the partition's trial synthesis at 12 and 16 waves |
| `make part-gpl`, `make part-place` | the partition through global or detailed placement, with the floorplan and scan check |
| `make part-early` | `signoff --early` on the partition's placed database |
| `make part-cts`, `make part-grt`, `make part-route`, `make part-final` | the partition through its clock tree, global routing, detailed routing with the ECO round, and GDS |
| `make part-eco`, `make top-eco` | the ECO round again on a level's routed database; `part-final` or `top-final` then fills and streams from it |
| `make part-eco-rounds`, `make top-eco-rounds` | further ECO rounds while the last left setup, hold or slew unmet by its own figures, up to `ECO_ROUNDS` (3, the route stage's round included); `make signoff` runs them |
| `make part-abstract` | the partition's LEF and one Liberty view per corner, each in a session of its own, from the routed database and its SPEF |
| `make top-synth`, `make top-place`, `make top-early` | the top level |
| `make top-cts`, `make top-grt`, `make top-route`, `make top-final` | the top through its clock tree, routing and GDS |
| `make top-views-check` | run by every top step from the floorplan on: the partition's views must be those written from its final database, unchanged since (`TOP_VIEWS_TRIAL=1` lets a trial run on other views) |
| `make check-own`, `make check-own-bad` | the project's own checks (flat timing, skew and insertion, SLVT share, utilization, rule report) and each one failing on its bad input |
| `make sims`, `make sim-own-bad` | the scan shift simulation of every chain at both levels and the four-state reset simulation (RTL and gate level), and their bad inputs |
| `make part-image`, `make top-image` | the layout pictures in `runs/` |
| `make check-floorplan-bad` | shows the floorplan check failing on a bad floorplan |
| `make check-restructure`, `make check-restructure-bad` | proves the restructured wave state equal to the module before the change, and shows the proof failing on a bad copy |
| `make handoff`, `make check-handoff` | the hand-off views of both levels and their check; `make signoff` ends with them |

`build/` holds every generated file. CI runs `.ci/run`, which installs what it
needs and runs the model self-test, lock, design, bench and coverage, the
four-state reset simulation of the RTL, mutants, the partition through global
placement with its early check, the floorplan check's bad case, and the top's
synthesis with its early check. The test
inputs in `tests/cases/` are generated by `tests/gen_cases.py` from the
reference model.

## Open

Every sign-off miss stands in `signoff/pending` with its figure. The main
ones, and what the next pass changes:

- Top hold at FF (top run 23): -1.5 ps on two endpoints, `simd1_op_ready`
  into `u_part1`, in both modes. The SIMD inputs reach the partition pins
  from the top's ports with no register between, and the partition's view
  asks 85 ps of hold there. Three ECO rounds of repair_timing added no
  buffer on that pin (-10.2 ps by the round's figures); the fourth round
  delays these inputs at the partition pins while their setup stays above
  20 ps (c32c240) and left two pins where one more buffer would cross that
  floor. Flat timing of the same databases meets hold at +1.3 ps. Next: a
  round with a lower floor on these pins, since their setup at SS is
  +11.5 ps.
- Clock trunk segments off their layers (rule report): 580 in partition
  run 16 and 559 in top run 23, after three attempts (the third, trunk nets
  routed alone behind fences, left 184 to 275 in trial 12t): the detailed
  router takes M4 between tree buffers that stand side by side. Wide trunk
  nets (`TRUNK_NDR_LAYERS`) left rect-only shapes on M5 in a trial and are
  off until a trial on M6 and M7 routes clean.
- `make signoff` has not run from a clean checkout in one pass. Each run
  was built stage by stage from a copy of the tree named in its record; top
  run 23's fourth round and GDS came from a later commit (c32c240) than its
  routing (251f1ef), so the clean pass, which would run the port-hold delay
  from its first round, is still to be made. The build folder was lost with
  the machine before two sessions; partition run 16 took 90 minutes from
  synthesis to its views and top run 23 about three hours with four rounds,
  so one pass with sign-off fits in a session.
- ORFS's make decides by file dates: a tree laid out anew over an old build
  folder starts again from synthesis (seen in top run 23's GDS step, which
  was stopped and finished from the routed database).
- The sign-off runs of record ran in copies of the tree outside the
  checkout, where the lock is not compared (`lock` not applicable); the
  lock was compared in the checkout at c32c240 (`--only lock`, passes at
  both levels).
- Local CI (`.ci/run` in a fresh clone, empty HOME) at 602bbe6: 11
  passed, 0 failed; after it only records and this README changed.
- Two classes of control-logic mutant survive; the plan explains why
  neither can be seen at a port.
- SRAM timing rests on the kit's typical-only views, derated 10%.
- Hand-off: `make handoff check-handoff` wrote all 22 views from partition
  run 16 and top run 23 (602bbe6); they are not a release, and `v1.0` is
  not tagged.
- A change to an SDC restarts ORFS from synthesis (`clock_period.txt`
  follows it).
