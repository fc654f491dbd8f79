Crosstalk counted in the closure
================================

Release 1.3's layouts meet timing plainly but not with the router's
crosstalk-aware timing: flat setup at SS -427.34 ps and hold at FF
-22.73 ps (runs/r30_crosstalk), since no repair of either level ever timed
with crosstalk and the top's noise cures were off. Release 2.0 lays both
levels out again with every repair after placement, clock tree and route
timed the way ``make crosstalk`` measures (the router's aim at coupling
factor 2, its other terms at the plain tables), and with the noise cures
on at both levels. This record gives the rounds that decided the flow.

How the rounds were judged
--------------------------

Each layout stage now prints its worst slack with and without crosstalk
(``crosstalk STAGE CORNER CHECK: ... ps with, ... ps without`` in the
stage's log), on the placement estimates, the global routes or the
router's extraction. These are per-level figures: the partition on its own
constraints, the top on the partitions' views. Flat figures over both
levels come from ``make crosstalk-try``, which runs sign-off's extraction
alone (``--only parasitics``) on the layouts as they stand and then the
same measurement as ``make crosstalk``, with release 1.3's settings.
Figures are in ps, setup at SS and hold at FF unless named.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Result
   * - 1
     - The aim in every stage, floorplan and global placement too
     - The partition's global placement placed 176,375 um of wire against
       151,991 um, and its global route overflowed (16% of the die over
       what detailed routing can fill). Not kept.
   * - 2
     - Floorplan and global placement read their constraints plainly (the
       database keeps the aim, so the floorplan must not set it), the
       aim's layout parts off
     - Placement back to 151,991 um. Partition routed: +5.3 with crosstalk,
       +95.0 without, hold +10.1 with.
   * - 3
     - Top on that partition
     - The partition's tree, built under the aim, came out 76 ps faster at
       SS (mean register latency 176.4 against 255.4 ps in release 1.2),
       and the top's tree stage read its spine 84 ps behind the partitions.
       Both levels now build and balance their trees on plain timing
       (``time_plainly``). The top's routed repair rounds also took hold
       cells (HB1xp67) as slew buffers on long write-back wires, one stage
       of 226 ps; hold cells are now freed for hold repair alone. The top's
       tree-stage hold margin of 15 ps padded 665 ends that met hold
       (1,745 hold cells): 8 ps now.
   * - 4
     - Partition's port drivers
     - Hold repair sized the driver behind each input's hold cell to an
       HB2xp67, 281 ps on its wire with crosstalk (``rd1_addr[4]``, -10.1).
       The drivers are held as BUFx2. Partition +0.9 with crosstalk.
   * - 5
     - Top, cures in the routed rounds only (release 1.2's flow)
     - Each routed round's cures put about 250 buffers on nets into the
       partitions, and their new routes missed by up to 160 ps: -136.4
       with two rounds, -96.7 with three.
   * - 6
     - Top: slew and setup repair on the global routes, with crosstalk and
       cures
     - -5.3 in the level. Flat (``crosstalk-try``): setup -15.35 on two
       scan ends, hold +5.30 with crosstalk. But the repair took the
       H-tree's trunk and arms for long wires and put five buffers ahead
       of each tap: taps at 309 to 331 ps, flat insertion 625 ps.
   * - 7
     - The H-tree's nets held through that repair
     - Taps back within 8.7 ps. Top +4.4 in the level. Flat: setup +89.77
       without and -4.85 with crosstalk (one end, ``scan_out[9]``), hold
       +0.91 without and -3.62 with (92 ends, W1 input registers).
       Top standard-cell power 16.584 mW (``--only power``), 18% over
       release 1.3's 14.002 mW: the global-route cures put about 8,000
       buffers in.
   * - 8
     - As round 7, cures off in the global-route repair only
     - 543 buffers there instead of about 8,000, 31,486 top cells against
       37,720, but -23.4 with crosstalk in the level after the routed
       rounds. Not kept.
   * - 9
     - Routed rounds aim at +5 with crosstalk at both levels; the
       partition's repairs price speed higher (area per period 10)
     - Partition +6.3 with crosstalk, hold +10.1 with.
   * - 10
     - The top's routed rounds hold to 15 ps (flat timing read the W1
       input registers 10 ps lower than the level)
     - Top +11.4 with crosstalk in the level, hold +15.1 with.
   * - 11
     - Revision ties held from the floorplan on (the placement's repair had
       removed three of the eight, which ``make revision-bits-final``
       caught)
     - The release layouts; figures below.

Noise cures
-----------

The router's log states the nets that its cures take (nets into or over
hardened blocks that need sharper edges, and long wires) and the buffers
that its slew repair adds. From the stage logs of round 10:

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Nets into or over blocks
     - Long wires
     - Buffers added, nets
   * - ``prf_part`` placement
     - none named
     - 129
     - 482 on 393
   * - ``prf_part`` routed rounds
     - none named
     - 1
     - 5 on 3
   * - ``milo_prf`` placement
     - 1,520
     - 273
     - 994 on 754
   * - ``milo_prf`` clock tree
     - 645
     - 8
     - 11 on 9
   * - ``milo_prf`` global route
     - 6,972
     - 289
     - 8,072 on 7,548
   * - ``milo_prf`` routed rounds
     - 36
     - 0
     - 35 on 34

On the release build, whose top differs from round 10's by the held
revision ties, the top's placement put 1,015 buffers on 774 nets (1,469
nets into or over blocks) and its global-route repair 8,161 on 7,684
(7,086 nets). The partition names no net into or over a block: its register files are
macros, not hardened blocks. At the top nearly every net of the spine lies
among the partitions, so the cures take far more than the 2,212 nets with
a pin on a partition and the 162 over them that runs/r30_crosstalk
counts.

What was not tried
------------------

- Cures limited to the nets with a pin on a partition or a wire over one.
  The router names no such option, and round 8 (no cures in the
  global-route repair) missed setup with crosstalk by 23 ps.
- Shielding, for which the router has no command.
- A third setting of the top's repair price. Round 9's higher price was not
  judged apart at the top, since the same round also let the H-tree be
  rebuffered.

The release layouts
-------------------

``make crosstalk`` on the clean build of the release (runs/r37_release_2_0),
with release 1.3's settings, on the whole runs' extraction::

    crosstalk: MEASURED: 5441 nets in 4 sessions; setup at SS +92.19 ps without crosstalk and +9.69 ps with it, hold at FF +7.78 and +3.92 ps

No end fails in func or shift at SS or FF. Per group, per net (release
1.3's in brackets, runs/r30_crosstalk):

.. list-table::
   :header-rows: 1

   * - Group
     - Nets
     - Late at SS, worst / mean
     - Early at FF, worst / mean
   * - Top, over the partitions
     - 193 [162]
     - +45.19 / +22.71 [+78.08 / +30.51]
     - -19.90 / -11.26 [-31.68 / -7.44]
   * - Top, into the partitions
     - 2,364 [2,212]
     - +63.64 / +26.51 [+107.50 / +52.18]
     - -24.33 / -13.09 [-39.73 / -20.33]
   * - Partition, write-back
     - 2,884 [2,168]
     - +97.69 / +21.43 [+146.90 / +51.57]
     - -37.72 / -9.23 [-45.19 / -21.16]

The worst path with crosstalk runs from ``clk`` through the partition's
scan logic to ``scan_out[6]`` (+9.69 ps); the worst write-back path to a
W2 register keeps +104.00 ps with crosstalk. The router's own figures in
the levels' final stages were +6.3 ps (partition) and +6.0 ps (top) with
crosstalk, on the router's extraction and the partitions' views.
