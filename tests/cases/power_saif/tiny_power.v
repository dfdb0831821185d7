// A small netlist for the power breakdown's SAIF case. Names join the unit with an underscore, not a slash, since
// OpenSTA's SAIF reader takes no slash inside a name.
module tiny_power (clk,
    en,
    d,
    q,
    flag);
 input clk;
 input en;
 input d;
 output [1:0] q;
 output flag;

 wire clk_root;
 wire en_buffered;
 wire test_low;
 wire \u_count_gated_clk ;
 wire \u_count_qn[0] ;
 wire \u_count_qn[1] ;
 wire \u_count_d1 ;
 wire d_delayed;
 wire \u_flag_flag_n ;
 wire \u_flag_flag_int ;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clk_root));
 BUFx2_ASAP7_75t_R input1 (.A(en),
    .Y(en_buffered));
 TIELOx1_ASAP7_75t_R _5_ (.L(test_low));
 ICGx1_ASAP7_75t_R \u_count_u_icg  (.CLK(clk_root),
    .ENA(en_buffered),
    .SE(test_low),
    .GCLK(\u_count_gated_clk ));
 DFFHQNx1_ASAP7_75t_R \u_count_q_reg[0]$_DFF_P_  (.CLK(\u_count_gated_clk ),
    .D(\u_count_qn[0] ),
    .QN(\u_count_qn[0] ));
 DFFHQNx1_ASAP7_75t_R \u_count_q_reg[1]$_DFF_P_  (.CLK(\u_count_gated_clk ),
    .D(\u_count_d1 ),
    .QN(\u_count_qn[1] ));
 XOR2xp5_ASAP7_75t_R \u_count__1_  (.A(\u_count_qn[0] ),
    .B(\u_count_qn[1] ),
    .Y(\u_count_d1 ));
 INVx1_ASAP7_75t_R \u_count__2_  (.A(\u_count_qn[0] ),
    .Y(q[0]));
 INVx1_ASAP7_75t_R \u_count__3_  (.A(\u_count_qn[1] ),
    .Y(q[1]));
 HB1xp67_ASAP7_75t_R hold1 (.A(d),
    .Y(d_delayed));
 DFFHQNx1_ASAP7_75t_R \u_flag_flag_reg$_DFF_P_  (.CLK(clk_root),
    .D(d_delayed),
    .QN(\u_flag_flag_n ));
 INVx1_ASAP7_75t_R \u_flag__1_  (.A(\u_flag_flag_n ),
    .Y(\u_flag_flag_int ));
 BUFx2_ASAP7_75t_R output2 (.A(\u_flag_flag_int ),
    .Y(flag));
endmodule
