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

![partition ifu_part after its clock tree](runs/ifu_part-4_cts.png)

The top after its clock tree, with the four partitions as outlines under the
cache's SRAM row, is in `runs/ifu-4_cts.png`.

The design is **not signed off**. The RTL is frozen (see the plan, RTL
freeze): the partition outline is 108.864 x 129.6 um and the die 470.016 x
241.92 um (0.1137 mm2). This state is the first full pass up to routing:
both levels have clock trees balanced by the project's own step, timing
repaired after the tree, and global routing; the partition's detailed
routing and the top's global routing were still running when this state
landed, so neither level has GDS or a full `signoff` run yet. Open items are
listed in `signoff/pending` and below.

## Targets and results

Timing figures are at SS (0.63 V, 100 C) with 5% OCV (10% on the
typical-only SRAM views), from placement parasitics after the clock tree.
They are estimates until the routed runs. Clock latencies are measured on
the capture side of every timing check, with the early derate.

| target | specification | result | run |
|---|---|---|---|
| core clock, partition | 850 MHz (1,176 ps) at SS | -28.9 ps after the tree (pick pin to the queue SRAM's read enable), -23.5 ps after global-route repair | `runs/part-5-clock-tree.rst` |
| core clock, top | 850 MHz (1,176 ps) at SS | the flow's repair ends at -250.4 ps on the scan enable, which sign-off does not time at this period; functional paths not yet read | `runs/top-9-clock-tree.rst` |
| hold | met at FF and SS | repaired after the tree to the 8 ps margin, except -16.6 ps (partition queue SRAM address) | `runs/part-5-clock-tree.rst` |
| throughput on cache hits | 4 ops per cycle (goal at least 3.96) | 3.997 | bench `+test=workload` on 9dba4e7 |
| fetched bytes per op | at most 8 for 4 ops per cycle | 4.83 in the workload mix | bench `+test=workload` |
| wave slots | 12 to 16, nearest 24,000 cells | 12: 30,609 partition cells after synthesis | `runs/part-5-clock-tree.rst` |
| partition starting utilization | 48% | 47.5% (108.864 x 129.6 um, 63 x 75 steps) | `make check-floorplan-part` |
| die outline | about 2:1, partitions in a row | 470.016 x 241.92 um (1.943:1) | `make check-floorplan-top` |
| channels between partitions | at most 10 um | 8.64 um, no cells | `make check-floorplan-top` |
| skew, core domain | 100 ps flat | 238.3 ps flat at SS (late arrival, placement parasitics after both trees; 136.4 ps inside each partition): missed | `make check-clock` with `CHECK_ESTIMATE=1` on both `4_cts` databases |
| insertion delay | 600 ps through the hierarchy | 1,003.5 ps flat at SS, same run: missed | the same |
| routing | clean | partition: global route 0 overflow, detailed routing at 5 violations (pass 21) and still running at landing; top: global routing still congested at the cache's middle | `runs/part-5-clock-tree.rst`, `runs/top-9-clock-tree.rst` |
| static IR drop, DRC, LVS, antennas | 2% top, 1% partition; clean | not run | |
| manufacturability rule report | zero violations | not run: needs routed databases | |
| SLVT share | at most 28% of cells | 10.7% partition, 7.7% top, 10.3% chip (224,605 logic cells) after the clock trees | `make check-slvt` on both `4_cts` databases |
| line and branch coverage | 90% | 801/801 lines, 360/360 branches | `signoff --only bench,coverage` on 9dba4e7 |
| mutants | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 (survivor 96) | `signoff --only mutants` on 9dba4e7 |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` at every level is signed off. It also uses
OpenROAD-flow-scripts with OpenROAD, OpenSTA and Yosys (read_slang built in),
Verilator, Icarus Verilog, KLayout, Python 3, and Debian's `rumur` for `make
model`. The targets that `signoff` does not measure (scan shift through every
chain, four-state reset, flat timing across the hierarchy, skew and insertion
measured flat, SLVT share, starting utilization and the rule report) are
covered by the project's own scripts, each shown failing on a bad input.

## Use

| command | what it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, the ECO round included, then `signoff` on each level and every own check (hours; outside CI) |
| `make bench` | lock, design, the twelve testbench runs and coverage through `signoff` |
| `make mutants` | signoff's mutation check |
| `make model-test` | the reference model's self-test |
| `make model` | both Murphi models of the refill protocol (outside CI) |
| `make trial-synth` | the partition's trial synthesis at 12 and 16 waves |
| `make part-gpl`, `make part-place` | the partition through global or detailed placement, with the floorplan and scan check |
| `make part-early` | `signoff --early` on the partition's placed database |
| `make part-cts`, `make part-grt`, `make part-route`, `make part-final` | the partition through its clock tree, global routing, detailed routing with the ECO round, and GDS |
| `make part-abstract` | the partition's LEF and one Liberty view per corner, each in a session of its own, from the routed database and its SPEF |
| `make top-synth`, `make top-place`, `make top-early` | the top level |
| `make top-cts`, `make top-grt`, `make top-route`, `make top-final` | the top through its clock tree, routing and GDS |
| `make check-own`, `make check-own-bad` | the project's own checks (flat timing, skew and insertion, SLVT share, utilization, rule report) and each one failing on its bad input |
| `make sims`, `make sim-own-bad` | the scan shift simulation of every chain at both levels and the four-state reset simulation (RTL and gate level), and their bad inputs |
| `make part-image`, `make top-image` | the layout pictures in `runs/` |
| `make check-floorplan-bad` | shows the floorplan check failing on a bad floorplan |

`build/` holds every generated file. CI runs `.ci/run`, which installs what it
needs and runs the model self-test, lock, design, bench and coverage, the
four-state reset simulation of the RTL, mutants, the partition through global
placement with its early check, the floorplan check's bad case, and the top's
synthesis with its early check. The test
inputs in `tests/cases/` are generated by `tests/gen_cases.py` from the
reference model.

## Open

- No GDS and no full `signoff` run at either level yet: the partition was in
  detailed routing (5 violations left) and the top in global routing at
  landing. The top's global routing overflows around the cache logic between
  the SRAM columns at the middle of the row, which the next floorplan must
  widen. Flat timing,
  flat skew and insertion, IR drop, power, DRC, LVS, the rule report and the
  gate-level scan and four-state simulations wait for the routed databases.
  `make signoff` builds both levels and runs all of them.
- The clock trees miss both clock targets, measured flat after both trees
  with placement parasitics: skew 238.3 ps (limit 100) and insertion 1,003.5
  ps (limit 600) at SS with the late derate. Inside the partition the
  balancing lifts every clock-gate group to the slowest free registers, and
  the top adds its trunk and its own tree balanced to the partitions. The
  next pass needs a shallower tree at both levels (stronger gates and leaf
  drivers, and a built trunk at the top) rather than more delay.
- The partition's pick path to the queue SRAM misses setup by about 24 to
  29 ps after the tree. Its hold at the same SRAM leaves no room to delay the
  SRAM clock, and the partition budget still counts an estimated 30 ps for
  the top's port buffer and wire.
- Scan chains are stitched by location across clock-gate groups, so about
  13,600 delay buffers in the partition keep shift hold; chains ordered by
  group would need far fewer.
- The top was built on partition views written after the partition's clock
  tree, not on the routed partition. Partition run 5 placed its SRAM clock
  delay buffers at the SRAM origin, a fault fixed after its tree was built.
- SRAM timing rests on the kit's typical-only views, derated 10%.
- The top holds about 25,000 cells of its own against the specification's
  estimate of 12,000; the locked planned cell counts are twice the
  specification's (see `signoff/pending`).
- Mutant 96 survives: it removes the reset term of one window-line clock
  gate, whose registers hold data that is never used without its ungated
  valid bit, so no test at the ports can see it.
- Review case 5 (ring reset alone) passed on the design as it stood; the
  command was moved into the configuration copy before that was known.
