// Small top for the flat timing check

module flat_small_top (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire a;
 wire middle;
 wire b;

 BUFx2_ASAP7_75t_R in_buffer (.A(d),
    .Y(a));
 flat_small_part u_part0 (.clk(clk),
    .d(a),
    .q(middle));
 flat_small_part u_part1 (.clk(clk),
    .d(middle),
    .q(b));
 BUFx2_ASAP7_75t_R out_buffer (.A(b),
    .Y(q));
endmodule
