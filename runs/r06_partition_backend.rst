Partition back end and its first whole sign-off
===============================================

``prf_part`` ran from its placed database (commit 5f4cc2d's flow) through
the clock tree, global and detailed routing, two ECO rounds, fill, the GDS
merge and the views (commit 17c5857). Both corners, SS and FF, were loaded
for repair; routed figures are from extraction with the kit's rules.
Verbatim lines of the tools' own logs stand in tools/log_excerpts.rst.

Clock tree
----------

The platform bars the ICG cells from sizing, so each ICGx1 needed two buffer
levels for its 64 to 72 registers, and the builder balanced every other
register to those branches: a tree of 7 to 8 levels, 303 to 319 ps at SS.
With the gates free to size (they became ICGx5p33DC to ICGx8DC, same
function and pins) the tree is 6 to 7 levels and 223 to 245 ps. Slew
limits, cluster sizes, trunk layers and moving each gate to its registers'
centre were each routed and came out worse.

The 24 register-file clock pins are taken off the tree and hung after it,
earlier than the registers. Tree nets near the macros are all late, so each
channel's six macros get a small tree of their own, fed from the port net
or the root net, whichever gives the lead nearest 45 ps.

.. list-table:: Macro clock lead on the mean register arrival
   :header-rows: 1

   * - Structure
     - SS
     - FF
   * - one tree for all 24 pins, fed from the port
     - 25.8 to 27.4 ps
     - -0.2 to 3.3 ps
   * - two-buffer branches for each row
     - -6.0 to 54.9 ps
     - -12.8 to 31.8 ps
   * - a tree for each channel, final routed layout
     - 57.8 to 73.1 ps
     - 23.0 to 32.2 ps

With that lead, only 24 macro inputs missed hold before repair, by at most
7.5 ps. Into the macro inputs the final layout has +442.8 ps of setup at SS
and +25.9 ps of hold at FF.

Two clock buffers whose loads lie on both sides of the back-to-back middle
columns had nets routed 3.5 to 3.9 times their half-perimeter through the
band; moving them to the top of the band took the routed register clock
from a mean and maximum of 260.2 and 301.1 ps to 236.5 and 266.6 ps at SS,
and the port-register spread from 40.9 to 30.1 ps.

Hold at the inputs and routing
------------------------------

Every W2 register missed hold by 33 ps (mean) at FF and 46 ps at SS against
the inputs' minimum delay of 0, mostly the 5% derate on about 230 ps of
unshared clock path. Repair at every one of the 864 W2 loads filled the band
and the global route failed with 134% use in its tightest area. One hold cell
and one buffer at each input pin, with repair doing the rest, routed: 104
edges used the 25% reserve, none short of tracks.

The global-route estimate read the clock 40 to 70 ps later than extraction
of the same routes, and repair on it added 600 to 1,400 hold cells that the
routed design did not need. The flow therefore repairs nothing at global
route and runs two ECO rounds on the routed design, each from the previous
round's parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Detailed route
     - ECO round 1
     - ECO round 2 (final)
   * - Setup WNS at SS
     - +41.7 ps
     - -26.8 ps
     - +27.2 ps
   * - Hold WNS at FF
     - +2.6 ps
     - +6.1 ps
     - +5.7 ps
   * - Slew over 320 ps
     -
     - 6 pins, worst 438 ps
     - none
   * - Nets rerouted
     -
     - 483
     - 125

Round 1 missed setup on one port's hold driver, which the tree stage's hold
repair had sized down and which then drove 18.8 fF after its net was
rerouted; round 2 repaired it.

Sign-off runs
-------------

``signoff run signoff/prf_part.toml -j 8`` on the final layout:

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Failing items
   * - 1
     - one ECO round
     - FAIL, 25 passed
     - electrical: slew at 10 SE pins (worst 0.3603 ns against 0.32) and
       six write-back valid inputs meeting logic with no buffer; gatesim:
       24 of 24, an RTL assertion firing before the first reset from one
       random start; record
   * - 2
     - two ECO rounds, port buffers, scan_en freed for repair
     - FAIL, 26 passed
     - gatesim as run 1; record
   * - 3 and 4
     - the same, with the assertions held off until a reset has acted
       (commit 0789c3c)
     - FAIL, 27 passed
     - record (no row yet in runs/signoff.csv)

Figures of runs 3 and 4: setup slack 0.0338 ns (SS), hold slack 0.0050 ns
(FF), clock latency 0.2499 ns, skew 0.0378 ns, port skew 0.0179 ns, clock
slew 36.9 ps at TT (limit 60), router violations 0, DRC violations 0 (36 of
130 windows checked), IR drop 1.17% (limit 1.5%), power 87.9 mW, cell area
1,785.7 um2, utilization 46.4%. Hold cells are 5.05% of cell area and SLVT
cells 0.46% of cells.

Open
----

The slowest register's clock arrives 268.8 ps after the partition's clock
pin at SS, against the plan's 250 ps from tap to sink; it is a W2 register
of the second copy. With the top's 300 ps to the tap, the block's 595 ps cap
still holds (569 ps), but the budget row is not met. Routing before any hold
cells gave a maximum of 238 ps, but the 1,600 hold cells that then had to go
into the routed band failed the incremental global route.
