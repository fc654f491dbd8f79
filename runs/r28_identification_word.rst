Identification word
===================

Release 1.3 adds a read-only identification word to the debug port, made
at the top by a metal-only ECO of release 1.2's layout. This record gives
the function: the word, the patches of the frozen files that describe it,
the bench's new cases, and the bench, coverage and mutant runs on the
patched sources. The gate-level ECO and its integration notes are recorded
by the ECO's own run.

The word
--------

Byte address ``0x110`` (word address ``10'h044``) answers OKAY with
``0x4D500013``: the part number ``0x4D50`` in bits [31:16], fixed by the
specification, zero in [15:8], the major revision 1 in [7:4] and the minor
revision 3 in [3:0]. Releases 1.0 to 1.2 answer DECERR there. The interface
specification (section "Debug port", subsection "Identification word")
gives the fields, the answer of each release, and that a read of the word
follows the rules of every other mapped address: SLVERR with zero data
when sampled in core reset, SLVERR at ``0x111`` to ``0x113`` (unaligned),
DECERR at ``0x114``, SLVERR for a write, after which the word reads the
same.

The patches
-----------

``rtl/``, ``tb/`` and ``model/`` stay release 1.2's, so that make still
rebuilds release 1.2 byte for byte. ``eco/`` holds a unified diff for each
frozen file that changes:

- ``eco/rn_debug_read.sv.patch``: the three localparams ``PART_NUMBER``
  (``16'h4D50``), ``REVISION_MAJOR`` (``4'd1``) and ``REVISION_MINOR``
  (``4'd3``) and one more case of the ``2'b10`` group, ``5'd4``, with
  ``dbg_hit`` high and ``dbg_data`` the word. Nothing else in the RTL
  changes; ``milo_axi_debug.sv`` already gives the error responses.
- ``eco/milo_prf_model.py.patch``: ``debug_read`` of the reference model
  answers ``(0, 0x4D500013)`` at ``0x110``; the model's 19 unit tests pass
  on the patched copy.
- ``eco/milo_prf_tb.sv.patch``: the bench (below).

``make eco-sources`` (``eco/sources.mk``) applies each patch with
``/usr/bin/patch`` to a copy in ``build/eco_src`` under the file's own path.
Each copy has a content stamp naming the frozen file, its patch, the rule
and the version of patch, rewritten only when their content changes, as
the Makefile's other stamps are. A patch must apply exactly: a failed hunk,
an offset or fuzz fails the build. The rule then checks that
``eco/milo_prf.json`` is ``design.json`` with the three patched files
taken from ``build/eco_src`` (``eco/design_check.py``). In a clone, one
changed context line in ``rtl/rn_debug_read.sv`` stopped the build with
``Hunk #2 FAILED at 78``, and one line added at its top with ``Hunk #1
succeeded at 27 (offset 1 line)`` and ``applies ... only with an offset or
fuzz``; a second call on unchanged inputs remade nothing.

The bench
---------

signoff allows a bench twelve runs, and release 1.2's bench has twelve, so
release 1.3's has the same plusargs: ``test=axi`` runs its release 1.2
steps and then the word's (``run_ident``), and ``+test=ident`` runs the
word's alone. The bench model's expected answer (``debug_expect``) gives
the word at ``0x110``, so every read of it is checked in every state, and
each new case also checks the read's answer against the stated one. In
``test=axi``'s own steps ``0x118`` takes the place of ``0x110`` among the
unmapped addresses, which keeps its nine DECERR reads. The other eleven
runs draw the same stimulus as in release 1.2 (the same cycle counts and
debug counts), since the word joins the background reads only in the
word's step. The cases:

- quiet: four reads with varied read-data delays;
- ``0x111``, ``0x112``, ``0x113`` answer SLVERR with zero data, ``0x114``
  DECERR;
- beside its neighbours: ``0x100`` to ``0x10C``, ``0x114``, ``0x118``,
  ``0x11C`` and every address one decode bit away (``0x130``, ``0x150``,
  ``0x010``, ``0x190``, ``0x310``, ``0x510``, ``0x910``), each followed by
  a read of the word; the eight unmapped ones must answer DECERR;
- six writes to ``0x110`` with skewed address and data, one of them of the
  word's complement with all strobes: each answered SLVERR, and the word
  reads the same after each;
- in ordinary traffic: 400 cycles of rename and register-file traffic with
  back-to-back background reads, a quarter of them of the word;
- the first read after a debug reset alone: quiet (1 and 3 cycles) and in
  mid-traffic, with a read of the word in flight, one waiting for its data,
  a write half made and one waiting for its response. The read of the word
  must go in cycle k+1;
- the first read after a core reset alone: quiet (6 and 11 cycles) and in
  mid-traffic (7 cycles, and 16 and 18 with a read of ``0x10C`` in flight as
  the core enters reset). The read of the word waits at the port while it
  refuses, and must go in the first ``axi_clk`` cycle that follows an edge
  with the core out of reset;
- in core reset: reads of the word accepted as the core enters reset (both
  phases) answer SLVERR with zero data, and background reads with the word
  run across a core reset of 12 cycles.

``test=axi`` runs 4,189 cycles, against release 1.2's 2,417; the twelve
runs take 3.2 s in Verilator. Its line for the word::

  [4061] axi: identification word: 67 reads answered OKAY, 2 answered SLVERR in core reset

Runs
----

The runs are on commit 2437ed7, after ``make eco-sources``:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/milo_prf_r13.toml --only lock,design,bench
       --out build/eco_bench/run1 -j 4``
     - lock 2 of 2, design 14 of 14 (12 runs, at most 12), bench 16 of 16,
       twelve runs pass; 74 s
   * - ``signoff run signoff/milo_prf_r13.toml --only
       lock,design,bench,coverage,mutants --out build/eco_bench/run2 -j 4``
     - as run1, and coverage lines 554 of 554 and branches 200 of 200;
       mutants all 29 of 30 (96.7%, bar 85%) and control 20 of 20 (100%,
       bar 70%); 4 min 9 s
   * - ``signoff run signoff/milo_prf.toml --only lock,design,bench --out
       build/eco_bench/base -j 4``
     - release 1.2: lock 3 of 3, design 14 of 14, bench 16 of 16, twelve
       runs pass; 63 s
   * - The twelve runs of release 1.3 in the simulator's four-state mode
       (command in tools/log_excerpts.rst)
     - all pass

The only survivor is 10, a W2 clock gate's test enable inverted
(``rtl/milo_clock_gate.sv:10``), which changes no output (records "Mutants
and their survivors" and "Top mutant survivors"). One of the 50 mutants
falls in ``rn_debug_read.sv``, on the free-list slot read (line 45), and
``test=random,seed=2`` caught it; none falls on the new case. So 40
mutants of the new case were planted by hand in a scratch copy, chosen by
a plusarg: each bit of the word inverted (32), ``dbg_hit`` stuck at 0, each
bit of the case item ``5'd4`` inverted (5), and the word's halves swapped.
Each fails ``test=ident`` at its first quiet read of the word, and the
copy without a mutant passes (``build/eco_bench/ident_mutants/run.sh``,
``summary.txt``).

A failing input
---------------

The patched bench against release 1.2's ``rtl/rn_debug_read.sv``, built and
run with the command lines of run1's bench check with only that file and
the folders changed (``bash build/eco_bench/fail/run.sh``), fails both the
word's test and ``test=axi``::

  test=ident: exit 0, 20 errors, last line: BENCH FAIL: stopped after 20 errors in test ident
  test=axi: exit 0, 20 errors, last line: BENCH FAIL: stopped after 20 errors in test axi

  ERROR cycle 156: debug port: read of 110 gave 3/00000000, expected 0/4d500013 (mask ffffffff)
  ERROR cycle 157: ident: quiet: read of 110 gave 3/00000000, expected 0/4d500013

The simulator's four-state mode gives the same lines (command in
tools/log_excerpts.rst). The other way round, release
1.2's bench fails on the patched RTL in ``test=axi``, which expects DECERR
at ``0x110``::

  ERROR cycle 1344: debug port: read of 110 gave 0/4d500013, expected 3/00000000 (mask ffffffff)
