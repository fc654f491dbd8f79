Partition budgets in flat timing
================================

The partition's min budgets were derived from flat arrivals at its pins
that were copied from logs which are not kept (record "Partition min
budgets and hold attribution"). ``make port-arrivals`` now times every
partition port in the flat top and sets each arrival beside the min budget
that the partition's own SDC states for it. This record gives its figures
on the layouts of release 1.1, where one port missed the 5 ps margin of the
derivation, and of release 1.2, where every port clears it (least margin
10.2 ps, at ``wb5_data[37]`` of ``u_part1`` at FF).

How the figures were taken
--------------------------

The figures come from ``make port-arrivals`` on the build of release 1.1
(the layouts of commit 140ab33 and their sign-off runs, record "Release
1.1") and on that of release 1.2 (record "Release 1.2"), and the failing
case from ``make port-arrivals-case`` on the same builds. ``scripts/port_arrivals.py`` runs eight sessions of
``scripts/port_arrivals.tcl`` in the router's timer:

- **Flat**, in func and shift at SS and FF: both levels' final netlists,
  the sign-off extraction of each level (the partition's at each of the four
  instances), the top's SDC with its derates, clocks propagated. For each
  input pin of each instance it takes the earliest and latest arrival of
  clk's data at the pin's first loads inside the partition. For each
  output it takes the hold required time at the driver inside, which is the
  time until which the top needs the value held.
- **Partition alone**, in the same modes and corners: the partition's
  netlist, its extraction and its own SDC. The script reads each
  ``set_input_delay`` and ``set_output_delay`` as the SDC issues them. It
  takes the arrival at the same first loads (inputs) and the hold required
  time at the port (outputs), as the partition's own timing placed them.

Both sessions count from the partition's mean register arrival, midway
between early and late, as the sign-off command's budgets do. The margin
of an input is the flat arrival less the partition's own, at the same load.
It is the distance between the arrival at the pin and the min budget,
because the partition's session puts the data at the pin exactly at the
budget after its reference register. An output's margin is the time the
partition holds the value less the time the top needs it. The check fails
below 5 ps, the margin that the derivation keeps, and on any port it
cannot time. ``scan_en`` is held by case analysis in both modes and is
listed as constant.

The budgets' reference
----------------------

The derivation added back 5% of the reference register's latency for the
early derate in the partition's own session. Measured in that session, the
reference register's clock comes about twice as early:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean register arrival, partition alone
     - Reference register
     - Its clock against the mean, early and late
     - Derivation's allowance
   * - FF
     - 140.1 ps
     - ``u_wb_b.g_port[4].w3_data_q[38]``
     - -13.0 and +13.0 ps
     - about 7 ps
   * - SS
     - 257.2 ps
     - ``u_wb_a.g_port[4].w2_data_q[39]``
     - -25.4 and +25.4 ps
     - about 13 ps

The modeled driver and the wire from the pin to the first loads add
0.6 ps (``rst_n``) to about 10 ps (a ``wb*_data`` pin with two hold
buffers) in the partition's session.

Arrivals
--------

Earliest arrival over every bit and instance, in ps from the partition's
mean register arrival; for the outputs, the latest time the top needs the
value held. Release 1.0's figures are those of the derivation. Func and
shift give the same figures.

.. list-table::
   :header-rows: 1

   * - Ports
     - 1.0 FF
     - 1.0 SS
     - 1.1 FF
     - 1.1 SS
     - 1.2 FF
     - 1.2 SS
   * - ``wb*_data``
     - 56.9
     - 101.3
     - 49.2
     - 106.6
     - 44.9
     - 100.1
   * - ``wb*_valid``
     - 67.2
     - 132.3
     - 71.9
     - 162.2
     - 46.6
     - 111.5
   * - ``wb*_tag``
     - 82.0
     - 153.3
     - 54.4
     - 118.3
     - 53.4
     - 119.0
   * - ``rst_n``
     - 76.2
     - 155.7
     - 49.9
     - 122.6
     - 81.5
     - 181.5
   * - ``rd*_addr``
     - -5.8
     - -12.2
     - -9.0
     - -14.9
     - -10.2
     - -12.9
   * - ``rd*_en``
     - -5.5
     - -11.6
     - -8.4
     - -14.0
     - -10.1
     - -12.7
   * - ``scan_in*``
     - 3.4
     - 6.7
     - 0.2
     - 3.8
     - -0.7
     - 6.8
   * - ``rd*_data`` (needed held until)
     - 8.7
     - 17.6
     - 3.5
     - 10.3
     - 4.7
     - 7.2
   * - ``scan_out*`` (needed held until)
     - 3.1
     - 17.7
     - -9.8
     - -19.7
     - -6.8
     - -24.9

Margins
-------

Least margin over every bit, instance and mode, in ps (limit 5 ps):

.. list-table::
   :header-rows: 1

   * - Ports
     - Min budget
     - 1.1 FF
     - 1.1 SS
     - 1.2 FF
     - 1.2 SS
   * - ``wb*_data``
     - 45
     - 15.0 (``wb5_data[20]``, ``u_part1``)
     - 82.5
     - 10.2 (``wb5_data[37]``, ``u_part1``)
     - 75.3
   * - ``wb*_valid``
     - 45
     - 39.3
     - 141.4
     - 13.2
     - 89.3
   * - ``wb*_tag``
     - 45
     - 20.3 (``wb5_tag[1]``, ``u_part1``)
     - 94.5
     - 19.2
     - 95.0
   * - ``rst_n``
     - 60
     - **2.4** (``u_part3``)
     - 86.8
     - 33.0
     - 144.3
   * - ``rd*_addr``
     - -30
     - 33.6
     - 39.7
     - 31.3
     - 39.9
   * - ``rd*_en``
     - -30
     - 34.0
     - 40.3
     - 31.5
     - 40.1
   * - ``scan_in*``
     - -15
     - 27.5
     - 43.0
     - 25.8
     - 44.5
   * - ``rd*_data``
     - -35
     - 44.1
     - 58.2
     - 46.2
     - 67.6
   * - ``scan_out*``
     - -15
     - 36.2
     - 36.4
     - 27.9
     - 40.8

From the report of ``port-arrivals``::

    port_arrivals: rst_n          inp  60.0 |         49.9    62.4     2.4 u_part3 func  |        122.6   146.8    86.8 u_part3 func  |     182.4     394.5 650.0
    port_arrivals: failure: rst_n (u_part3 func FF): margin 2.4 ps over its min budget 60 ps, under 5 ps
    port_arrivals: failure: rst_n (u_part3 shift FF): margin 2.4 ps over its min budget 60 ps, under 5 ps
    port_arrivals: FAIL: 2 failures, 2 of them under the least margin of 5 ps and 0 ports or sessions that could not be timed

The reset
---------

The earliest ``rst_n`` arrival, at ``u_part3``, comes 26.3 ps earlier at
FF than release 1.0's earliest (49.9 against 76.2 ps). The path runs from
``u_reset.rst_n_w1`` through one inverter to the partition's port buffer. About 13 ps of that is the spine's registers
moving earlier at FF once its tree was balanced at both corners (record
"Clock balance at both corners"), against the 10 ps the derivation allowed.
The rest was not traced. The margin stays positive because the
partition's own session puts its reference register 13.0 ps early at FF,
where the derivation allowed 7 ps. The other three instances keep 36.0 to
79.3 ps at FF. Hold is not at risk: the worst hold path through
``u_part3/rst_n`` has +101.2 ps in flat timing at FF.

A min budget of 55 ps on ``rst_n`` would leave 7.4 ps. The SDC is not
changed here.

Max budgets
-----------

The report also sets the latest flat arrival beside each input's max
budget, without a limit, since the derivation states no margin for them. At
SS, 8 inputs arrive after the partition's own max budget: four
``wb0_data`` bits of ``u_part0`` by up to 73.0 ps (``wb0_data[22]``) and
four ``scan_in`` bits of ``u_part3`` in func by up to 36.3 ps. Flat setup
through ``u_part0/wb0_data[22]`` still has +193.2 ps at SS, because behind
the pin the path is one hold buffer to W2. The top's write-back route there
runs from ``u_wb_in`` through an inverter and six buffers.

What was not checked
--------------------

- Neither side credits clock uncertainty or common-path pessimism removal
  on hold checks. The margin is a comparison of arrivals, and flat hold
  timing over both levels remains the proof of hold.
- The max budgets are reported and not checked.
- The check was seen to fail twice on purpose. ``port-arrivals-case`` uses
  a copy of the partition's func SDC with ``rst_n``'s min budget raised,
  first to 200 ps, where on release 1.1 it failed at every instance at FF
  and at ``u_part3`` at SS (margins -53.2 to -137.6 ps). On release 1.2 the
  reset cleared 200 ps by 4.3 ps at SS in ``u_part2``, so the case now
  raises the budget to 300 ps, and it fails at every instance at both
  corners. Run by hand on a copy of the top's func SDC that
  disables the reset's inverter (``set_disable_timing`` on ``_20196_``), the
  script found no arrival at ``rst_n`` and failed on the four instances as
  not timed.
- The check reads the sign-off extraction, which CI does not make, so it
  runs among ``make checks`` after the whole sign-off runs and not in CI.
