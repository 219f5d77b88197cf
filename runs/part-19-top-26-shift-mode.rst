Partition run 19 and top run 26: shift mode with every register clocked
=========================================================================

:stage: both levels from a fresh clone to GDS, sign-off in both modes,
        own checks, simulations and hand-off views, in one ``make signoff``
:commit: 4d5159c (clone of the repository in
         /var/cache/walensee-ifu/clean26/src, ``SIGNOFF_JOBS=8``, build
         folder /var/cache/walensee-ifu/clean26/build, started 17:54);
         sign-off again in the checkout on the same databases, the
         partition from 421112a and the top from 2332a2f;
         ``make check-shift`` from 236c760 on views written from 2332a2f
:date: 2026-12-23

Cause
-----

Both SDCs held ``scan_en`` at 1 by case analysis in shift mode. The same
net drives the SE pin of every clock gate, and with SE at 1 OpenSTA drops
the gate's only rising CLK-to-GCLK arc, so no register behind a gate was
clocked in shift. Sign-off's shift mode and the hand-off's shift SDCs
therefore left those registers without setup or hold checks on D and SI,
and the next flop of each chain unconstrained. ``scan_en`` itself was timed
in no mode.

Change
------

- Shift mode leaves ``scan_en`` free at both levels (4d5159c), with a
  quarter of the 10 ns shift period as its input budget like the other
  ports. Every clock gate then passes the clock, and the flops' D and SI
  inputs, the scan flops' SE pins and the gates' SE pins are all timed at
  the shift period. Functional mode still holds ``scan_en`` at 0, and the
  flow's mode, which the layout is built with, is unchanged, so the layout
  repeats partition run 17 and top run 24.
- The flat timing check reads the SDC's shift mode as it stands, in place
  of its own walk down the enable tree.
- ``make check-shift`` (bf53e35) reads each level's written shift SDC in a
  plain OpenSTA session on the hand-off netlist and parasitics, at SS and
  FF. It fails when a register behind a clock gate or an SE pin has no timed
  path or an endpoint is unconstrained. ``make check-shift-bad`` adds the
  old case analysis to the partition's written SDC, and the check must
  fail.
- The top's ``[[crossing]]`` entries also name the shift mode (074a359):
  with ``scan_en`` free, shift mode sees the functional paths, and the top's
  sign-off in the clone failed crossings with 240 unlisted crossings in
  shift (the reset synchronizers, the ring handshakes and the held copies,
  which the same entries list in functional mode).
- ``make signoff`` leaves the trunk stage out unless
  ``SIGNOFF_TRUNK_ROUNDS`` is given (4d5159c), since the stage is not
  finished at the top. This pair is therefore built as partition run 17
  and top run 24 were.

Layout
------

The layout repeats partition run 17 and top run 24: each ECO round printed
the same figures, and sign-off's layout figures are equal::

    partition  eco before: setup WNS -16.6 ps, hold WNS -10.2 ps
    partition  eco after:  setup WNS 0.6 ps, hold WNS 4.2 ps
    top        eco before: setup WNS -34.4 ps, hold WNS -18.1 ps
    top        port hold: 60 delay buffers kept, 1 pins left to repair for their setup slack: u_part1/simd_op_ready
    top        eco after:  setup WNS 4.9 ps, hold WNS 0.4 ps

Times at eight threads, slower than in the run of record: partition
synthesis to views 118 minutes (17:54 to 19:52; 75 in run 17), partition
sign-off 15, top synthesis to GDS about 100 minutes.

Partition sign-off
------------------

In the clone (4d5159c) the partition failed only ``record``: one exception
where two were recorded (the case analysis is gone) and 48,834 timed
endpoints where 39,336 were (the registers behind the gates now count).
421112a recorded both, and sign-off in the checkout then passed
(build/signoff/ifu_part, ``-j 6``)::

    SIGNOFF PASS ifu_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=============================  ================  =================
partition, sign-off            functional        shift
=============================  ================  =================
setup at SS                    +4.1 ps           +4,874.9 ps
hold at FF, SS, TT             +4.2, +24.9,      +4.2, +24.9,
                               +13.6 ps          +13.6 ps
=============================  ================  =================

The worst shift hold path at FF is the functional one (the low queue
SRAM's ``waddr_in[1]``). Sign-off's own shift hold report at FF
(``timing/shift/FF/hold.rpt``, fourth path) ends at the SI pin of an align
line register behind its line's clock gate, in the full clock path::

    Endpoint: u_align/g_wave[3].g_line[0].line[147]$_DFF_P_
    ^ clkbuf_leaf_7_clk_core/Y (BUFx24_ASAP7_75t_SL)                         0.0786
    ^ u_align/g_wave[3].g_line[0].u_gate/u_icg/GCLK (ICGx5_ASAP7_75t_SL)     0.0935
    ^ clkbuf_leaf_15_u_align/g_wave[3].g_line[0].line_clock/Y (BUFx24_...)   0.1552
    ^ u_align/g_wave[3].g_line[0].line[245]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L) 0.1564
    v u_align/g_wave[3].g_line[0].line[245]$_DFF_P_/QN                       0.1915
    v u_align/g_wave[3].g_line[0].line[147]$_DFF_P_/SI                       0.1922
      (capture) ... u_gate/u_icg/GCLK ... line[147]$_DFF_P_/CLK              0.1949
                                        0.0053   slack (MET)

Its slack table (``timing/shift/SS/sta.tsv`` and ``FF/sta.tsv``) times
``scan_en`` to 9,498 SE pins at SS, the 9,447 scan flops' and the 51 clock
gates', the worst at +6,798.9 ps (``u_align/g_wave[8].g_line[0].u_gate/u_icg/SE``;
+6,819.2 ps at a flop, ``u_op_queue/spare_count[2]``), and gives a hold
slack at FF for all 9,447 SI pins. ``constrained`` (check_setup clean)
passes in both modes.

Top sign-off
------------

In the clone (4d5159c) the top failed ``record``, ``levels`` (the clone's
partition report said FAIL) and ``crossings``. ``record``: 29,919 timed
endpoints where 25,242 were recorded, 1,576 endpoints under exceptions
where 960 were (the crossings' bounds now also cover functional paths in
shift) and nine exceptions where ten were. ``crossings``: in shift mode 240
crossings had no entry, the same reset synchronizers, ring handshakes and
held copies that the entries list for the functional mode. 074a359 named
the shift mode in those entries (crossings then passed on this database in
a run of its own, build/signoff/ifu-crossings), and 2332a2f recorded the
figures. Sign-off in the checkout (build/signoff/ifu, ``-j 8``, with the
partition's report of 421112a in place)::

    PASS  slack        36 of 36 items passed, 133 s
    PASS  crossings    7 of 7 items passed, 184 s
    PASS  constrained  19 of 19 items passed, 634 s
    PASS  drc          3 of 3 items passed, 2043 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ifu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================  ================  ===================
top, sign-off                  functional        shift
=============================  ================  ===================
setup at SS                    +5.8 ps           +2,802.8 ps
hold at FF, SS, TT             +1.4, +22.2,      +1.4, +22.2,
                               +12.6 ps          +12.6 ps
=============================  ================  ===================

The worst shift setup path is ``scan_en`` into ``u_part3``'s ``scan_en``
pin (the partition view's setup arc), the sixth path of sign-off's own
shift setup report (``timing/shift/SS/setup.rpt``) is ``scan_en`` to the
SE pin of ``u_icache.g_return[3].data_q[134]``, +3,103.2 ps, and the slack
table times ``scan_en`` to 4,673 SE pins (4,666 flops, 7 gates). The worst
shift hold path at FF is the functional one (``simd1_op_ready`` into
``u_part1``). The five paths of the shift hold report at FF end at no
register behind a gate; the worst such endpoint in the slack table is
``u_icache.g_fill[0].beat_q[85]/SI``, +7.1 ps, whose whole path is in the
plain session below.

Plain timing session on the written shift SDCs
-----------------------------------------------

``make handoff check-handoff check-shift check-shift-bad`` from the
checkout (2332a2f; the check at 236c760, see below) wrote the 22 views of
partition run 19 and top run 26 into build/handoff-26 and read each
level's written shift SDC in a plain OpenSTA session
(build/handoff-26/shift/*.rpt)::

    ifu_part  clock gates 51, scan flops behind them 7683, scan flop SE pins 9447, clock gate SE pins 51
    ifu_part  SS: setup 4874.9 ps, hold 24.9 ps; FF: setup 4910.0 ps, hold 4.2 ps; unconstrained endpoints 0
    ifu       clock gates 7, scan flops behind them 1824, scan flop SE pins 4666, clock gate SE pins 7
    ifu       SS: setup 2801.9 ps, hold 22.2 ps; FF: setup 4603.1 ps, hold 0.4 ps; unconstrained endpoints 2
      u_core_reset_sync.u_sync.stage1$_DFF_P_/D: allowed (flat timing's list), timed by its path exception, slack 9884.5 ps
      u_ring_reset_sync.u_sync.stage1$_DFF_P_/D: allowed (flat timing's list), timed by its path exception, slack 9975.0 ps
    ifu_part_slow: PASS  shift mode times every gated register and SE pin
    ifu_part_fast: PASS  shift mode times every gated register and SE pin
    ifu_slow: PASS  shift mode times every gated register and SE pin
    ifu_fast: PASS  shift mode times every gated register and SE pin
    check-shift: fails as it must: FAIL  7683 of 7683 SI pins of registers behind a clock gate have no timed min path, ...

Every SI pin of a register behind a gate has a timed hold path and every SE
pin a timed path from ``scan_en``. The partition's worst gated hold path at
FF is the one sign-off reports (+5.3 ps, ``line[147]``). The top's, from
the written SDC, runs through the fill gate::

    ^ clkbuf_leaf_1_clk_core_top/Y (BUFx24_ASAP7_75t_L)                       188.6
    ^ u_icache.g_fill[0].u_gate.u_icg/GCLK (ICGx5_ASAP7_75t_L)                215.0
    ^ clkbuf_leaf_6_u_icache.g_fill[0].u_gate.gclk/Y (BUFx24_ASAP7_75t_L)     290.6
    v u_icache.g_fill[0].beat_q[74]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)           322.5
    v u_icache.g_fill[0].beat_q[85]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)           322.7
      (capture through the same gate) beat_q[85]$_DFF_P_/CLK                  339.6
                        7.1   slack (MET)

and sign-off's slack table at FF gives that endpoint +7.1 ps too (+7.118 ps
in ``timing/shift/FF/sta.tsv``). ``scan_en`` reaches the worst flop SE pin
(``u_icache.g_return[3].data_q[134]``) with +3,102.4 ps at SS (sign-off:
+3,103.2 ps) and the return gate's SE with +3,945.3 ps (sign-off:
+3,946.2 ps).

The top's first check-shift run (2332a2f) failed on the two reset
synchronizers' first stages, which check_setup calls unconstrained because
the reset pins carry no clock; they are bounded by ``set_max_delay`` alone
in every mode, and the flat timing check allows them by its list.
236c760 lets the check take that list and pass them only where a timed path
under their exception reaches them; the run above is from 236c760 on the
same views. The top's worst hold in the plain session is +0.4 ps at FF on
the functional mode's endpoint, 1.0 ps below sign-off's +1.4 ps on its own
extraction; the ECO round's own figure was +0.4 ps too.

Own checks, simulations and hand-off
------------------------------------

The clone's own checks (4d5159c), with the flat check reading the
SDC's shift mode::

    func   slow   setup WNS    4.1    hold WNS 22.2
    func   fast   setup WNS  157.2    hold WNS  0.5
    shift  slow   setup WNS 2813.6    hold WNS 22.2
    shift  fast   setup WNS 4563.6    hold WNS  0.5
    skew          79.8 ps, limit 100
    insertion    548.1 ps, limit 600
    pass  utilization    47.9%
    FAIL  trunk segments off        580  on 62 nets (partition)
    FAIL  trunk segments off        497  on 37 nets, the farthest 67.429 um from a pin (top)
    pass  reserved M7 segments and vias 0, listed cells unpadded 0, at both levels
    SCAN PASS: 8 chains, 9447 flops, 1437 shift cycles
    SCAN PASS: 36 chains, 42454 flops, 1709 shift cycles
    XSIM PASS (RTL and gate-level unit)
    every bad input fails as it must

The flat check counts two unconstrained endpoints in every session, the
allowed reset synchronizer stages. ``make signoff`` ended with exit 1 on
``signoff ifu_part``, ``signoff ifu`` (both mended as above) and ``own
checks`` (the rule report's trunk segments, which stand in
``signoff/pending``). The clone's ``make handoff check-handoff`` at
4d5159c, which has no check-shift, ran after these; the hand-off views of
record are build/handoff-26 above.

Local CI (``.ci/run`` in a fresh clone, empty HOME): 11 passed, 0 failed
at 2332a2f, and again at 757f918.

Not done in this run: the trunk stage (``SIGNOFF_TRUNK_ROUNDS`` not given),
new layout pictures (the layout is that of partition run 17 and top run
24, whose pictures are in ``runs/``).
