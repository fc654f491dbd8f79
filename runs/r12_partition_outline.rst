Partition outline at 54% utilization
====================================

The specification fixes the partition at 54% utilization. With the cells,
taps and macros of the frozen design (5,220.7 um2) that gives a core of
9,668 um2 and, at the core height of three macros and the band, a die of at
most 9,860 um2 (77.70 x 126.9 um). The record "Partition channel width"
varied the channel width within one floorplan and settled on 28 um channels
(90.342 x 126.9 um, 46.4% after routing). The three attempts below each
take the die to 77.652 x 126.9 um (9,854 um2), so that the channels are
21.674 um. Each was placed, given its clock tree and routed globally with
the partition's own flow, eight router threads, and judged there from the
congestion report, the picture and the timing at SS before any detailed
route.

.. image:: ../doc/images/partition_outline_attempts.png
   :width: 600

The placed attempts 1, 2 and 3, from left to right. Macros are green, the
fenced band is grey.

Attempt 1: the chosen floorplan at 54%
--------------------------------------

The floorplan, fences and netlist of the 28 um layout, with only the die
narrowed. The congestion stage (placement estimates) left one gcell edge
over its adjusted capacity. The flow's global route after the clock tree
left no edge short of tracks but 543 edges in the 25% reserve, against 99
for the 28 um layout::

    global route: no edge short of tracks, 543 edges into the 25% reserve
    Tightest area (16.0, 22.8) (18.2, 25.1) um: 122% of what detailed routing can fill; 7.7% of the die is above 100%.

Every crowded edge lay between y = 20 and 30 um, at the two channel mouths
and the top rows of the band. Setup at SS on the global routes was
-89.2 ps, on the write-back port paths, each behind a 212 ps hold buffer
from the clock-tree stage's hold repair. The attempt was carried through
detailed routing to read the cause: 372 router violations stayed after the
ECO round, all at the mouths beside the two inner macro columns.

The cause is the fence, not the mouth's width. The W2 fence is an exclusive
region over the whole band, so the 896 port and hold buffers of the
write-back pins, which join no group, were legalized out of the band: 423
in the halo strip above it and 473 in the channels. Each pin net then
climbed through the mouth to its buffers and came back down to W2, and W2's
outputs crossed the mouth a second time on the way to the macros. A count
on the placed DEF (scratch script, not kept) gives about 470 nets through
each mouth before those buffers exist.

Attempt 2: W3 and the bypass selects in the band
------------------------------------------------

This attempt moved logic rather than the floorplan. W3 (384 registers a
copy) and the bypass selects joined the W2 fences, with 4.32 um of free rows
at the top of the band for the bypass AND-OR, so that only the selected
bypass word would climb the channel. Global routing stopped on congestion
(GRT-0116)::

    18% of the die asks for more than detailed routing can fill, up to 143% near (5.7, 124.3) um.
    With 2912 tracks over 115% and 568 gcell edges short of free tracks (0.5 tracks a crowded gcell), it is unlikely to close

W2's data reaches the macros through the mouth in any case, so moving W3
took no net out of it, and the count of nets through each mouth rose from
about 470 to about 585. Which of the added nets cross it was not analysed. Placed setup at
SS was +106.9 ps, so the miss is routing alone.

Attempt 3: a row strip for the port and hold buffers
----------------------------------------------------

The W2 fences of attempt 1 start 5.4 um above the core's inner edge
(``bottom_gap`` in the partition's settings), and the rows below them are
free. Legalization puts each port and hold buffer of a write-back pin in
that strip, between its pin and W2, so that every write-back net crosses
the mouth once.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Congestion or violations
   * - Global route
     - -2.9
     - +4.0
     - 14 edges in the reserve, none short of tracks
   * - Detailed route
     - +82.8
     - +5.7
     -
   * - First ECO round
     - +82.5
     - +6.7
     - 0 router violations, 0 antenna violations
   * - Final
     - +83.1
     - +6.7
     - 0 router violations, 0 antenna violations

The partition's whole sign-off run on this layout passed every check but
``record`` (the figures differ from the 28 um layout's), with setup slack
+97.2 ps and hold slack +6.1 ps, die area 9,854 um2 and core area
9,661.5 um2. Hold buffers grew from 1,128 to 2,261 cells (143.0 um2, 7.9% of
the cell area), since the buffers now stand beside the pins instead of up
the channels, where the longer wire gave part of the delay.

Attempt 3 became the partition's floorplan. The top was built again on it
(record "Top on the 54% partition").

Not run
-------

The floorplans that the congestion of attempt 1 first suggested (write-back
pins in a group under each channel, or six columns of two macros and three
channels) were not tried, since attempt 3 closed without a change of the
RTL or the macro arrangement.
