// Revision bit

module milo_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  input  logic hit,
  output logic revision
);

  logic tie;

  // tie of the bit's value
  if (VALUE) begin : g_high
    TIEHIx1_ASAP7_75t_R u_tie (
      .H (tie)
    );
  end else begin : g_low
    TIELOx1_ASAP7_75t_R u_tie (
      .L (tie)
    );
  end

  // The tie reaches the read data through a gate on the decoded hit, so that
  // the constant stays out of the logic. A revision change moves the gate's
  // B pin to a tie of the other value, one metal connection.
  AND2x2_ASAP7_75t_R u_gate (
    .A (hit),
    .B (tie),
    .Y (revision)
  );

endmodule
