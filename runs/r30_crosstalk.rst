Crosstalk on the nets into and over the partitions
==================================================

Since release 1.2 the top's repairs no longer sharpen nets into and over
the partitions against switching neighbours (record "Top power of release
1.2"), and the sign-off command lists no crosstalk or noise check. This
record measures the crosstalk delay on those nets and on the partition's
write-back nets with the router's crosstalk-aware timing, and gives flat
timing over both levels with and without it, on the layouts of release
1.2. No net was changed.

How the figures were taken
--------------------------

Every figure comes from ``make crosstalk`` on the build of release 1.2
(``build/prf_part``, ``build/milo_prf`` and their whole sign-off runs under
``build/signoff``), which wrote ``build/checks/crosstalk``. The run took
84 s with two sessions at a time, one thread each. The target lies in
``tools/crosstalk.mk``. It runs ``scripts/crosstalk.py``, whose sessions
run ``scripts/crosstalk.tcl`` in the router's timer with the settings of
``tools/crosstalk.tcl``.

Parasitics
~~~~~~~~~~

The sign-off extraction of each level (``parasitics/SS.spef`` and
``FF.spef`` of its whole run, the files that flat timing reads) carries
coupling capacitance. The top's files hold 1,195,464 ``*CAP`` entries with
two nodes and the partition's 489,860, each coupling listed once from each
of its nets. The timer counts 120,539 fF of coupling in 226,436 fF of wire
over both levels. No other extraction was needed, and these files were
used so that the figures without crosstalk are those of flat timing. The
kit has one set of extraction rules, so the SS and FF files of a level are
the same extraction.

Net groups
~~~~~~~~~~

A query of the top's routed DEF against the four partition outlines of the
partition's abstract finds the top's nets in two groups:

- into the partitions: 2,212 nets with a pin on a partition (write-back,
  read, scan, reset and the clock),
- over the partitions: 162 more nets with a wire over a partition, three
  of the spine's clock nets among them.

The partition's write-back nets are found in the timer. They run from the
first cells behind each ``wb*`` pin (port buffers and hold buffers) through
buffers and inverters up to the W2 registers, the clock gates and the valid
logic: 542 nets in each instance, 2,168 in all. A pin's own net starts at
the top's driver and ends at those first cells, so it is counted with the
top's nets into the partitions.

Timing
~~~~~~

Each session reads both levels' sign-off netlists and extraction and the
top's ``func`` or ``shift`` SDC, with the clocks propagated, at SS or FF,
as flat timing does. It times the design three times:

- plain, which gives the flat timing check's figures (setup +20.36 ps at
  SS and hold +5.91 ps at FF),
- with crosstalk: the router's crosstalk-aware timing at its coupling
  factor of 2, at which it reads neighbours as sign-off would, with the
  other terms of its sign-off reading set to the plain tables,
- with the same settings and crosstalk off, which must give the plain
  figures to 0.001 ps, so that the difference is crosstalk's alone. It
  did in all four sessions.

A net's crosstalk delay is the change of its driver's cell arc plus its
wire to the loads, the latest of rise and fall on late edges and the
earliest on early ones, without derates. A group's worst path is the one
through the group's data net with the least slack. Clock nets are counted
among the nets but left out of that search, because their crosstalk
reaches the paths through the clock arrivals.

Flat timing
-----------

In ps:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup without
     - Setup with
     - Hold without
     - Hold with
     - Ends failing with (setup, hold)
   * - ``func`` SS
     - +20.36
     - -305.91
     - +31.36
     - -2.36
     - 1,818, 3
   * - ``func`` FF
     - +263.76
     - +198.44
     - +5.91
     - -22.29
     - 0, 60
   * - ``shift`` SS
     - +5,172.47
     - +5,012.39
     - +31.36
     - -2.36
     - 0, 3
   * - ``shift`` FF
     - +5,581.74
     - +5,490.83
     - +5.91
     - -22.29
     - 0, 60

With crosstalk counted, setup at SS falls from +20.36 to -305.91 ps and
hold at FF from +5.91 to -22.29 ps. Every end that fails meets its check
without crosstalk.

The groups
----------

Crosstalk delay per net in ps, late at SS and early at FF, each net's
worst over ``func`` and ``shift``. The worst paths are setup at SS and hold
at FF.

.. list-table::
   :header-rows: 1

   * - Group
     - Nets
     - Late at SS, worst / mean
     - Early at FF, worst / mean
     - Worst setup at SS, without / with
     - Worst hold at FF, without / with
   * - Top, over the partitions
     - 162
     - +78.08 / +30.51
     - -31.68 / -7.44
     - +85.34 / -200.99
     - +18.00 / +0.04
   * - Top, into the partitions
     - 2,212
     - +107.50 / +52.18
     - -39.73 / -20.33
     - +55.05 / -305.91
     - +31.39 / +10.46
   * - Partition, write-back
     - 2,168
     - +146.90 / +51.57
     - -45.19 / -21.16
     - +92.82 / -305.91
     - +49.75 / +36.65

The worst path with crosstalk is the same for the nets into the partitions
and the write-back nets: from the W1 register
``u_wb_in.g_port[2].data_q[22]`` to ``u_part0/u_wb_a.g_port[2].w2_data_q[22]``,
+94.97 ps without crosstalk and -305.91 ps with it. Its stages with the
most crosstalk:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Group
     - Late crosstalk at SS, ps
   * - ``_01668_`` (W1 register's QN)
     - none
     - 86.03
   * - ``net7421`` (``rebuffer7421``)
     - none
     - 79.01
   * - ``net7420`` (``rebuffer7420``)
     - into
     - 75.59
   * - ``_03445_`` (``_20400_``)
     - into
     - 64.01
   * - ``u_part0/net1715`` (``u_part0/hold1726``)
     - partition
     - 52.66
   * - ``net7423`` (``rebuffer7423``)
     - into
     - 40.30

Each stage's figure is its net's worst edge, so the stages add up to more
than the 400.9 ps that the path loses. The worst write-back paths with
crosstalk pass the slow hold buffers at the W2 inputs, whose delay grows
most with load.

The nets behind the failures
----------------------------

Setup at SS fails on 1,818 ends: W2 registers in the partitions (426 in
``u_wb_a``, 365 in ``u_wb_b``), the top's rename registers (331 in
``u_ckpt_ctrl``, 299 in ``u_free_list``, 218 in ``u_spec_map``, 103 in
``u_output``, 17 in ``u_input``), ``u_axi`` (11), ``u_commit_map`` (9),
the partitions' read ports (16), 20 output ports and three more registers
at the top. The median slack is
-51.5 ps, and 93 ends lie below -200 ps. The stage with the most crosstalk
on each failing end's path is a top net into the partitions on 401 ends, a
partition write-back net on 37, a net over the partitions on 2 and a net
outside the groups on 1,378. The nets that lie on the most failing paths,
by their crosstalk times the ends they reach:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Late crosstalk at SS, ps
     - Failing ends
   * - ``_00056_`` (``u_rename.u_restore.request_ckpt[1]``)
     - 109.63
     - 158
   * - ``_00103_`` (``u_rename.u_free_list.prefetch[2]``)
     - 100.76
     - 80
   * - ``_01081_`` (``u_rename.u_input.r0_pop_count[0]``)
     - 156.08
     - 37
   * - ``net227`` (``rebuffer227``)
     - 62.21
     - 80
   * - ``_07920_`` (``_24857_``)
     - 74.27
     - 60
   * - ``_00108_``
     - 97.24
     - 43
   * - ``_02115_``
     - 104.64
     - 34
   * - ``_00105_``
     - 85.72
     - 40

Hold at FF fails on 60 ends, alike in ``func`` and ``shift``, all at the
top: ``u_rename.u_restore.request_valid`` (-22.29 ps), the scan input of
``u_ckpt_ctrl.odd_word[103]`` (-14.72 ps), ``u_commit_map.push_preg[13]``
(-12.91 ps), 14 bits of ``u_output.rn_out_pdst`` (-5.6 to -8.4 ps) and
``u_wb_in.w1_valid[4]`` (-5.52 ps) among them. Their largest stages all lie
outside the groups, on the top's own nets: ``net816`` (``rebuffer816``,
-9.69 ps early, 15 ends), ``net4595`` (input buffer ``input4595``, 21 ends),
``_16299_`` and ``_16307_`` (7 ends each), ``net1183`` (``rebuffer1183``,
-23.32 ps on ``request_valid``). Hold at SS fails on 3 ends, worst -2.36 ps
at the scan input of ``u_ckpt_ctrl.odd_word[103]``.

The run folder lists every failing end with its slack with and without
crosstalk (``failing_SESSION_CHECK.csv``), every net on their paths with
its crosstalk and the number of ends it reaches (``causes_SESSION_CHECK.csv``),
and every measured net of the groups (``nets.csv``). From the run's
report::

    crosstalk: func_SS setup: 1818 ends fail with crosstalk, 1818 analysed, of which 1818 meet setup without it; worst -305.91 ps
    crosstalk: func_SS setup: the largest crosstalk stage of each end lies in no named group on 1378, top nets into the partitions on 401, partition write-back nets on 37, top nets over the partitions on 2
    crosstalk: func_FF hold: 60 ends fail with crosstalk, 60 analysed, of which 60 meet hold without it; worst -22.29 ps
    crosstalk: MEASURED: 4542 nets in 4 sessions; setup at SS +20.36 ps without crosstalk and -305.91 ps with it, hold at FF +5.91 and -22.29 ps; negative with crosstalk, the nets behind it are listed above

How the router reads crosstalk
------------------------------

The router's crosstalk delay follows each net's wire capacitance rather
than the couplings of the extraction. It times late edges about as if
every neighbour switched against the edge at the same time, and early
edges as if every neighbour switched with it. On the hold buffer
``hold1939`` at a W2 input, which drives 7.73 fF of wire, the cell's late
delay rose from 117.6 to 212.9 ps and its early delay fell from 115.9 to
34.8 ps (a scratch session of the partition alone on its own constraints
at SS).

Two scratch runs, not kept, show that the extracted couplings decide
little of it. The partition alone, timed once on its sign-off SPEF and once on a
copy with every coupling moved to ground at its own node, gave crosstalk
changes on a sample of 1,710 nets that correlate at 0.9997 between the two
files. The sessions of ``make crosstalk`` on such copies of both levels'
SPEF (``func``, SS and FF) still took setup at SS from +20.82 to -263.07 ps,
a loss of 283.9 ps against 326.3 ps on the sign-off files, and hold at FF
from +1.51 to -22.26 ps. Plain timing on the copies moved as
well, from +20.36 and +5.91 ps, and the reason was not looked into.

The figures above are therefore a bound and not an estimate of the
layout's crosstalk. The couplings are 53% of the wire capacitance, and an
analysis that takes each net's extracted neighbours and their timing
windows should find less.

What the analysis leaves out
----------------------------

- Timing windows. Whatever the router makes of its neighbours' windows,
  the results hardly change without any listed neighbour, so no credit for
  windows that do not meet is seen in these figures.
- Noise glitches on quiet nets. Only delay is measured. No net is checked
  for a glitch that a neighbour throws onto it while it holds still, which
  matters most on resets, scan enable and the clock gates' enables.
- Slew. The router keeps each net's slew as without crosstalk, so a slower
  edge does not slow the next stage.
- The partition's internal nets outside the write-back group. The flat
  figures count crosstalk on every net of both levels, but only the three
  groups have per-net figures. Partition nets appear in the lists of
  failing paths.
- TT, and any corner but SS and FF.
- A judge. The sign-off command runs no crosstalk check and the
  specification sets no limit, so nothing here passes or fails a level.

Failing case
------------

``make crosstalk-case`` copies the top's SS SPEF with every coupling moved
to ground and runs the same command on it. It failed, as it must::

    crosstalk: parasitics build/checks/crosstalk/case/milo_prf.SS.spef: 0 coupling entries, 1567735 grounded
    crosstalk: failure: build/checks/crosstalk/case/milo_prf.SS.spef holds no coupling capacitance (no *CAP entry with two nodes)
    crosstalk: FAIL: crosstalk cannot be measured on parasitics without couplings

The run also fails when the timer reports no coupling, when the query finds
no net of a group, when a group has no measured net, when a name of the
layout is missing from the netlists, when a session ends early and on any
report line of its own that it cannot read. Only the grounded parasitics
were tried.

Release 1.3's layouts
---------------------

The same target ran on release 1.3's ECO layouts and their sign-off
extractions (``make crosstalk`` with the ``CROSSTALK_*`` folders of
``build/prf_part_r13``, ``build/milo_prf_r13`` and their sign-off runs,
output in ``build/checks/crosstalk_r13``)::

    crosstalk: MEASURED: 4542 nets in 4 sessions; setup at SS +19.77 ps without crosstalk and -427.34 ps with it, hold at FF +5.89 and -22.73 ps

.. list-table:: Worst ends with crosstalk, release 1.3, func at SS
   :header-rows: 1

   * - End
     - Without, ps
     - With, ps
   * - ``u_axi.s_axi_rdata[22]``
     - +54.77
     - -427.34
   * - ``u_axi.s_axi_rdata[4]``
     - +34.04
     - -360.62
   * - ``u_axi.s_axi_rdata[7]``
     - +69.74
     - -312.46
   * - ``u_part0/u_wb_a.g_port[2].w2_data_q[22]``
     - +94.46
     - -306.44

The three new worst ends are read data registers of the debug port that
the identification word's hit and merge nets reach, which run up to 46 um
from x1 and x2 spares (runs/r32_identification_eco). The write-back ends
stay as on release 1.2. 1,862 setup ends fail with crosstalk against 1,818.

The command was:

.. code-block:: sh

   make crosstalk CROSSTALK_PART_LAYOUT=build/prf_part_r13 CROSSTALK_TOP_LAYOUT=build/milo_prf_r13 \
       CROSSTALK_PART_SIGNOFF=build/signoff/prf_part_r13 CROSSTALK_TOP_SIGNOFF=build/signoff/milo_prf_r13 \
       CROSSTALK_OUT=build/checks/crosstalk_r13
