milo-prf integration notes
==========================

milo-prf is the integer rename unit and 8-read, 6-write physical register
file of the server core, one instance per core. It is delivered as the
hardened block ``milo_prf`` in ASAP7, with its four ``prf_part``
partitions and 50 SRAM macros inside, timed for 900 MHz at SS, 0.63 V and
100 C. The planned outline is 182 x 333 um. It is fixed at RTL freeze, and
doc/plan.rst derives it. The block uses M1 to M7, so your routing over it
must stay on M8 and above. The port behaviour is specified in
doc/interface.rst.

Hand-off
--------

The project's Makefile is to build these views from a clean checkout. Items
marked planned are not built yet.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Status
   * - GDS
     - ``milo_prf`` with the partitions and macros merged
     - planned
   * - LEF
     - Abstract of ``milo_prf``, with its signal pins, obstructions and the
       supply pins on M7
     - planned
   * - Liberty
     - One timing model per corner (SS, TT, FF)
     - planned
   * - Netlist
     - Final netlist of each level
     - planned
   * - SPEF
     - Extracted parasitics of each level
     - planned
   * - SDC
     - ``func`` and ``shift`` (constraints/milo_prf.func.sdc and
       constraints/milo_prf.shift.sdc)
     - written
   * - H-tree script
     - The script that places and routes the top-level clock tree
     - planned
   * - Budgets
     - Top-level port budgets (below) and the partition budgets in
       doc/plan.rst
     - written

The macros have typical-only Liberty views, so the timing figures of the
views that pass through a macro are estimates. Each Liberty view will be
written in a session with one corner loaded and with no driving cell on the
clock port, so your clock driver adds its delay to the view.

Clocks
------

Both clocks enter at the bottom centre of the block.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``clk``
     - 1.111 ns
     - Core clock. All ports except the debug port are timed on it.
   * - ``axi_clk``
     - 2.222 ns
     - Divided from ``clk`` outside the block. It is synchronous, and its
       rising edges are aligned with every second rising edge of ``clk``.

The block samples ``clk``-domain state into the debug read data on an
``axi_clk`` edge as a timed path of one ``clk`` period, with no
synchronizer. The constraints define both clocks at their pins with aligned
edges, so your clock tree must hold the skew between the two pins. Inside
the block the ``axi_clk`` tree is balanced to the mean ``clk`` arrival at
the left end of the spine within 30 ps.

The insertion delay from either clock pin to any flop or macro clock pin is
at most 595 ps at SS. Neighbouring blocks of the core balance to the same
insertion delay, so the chip-level tree can deliver the clock to every
block with one latency, and paths between blocks see only the skew inside
each block. Within the block the skew is at most 100 ps, and the registers
on port paths lie within 50 ps of the mean arrival at SS and FF.

Resets
------

``rst_n`` (``clk`` domain) and ``s_axi_aresetn`` (``axi_clk`` domain) are
both active low and synchronous. The block has no reset synchronizer, so you
must drive each reset from a register clocked by its clock, within the port
budgets below. Either reset can be asserted alone. While ``rst_n`` is low
the debug port keeps running and answers reads of the core state with
SLVERR, and while ``s_axi_aresetn`` is low the core and the register file
keep running. No port accepts a transfer while the logic behind it is in
reset. doc/interface.rst gives each reset cycle.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M7 straps, 0.544 um
wide at 5.4 um pitch. The block's sign-off analysis feeds each supply along
those straps. Fed instead only where they cross a chip-level M8 grid with a
strap of each supply every 20 um, the top-level drop stays at most 0.644%
wherever that grid lies (four positions, 5 um apart, run record "Top supply
grid, partition M4 fault and balanced clock trees"). Your M8 grid must be at
least that dense over the block and connect to each M7 strap at each
crossing. The block uses 3% of the supply (18.9 mV at 0.63 V), 1.5% inside
each partition (1.170% measured) and 1.5% in the top-level grid (0.486%).
The drop in the chip grid above M8 is not part of it. The analysis
takes 1.5 mW for each of the 48 fakeregfile_128x64 and 3 mW for each of the
two fakeram7_64x256 (estimates).

Port budgets
------------

The budgets hold in ``func`` and count from the mean clock arrival at the
block's registers. Minimum input and output delays are 0 ps. The block
assumes a BUFx4_ASAP7_75t_R driving each input and 4 fF on each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - ``rn_in_valid``, ``rn_in_slot_valid``, ``rn_in_src1``,
       ``rn_in_src2``, ``rn_in_dst``, ``rn_in_dst_valid``,
       ``rn_in_branch``, ``rn_out_ready``
     - left, within the spine
     - ``clk``
     - 445 ps
     -
   * - ``rn_in_ready``, ``rn_out_valid`` and the other ``rn_out`` fields
     - left, within the spine
     - ``clk``
     -
     - 500 ps
   * - ``rt_*``, ``rs_*``
     - left, within the spine
     - ``clk``
     - 555 ps
     -
   * - ``rdN_en``, ``rdN_addr``
     - top (n = 0 to 3) or bottom (n = 4 to 7), over the partition that
       serves the port
     - ``clk``
     - 500 ps
     -
   * - ``rdN_data``
     - as ``rdN_addr``
     - ``clk``
     -
     - 555 ps
   * - ``wbN_valid``, ``wbN_tag``, ``wbN_data``
     - right, within the spine
     - ``clk``
     - 610 ps
     -
   * - ``s_axi_*`` inputs, ``s_axi_aresetn``
     - left, within the spine
     - ``axi_clk``
     - 890 ps of 2,222
     -
   * - ``s_axi_*`` outputs
     - left, within the spine
     - ``axi_clk``
     -
     - 890 ps of 2,222
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - left, within the spine
     - ``clk``
     - 555 ps
     -
   * - ``scan_out``
     - left, within the spine
     - ``clk``
     -
     - 555 ps
   * - ``clk``, ``axi_clk``
     - bottom centre
     -
     -
     -

In ``shift`` each port has 4.0 ns of its 10 ns period outside the block.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``scan_en``
     - Low in functional operation, high to shift.
   * - ``scan_in[30:0]``, ``scan_out[30:0]``
     - Chains 0 to 23 belong to the partitions (chain 6P + k is chain k of
       ``u_partP``), 24 to 29 to the top's ``clk`` logic and 30 to its
       ``axi_clk`` logic.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - ``clk`` at 1.111 ns, ``axi_clk`` at 2.222 ns
   * - ``shift``
     - 1
     - both at 10 ns (100 MHz), with aligned edges

The scan flops (SDFHx1) have only an inverting output, so each flop of a
chain inverts the data. The clock gates take ``scan_en`` on their test
enable, so every gated clock runs while shifting. Each chain holds the flops
of one clock domain. The planned chain lengths are about 430 flops in the
partitions and about 420 in the top's ``clk`` chains. The lengths and order
of the stitched chains come from the layout flow (planned).
