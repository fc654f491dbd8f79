// Small partition for the flat timing check, with a clock buffer below its
// clock pin

module flat_small_part (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire n1;
 wire n2;
 wire clk_local;

 BUFx2_ASAP7_75t_R in_buffer (.A(d),
    .Y(n1));
 BUFx2_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clk_local));
 DFFHQNx1_ASAP7_75t_R flop (.CLK(clk_local),
    .D(n1),
    .QN(n2));
 INVx2_ASAP7_75t_R out_driver (.A(n2),
    .Y(q));
endmodule
