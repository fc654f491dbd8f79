Identification word by a metal-only ECO of the top
==================================================

Release 1.3 adds the identification word at debug address ``0x110``
(runs/r28_identification_word) to release 1.2's top without a new
placement: spare cells are joined in the metal and via layers on release
1.2's final database, and the top takes the partition of
runs/r29_partition_m5_line_ends. ``flow/eco_identification.py`` writes the
change (``flow/eco/milo_prf_r13.eco``) from the released DEF and netlist,
``make eco-r13-top`` applies it with the ECO stage into
``build/milo_prf_r13``, and ``signoff/milo_prf_r13.toml`` judges it against
the synthesis of the patched RTL and the patched bench, with release 1.2's
layout frozen.

The netlist change
------------------

The released netlist has no decode of word address ``0x044``, so the
change builds one from the QN outputs of the ``dbg_addr`` registers,
the terms of a sampled read that is not being cleared and is aligned (the
inputs of the AND4 that feeds the response's next state), and the core's
reset. The hit it makes is high exactly when the RTL's read path would
answer DECERR with zero data at that address. Each read data register
whose bit is set in ``0x4D500013`` then takes the XOR of its old next state
and the hit, or the NAND of the complements, since the old next state is 0
while the hit is high. Each of the eight revision bits passes the hit
through a gate of its own (AO22, OAI22 on the complements, or AOI22 ahead
of a NAND2) whose tie input is on a tie of a group that no other revision
bit uses. Both response bits take the XOR with the hit, or the AND with
its complement, so that the answer is OKAY.

The change uses 42 spares of six groups, creates 42 nets and makes 144 pin
edits. No cell is added, moved, resized or removed.

.. list-table:: Spares by role
   :header-rows: 1

   * - Role
     - Groups
     - Farthest from the logic it joins
   * - Upper address bits and read terms (axi_clk)
     - 01, 03
     - 31.2 um (``spare_g03_nand2`` from ``_33051_``)
   * - Lower address bits (axi_clk)
     - 30
     - 32.1 um (``spare_g30_nand2`` from ``dbg_addr[3]``)
   * - Core's reset and the hit's buffers
     - 37, 15, 30
     - 20.0 um (``spare_g37_aoi22`` from ``rebuffer802``)
   * - Read data bits 20, 22, 24, 26, 27, 30
     - 02, 15, 30, 37
     - 45.5 um (``spare_g30_xor2`` from the driver of bit 22)
   * - Revision bits 0 to 7
     - 02, 15, 30, 37
     - 46.1 um (``spare_g30_ao22`` from the driver of bit 7)
   * - Response bits
     - 01
     - 15.9 um (``spare_g01_inv0``)

Groups 01, 02, 03, 15, 30 and 37 were chosen so that every logic cell stays
within 20 um of a complete group that the change leaves unused (``make
checks-r13``, spares with ``--change``); groups 05 and 38, nearer the read
data registers, would leave over 700 cells out of reach together with 02.

Placement on the spares: three rounds
-------------------------------------

The first change took the read terms with the core's reset already in them
(the AND4's output) at the left edge, decoded there, and sent one hit from
an OAI22x1 to 16 gates over about 100 um. The slack and electrical checks
(``signoff run signoff/milo_prf_r13.toml --only slack,electrical``) failed::

    fail setup/func/SS: -0.17021 ns (at least 0), u_rename.core_in_reset$_DFF_P_/QN to u_axi.s_axi_rdata[22]$_SDFFE_PP0P_/D
    fail slew/func/SS: 18 pins over; worst spare_g30_aoi22/A1 0.3718 ns (at most 0.32)

The core's reset is a ``clk`` path of one ``clk`` period into the
``axi_clk`` read data registers, and it ran to the left edge and back. The
second change keeps every ``axi_clk`` term apart, takes the core's reset
last, in group 37 beside the read data registers from its nearest buffered
copy, gives each group its own buffered hit, and gives the read data bits
with the least setup slack on the released layout the nearest spares. Both
checks then passed: setup at SS +21.7 ps, hold +8.0 ps, and the whole
sign-off run gave SIGNOFF PASS.

With the untouched wires held (below), the hit's nets took longer ways, and
the whole run failed on one end::

    fail setup/func/SS: -0.025807 ns (at least 0), s_axi_rready to u_axi.s_axi_rdata[22]$_SDFFE_PP0P_/D

``s_axi_rready`` arrives 0.89 ns into the ``axi_clk`` period and clears
the sampled read, and its path crossed the left edge twice, through an
AO22 in group 01 that added the ``unaligned`` term last. The third change
ANDs that term with the registers' terms in group 01, ahead of the sampled
read, so that the path leaves group 03 straight for group 30. The slack and
electrical checks then gave setup +21.2 ps and hold +8.6 ps.

.. list-table:: Setup at SS at the changed registers' D, ps (sign-off's timer)
   :header-rows: 1

   * - Register
     - Release 1.2
     - First change
     - Release 1.3
   * - ``s_axi_rdata[3]``
     - +141.1
     - -108.8
     - see below
   * - ``s_axi_rdata[22]``
     - +283.2
     - -170.2
     - see below
   * - ``s_axi_rdata[0]``
     - +195.9
     - -117.2
     - see below

The route
---------

The router moves neighbouring wires to make room. Without a hold on them,
124 nets changed wiring, 36 of them untouched by the change (a clock leaf
of the spine among them, and 18 reaching M6 or M7). The stage now holds
every untouched wire as special wiring during the route (``HOLD_WIRES=1``
for the top's release 1.3 change): 91 nets change, the 88 of the change and
three untouched nets beside the last three router markers of the first
route (``_09520_``, ``_09522_``, ``net1126``, under ``spare_g03_ao22``),
which the stage takes up and routes again and names in its log.
``scripts/eco_wiring.py`` compares the two DEFs net by net and passes.
Layers M1 to M7 changed; V7 to M9 are held by ``frozen``. The route took
50 s with 0 router and 0 antenna violations.

Equivalence
-----------

``make eco-r13-lec`` proves the ECO netlist equal to the patched RTL, the
partitions compared at their pins, with ``scan_en`` held at 0 and the scan
outputs left out: the checker's verdict is equivalent, with exit 0 (its
line stands in tools/log_excerpts.rst). Every compare point is proven. The sign-off ``rtl`` check lists no point
left to random cycles (its points.txt is empty), so the 22 points of
``u_rename.u_input.r0_*`` that the release 1.2 rehearsal rested on random
runs are proven here by both. The rehearsal's list of the 22 names was not
kept, so they are named here by their module only.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup at SS, on the partitions' views
     - +20.8 ps
     - +21.2 ps
   * - Hold at FF, on the views
     - +8.5 ps
     - +8.6 ps
   * - Flat setup at SS / hold at FF over both levels
     - +20.36 / +5.91 ps
     - +19.77 / +5.89 ps
   * - Power
     - 375.487 mW
     - 375.493 mW
   * - Wire
     - 454,719 um
     - 456,172 um
   * - ``frozen``: cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 91

The whole run (``signoff run signoff/milo_prf_r13.toml -j 6 --record``)
and the release run (``--release``, 31 checks) gave SIGNOFF PASS on the
final layout; ``make checks-r13`` and ``make handoff-r13`` passed on it.
The project's whole-die DRC check was started on this layout and stopped
after 15 of its 162 tiles for time, so it was not run; the sign-off DRC
drew 119 of the 595 windows, as on release 1.2.
