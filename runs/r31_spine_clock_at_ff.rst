Spine clock against the partitions at FF
========================================

In release 1.2 the mean register arrival of the spine (the top's own
registers below ``clk_tap_spine/Y``) lies within 2.5 ps of each partition's
at SS, but 1.4 to 5.9 ps behind the partitions' at FF, where release 1.1
kept 5 ps. This record finds the cause in the layouts. The base layers are
frozen for release 1.3, so no tree was rebuilt.

How the figures were taken
--------------------------

- Group means and taps: ``scripts/flat_timing.py`` with the options of
  ``make flat-timing``, run into a scratch folder (``build/xtalk/flat_timing``)
  on release 1.2's build. It gave the recorded figures, setup +20.36 ps at
  SS and hold +5.91 ps at FF.
- Cells and wires: ``scripts/clock_split.tcl`` in the flat timer (the
  command that ``make check-timer-command`` prints) at SS and at FF, on
  the same netlists, sign-off extraction and ``func`` constraints, clocks
  propagated and derates off. It walks the clock path of every register
  (2,782 at the top, 2,654 in each partition) up to its group's tap, the
  spine's tap cell or the first pin inside the partition, and sums the
  cells' delays by master and the wires'. It also splits each tap's
  arrival from the ``clk`` port. Arrivals are midway between early and
  late, as in the flat clock figures, and the means leave out the register
  files' clock pins, so they differ from the flat figures by up to 0.4 ps.

The FF run, with ``LIBS`` holding the corner's Liberty files as the flat
check lists them (``check_libs`` in ``scripts/checks.mk``):

.. code-block:: sh

   NETLISTS="build/signoff/prf_part/layout/final.v build/signoff/milo_prf/layout/final.v" \
   TOP=milo_prf PARTITION=prf_part TOP_SPEF=build/signoff/milo_prf/parasitics/FF.spef \
   PARTITION_SPEF=build/signoff/prf_part/parasitics/FF.spef SDC=constraints/milo_prf.func.sdc \
   CLOCK=clk SPINE_TAP=clk_tap_spine/Y TAPS="u_part0/clk u_part1/clk u_part2/clk u_part3/clk clk_tap_spine/Y" \
   $(make -s check-timer-command | sed 's#{script}#scripts/clock_split.tcl#')

Figures
-------

In ps. Cells and wires are the means over a group's registers from its
tap:

.. list-table::
   :header-rows: 1

   * - Group
     - Tap SS / FF
     - Cells SS / FF (FF share)
     - Wires SS / FF
     - Register mean SS / FF
   * - Spine
     - 187.4 / 119.3
     - 226.4 / 114.2 (50.4%)
     - 30.5 / 30.7
     - 444.3 / 264.1
   * - ``u_part0``, ``u_part2``
     - 187.6 to 188.0 / 121.9 to 122.2
     - 239.5 / 120.5 (50.3%)
     - 19.5 / 20.1
     - 446.6 to 447.0 / 262.5 to 262.8
   * - ``u_part1``, ``u_part3``
     - 183.1 to 183.4 / 117.7 to 118.0
     - 239.5 / 120.5 (50.3%)
     - 19.5 / 20.1
     - 442.1 to 442.3 / 258.3 to 258.6

The spine against the partitions, mean register arrival:

.. list-table::
   :header-rows: 1

   * - Part
     - SS
     - FF
   * - Tap, spine less ``u_part1`` / ``u_part3``
     - +4.1 / +4.4
     - +1.3 / +1.6
   * - Tap, spine less ``u_part0`` / ``u_part2``
     - -0.2 / -0.6
     - -2.6 / -2.9
   * - Cells from the tap, spine less partition
     - -13.1
     - -6.4
   * - Wires from the tap, spine less partition
     - +11.0
     - +10.6
   * - Spine less ``u_part1`` / ``u_part3``
     - +2.0 / +2.3
     - +5.5 / +5.8
   * - Flat timing, spine less each partition (with the register files)
     - -2.4 to +2.5
     - +1.4 to +5.9

The cause
---------

The cells of both trees scale alike: the spine's keep 50.4% of their SS
delay at FF and a partition's 50.3%. Every cell of the spine's tree is RVT.
The partition's SLVT clock gates (13.6 ps at SS, 56% at FF) and its
inverters (33.7 ps at SS, 46% at FF) cancel out.

The wires do not scale. The kit has one set of extraction rules, so the SS
and FF extractions are the same, and a wire keeps its delay at both
corners (spine 30.5 and 30.7 ps, partition 19.5 and 20.1 ps). The spine's
tree carries 11 ps more wire delay than a partition's, 26.0 ps of its
30.5 ps on the nets of its upper levels, which cross the spine: 18.1 ps
behind its BUFx16f buffers and 8.0 ps behind its BUFx12f buffers, on nets
of 16 to 24 fF with up to 22 ps of wire each. A partition's tree spreads
its wire over its levels, at most 5.1 ps behind any one kind of buffer.
At SS the spine's 11 ps of extra wire is made up by 13.1 ps less cell
delay. At FF the cells lose half their delay and the wires none, so the
spine's tree goes from 2.1 ps shorter than a partition's to 4.3 ps longer.

The taps add to it against ``u_part1`` and ``u_part3``. Their branches of
the H-tree arrive 3.9 to 5.0 ps before those of ``u_part0`` and
``u_part2``, 3.0 to 3.6 ps of it in wire. The spine's branch has the same
wire as theirs and 4.2 ps more cell delay at SS, 1.4 ps at FF. So the
spine's tap lags theirs by 4.1 to 4.4 ps at SS, which its shorter tree
takes back, and by 1.3 to 1.6 ps at FF, to which its longer tree adds
4.3 ps.

Release 1.1's spine tree had 21.1 ps of wire at SS against the partition's
22.9 ps (record "Clock balance at both corners", layout 9), and the two
trees then held their balance at both corners. Release 1.2's spine tree
has 9.4 ps more wire. Its clock-tree stage built no delay, because its
estimate put the spine behind both targets, and the routes then moved the
spine about 10 ps earlier (record "Top power of release 1.2"), which
leaves the balance at SS to the routes.

What would remove it
--------------------

A spine tree with the partitions' share of wire would hold its balance at
both corners. The clock-tree stage's delays can only make the spine later,
and it already lags at FF, so only a spine tree with less of its delay in
the long nets of its upper levels helps. That needs the tree rebuilt,
which a metal-only release does not allow, so release 1.3 keeps the lag
of release 1.2.

Not checked
-----------

- The wire figures are the timer's, which include each wire's slew
  degradation. Wire lengths and layers were not read.
- Only ``clk`` in ``func``. The spare flops of the strips, whose trees hang
  from the spine's tree, are among the spine's registers.
- Release 1.1's layouts were not timed again, so its figures are those of
  its record, which walked every tenth register.
