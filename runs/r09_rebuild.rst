Rebuild of the partition from a clean clone
===========================================

A fresh clone of commit 90fa8c8 (with the shared lock beside it, as CI has
it) ran ``make signoff-part``: synthesis, floorplan, placement, the back
end, the views and the whole sign-off run, in one command and an empty
build folder. The verdict was SIGNOFF PASS prf_part, 28 checks passed,
including ``record`` against runs/signoff.csv.

The synthesized netlist, the final DEF and netlist, the GDS, the LEF, the
Liberty views and the SPEF of every corner came out byte for byte equal to
those of the signed-off build (their SHA-256 sums in views.txt and of
final.gds and synth.v compared). The first try stopped in the clock-tree
stage, whose stamp split the tree builder's bound at its space and took
the number for a missing input; quoting it as one word fixed that (commit
90fa8c8).

CI (``bash .ci/run`` in a fresh clone of commit d16bd16, CI set, a home of
its own) exited 0 in about ten minutes on a loaded machine.
