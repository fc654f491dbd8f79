Release 1.1
===========

Release 1.1 changes the back end of both levels: the partition's min
budgets and hold repair (record "Partition min budgets and hold
attribution"), the spine's clock trees and the top's hold repair (record
"Clock balance at both corners"), and the hand-off models (record "Hand-off
models from the sign-off extraction"). The RTL, the bench and the outlines
are as released in 1.0. This record gives the figures of both releases side
by side and the targets that stay open.

How the figures were taken
--------------------------

- Release 1.1: the layouts of commit 140ab33 (the flow) built in one build
  folder, the whole sign-off run of each level (both SIGNOFF PASS once
  runs/signoff.csv was renewed, commit 3ac7e46), ``make checks`` and
  ``make handoff`` / ``make handoff-cases`` on the same build. The clean
  rebuild of the release commit is given in the README.
- Release 1.0: its commit 2068773 rebuilt in a second folder (both levels
  to the final layout), with the sign-off command's ``power`` check alone
  on each level (``--only power``); the partition's power, 87.884 mW,
  equals the released figure. The breakdown script,
  ``scripts/power_breakdown.py``, was run on both. Run alone, the top's
  power check counts no partition (24.459 mW); the top's total and its
  partitions' 351.537 mW below are the released whole run's.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.0
     - Release 1.1
   * - ``prf_part`` hold buffers (target at most 1,130)
     - 2,261 (143.0 um2, 7.9% of cell area)
     - 727 (45.3 um2, 2.59%)
   * - ``milo_prf`` cells counted as hold buffers (named or delay cells)
     - 2,325 (1,791 named, 534 delay cells under other names)
     - 1,567 (1,260 named, 307 delay cells from other repairs; 116.8 um2,
       3.32%)
   * - Hold buffers over both levels, share of cell area (target at most
       3.0%)
     - 5.95%
     - 2.83% (297.8 of 10,515.0 um2)
   * - Hold buffers added by the top's ECO rounds
     - 645 (604 and 41)
     - 2 (2 and 0)

The top's clock-tree stage adds 1,258 hold buffers to the missed ends only;
its ECO rounds then add 2, since they read the port budgets on the
extracted wires and pad no end that meets the margin.

Flat timing over both levels (sign-off extraction)
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Target
   * - Setup at SS, func and shift
     - +6.53 ps
     - +5.16 ps
     - at least +5 ps
   * - Hold at FF, func and shift
     - +1.25 ps
     - +6.94 ps
     - at least +5 ps
   * - Spine's mean register arrival against each partition's, SS
     - within 2.6 ps
     - -2.3 to +0.9 ps
     - within 5 ps
   * - The same at FF
     - 12.3 to 14.4 ps late
     - -1.0 to +2.2 ps
     - within 5 ps
   * - Insertion, port to any sink, SS
     - 433.0 ps
     - 454.0 ps
     - at most 595 ps
   * - Skew over both levels, SS and FF (no derates)
     - 58.7 and 51.3 ps
     - 87.6 and 43.9 ps
     - at most 100 ps
   * - Tap arrivals, SS and FF
     - 3.9 and 3.5 ps
     - 4.4 and 3.8 ps
     - within 15 ps

The flat setup margin at SS is 0.16 ps over its target; the worst path is
``rn_in_branch[1]`` into ``u_rename.u_input.r0_first_pops[0]``, an input
budget of 445 ps.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``prf_part`` 1.0
     - ``prf_part`` 1.1
     - ``milo_prf`` 1.0
     - ``milo_prf`` 1.1
   * - Setup slack at SS
     - +97.2 ps
     - +108.5 ps
     - +11.8 ps
     - +11.5 ps
   * - Hold slack at FF
     - +6.1 ps
     - +8.7 ps
     - +12.8 ps
     - +11.9 ps
   * - Cell area
     - 1,844.8 um2
     - 1,750.3 um2
     - 3,526.1 um2
     - 3,513.9 um2
   * - Wire length
     - 179,307 um
     - 187,948 um
     - 472,783 um
     - 448,267 um
   * - Power (sign-off)
     - 87.884 mW
     - 87.563 mW
     - 375.996 mW
     - 375.684 mW
   * - Static IR drop
     - 0.310%
     - 0.403%
     - 0.489%
     - 0.528%
   * - SLVT share
     - (1.32% over both levels)
     - 0.61%
     - (1.32% over both levels)
     - 1.04% (0.77% over both levels)

Partition utilization (target 54%, outline fixed at RTL freeze), judged
as at RTL freeze, with the frozen design's cells as routed then, the taps
and the macros over the core: (1,844.8 + 53.2 + 3,370.8) / 9,661.5 um2 =
54.5%, as in release 1.0. As routed in release 1.1: (1,750.3 + 53.2 +
3,370.8) / 9,661.5 um2 = 53.6% (53.0% without taps); the 94.5 um2 less is
mostly the hold buffers taken out. The synthesized cells alone, as the
floorplan counts them, give 49.2%. The top has no utilization target; as
routed it is 81.0% (80.9% without taps). No cell was added to hold a
figure.

Power breakdown (sign-off power, mW)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - ``prf_part`` 1.0
     - ``prf_part`` 1.1
     - ``milo_prf`` 1.0
     - ``milo_prf`` 1.1
   * - Macros (and at the top, the four partitions)
     - 78.120
     - 78.120
     - 362.658
     - 361.372
   * - Flops
     - 4.272
     - 4.309
     - 3.126
     - 3.093
   * - Clock tree
     - 2.110
     - 2.124
     - 1.899
     - 1.650
   * - Hold buffers
     - 1.092
     - 0.446
     - 0.625
     - 0.315
   * - Other standard cells
     - 2.290
     - 2.563
     - 7.687
     - 9.254
   * - Standard cells, macros left out
     - 9.764
     - 9.442
     - 13.338
     - 14.312
   * - Total
     - 87.884
     - 87.563
     - 375.996
     - 375.684

Neither level's power is above release 1.0's. The target that each
level's standard-cell power fall by at least what the removed hold buffers
drew is missed at both levels:

- **Partition** (target at most 9.118 mW, 9.764 less 0.646): 9.442 mW.
  An instance-by-instance comparison of the two power tables shows where
  the 0.646 mW went: 0.267 mW of it was the switching of the wires that
  the removed buffers drove, which stay and are now driven, and counted,
  by the 522 inverters that drove those buffers (their power rose by
  0.267 mW, that of the 2,130 other inverters fell by 0.005 mW). The
  other groups moved by under 0.04 mW each. Power recovery in the route's
  ECO round (``repair_timing -recover_power 100 -setup_margin 60``, in a
  scratch build) resized 213 cells and gave 87.555 mW, 0.008 mW less, at
  41 ps less setup slack; it was not kept. An earlier trial at the
  clock-tree stage ended with one router violation and was not measured.
- **Top** (target at most 13.03 mW): 14.312 mW. The hold buffers drew
  0.31 mW less, the clock tree 0.25 mW less, but the repair buffers that
  the timing repair keeps drew 1.68 mW more: 3,133 ``rebuffer`` cells of
  5.035 mW against 2,498 of 3,315 in release 1.0. The placement stage's
  repair, with the new partition views, removed 748 of synthesis's buffers
  where release 1.0's removed 1,204. Power recovery at the clock-tree
  stage (``-recover_power 100 -setup_margin 15``, scratch build) took back
  every change it tried, since the top's setup is within 15 ps. Power
  recovery at the placement stage instead, where setup had 67 ps
  (``-recover_power 100 -setup_margin 40`` after the setup repair,
  scratch build to the final layout, sign-off power alone), resized 1,383
  cells and removed none: 14.244 mW, 0.068 mW less, with the router's
  setup at SS down from +5.2 to +1.6 ps and 167 more hold buffers; it was
  not kept. The cause in the placement repair was not found.

Both stay open in signoff/pending.

Hand-off models
---------------

Every port of both levels within 2 ps of the level timed on the sign-off
extraction at SS, TT and FF, with no named exception (largest: 0.9 ps,
``scan_out[6]`` clock to output at TT); the hand-off check's failing cases
each failed as they must. Release 1.0: four top inputs up to 16.8 ps
optimistic, the partition up to 9.7 ps off.
