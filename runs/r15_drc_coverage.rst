DRC coverage of both levels
===========================

The sign-off DRC runs the flow's KLayout deck on a draw of the die's 10 um
windows: 36 of the partition's 104 and 119 of the top's 595 on the final
layouts, and ``--seed`` draws others. scripts/drc_windows.py counts the
windows that several runs cover together. A run's files name no window, so
the script places each window clip on the tile whose area holds most of the
clip's shapes, requires every run's DRC to have passed on the same layout
(the run's recorded input hashes), and fails until the union covers the die.
Two tests show it passing on full cover and failing on gaps, a failed run,
an unfinished window and a run on another layout.

How the draws fall
------------------

On the partition of the previous outline, the ten draws of earlier rounds
and two more (seeds 10 and 11) covered 95 of its 130 windows. Any two runs
shared 16 to 26 of their 36 windows, where independent uniform draws would
share about 10, and the windows that hold many cells were drawn in most
runs, while the 58 windows without cells (over the register files, at the
die's edges) came up in about 7% of runs. The draws are weighted towards
the windows that hold cells.

Partition
---------

All draws below ran on the final partition layout (GDS sha256 b8616772),
each with its own ``--out`` and three or four cores, and all passed: the
whole run and seeds 1 to 18 and 40 to 45, 25 runs. Seeds 19 and 20 ran
after the count below and are not in it.

.. list-table::
   :header-rows: 1

   * - Runs, in this order
     - Windows covered together
   * - whole run
     - 36 of 104
   * - and seeds 1 to 5
     - 77
   * - and seeds 6 to 10
     - 83
   * - and seeds 11 to 15
     - 87
   * - and seeds 16 to 18
     - 90
   * - and seeds 40 to 45
     - 94

The ten windows still not covered are the band's outer corners (four), four
windows over the two inner macro columns, one over the right-hand column and
one at the outer edge. The last twelve draws added five windows.

Top
---

A run of the top's DRC takes about 20 minutes on four cores. At the rate of
the partition's draws, covering the 595 windows would take about 90 runs,
30 hours, which the sign-off command cannot serve in a working day. The
whole run on the final layout passed, with 119 windows. This stays open in
the pending list with a reason starting "tool:".

Whole die
---------

As the project's own check beside the draws, ``make drc-whole-part``
(scripts/drc_whole_die.py) runs the flow's deck over the partition's whole
GDS and fails on any marker outside the rules that the level's passing whole
sign-off run lists markers in. On the final partition it passed::

  drc_whole_die: PASS prf_part: 1859 markers, all in 9 stock rules, after 3418 s

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers, counted once a cell variant
   * - M4.S.5
     - 1,788
   * - M4.S.3
     - 24
   * - M4.S.4
     - 12
   * - V0.S.1
     - 10
   * - LIG.LISD.S.7
     - 8
   * - M1.S.2, V4.M5.AUX.2
     - 6 each
   * - LIG.S.4-5
     - 4
   * - V2.M3.AUX.2
     - 1

The deck ran 57 minutes on three threads, mostly on one core, and took
5.6 GB. Its stock set holds only the rules that the reference run's windows
broke, so a stock rule broken only elsewhere would fail it, which did not
happen. The deck names one rule without a name and joins name and
description for 18 others; the script maps them to the names that sign-off
uses, and that mapping is seen only on the real run. On the top, about six
times the area, the check was not run.

Second round
------------

The layouts are the same as above (partition GDS sha256 b8616772, top
726cdb44). Every draw below passed.

On the partition, seeds 21 to 52 ran, three at a time on three cores each,
about six minutes a run. The union over the whole run and seeds 1 to 52,
53 runs, is 102 of 104 windows. The last 18 draws added none. The two
windows left, c0r0 and c0r1, are the two lowest at the die's left edge.

.. list-table::
   :header-rows: 1

   * - Runs, in this order
     - Windows covered together
   * - as above, and seeds 19 to 25
     - 98 of 104
   * - and seeds 26 to 28
     - 100
   * - and seeds 29 to 34
     - 102
   * - and seeds 35 to 52
     - 102

The top's row was tried again with seeds 1 and 2, 15.5 minutes each on
four cores. They added 44 and 27 windows to the whole run's 119, for 190 of
595. The windows that come up lie mostly in the spine, where the top's own
cells are: 92 to 99 of each run's 119 lie in the nine window rows that the
spine spans. Over the partitions, which the top's placement holds as four
blocks, each run drew 20 to 27 of 442 windows, so covering them would take
over a hundred more runs. The row stays open with the reason
"tool:".

Whole die in tiles
------------------

The deck over the top's whole die, run hierarchically as on the partition,
had written 43 of its 272 rule outputs after half an hour, against the
partition's whole run in 57 minutes, and was stopped. The check now clips
the die into tiles of at most 20 um, each with 1 um of the layout around it,
runs the deck flat on each tile on one thread, several tiles side by side,
and keeps a marker when its centre lies in its tile's core. Cut shapes at a
clip's edge break width and enclosure rules there, and those markers lie in
the halo and are dropped. A rule that reads further than the halo (the
deck's latch-up rule reads 30 um) can only gain markers from the cut, so
the tiles can fail a clean layout but not pass a faulty one. A marker that
crosses a tile edge counts in each tile that holds a part of it.

.. list-table::
   :header-rows: 1

   * - Level
     - Tiles
     - Time
     - Result
   * - ``prf_part``, hierarchical (above)
     - 1
     - 3,418 s on three threads
     - PASS, markers in 9 stock rules
   * - ``prf_part``, tiles
     - 28
     - 296 s, six at a time
     - PASS, markers in the same 9 rules
   * - ``milo_prf``, tiles
     - 162
     - 1,765 s, six at a time
     - PASS, 404,297 markers in 13 stock rules

On the partition both runs list markers in the same nine rules. The three
M4 rules, whose markers lie in the partition's own cell, have the same
counts in both (1,788, 24 and 12). The rules inside library cells count
once a cell in the hierarchical run and once a placement in the tiles. The
top's markers lie in the 13 rules that its whole sign-off run lists::

  drc_whole_die: 162 tiles ran in 1765 s
  drc_whole_die: PASS milo_prf: 404297 markers, all in 13 stock rules, after 1765 s

So every window of both levels has now been checked by the flow's deck,
with no marker outside the stock rules: the partition's 102 windows by
sign-off draws and all 104 by the tiles, and the top's 595 by the tiles
and 190 of them by sign-off draws as well. The sign-off draws themselves
still leave 2 windows of the partition and 405 of the top unchecked, and
those stay in the pending list.
