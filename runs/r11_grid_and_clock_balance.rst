Top supply grid, partition M4 fault and balanced clock trees
============================================================

Both levels were built again from an empty build folder, and the top's two
open sign-off items (static IR drop and an M4 spacing fault) were taken up,
together with the clock figures over both levels that the router's views
could not give. Eight router threads for the top, eight for the partition's
back end, four for the sign-off runs. The tools' own log lines stand in
tools/log_excerpts.rst.

Building from an empty folder
-----------------------------

Three faults of the build showed only in an empty build folder, each fixed
before the runs below (commits 20d4bdf and 9e92ed1):

- The placed partition's abstract and timing views and the routed ones are
  the same files. With no stamp yet for the placed rule, make wrote the
  placed views over the routed ones, and the top's clock-tree stage stopped
  on a view whose clock tree paths were all zero. Only one rule now exists,
  the routed one whenever the partition's back end is part of the flow.
- ``make signoff`` built no layout of the top before its sign-off run.
- The partition's GDS was not made again after a new final stage, since
  make did not look at the final DEF again; empty recipes fix that.

Partition M4 spacing fault
--------------------------

The top's first whole run (record "Top: routing, GDS and the first whole
sign-off") found 24 markers of M4.S.2 inside ``u_part0``. They sit at the
right-hand pin edge of the register files of the third macro column, where
a partition M5 strap (x 53.412 to 53.532 in the partition) runs along the
edge: the grid's M4 to M5 via under it puts an M4 pad 37 nm from the
register file's 24 nm M4 signal pins, against 40 nm. The router does not
see it, since a macro's signal pin is not a supply shape. The partition's
final stage now removes each supply via whose M4 pad comes within 40 nm of
a register file's M4 signal pin: 120 vias, each register file keeping a via
to the next strap on every supply pin. The partition's whole sign-off run
then passed (SIGNOFF PASS prf_part, 27 passed, at commit 20d4bdf, its
figures equal to runs/signoff.csv), and nine more draws of its DRC
windows (``--seed`` 1 to 9, 36 of 130 windows each, on the same partition
layout, whose GDS stayed byte for byte the same through this round) passed.
How many windows the ten draws cover together was not counted.

Static IR drop of the top
-------------------------

The sign-off analysis loads each hardened partition with the power of its
own sign-off run and draws that current (about 125 mA on each rail) from
the points where the partition's M5 supply pins cross its middle row, about
5.5 mA at each of 23 pins. From there the current runs along the 0.12 um M5
pin (3.9 ohm per um) to the nearest M5 to M6 cuts of its net. In the first
routed top the nearest top M6 strap could lie 5 um away, and the drop was
10.3%.

Trial analyses in the previous session, on copies of the sign-off run's
analysis with the grid changed in place (scratch scripts, not kept, so
their figures cannot be made again), showed the drop falling to about 1.2%
once each net had a wide M6 strap beside the middle row. The first grid
built that way (2.0 um M6 strap pairs over the partitions, 0.816 um M7
straps at 5.4 um, V6 cuts at 78 nm) gave, in this session's first whole run
of the top (commit 9e92ed1):

- ir: 1.2447% on VDD and 1.0233% on VSS, both within 1.5%;
- drc: 98 markers of M6.W.2 and 72 of M7.W.2 (maximum width 0.64 um), which
  those straps break; the M4.S.2 fault was gone.

M6 and M7 wires are at most 0.64 um wide, and the widest in the layers'
width tables is 0.544 um. The runs below (each ``--only ir`` on the routed
top, commit 7cc51a6's sources with the grid in the working tree, or as
named) led to the present grid:

.. list-table::
   :header-rows: 1

   * - Grid over the partitions
     - VDD
     - VSS
     - Run
   * - first routed top: M6 0.288 um at 10.8 um, M7 0.544 um at 10.8 um
     - 10.278%
     - 10.395%
     - whole run, record "Top: routing, GDS and the first whole sign-off"
   * - M6 2.0 um pairs, gap on the middle row; M7 0.816 um at 5.4 um
     - 1.2447%
     - 1.0233%
     - whole run at commit 9e92ed1 (drc: M6.W.2, M7.W.2)
   * - three 0.544 um M6 straps of each net, VSS below the row, VDD above
     - 1.7329%
     - 1.516%
     - ``--only ir``
   * - groups of seven, VDD centred on the row
     - 0.88143%
     - 1.765%
     - ``--only ir``
   * - the same, partition supply straps stated as 24 pins each
     - 0.49886%
     - 0.47757%
     - ``--only ir``, one clock-tree change before commit d477ee4
   * - the same, final layout
     - 0.48643%
     - 0.47%
     - whole run on the layouts of commit d477ee4

The analysis places the cuts under a strap at the strap's centre, so with
0.544 um straps the cuts of the net that is not on the row lie 0.37 to
0.74 um up the M5 pin, where those of a 2.0 um strap began 0.09 um from
the row. No grid of legal widths brings both nets' cuts to the row.

Three changes inside the partition were tried to give the top's current a
wider path there, each on a copy of the build folder, and dropped:

- M5 straps 0.312 um wide instead of 0.12 um: the global route of the
  partition ended with 300 tracks of overflow, since the rail-to-M5 stacks
  under the wider straps took M3 and M4 tracks.
- The same with two columns of cuts at each rail: M3 recovered, but the
  partition's clock tree grew from 6 to 7 levels to 7 to 9 (latency 274 to
  289 ps against 223 to 245 ps), and setup missed by 161.7 ps on the
  global routes.
- 0.312 um pads on each strap over 2.2 um at the middle row: every pad
  made an L-shaped M5 polygon, which the layer's rectangle-only rule bars
  (84 router markers), and the clock, which enters at the middle of the
  partition's inner edge, lost M5 tracks there (latest register 324 ps on
  the global routes against 268.8).

The analysis draws a hardened block's current at the centre of each of its
pin shapes. The partition's layout draws its current into each M5 strap all
along it, from the rails of every row, so the abstract now states each
supply strap as 24 pins one above the other, over exactly the strap's
metal. That brought the top to 0.50% and 0.48%, and on the final layout
0.486% and 0.470%, the worst point now a spine cell. It changes the description of the partition's pins, not its
metal or the top's; signoff/pending keeps the one-pin figure as an open
item of the project's own (``ir_pin_model``), so that the difference stays
in view.

Balanced clock trees
--------------------

Flat timing over both levels (the project's check, with each level's
extracted parasitics) missed setup by 34.4 ps at SS on the first layout of
this session, from ``rt_dst_valid`` into the committed map's push
registers. Its port budgets count from the mean clock arrival over all
the block's registers, four fifths of which are in the partitions, and the
spine's registers arrived 47 ps before the partitions' (flat, nominal). The
old rule had aimed the spine at the middle of the partitions' earliest and
latest tree paths from their views, which the register files and clock
gates pull early, and stopped when it came within 30 ps of that.

The flat check now also measures the clock over both levels, from every
register and macro clock pin with the derates off (commit ca3ffed), and the
partition's hand-off states the mean latency of its registers from its
clock pin (216.0 ps at SS). The top delays the spine's branch ahead of its
tap to match the partition taps, then the spine's tree below its tap until
its registers come near the partitions' mean (commit 4762e2c), and axi_clk
is balanced at both corners (its FF figure had stayed 37 to 41 ps early
with balancing at SS alone).

The targets stop on the placement estimates, which the routes then move.
Over the trial layouts of this round the routes moved the spine's tap by
under 4 ps against the partitions' taps, the spine's registers about
10 ps later against the partitions', and the axi_clk registers 17 to 26 ps
earlier against the clk registers at the left end; the targets allow for
that (commit d477ee4).

.. list-table:: Flat figures in ps, at SS but for hold (FF)
   :header-rows: 1

   * - Layout and parasitics
     - Setup
     - Hold (FF)
     - Skew
     - Taps
     - Insertion
   * - first of this session (old rule), sign-off's extraction
     - -34.40
     - +4.98
     - 109.6 (FF 70.7)
     - 16.3
     - 422.1
   * - trial, first balanced rule, router's extraction
     - +23.49
     - +2.04
     - 89.7 (FF 63.0)
     - 12.3
     - 409.8
   * - final rule, commit d477ee4, router's extraction
     - +14.40
     - +5.60
     - 91.2
     - 12.4
     - 406.1

The derated spread (late arrival against early) stays about 150 ps at SS,
since 5% on each side of a 400 ps insertion is 40 ps; skew is judged on
the arrivals themselves, as the plan now states. Flat, each partition's tap
reaches its latest register in 230.1 ps at SS, within the plan's 250 ps;
the partition's stand-alone figure of 268.8 ps counts the driving cell
that its own constraints put on its clock port.

The plan's first feed model
---------------------------

``make ir-feed`` runs the sign-off command's IR check with the supplies fed
only where the top's M7 straps meet a chip-level M8 grid (each supply's M8
lines every 20 um, VSS 10 um above VDD), at four grid origins 5 um apart.
On the final layout (commit d477ee4) every origin passed; the worst was
0.64443% on VDD at origin 10, against 0.48643% fed along the whole M7
straps.

Whole sign-off
--------------

The top's whole run on the final layout, at commit d477ee4 with the pending
list of commit 47faf1e (``--record``): SIGNOFF PASS milo_prf, 29 passed;
ir 0.48643% on VDD and 0.47% on VSS; drc clean on 136 of the die's 680
windows (the M4.S.2 fault and the width faults gone); setup +44.1 ps at SS
and hold +7.9 ps at FF, on the partitions' views. The partition's whole run was
repeated at the same commit (its layout unchanged, only its abstract's pin
statement), SIGNOFF PASS prf_part, 27 passed.

The project's own checks on the same build:

- flat timing (``make flat-timing``, the sign-off run's parasitics): setup
  +8.21 ps in func at SS, hold +4.98 ps at FF, shift met; clk over both
  levels: insertion 326.2 to 421.0 ps, skew 94.8 ps at SS and 51.7 ps at FF
  (derated spread 155.4 and 88.4 ps), taps within 7.0 and 2.6 ps, each
  partition tap to its latest sink 236.1 ps at most, the spine's 201.7 ps,
  top port registers within 10.5 and 14.4 ps of the top's mean. PASS.
- scan shift on both final netlists: 31 chains (24 partition chains of 431
  flops, 6 spine chains of 445 to 449, one axi_clk chain of 55) shifted 64
  bits each with no error. PASS.
- four-state run of the RTL: no control output unknown after reset in
  3,000 cycles. PASS.
- design targets: hold buffers 4.39% of cell area over both levels, SLVT
  0.90% of cells, IR split 1.170% + 0.486% = 1.657% (1.5% a level). PASS.
  The partition's utilization, 46.4% against 54%, stays open.

Rebuild from a clean clone
--------------------------

A fresh clone of commit 81e5724 (the shared lock beside it, as CI has it)
ran ``make signoff`` in an empty build folder. The partition's final DEF,
GDS, abstract and views and the top's synthesized netlist, final DEF and
GDS came out byte for byte equal to those of the runs above (SHA-256
compared). Both whole runs gave SIGNOFF PASS (prf_part 28 passed with its
record compared, milo_prf 30 passed with its record compared); the
partition's run ran twice, since the top's target depended on it. The
project's checks then stopped at the first that failed, the partition's
utilization, so the top's design targets and flat timing did not run; the
checks now each run (commit 2e6844b), and ``make checks`` in that clone
then gave the figures above, with only the utilization failing (exit 2).
``bash .ci/run`` on fresh clones of commits 39a5601 and 04c64bd, each
with a home of its own, exited 0.
