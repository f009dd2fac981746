// Ten logic cells, four of them SLVT
module weaver_tldl (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1, n2, n3, n4, n5, n6, q0, q1;

  SDFHx1_ASAP7_75t_R \u_rx_framer.crc[0]$_DFF_P_  (.CLK(clk), .D(n4), .SE(1'b0), .SI(1'b0), .QN(q0));
  SDFHx1_ASAP7_75t_R \u_rx_framer.crc[1]$_DFF_P_  (.CLK(clk), .D(n5), .SE(1'b0), .SI(1'b0), .QN(q1));
  SDFHx1_ASAP7_75t_R \u_rx_framer.run_left[0]$_DFF_P_  (.CLK(clk), .D(n6), .SE(1'b0), .SI(1'b0), .QN(y));
  XOR2xp5_ASAP7_75t_SL _101_ (.A(a), .B(b), .Y(n1));
  XOR2xp5_ASAP7_75t_SL _102_ (.A(n1), .B(q0), .Y(n2));
  NAND2xp5_ASAP7_75t_SL _103_ (.A(n2), .B(q1), .Y(n3));
  AO21x1_ASAP7_75t_SL _104_ (.A1(n3), .A2(a), .B(b), .Y(n4));
  INVx1_ASAP7_75t_L _105_ (.A(n3), .Y(n5));
  NOR2xp33_ASAP7_75t_R _106_ (.A(n5), .B(b), .Y(n6));
  BUFx2_ASAP7_75t_R _107_ (.A(n6), .Y());
endmodule
