Clock balance at both corners
=============================

Release 1.0 balanced the spine's registers to the partitions' at SS, and
flat timing put them 12.3 to 14.4 ps after the partitions' at FF (record
"Clock balance across corners"). This record measures where each tree's
delay lies, names the cause, and gives the layouts that fixed it. The
partition is the one of record "Partition min budgets and hold
attribution" (726 hold buffers), unchanged through every layout below;
only the top's clock-tree stage and what follows it changed.

How the figures were taken
--------------------------

- Flat clock arrivals: ``scripts/flat_timing.py`` with the clock options of
  ``make flat-timing``, on the final netlists and DEFs of both levels. The
  parasitics are the sign-off command's extraction, run outside it: the
  open timer's extraction of each final DEF with the kit's rules and via
  resistances (the partition's views' parasitics branch), which equals the
  sign-off SPEF in all 12,847 nets of the partition (record "Hand-off
  models from the sign-off extraction"). Each row is one layout; the
  mean of each group's register clock pins is given, the spine's against
  the four partitions'.
- Cell and wire shares: a script in the router's timer on the same layouts
  and parasitics walked the clock path of every tenth register (270 of the
  spine's, 261 of a partition's) from the register up to the spine's tap
  or the partition's clock pin, and summed the cells' delays (input to
  output arrival) and the wires' (driver output to load pin) at each
  corner. That script was not kept in the repository; the figures are
  copied from its output.
- The "estimate" is the clock-tree stage's own figure, on placement
  parasitics with the clock wires timed on M5.

The cause
---------

On the first layout of this release, built with the release 1.0 balance
(delay cells ahead of the spine's tap and buffers after it):

.. list-table::
   :header-rows: 1

   * - Tree (from its tap or clock pin)
     - Cells SS
     - Cells FF
     - FF/SS
     - Wire SS
     - Wire FF
   * - spine, tree builder's own cells (125 SLVT, 33 LVT, 20 RVT)
     - 159.4
     - 89.4
     - 56%
     - 29.4
     - 30.0
   * - partition (208 RVT, 36 SLVT)
     - 234.2
     - 117.3
     - 50%
     - 22.9
     - 22.7

The tree builder, left to pick, built the spine's tree from SLVT and LVT
buffers, whose delay keeps 56% of its SS value at FF against 50% for the
partitions' RVT trees; the spine's longer wires, whose delay does not
scale with the corner, add to that. A tree balanced at SS therefore stays
late at FF. Delay cells ahead of the tap moved the spine's tap 78 ps after
the partitions' taps at SS, against the plan's limit of 15 ps on the tap
spread.

The layouts
-----------

Spine mean against each partition's mean, in ps (positive: the spine is
later); flat setup at SS and hold at FF over func and shift, in ps; the
top's hold buffers at the end of routing.

.. list-table::
   :header-rows: 1

   * - Layout
     - Spine vs partitions SS
     - FF
     - Taps spread SS
     - Flat setup SS
     - Flat hold FF
     - Top hold buffers
   * - 1: release 1.0 balance, tree builder's cells, one delay cell ahead of
       the tap and one buffer after it
     - +11.4 to +14.0
     - +16.9 to +19.2
     - 78.3
     - +23.42
     - -2.22
     - 1,330
   * - 2: spine trees from RVT buffers and inverters, delays only after
       the tap (three BUFx12f)
     - -11.2 to -7.0
     - +0.5 to +4.5
     - 4.2
     - +5.30
     - +4.72
     - 1,305
   * - 3: the delay next to the tap sized over the RVT buffers (BUFx6f)
     - -0.3 to +3.0
     - +2.3 to +5.5
     - 3.7
     - +19.21
     - +7.58
     - 1,326
   * - 4: one delay fewer or more tried too (BUFx12f, BUFx4f)
     - -6.6 to -2.7
     - -3.8 to -0.2
     - 3.9
     - +11.67
     - +5.48
     - 1,314
   * - 5: the two delays nearest the tap sized together (BUFx10, BUFx4f)
     - -0.5 to +2.2
     - -0.8 to +1.8
     - 4.4
     - +9.96
     - +2.94
     - 1,312
   * - 6: as 5, the ECO rounds' port budgets picked on the extracted wires
     - -0.5 to +2.0
     - -0.9 to +1.6
     - 4.4
     - +10.47
     - +9.93
     - 1,313
   * - 8: gates and gated trees RVT too, held during the spine's build;
       targets of layout 5
     - -9.2 to -6.3
     - -3.7 to -0.9
     - 3.9
     - -2.02
     - +10.05
     - 1,258
   * - 9: as 8, targets measured on layout 8 (one BUFx10)
     - -2.3 to +0.9
     - -1.0 to +2.2
     - 4.4
     - +5.16
     - +6.94
     - 1,260

Layout 7 (clock gates and the tree builder's root and cluster cells
asked as RVT) is left out: the spine's build still resized 104 cells of
the gated trees to SLVT, which layout 8 stopped by holding them.

On layout 9 the spine's tree, from its tap, has cells of 234.0 ps at SS
and 119.6 at FF (51%) and wires of 21.1 and 21.4 ps, against the
partition's 234.2, 117.3 (50%), 22.9 and 22.7: both trees now scale alike,
and all 306 of the top's clock buffers are RVT. Flat insertion is 366.5
to 454.0 ps at SS and the skew over both levels 87.6 ps; the four
partition taps and the spine's tap lie within 4.4 ps at SS and 3.8 ps at
FF. axi_clk's registers at the left end stand within 1.3 ps of clk's at
SS and 2.6 ps at FF (the stage's estimate).

Layout 5's hold miss, at ``scan_in[24]`` into
``u_rename.u_commit_map.commit_map[127]``, was the router's: read before
the parasitics, the top's constraints picked a reference register for the
port budgets that stood about 5 ps off the extracted mean, and the repair
took the path for 6.85 ps against a margin of 8 where flat timing read
2.94. Layout 6 reads the constraints again after the parasitics in each
ECO round and in the final report.

The stage's estimate against the routes
---------------------------------------

The stage balances on placement parasitics, and each target allows for the
difference to flat timing of the routed layout (spine against the
partitions' mean, estimate minus flat, in ps):

.. list-table::
   :header-rows: 1

   * - Tree make-up
     - Layouts
     - SS
     - FF
   * - main tree RVT, gated trees the tree builder's
     - 2 to 6
     - 9.3, 11.3, 12.2, 12.2
     - 7.5, 9.1, 8.6, 8.7
   * - every tree RVT
     - 8, 9
     - 17.4, 18.1
     - 12.9, 13.2

The difference holds within about 1 ps while the tree's make-up stays, and
moves when it changes, so it is measured again with each such change. The
targets in flow/clock_tree.tcl are those of the last row.

Targets
-------

- Spine's mean register arrival within 5 ps of each partition's at SS and
  at FF: met on layout 9 (2.3 and 2.2 ps).
- Taps within 15 ps at both corners: met (4.4 and 3.8 ps).
- Flat hold at FF at least +5 ps and setup at SS at least +5 ps: met on
  layout 9 (+6.94, +5.16); the sign-off run of the chosen layout gives the
  final figures (record "Release 1.1").
