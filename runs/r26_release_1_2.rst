Release 1.2
===========

Release 1.2 adds spare groups to both levels (record "Spare cells") and a
scripted metal-only ECO stage rehearsed on each level (record "Metal-only
ECO rehearsals"). The RTL, the bench and the outlines are release 1.1's.
This record gives the release's figures beside release 1.1's and what stays
open.

These are the figures of release 1.2's first layouts. The top's layout was
then built again without the router's crosstalk cures, which met the top's
power target; record "Top power of release 1.2" gives the final top's
figures, and the partition's stand as given here.

How the figures were taken
--------------------------

The layouts are those of commit 78610a1 (the flow; later commits change
checks, records and documents). Sign-off figures come from the whole runs of
both levels on that build (``signoff run``, with ``--record`` for
runs/signoff.csv), the others from ``make checks`` and ``make handoff`` on
the same build. The clean rebuild is described in the README.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.1
     - Release 1.2
   * - Sign-off, both levels
     - SIGNOFF PASS
     - PASS
     - PASS (29 checks each)
   * - Setup at SS, sign-off
     - >= 0
     - +108.5 / +11.5 ps
     - +103.6 / +12.9 ps
   * - Hold at FF, sign-off
     - >= 0
     - +8.7 / +11.9 ps
     - +6.6 / +5.3 ps
   * - Flat setup at SS, func and shift
     - >= +5 ps
     - +5.16 ps
     - +8.18 ps
   * - Flat hold at FF, func and shift
     - >= +5 ps
     - +6.94 ps
     - +5.12 ps
   * - Insertion, port to any sink (SS)
     - <= 595 ps
     - 454.0 ps
     - 466.2 ps
   * - Skew over both levels, spare flops among the sinks
     - <= 100 ps
     - 87.6 / 43.9 ps
     - 90.7 / 48.8 ps
   * - Taps, SS / FF
     - within 15 ps
     - 4.4 / 3.8 ps
     - 5.0 / 4.6 ps
   * - Spine against each partition, mean register arrival
     - within 5 ps (release 1.1)
     - 2.3 / 2.2 ps
     - 8.5 / 2.8 ps (not held at SS)
   * - Hold buffers over both levels
     - <= 3.0% of cell area
     - 2.83%
     - 2.89%
   * - Partition hold buffers
     - <= 1,130
     - 727
     - 701
   * - SLVT over both levels
     - <= 28%
     - 0.77%
     - 1.06%
   * - IR drop, partition / top
     - <= 1.5% a level
     - 0.403 / 0.528%
     - 0.397 / 0.489%
   * - Hand-off models against the sign-off extraction, every port, SS,
       TT, FF
     - within 2 ps
     - 0.9 ps
     - 0.9 ps
   * - Spares, share of standard-cell area
     - 1.5 to 3%
     - none
     - 2.744% / 2.156%
   * - Spares, farthest logic cell from a complete group
     - 15 / 20 um
     - none
     - 13.25 / 18.43 um
   * - Power, partition
     - <= 87.563 mW + 0.061 mW of spares
     - 87.563 mW
     - 87.592 mW
   * - Power, top
     - <= 375.684 mW + 0.438 mW of spares
     - 375.684 mW
     - 376.308 mW (0.186 mW over)
   * - Standard-cell power, partition / top
     - (release 1.1's targets 9.118 / 13.03 mW)
     - 9.442 / 14.312 mW
     - 9.469 / 14.817 mW

The spares draw 0.061 mW in each partition, all of it the clock pins of
its 56 spare flops (leakage 0.041 uW at TT), and 0.099 mW at the top (90
spare flops, leakage 0.067 uW), where the strips' spare clock trees draw
0.095 mW more. These come from the sign-off power check, split by
``make power-breakdown``.

Utilization, cells, taps and macros over the core: partition 54% as
planned at RTL freeze, 54.07% as routed with the spares and 53.56%
without them; top 81.28% with and 81.14% without (``make spares-part``,
``make spares-top``).

From the reports::

    flat_timing: func_SS            8.18       0.00      21.90       0.00
    flat_timing: func_FF          252.20       0.00       5.12       0.00
    flat_timing: func_SS clock clk: 13446 sinks (48 macro pins), insertion 375.6 to 466.2 ps, skew 90.7 ps
    PASS hold buffers (milo_prf with 4 x prf_part): 4713 cells of 314.0 um2, 2.89% of 10882.3 um2 of cells, under 10%
    port_arrivals: PASS: every timed port clears its min budget by at least 5 ps; least margin 10.2 ps at wb5_data[37] (u_part1 func FF)

What stays open
---------------

- The top's power is 0.186 mW over release 1.1's plus what its spares
  draw. The partitions are 0.128 mW under their share. Besides the spares,
  the top's clock tree draws 0.141 mW, its hold buffers 0.083 mW and its
  other cells 0.088 mW more than release 1.1's. One attempt was made, the
  partition's leaves of up to 28 registers; the top's own excess was not
  traced (signoff/pending).
- Release 1.1's standard-cell power targets stay missed at both levels
  (signoff/pending); the top's cause is in record "Repair buffers of the
  top in release 1.1".
- The spine's mean register arrival is 8.5 ps ahead of the partitions' at
  SS, where release 1.1 held it within 5 ps. The spine's balance steps by
  about 20 ps at SS, and no delay after the tap came nearer.
- Flat hold at FF keeps 0.12 ps over its target of +5 ps, on the debug
  port's address (``s_axi_araddr[4]`` into ``u_axi.dbg_addr[2]``, in
  axi_clk). Flat setup at SS is set by ``scan_in[11]`` into ``u_part1``
  (+8.18 ps).
- The sign-off DRC windows: unchanged, tried again on both levels' runs
  (signoff/pending).
- The floorplan check's new branch that fails a spare flop found in a scan
  chain was not seen to fail on a bad input; only its passing side ran, on
  both release layouts in CI and here.
  After the release, tests/cases/floorplan_spare_chain.py put the first
  spare flop ahead of a chained register in the placed DEF of each level,
  and the check failed on it alone ("FAIL scan chains: spare flop
  spare_g01_ff0 is in a chain") at both levels; ``make part-check-case``,
  which CI runs, now runs it on the partition.
