// Small stitched netlist for the scan shift check

module scan_small_part (clk,
    scan_en,
    scan_in,
    scan_out,
    d,
    q);
 input clk;
 input scan_en;
 input scan_in;
 output scan_out;
 input d;
 output q;

 wire gclk;
 wire n1;
 wire n2;

 ICGx1_ASAP7_75t_R gate (.CLK(clk),
    .ENA(d),
    .SE(scan_en),
    .GCLK(gclk));
 SDFHx1_ASAP7_75t_R \b_reg[0]  (.CLK(gclk),
    .D(d),
    .QN(n1),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_L \b_reg[1]  (.CLK(gclk),
    .D(n1),
    .QN(n2),
    .SE(scan_en),
    .SI(n1));
 INVx1_ASAP7_75t_R q_driver (.A(n2),
    .Y(q));
 BUFx2_ASAP7_75t_R scan_driver (.A(n2),
    .Y(scan_out));
endmodule

module scan_small (clk,
    scan_en,
    scan_in,
    scan_out,
    d,
    q);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input [1:0] d;
 output [2:0] q;

 wire enable;
 wire clock;
 wire s0;
 wire s1;
 wire s2;
 wire s3;
 wire part_out;

 BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en),
    .Y(enable));
 BUFx4_ASAP7_75t_SL clock_buffer (.A(clk),
    .Y(clock));
 INVx1_ASAP7_75t_R in_inverter (.A(scan_in[0]),
    .Y(s0));
 SDFHx1_ASAP7_75t_R \a_reg[0]  (.CLK(clock),
    .D(d[0]),
    .QN(s1),
    .SE(enable),
    .SI(s0));
 SDFHx2_ASAP7_75t_R \a_reg[1]  (.CLK(clock),
    .D(s1),
    .QN(s2),
    .SE(enable),
    .SI(s1));
 SDFHx1_ASAP7_75t_SL \a_reg[2]  (.CLK(clock),
    .D(d[1]),
    .QN(s3),
    .SE(enable),
    .SI(s2));
 BUFx2_ASAP7_75t_R out_buffer (.A(s3),
    .Y(scan_out[0]));
 AND2x2_ASAP7_75t_R q_gate (.A(s2),
    .B(s3),
    .Y(q[0]));
 scan_small_part u_part (.clk(clock),
    .scan_en(enable),
    .scan_in(scan_in[1]),
    .scan_out(part_out),
    .d(d[1]),
    .q(q[1]));
 BUFx2_ASAP7_75t_L part_buffer (.A(part_out),
    .Y(scan_out[1]));
 TIELOx1_ASAP7_75t_R tie (.L(q[2]));
endmodule
