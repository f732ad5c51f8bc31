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
  wire _9_;
  wire gated_clk;
  wire \u_gate.enable ;
  AND2x2_ASAP7_75t_SL _20_ (
    .A(rst_n),
    .B(start),
    .Y(_2_)
  );
  INVx1_ASAP7_75t_R _21_ (
    .A(mode[0]),
    .Y(_7_)
  );
  INVx1_ASAP7_75t_R _22_ (
    .A(mode[1]),
    .Y(_8_)
  );
  NOR2x1_ASAP7_75t_R _23_ (
    .A(_8_),
    .B(_7_),
    .Y(\u_gate.enable )
  );
  XNOR2x2_ASAP7_75t_R _24_ (
    .A(_3_),
    .B(_2_),
    .Y(_9_)
  );
  INVx1_ASAP7_75t_L _25_ (
    .A(_9_),
    .Y(_4_)
  );
  DFFHQNx1_ASAP7_75t_L \state[0]$_DFF_P_  (
    .CLK(clk),
    .D(_4_),
    .QN(_3_)
  );
  DFFHQNx1_ASAP7_75t_L \state[1]$_SDFF_PN0_  (
    .CLK(gated_clk),
    .D(_2_),
    .QN(_5_)
  );
  ICGx1_ASAP7_75t_R \u_gate.u_icg  (
    .CLK(clk),
    .ENA(\u_gate.enable ),
    .GCLK(gated_clk),
    .SE(1'b0)
  );
  NOR2x1_ASAP7_75t_R _15_ (
    .A(mode[1]),
    .B(_5_),
    .Y(_6_)
  );
  INVx1_ASAP7_75t_R _16_ (
    .A(_3_),
    .Y(state_q)
  );
  assign busy = _6_;
  assign count_en = _2_;
endmodule
