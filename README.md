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

![partition ifu_part, routed](runs/ifu_part-6_final.png)

The routed top, with the four partitions as outlines under the cache's SRAM
row, is in `runs/ifu-6_final.png`.

The design is **not signed off**. The RTL is frozen (see the plan, RTL
freeze): the partition outline is 108.864 x 129.6 um and the die 470.016 x
241.92 um (0.1137 mm2). This state is the first full pass: both levels are
routed to GDS and `signoff` has run in full on each: `ifu_part` is SIGNOFF
OPEN (24 checks pass; routing, drc, slack and electrical open) and `ifu` is
SIGNOFF OPEN (22 pass; macros, ir, drc, lvs, slack, clocks, electrical and
levels open). Every miss is listed in `signoff/pending` with its figure, and
the main ones below.

## Targets and results

Timing figures are sign-off's, at SS (0.63 V, 100 C), TT and FF with 5% OCV
(10% on the typical-only SRAM views), on extracted parasitics of the final
layout, unless the run column says otherwise. The partition's figures are
from partition run 6 (`runs/part-6-full-pass.rst`) and the top's from top
run 11 (`runs/top-11-clock-trunk.rst`).

| target | specification | result | run |
|---|---|---|---|
| core clock, partition | 850 MHz (1,176 ps) at SS | setup +2.8 ps at SS, +27.8 at TT, +40.1 at FF | `signoff run signoff/ifu_part.toml` |
| hold, partition | met at every corner | +8.0 ps at SS, -13.4 ps at TT, -26.6 ps at FF on the pick path to the queue SRAMs: missed | the same |
| core clock and hold, top | as above | setup -120.4 ps at SS (hit to return register), output setup -53.6 ps at `l2_live`; hold -6.0 ps at SS, -40.3 ps at TT, -59.1 ps at FF at the pick inputs: missed | `signoff run signoff/ifu.toml` |
| throughput on cache hits | 4 ops per cycle (goal at least 3.96) | 3.997 | bench `+test=workload` |
| fetched bytes per op | at most 8 for 4 ops per cycle | 4.76 in the workload mix | bench `+test=workload` |
| wave slots | 12 to 16, nearest 24,000 cells | 12: 30,609 partition cells after synthesis | `runs/part-6-full-pass.rst` |
| partition starting utilization | 48% | 47.5% (108.864 x 129.6 um, 63 x 75 steps) | `make check-utilization` |
| die outline | about 2:1, partitions in a row | 470.016 x 241.92 um (1.943:1) | `make check-floorplan-top` |
| channels between partitions | at most 10 um | 8.64 um, no cells | `make check-floorplan-top` |
| skew, core domain | 100 ps flat | 147.6 ps flat at SS (late derate, extracted wires), set by the top's flops in the strip south of the partitions; 60.0 ps inside each partition: missed | `make check-clock` on both final databases |
| insertion delay | 600 ps through the hierarchy | 693.4 ps flat at SS, same run; partition registers at 581 to 660 ps: missed | the same |
| routing and DRC | clean | partition: 2 router shapes and 2 deck markers, all at the clock pin (M6); top: router clean, and 4 deck markers at the partitions' clock pins | sign-off's routing and drc |
| LVS | clean | partition passes; top: 1 short (`fill_ret_data[128]` of `u_part0` to a top wire) | sign-off's lvs |
| static IR drop | 1% partition, 2% top | partition 0.88%; top 4.65% VDD, 4.74% VSS: missed | sign-off's ir |
| power | reported | partition 42.1 mW on the bench's workload (33.8 mW of it SRAMs); top 218.3 mW for the unit with its four partitions | sign-off's power |
| manufacturability rule report | zero violations | reserved M7 tracks and padding clean at both levels; clock trunk segments off M5-M6 (partition, 4,598, of them 4,257 pin-access stubs) and off M6-M7 (top, 2,731, 2,504 stubs): missed | `make check-rules` |
| SLVT share | at most 28% of cells | 10.8% partition, 8.2% top, 10.4% chip (217,021 logic cells) | `make check-slvt` on both final databases |
| line and branch coverage | 90% | 100% of lines and branches at both levels | `signoff` bench and coverage |
| mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | `signoff` mutants |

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
| `make part-eco`, `make top-eco` | the ECO round again on a level's routed database; `part-final` or `top-final` then fills and streams from it |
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

Every sign-off miss stands in `signoff/pending` with its figure. The main
ones, and what the next pass changes:

- Hold on the pick path. The pick enters the partition at its port budget
  and reaches the queue SRAMs' read address through one OR of picks. The
  same path is within 3 ps of setup at SS, and the SRAM's hold time is
  50 ps, so no delay fits on it: -26.6 ps at FF inside the partition, -59.1 ps
  at FF at the top's pick inputs. It needs a change of structure or budget,
  which after the RTL freeze needs a reason from a report (this one).
- The top's setup (-120.4 ps at SS, hit to return register), output setup
  at `l2_live` (-53.6 ps) and 70 slew misses stand as routed: the ECO round,
  whose repair reached -25.6 ps, failed in its routing pass because pin
  swaps left eleven nets with an unrouted pin. The round now also reroutes
  nets whose pins changed, holds unchanged cells in place while legalizing,
  and extracts on a copy in a session of its own (it dropped the router's
  patch wires before); it has not yet completed on either level.
- Clock targets, flat on the final databases: skew 147.6 ps (limit 100) and
  insertion 693.4 ps (limit 600), both set by the top's flops in the strip
  south of the partitions (`part_live_q`), which also miss sign-off's port
  skew and clock slew. Inside a partition the spread is 60 ps. The top's
  trunk brought the partition pins from 369 to about 236 ps at SS.
- Static IR drop at the top, 4.65% on VDD and 4.74% on VSS against 2%, at
  the middle of the partitions with their own power fed to their supply
  pins: the top's grid over the partitions needs more straps or bumps.
- The top was placed and routed on the partition's views from its
  global-route database, because the partition was still routing. Sign-off's
  macro check finds the final LEF different, and LVS finds one top wire that
  enters the partition's edge (`fill_ret_data[128]` shorted to `net9816`).
  The next top run starts from the routed partition's views.
- The partition's clock pin was two M6 widths tall, which left two router
  shapes and two deck markers (M6 rectangle-only, bend and width). The pin
  script now draws it one width tall.
- 46 scan-enable pins in the partition are over the slew limit (0.383 ns
  against 0.32); the ECO round's `repair_design` fixes them with one buffer.
- The rule report finds clock trunk segments off their layers at both
  levels (4,598 in the partition, 2,731 at the top, most of them pin-access
  stubs): global routing keeps clock nets to the trunk layers, but the
  detailed router leaves segments on lower layers near pins.
- The partition needs 12,898 delay buffers on scan inputs for shift hold
  (4,302 scan inputs at SS and 2,572 more at FF in the first pass). Whether
  chains ordered by clock-gate group would need fewer has not been tried.
- Top run 11's trunk nets took the names of their buffers, which no Verilog
  netlist allows. They were renamed in the final database by a scratch step
  before sign-off; the trunk script now names them apart.
- SRAM timing rests on the kit's typical-only views, derated 10%.
- The top holds about 27,000 logic cells of its own against the
  specification's estimate of 12,000; the locked planned cell counts are
  twice the specification's (see `signoff/pending`).
- The bench's decode round-robin fairness has no check of its own: one
  mutant of the arbiter is caught only through a throughput limit that
  moves with program placement. The branch run's window-kept check compares
  mean resume times and is weak; the invalidate run now checks kept windows
  directly.
- Review case 5 (ring reset alone) passed on the design as it stood; the
  command was moved into the configuration copy before that was known.
