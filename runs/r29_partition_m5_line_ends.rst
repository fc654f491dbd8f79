Partition M5 line ends
======================

The flow's DRC deck over the whole die (``make drc-whole-part``) failed on
release 1.2's partition with two markers of M5.S.5, a rule that the
partition's whole sign-off run never shows. Release 1.3 of the partition
removes them with a metal-only ECO that routes one net again.

Cause
-----

M5.S.5 asks two M5 wires on adjacent tracks to run side by side for at
least 44 nm, or not at all. Both markers are edges of one such pair, 1 nm
long:

::

    M5.S.5 67.224 37.042 67.224 37.043
    M5.S.5 67.248 37.042 67.248 37.043

Net ``_01504_`` runs on M5 at x = 67.260 um and ends in a V4 at
y = 37.020 um, whose M5 landing reaches y = 37.043 um. Net ``_03156_``, the
read data bit 57 of bank ``u_ram_w3_r1`` into ``_12204_``, comes up on M3,
enters M5 at x = 67.212 um by a V4 at y = 37.116 um, and carries an M5
patch from the router below that via, down to y = 37.042 um. In release
1.2's DEF:

::

    - _01504_ ...
      + ROUTED M5 ( 67260 22764 ) ( * 37020 )
      NEW M4 ( 67260 37020 ) VIA45
    - _03156_ ...
      NEW M5 ( 67212 37116 ) RECT ( -12 -74 12 -11 )
      NEW M5 ( 67212 37116 ) ( * 54108 )

The patch brings the line end of ``_03156_`` 1 nm past that of
``_01504_``. The kit's technology LEF gives M5 end-of-line, corner and
keep-out rules, but no minimum parallel run, so the router's checker
passes the pair. The same DEF with that one patch deleted (a probe, not a
layout) gives no marker of any rule there, so the patch is the whole cause.

The change
----------

``flow/eco/prf_part_r13.eco`` holds one line, ``reroute _03156_``. The
ECO stage takes up the net's wires, routes it globally again in a session
without timing, and routes it in detail. ``_03156_`` is the net routed
again because the patch is its own. The router's output:

::

    eco: flow/eco/prf_part_r13.eco:7: _03156_ taken up to route again
    eco: router violations 0, antenna violations 0, 2 s

The new route leaves the bank's pin on M4 as before, goes up M3 at
x = 67.185 um to y = 37.932 um and enters M5 there, 0.87 um above the end
of ``_01504_``, with no patch. It leaves M5 at y = 46.524 um and runs
the rest on M3 at x = 68.625 um, with M2 jogs. No other net's routing
differs from release 1.2's DEF.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Router's result
     - Deck
   * - 1: ``reroute _03156_``
     - Only ``_03156_`` changed, on M3 for 24.1 um and M5 for 8.6 um; its
       M5 starts at y = 37.932 um, without a patch
     - Over x = 66 to 70 um, y = 32.5 to 67.5 um: both M5.S.5 markers
       gone, no new marker of any rule; the whole-die check then passed.
       Taken.
   * - 2: ``_03156_`` held to M4 and M5 by a layer range of its own,
       in a scratch copy of the stage, to keep its released layers
     - Eight M5 pieces with seven M4 jogs, and four other nets moved
       (``_01446_``, ``_01516_``, ``_03136_``, ``net218``)
     - Not run, since the route was worse than attempt 1's

Results
-------

Release 1.2's figures come from its own whole sign-off run
(``build/signoff/prf_part``). The figures of the net come from the DEFs
(wire) and from the views' extraction at SS (capacitance).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Whole-die DRC check
     - FAIL, 31,898 markers in 10 rules, 2 of M5.S.5 outside the 9 stock rules
     - PASS, 31,896 markers, all in the 9 stock rules
   * - ``_03156_`` wire on M2, M3, M4, M5
     - 0.036, 3.321, 2.077, 29.376 um
     - 2.268, 24.141, 2.119, 8.592 um
   * - ``_03156_`` capacitance
     - 7.74 fF
     - 7.05 fF
   * - Setup slack through ``_03156_``, SS
     - +670.33 ps
     - +669.69 ps
   * - Wire length, sign-off
     - 186,145.8 um
     - 186,148.1 um
   * - Setup slack, hold slack (FF), sign-off
     - +103.6 ps, +6.6 ps
     - +103.6 ps, +6.6 ps
   * - Power, sign-off
     - 87.592 mW
     - 87.592 mW
   * - Sign-off DRC
     - 0 markers, 13,971 in stock rules
     - 0 markers, 13,971 in stock rules
   * - ``frozen``: cells moved, nets rerouted
     -
     - 0, 1
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks

The only lines that differ between the two checks' marker lists are the two
M5.S.5 markers. The path through ``_03156_`` runs from the bank to
``u_rd_b.rd_q[57]$_DFF_P_``. The partition's views for the top (abstract
and the three Liberty files) are the same byte for byte as release 1.2's;
the parasitics differ.

How the figures were taken
--------------------------

The ECO ran as ``flow/eco.mk`` runs a level's stage, with release 1.2's
layout as ``RELEASE``, 4 threads and the output in
``build/prf_part_r13``. Its GDS was merged with the partition back end's
options. The whole-die check ran on 4 jobs with the partition's whole
sign-off run as reference: 1,045 s on release 1.2's GDS and 1,047 s on
release 1.3's. ``signoff run signoff/prf_part_r13.toml -j 4 --record``
gave SIGNOFF PASS. Its ``record`` was not applicable, since the run wrote
the 16 figures of the new name to ``runs/signoff.csv``. The views came
from ``make part-routed-views-r13`` with ``PART_BACKEND_THREADS=1``. The
slack through the net was read in the router's timer on the views' SS
extraction, with the func constraints. The clip comparisons ran the deck
flat on boxes of the die with 1 um around them.

Not checked
-----------

The top has not been built or timed on these views. Attempt 2 was judged
on its route alone. The views ran on 1 thread, where the make default is
8.
