Murphi models
=============

``make model`` ran both models clean and with each fault switch (commit
e42e489, four threads, 300 s limit a run): 15 passed, 0 failed, in 5 min
48 s. model/murphi/README.rst gives the sizes, reductions and traces.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Time
   * - ``wb_bypass`` (two write ports, one read port, two registers)
     - no error
     - 468,750
     - 31 s
   * - ``rename`` (two architectural, five physical registers, two
       checkpoints, group width two)
     - no error
     - 3,673,168
     - 173 s
   * - ``rename_one_ckpt`` (only the first branch slot takes a checkpoint)
     - no error
     - 1,446,296
     - 60 s
   * - three register-file faults, eight rename faults
     - each found
     - at most 785,086
     - at most 26 s
   * - ``rename_stale_restore_any_time``
     - fails, as it must
     - 15,658
     - 0 s

On the first clean runs the rename model found a trace that the
specification allowed and that breaks ownership. Group B took checkpoints 0
and 1; a restore of checkpoint 0, requested in cycle t, squashed B's second
branch and moved the checkpoint head to 1; rename resumed and a new branch
took identifier 1 in t+5; a restore of B's squashed branch, also requested
in t+5, found identifier 1 in use and was accepted, leaving a checkpoint in
use with no branch in flight. The specification had allowed a restore of a
squashed branch at any time. It now allows one only up to t+4, the last
cycle in which it is certain to be void, and the back end must drop it
after that. The clean model keeps that window, and the run without the
window is kept as one that must fail. The only other counterexample was a
fault of the model's own back end, which retired operations younger than a
branch in the cycle of that branch's restore.

Not modelled: reset, the debug port, source operands, slots without
``rn_in_slot_valid``, retires with gaps, a restore and a flush in one
cycle, the cancelled checkpoint write of a discarded group, groups of four,
more read ports, clock gating and the register file's reset. A liveness
check that the back end can always return to the idle state passed once by
hand in 523 s and is not in the target.
