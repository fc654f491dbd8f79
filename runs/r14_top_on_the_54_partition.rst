Top on the 54% partition
========================

The top was built again on the partitions of the 54% outline (record
"Partition outline at 54% utilization"). Its outline follows from them: two
partitions of 77.652 um and a vertical channel of 11.772 um give a die
167.94 um wide, 25.2 um narrower than before. Eight router threads for the
top, four for each sign-off run. The router's messages quoted in words here
stand in tools/log_excerpts.rst.

Spine
-----

The two checkpoint banks and their channel take 87.5 um of the spine, more
than its east half, so the first bank can no longer start east of the
spine centre, where the clock root stands. The first bank now ends 1.5 um
west of the centre, and the root stands in a column of rows 3 um wide at the
west edge of the bank channel, which grows from 19 to 22 um so that the
restore select column and the checkpoint words keep their 16 um. Rename
stands west of the first bank, in 47 um of the spine's length instead of
98 um.

With the rows above and below the first bank left at 12 um, the top routed
with no router violation, but its sign-off timing (``--only timing,ir``)
failed the slew limit on 9 pins, worst 0.521 ns against 0.32 ns at SS, on
the input of a buffer of the write-back net ``wb1_data[53]`` to ``u_part2``.
That net ran 13 um in the placement, and the router took it down over the
lower partition on M7 to y = 17 um and back. The global route had left 354
gcell edges in the routing reserve, all in the column of the first bank,
against one edge for the previous top. A count on the placed DEF (scratch
script, not kept) gives the cause: 1,561 nets cross that column, against
1,003 before, since rename and its checkpoint words now lie on either side
of it and the write-back nets to both left partitions cross it too. The
rows beside the first bank grew to 16 um, which makes the spine 78.84 um
high and the die 341.82 um.

.. list-table::
   :header-rows: 1

   * - Rows beside the first bank
     - Tightest global-route area
     - Die over 100%
     - Sign-off slew at SS
     - Sign-off setup and hold
   * - 12 um
     - 148%
     - 5.6%
     - 9 pins over, worst 0.521 ns
     - passed
   * - 16 um
     - 122%
     - 3.8%
     - passed
     - passed

axi_clk
-------

axi_clk used to run from its port buffer into a tree of its own, with delay
cells ahead of the port buffer until its registers trailed the clk
registers at the left end of the spine by 10 ps on the placement's
estimates, at SS and FF. The delay cells scale differently from the clock
buffers between corners, and after routing the 16 um top had axi_clk
55.5 ps behind clk at SS and 8.8 ps ahead at FF.

The H-tree script now builds axi_clk's port buffer, trunk, root, arm and tap
on the same cells as clk's and beside them, one row above each. The
clock-tree stage builds axi_clk's tree below its tap, gives it as many
delay buffers as the spine's branch took, and then adds buffers of the kind
that the spine's tree uses most (BUFx12f_ASAP7_75t_SL) until the axi_clk
registers no longer lead the clk registers at the left end at SS by more
than half a buffer. Nine were needed: each moved axi_clk by 13.4 ps at SS
and 9.1 ps at FF, and the lead fell from 126.0 / 77.8 ps to 6.2 / -3.5 ps at
SS and FF. After routing axi_clk was 3.3 ps ahead at SS and 3.8 ps behind at
FF.

Spine balance and the clock budgets
-----------------------------------

The clock-tree stage delays the spine's tree until its registers no longer
lead the partitions' registers by more than a target on the placement's
estimates. With a target of 20 ps the loop stopped at a lead of 11.3 ps, the
routed spine stood 16 ps ahead of the partitions, and flat timing over both
levels missed setup by 1.45 ps at SS on ``rn_in_dst[9]`` into
``u_rename.u_input.r0_old_fwd[3]``: the port budgets count from the mean
arrival over all registers, four fifths of them in the partitions, and a
92 ps hold buffer from the clock-tree stage sits on that input's net. The
target is now half a step, 10 ps. The loop then added one more delay buffer
(lead -8.9 ps on the estimates), and the routed spine's mean came within
1 ps of the partitions' at SS.

The flat check also reads the latest register behind each partition tap at
261 ps at SS, over the plan's 250 ps. The partition's tree of the 54%
floorplan is about 30 ps slower than before (254.7 to 271.6 ps from its pin
at the tree stage, against 222.9 to 244.9 ps), and a trial with a BUFx12f
root made it slower still (265.1 to 282.7 ps), so it was not kept. The
H-tree reaches the taps in 171 ps at SS, against 300 ps planned, so the plan
now splits its 550 ps as 250 ps to the taps and 300 ps below them.

Hold repair in the first ECO round
----------------------------------

The first ECO round of the 16 um top added 294 hold buffers, although only
28 ends missed hold. The repair fixed those with 21 buffers, and then padded
301 ends that met hold by less than the router's own allowance for coupling
and variation, which grows with the skew between launch and capture. 192 of
those buffers sit on the read-data outputs. A partition's timing view
launches its outputs at the partition's clock pin, about 170 ps ahead of the
top's registers that the output budgets count from, so the router sees that
much skew on each read-data path, where in the layout the data leaves
registers clocked near the mean. On the detailed routes, before the round,
the 512 read-data outputs met hold at FF by 28.7 ps or more.

The repair can be told to keep nothing in hand beyond its margin. A trial
with that setting added 21 hold buffers in the round instead of 294, but the
reroute of the changed nets then left one net with a slew of 0.477 ns at SS
and setup at -30.6 ps on the router's extraction, in the crowded column
beside the first bank. The padding was kept. On the final top the round
added 604 buffers for one end under the margin, and the top's hold buffers
are 4.62% of its cell area. The padding also covers a gap that the router
cannot see: it times the top on the partitions' views, with its port
budgets counted from the top's own registers, while flat timing counts them
from all registers. The worst flat hold at FF (+1.25 ps, ``wb4_valid`` into
``u_wb_in.w1_valid[4]``) runs through one of those buffers. The cause is
recorded, and the repair is left as it is.

Partition supply pins
---------------------

The partition's abstract now states a supply pin under each top M6 strap of
its net that crosses an M5 strap, and the top was built again on it. The
grid then puts a full via at each of the 12,880 crossings, where 480 had
none with the abstract of 24 pins a strap.

Results
-------

The final layouts are those of commit 2068773. Sign-off figures are from
the whole runs of both levels on them; flat and clock figures from the
project's flat timing check, with the sign-off extraction of both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous top (193.2 x 334.0 um)
     - This top (167.9 x 341.8 um)
   * - Die area
     - 64,513 um2
     - 57,405 um2
   * - Sign-off setup at SS, top on the partitions' views
     - +44.1 ps
     - +11.8 ps
   * - Sign-off hold at FF, top
     - +7.9 ps
     - +12.8 ps
   * - Flat setup at SS, both levels
     - +8.21 ps
     - +6.53 ps
   * - Flat hold at FF, both levels
     - +4.98 ps
     - +1.25 ps
   * - Skew over both levels, SS / FF (derates off)
     - 94.8 / 51.7 ps
     - 58.7 / 51.3 ps
   * - Tap spread, SS / FF
     - 7.0 / 2.6 ps
     - 3.9 / 3.5 ps
   * - Insertion delay at SS, most
     - 421.0 ps
     - 433.0 ps
   * - axi_clk against clk at the left end, SS / FF (router)
     - +14.0 / -10.5 ps
     - +3.7 / +8.7 ps
   * - Top IR drop
     - 0.486% (24 pins a strap)
     - 0.489%
   * - Hold buffers over both levels
     - 4.39%
     - 5.95%

Both whole runs passed every check but ``record`` before runs/signoff.csv
took their figures: prf_part 29 passed (SIGNOFF PASS once the partition's
figures were recorded), milo_prf 29 passed and ``record`` failed on the old
figures. The top's DRC checked 119 of its 595 windows.

Review
------

The plan's revision for these layouts was reviewed from the requirements
and the plan alone; its eleven findings and their resolution stand in the
design review's table "Review of the 54% layouts". None changed the layout.
