First synthesis and the register count
======================================

Both levels were synthesized at 1.111 ns with the slow-corner LVT and RVT
libraries and every register kept (``make synth-part synth-top``, commit
e1dda23 and the rename RTL of 580ee59), at ``NUM_PREGS`` 128 and, by the
package define, at 96.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Cells at 128
     - Cells at 96
     - Registers at 128
     - Slack at synthesis, ideal clocks
   * - ``prf_part``
     - 19,000
     - 9,346
     - 8,283
     - 2,586
     - +170.3 ps
   * - ``milo_prf`` own cells
     - 18,000
     - 19,566
     - 17,528
     - 2,745
     - -87.7 ps

Counts leave out buffers and ties, as the sign-off size check does, which
agreed at 9,346 for the partition. ``NUM_PREGS`` only moves the LVT and the
free list, about 11% of a partition and 10% of the top. Since one constant
serves both levels, it was chosen for the whole block: 128 gives 56,950
cells against 50,660 at 96, and the plan's 94,000 is nearer at 128. The
partition is half its planned size at either value, so the plan's sizes
were corrected (plan, "Sizes at first synthesis") rather than the design.

The top's worst path at synthesis runs from the retire pins through the
retire packing into the committed map's push valids, -87.7 ps (the report's
lines are in tools/log_excerpts.rst).
It starts 555 ps into the cycle at the pin and passes a full adder of the
retire count. The layout's placed timing is the judge (record "First
placement of both levels"); synthesis repaired nothing on it.

Not checked here: timing with wires, which comes with placement.
