module case_top (clk,
    din,
    dout);
 input clk;
 input din;
 output dout;

 wire clk_root;
 wire clk_late0;
 wire clk_late1;
 wire clk_late2;
 wire clk_late3;
 wire clk_late4;
 wire clk_late5;
 wire q_in;
 wire q_band;

 BUFx4_ASAP7_75t_R u_clk_root (.A(clk),
    .Y(clk_root));
 BUFx2_ASAP7_75t_R u_clk_late0 (.A(clk_root),
    .Y(clk_late0));
 BUFx2_ASAP7_75t_R u_clk_late1 (.A(clk_late0),
    .Y(clk_late1));
 BUFx2_ASAP7_75t_R u_clk_late2 (.A(clk_late1),
    .Y(clk_late2));
 BUFx2_ASAP7_75t_R u_clk_late3 (.A(clk_late2),
    .Y(clk_late3));
 BUFx2_ASAP7_75t_R u_clk_late4 (.A(clk_late3),
    .Y(clk_late4));
 BUFx2_ASAP7_75t_R u_clk_late5 (.A(clk_late4),
    .Y(clk_late5));
 DFFHQNx1_ASAP7_75t_R r_in (.CLK(clk_late5),
    .D(din),
    .QN(q_in));
 case_band u_band (.clk(clk_root),
    .in(q_in),
    .out(q_band));
 DFFHQNx1_ASAP7_75t_R r_out (.CLK(clk_root),
    .D(q_band),
    .QN(dout));
endmodule
