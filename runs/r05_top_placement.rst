Top placement, round two
========================

All runs are of ``milo_prf`` at SS with 35 ps of setup uncertainty, 5%
derates, scan flops stitched, the clock gates kept, ideal clocks and four
router threads. "Place" is detailed placement on placement estimates; "GR"
is the global route of the congestion stage with estimated parasitics from
it. Overflow counts tracks over the adjusted capacity.

Cause
-----

On the rewritten rename RTL, with the partition's views loaded, every worst
path after global route ended at the speculative map. The worst, -153.1 ps
from R0's destination registers, had 620 ps of logic and 428 ps of wire for
a 54 um distance, routed 3.2 times longer than a straight line
(tools/log_excerpts.rst).

The path crossed the first checkpoint bank twice. Synthesis merges the
restore bank select into the map's next-state mux, so those cells take read
data from both banks, and the placer pulled them, and the R1 logic in front
of them, under and past the first bank. About 1,100 nets crossed the bank's
column: 464 restore read nets, about 430 write-back nets to the far
partitions, 225 map bits to the checkpoint-word muxes, and R1 nets. Over
the bank only M6 runs horizontally, about 490 tracks after adjustment, and
the bank's pin edge lay in a routing cell wholly under the bank.

Trials
------

Each trial changed one thing on the first run's flow (E0).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Place WNS
     - GR WNS
     - Overflow (M6)
   * - E0
     - the committed flow on the new RTL
     - +41.2
     - -153.1
     - 700 (491)
   * - E4
     - checkpoint words fenced in the whole channel
     - -22.4
     - -134.2
     - 1,969 (1,102)
   * - E5
     - W1 fenced beside the second bank
     - -6.9
     - -133.5
     - 5,596 (2,708)
   * - E6
     - soft blockage on the rows beside the first bank
     - -11.3
     - -198.1
     - 421 (273)
   * - E7
     - E6, and the map with its two-level cone and the read-data loads
       fenced west of the bank
     - -91.6
     - -43.9
     - 284 (180)
   * - E8
     - E7 with 12 um rows beside the banks
     - -8.6
     - -19.7
     - 165 (121)
   * - E10
     - E8 with 14 um rows
     - -56.0
     - -80.9
     - 140 (105)
   * - E11
     - E8 with the first bank's pin edge off a covered routing cell
     - -0.6
     - -39.9
     - 95 (73)

Fences in this router are exclusive, so a fence that holds only some of an
area's cells pushes port buffers, repeaters and logic out of it; every W1 or
whole-channel fence made the overflow worse and was dropped. Moving the
banks to the top or bottom of the spine gave -21 to +9 ps and 295 to 391
tracks.

Fix and result
--------------

The flow keeps 12 um rows beside the banks, a soft blockage on the rows
beside the first bank, the bank moved one site right, the map and its
two-level cone fenced at 35% against the bank, the word clock gates and head
bits fenced in the shared channel, and setup repair with pins kept at
placement (R3). R3b is the same flow on the routed partition's views.

.. list-table::
   :header-rows: 1

   * - Figure
     - E0
     - R2 (no setup repair)
     - R3
     - R3b
   * - Place WNS / TNS / hold (ps)
     - +41.2 / 0 / +27.1
     - +16.3 / 0 / +28.3
     - +79.5 / 0 / +28.6
     - +90.9 / 0 / +27.4
   * - GR WNS / TNS (ps)
     - -153.1 / -1,144
     - -64.3 / -103.7
     - +34.0 / 0
     - +64.8 / 0
   * - Overflow (M6)
     - 700 (491)
     - 224 (176)
     - 166 (117)
     - 144 (119)
   * - Die (um)
     - 193.158 x 328.05
     - 193.158 x 333.99
     - 193.158 x 333.99
     - 193.158 x 333.99

All 464 checkpoint-word registers now lie between the banks, and local
density west of the first bank has a median of 41% and a maximum of 52% in
10 um bins. The floorplan check and the early sign-off run pass on R3b.

Open
----

The overflow is not zero. Of R3b's 144 tracks, 83 lie over the first bank's
read-data band, where the 464 restore read nets leave the banks and cross
the first bank on M6. Those paths have at least 545 ps of slack, for
example +635 ps from the odd bank's read data through two gates to the map.

Kept as its own mux in the channel, the bank select would halve the
crossing nets to 232. W1 has 354 of 432 registers within 40 um of the
write-back pins and all within 45.5 um, with 269 ps of slack on those
inputs. Hold and the clock-gate enables are timed on ideal clocks.
