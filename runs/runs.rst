Runs
====

One row for each run that reached a stage. Slack at SS in ps; hold with
ideal clocks before the clock tree. Area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area um2
     - Record
   * - first synthesis
     - ``prf_part``
     - synthesis
     - +170
     - 0
     -
     -
     -
     - 1,380
     - r01_first_synthesis
   * - first synthesis
     - ``milo_prf``
     - synthesis
     - -88
     -
     -
     -
     -
     -
     - r01_first_synthesis
   * - channels 18 um
     - ``prf_part``
     - global route
     - -705
     -
     -
     - 29.5% of the die
     -
     -
     - r02_partition_channels
   * - channels 28 um, W2 fenced
     - ``prf_part``
     - global route
     - +88.6
     - 0
     - -8.4
     - 28 tracks
     -
     -
     - r02_partition_channels
   * - first placement
     - ``milo_prf``
     - global route
     - -124.5
     - -1,919
     - +27.4
     - 688 tracks
     -
     -
     - r03_first_placement
   * - round two, E0
     - ``milo_prf``
     - global route
     - -153.1
     - -1,144
     - +27.1
     - 700 tracks
     -
     -
     - r05_top_placement
   * - round two, R3b
     - ``milo_prf``
     - global route
     - +64.8
     - 0
     - +27.4
     - 144 tracks
     -
     -
     - r05_top_placement
   * - back end, final
     - ``prf_part``
     - GDS, whole sign-off
     - +33.8
     - 0
     - +5.0 (FF)
     - none short of tracks
     - 0
     - 1,786
     - r06_partition_backend
   * - clock trees, run F
     - ``milo_prf``
     - global route after the tree
     - +11.9
     - 0
     - -5.3 (FF)
     - 16 tracks
     -
     -
     - r07_top_clock_tree
   * - final flow, ECO round 2
     - ``milo_prf``
     - GDS, whole sign-off (FAIL: ir, drc, levels, record)
     - +19.4
     - 0
     - +12.2 (FF)
     - 0
     - 24 (M4.S.2, in u_part0)
     -
     - r10_top_route
   * - whole sign-off with record
     - ``milo_prf``
     - GDS, whole sign-off (OPEN: ir, drc)
     - +19.7
     - 0
     - +12.6 (FF)
     - 0
     - 24 (M4.S.2, in u_part0)
     - 3,471
     - r10_top_route
   * - clean build, first whole run of the session
     - ``milo_prf``
     - GDS, whole sign-off (FAIL: ir row stale; OPEN: drc M6.W.2, M7.W.2)
     - +5.8
     - 0
     - +14.9 (FF)
     - 0
     - 170 (M6.W.2 98, M7.W.2 72)
     - 3,470
     - r11_grid_and_clock_balance
   * - M4 vias removed at register-file pins
     - ``prf_part``
     - GDS, whole sign-off (PASS)
     - +27.2
     - 0
     - +5.7 (FF)
     - none short of tracks
     - 0
     - 1,786
     - r11_grid_and_clock_balance
   * - balanced clocks, legal grid, segmented pins
     - ``milo_prf``
     - GDS, whole sign-off (PASS)
     - +17.8
     - 0
     - +12.0 (FF)
     - 1 track, none short
     - 0
     - 3,500
     - r11_grid_and_clock_balance
   * - 54% outline, attempt 1 (chosen floorplan narrowed)
     - ``prf_part``
     - ECO round (372 router violations left)
     - -89.2 at global route
     - -204.4
     - -87.3 (FF, global route)
     - 543 edges in the reserve, none short
     - 372
     - 1,746
     - r12_partition_outline
   * - 54% outline, attempt 2 (W3 and bypass selects in the band)
     - ``prf_part``
     - global route (stopped, GRT-0116)
     - +106.9 at the tree
     - 0
     -
     - 568 edges short of tracks
     -
     -
     - r12_partition_outline
   * - 54% outline, attempt 3 (row strip for port and hold buffers)
     - ``prf_part``
     - GDS, whole sign-off (PASS after record)
     - +97.2
     - 0
     - +6.1 (FF)
     - 14 edges in the reserve, none short
     - 0
     - 1,845
     - r12_partition_outline
   * - top on the 54% partitions, 12 um beside the first bank
     - ``milo_prf``
     - GDS, sign-off timing (FAIL: slew, 9 pins)
     - -6.4 (router)
     - -10.2
     - +12.0 (FF, router)
     - 354 edges in the reserve, none short
     - 0
     -
     - r14_top_on_the_54_partition
   * - 16 um beside the first bank
     - ``milo_prf``
     - GDS, sign-off up to DRC (slack and slew passed)
     - -0.7 (router)
     - -0.7
     - +13.8 (FF, router)
     - none short
     - 0
     -
     - r14_top_on_the_54_partition
   * - repair without hold padding (trial)
     - ``milo_prf``
     - GDS (slew 0.477 ns on one net)
     - -30.6 (router)
     - -48.0
     - +15.1 (FF, router)
     - none short
     - 0
     -
     - r14_top_on_the_54_partition
   * - axi_clk on clk's path, spine within half a step, pins under M6
     - ``milo_prf``
     - GDS, whole sign-off (PASS after record); clean clone PASS
     - +11.8 (flat +6.53)
     - 0
     - +12.8 (FF; flat +1.25)
     - none short
     - 0
     - 3,526
     - r14_top_on_the_54_partition
   * - whole-die DRC in tiles (28 tiles, 296 s)
     - ``prf_part``
     - final GDS, project's DRC check
     -
     -
     -
     -
     - 0 outside the stock rules
     -
     - r15_drc_coverage
   * - whole-die DRC in tiles (162 tiles, 1,765 s)
     - ``milo_prf``
     - final GDS, project's DRC check
     -
     -
     -
     -
     - 0 outside the stock rules
     -
     - r15_drc_coverage
   * - partition min budgets, macro clock lead 65 ps, hold repair of missed ends
     - ``prf_part``
     - GDS, whole sign-off (PASS once runs/signoff.csv was renewed)
     - +108.5
     - 0
     - +8.7 (FF)
     - none short
     - 0
     - 1,750
     - r17_partition_min_budgets
   * - top, release 1.0 balance (delay cell ahead of the spine tap)
     - ``milo_prf``
     - final layout, flat timing
     - flat +23.42
     - 0
     - flat -2.22 (FF)
     - none short
     - 0
     -
     - r18_clock_balance_at_both_corners
   * - top, RVT spine tree, two delays sized by the stage
     - ``milo_prf``
     - final layout, flat timing
     - flat +9.96
     - 0
     - flat +2.94 (FF)
     - none short
     - 0
     -
     - r18_clock_balance_at_both_corners
   * - top, as above, ECO budgets on extracted wires
     - ``milo_prf``
     - final layout, flat timing
     - flat +10.47
     - 0
     - flat +9.93 (FF)
     - none short
     - 0
     -
     - r18_clock_balance_at_both_corners
   * - top, every spine tree and gate RVT, targets of the row above
     - ``milo_prf``
     - final layout, flat timing
     - flat -2.02
     - -2.6
     - flat +10.05 (FF)
     - none short
     - 0
     -
     - r18_clock_balance_at_both_corners
   * - top, every spine tree RVT, targets measured (release 1.1)
     - ``milo_prf``
     - GDS, whole sign-off PASS, hand-off within 2 ps
     - +11.5 (flat +5.16)
     - 0
     - +11.9 (FF; flat +6.94)
     - none short
     - 0
     - 3,514
     - r20_release_1_1
   * - power recovery in the route's repair round (scratch)
     - ``prf_part``
     - final layout, sign-off power alone
     - +68.2 (router)
     - 0
     - +10.5 (FF, router)
     - none short
     - 0
     - 1,713
     - r20_release_1_1
   * - power recovery at the top's placement stage (scratch)
     - ``milo_prf``
     - final layout, sign-off power alone
     - +1.6 (router)
     - 0
     - +11.0 (FF, router)
     - none short
     - 0
     -
     - r20_release_1_1
   * - top placement on release 1.1's placement, release 1.0's partition views (scratch)
     - ``milo_prf``
     - placement
     - +58.0 (router)
     - 0
     - +27.9 (router)
     -
     -
     -
     - r22_top_repair_buffers
   * - partition port arrivals against the min budgets (release 1.1 layouts)
     - ``prf_part`` in ``milo_prf``
     - final layout, flat timing (FAIL: ``rst_n`` 2.4 ps over its min budget at FF, limit 5)
     -
     -
     -
     -
     -
     -
     - r23_budget_evidence
   * - skew split over both levels (release 1.1 layouts)
     - ``milo_prf``
     - final layout, flat clock arrivals (skew 87.6 SS, 43.9 FF)
     -
     -
     -
     -
     -
     -
     - r24_skew_split
   * - partition with spares, leaves of up to 28 registers (release 1.2)
     - ``prf_part``
     - GDS, whole sign-off PASS
     - +103.6
     - 0
     - +6.6 (FF)
     - none short
     - 0
     - 1,800
     - r21_spare_cells
   * - top with spares, spine targets of release 1.1
     - ``milo_prf``
     - GDS, whole sign-off PASS except levels and record; flat timing
     - +20.1 (flat +28.3)
     - 0
     - +6.6 (FF; flat -2.48)
     - none short
     - 0
     - 3,679
     - r21_spare_cells
   * - top with spares, spine aimed at the measured offset (release 1.2)
     - ``milo_prf``
     - GDS, whole sign-off PASS, hand-off within 2 ps
     - +12.9 (flat +8.18)
     - 0
     - +5.3 (FF; flat +5.12)
     - none short
     - 0
     - 3,681
     - r26_release_1_2
   * - rehearsal ECO of the partition (release 1.2)
     - ``prf_part_eco``
     - GDS, whole sign-off PASS, frozen passing
     - +103.6
     - 0
     - +6.6 (FF)
     - none short
     - 0
     - 1,800
     - r25_eco_rehearsals
   * - rehearsal ECO of the top (release 1.2)
     - ``milo_prf_eco``
     - GDS, whole sign-off PASS, frozen passing
     - +12.9
     - 0
     - +5.3 (FF)
     - none short
     - 0
     - 3,681
     - r25_eco_rehearsals
   * - top's clock-tree stage with leaf sizes 8 to 16 or skew bounds 20 to 30 ps (seven variants)
     - ``milo_prf``
     - clock tree, router estimates
     -
     -
     -
     -
     -
     -
     - r27_top_power
   * - top with the router's crosstalk cures off, trial in a copy of the build
     - ``milo_prf``
     - GDS, whole sign-off PASS except record; flat timing
     - +20.8 (flat +20.36)
     - 0
     - +8.5 (FF; flat +5.91)
     - none short
     - 0
     - 3,554
     - r27_top_power
   * - top with the router's crosstalk cures off (release 1.2)
     - ``milo_prf``
     - GDS, whole sign-off PASS, hand-off within 2 ps
     - +20.8 (flat +20.36)
     - 0
     - +8.5 (FF; flat +5.91)
     - none short
     - 0
     - 3,554
     - r27_top_power
   * - rehearsal ECO of the top on that layout (release 1.2)
     - ``milo_prf_eco``
     - GDS, whole sign-off PASS, frozen passing
     - +24.8
     - 0
     - +8.4 (FF)
     - none short
     - 0
     - 3,554
     - r25_eco_rehearsals
   * - partition's net ``_03156_`` routed again for M5.S.5 (release 1.3)
     - ``prf_part_r13``
     - GDS, whole sign-off PASS, frozen passing, whole-die DRC passing
     - +103.6
     - 0
     - +6.6 (FF)
     - none short
     - 0
     - 1,800
     - r29_partition_m5_line_ends
   * - identification word, first change on spares (release 1.3)
     - ``milo_prf_r13``
     - ECO route; slack and electrical FAIL (18 pins over the slew limit)
     - -170.2
     - -521
     - +8.0 (FF)
     - none short
     - 0
     - 3,554
     - r32_identification_eco
   * - identification word, reset term last and nearest spares (release 1.3)
     - ``milo_prf_r13``
     - GDS, whole sign-off PASS, frozen passing
     - +21.7
     - 0
     - +8.0 (FF)
     - none short
     - 0
     - 3,554
     - r32_identification_eco
   * - that change with the untouched wires held (release 1.3)
     - ``milo_prf_r13``
     - GDS, whole sign-off FAIL on slack alone
     - -25.8
     - -26
     - +8.6 (FF)
     - none short
     - 0
     - 3,554
     - r32_identification_eco
   * - identification word, unaligned term with the registers' (release 1.3)
     - ``milo_prf_r13``
     - GDS, whole sign-off and release run PASS, frozen passing; flat timing
     - +21.2 (flat +19.77)
     - 0
     - +8.6 (FF; flat +5.89)
     - none short
     - 0
     - 3,554
     - r32_identification_eco
   * - double spacing on 189 top nets, trial in a copy (release 1.2's top)
     - ``milo_prf``
     - route; sign-off parasitics, routing and power PASS; crosstalk timing
     - flat +17.62 (-313.93 with crosstalk)
     - 0
     - flat +5.78 (FF)
     - none short
     - 0
     - 3,554
     - r33_crosstalk_cure_attempt
   * - identification word in the RTL, revision 2.0, without the partition's view (release 2.0)
     - ``milo_prf``
     - synthesis; equivalence proved
     - -26.7
     -
     -
     -
     -
     - 5,679
     - r34_identification_word_in_rtl
   * - crosstalk in every stage, floorplan and global placement too (release 2.0, round 1)
     - ``prf_part``
     - global route, stopped on congestion
     -
     -
     -
     - 16% of the die
     -
     -
     - r35_crosstalk_closure
   * - top with routed-round cures only (round 5)
     - ``milo_prf``
     - route; -96.7 with crosstalk in the level
     - +66.4
     - 0
     - +10.0 (FF)
     - none short
     - 0
     -
     - r35_crosstalk_closure
   * - top with global-route repair, H-tree held (round 7)
     - ``milo_prf``
     - route; flat crosstalk setup -4.85, hold -3.62
     - flat +89.77
     - 0
     - flat +0.91 (FF)
     - none short
     - 0
     -
     - r35_crosstalk_closure
   * - release 2.0 layouts, clean build
     - ``prf_part``
     - sign-off PASS, release PASS
     - +86.1
     - 0
     - +11.0 (FF)
     - none short
     - 0
     - 1,918
     - r37_release_2_0
   * - release 2.0 layouts, clean build
     - ``milo_prf``
     - sign-off FAIL (one port without a buffer); flat crosstalk +9.69, +3.92
     - +83.1; flat +92.19
     - 0
     - +15.5; flat +7.78 (FF)
     - none short
     - 0
     - 4,225
     - r37_release_2_0
   * - release 2.0 layouts with the top's input buffers
     - ``prf_part``
     - sign-off PASS, release PASS
     - +86.1
     - 0
     - +11.0 (FF)
     - none short
     - 0
     - 1,918
     - r38_flat_timing_limit_and_derate
   * - release 2.0 layouts with the top's input buffers
     - ``milo_prf``
     - sign-off PASS, release PASS; flat crosstalk +10.13, +3.15, register files derated 10%
     - +83.0; flat +93.10
     - 0
     - +15.5; flat +6.99 (FF)
     - none short
     - 0
     - 4,225
     - r38_flat_timing_limit_and_derate
