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
