Top power of release 1.2
========================

Release 1.2's first layout (record "Release 1.2", layouts of commit
78610a1) missed the top's power target by 0.186 mW: 376.308 mW against
release 1.1's 375.684 mW plus the 0.438 mW that its spares draw, 376.122 mW.
This record traces the excess, gives the three attempts at it, and the
layout that meets the target. The partition is unchanged.

The excess
----------

The sign-off power check of both layouts, split by ``make
power-breakdown`` (release 1.1 from its build, layouts of 140ab33; release
1.2's first layout from its release run):

.. list-table::
   :header-rows: 1

   * - Group, mW
     - Release 1.1
     - 1.2, first layout
     - Difference
   * - Partitions, 4 x
     - 350.251
     - 350.370
     - +0.119 (spares 0.244)
   * - Flops
     - 3.093
     - 3.192
     - +0.099 (spare flops 0.099)
   * - Clock tree
     - 1.650
     - 1.886
     - +0.236 (strip spare trees 0.095)
   * - Hold buffers
     - 0.315
     - 0.398
     - +0.083
   * - Other standard cells
     - 9.254
     - 9.342
     - +0.088
   * - Total
     - 375.684
     - 376.308
     - +0.624

In the other cells, the buffers of the slew and load repair
(``load_slew*``) rose from 852 of 1.429 mW to 1,505 of 2.009 mW (+0.580),
while the setup repair's buffers fell by 0.562 mW. By the load they drive,
901 of the 1.2 layout's slew and load buffers sit on ``wb*_data`` nets into
the partitions, against 585 in release 1.1, though the partition's view
gives those pins about the same load (7.92 fF on average against 7.74).
The hold chains of the first layout start at the bank write data (106
against 31), rename input and checkpoint control registers (125 and 86
against 62 and 28) and the write-back pins (182 against 108), among
others. These counts come from scratch scripts on the two final databases,
not committed.

Attempt 1: the partition's leaves
---------------------------------

Leaves of up to 28 registers in the partition took its tree from 286 to
175 buffers, and its clock power from 2.376 to 2.122 mW (record "Spare
cells"). The partitions then met their own share, 0.128 mW under it; the
top's own excess stayed.

Attempt 2: the top's leaves and skew bound
------------------------------------------

The spine's tree had 166 leaves, 16.7 ps of skew and 4,806 um of wire in
release 1.1, and 98 leaves, 32.2 ps and 5,967 um in the first 1.2 layout
(log excerpts "Top power of release 1.2" in tools/log_excerpts.rst), with
the 66 spare flops inside the band among its sinks. Bigger leaves and the
skew spent on timing were the suspects for both the clock tree's and the
hold buffers' rise. A scratch copy of the clock-tree stage, not committed,
added a leaf size or a tighter skew bound to the builds of the gated and
the spine's trees, on the first layout's placement, with the stage's own
hold repair after it. Clock power is the router's estimate at SS with the
clock's own activity (the sign-off check runs at TT with the bench's
activity), so only the differences count:

.. list-table::
   :header-rows: 1

   * - Variant
     - Spine leaves
     - Spine skew, ps
     - Spine wire, um
     - Clock power, mW
     - Hold cells
   * - as built
     - 98
     - 32.2
     - 5,967
     - 1.32
     - 1,415
   * - leaves of 8
     - 224
     - 23.2
     - 6,330
     - 1.45
     - 1,551
   * - leaves of 12
     - 128
     - 24.0
     - 6,050
     - 1.37
     - 1,377
   * - leaves of 16
     - 99
     - 18.5
     - 5,904
     - 1.34
     - 1,456
   * - skew bound 20 or 25 ps
     - 125
     - 8.8
     - 6,052
     - 1.35
     - 1,543
   * - skew bound 30 ps
     - 98
     - 32.2
     - 5,967
     - 1.32
     - 1,415
   * - bound 20 ps, leaves of 16
     - 125
     - 12.4
     - 6,034
     - 1.40
     - 1,621

No variant drew less clock power than the tree as built, and none brought
the spine's wire back towards 4,806 um; leaves of 12 saved 38 hold cells
for 0.05 mW more in the tree. The attempt was dropped at the clock-tree
stage, and no layout was routed from it.

Attempt 3: the cause, the router's crosstalk cures
--------------------------------------------------

The first repair round on the routed wires of the first 1.2 layout inserted
843 buffers, against 581 in release 1.1, and the router's log names 856
nets into or over hardened blocks whose edges it sharpened against
switching neighbours (614 in release 1.1; 266 more at placement). These are
crosstalk cures of the router: no limit of the specification asks for them,
and sign-off does not judge crosstalk (its electrical check holds Liberty's
and the constraints' slew, load and fanout, which the repair keeps without
them). Record "Repair buffers of the top in release 1.1" counted these
buffers as the load and slew repair of the write-back pins and did not see
the cures among them.

The top now turns the cures off in its own router settings
(tools/router_top.tcl, tools/README.rst), sourced by its placement stage
and kept by its database for the later stages. The partition's repair names
no such nets, and it is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2, first layout
     - Cures off
   * - Buffers of the placement stage's slew and load repair
     - 1,371 in 847 nets
     - 983 in 562 nets
   * - Hold buffers of the clock-tree stage
     - 1,438 + 4
     - 1,335 + 4
   * - Buffers of the first repair on routed wires
     - 843 in 823 nets
     - 2 in 2 nets
   * - Top cell area, um2
     - 3,681.5
     - 3,553.9
   * - Top wire, um
     - 501,206
     - 454,719
   * - Sign-off setup at SS / hold at FF, top
     - +12.9 / +5.3 ps
     - +20.8 / +8.5 ps
   * - Flat setup at SS / hold at FF, func and shift
     - +8.18 / +5.12 ps
     - +20.36 / +5.91 ps
   * - power_mw, top
     - 376.308 mW
     - 375.487 mW
   * - Standard-cell power, top
     - 14.817 mW
     - 13.996 mW

Power by group with the cures off: flops 3.360 mW, clock tree 1.905, hold
buffers 0.218 (1,344 cells), other standard cells 8.512, the partitions and
banks as before. Of the other cells, the slew and load buffers fell from
1,505 of 2.009 mW to 312 of 0.299 mW, while the setup repair's buffers rose
from 3,103 of 4.518 mW to 3,727 of 5.218 mW and synthesis's cells drew
0.226 mW more; the flops drew 0.168 mW more. The spares draw as before,
0.099 mW for the top's spare cells and 0.096 mW for the strips' trees.

The target, at most 376.122 mW, is met with 0.635 mW in hand, and the top
draws 0.197 mW less than release 1.1 without its allowance for the spares.
Release 1.1's own target for the top's standard-cell power, 13.03 mW, stays
missed at 13.996 mW (signoff/pending).

The cost: nets over the partitions are no longer sharpened against
crosstalk. No check of the project measures crosstalk, so this is a
weakness of the layout that sign-off cannot show; it is listed in the
README.

Other figures of the layout
---------------------------

- Spine against each partition, mean register arrival: -2.4 to +2.5 ps at
  SS (0.1 ps behind the partitions' mean) and +1.4 to +5.9 ps at FF (3.7 ps
  behind their mean), where the first 1.2 layout was 8.5 ps ahead at SS.
  The stage's estimate put the spine 10.8 ps (SS) and 13.0 ps (FF) behind
  without delays, behind both targets, so no delay was built; the routes
  then moved it about 10 ps earlier. At FF two partitions, whose taps are
  4 ps earlier than the other two, lead it by up to 5.9 ps, outside release
  1.1's 5 ps.
- Skew over both levels 89.2 ps at SS and 46.9 at FF, insertion 461.7 ps,
  taps within 4.9 / 4.5 ps, the top's port registers within 17.1 ps (SS)
  and 14.9 ps (FF) of its mean.
- Hold buffers over both levels 2.62% of cell area (4,148 cells), SLVT
  0.46%, IR drop at the top 0.470%.
- The partition's port arrivals against its min budgets: least margin
  5.4 ps, at ``rst_n`` into ``u_part3`` (func, FF), against 10.2 ps on the
  first layout; the check's bar of 5 ps holds.
- Hand-off models of the top within 1.4 ps of the sign-off extraction on
  every port, at SS, TT and FF (the partition's 0.9 ps, unchanged).
- Spares at the top: 2.234% of standard-cell area, 45 complete groups,
  every logic cell within 18.425 um of one; utilization 81.04% with the
  spares and 80.91% without.
- The flow's DRC deck over the whole die in tiles (``make drc-whole-top``,
  4 threads, 3,538 s) passed on the final top: 430,390 markers, all in the
  13 rules that the whole sign-off run also shows and stock blocks break.
  The whole run's own DRC drew 119 of the 595 windows, as before.
- The same check on release 1.2's partition (``make drc-whole-part``, 5
  threads, 452 s), which had not run on it before, fails: 31,898 markers, of
  which 2 lie outside the 9 rules of the partition's whole sign-off run,
  both of M5.S.5 (minimum parallel run length of two M5 wires on adjacent
  tracks, 44 nm). They are the ends of net ``_01504_`` (x = 67.260 um, up
  to y = 37.02 um) and net ``_03156_`` (x = 67.212 um, from y = 37.116 um),
  whose line ends overlap by 1 nm. The partition's 36 windows never drew
  this rule, while the top's whole run counts M5.S.5 among the rules that
  stock blocks break, with markers of it in the spine's own wires, and the
  top's whole-die check found 1,196 of them over the die, the partitions'
  copies included. Release 1.0's partition passed the check
  (record "DRC coverage of both levels"); no record shows it run on release
  1.1's. This stays a listed miss: rerouting either net changes the
  partition's parasitics and views, and with them the top, and was not done
  in this round.
- The top's IR drop with the partition's one-pin-a-strap abstract (``make
  ir-pin-model``): 1.036% on VDD and 2.105% on VSS, against 1.040% and
  2.112% before.
- The top's rehearsal change was written again from the new layout's
  candidates: its AOI22 candidates beside group 02 now miss the setup bound
  of 100 ps, so it moves a NAND2, a NOR2, an inverter and a register.

How the figures were taken
--------------------------

The trial ran in a clone with a copy of the build (the top from its
placement stage to GDS, 8 threads, then the whole sign-off run with
``-j 8``, which failed only ``record``, as the figures had changed, and
``make flat-timing``). The same change in this repository (commit 0a754db)
wrote the same top DEF and GDS byte for byte. The whole sign-off run of the
top on it, with ``--record``, gave SIGNOFF PASS, and ``make checks`` and
``make handoff`` passed on the same build. The first layout's figures come
from its release run and record "Release 1.2". The CTS-stage variants of
attempt 2 ran with 3 threads each, four at a time.
