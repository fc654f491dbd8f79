First placement of both levels
==============================

Both levels ran from the floorplan through scan swap, timing-driven global
placement, scan stitch, detailed placement and repair_design, then a global
route for congestion (commit 5f4cc2d, before the rename rewrite of 580ee59).
Timing is at SS with scan flops, clock gates, 5% derates and 35 ps of setup
uncertainty, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed WNS / TNS
     - Placed hold
     - Global route WNS / TNS
     - Overflow
     - Utilization
   * - ``prf_part``
     - +121.2 ps / 0
     - -8.4 ps
     - +88.6 ps / 0
     - 28 tracks, 2.6% of the die over 100%
     - 45.1%
   * - ``milo_prf``
     - +19.0 ps / 0
     - +27.4 ps
     - -124.5 ps / -1.92 ns
     - 688 tracks (477 on M6)
     - 32.8% of the row area

``check_floorplan.py`` passed on both levels (partition: 6 chains of 431
flops, 12 macros in columns MY, R0, MY, R0, 591 pins on their planned
edges). The early sign-off run passed lock, sdc, constrained, exceptions
and the tap rule on both placed DEFs (SIGNOFF PARTIAL).

At the top the failing paths after global route run through rename R1 into
the speculative map. With the checkpoint banks centred on the spine the
placed WNS had been -413 ps; moving them 3 um right of the centre kept the
clock-root rows free and gave +19 ps. The partitions had no timing view,
so paths into and out of them were not timed at the top. The top's timing
is the open item of the next round.
