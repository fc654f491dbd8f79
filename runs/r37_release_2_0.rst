Release 2.0
===========

Release 2.0 lays both levels out again on release 1.3's outlines, pins,
macro placement, H-tree plan and spare plan, with the identification word
in the RTL (runs/r34_identification_word_in_rtl) and crosstalk counted in
every repair (runs/r35_crosstalk_closure). Its figures come from one build:
a clean clone of commit 37dafb4 at ``/work/clean20`` with an empty build
folder, in which ``make signoff`` built both layouts. Two runs of ``make
signoff`` there stopped early; the clone was brought to commits 5558620 and
then 3482cf8 and ``make signoff SIGNOFF_FLAGS=--record`` run again, which
kept the layouts, since those commits change the Makefile, the
partition's design file and the top's rehearsal change only. The causes:

- the whole runs were first given ``--release --record``, which the
  sign-off command refuses ("write it in a run of your own"), so the
  whole runs record, and the release runs were left to runs of their own
  (below);
- the partition's run failed its bench, coverage, mutants, gate-level,
  power and IR checks, because the partition's bench runs the whole top,
  whose revision bits need the models of their tie and gate cells, which
  sign-off writes only for cells of the design's own files; the revision
  bit's module now stands among the partition's design files, and the
  partition's netlist did not change (``cmp``);
- in the first run the top was synthesized without the partition's slow
  view, since make looked for it before the partition was built, and was
  synthesized and laid out again once the next stream's make found it. The
  Makefile now makes the top in a make of its own.

Layouts
-------

The final DEF, netlist and GDS of the partition and the top's final DEF
and netlist of the clean build are byte for byte those of the working
build on which the flow was settled and the rehearsal changes were written
(``cmp``). The top's GDS of the first pass differed, being merged from the
first top layout, and was merged again before the top's whole run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/prf_part.toml -j 4 --record``
     - SIGNOFF PASS, 28 checks passed; setup +86.1 ps, hold +11.0 ps,
       88.166 mW, IR 0.330%, 36 of 104 DRC windows
   * - ``signoff run signoff/prf_part.toml -j 3 --release``
     - SIGNOFF PASS, 29 checks passed, the lock compared
   * - ``signoff run signoff/milo_prf.toml -j 4 --record``
     - SIGNOFF FAIL, 28 checks passed, ``electrical`` failed on one item:
       ``port_buffers: 1 ports meet logic with no buffer or pad between:
       rn_out_ready``; setup +83.1 ps, hold +15.5 ps, 380.324 mW, IR
       0.474%, 119 of 595 DRC windows
   * - ``make lec-final``
     - both final netlists EQUIVALENT, exit 0
   * - ``make drc-whole-part``
     - PASS, 33,530 markers in the 9 stock rules, 791 s on six jobs
   * - ``make crosstalk``
     - setup at SS +92.19 ps without crosstalk and +9.69 ps with it, hold
       at FF +7.78 and +3.92 ps, in func and shift, no end failing
   * - ``make power-breakdown``
     - standard-cell power 10.040 mW (partition) and 16.539 mW (top)
   * - ``make design-targets-part``, ``-top``
     - PASS: hold buffers 4.07% (partition) and 3.97% over both levels,
       SLVT 7.81%, utilization 55.3% as routed
   * - ``make flat-timing``
     - PASS (setup and hold in four sessions); insertion 452.6 ps, skew
       99.9 ps at SS and 45.0 at FF, taps within 6.0 and 3.3 ps
   * - ``make eco-signoff-part`` (by hand, without ``--record``)
     - SIGNOFF FAIL on ``record`` alone, 29 checks passed, ``frozen``,
       ``equiv`` and ``rtl`` among them: the cell area and wire length of
       the rehearsal differ from release 1.3's rows of runs/signoff.csv
       (1,918.1 against 1,800.2 um2, 193,040 against 186,170 um).
       ``signoff run signoff/prf_part_eco.toml --only
       placement,routing,record --record`` then wrote those two rows
       again; the whole run was not repeated
   * - ``make checks``
     - FAIL on ``spares-top``: 41 of 43 groups complete (g34 and g41 have
       cells over 3 um from their centre), 21 logic cells beyond 20 um of a
       complete group, worst 21.154 um (``load_slew16495``); so its case
       ``spares-case`` fails to start. Every other check passes: scan shift
       at both levels, the four-state run, the design targets, flat timing
       and its case, the power breakdown, the partition's spares (2.575%,
       13.516 um), the port arrivals (least margin 17.1 ps at ``rst_n``),
       the skew split and the revision bits of the synthesized and routed
       top
   * - ``make handoff``
     - the views of both levels and their checks; every timed port within
       2 ps of the routed timing at SS, TT and FF (largest 0.8 ps at the
       top, 1.1 ps in the partition)
   * - ``bash .ci/run`` (empty HOME, fresh clone of 3482cf8)
     - passed in 840 s

``make signoff`` stops every stream behind the top's whole run when that
run fails. The checks, the crosstalk measurement, the hand-off views, the
top's whole-die DRC and the partition's rehearsal were then started by
hand in the clean clone, each as its own ``make -j1 TARGET``; only those
whose results stand above had ended when this record was written.

The top's port
--------------

``rn_out_ready`` drives an OA21 and a register's D at the top. In release
1.3 a repair buffer (``rebuffer185``) stood between them by chance. The
top's flow puts no buffer at its inputs, and with crosstalk counted the
repairs left none there. A buffer at every input that still meets logic,
put by the top's routed repair rounds as the partition's rounds already
do, buffered that one port on a working copy of the release layout
(``buffered 1 input ports`` in its first round's log), and
``signoff run signoff/milo_prf.toml -j 4 --only parasitics,electrical``
on that copy passed electrical with 13 of 13 items, in 417 s. The fix is
in the flow from commit 49f7b14. ``make crosstalk-try`` on that copy gave
setup at SS +93.10 ps without crosstalk and +10.13 ps with it, and hold at
FF +6.99 and +3.15 ps. It is not in the release layouts, and no whole run
was made with it.


Not run
-------

- The top's release run (``signoff run --release``, with the locked files
  compared) was not made, since its whole run fails. The partition's
  release run was made and passed (above). ``signoff lock`` passes on the
  release commit.
- The top's rehearsal ECO and the proofs of both rehearsal netlists.
- The top's whole-die DRC, started by hand on six jobs, was stopped at the
  end of the session after 61 of its 162 tiles (27 minutes), so it gives no
  verdict.
