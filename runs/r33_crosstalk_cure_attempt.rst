Double spacing on the top's nets with the most crosstalk
========================================================

With the router's crosstalk-aware timing, release 1.2's layouts fail setup
at SS by -305.91 ps and hold at FF by -22.29 ps (record "Crosstalk on the
nets into and over the partitions"). This record tries the cure that the
specification of release 1.3 allows, spacing in metal on the nets that
cause it, on a scratch copy of the top's final layout, and measures it as
the crosstalk target does. The partition was left alone. Neither release
1.2's nor release 1.3's layouts were changed, and nothing of the attempt
enters a release.

The nets
--------

``scripts/crosstalk_cure_nets.py`` read the ``func`` sessions of the last
``make crosstalk`` run (``build/checks/crosstalk``) and took the top's nets,
those without a partition's prefix, in two sets:

- setup at SS: of the 309 top nets on the 100 worst failing ends (down to
  -191.23 ps), the 140 with the most late crosstalk, from 111.4 down to
  60.8 ps,
- hold at FF: the 49 top nets on the 60 failing ends with at least 5 ps of
  early crosstalk.

That gives 189 nets, 72 of them with a pin on a partition and 117 outside
the record's groups. None had a non-default rule already, and none is a
clock net.

The change
----------

``scripts/crosstalk_cure.tcl`` reads ``build/milo_prf/final.odb``, creates
the rule ``crosstalk_space`` at twice each layer's spacing and the layer's
own width, gives it to the 189 nets, takes up their wires and routes them
again between ``global_route -start_incremental`` and ``-end_incremental``,
then in detail, as the ECO flow does for the nets that it routes again. It
writes ``build/xtalk_cure/final.odb`` and ``final.def``. It was run with
four threads in the router (the command that ``make -s
crosstalk-timer-command`` prints, with this script), and a second run gave
the same DEF::

    [INFO GRT-0752] Incremental routing of 189 nets left an overflow of 668. Rerouting them with the nets around the congestion, in up to 50 passes.
    [INFO DRT-0199]   Number of violations = 0.
    crosstalk_cure: 189 nets spaced, router violations 0, antenna violations 0, unrouted 0, 22 s

The global router moved neighbours to make room, so the detailed route
changed 3,649 nets, the 189 and 3,460 others. The 189 nets grew from 9,340
to 11,070 um, the others from 164,325 to 165,216 um, and the top's wire
from 454,719 to 457,338 um.

Extraction and timing
---------------------

Both layouts were extracted by the sign-off command, on a copy of the
top's configuration that names the spaced DEF
(``build/xtalk_cure/milo_prf.toml``, with ``--only parasitics,routing``
into ``build/xtalk_cure/signoff_cured``) and on the released configuration
(``--only parasitics`` into ``build/xtalk_cure/signoff_released``). The
released extraction is the sign-off SPEF byte for byte but for its date.
On the spaced DEF the parasitics and routing checks passed. The routing
check notes that it holds nets with a non-default rule to the LEF's
spacing, not to the rule's, so the double spacing itself is checked by the
router alone.

``make crosstalk`` then ran on each, with ``CROSSTALK_TOP_SIGNOFF`` set to
the run's folder (``CROSSTALK_TOP_LAYOUT=build/xtalk_cure`` as well for the
spaced one), into ``build/xtalk_cure/crosstalk_released`` and
``crosstalk_cured``. The partition's netlist and extraction were release
1.2's in both. The released run gave the recorded figures again.
``scripts/crosstalk_cure_measure.py`` ran the same sessions (``func`` at
SS and FF) with the 189 nets as the measured group, which gives each one's
crosstalk delay in ``build/xtalk_cure/nets_released`` and ``nets_cured``.

Flat timing
-----------

In ps, over ``func`` and ``shift``:

.. list-table::
   :header-rows: 1

   * - Check
     - Released, without
     - Released, with
     - Spaced, without
     - Spaced, with
     - Ends failing with, released / spaced
   * - Setup at SS
     - +20.36
     - -305.91
     - +17.62
     - -313.93
     - 1,818 / 1,837
   * - Hold at FF
     - +5.91
     - -22.29
     - +5.78
     - -17.68
     - 60 / 54
   * - Hold at SS
     - +31.36
     - -2.36
     - +27.06
     - -5.46
     - 3 / 1

Total negative setup slack at SS with crosstalk went from -119,527 to
-120,221 ps. The 100 worst setup ends gained 33.0 ps with crosstalk on
average (86 of them gained), of which 21.7 ps came without crosstalk as
well. The worst of them, ``u_part0/u_wb_a.g_port[2].w2_data_q[22]``, went
from -305.91 to -193.74 ps. The new worst end,
``u_part0/u_wb_a.g_port[2].w2_data_q[53]``, went from -299.80 to
-313.93 ps, and 11.0 ps of that without crosstalk. Two spaced nets of its
path came out longer, ``_01699_`` (4.17 to 4.57 fF, crosstalk 70.86 to
75.25 ps) and ``net7490`` (crosstalk 68.17 to 71.46 ps, its coupling 4.06
to 4.47 fF). The routes were made without timing.

The spaced nets
---------------

Capacitance from the top's SS extraction in fF, summed over the 189 nets
(a coupling is counted once from the net's own side). Crosstalk delay in
ps, mean per net, late at SS and early at FF:

.. list-table::
   :header-rows: 1

   * - Nets
     - Wire, before / after
     - Coupled, before / after
     - Late at SS, before / after
     - Early at FF, before / after
   * - 140 for setup
     - 1,506.2 / 1,192.6
     - 977.7 / 380.1
     - +77.07 / +71.14
     - -21.80 / -18.71
   * - 49 for hold
     - 314.6 / 276.2
     - 149.7 / 65.8
     - +38.98 / +36.76
     - -13.06 / -12.06
   * - All 189
     - 1,820.9 / 1,468.8
     - 1,127.5 / 445.9
     - +67.20 / +62.23
     - -19.54 / -16.99

The worst late crosstalk on the nets fell from 111.44 to 100.75 ps. It
fell on 151 nets and grew on 38. Per net the median ratio of after to
before is 0.39 for the coupling, 0.83 for the wire and 0.93 for the late
crosstalk. The change of a net's late crosstalk follows the change of its
wire (correlation 0.63) more than that of its coupling (0.43).

Power
-----

The sign-off power check (``--only power``) ran on both configurations,
into ``build/xtalk_cure/signoff_released_power`` and
``signoff_cured_power``, and passed on both. The top's power went from
375.487 to 375.449 mW (switching from 8.683 to 8.646 mW), so the spacing
keeps within the specification's bound of +0.1 mW. The top's extracted
capacitance fell from 86.05 to 85.82 pF (sum over the nets of the SPEF).

Whether the measurement responds
--------------------------------

It does, but weakly. Double spacing took 60% of the couplings off the
spaced nets and 7% of their late crosstalk at SS (13% of the early at FF).
The router reads crosstalk from each net's wire, as the earlier record
found, so spacing earns credit only for the wire that it takes away, and
a longer route can lose it again. Setup at SS got worse by 8.02 ps and
fails on 1,837 ends instead of 1,818. Hold at FF got better by 4.61 ps but still
fails on 54 ends. At 5 to 10 ps per path against a setup loss of up to
400 ps, no choice of nets that is small enough to route again in metal
can bring either figure to zero under this measurement.

What was left out
-----------------

- The partition's nets, which carry the largest stages of 37 failing
  setup ends and the worst write-back stage (``u_part0/net1715``).
- Shielding. The router has no command for it.
- The whole sign-off of the spaced layout (DRC, LVS, antenna, frozen
  layers and the rest). Only parasitics and routing were run.
- Timing-driven routing. The routes were made without timing, as in the
  ECO flow, so nets could grow.
- Any other set of nets or spacing. One set was tried.

Files
-----

``build/xtalk_cure`` holds the net list (``nets.txt``), the spaced layout,
the router's reports, both sign-off folders, both crosstalk runs, the
per-net sessions and ``cured_nets_compare.csv`` (each spaced net's wire,
coupling and crosstalk before and after). The per-net sessions were run
with the script of commit 8655fe1, whose sessions read only the top's SDC,
so the register files had the 5% OCV derate and not their 10%; they were
not run again. From commit 173caba on, the script takes the partition's
SDC of each mode and derates the register files as sign-off does. This is
the command at that commit, with ``LIBS`` as the crosstalk target lists
them:

.. code-block:: sh

   python3 scripts/crosstalk_cure_measure.py --nets build/xtalk_cure/nets.txt --top milo_prf --partition prf_part \
       --netlist build/signoff/prf_part/layout/final.v --netlist build/xtalk_cure/signoff_cured/layout/final.v \
       --top-spef SS=build/xtalk_cure/signoff_cured/parasitics/SS.spef --top-spef FF=build/xtalk_cure/signoff_cured/parasitics/FF.spef \
       --partition-spef SS=build/signoff/prf_part/parasitics/SS.spef --partition-spef FF=build/signoff/prf_part/parasitics/FF.spef \
       --partition-pins 'wb*' --session func=constraints/milo_prf.func.sdc@SS --session func=constraints/milo_prf.func.sdc@FF \
       --partition-sdc func=constraints/prf_part.func.sdc \
       --lib SS=... --lib FF=... --timer "$(make -s crosstalk-timer-command)" --settings tools/crosstalk.tcl \
       --paths 1 --jobs 2 --out build/xtalk_cure/nets_cured
