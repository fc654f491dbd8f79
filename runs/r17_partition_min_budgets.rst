Partition min budgets and hold attribution
==========================================

Release 1.0 gave every partition input and output a hold budget of 0 at
the mean register arrival. This record derives each min budget from the
released top, counts the partition's hold buffers by cause, and states
what each change of the flow took away. The RTL and the outline are as
released.

How the figures were taken
--------------------------

- Flat arrivals: ``scripts/port_budgets.tcl`` in the router's timer, on the
  final netlists of both levels of a clean build of commit 1ea4c2f (the
  layouts of release 1.0), with the sign-off extraction of each level, the
  func and shift constraints of the top, derates on, at SS and at FF. For
  each partition port it prints the earliest arrival at the port's inner
  loads (inputs) or the latest time at which the top still needs the value
  held (outputs), counted from that partition's own mean register arrival
  without derate. The logs of that run were on a scratch disk and are not
  kept; the figures below are copied from them.
- Hold buffers by cause: ``scripts/hold_chains.py`` on each run's final
  DEF. It follows every chain of hold cells (``hold*`` names) from its
  driver to its loads and names the cause by the chain's start and end.

Flat arrivals at the partitions' pins (release 1.0)
---------------------------------------------------

Earliest over the four partitions, in ps from the partition's own mean
register arrival; modes func and shift gave the same figures.

.. list-table::
   :header-rows: 1

   * - Ports
     - FF
     - SS
   * - ``wb*_data`` (least: ``u_part1`` ``wb5_data[59]``)
     - 56.9
     - 101.3
   * - ``wb*_valid``
     - 67.2
     - 132.3
   * - ``wb*_tag``
     - 82.0
     - 153.3
   * - ``rst_n``
     - 76.2
     - 155.7
   * - ``rd*_addr``
     - -5.8
     - -12.2
   * - ``rd*_en``
     - -5.5
     - -11.6
   * - ``scan_in*``
     - 3.4
     - 6.7
   * - ``rd*_data`` (the top needs it held until)
     - 8.7
     - 17.6
   * - ``scan_out*`` (the top needs it held until)
     - 3.1
     - 17.7

``scan_en`` is held by case analysis in both modes and has no arrival.

Derivation
----------

Each budget takes the least flat arrival over FF and SS, adds back the
early derate that the partition's own session puts on its reference
register (5% of its latency, about 7 ps at FF), takes off 10 ps for the
spine's registers moving earlier at FF once its tree is balanced there
(record "Clock balance across corners"), 3.5 ps of tap mismatch (release
1.0, FF) and a 5 ps margin, and rounds down to 5 ps. For the outputs the
same allowances are added to the time the top needs the value held. The
partition's SDC carries the derivation beside its max budgets:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget, ps (was 0)
   * - write-back (``wb*``)
     - -min 45
   * - ``rst_n``
     - -min 60
   * - read requests
     - -min -30
   * - read data (output)
     - -min -35, held 35 ps after the mean
   * - ``scan_in*``, ``scan_out*``
     - -min -15
   * - ``scan_en``
     - -min 0

The write-back figure binds: ``wb*_data`` come as early as 56.9 ps at FF.
The sign-off limits of the partition (``[[timing.port]]`` in its
configuration) allow a -min of at most 45 ps on ``wb*`` and 60 ps on
``rst_n`` in both modes, so the SDC cannot widen these budgets unnoticed.
Flat timing over both levels is what proves them (record "Release 1.1").

Runs
----

Partition back end from the same synthesis and placement each time, 8 or
6 threads; hold buffers counted on the final DEF.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers (chains)
     - Hold at SS / FF, ps
     - Setup at SS, ps
   * - release 1.0
     - budgets 0
     - 2,261 (1,210)
     - +6.1 (sign-off)
     - +97.2 (sign-off)
   * - budgets 1
     - write-back 25, others as above
     - 1,558
     -
     -
   * - budgets 2
     - write-back 40, reset 55
     - 1,600
     - +8.6 / +6.1
     - +82.8
   * - budgets 3
     - write-back 45, reset 60
     - 1,603 (1,483)
     - +23.0 / +11.7
     -
   * - macro lead
     - budgets 3, macro clock lead 65 ps at SS (was 45)
     - 999
     - +11.6 / +6.8
     -
   * - hold pads only misses
     - macro lead, hold repair to 10 ps without padding
     - 726 (686)
     - +16.4 / +10.6
     - +109.2

The last run is the partition of this release; its sign-off run gave hold
+8.66 ps and setup +108.5 ps (all 28 checks but ``record`` passed before
runs/signoff.csv was renewed).

Hold buffers by cause
---------------------

.. list-table::
   :header-rows: 1

   * - Cause
     - release 1.0
     - budgets 2
     - budgets 3
     - this release
   * - ``wb*_data`` inputs
     - 1,262 in 384 chains
     - 617 in 605
     - 513 in 487
     - 457 in 457
   * - register to macro pin
     - 525 in 523
     - 520
     - 539 in 535
     - 0
   * - scan chain (flop to scan input)
     - 244 in 223
     - 306
     - 352 in 318
     - 158 in 158
   * - ``wb*_tag`` inputs
     - 149 in 42
     - 73
     - 66 in 63
     - 45 in 45
   * - ``rd*_addr`` inputs
     - 42
     - 45
     - 46 in 14
     - 43 in 14
   * - ``scan_in*`` inputs
     - 14
     - 17
     - 17 in 6
     - 14 in 6
   * - register to register or logic
     - 19
     - 13
     - 61 in 58
     - 4 in 4
   * - ``rd*_en`` inputs
     - 6
     - 9
     - 9 in 2
     - 6 in 2
   * - total
     - 2,261
     - 1,600
     - 1,603
     - 727 (726 placed by hold repair, one ``HB`` cell of the tree's repair)

What each change did
--------------------

- **Budgets.** From 0 to 45 ps the write-back chains fell from 1,262 to
  513 buffers, but the total hardly moved past 40 ps: the flow's hold
  repair then padded more flop-to-flop and scan ends, and 487 write-back
  bits kept one buffer each. Those misses bind at SS: W2's clock arrives
  about 42 ps after the reference there with the derates, against 34 ps at
  FF, and one SDC value serves both corners. A budget at SS near the flat
  arrival (about 95 ps) would clear them, but the flow times both corners
  in one session with one set of port delays. Not tried.
- **Macro clock lead.** The register files' tree was built to lead the
  mean register arrival by 45 ps at SS, and led by only 1.2 to 13.7 ps at
  FF; each register file input needs about 50 ps of hold plus the 10%
  derate of a typical-only view, so 520 to 540 inputs took a buffer. At
  65 ps the macros lead by 62.7 to 67.9 ps at SS and 24.3 to 27.0 ps at
  FF, and no register file input needs one. The register files' read
  paths gain what the lead takes from their write paths, and setup at SS
  stayed above +100 ps.
- **Hold repair without padding.** The router's hold repair keeps an
  allowance at ends that meet the margin, which grows with launch-capture
  skew. With ``-hold_missed_only`` and a margin of 10 ps (the 5 ps target
  of flat hold plus about 5 ps for hold inside a block reading lower in
  flat timing than alone; that allowance is the figure of the sign-off
  command's closing notes, section "asap7, at 20,000 cells and more", and
  was not measured in this round) the partition took 726 buffers instead of 999 and ended
  with more hold slack at both corners, since the margin now applies
  everywhere.
- **Scan order** was not changed: the chains are stitched by location
  before the clock tree, so 158 scan inputs still take a buffer for the
  skew between neighbours.

Target: at most 1,130 hold buffers in the partition. Met with 727.
