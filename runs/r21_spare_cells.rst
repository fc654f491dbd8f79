Spare cells
===========

Release 1.2 adds groups of spare cells to both levels, so that a late
change of function can be made in metal alone. The plan's section "Spare
cells" gives the group's contents and how each cell is held. This record
gives the rounds that set where the groups stand and how their flops are
clocked, with the figures of each. The RTL, the bench and the outlines are
those of release 1.1.

How the figures were taken
--------------------------

- Spares: ``make spares-part`` and ``make spares-top`` (``scripts/spares.py``)
  on each level's final DEF. Reach is the distance from a logic cell's
  centre to the centre of the nearest complete group. Logic cells are all
  standard cells but fill, taps, the spares and the clock trees' buffers and
  inverters.
- Clock figures of a stage: the stage's own log (the tree builder's
  latency, the lead of the register files or banks, the spine's balance),
  on placement parasitics.
- Routed figures: the stage summaries in ``build/LEVEL/reports``, on the
  router's extraction.
- Power: the whole sign-off run of the partition, split by
  ``make power-breakdown-part``.

Every layout below was built by the flow of its commit from the release
1.1 RTL; the scratch probes of the tree builder were run on the
placement of the layout they name and were not kept.

Where the groups stand
----------------------

The planner (``flow/spares.py``) takes the placed cells, the ports, the
rows, macros and fences, and picks group centres among the logic cells and
the rows next to the ports. It first puts the extra groups at the centres
of the logic most likely to change, then adds the place that reaches most
of the cells still uncovered, until every cell lies within the reach less
1.5 um. It plans on the placement of the placement stage, before
legalization, and the stage legalizes and fixes the groups.

.. list-table:: Planning rounds
   :header-rows: 1

   * - Round
     - Change
     - Partition
     - Top
   * - 1
     - groups after global placement, 2.5 um taken off the reach
     - 29 groups, about 2.8% (near the 3% bound)
     -
   * - 2
     - 1.5 um taken off, extra groups first
     - 25 groups, 2.45%; 7 clock and port buffers at the bottom edge beyond
       15 um
     -
   * - 3
     - the pins covered too, groups allowed inside the write-back feet's
       fences
     - 27 groups, 2.65%, worst 14.16 um, PASS
     - 41 groups; a group at the channel's mouth scattered over six rows
       (3.22 um from its centre), a clock buffer of a strip tree 24.5 um
       from a group, and a group 5.6 um from the rename input logic
   * - 4
     - crowded places (cells over 60% of a 2.5 um circle) left out, clock
       trees' cells not counted as logic
     -
     - 432 rename output buffers at the left edge beyond reach
   * - 5
     - planned after the top's pull of the checkpoint words, crowded places
       taken only where no other serves
     -
     - 43 groups complete; 27 slew buffers of repair at the band's top left
       corner beyond reach (24.4 um)
   * - 6
     - the rows within 5 um of the logic covered too
     - 28 groups, 2.744%, worst 13.25 um, PASS
     - 46 groups, 2.20%; 560 rename output buffers beyond reach, since no
       group could stand within 6 um of the rename input logic
   * - 7
     - a group may come within 3 um of the rename input logic
     - unchanged: 28 groups, 2.744%, worst 13.25 um, PASS
     - 45 groups, 2.156%, worst 18.43 um, none within 3 um of the rename
       input logic, PASS

Round 5 moved the top's planning behind the word pull. Planned before it,
four groups stood in the channel between the checkpoint banks, which the
pull then filled with words. The words spread around the fixed groups,
the checkpoint gates' trees came out 13 to 28 ps later (152 ps against
124 ps for the largest), and the spine's registers, which are balanced to
the latest gated tree, 45 ps behind the partitions' at SS. Planned after
the pull, the spine needs one delay after its tap again, as in release
1.1, and its registers are balanced to within the targets.

The spare flops on the clock
----------------------------

.. list-table:: Clock rounds
   :header-rows: 1

   * - Round
     - Change
     - Result
   * - A
     - spare flops among the sinks, spares fixed while the tree is built
     - partition: macro lead 83 to 87 ps routed, since only the port was
       early enough to feed the register files' trees; top: spine tap
       20.8 ps from the partitions' taps, spine registers 35 ps late
   * - B
     - register files' feed delayed and its root sized toward the 65 ps
       lead; the strips' spare flops on trees of their own
     - partition lead 60 to 63 ps at the tree stage; top strips within
       6.2 ps of the spine's mean at SS
   * - C
     - probe on one partition placement: the tree builder with the spares
       fixed, released, with and without the spare flops
     - fixed: 306 buffers, 362 to 373 ps, depth 9 to 10; released: 286,
       282 to 292 ps, depth 7 to 8; released with spare flops: 272 to
       288 ps; so the spares are released while the builder runs
   * - D
     - spare flops joined to the nearest leaf after the tree is built
     - rejected: only 28 leaves are ungated, and spare flops far from them
       arrived 130 ps late (412 ps against a mean of 282 ps)
   * - E
     - spare flops built into the tree, leaves of up to 28 registers in the
       partition
     - 175 partition tree buffers against 286, latency 253 to 270 ps
   * - F
     - the top's first complete layout, flat timing
     - the spine's registers 15.6 ps after the partitions' at SS and
       12.1 ps at FF, where the stage had aimed them 17 and 13 ps ahead of
       where routing would put them; skew 112.6 ps, flat hold at FF -2.5 ps
   * - G
     - the spine aimed at the offset measured on F (2.1 ps at SS, 3.5 ps
       at FF), no delay after the tap
     - the spine's registers 3.5 to 8.4 ps ahead of the partitions' at SS
       and within 2.8 ps at FF; skew 90.7 ps; flat setup +8.18 ps at SS,
       hold +5.12 ps at FF

At the top, the spare flops in the strips along the die's top and bottom
edges serve the read-port buffers there, 130 um from the spine's band, with
no rows between. Built into the spine's tree, their branches made the
spine's registers about 35 ps later. Each strip's spare flops now hang on a
tree of their own below a buffer at the band's edge, fed from the spine's
tree net that brings their mean nearest the spine's mean at SS.

Power of the partition
----------------------

.. list-table:: Partition power against release 1.1, sign-off power check
   :header-rows: 1

   * - Group
     - Release 1.1 (mW)
     - Round A, default leaves (mW)
     - Round E, leaves of 28 (mW)
   * - clock tree
     - 2.124
     - 2.376
     - 2.122
   * - flops (spare flops included)
     - 4.309
     - 4.317
     - 4.337
   * - hold buffers
     - 0.446
     - 0.204
     - 0.400
   * - total
     - 87.563
     - 87.874
     - 87.592

The spares of the partition draw 0.0611 mW, all of it the clock pins of its
56 spare flops (leakage 0.041 uW at TT). The total of round E is 0.029 mW
above release 1.1's and within the 0.061 mW that the spares draw.

Routing
-------

The spares moved the partition's routes, and three layouts left one
marker at the same register file pin (``waddr_in[2]`` of
``u_ram_w3_r0``): a via from the first M5 track over the file's edge to
M4, 26 nm inside the file, broke M4 spacing to its obstruction, which
starts 0.1 um inside the edge. Routing the marker's net again in each
repair round, with another seed, did not mend it. A V4 obstruction over
the files made cut spacing markers at their pins instead and was taken
back. M5 is now kept off the outer 0.1 um of each file's sides, and the
partition routes with no marker. Each repair round and the final stage
also route the nets of the markers left before them once more, with a
seed of their own.
