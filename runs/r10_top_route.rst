Top: routing, GDS and the first whole sign-off
==============================================

``milo_prf`` ran from the global route after its clock trees (record "Top:
restore bank select, H-tree and the clock trees", run F) through detailed
routing, two ECO rounds, fill, the GDS merge and two whole sign-off runs,
on the partition's final views (commit a25e50e). Six router threads. The
tools' own log lines stand in tools/log_excerpts.rst.

Overflow over the first bank
----------------------------

Of run F's 16 overflowing edges, 12 lay in the last routing column that the
first checkpoint bank covers, beside the column that holds its 521 pins. M6
is the only horizontal layer over the bank and was at its adjusted capacity
in every row; nets that climb over the bank's edge on M5 or M7, because the
channel beside the pins is full, step into the channel on M6 at that edge.
Placement's pull of stray checkpoint words had left ten of their write-data
inverters west of the bank, 17 needless crossings in exactly those rows;
placement now moves such cells back (run A1).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - SS WNS
     - FF hold
   * - F
     - last round
     - 16
     - +11.9
     - -5.3
   * - A1
     - stray inverters pulled east
     - 12
     - +14.4
     - -18.3
   * - A2
     - A1 and a lower M6 capacity over the bank
     - 86
     -
     -
   * - A5
     - A1 and 468 channel repeaters moved to the bank's edges
     - 10
     - +16.1
     - -24.3
   * - A6
     - A1 and a 10% reserve on M6 (M7 stays at 15%)
     - 0
     - +15.6
     - -18.5

The trials between A1 and A5 moved the count between 10 and 16, the
router's noise for this layout. A6 keeps a 10% reserve on M6 because at
this level M6 carries no cell pins and, over the bank, only straight wires
with their vias at its edges. That changes the measure, not the layout;
the detailed route is the judge, and it left no violation.

Input hold at FF
----------------

W1's registers see their clock about 27 ps later on the global routes than
on the tree's estimates, so 49 write-back inputs missed hold (worst -18.5 ps)
with about 245 ps of setup to spare. Each input whose loads all miss hold
now gets one hold cell at its pin, ahead of its port buffer (42 ports, 9 of
them with a larger cell), which took FF hold to -2.9 ps; the routed ECO
rounds repaired the rest.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS WNS / TNS
     - SS hold
     - FF hold
     - Overflow or router markers
     - Hold cells
   * - GR after the tree, run F
     - +11.9 / 0
     - +32.9
     - -5.3
     - 16
     - 885
   * - GR after the tree, final flow
     - +15.6 / 0
     - +29.8
     - -2.9
     - 0
     - 861
   * - detailed route, extracted
     - +19.9 / 0
     - +23.2
     - +7.3
     - 0
     - 861
   * - ECO round 1
     - +19.4 / 0
     - +32.4
     - +12.1
     - 0
     - 1,337
   * - ECO round 2, filled
     - +19.4 / 0
     - +32.4
     - +12.2
     - 0, antenna 0
     - 1,364

ECO round 1 added 476 hold buffers for five endpoints 10.6 ps short, which
is wasteful and was not looked into.

Sign-off
--------

``--only slack,electrical,clocks`` passed every item (setup +22.1 ps, hold
+8.2 ps). The first whole run failed on two faults of the flow: five H-tree
nets carried their buffers' names, which Verilog does not allow, so the
netlist could not be read; and the placement check stops on fence regions
in a DEF. The final stage now renames those nets and drops the fences.
The second whole run gave SIGNOFF FAIL, 26 passed:

- ir: VDD 10.278% (71.9 mV at u_part0's centre) and VSS 10.395% (72.8 mV
  at u_part1's centre), against 1.5%, fed over the block's 18 M7 pin shapes.
  Runs on a copy of the analysis with one layer's resistance cut at a time
  put most of the drop on M5, where the current reaches the partitions'
  0.12 um supply pins from the top's M6 straps. Denser and wider M6 straps
  over the partitions, and feed points where the M7 straps cross the chip's
  M8 grid as the plan says, are the next step; neither was tried.
- drc, rule M4.S.2: 24 markers near (53.9, 235.0), which is (53.5, 32.5)
  inside u_part0, at the pin edge of its third macro column. The top's GDS
  holds the partition's own shapes there, so the fault is the partition's;
  the partition's run checked 36 of its 130 windows and not this one.
- levels: the partition's report was older than a later RTL edit (the bank
  select moved to a file of its own), so the partition's run was repeated.
- record: no row yet for milo_prf.

Clocks after routing: taps within 12.1 ps at SS and 7.8 at FF; checkpoint
banks 61 ps ahead of the spine's mean at SS; axi_clk -14.2 ps at SS and
-36.6 ps at FF against clk at the left end (the plan asks within 30); flat
skew from the views 162.5 ps at SS against 100. Sign-off's own clocks check
passed (skew 17.4 ps over the top's registers).
