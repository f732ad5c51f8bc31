module control (clk,
    rst_n,
    start,
    mode,
    count_en,
    busy,
    state_q);
 input clk;
 input rst_n;
 input start;
 input [1:0] mode;
 output count_en;
 output busy;
 output state_q;

 wire _0_;
 wire _1_;
 wire _3_;
 wire _4_;
 wire _5_;
 wire gated_clk;
 wire \u_gate.enable ;
 wire net1;

 NAND2x2_ASAP7_75t_R _10_ (.A(start),
    .B(rst_n),
    .Y(_0_));
 INVx1_ASAP7_75t_R _11_ (.A(_0_),
    .Y(_1_));
 AND2x2_ASAP7_75t_R _13_ (.A(mode[0]),
    .B(mode[1]),
    .Y(\u_gate.enable ));
 XOR2x2_ASAP7_75t_R _14_ (.A(_1_),
    .B(_3_),
    .Y(_4_));
 SDFHx1_ASAP7_75t_L \state[0]$_DFF_P_  (.CLK(clk),
    .D(_4_),
    .QN(_3_),
    .SE(rst_n),
    .SI(start));
 SDFHx1_ASAP7_75t_L \state[1]$_SDFF_PN0_  (.CLK(gated_clk),
    .D(_1_),
    .QN(_5_),
    .SE(rst_n),
    .SI(_3_));
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk),
    .ENA(\u_gate.enable ),
    .GCLK(gated_clk),
    .SE(net1));
 TIELOx1_ASAP7_75t_L tie (.L(net1));
 NOR2x1_ASAP7_75t_R _15_ (.A(_5_),
    .B(mode[1]),
    .Y(busy));
 INVx1_ASAP7_75t_R _16_ (.A(_3_),
    .Y(state_q));
 BUFx2_ASAP7_75t_R place1 (.A(_1_),
    .Y(count_en));
endmodule
