module case_band (clk,
    in,
    out);
 input clk;
 input in;
 output out;

 wire n1;
 wire n2;

 BUFx2_ASAP7_75t_R u_buf1 (.A(in),
    .Y(n1));
 BUFx2_ASAP7_75t_R u_buf2 (.A(n1),
    .Y(n2));
 DFFHQNx1_ASAP7_75t_R r_band (.CLK(clk),
    .D(n2),
    .QN(out));
endmodule
