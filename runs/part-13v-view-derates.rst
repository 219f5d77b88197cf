Partition run 13v: timing views with the derates
================================================

:stage: timing views only (``make part-abstract``), from partition run 13's
        final database, unchanged
:commit: 7c36f48 (tree in build/src/part-13v), in build/part-13v, a copy of
         build/part-13 whose three Liberty views were written again
:date: 2026-12-21

Flat timing of partition run 12 with top run 18 missed hold by 3.3 ps at FF
on 18 return-bus endpoints in ``u_part0``, where sign-off on the views had
read +3.1 ps at worst. The path through ``fill_ret_data[86]`` was timed
three ways at FF (probe in build/probe/pinunc):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - how
     - hold value at the pin (data falling)
   * - the view as written (``write_timing_model``)
     - 117.3 ps
   * - the partition's own session, with the SDC's derates
     - 129.3 ps
   * - flat timing of the unit (clock at the register less the pin's
       arrival, plus the register's hold time)
     - 129.5 ps

Read at the top on the view, the path held by +8.8 ps; flat, it missed by
3.3 ps.

``write_timing_model`` wrote 117.3 ps with the derates set and with them
removed, and the view without derates is identical to the one with them:
the model leaves the 5% derates (10% on the SRAMs) out of the value that it
folds from the partition's clock tree (late) and its input path (early).
The top derates the view's delay arcs itself, but not its check values, so
every input of the partition read up to the derates' share better on the
views than flat.

``derate_view_checks`` (the views' common script for timing views) now
raises each setup and hold value of a written view by what the derates cost
on that pin, measured in the session that wrote it: the pin's worst check
slack with and without the derates, each taken back to the value it implies
(the input delays count from a reference register whose clock the derates
move too). No value is lowered. Written again from partition run 13's
database, the views changed as follows (the database, GDS and LEF are
unchanged; their checksums match build/part-13)::

    slow: view derates: 1380 check values on 345 pins raised, at most 27.5 ps (hold) and 39.5 ps (setup); 0 changes below zero left out
    typ:  view derates: 1380 check values on 345 pins raised, at most 20.5 ps (hold) and 30.8 ps (setup); 0 changes below zero left out
    fast: view derates: 1380 check values on 345 pins raised, at most 16.8 ps (hold) and 26.4 ps (setup); 0 changes below zero left out

.. list-table:: ``fill_ret_data[86]``, data falling
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - view
     - hold, run 13
     - hold, run 13v
     - setup, run 13
     - setup, run 13v
   * - slow
     - 132.9 ps
     - 150.1 ps
     - -94.8 ps
     - -78.0 ps
   * - typ
     - 123.8 ps
     - 136.8 ps
     - -95.8 ps
     - -83.1 ps
   * - fast
     - 118.4 ps
     - 129.2 ps
     - -94.8 ps
     - -84.4 ps

On partition run 12's database the corrected fast value of the same pin is
128.0 ps, 1.5 ps below flat timing's 129.5 ps; the rest is the clock's real
slew at the partition's pin and the top's driver, which the view's scalar
values do not carry. The hand-off's timing views of the top take the same
step (top run 18 on partition run 12's views, fast: 2,472 values on 618 pins,
at most 26.0 ps hold and 120.4 ps setup, the latter on ``scan_en``); the two
reset inputs, whose only paths are under path exceptions, keep the tool's
values and are listed by the script.

Top run 21 is built on these views.
