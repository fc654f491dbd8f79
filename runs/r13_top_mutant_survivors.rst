Top mutant survivors
====================

The top's mutant check left three survivors. Survivor 10 cannot change an
output of ``milo_prf``. Survivors 91 and 106 change outputs only after a
restore that breaks the back-end rules, which the specification first left
undefined. The specification now defines that case (interface
specification, section "Concurrent events", last row), the ``restore``
test checks it, and both mutants are caught (section "Tests of the
defined case" below). The reasoning on survivor 10 is read against the RTL
and backed by simulation, not by a proof.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutation
     - Verdict
   * - 10 (all)
     - SE of ``u_part0.u_wb_b.g_port[3].u_w2_gate.u_icg`` inverted
     - No output changes, in functional mode or with ``scan_en`` high
   * - 91 (control)
     - ``even_pending`` stuck at 1 in ``even_write`` (``rn_ckpt_ctrl.sv`` line 163)
     - No output changes under the back-end rules; caught by ``test=restore``
       once the case outside them was defined
   * - 106 (control)
     - ``odd_pending`` register stuck at 1 (``rn_ckpt_ctrl.sv`` line 148)
     - No output changes under the back-end rules; caught by ``test=restore``
       once the case outside them was defined

Survivor 10
-----------

With ``scan_en`` low the mutated gate passes every clock, so the W2 tag and
data registers of that port (``prf_wb_stage.sv`` lines 50 to 53) load in
cycles without a write-back. With ``scan_en`` high the gate passes the clock
only with W1 valid 3, so the same registers hold where they would have
loaded. In both modes the registers load in every cycle in which the
enable, W1 valid 3, is high. ``w2_valid[3]`` in cycle t is that enable from
cycle t-1 (``prf_wb_stage.sv`` line 32), so whenever ``w2_valid[3]`` is high
both designs hold the same tag and data. Every reader is qualified by it:

- the bank ``u_ram_w3_r1`` writes only with ``w2_valid_b[3]``
  (``prf_part.sv`` lines 250 to 258), and its model does nothing with the
  write pins otherwise;
- the LVT update (``prf_wb_stage.sv`` lines 73 to 79) and the bypass compare
  (``prf_read_port.sv`` line 341) both AND with ``w2_valid``;
- W3 takes W2 data with ``w2_valid`` as its enable, or in every cycle with
  ``scan_en`` high (lines 55 to 64), and W3 data reaches RD only through
  ``bypass_sel[3]`` (``prf_read_port.sv`` lines 362 to 379). That select is
  high in t+1 only after ``w2_valid[3]`` in t, when W2 held the same data in
  both designs.

In the RTL the scan chains do not exist. ``prf_part.sv`` (lines 79 to 83)
and ``milo_prf.sv`` (lines 152 to 156) tie ``scan_out`` low and leave
``scan_in`` unread. A gate that stops in shift would break a chain only in
the stitched netlist, where the scan shift check runs, and the mutant check
mutates RTL.

In a scratch copy the mutation was placed on that one gate alone. A
four-state run drove random write-back, read, reset and ``rn_out_ready``
inputs for 12,000 cycles, with ``scan_en`` low, high and random each cycle
in turn, and three seeds were run. The W2 and W3 registers of that port
differed from the RTL's in about 5,200 cycles of each run, while every
output was equal in every cycle.

Survivors 91 and 106
--------------------

Both mutations add only bank writes, in cycles in which a group without a
checkpoint in that bank is in R2 and no restore reads the bank. They
differ only in the bank. ``odd_pending`` is read only in ``odd_write``
(line 167). The argument for the even bank follows, and the odd bank is the
same with lines 142 to 145, 167 and 172.

1. Every write to the even bank puts ``even_word`` at ``even_word_addr``
   (lines 163, 165 and 171). These registers change only on an even load
   (lines 119, 123 to 128 and 137 to 140). After one write that follows a
   load, the slot holds that word, and any later write before the next
   load, an added one included, changes nothing.
2. R2 takes a group only on a rename (``rn_output_stage.sv`` lines 142 to
   175), and ``even_pending`` is loaded on every rename (lines 152 to 154).
   So the added write comes after the group G of the last even load has
   left R2.
3. It changes the slot only if G never wrote. G writes in every R2 cycle
   without an accepted restore that reads the even bank (line 163). A
   restore accepted while G is in R2 discards it unless it transfers in that
   cycle (``rn_restore.sv`` line 60), so G's write is lost only when G spent
   exactly one cycle in R2 and a restore, requested in G's rename cycle, was
   accepted then.
4. Under the rules for the back end in the interface specification, that
   restore names a branch that transferred before G, and the head then
   becomes that checkpoint plus one (``rn_restore.sv`` lines 64 and 65,
   ``rn_ckpt_ctrl.sv`` lines 102 and 103). G's checkpoint is freed, a restore
   naming it is void, and no other identifier maps to the slot. The
   identifier comes back only with a new even load, which reloads the
   registers, and the same steps then apply to the new group. So a slot
   differs only while no restore can read it. A core reset frees every
   checkpoint and clears ``even_pending`` and R2.

Outside the rules the mutants do change outputs. Suppose that a restore
requested in G's rename cycle names G's own checkpoint. It is accepted,
because the checkpoint is in use from the rename edge, and it keeps the
checkpoint in use. The RTL loses G's word. The next group in R2 then writes
G's word under the mutant, so a later restore of that checkpoint returns
G's map under the mutant and the slot's previous word under the RTL. A
scratch probe showed this, and the same probe with a legal restore showed no
difference:

.. list-table::
   :header-rows: 1

   * - Restore in G's rename cycle
     - Bank
     - RTL against 91
     - RTL against 106
   * - G's own checkpoint (breaks the rules)
     - even, checkpoint 2
     - ``rn_out_psrc1`` and ``rn_out_psrc2`` differ
     - equal
   * - G's own checkpoint (breaks the rules)
     - odd, checkpoint 3
     - equal
     - ``rn_out_psrc1`` and ``rn_out_psrc2`` differ
   * - an older checkpoint (legal)
     - even and odd
     - equal
     - equal

In the first row the RTL maps r3 to 34 and r4 to 4, the word of the branch
that last held checkpoint 2, and the mutant maps r3 to 3 and r4 to 34, which
is G's.

Runs before the new step
------------------------

The twelve bench runs pass on the RTL and on scratch copies with each of
the three mutations, in the four-state simulator. The sign-off runs below
used the unchanged testbench.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Top, ``--only mutants``, draw 1
     - all 29 of 30 caught, control 18 of 20, survivors 10, 91 and 106
       (72 s on four cores)
   * - Top, ``--only design,bench``
     - design 14 of 14, bench 16 of 16
   * - Partition, ``make bench-part``
     - design 14 of 14, bench 15 of 15, coverage 3 of 3, mutants all 29 of
       30 (survivor 3) and control 20 of 20, lock failed

The mutant verdicts are those of the previous run, and only the run that
caught a mutant differs for five of them. The partition's lock check
failed in that run because its limits file did not yet hold the die-area
goal (at most 9,860 um2); the goal was copied in afterwards.

Tests of the defined case
-------------------------

The specification had left this case undefined, although it is meant to
give the outcome wherever requests meet on one resource, and here the
restore's bank read meets the group's checkpoint write. Its last row of
"Concurrent events" now states the outcome: when a restore is accepted in
the first cycle in which a group is offered at ``rn_out``, the group's
checkpoint in the restored identifier's bank (its lowest bit) is never
saved and keeps the values saved before, and the other one is saved. A
flush in that cycle stops no save. The reference model and the bench's own
model follow the row, and the model's unit tests grew from 10 to 19.

The ``restore`` test has a new step of 14 directed cases, each ending with
a flush to return within the rules, and it fails unless all 14 happen as
planned. Six name the checkpoint of the group renamed in the request's
cycle (even and odd identifiers, one branch, first of two and second of
two). Four let a legal restore of an older identifier meet a group's first
cycle at ``rn_out``, in the same bank and in the other, and read the
checkpoint back later through a restore in the cycle of its next hand-out.
Two hold the group at ``rn_out`` so that it is discarded, and two put a
flush in that cycle. Some lines the run printed::

  [1295] restore: older restore, same bank: Z took 94 (even) as 92 was restored, and a restore in G2's rename cycle maps r7 and r0 to p11 and p23, E's save (E p11 and p23, Z p57 and p11)
  [1411] restore: older restore, other bank: Z took 100 (even) as 99 was restored, and a restore in G2's rename cycle maps r24 and r7 to p24 and p97, Z's save (E p97 and p57, Z p24 and p97)
  [2092] restore: restores of an unsaved checkpoint: 14, 14 of 14 cases as planned

The cases were run in the simulator on scratch copies as well. Each fails
on mutant 91 (the even same-bank case and the even held case) or 106 (the
odd ones), on a model that saves every checkpoint, on one that reverts only
the named identifier, and on an RTL copy that blocks both banks' writes on
any restore or flush; all pass on the RTL.

.. list-table::
   :header-rows: 1

   * - Run, with the new step
     - Result
   * - Top, ``--only design,bench,coverage``
     - design 14 of 14, bench 16 of 16 (twelve runs pass), lines 551 of
       551 and branches 199 of 199; ``test=restore`` runs 2,615 cycles,
       against 1,453 before
   * - Top, ``--only mutants``
     - all 29 of 30 and control 20 of 20 caught; 91 and 106 caught by
       ``test=restore``; survivor 10 only
   * - Partition, ``--only design,bench``
     - design 14 of 14, bench 15 of 15

The cases run at one seed, so each runs once at fixed identifiers (92 to
115). A void restore or a core reset in the cycle after a rename is not
aimed at, and after a core reset the bench fails a restore of an
identifier not saved since, which the specification calls undefined,
rather than checking it.
