Identification word in the RTL
==============================

Release 2.0 takes the identification word at debug address ``0x110`` from
the patches of release 1.3 (runs/r28_identification_word) into the sources,
with revision 2.0. A read of ``0x110`` answers OKAY with ``0x4D500020``:
the part number ``0x4D50`` in bits [31:16], zero in [15:8], the major
revision 2 in [7:4] and the minor revision 0 in [3:0]. The interface
specification (section "Debug port", subsection "Identification word")
gives the 2.0 values of both fields and a 2.0 row in the table of reads by
release.

The sources
-----------

Each patch of ``eco/`` was applied to its file, with the revision changed
to 2.0:

- ``rtl/rn_debug_read.sv``: the localparams of the word, and the case
  ``5'd4`` of the ``2'b10`` group, whose data is the part number, zero, and
  the eight revision bits. The revision bits come from the new module
  ``milo_revision_bit`` (below) instead of a constant.
- ``model/milo_prf_model.py``: ``debug_read`` answers ``(0, 0x4D500020)``
  at ``0x110``. ``tests/test_model.py`` gains a test of the word, of
  ``0x111`` (SLVERR), ``0x114`` (DECERR) and of a read in core reset.
- ``tb/milo_prf_tb.sv``: release 1.3's patched testbench, with the
  expected word ``IDENT_WORD`` changed to ``{16'h4D50, 8'd0, 4'd2, 4'd0}``
  and nothing else.

``design.json`` lists ``rtl/milo_revision_bit.sv`` ahead of
``rtl/rn_debug_read.sv``. Release 1.3's design file differs from
``design.json`` only in the paths of the three patched files, and has the
same twelve bench runs (``test=axi`` runs the word's cases after its own),
so the bench runs stay as they were. The partition's files are unchanged.

The revision bits
-----------------

Each revision bit is a ``milo_revision_bit``: a TIEHIx1 for a 1 or a
TIELOx1 for a 0, and an AND2x2 whose A input is the decoded hit of word
address ``0x044`` (``ident_hit``) and whose B input is the tie. The
synthesis script keeps both cells of every bit. To change the revision in
a layout, you move a gate's B pin from its tie to a tie of the other value,
such as the one of a nearby spare group, one connection for each bit that
changes.

``scripts/revision_bits.py`` reads a synthesized or routed netlist of the
top and fails unless exactly eight revision-bit ties exist, each driving
one pin of its own gate, each gate with a live input besides the tie and
its output read by logic. ``make revision-bits`` (``scripts/revision.mk``)
runs it on ``build/milo_prf/synth.v``. On the synthesized netlist of this
release it passes:

.. list-table:: Revision bits in ``build/milo_prf/synth.v``
   :header-rows: 1

   * - Bit
     - Value
     - Tie instance
     - Gate instance
     - Read by
   * - 7
     - 0
     - ``u_rename.u_debug.g_revision[7].u_revision_bit.g_low.u_tie``
     - ``u_rename.u_debug.g_revision[7].u_revision_bit.u_gate``
     - ``_34339_`` (AO332x1)
   * - 6
     - 0
     - ``u_rename.u_debug.g_revision[6].u_revision_bit.g_low.u_tie``
     - ``u_rename.u_debug.g_revision[6].u_revision_bit.u_gate``
     - ``_34334_`` (AO332x1)
   * - 5
     - 1
     - ``u_rename.u_debug.g_revision[5].u_revision_bit.g_high.u_tie``
     - ``u_rename.u_debug.g_revision[5].u_revision_bit.u_gate``
     - ``_34169_`` (AO221x1)
   * - 4
     - 0
     - ``u_rename.u_debug.g_revision[4].u_revision_bit.g_low.u_tie``
     - ``u_rename.u_debug.g_revision[4].u_revision_bit.u_gate``
     - ``_34082_`` (AO332x1)
   * - 3
     - 0
     - ``u_rename.u_debug.g_revision[3].u_revision_bit.g_low.u_tie``
     - ``u_rename.u_debug.g_revision[3].u_revision_bit.u_gate``
     - ``_34077_`` (AO332x1)
   * - 2
     - 0
     - ``u_rename.u_debug.g_revision[2].u_revision_bit.g_low.u_tie``
     - ``u_rename.u_debug.g_revision[2].u_revision_bit.u_gate``
     - ``_33992_`` (AO332x1)
   * - 1
     - 0
     - ``u_rename.u_debug.g_revision[1].u_revision_bit.g_low.u_tie``
     - ``u_rename.u_debug.g_revision[1].u_revision_bit.u_gate``
     - ``_33904_`` (AO332x1)
   * - 0
     - 0
     - ``u_rename.u_debug.g_revision[0].u_revision_bit.g_low.u_tie``
     - ``u_rename.u_debug.g_revision[0].u_revision_bit.u_gate``
     - ``_33820_`` (AO332x1)

::

  revision_bits: PASS, 8 revision bits, each a tie and a gate of its own: revision 2.0 (0x20)

Every gate's A input is the one decode net. A first synthesis without the
keep wrote the same netlist but for the instances' names, since synthesis
keeps an instantiated cell that an output depends on. The keep guards the
cells against a rebuild of plain cells, among which ties count. With one tie
removed from a copy of the netlist, ``make revision-bits
REVISION_NETLIST=build/scratch/synth_missing_tie.v`` failed with ``bit 3
has no tie cell``. ``tests/test_revision_bits.py`` passes on a small good
netlist and fails on a shared gate, a missing tie, a tie with two loads, an
unread gate, a gate with a constant on its other input and a netlist
without the top.

Runs
----

The runs are on the sources of commit 14210d5.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/milo_prf.toml -j 4 --only lock,design,bench
       --out build/signoff/bench20``
     - lock N/A (no ``../shared/lock``), design 14 of 14, bench 16 of 16,
       twelve runs pass; 66 s
   * - ``signoff run signoff/milo_prf.toml -j 4 --only
       lock,design,bench,coverage,mutants --out build/signoff/mutants20``
     - as bench20, and coverage lines 554 of 554 and branches 200 of 200;
       mutants all 28 of 30 (93.3%, bar 85%) and control 20 of 20 (100%,
       bar 70%); 4 min 2 s
   * - ``python3 -m pytest -q tests``
     - 104 passed, with the model's new test and the seven of the
       revision bit check
   * - The four-state run of the RTL (``make -f Makefile -f
       scripts/revision.mk fourstate``) and its failing case
       (``fourstate-case``)
     - PASS, no control output unknown after reset in 3,000 cycles, and
       the case without the ``s_axi_rvalid`` reset fails as it must

``test=axi`` prints the same line for the word as in release 1.3::

  [4061] axi: identification word: 67 reads answered OKAY, 2 answered SLVERR in core reset

The four-state run reads the kit's cell models only for the cells that the
RTL instantiates, so with the new ties and gates it stopped at elaboration,
and so did its two tests in ``tests/test_checks.py``, until the
combinational models were added beside the clock gate's. The partition's
bench was not run, since none of its files changed.

A failing input
---------------

The testbench against release 1.2's ``rtl/rn_debug_read.sv`` (from commit
8c19c63, in a scratch copy), built and run with the command lines of
bench20's bench check with only that file and the folders changed
(``bash build/scratch/fail12/run.sh``), fails the word's test and
``test=axi``::

  test=ident: exit 0, 20 errors, last line: BENCH FAIL: stopped after 20 errors in test ident
  test=axi: exit 0, 20 errors, last line: BENCH FAIL: stopped after 20 errors in test axi

  ERROR cycle 156: debug port: read of 110 gave 3/00000000, expected 0/4d500020 (mask ffffffff)
  ERROR cycle 157: ident: quiet: read of 110 gave 3/00000000, expected 0/4d500020

Against release 1.3's patched file (``build/scratch/fail13/run.sh``), the
word's test fails on the revision alone::

  ERROR cycle 156: debug port: read of 110 gave 0/4d500013, expected 0/4d500020 (mask ffffffff)

Mutant survivors
----------------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutation
     - Verdict
   * - 10 (all)
     - SE of ``u_part0.u_wb_b.g_port[3].u_w2_gate.u_icg`` inverted
     - No output changes (record "Top mutant survivors"), as in release 1.3
   * - 18 (all)
     - ``ident_hit`` stuck at 1 at pin A of the gate of revision bit 2
       (``rtl/milo_revision_bit.sv`` line 26)
     - No output changes, so no test can catch it

Revision bit 2 is 0, so its gate's B input is on a TIELOx1 and its output
is 0 whatever its A input carries. The mutant check cuts cell instances out
of its proof, so it could not replace this mutant as proved. The same holds
for A stuck at 1 on every revision gate: a gate of a 0 bit gives 0 by
function, and a gate of a 1 bit is read only in the word's case, where the
hit is high. Such mutants can be drawn again after an edit elsewhere. The
testbench was not changed, since no test can tell them apart. Two other
mutants fall in ``rn_debug_read.sv``: 8, on the free-list slot read, which
``test=random,seed=2`` catches, and 103, ``ident_hit`` stuck at 0, which
``test=axi`` catches.

Synthesis
---------

Release 1.2's top netlist in the release build reads the partition's slow
view, and this release's synthesis ran without one, so the counts below
compare syntheses of the three releases' sources with the same settings,
each without the partition's view. The revision bits add 16 cells (8 ties
and 8 AND2x2), and the rest of the difference is synthesis choosing other
cells for other slack.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Ties
     - Logic cells
     - Area um2
     - Slack by ideal clocks, ps
   * - release 1.2, release build (with the partition's view)
     - 19,689
     - 2
     - 19,680
     -
     - -107.6
   * - release 1.2 sources (``build/scratch/syn12``)
     - 19,867
     - 2
     - 19,858
     - 5,670.7
     - -88.8
   * - release 1.3 patched sources (``build/scratch/syn13``)
     - 19,849
     - 2
     - 19,840
     - 5,668.5
     - -52.0
   * - release 2.0 (``build/milo_prf``)
     - 19,976
     - 10
     - 19,959
     - 5,679.0
     - -26.7

Against release 1.2's sources, release 2.0 has 109 cells more (8 ties and
101 logic cells) and 8.3 um2 more area (0.15%). The layout estimate meets
the clock of 1,111 ps in all three syntheses (1, 12 and 2 ps to spare).

Equivalence
-----------

The makefile has no equivalence target for the top's synthesized netlist,
so the check ran with the makefile's own command and settings on
``build/milo_prf/synth.v`` against the RTL and the synthesis stages (command
in tools/log_excerpts.rst, section "Release 2.0"). It proved the netlist
equivalent (exit 0) in 10 s. A copy of the netlist with bit 5's tie
changed to a TIELOx1 was found not equivalent (exit 1), at
``s_axi_rdata[5]``.

Open
----

- The patches of ``eco/`` no longer apply, since the files they patch now
  hold the word: ``make eco-sources``, and with it ``make bench-r13`` and
  ``make checks-r13``, fail with ``eco/rn_debug_read.sv.patch does not apply
  to rtl/rn_debug_read.sv``. ``eco/`` and its targets stay until they are
  retired.
- ``scripts/revision.mk`` is not yet included by the Makefile. Until it is,
  ``make revision-bits`` needs ``-f scripts/revision.mk``, and ``make
  fourstate`` fails on the new cells.
- No layout of release 2.0 was made here. The check has not yet read a
  routed netlist, in which the layout may resize the gates.
