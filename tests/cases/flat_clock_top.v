// Small top with a clock tree of its own and a port register, for the clock
// figures of the flat timing check. The second partition's tap lies two
// buffers behind the first's.

module flat_clock_top (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire a;
 wire captured;
 wire top_out;
 wire middle;
 wire b;
 wire clk_tap0;
 wire clk_late;
 wire clk_tap1;

 BUFx2_ASAP7_75t_R in_buffer (.A(d),
    .Y(a));
 BUFx4_ASAP7_75t_R tap0_buffer (.A(clk),
    .Y(clk_tap0));
 BUFx2_ASAP7_75t_R late_buffer (.A(clk_tap0),
    .Y(clk_late));
 BUFx4_ASAP7_75t_R tap1_buffer (.A(clk_late),
    .Y(clk_tap1));
 DFFHQNx1_ASAP7_75t_R top_flop (.CLK(clk_tap0),
    .D(a),
    .QN(captured));
 INVx2_ASAP7_75t_R top_driver (.A(captured),
    .Y(top_out));
 flat_small_part u_part0 (.clk(clk_tap0),
    .d(top_out),
    .q(middle));
 flat_small_part u_part1 (.clk(clk_tap1),
    .d(middle),
    .q(b));
 BUFx2_ASAP7_75t_R out_buffer (.A(b),
    .Y(q));
endmodule
