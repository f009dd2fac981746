// Two clock gates: one in front of a two-flop bank through a clock buffer, one in front of a flop
module gated (core_clk, scan_en, load, data, q);
  input core_clk;
  input scan_en;
  input load;
  input [1:0] data;
  output [2:0] q;
  wire bank_clk;
  wire bank_leaf;
  wire word_clk;
  wire scan_en_buffered;
  BUFx2_ASAP7_75t_R port_buffer1 (.A(scan_en), .Y(scan_en_buffered));
  ICGx4_ASAP7_75t_L \u_bank.u_gate.u_icg  (.GCLK(bank_clk), .CLK(core_clk), .ENA(load), .SE(scan_en_buffered));
  BUFx12_ASAP7_75t_L clkbuf_0_bank (.A(bank_clk), .Y(bank_leaf));
  SDFHx1_ASAP7_75t_L \u_bank.word[0]$_DFF_P_  (.CLK(bank_leaf), .D(data[0]), .QN(q[0]), .SE(scan_en), .SI(1'b0));
  SDFHx1_ASAP7_75t_L \u_bank.word[1]$_DFF_P_  (.CLK(bank_leaf), .D(data[1]), .QN(q[1]), .SE(scan_en), .SI(1'b0));
  ICGx4_ASAP7_75t_L \u_flag.u_gate.u_icg  (.GCLK(word_clk), .CLK(core_clk), .ENA(load), .SE(scan_en));
  SDFHx1_ASAP7_75t_L \u_flag.flag$_DFF_P_  (.CLK(word_clk), .D(load), .QN(q[2]), .SE(scan_en), .SI(1'b0));
  SDFHx1_ASAP7_75t_L \u_free.count$_DFF_P_  (.CLK(core_clk), .D(load), .QN(), .SE(scan_en), .SI(1'b0));
endmodule
