// Small netlist with the ports of weaver_tldl and 16 short scan chains, for the scan shift testbench
module weaver_tldl (core_clk, phy_rx_clk, phy_tx_clk, afu_clk, reg_clk, scan_clk, core_rst_n, phy_rx_rst_n,
    phy_tx_rst_n, afu_rst_n, reg_rst_n, scan_mode, scan_en, scan_in, scan_out, phy_rx_lane_data,
    phy_rx_lane_header, phy_rx_lane_valid, phy_tx_lane_data, phy_tx_lane_header, afu_rx_link_up,
    afu_rx_cmd_valid, afu_rx_cmd_ready, afu_rx_cmd_payload, afu_rx_rsp_valid, afu_rx_rsp_ready,
    afu_rx_rsp_payload, afu_rx_data_valid, afu_rx_data_ready, afu_rx_data_owner, afu_rx_data_payload,
    afu_tx_cmd_valid, afu_tx_cmd_ready, afu_tx_cmd_payload, afu_tx_rsp_valid, afu_tx_rsp_ready,
    afu_tx_rsp_payload, afu_tx_data_valid, afu_tx_data_owner, afu_tx_data_ready, afu_tx_data_payload,
    cfg_req, cfg_write, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata);
 input core_clk, phy_rx_clk, phy_tx_clk, afu_clk, reg_clk, scan_clk;
 input core_rst_n, phy_rx_rst_n, phy_tx_rst_n, afu_rst_n, reg_rst_n;
 input scan_mode;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;
 input [255:0] phy_rx_lane_data;
 input [15:0] phy_rx_lane_header;
 input [7:0] phy_rx_lane_valid;
 output [255:0] phy_tx_lane_data;
 output [15:0] phy_tx_lane_header;
 output afu_rx_link_up, afu_rx_cmd_valid, afu_rx_rsp_valid, afu_rx_data_valid, afu_rx_data_owner;
 input afu_rx_cmd_ready, afu_rx_rsp_ready, afu_rx_data_ready;
 output [91:0] afu_rx_cmd_payload;
 output [45:0] afu_rx_rsp_payload;
 output [255:0] afu_rx_data_payload;
 input afu_tx_cmd_valid, afu_tx_rsp_valid, afu_tx_data_valid, afu_tx_data_owner;
 output afu_tx_cmd_ready, afu_tx_rsp_ready;
 output [1:0] afu_tx_data_ready;
 input [91:0] afu_tx_cmd_payload;
 input [45:0] afu_tx_rsp_payload;
 input [255:0] afu_tx_data_payload;
 input cfg_req, cfg_write;
 input [7:0] cfg_addr;
 input [31:0] cfg_wdata;
 output cfg_ack;
 output [31:0] cfg_rdata;

 // Two clock trees from the scan clock mux, one two buffers deeper than the other
 INVx1_ASAP7_75t_R clock_select (.A(scan_mode), .Y(functional_mode));
 AO22x1_ASAP7_75t_R clock_mux (.A1(scan_mode), .A2(scan_clk), .B1(functional_mode), .B2(core_clk), .Y(clock_root));
 BUFx2_ASAP7_75t_R tree_a0 (.A(clock_root), .Y(clock_a));
 BUFx2_ASAP7_75t_R tree_b0 (.A(clock_root), .Y(clock_b0));
 BUFx2_ASAP7_75t_R tree_b1 (.A(clock_b0), .Y(clock_b1));
 BUFx2_ASAP7_75t_R tree_b2 (.A(clock_b1), .Y(clock_b));

 // Chain 0: a buffer, an inverter and a lockup latch between the trees
 BUFx2_ASAP7_75t_R chain0_in (.A(scan_in[0]), .Y(chain0_si));
 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clock_b), .D(1'b0), .SE(scan_en), .SI(chain0_si), .QN(chain0_q0));
 INVx1_ASAP7_75t_L chain0_invert (.A(chain0_q0), .Y(chain0_q0_bar));
 SDFHx1_ASAP7_75t_SL chain0_flop1 (.CLK(clock_b), .D(1'b0), .SE(scan_en), .SI(chain0_q0_bar), .QN(chain0_q1));
 DLLx1_ASAP7_75t_R chain0_lockup (.CLK(clock_b), .D(chain0_q1), .Q(chain0_q1_held));
 SDFHx2_ASAP7_75t_R chain0_flop2 (.CLK(clock_a), .D(1'b0), .SE(scan_en), .SI(chain0_q1_held), .QN(chain0_q2));
 SDFHx1_ASAP7_75t_L chain0_flop3 (.CLK(clock_a), .D(1'b0), .SE(scan_en), .SI(chain0_q2), .QN(chain0_q3));
 BUFx2_ASAP7_75t_R chain0_out (.A(chain0_q3), .Y(scan_out[0]));

 // Chains 1 to 15: three flops each, the first one ahead of the deeper tree
 SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clock_a), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
 SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clock_b), .D(1'b0), .SE(scan_en), .SI(chain1_q0), .QN(chain1_q1));
 SDFHx1_ASAP7_75t_R chain1_flop2 (.CLK(clock_b), .D(1'b0), .SE(scan_en), .SI(chain1_q1), .QN(chain1_q2));
 BUFx2_ASAP7_75t_R chain1_out (.A(chain1_q2), .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(clock_a), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q0));
 SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(clock_b), .D(1'b0), .SE(scan_en), .SI(chain2_q0), .QN(chain2_q1));
 SDFHx1_ASAP7_75t_R chain2_flop2 (.CLK(clock_b), .D(1'b0), .SE(scan_en), .SI(chain2_q1), .QN(chain2_q2));
 BUFx2_ASAP7_75t_R chain2_out (.A(chain2_q2), .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R chain3_flop0 (.CLK(clock_a), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q0));
 SDFHx1_ASAP7_75t_R chain3_flop1 (.CLK(clock_b), .D(1'b0), .SE(scan_en), .SI(chain3_q0), .QN(chain3_q1));
 SDFHx1_ASAP7_75t_R chain3_flop2 (.CLK(clock_b), .D(1'b0), .SE(scan_en), .SI(chain3_q1), .QN(chain3_q2));
 BUFx2_ASAP7_75t_R chain3_out (.A(chain3_q2), .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_R chain4_flop0 (.CLK(clock_a), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_q0));
 SDFHx1_ASAP7_75t_R chain4_flop1 (.CLK(clock_b), .D(1'b0), .SE(scan_en), .SI(chain4_q0), .QN(chain4_q1));
 SDFHx1_ASAP7_75t_R chain4_flop2 (.CLK(clock_b), .D(1'b0), .SE(scan_en), .SI(chain4_q1), .QN(chain4_q2));
 BUFx2_ASAP7_75t_R chain4_out (.A(chain4_q2), .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_R chain5_flop0 (.CLK(clock_a), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_q0));
 SDFHx1_ASAP7_75t_R chain5_flop1 (.CLK(clock_b), .D(1'b0), .SE(scan_en), .SI(chain5_q0), .QN(chain5_q1));
 SDFHx1_ASAP7_75t_R chain5_flop2 (.CLK(clock_b), .D(1'b0), .SE(scan_en), .SI(chain5_q1), .QN(chain5_q2));
 BUFx2_ASAP7_75t_R chain5_out (.A(chain5_q2), .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_R chain6_flop0 (.CLK(clock_a), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_q0));
 SDFHx1_ASAP7_75t_R chain6_flop1 (.CLK(clock_b), .D(1'b0), .SE(scan_en), .SI(chain6_q0), .QN(chain6_q1));
 SDFHx1_ASAP7_75t_R chain6_flop2 (.CLK(clock_b), .D(1'b0), .SE(scan_en), .SI(chain6_q1), .QN(chain6_q2));
 BUFx2_ASAP7_75t_R chain6_out (.A(chain6_q2), .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_R chain7_flop0 (.CLK(clock_a), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_q0));
 SDFHx1_ASAP7_75t_R chain7_flop1 (.CLK(clock_b), .D(1'b0), .SE(scan_en), .SI(chain7_q0), .QN(chain7_q1));
 SDFHx1_ASAP7_75t_R chain7_flop2 (.CLK(clock_b), .D(1'b0), .SE(scan_en), .SI(chain7_q1), .QN(chain7_q2));
 BUFx2_ASAP7_75t_R chain7_out (.A(chain7_q2), .Y(scan_out[7]));
 SDFHx1_ASAP7_75t_R chain8_flop0 (.CLK(clock_a), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(chain8_q0));
 SDFHx1_ASAP7_75t_R chain8_flop1 (.CLK(clock_b), .D(1'b0), .SE(scan_en), .SI(chain8_q0), .QN(chain8_q1));
 SDFHx1_ASAP7_75t_R chain8_flop2 (.CLK(clock_b), .D(1'b0), .SE(scan_en), .SI(chain8_q1), .QN(chain8_q2));
 BUFx2_ASAP7_75t_R chain8_out (.A(chain8_q2), .Y(scan_out[8]));
 SDFHx1_ASAP7_75t_R chain9_flop0 (.CLK(clock_a), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(chain9_q0));
 SDFHx1_ASAP7_75t_R chain9_flop1 (.CLK(clock_b), .D(1'b0), .SE(scan_en), .SI(chain9_q0), .QN(chain9_q1));
 SDFHx1_ASAP7_75t_R chain9_flop2 (.CLK(clock_b), .D(1'b0), .SE(scan_en), .SI(chain9_q1), .QN(chain9_q2));
 BUFx2_ASAP7_75t_R chain9_out (.A(chain9_q2), .Y(scan_out[9]));
 SDFHx1_ASAP7_75t_R chain10_flop0 (.CLK(clock_a), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(chain10_q0));
 SDFHx1_ASAP7_75t_R chain10_flop1 (.CLK(clock_b), .D(1'b0), .SE(scan_en), .SI(chain10_q0), .QN(chain10_q1));
 SDFHx1_ASAP7_75t_R chain10_flop2 (.CLK(clock_b), .D(1'b0), .SE(scan_en), .SI(chain10_q1), .QN(chain10_q2));
 BUFx2_ASAP7_75t_R chain10_out (.A(chain10_q2), .Y(scan_out[10]));
 SDFHx1_ASAP7_75t_R chain11_flop0 (.CLK(clock_a), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(chain11_q0));
 SDFHx1_ASAP7_75t_R chain11_flop1 (.CLK(clock_b), .D(1'b0), .SE(scan_en), .SI(chain11_q0), .QN(chain11_q1));
 SDFHx1_ASAP7_75t_R chain11_flop2 (.CLK(clock_b), .D(1'b0), .SE(scan_en), .SI(chain11_q1), .QN(chain11_q2));
 BUFx2_ASAP7_75t_R chain11_out (.A(chain11_q2), .Y(scan_out[11]));
 SDFHx1_ASAP7_75t_R chain12_flop0 (.CLK(clock_a), .D(1'b0), .SE(scan_en), .SI(scan_in[12]), .QN(chain12_q0));
 SDFHx1_ASAP7_75t_R chain12_flop1 (.CLK(clock_b), .D(1'b0), .SE(scan_en), .SI(chain12_q0), .QN(chain12_q1));
 SDFHx1_ASAP7_75t_R chain12_flop2 (.CLK(clock_b), .D(1'b0), .SE(scan_en), .SI(chain12_q1), .QN(chain12_q2));
 BUFx2_ASAP7_75t_R chain12_out (.A(chain12_q2), .Y(scan_out[12]));
 SDFHx1_ASAP7_75t_R chain13_flop0 (.CLK(clock_a), .D(1'b0), .SE(scan_en), .SI(scan_in[13]), .QN(chain13_q0));
 SDFHx1_ASAP7_75t_R chain13_flop1 (.CLK(clock_b), .D(1'b0), .SE(scan_en), .SI(chain13_q0), .QN(chain13_q1));
 SDFHx1_ASAP7_75t_R chain13_flop2 (.CLK(clock_b), .D(1'b0), .SE(scan_en), .SI(chain13_q1), .QN(chain13_q2));
 BUFx2_ASAP7_75t_R chain13_out (.A(chain13_q2), .Y(scan_out[13]));
 SDFHx1_ASAP7_75t_R chain14_flop0 (.CLK(clock_a), .D(1'b0), .SE(scan_en), .SI(scan_in[14]), .QN(chain14_q0));
 SDFHx1_ASAP7_75t_R chain14_flop1 (.CLK(clock_b), .D(1'b0), .SE(scan_en), .SI(chain14_q0), .QN(chain14_q1));
 SDFHx1_ASAP7_75t_R chain14_flop2 (.CLK(clock_b), .D(1'b0), .SE(scan_en), .SI(chain14_q1), .QN(chain14_q2));
 BUFx2_ASAP7_75t_R chain14_out (.A(chain14_q2), .Y(scan_out[14]));
 SDFHx1_ASAP7_75t_R chain15_flop0 (.CLK(clock_a), .D(1'b0), .SE(scan_en), .SI(scan_in[15]), .QN(chain15_q0));
 SDFHx1_ASAP7_75t_R chain15_flop1 (.CLK(clock_b), .D(1'b0), .SE(scan_en), .SI(chain15_q0), .QN(chain15_q1));
 SDFHx1_ASAP7_75t_R chain15_flop2 (.CLK(clock_b), .D(1'b0), .SE(scan_en), .SI(chain15_q1), .QN(chain15_q2));
 BUFx2_ASAP7_75t_R chain15_out (.A(chain15_q2), .Y(scan_out[15]));
endmodule
