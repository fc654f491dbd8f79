Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan, and each finding below
was shown by working a concrete case through it. Later reviews and the
findings of the Murphi models are added in the tables that follow.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A flush with checkpointed branches in flight left the checkpoint
       pointers unchanged. The squashed branches never retire, so each later
       retired branch freed the wrong checkpoint, and once all 128 were lost
       every group with a branch stalled. A flush one cycle after a restore
       was also overwritten by the restore's SRAM data.
     - high
     - A flush frees all checkpoints, cancels a restore in progress and a
       pending checkpoint write, and holds ``rn_in_ready`` low as a restore
       does. The later of two requests wins, and a restore that names a
       checkpoint not in use is ignored.
     - Bench run ``+test=flush`` (repeated flushes with branches in
       flight, a flush one cycle after a restore). Rename Murphi model with
       flush.
   * - 2
     - In a group with branches in slots 0, 1 and 2, only the first two got
       checkpoints (40 and 41). The retire port marked all three slots as
       branches and freed 40, 41 and 42, although 42 belonged to a younger
       branch still in flight. The in-use count went negative and rename
       stopped.
     - high
     - The retire bit is ``rt_ckpt``. The back end returns
       ``rn_out_ckpt_valid`` on it, and only a slot with it set frees the
       oldest checkpoint.
     - Bench run ``+test=stalls`` (groups with three and four branches).
       Rename Murphi model with a branch that has no checkpoint.
   * - 3
     - Retire had no destination-valid bit. A store or branch retiring with
       ``rt_valid`` pushed whatever stood on ``rt_old_pdst`` and wrote the
       committed map, which left one register both free and mapped.
     - high
     - ``rt_dst_valid[3:0]`` is added. The push and the committed-map write
       need ``rt_valid`` and ``rt_dst_valid``, and ``rt_ckpt`` needs only
       ``rt_valid``.
     - Bench run ``+test=stalls`` (retires without destinations), and the
       bench's ownership check after every edge in every run. The
       reference model's tests check the same.
   * - 4
     - With ``NUM_PREGS`` at 96, after 62 allocations the prefetch registers
       mirrored list slots 62, 63, 0 and 1, and slots 0 and 1 still held
       p32 and p33, which were mapped. Retire pushed p1 and p2 into slots 0
       and 1, the free count reached four, and the next group took p32 and
       p33 from the stale prefetch registers. Two architectural registers
       then shared one physical register.
     - high
     - A retire push into a slot that a prefetch register mirrors also
       writes that prefetch register at the same edge.
     - Bench run ``+test=stalls`` (zero to three free entries while
       retires push), run at ``NUM_PREGS`` 128 in the sign-off bench and at
       96 by the package define outside it. Rename Murphi model with the
       prefetch registers.
   * - 5
     - A partition of 104 x 106 um left 5.2 um below the 100.8 um macro
       stack. The two middle macro columns block M1 to M4 and M5 is
       vertical, so 432 write nets and 384 W3 bypass bits (816 nets) had to
       cross between the channels in at most 252 tracks, beside 1,200 flops
       that needed 437 of the 541 um2 there.
     - high
     - A band of about 25 um between the macros and the inner edge, with
       W2, W3 and the LVT duplicated at the foot of each channel, so that
       only the 432 pin nets cross. The partition becomes about 85 x 130 um
       and the block about 182 x 333 um.
     - Run records "Partition channel width" and "Partition back end and
       its first whole sign-off": the routed partition has no routing
       violation.
   * - 6
     - The left half of the spine (about 104 x 55 um) held rename, the debug
       port and both checkpoint SRAMs. After the SRAMs and their halos about
       1,940 um2 of rows were left for about 1,850 um2 of cells, 95% dense
       where R1 must close in one cycle. The second SRAM also had its pins
       against the back of the first.
     - high
     - The SRAMs face a shared channel that holds the checkpoint write-data
       registers. The spine is about 65 um high, and rename is kept near
       50% local density.
     - Run record "Top placement, round two": local density west of the
       first bank at most 52%, R1 paths above +65 ps after global route.
   * - 7
     - Reset was loosely stated. ``rn_in_ready`` and ``rn_out_valid`` are
       registers, so they are still high in the first cycle of reset and a
       group can transfer then. Reads issued just before reset return data
       for three more cycles, RD gated by its valid bit would keep its last
       data through reset, and the debug port sees the core reset only at
       ``axi_clk`` edges.
     - medium
     - The specification gives each reset cycle. Outputs are idle from
       cycle 1, a transfer in cycle 0 is discarded, read data is zero from
       cycle 3 with the RD clock gate open during reset, and debug reads in
       that window are answered SLVERR.
     - Bench runs ``+test=reset_core`` and ``+test=reset_axi`` (each reset
       alone in mid-traffic, checked cycle by cycle, and an access in the
       first cycle after each reset).
   * - 8
     - Sign-off holds registers on port paths within 5% of the period
       (55.6 ps) of their level's mean arrival. A partition tree inside the
       plan's 100 ps skew, with the RA and RD registers in the channels
       80 ps later than the band flops, missed that check by about 20 ps.
     - medium
     - A budget row is added. Port registers stay within 50 ps of their
       level's mean arrival at SS and FF.
     - Sign-off clocks check of ``prf_part`` (port registers within
       17.9 ps of the mean) and of ``milo_prf`` (both whole runs pass);
       flat over both levels, the top's port registers lie within 10.5 ps
       (SS) and 14.4 ps (FF) of the top's mean (run record "Top supply
       grid, partition M4 fault and balanced clock trees").
   * - 9
     - Each partition has about 960 macro inputs with a 50 ps hold check at
       every corner. At about five buffers an input, hold buffers could take
       11% to 17% of cell area against the 10% limit (a second estimate put
       them below 10%).
     - medium
     - Hold repair uses the HB delay cells, taken off the platform's
       dont-use list. The remedy first planned for a near miss, a later
       macro clock, raised the hold need instead and was replaced (second
       review, case 5).
     - Routed partition: hold cells 5.05% of cell area (run record
       "Partition back end and its first whole sign-off").
   * - 10
     - Rows in the 12 um vertical channels are about 8 um long after the
       macro halos and get no well taps, so a trunk or hold buffer placed
       there breaks the tap rule.
     - medium
     - The vertical channels hold no cells. The clock trunks run unbuffered
       on M7 from the port buffers in the bottom strip to the root.
     - Tap rule of ``signoff run --early`` on the placed top, in CI.
   * - 11
     - ``NUM_PREGS`` was a parameter of both levels. A hardened block takes
       no parameter override, and with 128 at the top and 96 in the
       partition, registers 96 to 127 had no LVT entry.
     - medium
     - ``NUM_PREGS`` is one constant in ``milo_prf_pkg``, which both levels
       read.
     - ``signoff run --only design`` on both levels, in CI.
   * - 12
     - The sizes table called 38,000 cells a ceiling, but sign-off holds the
       synthesized cells within 1.5 times the ``cells`` setting, and
       ``NUM_PREGS`` moves the count by only about 5%.
     - low
     - The table was reworded. If the count is still off once ``NUM_PREGS``
       is set, the planned size in the documents is corrected.
     - Run record "First synthesis and the register count".
   * - 13
     - The IR analysis was to use a chip-level strap pitch that the plan
       did not give.
     - low
     - Feed points are where the block's M7 straps cross a chip-level M8
       grid of 20 um pitch.
     - IR check of the partition's sign-off run (1.17%, fed over its M5
       pins); the top's IR run has not been run yet.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A restore named a branch that an older restore had squashed one
       cycle before. The checkpoint head moved only when the SRAM data was
       applied, so the younger checkpoint still looked in use, and the
       second restore overrode the first.
     - high
     - The in-use test and the head move happen when the restore is
       accepted, in the cycle after the pin. A rejected restore cancels
       nothing.
     - Bench run ``+test=restore`` (back-to-back restores in both orders,
       with debug reads in the hold window), and the reference model's
       test of a void restore. Rename Murphi model.
   * - 2
     - The plan did not say which rename transfers around a restore or a
       flush are discarded.
     - high
     - The specification gives them relative to the pin cycle t. Transfers
       at ``rn_out`` up to t+1 are delivered, and the back end squashes
       them by age. Transfers at ``rn_in`` up to t+1 that have not left are
       discarded, and ``rn_in_ready`` is low in t+2 and t+3.
     - Bench runs ``+test=restore`` and ``+test=flush`` (transfers at
       both ends in each cycle around the request).
   * - 3
     - The free list had a single wrap bit, saved in each checkpoint.
       Restored after the tail had wrapped, that bit made a full list look
       empty, and rename hung.
     - high
     - The head and the tail have separate wrap bits, and a checkpoint
       holds the head's.
     - Bench run ``+test=restore`` (a restore after the tail has
       wrapped), and the reference model's test of the same case. Rename
       Murphi model.
   * - 4
     - The top-level IR analysis stated no load for the four partitions.
     - medium
     - Each ``prf_part`` is loaded with the power of its own sign-off run,
       which is the sign-off command's default for a hardened block.
     - Top-level IR in the whole sign-off run: 0.486% on VDD and 0.470% on
       VSS, with each partition supply strap stated as 24 pins; 1.77% on
       VSS with one pin a strap, listed as open (run record "Top supply
       grid, partition M4 fault and balanced clock trees").
   * - 5
     - Hanging the macro clock pins later on the tree to save hold buffers
       raises the hold need on every macro input.
     - medium
     - The macro clock pins hang earlier, within the skew budget, and setup
       from W2 and RA to the macro inputs is checked with that offset.
     - Routed partition: register files 58 to 74 ps ahead of the mean
       register arrival at SS, setup into their inputs +442.8 ps, hold
       cells 5.05% (run record "Partition back end and its first whole
       sign-off").

Review of the 54% layouts
-------------------------

The plan's revision for the partitions at 54% utilization, the narrower
spine, the clock changes and the partition supply pin model was reviewed in
the same way, from the requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The hold-buffer budget was stated against 2,600 um2 of estimated
       cells; against the routed 1,844.8 um2, about 4.6 hold cells for each
       macro input would take 14% of the cell area.
     - high
     - The plan states the budget against the routed cell area. Measured:
       6.59% in the partition, 5.95% over both levels.
     - Design targets check on both levels
   * - L2
     - Twenty M5 straps a net at 4.32 um pitch need 82.2 um, more than the
       76.788 um core, so the abstract's 3,220 supply pins seemed not to
       exist.
     - medium
     - No change: 18 straps a net lie over the core and the core ring's two
       vertical M5 sides make 20. The plan now says so.
     - The hand-off check that every supply pin lies on routed supply metal
       (3,220 of 3,220)
   * - L3
     - Utilization comes out at 54.5%, and the outline's derivation used
       other cell and tap areas than the final layout.
     - medium
     - The plan states the rule (cells, taps and macros over the core), the
       measured 54.5% (54.0% without taps), and that the 9,860 um2 outline
       came from the frozen design's figures on the earlier floorplan.
     - Design targets check (within the planned 4 points); the outline goal
       of the partition's sign-off run
   * - L4
     - The plan gave no track count for the about 1,560 nets that cross the
       first bank's column, and 2 x 16 um of rows give fewer tracks on M2
       and M4 than that.
     - low
     - The plan gives the routed outcome: no router violation, 3.8% of the
       die over what detailed routing can fill, tightest area 122%.
     - Top route and its whole sign-off run (record "Top on the 54%
       partition")
   * - L5
     - The spine tap's delay rule had no upper bound, and its arrival point
       was not defined.
     - low
     - Tap arrival is taken at each tap buffer's output. On the final top
       the rule added no delay buffer.
     - Flat timing check: tap spread 3.9 ps at SS, 3.5 ps at FF
   * - L6
     - axi_clk does not follow clk electrically cell for cell, its offset
       moves between corners, and paths between the clocks share no clock
       cell, so they carry the full OCV.
     - low
     - The plan states the routed offsets (3.7 ps at SS, 8.7 ps at FF) and
       that those paths carry the full OCV.
     - Sign-off and flat timing with the derates: setup +49.97 ps, hold
       +15.0 ps at worst between the clocks
   * - L7
     - W1's lead and the OCV on the write-back crossing are hidden by the
       partition's 0 ps minimum input delay, so they show only in flat
       timing at FF.
     - low
     - No change in this release. The margin is stated as thin.
     - Flat timing check: hold +1.25 ps at FF on ``wb4_valid`` into W1
   * - L8
     - The plan's sizes and band arithmetic still used the estimate of
       94,000 cells and an 85 um partition.
     - low
     - The plan gives the measured 57,075 synthesized and 79,949 placed
       cells and the band on the 76.788 um core. The size check is one-sided
       (at most 1.5 times the plan).
     - Sign-off ``size`` check
   * - L9
     - The tap offset's stated reason (arms kept off the bank channel) does
       not hold on the narrower top.
     - low
     - No change in this release: the 5 um offset lengthens every arm
       alike. The plan says the reason applied to the previous outline.
     - Flat timing check: tap spread
   * - L10
     - The scan wire from the left edge to the right partitions runs about
       210 um, not up to 150 um.
     - low
     - The plan gives the real span and the shift-mode slack.
     - Sign-off in ``shift``: setup +5,033 ps at SS
   * - L11
     - With 7-bit checkpoint pointers, all 128 in use and none in use look
       the same.
     - low
     - No change: head and tail carry a wrap bit and an in-use count, which
       an assertion holds equal to head minus tail and at most 128. The plan
       now says so. Whether a bench run fills all 128 was not checked.
     - The assertion in every bench run

Models
------

The Murphi models (model/murphi/README.rst) ran the specification's rules
exhaustively at the smallest sizes at which requests collide. Every fault
of the tables above that they model was reproduced by a fault switch, and
the clean rules gave one counterexample.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A restore may name a branch that an older restore squashed, and is
       then void. After a restore requested in t, rename can hand out
       identifiers again from t+5, so a restore of the squashed branch's
       identifier requested in t+5 found it in use, for a new branch, and
       was accepted: a checkpoint stayed in use with no branch in flight.
     - high
     - The specification allows a restore of a squashed branch only up to
       t+4 after the request that squashed it; the back end must drop it
       after that.
     - Rename Murphi model, run ``rename`` (clean, window of four cycles)
       and run ``rename_stale_restore_any_time`` (no window, must fail).
       Bench run ``+test=restore`` restores a squashed branch two, three
       and four cycles after the older restore.
