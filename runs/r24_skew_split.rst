Skew split over both levels
===========================

The skew of clk over both levels is 87.6 ps at SS against the limit of 100 ps,
and 43.9 ps at FF in release 1.1, and 90.7 and 48.8 ps in release 1.2 with
the spare flops among the sinks. This record names the two sinks that
define the figure and splits it into the macro lead, the spread of the
trees at each end, the trees' depth from their taps and the taps. Most of
it is the register files' clock lead in the partitions.

How the figures were taken
--------------------------

The figures come from ``make skew-split`` on the builds of release 1.1 (the
layouts of commit 140ab33 and their sign-off runs, record "Release 1.1")
and of release 1.2 (record "Release 1.2"), and the failing case from
``make skew-split-case`` on the same builds.
``scripts/skew_split.py``
runs ``scripts/skew_split.tcl`` in the router's timer at SS and FF, on both
levels' final netlists with the sign-off extraction and the top's func
SDC, clocks propagated and derates taken off. Arrivals and sinks are those
of the clock figures of ``make flat-timing``: every register clock pin of
clk and every clock pin of the register files and the top's RAMs, midway
between early and late. The run counts the same 13,132 sinks as the
flat timing run of release 1.1 and gives the same 87.6 and 43.9 ps. The
script then takes the following figures:

- each group's tap, which is the partition's clock pin or the spine's tap
  ``clk_tap_spine/Y``, and the mean arrival of the group's registers with
  the macros left out,
- the earliest and the latest sink,
- the split of their difference into four parts that add up to it. The
  early end is measured against its group's register mean, which is the
  macro lead when the early end is a macro pin. The late end is measured
  against its own group's register mean. The third part is the difference
  between the two groups' depth from tap to register mean, and the fourth
  is the difference between their taps.

Spare flops (``spare_g*_ff*`` at either level) are listed apart. The
script fails if the clock pin of a spare flop is not among the sinks.

The two sinks
-------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest sink
     - Latest sink
   * - SS
     - ``u_part1/u_ram_w5_r1.u_macro/wclk``, 366.5 ps (register file)
     - ``u_part2/u_wb_b.g_port[3].w2_data_q[37]``, 454.0 ps (partition register)
   * - FF
     - ``u_part1/u_ram_w5_r1.u_macro/wclk``, 228.6 ps (register file)
     - ``u_rename.u_commit_map.commit_map[61]``, 272.5 ps (spine register)

The split
---------

In ps:

.. list-table::
   :header-rows: 1

   * - Part
     - 1.1 SS
     - 1.1 FF
     - 1.2 SS
     - 1.2 FF
   * - Macro lead in ``u_part1`` (register mean less the macro pin)
     - 72.2
     - 28.9
     - 69.8 (``u_part3``)
     - 26.2 (``u_part3``)
   * - Late end against its register mean (1.1 SS: ``u_part2``'s tree,
       otherwise the spine's tree)
     - 12.1
     - 13.0
     - 24.9 (spine)
     - 20.9 (spine)
   * - Depth from tap to register mean, late end's tree less the early
       end's
     - 0.0
     - 2.6
     - -9.0
     - -0.6
   * - Taps, late end's less the early end's
     - 3.3
     - -0.6
     - 4.9
     - 2.3
   * - Skew
     - 87.6
     - 43.9
     - 90.7
     - 48.8
   * - Skew without the macro clock pins
     - 29.6
     - 28.3
     - 65.7
     - 39.3
   * - Spread of the five taps
     - 4.4
     - 3.8
     - 5.0
     - 4.6
   * - Spare flops' clock pins against their group's register mean
     - none
     - none
     - -17.1 to +5.7 (partitions), -40.8 to +7.3 (top)
     - -13.6 to +2.1 (partitions), -18.4 to +4.1 (top)

Each tree from its tap, in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - Tap SS / FF
     - Tap to register mean SS / FF
     - Registers against their mean SS
     - Registers against their mean FF
     - Macro lead SS / FF
   * - ``u_part0`` to ``u_part3`` (24 register file clock pins each)
     - 185.0 to 188.3 / 119.1 to 122.3
     - 253.6 to 253.7 / 138.4
     - -12.4 to +12.1
     - -13.3 to +9.3
     - 67.2 to 72.2 / 26.8 to 28.9
   * - top (spine, 2 RAM clock pins)
     - 183.9 / 118.5
     - 255.1 / 141.0
     - -14.6 to +12.6
     - -6.7 to +13.0
     - 38.9 to 39.4 / 26.5 to 27.0

The register files lead at SS by 67.2 to 72.2 ps in flat timing, against
the 65 ps that the partition's clock-tree stage aims at on its own
placement parasitics. At FF the lead falls to 26.8 to 28.9 ps, and the
spine's late registers and its 2.6 ps deeper tree set the late end.
Registers alone span 29.6 ps at SS, so the macro lead decides the figure.
The skew keeps 12.4 ps to the limit at SS. A register file that leads by
more, or a sink later than 454.0 ps, takes from that directly.

From the report of ``skew-split``::

    skew_split: SS: earliest sink u_part1/u_ram_w5_r1.u_macro/wclk at 366.5 ps (macro clock pin in u_part1)
    skew_split: SS: latest sink u_part2/u_wb_b.g_port[3].w2_data_q[37]$_DFF_P_/CLK at 454.0 ps (register in u_part2)
    skew_split: SS:     72.2  macro lead in u_part1, its register mean less the macro pin
    skew_split: SS:     12.1  late spread of u_part2's tree, the latest sink less its register mean
    skew_split: SS:     -0.0  depth from the tap, the partitions' trees (u_part2 less u_part1)
    skew_split: SS:      3.3  taps, u_part2's less u_part1's
    skew_split: SS:     87.6  sum, against the skew of 87.6

Release 1.2
-----------

The first layout of release 1.2 gave 112.6 ps at SS, over the limit: the
spine's registers came out 15.6 ps after the partitions', and the spine's
latest register set the late end (69.8 + 23.0 + 15.2 + 4.6 ps). The
spine's balance was aimed again at the offset measured on that layout
(record "Spare cells"), and on the released layout the spine's registers
lie 3.5 to 8.4 ps ahead of the partitions' at SS. The late end is still a
spine register (``u_rename.u_output.rn_out_ckpt[6]``, 24.9 ps after the
spine's mean), and its tree, 9.0 ps shallower than the partitions', takes
that back, which leaves 90.7 ps, 9.3 ps under the limit.

From the report of ``skew-split`` on release 1.2::

    skew_split: SS: earliest sink u_part3/u_ram_w5_r1.u_macro/wclk at 375.6 ps (macro clock pin in u_part3)
    skew_split: SS: latest sink u_rename.u_output.rn_out_ckpt[6]$_SDFF_PP0_/CLK at 466.2 ps (register in top)
    skew_split: SS:     69.8  macro lead in u_part3, its register mean less the macro pin
    skew_split: SS:     24.9  late spread of the spine's tree, the latest sink less its register mean
    skew_split: SS:     -9.0  depth from the tap, the spine's tree less u_part3's tree
    skew_split: SS:      4.9  taps, top's less u_part3's
    skew_split: SS:     90.7  sum, against the skew of 90.7
    skew_split: SS: spare flops (spare_g*_ff*): 314 cells, 314 clock pins among the 13446 sinks

All 314 spare flops (56 in each partition, 90 at the top) are among the
sinks, from 40.8 ps ahead of to 7.3 ps after their group's register mean
at SS; the earliest are the top's strip spares, whose own trees are fed to
the spine's mean. With them taken out the skew is the same at both corners.

Spare flops in the case
-----------------------

Release 1.1 has no spare flops, and the run says so. ``skew-split-case``
adds a spare flop to copies of the netlists, in the partition on a
leaf net of its tree (``clknet_leaf_45_clk``) and at the top on a clock net
without a driver. The four partition copies were counted among the 13,136
sinks at -2.6 ps (SS) and -8.6 ps (FF) against their partition's register
mean, and left the skew at 87.6 and 43.9 ps. The top's flop failed the
check at both corners, as it must. On release 1.2 the case also runs the
check with a limit of 20 ps, which it fails.

What was not checked
--------------------

- Clock gates: the timer lists no clock gate among clk's sinks, so none is
  counted, as in flat timing.
- The register mean here leaves the macros out, so it lies up to 0.7 ps
  above the group means of ``make flat-timing``, which include them.
- TT and axi_clk were not split.
