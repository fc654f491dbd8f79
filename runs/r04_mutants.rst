Mutants and their survivors
===========================

The sign-off command's mutant and coverage checks ran on both levels with
the bench of commit ec5f925 (``--only mutants,coverage``, draw 1), and both
passed their bars with survivors:

.. list-table::
   :header-rows: 1

   * - Draw
     - Top, all / control
     - Partition, all / control
     - Survivors
   * - 1, first bench
     - 29/30, 17/20
     - 29/30, 20/20
     - top 10, 91, 106, 107; partition 3
   * - 1, after the bench change
     - 29/30, 18/20
     - 29/30, 20/20
     - top 10, 91, 106; partition 3
   * - 2, after the bench change
     - 30/30, 20/20
     - 30/30, 20/20
     - none

Survivor 107 (``rn_restore.sv:69``, ``restore_accept`` stuck at 0 in the
cancel term of ``restore_apply``) applies a restore that a later restore
has cancelled, one cycle before the later restore's data lands. Rename is
held then, so only the debug state shows it. The restore run now pins debug
reads of words 0x100 and 0x10C and a changed map entry so that an axi_clk
sampling edge falls on that cycle, for six back-to-back pairs; the bench
model also computes what a landed cancelled restore would show, and the run
fails unless every pinned read could tell them apart. On the mutant planted
in a scratch copy the run fails::

  read of 100 gave 0/0040c047, expected 0/0040c082

Draw 2 left survivors 13 (a checkpoint bank's load enable) and 93 (rename in
cycle 0 of a reset with a group waiting in R0). The stalls run now fills all
128 checkpoints and restores in both bank parities, and the core reset run
adds resets of one and two cycles with a group waiting and one in the skid
buffer; both mutants then fail their runs.

Four survivors change no output, and no test can catch them:

- top 10: one W2 clock gate's test enable inverted. The W2 tag and data
  registers then load in cycles without a write-back, and everything that
  reads them is qualified by the W2 valid bit.
- top 91 and 106: a checkpoint bank's write pending bit stuck at 1. R2 then
  rewrites the bank's last checkpoint word at its own address, which is
  either already there or a freed checkpoint that is written again before
  it can be restored.
- partition 3: one macro's write enable stuck at 1. The macro rewrites W2's
  held tag and data, its own last write; a write-back presented in reset
  also loads W2, but its register is undefined until written after reset.

These rest on reasoning read against the RTL, not on a proof. The twelve
runs take 1.9 s in Verilator and 29 s in the sign-off bench check with the
build, and pass in the four-state simulator too.

The reference model's tests were also seen to fail on a planted fault: a
restore that wrote one shared wrap bit into the tail (the plan review's
third case of the second review) failed six of the ten tests.
