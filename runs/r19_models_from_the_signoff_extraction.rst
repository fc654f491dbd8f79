Hand-off models from the sign-off extraction
============================================

In release 1.0 the top's Liberty models were optimistic by up to 16.8 ps
at SS on ``rt_ckpt[0..2]`` and ``rn_in_dst_valid[1]``, and the partition's
models, written from the router's own extraction, were up to 6.9 ps
optimistic on hold and 9.7 ps off on setup against the sign-off
extraction. This record gives the two causes, the fix, and the hand-off
check's figures on release 1.1's layouts (the partition of record
"Partition min budgets and hold attribution", the top of layout 9 in
record "Clock balance at both corners").

Causes
------

- **Missing arc.** The model writer leaves out timing arcs from one output
  of a cell to another. The top's paths into ``rt_ckpt[0..2]`` and
  ``rn_in_dst_valid[1]`` pass a full adder from its carry output to its sum
  output, so the model lacked that delay.
- **Other extraction.** The partition's models were timed on the router's
  extraction, whose capacitance differs from the sign-off command's.
  Summed over all nets of the release 1.1 layouts (``*D_NET`` totals):

  .. list-table::
     :header-rows: 1

     * - Level
       - Nets
       - Router's extraction pF
       - Sign-off extraction pF
       - Difference
     * - ``prf_part``
       - 12,847
       - 37.651
       - 35.348
       - +6.5%
     * - ``milo_prf``
       - 28,847 and 28,799
       - 89.983
       - 84.295
       - +6.7%

  (The top's router figure is that of its routed stage, before fill and
  the renaming of 48 nets.)

Fix
---

- The partition's views and its hand-off SPEF are written from an
  extraction of the final DEF in the open timer with the kit's rules and
  its via resistances (the views' ``parasitics`` branch). In this build it
  equals the sign-off extraction in all 12,847 nets at SS, TT and FF
  (``make handoff-part``, check ``parasitics.txt``); the same extraction of
  the top's DEF gave the sign-off SPEF's 28,799 nets and 84.295 pF, the
  same line for line but for the date and the hierarchy divider in its
  header. The hand-off check fails when one net's capacitance in the
  partition's extraction is changed by 1% (``make handoff-cases``).
- Each model's ports get the slack they lose to arcs between cell outputs:
  the view script times the level with and without such arcs and writes
  the difference per port, and ``scripts/handoff.py arcs`` adds it to the
  written model (tests in tests/test_handoff_arcs.py). The partition has
  no such arc on a port path (0 at each corner); the top's figures are in
  its hand-off log.
- The hand-off check compares each model with the level timed on the
  sign-off extraction, every port at SS, TT and FF, within 2 ps and with
  no named exception.

Figures: partition
------------------

Model slack less routed slack on the sign-off extraction, in ps (positive:
the model is optimistic), from ``make handoff-part`` on this build:

.. list-table::
   :header-rows: 1

   * - Check
     - Ports
     - SS
     - TT
     - FF
   * - Input setup
     - 455
     - -0.1 to +0.1
     - -0.1 to +0.1
     - -0.1 to +0.1
   * - Input hold
     - 455
     - -0.1 to +0.1
     - -0.1 to +0.1
     - -0.1 to +0.1
   * - Clock to output, setup
     - 134
     - -0.7 to +0.8
     - -0.3 to +0.7
     - -0.4 to +0.3
   * - Clock to output, hold
     - 134
     - -0.8 to +0.1
     - -0.7 to +0.1
     - -0.4 to +0.1

Release 1.0's partition models against the same kind of check: input
setup -13.4 to +2.9 ps at SS, input hold -2.4 to +7.0 ps.

Figures: top
------------

The top's paths pass 34 arcs between cell outputs (full adders' carry to
sum). At SS, seven ports lose setup slack to them, most ``rt_ckpt[2]``
(34.6 ps), ``rt_ckpt[0]`` (32.2), ``rt_ckpt[1]`` (31.7) and
``rn_in_branch[2]`` (25.3); ten ports at TT (up to 20.9 ps) and twelve at
FF (up to 13.8 ps); no port loses hold slack to them. Each model carries
these delays (``build/handoff/work/milo_prf/milo_prf_CORNER_arcs.txt``).

Model slack less routed slack on the sign-off extraction, in ps, from
``make handoff-top`` on this build:

.. list-table::
   :header-rows: 1

   * - Check
     - Ports
     - SS
     - TT
     - FF
   * - Input setup
     - 717
     - -0.7 to +0.1
     - -0.2 to +0.1
     - -0.1 to +0.1
   * - Input hold
     - 717
     - -0.1 to +0.1
     - -0.1 to +0.1
     - -0.1 to +0.1
   * - Clock to output, setup
     - 734
     - -0.6 to -0.3
     - -0.9 to -0.2
     - -0.4 to -0.2
   * - Clock to output, hold
     - 734
     - -0.5 to +0.0
     - -0.3 to -0.1
     - -0.2 to -0.1

Every port of both levels is within 2 ps at SS, TT and FF, with no named
exception (release 1.0: four top inputs up to 16.8 ps optimistic, the
partition up to 9.7 ps off).

The failing cases of the hand-off check (``make handoff-cases``) are run
with the release's clean rebuild (record "Release 1.1").
