Top: restore bank select, H-tree and the clock trees
====================================================

All runs are of ``milo_prf`` at SS for setup and FF for hold, with 35 ps of
setup uncertainty, 5% derates and six router threads (the results were the
same at 2, 3 and 6). "GR" is the global route before the tree, "GR after
tree" that of the stage after the clock trees. The final run (F) used the
RTL of commit 0789c3c (19,911 cells) and the routed partition's views.

Restore bank select
-------------------

The 464 restore read nets of both banks crossed the first bank, because
synthesis merged the bank select into the speculative map's next-state mux
west of the bank. The select became a module of its own (``rn_bank_select``,
a 232-bit 2:1 on the registered bank bit), kept whole by synthesis at the
top and fenced as a 5 um column in the shared channel.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Place WNS / TNS / hold
     - GR WNS / TNS
     - GR overflow
   * - R3b
     - select merged (record "Top placement, round two")
     - +90.9 / 0 / +27.4
     - +64.8 / 0
     - 144
   * - A1
     - select column in the 12 um read-data band
     - +113.4 / 0 / +27.5
     - +102.1 / 0
     - 23
   * - A2
     - column from the read band up to the write band
     - +101.0 / 0 / +27.9
     - +37.2 / 0
     - 14
   * - A3
     - column from the spine's lower edge up to the write band
     - +73.1 / 0 / +28.2
     - +49.7 / 0
     - 4

After A1 the first bank's read nets and the selected bits both left the read
band westward, about 22 nets a routing row against 21 tracks; M6 over the
first bank was full in nearly every row, 394 to 417 crossing nets. Gap,
column width, bank height and router-round trials gave changes the size of
the noise (1 to 27 tracks) and none reached zero.

With the select in the channel the placer left 74 of the 464 checkpoint-word
registers outside it, which the floorplan check caught. The channel is now
19 um wide, and placement moves any word left outside back in before
legalization (43 on run F).

H-tree and the spine's trees
----------------------------

htree.py reads the floorplan and writes the tree: the port, a BUFx16f port
buffer in the bottom strip, an unbuffered M7 trunk of 166 um up the bottom
channel, a BUFx24 root at the spine centre, the H on M6 and M7 with double
width and spacing, and a BUFx12f tap buffer for each partition and one for
the spine, three buffers on every branch. The partition arms are 91.6 and
91.4 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - B1
     - one tree call on the spine tap and the 12 gated nets
     - gated registers at 550 ps at SS, 250 ps after the rest: not balanced
   * - B2
     - gated nets built first, then the tap
     - spine registers 314 to 370 ps at SS
   * - B3
     - B2 with the banks hung, axi_clk's tree and repair
     - taps within 3.5 / 0.6 ps; the right arms ran up the checkpoint
       channel on M7 and overflowed there
   * - B4
     - tap buffers 5 um outward of each partition's pin
     - GR after tree: 2 tracks
   * - B5
     - clock gates free to size during the tree
     - spine registers 314 to 345 ps

Run B4 also lowered the routing reserve on M6 and M7 from 25% to 15%, since
those layers carry no cell pins; that changes the measure, not the layout.
On run F the same route shows 55 tracks at 25% and 16 at 15%.

A hold repair inside the global-route stage rebuilt 1,145 to 1,196 hold
buffers for 7 to 13 endpoints and raised the overflow, so it was dropped;
the tree stage's hold margin went from 5 to 15 ps instead.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - R3b
     - F
   * - Place WNS / TNS / hold (ps)
     - +90.9 / 0 / +27.4
     - +74.1 / 0 / +26.9
   * - GR before the tree, WNS / TNS (ps)
     - +64.8 / 0
     - +49.8 / 0
   * - GR before the tree, overflow
     - 144
     - 7 (51 at a uniform 25%)
   * - GR after tree, SS WNS / TNS / hold (ps)
     -
     - +11.9 / 0 / +32.9
   * - GR after tree, FF WNS / hold / hold TNS (ps)
     -
     - +246.3 / -5.3 / -76.6
   * - GR after tree, overflow
     -
     - 16 (55 at a uniform 25%)
   * - Hold cells
     -
     - 885

.. list-table:: Clock figures, GR after the tree (ps)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Taps of u_part0 to u_part3, then the spine
     - 168.3, 170.8, 169.3, 170.4, 157.9
     - 99.6, 101.6, 100.2, 101.3, 93.1
   * - Tap spread (at most 15)
     - 12.9
     - 8.5
   * - Spine tap to latest register (at most 250)
     - 229.8
     - 165.0
   * - Partition's own tree, from its view
     - 142 to 250
     - 94 to 151
   * - Flat latency min / max, derated (at most 595)
     - 304.4 / 437.9
     - 188.0 / 276.2
   * - Flat skew over both levels (at most 100)
     - 133.5
     - 88.2
   * - Port registers, largest offset from the mean (at most 50)
     - 11.4
     - 13.9
   * - Checkpoint banks ahead of the spine mean
     - 14.8
     - 15.0
   * - axi_clk mean against clk at the left end (within 30)
     - -13.5
     - -28.6

Failed or unchecked
-------------------

The overflow is not zero, so detailed routing was not started. FF hold
misses by 5.3 ps on W1's write-back inputs. Flat skew at SS is 133.5 ps
against 100, mostly the partition view's own 108 ps spread, in which the
register files lead the registers by 58 to 74 ps by design; meeting the
budget needs a smaller macro lead in the partition, which then needs more
hold cells at the macro inputs. The checkpoint banks lead by 15 ps, not 45,
because the earliest feed near them is the spine tap, about 100 um away. No
sign-off check, gate-level run or equivalence check ran on these databases.
