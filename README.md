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

![the routed top, run 21f](runs/ifu-6_final.png)

The routed top (top run 21f): the four partitions in blue, the cache's SRAM
row in grey, the top's own cells in green, its clock trunk in red and its
leaf nets in amber. The routed partition (run 13) is in
`runs/ifu_part-6_final.png`.

The design is **not signed off**. Both levels are routed to GDS, and every
sign-off miss stands in `signoff/pending` with its figure and cause. The
partition of record, partition run 13, is signed off: `SIGNOFF PASS
ifu_part` (29 checks pass). The top of record is top run 21f, built on
partition run 13's database with its timing views written again so that
their setup and hold values carry the derates (run 13v), and given a second
ECO round. Its sign-off passes hold, slew, IR drop, LVS, DRC and levels
(the partition's PASS counts for the GDS the top was built on), and misses
setup at SS on five endpoints, three SIMD inputs into the partitions and two
data SRAM enables, and clock slew on one leaf net; these stand in
`signoff/pending`, so the verdict is `SIGNOFF OPEN`, not a pass.

## Targets and results

Timing figures are sign-off's, at SS (0.63 V, 100 C), TT and FF with 5% OCV
(10% on the typical-only SRAM views), on extracted parasitics of the final
layout. Partition figures are from partition run 13
(`runs/part-13-short-branch.rst`, commit 06cdbe8, signed off from
c93a03c), top figures from top run 21f (`runs/top-21-view-derates.rst`:
top run 21 from commit 7c36f48 on partition run 13v's views, its second
ECO round from 4669c8c, signed off from 83a4b43 without drc, drc in a run
of its own), unless the row says otherwise.

| target | specification | result | run |
|---|---|---|---|
| core clock, partition | 850 MHz (1,176 ps) at SS | met at every corner: +6.1 ps at SS on the core reset's path to `simd_op_avail` (run 12: +6.8 ps) | partition run 13 |
| hold, partition | met at every corner | met at every corner: +4.4 ps at FF (run 12: -8.4 ps on 13 endpoints fed by `simd_op_ready`) | partition run 13 |
| core clock, top | as above | missed at SS on 5 endpoints: -18.3 ps (a fill-line path into a data SRAM's `ce_in`), three SIMD inputs into the partitions -2.9 to -13.9 ps; met at TT and FF (top run 21: -24.4 ps on 6; top run 18 on views without the derates: +8.6 ps) | top run 21f |
| hold, top | met at every corner | met at every corner: +2.3 ps at FF (top run 18: +3.1 ps on views without the derates, which flat timing read at -3.3 ps) | top run 21f |
| throughput on cache hits | 4 ops per cycle (goal at least 3.96) | 3.996 | bench `+test=workload`, both levels |
| fetched bytes per op | at most 8 for 4 ops per cycle | 4.77 in the workload mix | bench `+test=workload` |
| wave slots | 12 to 16 | 12 | partition run 13 |
| partition starting utilization | 48% | 47.9% (108.864 x 129.6 um, core margin in x 16 sites; run 11 read 48.3% with 24) | floorplan check at global placement, partition run 13 |
| die outline | about 2:1, partitions in a row | 470.016 x 241.92 um (1.943:1) | `make check-floorplan-top` |
| skew and insertion, core domain | 100 ps and 600 ps flat | 90.7 ps and 583.0 ps at SS with the late derate: met (top run 21 before its second round: 79.0 ps and 569.6 ps; partition run 12 with top run 18: 97.9 ps and 576.2 ps) | `make check-clock`, partition run 13v with top run 21f |
| routing, DRC, LVS | clean | partition run 13: router 0, deck 0, LVS passes; top run 21f: router 0, deck passes (240 of 1,200 windows, in a sign-off run of its own), LVS passes | sign-off |
| static IR drop | 1% partition, 2% top | partition 0.97% (VDD): met; top 1.65% (VSS; VDD 1.45%) at SS: met | sign-off's ir, partition run 13, top run 21f |
| power | reported | partition 44.0 mW at SS on the bench's workload (run 13), unit 225.5 mW (top run 21f, with run 13's partition) | sign-off's power |
| flat timing across the levels | setup and hold met | hold met, +5.1 ps at FF in both modes (partition run 12 with top run 18: -3.3 ps on 18 return-bus endpoints); setup -18.3 ps at SS on 7 endpoints (two data SRAM enables, five `simd0_op_ready` paths into `u_part0`): missed (top run 21 before its second round: -8.1 ps on 2) | `make check-flat-timing`, partition run 13v with top run 21f |
| rule report | zero violations | reserved M7 clean; trunk segments off their layers beyond the 1.0 um pin-access reach: 635 (partition run 13; 606 in run 12) and 351 on 48 nets (top run 21f; 531 in top run 18), after three attempts; listed cells unpadded: 0 at both levels: missed | `make check-rules`, partition run 13v (run 13's database) with top run 21f |
| scan | every chain shifts | partition: 8 chains of 1,180 or 1,181 flops, 9,447 flops in 1,437 shift cycles: passes; unit: 36 chains, 42,454 flops in 1,709 shift cycles: passes | `make scan-sim-part`, partition runs 12 and 13; `make scan-sim-top`, top run 21f with partition run 13v (and top run 18 with partition run 12) |
| line and branch coverage | 90% | 100% of lines at both levels; 99.5% of branches (partition run 13) and 99.7% (top run 21f) | sign-off's coverage |
| mutants | 85% of 30, 70% of 20 | 30 of 30 and 19 of 20 at both levels | sign-off's mutants |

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

- The build folder was lost with the machine before the session of
  2026-12-22 (second), and every level was built again from committed
  files (`runs/part-14-simd-flow-margin.rst`). Partition run 14, whose flow
  repairs the SIMD pick inputs against 825 ps, misses setup by 0.5 ps on one
  align register (`SIGNOFF FAIL ifu_part`, slack only); partition run 13
  (its database now lost) stays the partition of record. Top run 22 on run
  14's views stopped in its ECO round at the net limit (1,586 nets); the
  round again with a limit of 2,000 left 180 routing violations (no GDS). The top's last sign-off is top
  run 21g (`runs/top-21g-sram-skew-regroup.rst`): hold -1.2 ps on one scan
  path, setup -14.7 ps on three SIMD inputs, clock slew 66.0 ps on one pin;
  `signoff/pending` still describes top run 21f.
- Local CI (`.ci/run` in a fresh clone, empty HOME) at b64afc6: 11 passed,
  0 failed.
- A `make signoff` from a clean checkout was started at f50576c and
  stopped after two minutes: it could not end before the session did.

- Top setup at SS (top run 21f): a fill-line path into two data SRAMs'
  `ce_in` (-18.3 and -7.2 ps) and the SIMD inputs into three partitions
  (-2.9 to -13.9 ps). The partitions' timing views now carry the derates
  (OpenROAD's timing model leaves them out: `runs/part-13v-view-derates.rst`),
  which closed the flat hold miss and showed the SIMD inputs short on the
  views. The SIMD inputs count from the mean of the top's own registers, and
  the partition meets its own budget with +16.5 ps on `simd_op_ready`, 55 ps
  of whose path is hold delay. The ECO round delays a partition's clock pin
  where its input hold allows (`u_part1` and `u_part2` in run 21f;
  `u_part0` has 11.3 ps of input hold); the flat skew (90.7 ps of 100)
  leaves little room for more. Next: more setup room for the SIMD
  inputs inside the partition, and the `ce_in` path in the ECO round.
- Clock slew at TT on 4 pins of one leaf net of the fill-beat group
  `g_fill[0]` (71.3 ps, limit 60): 13 loads spread over 114 um from one
  BUFx24 in top runs 21 and 21f (top run 18: 55.8 ps). Next: split the net
  or hold the group's registers together.
- Flat timing (partition run 13v with top run 21f): hold met, setup -18.3 ps
  on the same `ce_in` path and -4.0 ps on `u_part0`'s SIMD input, which lost
  flat setup when two other partitions' clocks moved later.
- Clock trunk segments off their layers (rule report): 635 in partition
  run 13 (606 in run 12) and 351 in top run 21f (531 in top run 18), after
  three attempts (the
  third, trunk nets routed alone behind fences, left 184 to 275 in trial
  12t): the
  detailed router takes M4 between tree buffers that stand side by side.
  Wide trunk nets (`TRUNK_NDR_LAYERS`) left rect-only shapes on M5 in a
  trial and are off until a trial on M6 and M7 routes clean.
- Two classes of control-logic mutant survive; the plan explains why
  neither can be seen at a port.
- SRAM timing rests on the kit's typical-only views, derated 10%.
- Hand-off: `make handoff check-handoff` wrote all 22 views from partition
  run 13v and top run 21f, the top's Liberty views with the derates in their
  setup and hold values; they are not a release, and `v1.0` is not tagged.
- `make signoff` has not run from a clean checkout in one pass; each run
  was built stage by stage from a copy of the tree named in its record.
  A change to an SDC restarts ORFS from synthesis (`clock_period.txt`
  follows it).
