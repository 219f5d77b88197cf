run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,date
part-0-trial-synthesis,synthesis (Yosys) at 12 and 16 waves,,,,,,4264,2e9dc85,2026-12-19
part-1-first-placement,detailed placement,-199.4,-33846,-8.5,0.92%,,6952,uncommitted working tree,2026-12-19
top-1-taps,detailed placement (check failed),,,,,,,uncommitted working tree,2026-12-19
top-2-place,detailed placement,-48.0,-79.8,-6.3,0.10,,3210,uncommitted working tree,2026-12-19
part-2-placement-repair,detailed placement,1.5,0,-12.3,0.60%,,5462,uncommitted working tree,2026-12-19
part-3-placement,detailed placement,5.6,0,-12.2,0.78%,,5439,uncommitted working tree,2026-12-19
top-2-place-rerun,detailed placement,0.0,0.0,-15.0,0.10,,3209,uncommitted working tree,2026-12-19
part-4-narrow-outline,detailed placement,6.1,0,-12.3,1.00%,,5437,uncommitted working tree,2026-12-20
top-3-real-cache,detailed placement,-146.3,-68784,-7.6,0.10,,3501,uncommitted working tree,2026-12-20
top-4-partition-abstract,detailed placement,-120.0,-3483,-15.6,0.10,,3500,uncommitted working tree,2026-12-20
part-4a-first-clock-tree,clock tree (failed in hold repair),-198.3,-24394,-405.4,,,,c11d7c1,2026-12-20
top-5-valid-at-issue,detailed placement,-149.2,-4355,-7.6,0.10,,3507,uncommitted working tree,2026-12-20
top-6-place,detailed placement,-184.3,-6419,-7.6,0.10,,3542,uncommitted working tree,2026-12-20
top-7-reset-cone,detailed placement,-73.9,-400,-12.1,0.10,,3519,uncommitted working tree,2026-12-20
top-8-miss-counter,detailed placement,-7.6,-7.6,-10.7,0.10,,,5b86ade,2026-12-20
part-5-clock-tree,clock tree and global routing (detailed routing unfinished at landing),-23.5,-44.0,-16.6,0,5 (DRT pass 21),7254,working tree on 9dba4e7 and ff44a05,2026-12-20
top-9-clock-tree,clock tree (global routing unfinished at landing),-250.4,-74301,5.0,,,4100,working tree on ef07542 and 9b86195,2026-12-20
part-6-full-pass,synthesis to GDS and signoff (OPEN),2.8,0,-26.6,0,2 router + 2 deck (clock pin),7188,288b536 flow with 11c94c9 ECO and streaming,2026-12-20
top-10-stock-trunk,clock tree and global routing (34 overflows),-237.8,-3267.8,-25.0,34,,,288b536 flow with 11c94c9 floorplan,2026-12-20
top-11-clock-trunk,floorplan to GDS and signoff,-120.4,-2518,-59.1,0,0 router,,11c94c9 and 58d22c9,2026-12-20
part-7-registered-pick,global routing; detailed routing stopped (DRT-0255 at the clock pin off its track),-0.6,-0.6,8.0,0,,6369,9eec9a0,2026-12-20
top-12-strip-branch,global routing (trial on partition run 7 views),-367.2,,,0,,,9eec9a0 with c1996e1,2026-12-20
top-13-reset-band,global routing (trial on partition run 7 views),-373.9,-13963.7,,0,,,e31471b,2026-12-20
top-14t-two-reset-copies,global routing (trial on partition run 7 views),-171.4,,2.5,0,,,118de22,2026-12-20
part-8-scan-by-group,synthesis to GDS and signoff (FAIL before its pending rows; ECO round failed and left out),-41.9,-1970,-7.9,0,0 router + 0 deck,6325,00980e0,2026-12-20
top-14-final-views,synthesis to GDS and signoff without drc (ECO round stopped to land),-6.0,-11.1,-41.6,0,0 router,3866,553b666,2026-12-20
part-9-side-straps,detailed routing; ECO round failed (528 router violations); sign-off of ir/slack/electrical/clocks before the round,-103.7,-12430,-3.8,0,0 router (ECO round 528),,af81b39 (ECO from 7b91726),2026-12-21
top-15-eco,synthesis to GDS with the ECO round; sign-off without drc (SIGNOFF FAIL),-2.8,-2.8,-50.9,0,0 router,3958,f4f3798 (ECO script of 7b91726; sign-off from c505194),2026-12-21
part-10-resume-compare,global routing (detailed routing stopped; hold budget reworked),-30.1,,-36.7,0,,,6e31384,2026-12-21
part-11-pass-through-hold,synthesis to GDS with the ECO round and sign-off (FAIL before its pending rows: output setup -2.6 ps on the reset path; hold -5.3 ps at FF),-2.6,-9.0,-5.3,0,0 router + 0 deck,6411,51a06d7 (sign-off from 2c2357e),2026-12-21
top-17-split-trunk,"synthesis to GDS with the ECO round; sign-off without drc (SIGNOFF FAIL before its pending rows; open: setup -4.5 ps, hold -1.9 ps at FF, 1 slew pin, levels)",-4.5,-4.5,-1.9,0,0 router,3918,e9be37c (sign-off from 9533d8a),2026-12-21
part-12-core-margin,synthesis to GDS with the ECO round and sign-off (FAIL: hold -8.4 ps at FF on simd_op_ready; output setup met),6.8,0,-8.4,0,0 router + 0 deck,6378,8a1c77e (sign-off from 8a1c77e),2026-12-21
part-12e-eco-port-hold,second ECO round on a copy of run 12 with port hold in the round (routing stopped for time at 477 violations; no sign-off),6.8,,-8.2,,477 router (stopped),,4fbfa26,2026-12-21
part-12t-trunk-layers,global routing; trunk nets detailed-routed alone behind M2-M4 fences (trial of the trunk layer rule; full route stopped),,,,0,0 router (trunk nets alone),,8a1c77e,2026-12-21
top-18-margins,synthesis to GDS with the ECO round (finished in the next session) on partition run 12's views and sign-off without drc (FAIL: levels; slew open on 5 pins; setup and hold met),8.6,0,3.1,0,0 router,3962,8a1c77e (sign-off from 17999b2),2026-12-21
part-13-short-branch,synthesis to GDS with the ECO round and sign-off (SIGNOFF PASS; hold +4.4 ps at FF),6.1,0,4.4,0,0 router + 0 deck,6385,06cdbe8 (sign-off from c93a03c),2026-12-21
top-19-eco-limit,synthesis to detailed routing (0 violations) on partition run 13's views; ECO round stopped at its net limit (3137 nets; FLW-0975); no sign-off,-35.6,,-19.6,0,0 router before the ECO round,,651b293,2026-12-21
top-19t-clock-balance,clock tree stage again from top run 19's placement with the balancing target at the partitions' latency and a second round (slow skew 56.8 ps after balancing; stopped after the balancing),,,,,,,8d851c1,2026-12-21
top-20-balance,synthesis to GDS on partition run 13's views as written (no derates in their check values); resumed after the tree with the ECO margins of c521321; ECO round 895 nets; no sign-off,-40.0,,6.5,0,0 router after the ECO round,,8d851c1,2026-12-22
part-13v-view-derates,timing views of partition run 13 written again with the derates in their setup and hold values (at most 27.5 ps hold and 39.5 ps setup at SS),,,,,,,7c36f48,2026-12-21
top-21-view-derates,synthesis to GDS on partition run 13v's views and sign-off without drc (SIGNOFF FAIL: slack on 6 SIMD-input and SRAM endpoints; clock slew on 4 pins; electrical clean; levels passes); flat hold +5.1 ps,-24.4,-73.7,0.06,0,0 router,3968,7c36f48 (sign-off from cdd29ad),2026-12-22
top-21e-eco-sdc,second ECO round on top run 21 with the constraints read again on the extracted wires (202 nets; stopped in its routing for run 21f),-25.6,,-0.9,,,,cdd29ad,2026-12-22
top-21f-partition-skew,second ECO round on top run 21 (clock stages at u_part1 and u_part2; 188 nets; 28 hold buffers) and sign-off without drc (SIGNOFF PARTIAL: slack and clocks open on pending rows; 27 pass); flat hold +5.1 ps and setup -18.3 ps,-18.3,-48.1,2.3,0,0 router,3977,4669c8c (sign-off from 83a4b43),2026-12-22
part-13r-simd-margin,ECO round again on partition run 13's routed database with simd_pick and simd_op_ready at 825 ps in the round (third try: no rebuffering or buffer removal); the round's repair reached +3.8 ps setup and +2.9 ps hold at 825 ps; routing left 376 violations (269 on non-default-rule clock nets); no GDS,3.8,,2.9,,376 router,,f72c366,2026-12-22
part-13s-simd-margin,the same round from partition run 13's routed database before any round; hold repair left -7.8 ps (spare_count[1]); stopped in routing at 236 violations,6.7,,-7.8,,,,4361c5a,2026-12-22
part-13t-simd-margin,as run 13r with the tree's non-default rules taken off before routing; routing left 107 violations in the op queue by the queue SRAMs' read-data pins; no GDS,3.8,,2.9,,107 router,,d895aeb,2026-12-22
top-21t-leaf-split,ECO round again on top run 21f with a second leaf buffer among far registers (trial; hold -9.5 ps between the split group's leaves; replaced by moving registers to the nearest leaf),-15.0,,-9.5,,,,f72c366,2026-12-22
top-21g-leaf-regroup,"third ECO round on top run 21f (SRAM stages with hold repaired, 6 registers to nearer leaves; 160 nets) and sign-off without drc (SIGNOFF FAIL: hold -1.2 ps on one scan path, setup -14.7 ps on 3 SIMD inputs; clock slew 66.0 ps on 1 pin open; 27 pass); flat setup -3.7 ps, hold -1.2 ps",-14.7,-25.0,-1.2,0,0 router,3984.7,4361c5a (sign-off from d895aeb),2026-12-22
top-21h-branch-register,fourth ECO round on top run 21g (branch register to its nearest leaf; 30 nets); detailed routing at 0 violations when the machine was replaced; no closing figures or sign-off,-14.5,,-1.2,,,,34ed044,2026-12-22
part-14-simd-flow-margin,"synthesis to GDS with the ECO round, views and sign-off (SIGNOFF FAIL: setup -0.5 ps at SS on one align register; hold +4.2 ps); the flow repairs the pick inputs against 825 ps",-0.5,-0.5,4.2,0,0 router,6399,b64afc6 (sign-off from f50576c),2026-12-22
part-15-simd-eco-margin,synthesis to GDS with the ECO round and views (825 ps in the round only); round hold -7.7 ps; no sign-off,6.9,,-7.7,0,0 router,,7bde696,2026-12-22
top-22-new-build,synthesis to detailed routing on partition run 14's views; ECO round stopped at its net limit (1586 nets; FLW-0975); the round again from 8454af6 left 180 routing violations (FLW-0976); no GDS,-27.3,,-32.9,0,,,b64afc6,2026-12-22
part-16-short-skew-stage,"synthesis to GDS with the ECO round (a short useful-skew stage where a full one has no room), views and sign-off: SIGNOFF PASS ifu_part (28 passed)",4.1,0,4.2,0,0 router,6400,e090f9f (sign-off from 251f1ef),2026-12-22
top-23-eco-rounds,"synthesis to GDS on partition run 16's views with four ECO rounds (the fourth delays the SIMD inputs at the partition pins); sign-off: hold -1.5 ps at FF on 2 endpoints, setup +11.5 ps, clock slew 55.2 ps, drc and lvs pass",11.5,0,-1.5,0,0 router,3977,251f1ef (round 4 and GDS c32c240),2026-12-22
top-24x-port-hold-kept,"one ECO round on top run 23 after its third round: port-hold buffers keep 5 ps of setup (a list of faster cells) and are held through repair; sign-off slack group only: setup +5.7 ps, hold +2.1 ps",5.7,,2.1,0,0 router,,3fe0bab (round before commit; database of 251f1ef),2026-12-23
part-17-clean,"make signoff from a fresh clone (c89a937 for the partition, 3fe0bab for the rest): synthesis to GDS, views, sign-off: SIGNOFF PASS ifu_part (29 passed with the lock, from e059560); figures equal partition run 16's",4.1,0,4.2,0,0 router,6400,3fe0bab (sign-off from e059560),2026-12-23
top-24-clean,"make signoff from a fresh clone: synthesis to GDS on partition run 17's views with one ECO round (port-hold buffers that keep 5 ps of setup); SIGNOFF PASS ifu (30 passed, from e059560); own checks pass but the rule report's trunk segments (580 and 497)",5.8,0,1.4,0,0 router,3974,3fe0bab (sign-off from e059560),2026-12-23
part-18-trunk-stage,"the trunk stage (18 rounds) on partition run 17's routed database, then fill, GDS, views: rule report every rule met (trunk segments 0, from 580); SIGNOFF PASS ifu_part (29 passed with the lock); hold margin at FF 0.0 ps (4.2 in run 17)",4.1,0,0.0,0,0 router,6400,2e599db (stage; tree of 3fe0bab),2026-12-23
top-24t-trunk-trial,"the trunk stage alone on a copy of top run 24's routed database, 10 rounds: trunk segments 497 on 37 nets down to 82 on 6 (the south trunk under the M7 supply straps, two return-gate clocks); no sign-off",,,,,,,42887d9 to 2e599db (stage),2026-12-23
top-25-eco-crash,"the top on partition run 18's views: synthesis to detailed routing (42 min), then the route stage's ECO round crashed in OpenSTA's search (signal 11 in repair_timing after the port-hold passes), four times, one with one thread, one with the buffers taken out by OpenSTA's network edits; eco before: setup -70.6 ps, hold -21.5 ps; stopped",-70.6,,-21.5,,,,2e599db (flow; tree of 3fe0bab),2026-12-23
part-19-shift-mode,"make signoff from a fresh clone at 4d5159c, shift mode with scan_en free: synthesis to GDS, views, sign-off in both modes: SIGNOFF PASS ifu_part (29 passed with the lock, from 421112a); layout and functional figures equal partition run 17's; shift: 7,683 scan flops behind clock gates timed, hold +4.2 ps at FF",4.1,0,4.2,0,0 router,6400,4d5159c (sign-off from 421112a),2026-12-23
top-26-shift-mode,"make signoff from a fresh clone at 4d5159c on partition run 19's views, shift mode with scan_en free: synthesis to GDS with one ECO round, sign-off in both modes: SIGNOFF PASS ifu (30 passed with the lock, from 2332a2f, after 074a359 named shift in the crossing entries); layout and functional figures equal top run 24's; shift: 1,824 scan flops behind clock gates timed, hold +1.4 ps at FF; make check-shift passes on the written SDCs (236c760); own checks pass but the rule report's trunk segments (580 and 497)",5.8,0,1.4,0,0 router,3974,4d5159c (sign-off from 2332a2f),2026-12-23
part-20-trunk-stage,"the trunk stage (18 rounds) on partition run 19's routed database, then fill, GDS, views and sign-off: SIGNOFF PASS ifu_part (29 passed with the lock, build/signoff/ifu_part-20); rule report: every rule met, 0 trunk segments off (580 in run 19); hold at FF +0.025 ps (4.2 in run 19)",4.1,0,0.0,0,0 router,6400,447d507,2026-12-24
top-27t-trunk-trial,"from the clock tree on top run 26's placement (partition run 19's views), strip buffers above the straps with no tree below and gate roots beside their gates: the route stage's ECO round stopped in repair_timing (STA-2300 after the port-hold step); split into a port-hold round and repair rounds, three rounds ran; trunk stage from 469 segments on 41 nets to 31 on 5 after round 7 (82 on 6 in trial 24t); figures are the third round's own; no sign-off",6.2,,-0.7,,,,73fda75 and 9fce94c,2026-12-24
top-27-trunk-views,"synthesis to routing on partition run 20's views with the split ECO round (73fda75 and 9fce94c): the second round's repair_timing ran through where top run 25's crashed, and its routing of 1,123 nets then left 110 violations after a DRT-1231 retry, so the round failed (FLW-0976); no trunk stage or sign-off",-34.5,,-26.0,,,,73fda75 and 9fce94c,2026-12-24
top-28-strap-rows,"from the clock tree on top run 27's placement (partition run 20's views) at 56c8025, with trunk cells out of the M6 strap rows (82 moved, 5 left after the tree): in detailed routing at landing, no figures",,,,,,,56c8025,2026-12-24
part-21-make-signoff,"make signoff from a fresh clone (8ab32f1, moved to e1e3269 before the partition's ECO round): repeats partition run 19; the route stage's round left setup +0.6 ps and hold +4.2 ps with 0 routing violations; SIGNOFF PASS ifu_part in the clone (28 passed, no lock there; record 19 of 19) and in the checkout",4.1,0,4.2,0,0 router,6400,e1e3269,2026-12-25
top-29-trunk-trial-signoff,"make signoff's top on partition run 21's views with the trunk trial's steps on (e1e3269, as at 8ab32f1 but with the new ECO routing sessions and the tree's non-default rules off before each round routes): two rounds routed clean in their own sessions (round 2: 1,106 nets, setup +4.4 ps, hold +5.6 ps); sign-off failed clocks only: 69.2 ps of clock slew at TT at simd_live_q[0], 88 um from its strip buffer (limit 60); setup +5.0 ps, hold +5.9 ps",5.0,,5.9,,0 router,3953,e1e3269,2026-12-25
top-30-flow-of-record,"the top from synthesis at 2359869 (trunk trial off) on partition run 21's views through make signoff's top targets: repeats top run 26 (round 1: -34.4/-18.1 ps before, +4.9/+0.4 ps after, 1,647 nets, 0 routing violations); SIGNOFF PASS ifu (30 passed, lock compared, record 20 of 20 equal to run 26's) and SIGNOFF PASS ifu_part on partition run 21 in the checkout; rule report 580 and 497 as in runs 19 and 26",5.8,0,1.4,0,0 router,3974,2359869,2026-12-25
