// Restore bank select

module rn_bank_select
  import milo_prf_pkg::*;
(
  input  logic                                  select,
  input  logic [NUM_AREGS*PREG_BITS+PREG_BITS:0] even_word,
  input  logic [NUM_AREGS*PREG_BITS+PREG_BITS:0] odd_word,
  output logic [NUM_AREGS*PREG_BITS+PREG_BITS:0] word
);

  assign word = select ? odd_word : even_word;

endmodule
