// Partition for the check of drivers without parasitics: a tie cell, a
// buffer that abuts its load and a gate whose output has no load

module flat_drivers_part (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire n1;
 wire n2;
 wire clk_local;
 wire tied;
 wire abutted;
 wire spare;

 BUFx2_ASAP7_75t_R in_buffer (.A(d),
    .Y(n1));
 BUFx2_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clk_local));
 DFFHQNx1_ASAP7_75t_R flop (.CLK(clk_local),
    .D(n1),
    .QN(n2));
 INVx2_ASAP7_75t_R out_driver (.A(n2),
    .Y(q));
 TIEHIx1_ASAP7_75t_R tie_high (.H(tied));
 BUFx2_ASAP7_75t_R spare_buffer (.A(n2),
    .Y(abutted));
 NAND2xp5_ASAP7_75t_R spare_gate (.A(abutted),
    .B(tied),
    .Y(spare));
endmodule
