Partition run 18: the trunk stage on partition run 17's routed database
=======================================================================

:stage: partition: the new trunk stage (``make part-trunk``) on the routed
        database that partition run 17's ECO round left, then fill, GDS,
        views and sign-off
:commit: the stage as in 2e599db (rounds 1 to 16 through ``make
         part-trunk`` with 16 rounds, rounds 17 and 18 by the same ORFS
         ``run`` command); tree in /var/cache/walensee-ifu/run25/src (a copy
         of the clean run's tree at 3fe0bab with the stage's files), 8
         threads; sign-off from 2e599db in the checkout (``-j 3``,
         build/signoff/ifu_part-18)
:date: 2026-12-23

Cause
-----

The rule report of partition run 17 counted 580 clock trunk segments off
M5-M6 on 62 nets. Trial 12t (runs/part-12t-trunk-layers.rst) had found them
to be off-guide detours on M4 between tree buffers that stand side by side,
which the detailed router takes because its cost has no layer preference,
and had left 184 after routing the trunk nets alone behind fences with
windows around every trunk pin: the nets still ran through each other's
windows.

The stage
---------

``flow/common/trunk_reroute.py`` runs after the ECO rounds on the routed
database. It picks every trunk net with a shape below M5 more than 0.9 um
from its own pins (66 nets here) and routes them again in rounds, each a
session of its own. In a round's copy of the database every other signal
net is set aside (pins disconnected, made special) and its wires stand as
obstructions; M2-M4 are obstructed except in a window of 0.4 um around each
pin of the round's nets. A round takes only nets whose windows keep 0.1 um
apart, so no net can pass through another's windows. A net whose new wires
keep within the reach and have no routing violation is copied into the
stage's database; the others keep their old wires and try again, with a
window 0.2 um wider each time, up to 0.8 um.

What was tried on the way, on the same database:

- All 66 nets in one round with shared windows: 43 kept; the other 23 ran
  through neighbours' windows (up to 8.2 um from their pins).
- A second round in the same session as the first: 900 violations on M1
  that did not fall, for a cause not found. In a session of its own the
  same round routed clean, so every round is a session of its own.
- Windows cut apart between all pins of the first round's 66 nets: 27
  violations that the router could not remove, and it was killed at 40 GB.
- Rounds of non-touching nets but the waiting nets left connected: 1,932
  violations against their old wires on the fenced layers. Fixed: every net
  not in the round is set aside.

The run (logs ``5_2_trunk_<round>.log``)::

    round 1: 188 trunk nets, 66 reach farther than 0.9 um; 16 of 66 nets; routed in 390 s, 1 violations; 15 nets kept, 1 left (1 for violations)
    round 2: 51 reach farther; 11 of 51 nets; routed in 261 s, 0 violations; 10 nets kept, 1 left
    round 3: 41; 10 of 41; 217 s; 8 kept, 2 left
    round 4: 33; 8 of 33; 246 s; 7 kept, 1 left
    ...
    round 16: 3; 2 of 3; 180 s; 1 kept, 1 left
    round 17: 2; 1 of 2; 108 s; 1 kept
    round 18: 1; 1 of 1; 113 s; 1 kept

The nets of the align stage's line clocks, whose leaf buffers stand in
columns, took one or two a round from round 9 on. The stage took 58 minutes
at eight threads (06:19 to 07:17). The make loop then had 16 rounds; the
last two ran by hand with the same command, and the loop has 32 since.

The rule report of the final database (``scripts/rule_report.py``, with top
run 24 for the M7 frames)::

    pass  reserved M7 segments        0
    pass  reserved M7 vias            0
          clock nets from clk_core: 1130, of which 188 trunk nets and 942 leaf nets; trunk layers M5-M6
    pass  trunk nets unrouted         0
          pin access: 10900 shapes below M5 within 1.0 um of a pin, the farthest 0.899 um (delaynet_7_clk_core M4)
    pass  trunk segments off          0
    pass  listed cells unpadded       0
    every rule met

GDS
---

The first sign-off failed LVS: 94,544 cells not at their place in the GDS.
The work folder had been copied from the clean run's build folder, which
was reached there through a link one folder shallower, and the KLayout tech
file's LEF paths count up from the DEF's folder: KLayout found no LEF macro
(179 "Macro not found" warnings in ``6_1_merge.log``) and placed every
mirrored cell one row off. The tech file and both GDS files were written
again in place, and the views' checksum list with the new GDS. A run from a
clean checkout writes the tech file where it runs, so this is no flow
defect; a work folder copied to another depth needs a new tech file.

Sign-off
--------

``signoff run signoff/ifu_part.toml -j 3 --out build/signoff/ifu_part-18``
(22 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 91 s
    PASS  slack        36 of 36 items passed, 286 s
    PASS  routing      6 of 6 items passed, 813 s
    PASS  drc          3 of 3 items passed, 1297 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ifu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against partition run 17: setup slack 4.10 ps (4.14), hold slack 0.03 ps
(4.17), wire length 283,348 um (283,273), power 44.03 mW (44.03). The worst
hold path is a scan shift step inside ``u_align/g_wave[10].g_line[0]`` at
FF, whose capture leaf now arrives 40 ps after the launch leaf. The stage
moves only trunk wires, so the ECO rounds before it do not see this.

Not done
--------

- No top has been built and signed off on these views in this session.
  Top run 25 was started on them (``make top-route``, then the ECO rounds,
  the trunk stage and the final stage) and had not reached routing when the
  session's work landed.
- The hold margin at FF fell from 4.2 ps to 0.0 ps. A further ECO round
  after the trunk stage was not run.
- The rule report was not written as a hand-off file with its generator
  and run on its first line.
