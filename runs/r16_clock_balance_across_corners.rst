Clock balance across corners
============================

The clock-tree stage balances the spine's tree against the partitions' at
SS only (record "Top on the 54% partition"). This record reads the flat
check's clock figures of the final layouts (commit 2068773, ``make checks``
in the build of the release) at both corners, to state the margin that the
balance leaves and why flat hold at FF is thinner than the top's own hold.
The final layouts were not changed.

Register arrivals by group
--------------------------

.. list-table::
   :header-rows: 1

   * - Group (sinks)
     - Mean at SS, ps
     - Mean at FF, ps
     - Tap to latest sink, SS / FF, ps
   * - ``u_part0`` to ``u_part3`` (2,610 each)
     - 415.9 to 418.1
     - 241.7 to 243.8
     - 261.0 / 141.1
   * - Top (2,692)
     - 418.5
     - 256.1
     - 261.7 / 164.3

The taps stay within 3.9 ps at SS and 3.5 ps at FF, so the H-tree holds its
balance at both corners. Below the taps it does not. At SS the spine's mean
lies within 2.6 ps of every partition's, as the stage set it, but at FF the
spine's registers come 12.3 to 14.4 ps after the partitions'. The spine's
tree keeps 63% of its SS delay at FF and a partition's tree 54%. The likely
cause is wire: the spine's tree spans the 168 um spine and reaches the
write-back entry at the right edge, and the kit's single set of extraction
rules gives a wire the same resistance and capacitance at both corners,
while cell delay shrinks. The split of each tree's delay into wire and
cells was not measured.

The cell flavour is not the cause. The spine's trees are built mostly of
SLVT buffers (96 BUFx12f and 43 BUFx6f of SLVT in the final top), the
partition's mostly of RVT. A trial rebuilt the top's clock-tree stage with
the spine's trees limited to one flavour, in a scratch build, and read the
offsets at the end of the stage, on its placement estimates, at both
corners (a scratch script, not kept):

.. list-table::
   :header-rows: 1

   * - Spine's tree buffers
     - Delay buffers for balance
     - Spine after partitions, SS
     - Spine after partitions, FF
   * - the router's choice, mostly SLVT (final top)
     - 5
     - 13.4 ps
     - 23.2 ps
   * - LVT only
     - 3
     - 10.9 ps
     - 22.7 ps
   * - RVT only
     - 0
     - 63.8 ps (already too late)
     -

With LVT the offset grew from SS to FF by 11.8 ps, against 9.8 ps with the
router's choice, so the trial was not carried further. The partitions'
figures in this table take each partition's mean latency from its timing
view, which is written without the tap's slew and reads about 15 ps early
at both corners, so the offsets here are higher than the flat check's.

What it costs
-------------

The skew over both levels is 58.7 ps at SS and 51.3 ps at FF, so 41.3 and
48.7 ps of the 100 ps limit are left, and the taps leave 11.1 and 11.5 ps of
their 15 ps. The FF offset lands on hold. The port budgets count from the
mean arrival over all registers, four fifths of them in the partitions,
while the top's own run times the partitions on their views and counts from
the top's registers. The flat check's worst hold at FF is +1.25 ps, from
``wb4_valid`` into ``u_wb_in.w1_valid[4]``, whose clock arrives at 271.0 ps,
the latest sink of the block at FF, against an input reference of 225.7 ps.
That path runs through a hold buffer of the router's padding round (record
"Top on the 54% partition", section "Hold repair in the first ECO round"),
which adds 20.8 ps, more than the slack, so the path rests on it.

What would remove it
--------------------

A spine tree whose share of wire delay matches the partitions' would hold
its balance at both corners, and the top's hold repair could then drop its
padding. Balancing on the mean of both corners instead would move about
6 ps from the FF hold offset onto SS setup, where flat timing has 6.53 ps.
Neither was tried. The hold padding and the FF offset stay as they are,
and the flat check passes at both corners.
