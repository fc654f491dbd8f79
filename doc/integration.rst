milo-prf integration notes
==========================

milo-prf is the integer rename unit and 8-read, 6-write physical register
file of the server core, one instance per core. You receive it as the
hardened block ``milo_prf`` in ASAP7, timed for 900 MHz at SS (0.63 V,
100 C), with four hardened ``prf_part`` partitions and 50 SRAM macros
inside. What the block does at its ports is specified in "milo-prf interface
specification", and "milo-prf plan" derives the floorplan, clocks, power
grid and budgets that these notes summarize.

Every figure below comes from the final build, which has the layouts of
commit 2068773 and the sign-off runs, project checks and hand-off views of
commit 18db62b. Each figure names its run, which is the whole sign-off run
of a level, the flat timing check over both levels (``make flat-timing``),
the design targets check, the scan shift check, ``make ir-feed``, ``make
ir-pin-model`` or ``make handoff``.

Hand-off views
--------------

``make handoff`` writes the views of both levels into
``build/handoff/milo_prf/`` and ``build/handoff/prf_part/``, and ``make
signoff`` runs it last, after the sign-off runs and the project's checks.
It reads the current build (each level's routed database, DEF, netlist and
GDS, each level's sign-off extraction, and the partition's own abstract and
timing views) and never makes those files again, so you run the layout and
sign-off first. The checksums of a level's views (``LEVEL.sha256``) are
written only when every check of that level has passed.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made from
   * - GDS
     - ``milo_prf.gds``, ``prf_part.gds``
     - Copies of each level's final GDS. The top holds the four partitions
       with their layout. The SRAMs are empty cells, since the kit has no
       layout for them.
   * - LEF
     - ``milo_prf.lef``, ``prf_part.lef``
     - The top's abstract is written from its routed database. It has the
       1,502 signal pins, ``VDD`` and ``VSS`` as 31 M7 straps each, and
       obstructions over the whole block on M1 to M7 and the Vt layers. The
       partition's abstract is its own, with its supply pins stated as in
       section `Power`_.
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - One model per corner (SS, TT, FF). The top's are written one corner
       a session from the routed database, that corner's sign-off
       extraction, the partitions' models and the functional constraints
       without ``set_driving_cell``. The partition's are copies of its own
       views, written from its own extraction. Each model opens with a note
       on its estimates.
   * - Netlist
     - ``milo_prf.v``, ``prf_part.v``
     - Copies of each level's final netlist.
   * - SPEF
     - ``LEVEL.slow.spef``, ``LEVEL.typical.spef``, ``LEVEL.fast.spef``
     - Copies of the sign-off extraction. The three files of a level are
       identical, because the kit has one set of extraction rules.
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Copies of the constraints. For ``prf_part`` these are its budgets
       inside the top (section `Timing budgets`_). Both levels count port
       delays from the mean register arrival with ``at_mean_arrival``,
       which they source from the sign-off command's ``/opt/signoff/sdc.tcl``,
       so you need that file or your own reference point.
   * - H-tree script
     - ``htree.tcl``, ``htree.json``
     - The router commands of the H-tree and its geometry for this outline,
       as the clock-tree stage ran them, written by flow/htree.py from the
       floorplan and the ``[clock]`` tables of the top's settings. Section
       `H-tree script`_ says how you run it for another outline.

Read each model with the 5% cell and net derates of the functional
constraints in force. The models' setup and hold checks on inputs already
hold the derates, but their clock-to-output arcs do not.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make handoff`` runs the checks below and fails if any of them fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Method
     - Result
   * - Signal pins
     - The router reads the abstract as a macro and, in a second session,
       the routed DEF. Each lists every pin's direction, use, layer and box,
       and the two lists are compared with ``diff``.
     - Equal for the 1,502 signal pins of ``milo_prf`` and the 591 of
       ``prf_part``.
   * - Supply pins
     - Each supply pin of the abstract must lie on the routed DEF's supply
       metal of its net and layer.
     - All 62 of ``milo_prf`` and all 3,220 of ``prf_part``.
   * - Model timing
     - For each level and corner the router times the routed database on
       the parasitics that the model was written from, then a wrapper with
       the level's ports around one instance of the model. Both sessions
       read the functional constraints without ``set_driving_cell`` and
       write the worst setup and hold slack through every port. The routed
       side is timed on the sign-off extraction. A port that differs by
       more than 2 ps, or that is timed on one side only, fails; no port is
       named as an exception.
     - Within 2 ps on every port of both levels at SS, TT and FF (below).
   * - Partition extraction
     - The partition's models and hand-off SPEF are written from its DEF
       extracted in the open timer with the kit's rules and via
       resistances. Each corner's file is compared with the sign-off
       extraction net by net.
     - Equal in all 12,847 nets at SS, TT and FF.
   * - Models read
     - The router's timer reads the three models of each level.
     - Read with no error.

The wrapper has no registers, so both timing sessions count the port
budgets from the clock edge instead of from the mean register arrival. Their
slacks are therefore not sign-off figures, and only their differences count.
The table gives the model's slack less the routed slack, in ps, so a
positive value means that the model is optimistic.

Release 1.1's figures, from ``make handoff`` on the layouts of commit
140ab33 (record "Hand-off models from the sign-off extraction"):

.. list-table:: Model against routed port slack on the sign-off extraction (ps)
   :header-rows: 1

   * - Level
     - Check
     - Ports
     - SS
     - TT
     - FF
   * - ``milo_prf``
     - Input setup
     - 717
     - -0.7 to +0.1
     - -0.2 to +0.1
     - -0.1 to +0.1
   * - ``milo_prf``
     - Input hold
     - 717
     - -0.1 to +0.1
     - -0.1 to +0.1
     - -0.1 to +0.1
   * - ``milo_prf``
     - Clock to output, setup
     - 734
     - -0.6 to -0.3
     - -0.9 to -0.2
     - -0.4 to -0.2
   * - ``milo_prf``
     - Clock to output, hold
     - 734
     - -0.5 to 0.0
     - -0.3 to -0.1
     - -0.2 to -0.1
   * - ``prf_part``
     - Input setup
     - 455
     - -0.1 to +0.1
     - -0.1 to +0.1
     - -0.1 to +0.1
   * - ``prf_part``
     - Input hold
     - 455
     - -0.1 to +0.1
     - -0.1 to +0.1
     - -0.1 to +0.1
   * - ``prf_part``
     - Clock to output, setup
     - 134
     - -0.7 to +0.8
     - -0.3 to +0.7
     - -0.4 to +0.3
   * - ``prf_part``
     - Clock to output, hold
     - 134
     - -0.8 to +0.1
     - -0.7 to +0.1
     - -0.4 to +0.1

The top's paths pass 34 arcs from one output of a cell to another (full
adders' carry to sum), which the model writer leaves out. The view script
times the top with and without them and adds what each port loses to its
model: at SS up to 34.6 ps of setup on ``rt_ckpt[2]``, and on
``rt_ckpt[0..1]``, ``rn_in_branch[0..2]`` and ``rn_in_slot_valid[1]``; at
TT and FF up to 20.9 and 13.8 ps on ten and twelve ports; no hold. The
partition's port paths pass no such arc. No figure needs a correction:
release 1.0's advice to take 17 ps off four top inputs no longer applies.

``make handoff-cases`` shows each check failing on a bad input. An abstract
with ``axi_clk`` moved by 1 um differs from the DEF. A partition supply pin
moved 1 um off its strap fails the supply check. A partition extraction with one net's
capacitance raised by 1% is not the sign-off extraction. The FF model
against the SS routed timing differs by up to 436 ps. The timer stops on a model cut
short. The port tracing behind the models' notes, given the input port
buffer in place of the SRAMs, finds 583 input ports.

Outline and pins
----------------

The block is 167.94 x 341.82 um (57,405 um2). The partitions sit two by
two, ``u_part0`` top left, ``u_part1`` top right, ``u_part2`` bottom left
and ``u_part3`` bottom right. The lower two are mirrored (MX), so that every
partition faces the spine across the middle (y = 131.49 to 210.33 um) with
its inner edge. "milo-prf plan" (section Floorplan) gives the places.

The partitions route M1 to M5. The top routes signals on M2 to M7, over the
partitions on M6 and M7 only, and its clock H-tree runs on M6 and M7. The
abstract obstructs M1 to M7 over the whole block, so M8 and above are free
for your routing and your supply grid.

.. list-table:: Pins
   :header-rows: 1

   * - Interface
     - Ports
     - Edge and place (um)
     - Layers
     - Pins
   * - Debug port
     - ``s_axi_*``
     - left, y = 147.32 to 157.50
     - M4, M6
     - 107
   * - Reset and scan
     - ``rst_n``, ``scan_en``, ``scan_in[30:0]``, ``scan_out[30:0]``
     - left, y = 157.58 to 163.64
     - M4, M6
     - 64
   * - Restore
     - ``rs_*``
     - left, y = 163.73 to 164.51
     - M4, M6
     - 9
   * - Retire
     - ``rt_*``
     - left, y = 164.60 to 172.94
     - M4, M6
     - 88
   * - Rename
     - ``rn_out_*``, ``rn_in_*``
     - left, y = 173.05 to 194.45
     - M4, M6
     - 224
   * - Write-back
     - ``wb0_*`` to ``wb5_*``
     - right, y = 150.20 to 191.57
     - M4, M6
     - 432
   * - Read ports 0 and 1, 2 and 3
     - ``rdN_en``, ``rdN_addr``, ``rdN_data``
     - top, x = 17.48 to 22.62 (0), 55.88 to 60.99 (1), 106.91 to 112.04
       (2), 145.31 to 150.42 (3)
     - M3, M5
     - 288
   * - Read ports 4 and 5, 6 and 7
     - as above
     - bottom, at the x of ports 0 to 3
     - M3, M5
     - 288
   * - Clocks
     - ``clk``, ``axi_clk``
     - bottom, x = 83.984 and 84.112
     - M7
     - 2

The pins alternate between their two layers at 0.096 um on the left and
right edges. The read-port pins stand over the pins of the partition that
serves them (partition P serves ports 2P and 2P+1) at 0.072 um. The
abstract has 1,504 pins, the 1,502 signal pins and the two supplies.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``clk``
     - 1.111 ns
     - Core clock. Every port but the debug port is timed on it.
   * - ``axi_clk``
     - 2.222 ns
     - Divided from ``clk`` outside the block and synchronous. Its rising
       edges coincide with every second rising edge of ``clk``.
   * - both, ``shift``
     - 10 ns
     - Aligned edges.

Both clock pins are at the bottom centre, 0.128 um apart. The constraints
define each clock at its pin from time 0, so the edges must be aligned at
the pins. The block samples ``clk``-domain state into the debug read data
at an ``axi_clk`` edge as a timed path of one ``clk`` period, with no
synchronizer, so any skew that your tree leaves between the two pins adds
to that path. The constraints put a BUFx4_ASAP7_75t_R on every input, the
clock pins included, so the driver of each clock pin must be at least that
strong and its slew no slower. The Liberty models were written without
that driving cell, so your driver's delay adds to the models' clock arcs.

The figures below (release 1.1, layouts of commit 140ab33) come from the flat timing check, which times both levels'
netlists on their sign-off extraction with the clocks propagated. They count
from the ``clk`` pin, driven as the constraints assume, to every flop and
macro clock pin (13,132 sinks), with the derates off. The derated
spread (late arrival against early) is given beside the skew.

.. list-table:: ``clk`` over both levels
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - Insertion delay
     - 366.5 to 454.0 ps
     - 228.6 to 272.5 ps
     - at most 595 ps
   * - Mean insertion delay
     - 439.6 ps
     - 259.0 ps
     -
   * - Skew
     - 87.6 ps
     - 43.9 ps
     - at most 100 ps
   * - Derated spread
     - 149.7 ps
     - 77.7 ps
     -
   * - Tap arrivals (four partitions and the spine)
     - 183.9 to 188.3 ps, spread 4.4 ps
     - 118.5 to 122.3 ps, spread 3.8 ps
     - spread within 15 ps
   * - Partition tap to its latest sink
     - 265.8 ps
     - 147.7 ps
     - at most 300 ps
   * - Spine tap to its latest sink
     - 267.7 ps
     - 154.0 ps
     - at most 300 ps
   * - Top port registers from the top's mean
     - within 14.5 ps
     - within 6.7 ps
     - within 50 ps

Neighbouring blocks of the core balance to the same insertion delay, so the
chip-level tree can deliver the clock to every block with one latency, and
paths between blocks see only the skew inside each block. Balance yours to
the mean above, 439.6 ps at SS and 259.0 ps at FF, from which the port
budgets count. The mean is weighted from the check's means of the four
partitions and the top.

Inside the block ``axi_clk`` follows ``clk``'s path to the spine cell for
cell. Its port buffer, trunk, root, arm and tap are the same cells and wires
as those of ``clk``'s spine branch, one row above each. Below its tap it
has its own tree, as many delay buffers as ``clk``'s spine branch, and nine
BUFx12f_ASAP7_75t_SL buffers, which the clock-tree stage added until the
``axi_clk`` registers no longer led the ``clk`` registers at the left end
of the spine by more than half a buffer at SS. On the router's extraction
of the final top the ``axi_clk`` registers arrive 3.7 ps after those
``clk`` registers at SS and 8.7 ps after at FF. In the whole sign-off run of
``milo_prf`` their mean arrival is 424.4 ps at SS, against a mean ``clk``
arrival of 418.9 ps.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M7 straps, 31 of each
net, 0.544 um wide at 5.4 um pitch, each running the block's full height
(y = 0.531 to 341.289 um). The first ``VSS`` strap is centred at
x = 1.632 um and the first ``VDD`` strap at x = 2.272 um. Your grid must
connect to every strap.

The block may use 3% of the supply (18.9 mV at 0.63 V), split between the
levels since their drops add. The drop in the chip's grid above M8 is not
part of it. The analyses take 1.5 mW for each of the 48 fakeregfile_128x64
and 3 mW for each of the two fakeram7_64x256, so their figures are
estimates.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - Inside each ``prf_part``
     - 1.5%
     - 0.397%
     - 0.367%
     - whole sign-off run of ``prf_part``
   * - ``milo_prf`` grid
     - 1.5%
     - 0.470%
     - 0.453%
     - whole sign-off run of ``milo_prf``
   * - Block, worst rails added
     - 3%
     - 0.868%
     -
     - design targets check

The sign-off analysis feeds each supply along the whole of the block's M7
straps. ``make ir-feed`` feeds them instead only where they cross a chip
M8 grid with one line of each net every 20 um (``VSS`` 10 um above
``VDD``), at four positions of that grid 5 um apart. The top's drop stays
at most 0.613% (``VSS``, the worst position), within its 1.5%. Your M8 grid
must be at least that dense over the block and connect to each M7 strap at
each crossing.

The top's analysis draws each partition's current (87.9 mW a partition, from
the partition's own sign-off run) at its supply pins. The partition's
abstract states a pin on each M5 supply strap under each top M6 strap of its
net that crosses it, 0.12 by 0.544 um, which gives 1,380 ``VDD`` and 1,840
``VSS`` pins a partition. With this model the top's drop is the 0.470% and 0.453% above.
With the router's own abstract, which states one pin a strap, the analysis
draws the whole current at the partition's middle row, and ``make
ir-pin-model`` gives 1.036% on ``VDD`` and 2.105% on ``VSS`` on the same
layout, worst at ``u_part1``'s middle row. The accepted rule is that every
partition supply pin lies under a via stack of a top M6 strap of its net.
The top's grid and the partition's abstract take the straps from the same
setting, and the hand-off checks that each pin lies on its routed strap. If
you place the partition under another grid, its abstract must be written
again for that grid's M6 straps.

Timing budgets
--------------

The budgets hold in ``func`` and count from the mean clock arrival at the
block's registers. Minimum input and output delays are 0 ps. The block
assumes a BUFx4_ASAP7_75t_R driving each input and 4 fF on each output.

.. list-table:: Port budgets of ``milo_prf``
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``rn_in_valid``, ``rn_in_slot_valid``, ``rn_in_src1``,
       ``rn_in_src2``, ``rn_in_dst``, ``rn_in_dst_valid``,
       ``rn_in_branch``, ``rn_out_ready``
     - ``clk``
     - 445 ps
     -
   * - ``rn_in_ready``, ``rn_out_valid`` and the other ``rn_out`` fields
     - ``clk``
     -
     - 500 ps
   * - ``rt_*``, ``rs_*``
     - ``clk``
     - 555 ps
     -
   * - ``rdN_en``, ``rdN_addr``
     - ``clk``
     - 500 ps
     -
   * - ``rdN_data``
     - ``clk``
     -
     - 555 ps
   * - ``wbN_valid``, ``wbN_tag``, ``wbN_data``
     - ``clk``
     - 610 ps
     -
   * - ``s_axi_*`` inputs, ``s_axi_aresetn``
     - ``axi_clk``
     - 890 ps of 2,222
     -
   * - ``s_axi_*`` outputs
     - ``axi_clk``
     -
     - 890 ps of 2,222
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - ``clk``
     - 555 ps
     -
   * - ``scan_out``
     - ``clk``
     -
     - 555 ps

In ``shift`` every port has 4.0 ns of its 10 ns period outside the block.

Each partition budget is the top-level budget at the top's pin, or the
launching register at the top, plus what the top adds up to the partition
pin at SS, which is its port buffer, wire of 0.17 fF and 32 ohm per um, and
the mismatch between the H-tree's taps. "milo-prf plan" (section Partition port
budgets) derives each figure, and the partition's constraints state them.
The partition assumes a BUFx4_ASAP7_75t_R on each input and 8 fF on each
output.

.. list-table:: Port budgets of ``prf_part``
   :header-rows: 1

   * - Ports
     - Source at the top
     - Input delay
     - Output delay
   * - ``rdN_en``, ``rdN_addr``
     - 500 ps at the top's pin, a port buffer, up to 40 um of wire and 15 ps
       of tap mismatch
     - 560 ps
     -
   * - ``rdN_data``
     - 555 ps at the top's pin, with the same additions
     -
     - 610 ps
   * - ``wbN_valid``, ``wbN_tag``, ``wbN_data``
     - W1 at the east end of the spine and about 230 um of buffered wire
     - 650 ps
     -
   * - ``rst_n``
     - the top's reset register at the depth of W1
     - 650 ps
     -
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 555 ps at the top's pin and up to 150 um of buffered wire
     - 700 ps
     - 700 ps
   * - every port, ``shift``
     - 4.0 ns at the top's pin and up to 150 um of buffered wire
     - 4.5 ns
     - 4.5 ns

H-tree script
-------------

flow/htree.py writes the top's clock H-tree from the floorplan. It reads
the floorplan's JSON (the partitions' places and orientations, the clock
pins and the spine's edges), the design facts (the partition's clock pin),
the ``[clock]`` and ``[clock.follower]`` tables of the top's settings (the
cells, the tap offset, the layers, the wide-wire rule and the names) and the
kit's cell LEFs. It writes the router's commands
(``build/milo_prf/htree.tcl`` and ``htree_names.tcl``), which the top's
clock-tree stage sources, and the tree's geometry (``htree.json``). "milo-prf
plan" (section Clocks) gives the geometry of the final top.

For another outline you change the top's floorplan settings and rebuild the
floorplan. The script then runs again from the new floorplan (``make
build/milo_prf/htree.tcl``, which the clock-tree stage also makes) and
prints the root, each tap and the length of each arm. It stops when a clock
port is not on the bottom edge, when it does not find four partitions
placed R0 or MX, when a partition's clock pin does not lie on the spine's
edge, or when the taps do not stand in two columns. The clock-tree stage
then balances the spine's branch and ``axi_clk`` as in section `Clocks`_,
so you check the flat timing check's clock figures against the limits
again.

Resets
------

``rst_n`` (``clk`` domain) and ``s_axi_aresetn`` (``axi_clk`` domain) are
both active low and synchronous. The block has no reset synchronizer, so you
must drive each reset from a register clocked by its own clock, within the
port budgets above. Either reset can be asserted alone. While ``rst_n`` is
low the debug port keeps running and answers reads of the core state with
SLVERR, and while ``s_axi_aresetn`` is low the core and the register file
keep running. No port accepts a transfer while the logic behind it is in
reset. Inside the block the partitions take ``rst_n`` from a top-level
register at the depth of W1. "milo-prf interface specification" (section
Reset) gives each reset cycle.

Scan
----

Scan is full, and every clock gate takes ``scan_en`` on its test enable, so
every gated clock runs while shifting. In ``shift`` you hold ``scan_en``
high and run both clocks at 10 ns with aligned edges. In ``func``
``scan_en`` must be low.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Flops
     - Clock
     - Owner
   * - 0 to 23
     - 431 each
     - ``clk``
     - partitions, chain 6P + k is chain k of ``u_partP``
   * - 24 to 28
     - 449 each
     - ``clk``
     - the top's spine
   * - 29
     - 445
     - ``clk``
     - the top's spine
   * - 30
     - 55
     - ``axi_clk``
     - the debug port

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and the 31 chains hold
13,089 flops. The scan flops (SDFHx1) have only an inverting output, and
every chain has an odd number of flops, so ``scan_out`` gives the
complement of the bits shifted in. The scan shift check simulated both final
netlists in ``shift`` and shifted 64 bits through every chain with no
error. The whole sign-off runs and the flat timing check time ``shift`` at
SS and FF with every slack met.

Spare cells and metal-only changes
----------------------------------

Both levels carry groups of spare cells for a late change of function made
in the metal and via layers alone. Each group holds two SDFHx1 scan flops,
a NAND2, a NOR2, an AOI22, an OAI22, an XOR2, an AO22 (with an inverter on
its select it is the 2:1 mux that the kit lacks), two inverters, a buffer
and a TIEHI and a TIELO cell, all RVT at x1 or x2 drive. The plan's
section "Spare cells" gives the reasons for the mix. Cells are named
``spare_gNN_ROLE`` (for example ``spare_g07_nand2``), inside each partition
instance as well (``u_part2/spare_g07_nand2``). One set in the partition
serves all four instances.

Every spare input is on its group's ties (NAND2 and OAI22 on the TIEHI,
all others on the TIELO) and every output is open. The spare flops are
sinks of their level's clock tree. At the top, those in the strips along
the die's top and bottom edges hang on a tree of their own for each strip,
balanced to the spine's mean arrival. No spare flop is in a scan chain: a
change that uses one must also connect its SI to the chain's previous flop
output, hand that flop's old load to the spare's QN, and connect SE to
``scan_en``, so that the chain grows by one inverting stage. The scan
shift check must then be run with the new chain length.

.. list-table:: Spares as released (release 2.0)
   :header-rows: 1

   * - Level
     - Groups
     - Share of standard-cell area
     - Farthest logic cell from a complete group's centre
   * - ``prf_part``
     - 28
     - 2.575%
     - 13.52 um (limit 15 um)
   * - ``milo_prf``
     - 43, 41 of them complete
     - 1.795%
     - 21.15 um (limit 20 um, missed by 21 buffers in the spine)

You make a metal-only change as a change file of connections to named
spares and existing nets (``flow/eco/``, one line each: ``connect
CELL/PIN NET``, ``disconnect CELL/PIN`` for an output, ``move CELL
SPARE`` to hand a cell's connections to a spare of the same function,
``net NAME`` for a new net that a spare's open output drives, or
``reroute NET`` to route a net again with its pins unchanged). With
``HOLD_WIRES=1`` the stage holds every wire that the change leaves alone
while it routes, and routes again only the held nets beside a marker that
the first route leaves, which its log names; release 1.3's top is made so.
``make eco-part`` or ``make eco-top`` applies it to the released database,
routes again only the nets whose pins changed, keeps every cell and the
fill where they are, and writes the variant's database, DEF, netlist and
GDS in ``build/LEVEL_eco``. Its sign-off configuration
(``signoff/LEVEL_eco.toml``) proves the new netlist against the released
synthesis netlist and the RTL, and freezes the released layout's base
layers, placement, ports, pins and outline, and every layer above the
level's routing (M6 and above in the partition, M8 and above at the top).
``make eco-rehearsal`` rehearses a change that moves four gates (the
partition) or three (the top) and one register onto spares with the
function unchanged (runs/r25_eco_rehearsals).

Revision changes
~~~~~~~~~~~~~~~~

The identification word of the debug port (the interface specification,
section Debug port) is in the RTL from release 2.0. Each of its eight
revision bits is a ``milo_revision_bit``: a tie cell of its own (TIEHIx1
for a 1, TIELOx1 for a 0) on the B input of an AND2x2 of its own, whose A
input is the decoded hit of the word's address. Synthesis and layout keep
both cells of every bit as they are, and ``make revision-bits`` and ``make
revision-bits-final`` check the synthesized and the routed top for exactly
that structure.

.. list-table:: Revision bits of release 2.0 (revision 2.0, ``0x20``)
   :header-rows: 1

   * - Bits
     - Value
     - Gate
   * - 7, 6, 4, 3, 2, 1, 0
     - 0
     - ``u_rename.u_debug.g_revision[N].u_revision_bit.u_gate``
   * - 5
     - 1
     - ``u_rename.u_debug.g_revision[5].u_revision_bit.u_gate``

To change the revision on release 2.0's layout, you write a change file
with one line for each bit that changes, which moves the gate's B pin to a
tie net of the other value. Every spare group has both (``spare_gNN_hi``
and ``spare_gNN_lo``), and the gates stand beside group 02, whose TIEHI
is 2.8 to 11.6 um from them. For example, revision 2.1 (bit 0 set) is::

    connect u_rename.u_debug.g_revision\[0\].u_revision_bit.u_gate/B spare_g02_hi

You then apply it to the released database with the ECO stage
(``flow/eco.tcl``, as ``make eco-top`` does with ``ECO_CHANGE_milo_prf``
naming your file), and sign it off with a configuration like
``signoff/milo_prf_eco.toml`` whose RTL gives the new revision. The
bit's own tie is then left with no load, as a spare's is.

Estimates and what was not run
------------------------------

The SRAMs have typical Liberty views only. Every path into or out of one is
timed on a typical view at all three corners, with a 10% derate, and is an
estimate. No port of either level reaches an SRAM except through a
register, so no input or output arc of the models is an estimate. A model's
``minimum_period`` for ``clk`` is the period less the worst internal setup
slack, and it is an estimate where an SRAM path sets it.

The sign-off command lists no crosstalk or noise check. Both levels'
repairs count crosstalk with the router's crosstalk-aware timing, run
outside sign-off, which passes on the release layouts (subsection
`Crosstalk`_ below). A chip-level noise analysis should still include the
nets that run over the partitions.

The table below holds release 1.0's figures and was not renewed for release
1.1; each model of release 1.1 states in its header note which path sets
its ``minimum_period`` and the slack left to the SRAM paths.

.. list-table:: ``clk`` minimum period of the models
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
   * - ``milo_prf``
     - 1,051.4 ps, a register path (SRAM paths 5.1 ps more slack)
     - 750.1 ps, from a restore register to ``u_ckpt_even`` (estimate)
     - 617.2 ps, from ``u_ckpt_even``'s read data (estimate)
   * - ``prf_part``
     - 1,028.0 ps, a register path (SRAM paths 386.2 ps more slack)
     - 691.9 ps, a register path (242.2 ps more)
     - 511.9 ps, a register path (117.4 ps more)

These figures rest on an abstract and are estimates as well:

- The top's sign-off timing (setup +11.5 ps at SS, hold +11.9 ps at FF)
  times the partitions on their models. The flat timing check over both
  levels' netlists and extractions gives setup +5.16 ps at SS and hold
  +6.94 ps at FF in ``func`` and ``shift``.
- The top's IR drop rests on the partition's abstract pin model (section
  `Power`_) and on the partition's power from its own run.
- The top's LVS traces the partitions and the checkpoint SRAMs only to
  their abstract pins. The kit has no LVS deck, so both levels' LVS traces
  the GDS's metal and vias to the cells' pins and extracts no device.

The sign-off DRC runs the flow's deck on a draw of the die's windows in each
run, weighted towards the windows that hold cells. In the whole runs it
checked 36 of the partition's 104 windows and 119 of the top's 595, and both
passed. Further draws on the same layouts, all passing, cover 102 of the
partition's 104 windows together and 190 of the top's 595. The project's
own check runs the same deck over each level's whole die, flat in tiles of
20 um (``make drc-whole``), and it passed on both levels with markers only
in the rules that the level's whole sign-off run lists, which are rules
that stock blocks break too (run record "DRC coverage of both levels").
Those markers are not judged. The kit has no antenna rules, and the abstracts carry no antenna
values.

The whole sign-off runs of both levels, in a clean checkout of commit
18db62b with an empty build folder, gave SIGNOFF PASS: ``prf_part`` with 29
checks passed and ``milo_prf`` with 30, and that build was the same byte for
byte as the one behind these figures.

Not run:

- No sign-off run was made on the hand-off views themselves.
- No model is written for ``shift``, so the models time ``func`` only, with
  ``scan_en`` low.
- The netlists, SPEF and SDC of the hand-off are byte copies. They are read
  by the model timing sessions and by nothing else in ``make handoff``, and
  the shift constraints are not read there at all.
- The obstructions of the abstracts are not compared with anything.

Crosstalk
~~~~~~~~~

From release 2.0 every repair of both levels after placement, clock tree
and route counts crosstalk with the router's crosstalk-aware timing, at
the settings that ``make crosstalk`` measures with, and the router's noise
cures are on at both levels (run record "Crosstalk counted in the
closure"). The router counts each net's wire as switched by its
neighbours, against late edges and with early ones, all at the same time,
and it hardly uses the extraction's couplings, so its figures are a bound.
Flat timing over both levels in ``func`` and ``shift``, on sign-off's
extraction of the release layouts, with the partitions' register files
derated 10% as sign-off derates them:

.. list-table::
   :header-rows: 1

   * - Check
     - Without crosstalk
     - With crosstalk
     - Release 1.3 with crosstalk
   * - Setup at SS
     - +93.10 ps
     - +10.13 ps
     - -427.34 ps
   * - Hold at FF
     - +6.99 ps
     - +3.15 ps
     - -22.73 ps

The crosstalk delay on the nets of the three groups, late at SS and early
at FF, per net:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Late at SS, worst / mean
     - Early at FF, worst / mean
   * - Top nets with a wire over a partition and no pin on it
     - 193
     - +45.2 / +22.6 ps
     - -18.5 / -11.2 ps
   * - Top nets with a pin on a partition
     - 2,364
     - +63.6 / +26.5 ps
     - -24.3 / -13.1 ps
   * - Partition nets behind the ``wb*`` pins, up to the W2 registers
     - 2,884
     - +97.7 / +21.4 ps
     - -37.6 / -9.2 ps

The noise cures sharpen the edges of nets among the partitions, and at the
top they take nearly every net of the spine. They cost standard-cell power
(section `Power`_ and the README's table).

Your chip-level noise analysis should cover what this run leaves out:

- crosstalk delay from the extracted couplings and the neighbours' timing
  windows,
- glitches on quiet nets, first of all ``rst_n``, ``scan_en`` and the
  clock gates' enables,
- your own wires over the block on M8 and above, which neither level's
  extraction holds,
- any corner but SS and FF.
