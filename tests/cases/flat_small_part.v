// Small partition for the flat timing check

module flat_small_part (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire n1;
 wire n2;

 BUFx2_ASAP7_75t_R in_buffer (.A(d),
    .Y(n1));
 DFFHQNx1_ASAP7_75t_R flop (.CLK(clk),
    .D(n1),
    .QN(n2));
 INVx2_ASAP7_75t_R out_driver (.A(n2),
    .Y(q));
endmodule
