module control(clk, rst_n, start, mode, count_en, busy, state_q);
  input clk;
  input rst_n;
  input start;
  input [1:0] mode;
  output count_en;
  output busy;
  output state_q;
  wire _0_;
  wire _1_;
  wire _2_;
  wire _3_;
  wire _4_;
  wire _5_;
  wire _6_;
  wire _7_;
  wire _8_;
  wire gated_clk;
  wire \u_gate.enable ;
  \$_AND_  _10_ (
    .A(start),
    .B(rst_n),
    .Y(_0_)
  );
  \$_AND_  _11_ (
    .A(mode[0]),
    .B(mode[1]),
    .Y(\u_gate.enable )
  );
  \$_XOR_  _12_ (
    .A(_0_),
    .B(_1_),
    .Y(_2_)
  );
  DFFHQNx1_ASAP7_75t_L \state[0]$_DFF_P_  (
    .CLK(clk),
    .D(_2_),
    .QN(_1_)
  );
  DFFHQNx1_ASAP7_75t_L \state[1]$_SDFF_PN0_  (
    .CLK(gated_clk),
    .D(_0_),
    .QN(_3_)
  );
  ICGx1_ASAP7_75t_R \u_gate.u_icg  (
    .CLK(clk),
    .ENA(\u_gate.enable ),
    .GCLK(gated_clk),
    .SE(1'h0)
  );
  \$_OR_  _13_ (
    .A(_3_),
    .B(mode[1]),
    .Y(_4_)
  );
  \$_NOT_  _14_ (
    .A(_4_),
    .Y(_5_)
  );
  \$_NOT_  _15_ (
    .A(_1_),
    .Y(_6_)
  );
  DFFHQNx1_ASAP7_75t_L \hold$_DFF_P_  (
    .CLK(clk),
    .D(mode[0]),
    .QN(_7_)
  );
  \$_AND_  _16_ (
    .A(_5_),
    .B(_7_),
    .Y(_8_)
  );
  assign busy = _8_;
  assign count_en = _0_;
  assign state_q = _6_;
endmodule
