// Top for the check of drivers without parasitics, with an input that
// nothing reads

module flat_drivers_top (clk,
    d,
    spare_in,
    q);
 input clk;
 input d;
 input spare_in;
 output q;

 wire a;
 wire middle;
 wire b;

 BUFx2_ASAP7_75t_R in_buffer (.A(d),
    .Y(a));
 flat_drivers_part u_part0 (.clk(clk),
    .d(a),
    .q(middle));
 flat_drivers_part u_part1 (.clk(clk),
    .d(middle),
    .q(b));
 BUFx2_ASAP7_75t_R out_buffer (.A(b),
    .Y(q));
endmodule
