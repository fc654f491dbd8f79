Metal-only ECO rehearsals
=========================

Release 1.2 gives both levels groups of spare cells (``spare_gNN_ROLE``,
inputs on the group's tie cells, outputs open), so that a logic fix after
the layout is frozen can be made in metal alone. This record describes the
ECO stage that reconnects spares on a released layout, the sign-off of its
result, and a rehearsal on each level that moves a few gates and a register
onto spares without changing the logic.

The ECO stage
-------------

``make eco-part`` and ``make eco-top`` (``flow/eco.mk``) start from the
level's released layout, ``build/LEVEL/final.odb``, apply a change file and
write ``final.odb``, ``final.def``, ``final.v`` and ``final.gds`` of the ECO
variant in ``build/LEVEL_eco``. The change is
``flow/eco/LEVEL_rehearsal.eco`` unless ``ECO_CHANGE_LEVEL`` names another
file. ``make eco-rehearsal`` builds both variants and runs the sign-off of
each; the top's is a whole sign-off run.

``flow/eco.tcl`` runs in the router on 4 threads. It reads the whole change
and checks it before it edits anything, then:

1. opens an incremental global route,
2. reconnects the pins, which cuts each spare input from its tie net,
3. checks that every changed net ends with exactly one driver,
4. destroys the wires of the nets whose pins changed and closes the
   incremental global route, which routes those nets again,
5. routes in detail,
6. counts the router's markers and the antenna violations, checks both
   supply nets and writes the layout. A marker or an antenna violation
   fails the stage.

No cell is placed, moved or removed, so the fill of the released layout
stays exactly as it is and the stage places none. The session reads no
Liberty and no constraints, so that the router cures an antenna with metal
alone and adds no cell. The router may move wires of neighbouring nets to
make room; only the cells, the fill and the layers above the routing range
must stay. Where detailed routing stops with DRT-1231 (no access to a pin)
on a net that the change left alone, the stage destroys that net's wires as
well and routes again, at most twice. The GDS is merged by ``flow/gds.py``
with the options of the level's own back end. The top's variant takes the
released partition as it is (its GDS, abstract and timing views), since a
partition's views are not remade for an ECO of the top.

The released layout is named in the stage's content stamp, not as a make
prerequisite, so an ECO never starts a rebuild of the level under it.

Change files
------------

A change file holds one edit a line, and ``#`` starts a comment. Cells and
nets go by their names in the DEF, with or without the backslashes before
brackets.

.. list-table::
   :header-rows: 1

   * - Line
     - Effect
     - Allowed on
   * - ``connect CELL/PIN NET``
     - The pin leaves its net and joins ``NET``.
     - A signal pin of an unused spare (inputs still on the group's tie
       net, outputs open), never its clock pin; an input of any other cell.
       ``NET`` must exist and carry no supply.
   * - ``disconnect CELL/PIN``
     - The pin leaves its net and stays open.
     - Outputs only, since an open input floats.
   * - ``move CELL SPARE``
     - The spare's inputs join the cell's input nets, the cell's outputs are
       cut and the spare's outputs drive those nets. Clock pins stay as they
       are, so a register keeps its clock and inputs and drives nothing.
     - A cell and a spare of the same kind (``NAND2``, ``NOR2``, ``AOI22``,
       ``INV``, ``SDFH`` and so on; the drive strength may differ).

A change makes no new net, and names each pin at most once. Every net that
it touches must end with one driver, and with a driver wherever it has
loads. The stage stops with the file and line of the first edit that breaks
a rule. Whether the edits keep the logic is for the sign-off's ``equiv``
check to prove.

Sign-off of an ECO variant
--------------------------

``signoff/prf_part_eco.toml`` and ``signoff/milo_prf_eco.toml`` are the
levels' configurations with the same locked limits, ``[files]`` on the
variant's DEF and GDS, and ``files.synth`` on the released synthesis
netlist, so that ``equiv`` proves the ECO netlist against it and ``rtl``
against the RTL. ``[vars]`` names the released layout (``release``, and
``partition`` at the top) and the variant (``eco``). The runs go to
``build/signoff/prf_part_eco`` and ``build/signoff/milo_prf_eco``, apart
from the levels' own.

``[frozen]`` starts from ``$release/final.def`` and keeps ``base_layers``
(the same cells in the same places, fill included), ``placement``,
``ports``, ``pins``, ``pin_order`` and ``outline``. Its ``layers`` are held
unchanged, wires, vias and fill on them. The router redraws wires on every
signal layer it routes on (M2 to M5 in the partition, M2 to M7 at the top)
and enters each cell pin from M2 through a ``VIA12``, whose M1 and V1
shapes change with the pin's net. A list of those layers therefore fails on
every ECO; the run with them listed is under "Layers that the ECO
changed". ``layers`` names the metal and via layers above the router's
range instead, which an ECO must leave alone: V5 to M9 in the partition and
V7 to M9 at the top.

``record`` finds no row for a new name in ``runs/signoff.csv`` and fails:

::

    error run: runs/signoff.csv has no row for prf_part_eco: run once with --record, and commit it

Each variant needs the same sixteen figures as its level (``bench_cycles``,
``bench_reads_per_cycle``, ``bench_renames_per_cycle``,
``bench_writes_per_cycle``, ``cell_area_um2``, ``core_area_um2``,
``die_area_um2``, ``excepted_endpoints``, ``exceptions``,
``hold_slack_ns``, ``period_ns``, ``power_mw``, ``setup_slack_ns``,
``synth_cells``, ``timed_endpoints``, ``wire_length_um``) under its own
name. ``levels`` is not applicable to the partition's variant (seen in its
run). At the top's variant it needs the partition's own passing whole run
in ``build/signoff/prf_part`` on the released partition GDS, as the
sign-off command's help on levels states, and no run of ``prf_part_eco``;
this was not run.

The rehearsal
-------------

Each rehearsal change moves three or four gates of different kinds and one
register onto spares of the same kind, so that the logic is unchanged and
``equiv`` can prove it. The changes are written by ``make
eco-rehearsal-change-part`` and ``make eco-rehearsal-change-top`` from the
released layout:

- ``flow/eco_candidates.tcl`` times the released layout at SS and FF in the
  router, on its own extraction, and lists every logic cell within a spare
  group's reach (15 um in the partition, 20 um at the top) of a spare of
  its kind, with its worst setup and hold slack over both corners through
  its output (and at D for a register). A register is listed only for a
  spare flop on the same branch of the clock tree: below the same clock
  gate or port, with as many inversions.
- ``flow/eco_rehearsal.py`` keeps the cells with at most four loads, within
  10 um of the spare, and with the slack bounds of ``flow/eco.mk``. It takes
  the spare group with a NAND2, a NOR2 and an inverter, then the most kinds
  (an AOI22 where one qualifies), then the least distance, and the nearest
  register on a spare flop's own clock leaf. Cells with names from the
  router's repairs are left out, since the next layout run names them
  otherwise.

Spare group numbers and cell names follow the layout, so a rebuilt level
needs its rehearsal change written again.

How the figures were taken
--------------------------

The partition's figures come from its released layout of release 1.2
(28 groups; record "Release 1.2"). While this record was made the top was
rebuilt twice more, so its first figures came from an earlier top layout
on the same partition (``9a87d9cc``, group 12 rehearsed). The top's
rehearsal was then written again on the released top (group 2) and run
there; the tables below give the released top's figures where they were
taken again and say so where they were not. The ECO variants in
``build/prf_part_eco`` and ``build/milo_prf_eco`` were made by the make
targets above on 4 threads:

- ``prf_part_eco`` and ``milo_prf_eco``: a whole sign-off run each on the
  released layouts, with ``--record`` for their rows of
  ``runs/signoff.csv``. Both gave SIGNOFF PASS (29 and 30 checks).
- Before: ``--only slack,routing,clocks`` on the released partition and
  ``--only equiv,slack,routing`` on the earlier top, each with a scratch
  copy of the level's configuration that names the copy.
- Layers: a scratch copy of each ECO configuration that lists every layer
  from M1 to M9 under ``[frozen]``, ``--only frozen`` (the earlier top).
- Slack through each moved cell and its spare: the router's timer with the
  flow's corners and extraction, worst over SS and FF.

The rehearsal changes
---------------------

Partition, spare group 25 (bounds: setup 150 ps, hold 40 ps, register hold
25 ps). Slack in ps, setup / hold, worst over SS and FF.

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Spare
     - Distance
     - Slack before
     - Slack after
   * - ``_15223_``
     - NAND2x1
     - ``spare_g25_nand2``
     - 2.00 um
     - 381.2 / 152.4
     - 371.6 / 157.0
   * - ``_13940_``
     - NOR2x1
     - ``spare_g25_nor2``
     - 1.19 um
     - 190.0 / 52.1
     - 177.5 / 55.5
   * - ``_15519_``
     - AOI22x1
     - ``spare_g25_aoi22``
     - 6.75 um
     - 315.0 / 142.0
     - 290.1 / 149.2
   * - ``_12741_``
     - INVx1
     - ``spare_g25_inv0``
     - 0.92 um
     - 223.2 / 208.1
     - 218.4 / 210.2
   * - ``u_wb_a.lvt[37][1]``, QN
     - SDFHx1
     - ``spare_g25_ff0``
     - 0.65 um
     - 532.9 / 27.2
     - 530.2 / 28.1
   * - the same, D
     -
     -
     -
     - 276.8 / 36.1
     - 269.4 / 39.1

Top, spare group 2 of the released top (bounds: setup 100 ps, hold 30 ps,
register hold 25 ps). Slack before the move, worst over SS and FF; the
slack through each spare after the move was not taken on this layout.

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Spare
     - Distance
     - Slack before
   * - ``_21421_``
     - NAND2x1
     - ``spare_g02_nand2``
     - 1.57 um
     - 234.7 / 112.6
   * - ``_21429_``
     - NOR2x1
     - ``spare_g02_nor2``
     - 0.65 um
     - 251.6 / 114.5
   * - ``_20677_``
     - AOI22x1 (SLVT)
     - ``spare_g02_aoi22``
     - 3.13 um
     - 134.9 / 120.3
   * - ``_33851_``
     - INVx1
     - ``spare_g02_inv0``
     - 1.62 um
     - 622.8 / 83.0
   * - ``u_rename.u_ckpt_ctrl.ckpt_tail[3]``
     - SDFHx1
     - ``spare_g02_ff1``
     - 3.78 um
     - 170.2 / 27.4

On the earlier top, group 12 took a NAND2, a NOR2, an inverter and
``u_rename.u_free_list.commit_head[1]``; no AOI22 there met the bounds.

The partition's change makes 22 pin edits on 19 nets and the released
top's 22 on 18 (each count includes the group's two tie nets).

Results
-------

Sign-off figures in mode func. The top's setup at FF, hold at SS, wire
length and vias are those of the earlier top (+259.7, +29.9 ps, 509,022
and 509,044 um, 455,299 and 455,351 vias).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``prf_part`` released
     - ``prf_part_eco``
     - ``milo_prf`` released
     - ``milo_prf_eco``
   * - Setup slack, SS
     - +103.6 ps
     - +103.6 ps
     - +12.9 ps
     - +12.9 ps
   * - Setup slack, FF
     - +254.8 ps
     - +254.8 ps
     - +259.7 ps
     - +259.7 ps
   * - Hold slack, SS
     - +23.5 ps
     - +23.5 ps
     - +29.9 ps
     - +29.9 ps
   * - Hold slack, FF
     - +6.6 ps
     - +6.6 ps
     - +5.3 ps
     - +5.3 ps
   * - Wire length
     - 186,146 um
     - 186,170 um
     - 509,022 um
     - 509,044 um
   * - Vias
     - 153,431
     - 153,501
     - 455,299
     - 455,351
   * - ``frozen``: cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
   * - ``frozen``: nets rerouted
     -
     - 23
     -
     - 18
   * - Verdict
     -
     - SIGNOFF PASS, 29 checks
     -
     - SIGNOFF PASS, 30 checks
   * - ECO stage (make target, router session)
     -
     - 4 s, under 1 s
     -
     - 21 s, 2 s
   * - Sign-off run
     -
     - 537 s (whole run)
     -
     - whole run

No worst path of either level runs through a moved cell, so the worst
slacks are unchanged; hold at FF moved by 1 fs in the partition. The router
rerouted four nets beside the partition's change and two beside the top's,
besides the nets the changes touched. The partition's whole run passed
``clocks`` with a clock slew of 32.3 ps at TT; the partition layout taken
just before this one failed it on its own, without any ECO (63.3 ps at
``spare_g22_ff0/CLK``, limit 60 ps), and was rebuilt.

Layers that the ECO changed
---------------------------

Nets with a changed shape on each layer, from the runs that list every
layer. Both runs fail ``frozen`` on these layers, as they must.

.. list-table::
   :header-rows: 1

   * - Layer
     - ``prf_part_eco``
     - ``milo_prf_eco``
   * - M1, V1
     - 17, 17
     - 11, 11
   * - M2, V2
     - 21, 20
     - 16, 16
   * - M3, V3
     - 22, 17
     - 16, 13
   * - M4, V4
     - 17, 6
     - 13, 7
   * - M5
     - 6
     - 7
   * - V5, M6, V6, M7
     - 0 (above the router's range)
     - 4, 4, 1, 1
   * - V7 to M9
     - 0
     - 0

The M1 and V1 changes are the ``VIA12`` cuts at the pins that changed net.
Every layer that ``[frozen]`` holds in the two ECO configurations stayed
unchanged.

The moved registers and equivalence
-----------------------------------

``equiv`` matched each spare flop to the synthesised register that it
replaces, and ``rtl`` proved the partition's variant against the RTL with
every register (2,582 of 2,582). The original register stays, clocked and
unloaded. The counts:

.. list-table::
   :header-rows: 1

   * - Run
     - Next states proved
     - Clocks and resets proved
   * - ``prf_part_eco``
     - 2,587
     - 2,587
   * - ``milo_prf`` released
     - 2,745
     - 2,745
   * - ``milo_prf_eco``
     - 2,747
     - 2,746

A scratch variant of the top with the register move alone gave the same
2,747 and 2,746 (on an earlier top layout, whose released counts were
also 2,745), so both extra points belong to the moved register and its
spare. The check does not list its points, and why the top counts one
next state more than clocks was not found. No unpartnered register was
reported.

The check does fail a wrong move. A scratch change that moves
``u_wb_b.g_port[0].w2_data_q[62]``, a register behind a clock gate, onto
``spare_g17_ff0`` on the free-running clock gave:

::

    fail registers: 1 of 2586 registers' next states differ from the synthesised netlist: u_wb_b.g_port[0].w3_data_q[62]
    fail macros: 1 of 1752 macro inputs differ from the synthesised netlist: u_ram_w0_r1.u_macro/wdata_in[62]
    note: 1 registers of the final netlist have no partner: spare_g17_ff0

``flow/eco_candidates.tcl`` therefore lists a register only with a spare
flop below the same clock gate or port.

Failing cases
-------------

Each of these scratch changes on the released partition stopped the ECO
stage with the message shown, and wrote no layout:

.. list-table::
   :header-rows: 1

   * - Change
     - Message
   * - ``disconnect _15223_/A``
     - only an output may be cut, since an open input floats
   * - ``connect spare_g25_nand2/Y _08221_`` (driver left in place)
     - net _08221_ ends with 2 drivers
   * - two ``move`` lines onto ``spare_g25_nand2``
     - spare_g25_nand2/A is changed on (the first line) already
   * - ``connect spare_g25_ff0/CLK _05973_``
     - a spare's clock pin stays on the clock tree
   * - ``move _15223_ spare_g25_nor2``
     - NAND2x1_ASAP7_75t_R and NOR2x1_ASAP7_75t_R are cells of different
       kinds
   * - ``connect spare_g25_nand2/A VDD``
     - VDD is a supply net
   * - ``swap _15223_ spare_g25_nand2``
     - expected 'connect INSTANCE/PIN NET', 'disconnect INSTANCE/PIN' or
       'move CELL SPARE'

``flow/eco_candidates.tcl`` stops on a layout without spares (release
1.1's top: "no cell named spare_gNN_ROLE in the layout"). A sign-off run of
an earlier partition variant, started just as the released partition was
rebuilt under it, failed ``frozen`` with 31,859 ``base_layers`` and 2,034
``placement`` changes, which shows that the check compares with the layout
that the configuration names at the time of the run.

Open items
----------

- DRT-1231 did not occur, so the stage's second routing round after it was
  never run. It takes the net names from the router's error message, whose
  form for this error was not seen.
- The rehearsal changes name spare groups and cells of the released
  layouts. After a rebuild of a level, ``make eco-rehearsal-change-part``
  or ``-top`` writes its change again.
- The layer counts and the equivalence counts of the top come from the
  earlier top layout.
- Slack through single cells comes from the flow's extraction, not
  sign-off's.

The top's rehearsal on its final layout
---------------------------------------

The top's layout was built again with the router's crosstalk cures off
(record "Top power of release 1.2"), and its rehearsal change was written
again from that layout's candidates (``make eco-rehearsal-change-top``).
Group 02's AOI22 candidates now miss the setup bound of 100 ps (57.4 and
99.0 ps), so the change moves three gates and the register:

.. list-table::
   :header-rows: 1

   * - Cell
     - Kind
     - Onto
   * - ``_21421_``
     - NAND2x1
     - ``spare_g02_nand2``
   * - ``_21429_``
     - NOR2x1
     - ``spare_g02_nor2``
   * - ``_21433_``
     - INVx1
     - ``spare_g02_inv0``
   * - ``u_rename.u_ckpt_ctrl.ckpt_tail[3]``
     - SDFHx1
     - ``spare_g02_ff1``

The ECO stage made 16 edits on 13 nets and routed those 13 again. The
variant's whole sign-off run (``signoff run signoff/milo_prf_eco.toml -j 6
--record``) gave SIGNOFF PASS, 30 checks, with ``frozen`` passing: cells
added, removed, resized and moved 0, nets rerouted 14, and the layers V7 to
M9 unchanged. Setup at SS +24.8 ps against the released layout's +20.8 ps,
hold at FF +8.4 against +8.5 ps, wire 454,733 um against 454,719 um, vias
377,693 against 377,684. Its ``rtl`` check notes, as on the first
rehearsal, that 22 of its 11,322 compare points (``u_rename.u_input.r0_*``)
rest on 20,000 random cycles rather than a proof; the ``equiv`` check
against the released synthesis netlist passes with no such note. The per-layer
runs above were not repeated on this layout. The partition's rehearsal is
unchanged, and its whole run passed again (nets rerouted 23).
