Repair buffers of the top in release 1.1
========================================

Release 1.1's top keeps 3,133 repair buffers (``rebuffer`` cells other
than ``HB*``) of 5.035 mW in sign-off power, against 2,498 of 3.315 mW in
release 1.0, and its placement stage removed 748 buffers where release
1.0's removed 1,204 (record "Release 1.1"). This record traces the
difference to the partition's write-back inputs. The views are right, and
the extra buffers drive wire that release 1.0's partition drove itself.

Cause
-----

In release 1.0 the partition's clock-tree stage put a hold cell and a
``BUFx2`` driver at the pin of every input whose loads all missed hold at
FF by more than 20 ps, 448 inputs in all, among them every ``wb*_data`` and
``wb*_tag`` pin. With the min budgets of release 1.1 (record "Partition
min budgets and hold attribution") only 22 inputs miss by that much. The
other 426 write-back inputs now reach their loads, the two copies of W2,
through a hold cell or buffer placed away from the pin, and the wire from
the pin to that cell hangs on the pin. The partition's clock-tree log
reads ``put hold cells at 448 input ports`` in release 1.0 and ``put hold
cells at 22 input ports`` in release 1.1.

The slow view states that wire as pin capacitance, 7.74 fF on a
``wb*_data`` pin on average and up to 17.78 fF, where release 1.0's view
gave 0.66 fF. Each write-back bit reaches four partitions, so a bit now
carries about 31 fF of partition pins before any top wire. The top's
global placement and its placement stage repair slew and load on those
nets with a buffer for nearly every partition pin. The setup repair that
follows leaves these buffers in, where with release 1.0's views it took
out one of each pair and let one buffer drive two partitions.

The buffers are load and slew repair on the write-back nets, not setup
repair on port paths. No endpoint fails setup before or after the repair
in any run, and the least slack at a write-back pin is +220 ps before the
repair. Synthesis adds none of them (7 buffers in both releases' top
netlists).

How the figures were taken
--------------------------

Release 1.0's partition was rebuilt from synthesis to its routed views in a
clone of the release 1.0 commit (dea31c7), with its own Makefile and a
build folder of its own (``make part-routed-views``, 4 threads), run
f6-p. It gave 2,261 hold buffers of 142.97 um2, the figures of release
1.0. ``make top-place`` in the same clone then made release 1.0's top
netlist and placement; its placement stage removed 1,204 buffers, as
recorded for release 1.0. Release 1.1's figures come from its build (the
layouts of commit 140ab33, record "Release 1.1").

Every other run is the top's placement stage, or the stages from the
floorplan to it, run as flow/layout.mk runs them with the scripts of commit
6189284 (which match those of dea31c7 and 140ab33 for these stages),
the top's SDC and floorplan plan (the same in both releases, as is the
partition's abstract), 4 threads, and only the partition's slow view as
Liberty, which is all that these stages read of it.

.. list-table::
   :header-rows: 1

   * - Run
     - Stages
     - Netlist
     - Partition view
   * - f6-a (1.1 views)
     - placement, on release 1.1's stitched global placement
     - 1.1
     - 1.1
   * - f6-b (1.0 views)
     - the same
     - 1.1
     - 1.0
   * - f6-c (1.1 arcs, 1.0 pin caps)
     - the same
     - 1.1
     - 1.1 with 1.0's input pin capacitances
   * - f6-d (1.0 arcs, 1.1 pin caps)
     - the same
     - 1.1
     - 1.0 with 1.1's input pin capacitances
   * - f6-e
     - floorplan to placement
     - 1.1
     - 1.1
   * - f6-f
     - floorplan to placement
     - 1.0
     - 1.0
   * - f6-g
     - floorplan to placement
     - 1.0
     - 1.1
   * - f6-h
     - floorplan to placement
     - 1.1
     - 1.0
   * - f6-i
     - floorplan to placement, counted after global placement
     - 1.1
     - 1.1 with 1.0's input pin capacitances
   * - f6-j
     - floorplan to placement, counted after global placement
     - 1.1
     - 1.0 with 1.1's input pin capacitances

f6-a wrote release 1.1's placement DEF byte for byte, and so did f6-e.
f6-f wrote the same DEF as ``make top-place`` in the release 1.0 clone.
Runs f6-a to f6-d were repeated with a scratch script that listed every
endpoint's setup slack and every buffer's nets before and after each
repair, and wrote the same DEFs. The buffers that drive partition pins in
the final layout of release 1.1 were listed with another scratch script
and matched to the sign-off power table of that build. All of these are
scratch runs whose logs were not kept; the figures below are copied from
them.

Placement stage on one placement
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - f6-a (1.1 views)
     - f6-b (1.0 views)
     - f6-c (1.1 arcs, 1.0 pin caps)
     - f6-d (1.0 arcs, 1.1 pin caps)
   * - Buffers added by the slew and load repair
     - 512 (431 nets)
     - 342 (282 nets)
     - 344
     - 474
   * - Buffers removed by the setup repair
     - 748
     - 1,174
     - 1,132
     - 738
   * - Buffers added by the setup repair
     - 144
     - 150
     - 208
     - 144
   * - Cells resized by the setup repair
     - 6,344
     - 6,718
     - 7,053
     - 6,507
   * - Endpoints failing setup, before and after the repair
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - Setup slack at SS, before and after the repair
     - +41.8 and +67.4 ps
     - +41.8 and +58.0 ps
     - +82.0 ps after
     - +71.3 ps after
   * - Buffers after the stage
     - 5,290
     - 4,700
     - 4,802
     - 5,262
   * - Of them in the write-back data and tag trees
     - 1,858
     - 1,272
     - 1,359
     - 1,832
   * - Cells driving write-back data and tag pins (of them driving two)
     - 1,675 (29)
     - 1,120 (584)
     -
     -

The 1,704 write-back data and tag pins of the four partitions take 586 of
the 590 buffers that f6-a keeps over f6-b. All other trees differ by 5
buffers at most. The pin capacitances alone give 488 to 562 of the 590
(f6-c against f6-a, f6-d against f6-b), and the changed arcs 28 to 102.
Of the 748 buffers that the setup repair removed in f6-a, 634 were global
placement's ``rebuffer`` cells, 92 the slew repair's own, 15 others, and 7
it had added itself.

Slack before the repair
-----------------------

Setup slack at SS on the same legalized placement with its port buffers,
before any repair, in ps.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Least, 1.1 views
     - Mean, 1.1 views
     - Least, 1.0 views
     - Mean, 1.0 views
   * - Registers and other endpoints of the top (5,476)
     - +29.9
     - +616.7
     - +29.9
     - +616.7
   * - ``wb*_data`` pins (1,536)
     - +220.2
     - +591.4
     - +192.1
     - +555.4
   * - ``wb*_tag`` pins (168)
     - +305.0
     - +590.0
     - +288.2
     - +549.8
   * - ``wb*_valid`` pins (24)
     - +459.8
     - +624.3
     - +409.2
     - +573.4
   * - ``rd*_addr`` pins (56)
     - +307.3
     - +341.5
     - +318.7
     - +343.5
   * - ``scan_in*`` pins (24)
     - +185.0
     - +245.6
     - +165.8
     - +238.3

Slews at the write-back pins after the stage, at SS: f6-a averages
104.9 ps with 1.1 views (worst 135.8 ps). The netlist of f6-b timed with
1.1 views averages 147.4 ps and breaks the slew limit at one pin
(``u_part0/wb5_data[1]``, 290.1 ps against 284.1 ps); with 1.0 views it
averages 88.6 ps.

View arcs that differ
---------------------

Slow views at an ideal clock (as the top's placement times them), 20 ps of
data slew and 5 fF of load; mean over each group of pins, the worst of rise
and fall.

.. list-table::
   :header-rows: 1

   * - Pins
     - Release 1.0
     - Release 1.1
   * - ``wb*_data`` (384): setup, hold, capacitance
     - -6.5 ps, 130.1 ps, 0.66 fF
     - -59.4 ps, 194.2 ps, 7.74 fF (up to 17.78)
   * - ``wb*_tag`` (42)
     - -22.7 ps, 137.6 ps, 0.71 fF
     - -64.9 ps, 196.2 ps, 4.75 fF (up to 13.68)
   * - ``wb*_valid`` (6)
     - -20.2 ps, 136.5 ps, 0.88 fF
     - -49.4 ps, 177.7 ps, 0.69 fF
   * - ``rd*_addr`` (14)
     - +3.0 ps, 138.6 ps, 0.49 fF
     - +18.0 ps, 101.4 ps, 0.74 fF
   * - ``rd*_en`` (2)
     - -38.5 ps, 135.1 ps, 0.71 fF
     - +9.3 ps, 111.0 ps, 0.83 fF
   * - ``rst_n``
     - +62.3 ps, 155.1 ps, 0.72 fF
     - +22.5 ps, 167.6 ps, 0.68 fF
   * - ``scan_in*`` (6)
     - -34.2 ps, 139.0 ps, 0.75 fF
     - -20.8 ps, 125.9 ps, 0.84 fF
   * - ``rd*_data`` (128): clock to output, late and early
     - 434.2 and 400.3 ps
     - 444.4 and 409.3 ps
   * - ``scan_out*`` (6): clock to output, late and early
     - 433.5 and 400.1 ps
     - 444.3 and 410.0 ps

The write-back setup needs fell by 29 to 53 ps and the hold needs rose by
41 to 64 ps, with the hold chains gone from the pins and the new budgets.
The output-to-output arcs of record "Hand-off models from the sign-off
extraction" add nothing at SS (0 ports in the arcs list).

The views against the sign-off extraction
-----------------------------------------

The hand-off check of release 1.1 timed every partition port on the
routed and extracted partition within 0.1 ps of the model for inputs and
0.8 ps for outputs at SS, and found the partition's parasitics equal to
the sign-off extraction in all 12,847 nets. The pin capacitances follow
that extraction:

.. list-table::
   :header-rows: 1

   * - Write-back data inputs (384)
     - Release 1.0
     - Release 1.1
   * - View's pin capacitance, mean
     - 0.66 fF
     - 7.74 fF
   * - Extracted wire of the pin's net, mean (largest)
     - 0.25 fF (0.49)
     - 7.32 fF (17.17)
   * - First cell on the pin's net
     - a hold cell, on all 384
     - one hold cell away from the pin on 289, a ``BUFx2`` or several
       cells on the other 95
   * - Wire from the pin to the logic through its chain, mean
     - 10.55 fF
     - 13.69 fF
   * - Cells in that chain, mean
     - 3.29
     - 1.21

The view's figure is the extracted wire plus the first cell's input pin.
The wire from the pin to W2 was there in release 1.0 too, behind a driver
of the partition's own.

Netlist, global placement and placement
---------------------------------------

The top's netlists of the two releases differ, since the top is
synthesized against the partition's slow view (19,659 cells each, 78 cell
types in other counts, 7 buffers each). The floorplan plan is the same.
Buffers by stage, with each netlist under each view:

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist, view
     - After global placement
     - Removed at placement
     - After placement (``rebuffer`` cells)
   * - f6-e (release 1.1)
     - 1.1, 1.1
     - 3,937
     - 748
     - 5,290 (3,398)
   * - f6-f (release 1.0)
     - 1.0, 1.0
     - 3,351
     - 1,204
     - 4,744 (2,684)
   * - f6-g
     - 1.0, 1.1
     - 4,003
     - 1,300
     - 5,551 (3,340)
   * - f6-h
     - 1.1, 1.0
     - 3,278
     - 1,169
     - 4,637 (2,672)
   * - f6-i
     - 1.1, 1.1 with 1.0's pin caps
     - 3,295
     -
     -
   * - f6-j
     - 1.1, 1.0 with 1.1's pin caps
     - 3,912
     -
     -

The view adds 653 buffers with the 1.1 netlist and 807 with the 1.0 one;
the 1.1 netlist takes 107 to 261 away. The buffers come from the view, not
from synthesis. Timing-driven global placement already adds 652 to 659
of them, 634 to 642 from the pin capacitances (f6-i against f6-e, f6-j
against f6-h), and the placement stage keeps them. f6-i is left out
beyond global placement, because its setup repair took back its whole
buffer-removal step and removed none, which shows how far one run's count
can jump.

What the buffers cost
---------------------

In release 1.1's final layout 1,685 cells drive write-back data and tag
pins of the partitions, nearly one a pin, and draw 4.051 mW in sign-off
power, 3.500 mW of it switching. Their nets hold 12,724 fF of partition
pins in the typical view and about 20,500 fF of top wire (the router's
extraction). Sharing each net's switching power by capacitance, about
1.35 mW goes into the partition pins, where release 1.0's pin
capacitances would take 0.12 mW. This share is an estimate, not a
sign-off figure. The power moved rather than grew: over both levels the
standard-cell power fell from 52.394 mW (13.338 + 4 x 9.764) to 52.080 mW
(14.312 + 4 x 9.442).

A driver at each write-back pin of the partition would take the wire back
at a cost of 426 cells in each partition, 1,704 in all, to save about 590
at the top. It is not proposed.

Not checked
-----------

- The runs were not carried past placement. The 3,133 and 2,498 buffers
  of the final layouts and their power are the figures of record
  "Release 1.1"; this record's share of the power is an estimate from
  release 1.1's power table, and release 1.0's final layout was not
  rebuilt.
- The release 1.0 partition and top were rebuilt at 4 threads where the
  release used 8 for synthesis, the partition's back end and the top's
  stages. Its hold buffers and the top's 1,204 removed buffers equal the
  released figures.
- The router's rule that sharpens edges on nets into blocks (219 such
  nets in f6-a, 168 in f6-b) is its own and has no setting in the flow;
  the buffers it adds beyond the slew limits were not split out.
- Flat timing over both levels was not rerun.

Later finding
-------------

Release 1.2's record "Top power of release 1.2" found that many of these
slew and load buffers were the router's crosstalk cures of nets into and
over the partitions, which no limit asks for. With the cures off at the
top, its slew and load buffers fell from 1,505 in release 1.2's first layout (852 in release 1.1) to 312 and its
standard-cell power from 14.817 to 13.996 mW. The pin loads above stand.
