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

![the routed top, run 24](runs/ifu-6_final.png)

The routed top (top run 24): the four partitions in blue, the cache's SRAM
row in grey, the top's own cells in green, its clock trunk in red and its
leaf nets in amber. The routed partition (run 17) is in
`runs/ifu_part-6_final.png`.

Both levels are signed off by `signoff` in functional and scan shift
mode: `SIGNOFF PASS ifu_part` (29 checks pass) and `SIGNOFF PASS ifu`
(30 checks pass), with the lock compared (from 421112a and 2332a2f). The
databases come from one
`make signoff` in a fresh clone (partition run 19 and top run 26, commit
4d5159c, eight threads), which repeats the layout of release 1.0
(partition run 17 and top run 24). The flow at the landed commit builds
the same pair again: partition run 21 and top run 30 repeat runs 19 and 26
and sign off with the same recorded figures
(`runs/part-21-top-29-30-eco-sessions.rst`). In shift mode every register
behind a clock gate is clocked and `scan_en` is timed to every SE pin
(`runs/part-19-top-26-shift-mode.rst`). One of the project's own
checks still misses: the rule report counts clock trunk segments off their
layers at both levels (580 and 497), which stands in `signoff/pending`.
Every other own check, the scan and reset simulations and the hand-off
views pass on the same databases.

A trunk stage after the ECO rounds (`make part-trunk`, `make top-trunk`)
routes each far trunk net again. On partition run 19's routed database it
leaves no trunk segment off its layers (partition run 20, 0 from 580,
`SIGNOFF PASS ifu_part`). At the top, a trial of the trunk's layers
(`TOP_TRUNK_TRIAL=1`: strip buffers above the strip's M6 straps with no
tree below them, gate roots beside their gates, trunk cells out of the
strap rows, and a split ECO round) came down to 31 segments on 5 nets in
trial 27t, from 469 (`runs/part-20-top-27t-trunk-fixes.rst`). Built from a
clean clone with the trial on (top run 29), the top missed clock slew at
TT: 69.2 ps at `simd_live_q[0]`, 88 um from its strip buffer, against
60 ps (`runs/part-21-top-29-30-eco-sessions.rst`). The trial is therefore
off in the flow of record, and `make signoff` runs the trunk stage only
when `SIGNOFF_TRUNK_ROUNDS` is given.

## Targets and results

Timing figures are sign-off's, at SS (0.63 V, 100 C), TT and FF with 5% OCV
(10% on the typical-only SRAM views), on extracted parasitics of the final
layout. Partition figures are from partition run 19 and top figures from
top run 26, both from the clean `make signoff` at 4d5159c and signed off
from 421112a and 2332a2f (`runs/part-19-top-26-shift-mode.rst`). Their
functional figures equal those of partition run 17 and top run 24 (release
1.0, `runs/top-24-clean-signoff.rst`), whose layout they repeat. The own
checks ran in the same `make signoff`.

| target | specification | result | run |
|---|---|---|---|
| core clock, partition | 850 MHz (1,176 ps) at SS | met at every corner: +4.1 ps at SS on `u_align/select[4]` to `g_wave[0].current` (run 14: -0.5 ps; run 13: +6.1 ps) | partition run 19 |
| hold, partition | met at every corner | met at every corner: +4.2 ps at FF | partition run 19 |
| core clock, top | as above | met at every corner: +5.8 ps at SS on `simd0_op_ready` into `u_part0` (top run 23: +11.5 ps; top run 21f: -18.3 ps on 5 endpoints) | top run 26 |
| hold, top | met at every corner | met at every corner: +1.4 ps at FF on `simd1_op_ready` into `u_part1`, both modes (top run 23: -1.5 ps) | top run 26 |
| scan shift timing | setup and hold met in shift mode, every register timed | met at every corner with `scan_en` free: partition hold +4.2 ps at FF, +5.3 ps at the SI pin of a register behind a clock gate (7,683 of 9,447 scan flops), `scan_en` to 9,498 SE pins +6,798.9 ps at SS; top hold +1.4 ps at FF, +7.1 ps behind a gate (1,824 of 4,666), `scan_en` to 4,673 SE pins +3,103.2 ps; no endpoint unconstrained but the two reset synchronizers' first stages, under their path exceptions | sign-off's shift mode, `make check-shift`, partition run 19, top run 26 |
| throughput on cache hits | 4 ops per cycle (goal at least 3.96) | 3.996 | bench `+test=workload`, both levels |
| fetched bytes per op | at most 8 for 4 ops per cycle | 4.77 in the workload mix | bench `+test=workload` |
| wave slots | 12 to 16 | 12 | partition run 19 |
| partition starting utilization | 48% | 47.9% (108.864 x 129.6 um, core margin in x 16 sites) | `make check-utilization`, partition run 19 |
| die outline | about 2:1, partitions in a row | 470.016 x 241.92 um (1.943:1) | `make check-floorplan-top` |
| skew and insertion, core domain | 100 ps and 600 ps flat | 79.8 ps and 548.1 ps at SS with the late derate: met (partition run 16 with top run 23: 80.3 ps and 549.0 ps) | `make check-clock`, partition run 19 with top run 26 |
| routing, DRC, LVS | clean | partition run 19: router 0, deck passes, LVS passes; top run 26: router 0, deck passes, LVS passes | sign-off |
| static IR drop | 1% partition, 2% top | partition 0.73%: met; top 1.65% at SS: met | sign-off's ir, partition run 19, top run 26 |
| power | reported | partition 44.0 mW at SS on the bench's workload (run 19), unit 225.5 mW (top run 26) | sign-off's power |
| flat timing across the levels | setup and hold met | met: setup +4.1 ps at SS, hold +0.5 ps at FF, in both modes (partition run 16 with top run 23: hold +1.3 ps) | `make check-flat-timing`, partition run 19 with top run 26 |
| rule report | zero violations | reserved M7 clean; trunk segments off their layers beyond the 1.0 um pin-access reach: 580 on 62 nets (partition runs 17 and 19; 635 in run 13) and 497 on 37 nets (top runs 24 and 26; 559 in top run 23); listed cells unpadded: 0 at both levels: missed. With the trunk stage: 0 in partition run 18 (2e599db), 82 on 6 nets in top trial 24t | `make check-rules`, partition run 19 with top run 26; `scripts/rule_report.py` on partition run 18 and on trial 24t's database |
| scan | every chain shifts | partition: 8 chains of 1,180 or 1,181 flops, 9,447 flops in 1,437 shift cycles: passes; unit: 36 chains, 42,454 flops in 1,709 shift cycles: passes | `make scan-sim-part` and `make scan-sim-top`, partition run 19 with top run 26 |
| line and branch coverage | 90% | 100% of lines at both levels; 99.5% of branches (partition) and 99.7% (top) | sign-off's coverage, partition run 19, top run 26 |
| mutants | 85% of 30, 70% of 20 | 30 of 30 and 19 of 20 at both levels | sign-off's mutants, partition run 19, top run 26 |

## Release 1.0

Release 1.0 is the unit as chip integration receives it: RTL, constraints,
the flow that builds both levels, the sign-off configuration and the
records, tagged `v1.0`. Its databases are partition run 17 and top run 24,
built by `make signoff` at 3fe0bab; the release commit adds only records
and documents to it. `signoff run --release` passes at both levels on
those databases (tree of b0a5899, in the checkout, with the lock):
`SIGNOFF PASS ifu_part` (29 checks) and `SIGNOFF PASS ifu` (30 checks).
`make handoff` writes the views for integration (none committed), and
`doc/integration.rst` holds the integration notes.

One row stands in `signoff/pending`: clock trunk segments off their layers
beyond the 1.0 um pin-access reach, 580 on 62 nets in the partition and
497 on 37 nets at the top (the project's rule report, after three
attempts). The rule report is the one target of the specification that
1.0 misses.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` at every level is signed off. It also uses
OpenROAD-flow-scripts with OpenROAD, OpenSTA and Yosys (read_slang built in),
Verilator, Icarus Verilog, KLayout, ImageMagick (the layout pictures), Python 3, and Debian's `rumur` for `make
model`. The targets that `signoff` does not measure (scan shift through every
chain, four-state reset, flat timing across the hierarchy, skew and insertion
measured flat, SLVT share, starting utilization, the rule report and the
shift-mode reading of the written SDCs) are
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
| `make part-trunk`, `make top-trunk` | after the ECO rounds: every clock trunk net whose wiring below its layers lies more than 0.9 um from its pins is routed again, in rounds of nets whose pin windows keep apart, up to `TRUNK_ROUNDS` (32); the database before it is kept as `5_2_route_before_trunk.odb`; `make signoff` runs them only when `SIGNOFF_TRUNK_ROUNDS` is given |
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
| `make check-shift`, `make check-shift-bad` | each level's written shift-mode SDC read in a plain OpenSTA session at SS and FF: every register behind a clock gate and every SE pin timed, no endpoint unconstrained beyond the flat check's list; and the check failing on an SDC that holds `scan_en` at 1; `make signoff` runs them after the hand-off |

`build/` holds every generated file. CI runs `.ci/run`, which installs what it
needs and runs the model self-test, lock, design, bench and coverage, the
four-state reset simulation of the RTL, mutants, the partition through global
placement with its early check, the floorplan check's bad case, and the top's
synthesis with its early check. The test
inputs in `tests/cases/` are generated by `tests/gen_cases.py` from the
reference model.

## Open

Every miss stands in `signoff/pending` with its figure and cause:

- Clock trunk segments off their layers (rule report, an own check that
  `signoff` does not make): 580 in partition run 19 and 497 in top run 26,
  the pair of record. The trunk stage brings the partition to 0
  (partition run 20, `SIGNOFF PASS ifu_part`, build/signoff/ifu_part-20).
  At the top, the trunk trial (`TOP_TRUNK_TRIAL=1`) brought the stage to
  31 segments on 5 nets in trial 27t, at the band's M6 supply straps, and
  its top from a clean clone (top run 29) missed clock slew at TT
  (69.2 ps, limit 60) and was not signed off. This is the one target of
  the specification that is still missed
  (`runs/part-20-top-27t-trunk-fixes.rst`,
  `runs/part-21-top-29-30-eco-sessions.rst`).
- An ECO round's routing that stops at DRT-1231 or leaves violations now
  goes on in new sessions, each loading the database that the last wrote
  (cecf5e2, e1e3269): a second routing in the same session had kept
  its violations (partition runs 9 and 12, top run 27). The new path has
  run only on ORFS's gcd example; every round of partition run 21 and top
  runs 29 and 30 routed clean in its own session, so none of this
  project's rounds has taken it. The failure of issue 31 (`make signoff`
  at 8ab32f1: 122 violations in the top's second round, FLW-0976) came
  from the top flow of 8ab32f1, in which the trial's steps were always
  on; it was not reproduced here, and whether a DRT-1231 stop came first
  is not known.
- With the trial on, the top's route-stage ECO round stopped in
  `repair_timing` after the port-hold step (top run 25 on partition run
  18's views, signal 11; trial 27t on run 19's, STA-2300, a vertex level
  not updated after buffers were taken out again). The trial therefore
  splits the round: the port-hold step in the route stage's round and the
  repair in the later rounds (9fce94c), each in a session of its own.
- The trunk stage took 58 minutes at eight threads in the partition (18
  rounds; the line clocks' leaf buffers stand in columns, so their nets go
  one or two a round) and 3.5 to 14 minutes of routing a round at the top.
  It lowered the partition's hold margin at FF from 4.2 ps to 0.0 ps in
  runs 18 and 20 (a scan shift step in the align stage); no ECO round runs
  after it. At the top a round took 6 to 20 minutes in trial 27t.
- A work folder copied to another folder depth keeps ORFS's KLayout tech
  file, whose LEF paths count up from the DEF's folder: the GDS then lost
  its LEF macros and partition run 18's first sign-off failed LVS. The
  tech file and GDS were written again (in the run record).
- Wide trunk nets (`TRUNK_NDR_LAYERS`) left rect-only shapes on M5 in a
  trial and are off until a trial on M6 and M7 routes clean.
- `make signoff` at 8ab32f1 stopped in the top's second ECO round
  (issue 31). In this session a clone of that commit, moved to e1e3269
  before its partition's ECO round ran, built partition run 21, which
  repeats partition run 19 (`SIGNOFF PASS ifu_part`, 29 passed, lock
  compared, `record` on all 19 figures), and top run 29 with the trial's
  steps on, which failed sign-off on clock slew (above). Top run 30, built
  from synthesis at 2359869 with the trial off, on partition run 21's
  views and through the targets that `make signoff` runs (`top-route`,
  `top-eco-rounds`, `top-trunk` with no rounds, `top-final`), repeats top
  run 26: `SIGNOFF PASS ifu` (30 passed, lock compared, `record` on all 20
  figures, each equal to run 26's). No single `make signoff` process has
  run end to end at the landed commit: the partition came from the run
  that started at 8ab32f1 and the top was rebuilt apart from it. The own
  checks fail only on the rule report above (580 and 497, as in runs 19
  and 26), so `make signoff` still ends with a non-zero exit.
- The top's timing margins are small: setup +5.8 ps at SS and hold
  +1.4 ps at FF, both on the SIMD inputs into the partitions, which come
  from the top's ports with no register between. Flat timing reads
  +0.5 ps of hold at FF.
- ORFS's make decides by file dates: a tree laid out anew over an old build
  folder starts again from synthesis (seen in top run 23's GDS step, which
  was stopped and finished from the routed database).
- Sign-off run in a copy of the tree outside the checkout cannot compare
  the lock (`lock` not applicable there); the passes of record ran in the
  checkout, where it passes.
- Local CI (`.ci/run` in a fresh clone, empty HOME) at 6c2bc0e: 11
  passed, 0 failed; after it only this line changed.
- Two classes of control-logic mutant survive; the plan explains why
  neither can be seen at a port.
- SRAM timing rests on the kit's typical-only views, derated 10%.
- Hand-off: the views of partition run 19 and top run 26 were written
  and checked with `make check-shift` from 2332a2f, and those of partition
  run 21 and top run 30 with `make handoff check-handoff check-shift
  check-shift-bad` at 2359869 (22 views, shift mode passes at both levels
  and corners; see the run records).
- A change to an SDC restarts ORFS from synthesis (`clock_period.txt`
  follows it).
