`timescale 1ns/1ps

// Scan shift through all 16 chains of a weaver_tldl layout netlist
module scan_shift_tb;

  // CHAIN_LENGTH and CHAIN_INVERTS, generated from the layout's chain list
  `include "scan_chains.svh"

  localparam int CHAINS = 16;
  localparam int MARGIN = 16;
  localparam int MAX_REPORTS = 5;
  localparam real PERIOD_NS = 10.0;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    return longest;
  endfunction

  // Pattern
  // Each chain is first filled with alternating bits, then gets pairs (0011), its index as
  // eight code bits, and a walking one at an offset of its own through a chain of zeros.
  // The pairs catch a chain one flop short or long with the opposite polarity, which the
  // alternating bits alone would pass, and the code catches a chain fed from another.
  localparam int LONGEST = longest_chain();
  localparam int ALTERNATING = LONGEST + MARGIN;
  localparam int PAIRS = 32;
  localparam int CODE = 8;
  localparam int WALK = LONGEST + MARGIN + CHAINS;
  localparam int SHIFTS = ALTERNATING + PAIRS + CODE + WALK;

  function automatic bit pattern(int chain, int shift);
    logic [7:0] code;
    code = {chain[3:0], ~chain[3:0]};
    if (shift < ALTERNATING) begin
      return (shift + chain) % 2;
    end
    if (shift < ALTERNATING + PAIRS) begin
      return ((shift + chain) / 2) % 2;
    end
    if (shift < ALTERNATING + PAIRS + CODE) begin
      return code[7 - (shift - ALTERNATING - PAIRS)];
    end
    return shift == ALTERNATING + PAIRS + CODE + chain;
  endfunction

  // Design in scan shift
  // The functional clocks stay low and every reset stays released, so scan_clk alone moves
  // the chains through the five root muxes.
  logic scan_clk = 0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  weaver_tldl dut (
    .core_clk(1'b0),
    .phy_rx_clk(1'b0),
    .phy_tx_clk(1'b0),
    .afu_clk(1'b0),
    .reg_clk(1'b0),
    .scan_clk(scan_clk),
    .core_rst_n(1'b1),
    .phy_rx_rst_n(1'b1),
    .phy_tx_rst_n(1'b1),
    .afu_rst_n(1'b1),
    .reg_rst_n(1'b1),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .phy_rx_lane_data(256'h0),
    .phy_rx_lane_header(16'h0),
    .phy_rx_lane_valid(8'h0),
    .phy_tx_lane_data(),
    .phy_tx_lane_header(),
    .afu_rx_link_up(),
    .afu_rx_cmd_valid(),
    .afu_rx_cmd_ready(1'b0),
    .afu_rx_cmd_payload(),
    .afu_rx_rsp_valid(),
    .afu_rx_rsp_ready(1'b0),
    .afu_rx_rsp_payload(),
    .afu_rx_data_valid(),
    .afu_rx_data_ready(1'b0),
    .afu_rx_data_owner(),
    .afu_rx_data_payload(),
    .afu_tx_cmd_valid(1'b0),
    .afu_tx_cmd_ready(),
    .afu_tx_cmd_payload(92'h0),
    .afu_tx_rsp_valid(1'b0),
    .afu_tx_rsp_ready(),
    .afu_tx_rsp_payload(46'h0),
    .afu_tx_data_valid(1'b0),
    .afu_tx_data_owner(1'b0),
    .afu_tx_data_ready(),
    .afu_tx_data_payload(256'h0),
    .cfg_req(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(8'h0),
    .cfg_wdata(32'h0),
    .cfg_ack(),
    .cfg_rdata()
  );

  // Shift
  // scan_in changes and scan_out is sampled at the falling edge. After k rising edges the
  // last flop of a chain of length L holds the bit that went in before edge k - L + 1.
  int checked [CHAINS];
  int mismatches [CHAINS];

  initial begin
    int failed_chains;

    $display("scan shift: %0d chains, %0d shifts, longest chain %0d", CHAINS, SHIFTS, LONGEST);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    #(PERIOD_NS);

    for (int shift = 1; shift <= SHIFTS; shift++) begin
      #(PERIOD_NS / 2.0) scan_clk = 1;
      #(PERIOD_NS / 2.0) scan_clk = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = pattern(chain, shift - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= MAX_REPORTS) begin
              $display("chain %0d shift %0d: scan_out %b, expected %b (bit %0d of the pattern)",
                       chain, shift, scan_out[chain], expected, shift - CHAIN_LENGTH[chain]);
            end
          end
        end
        if (shift < SHIFTS) begin
          scan_in[chain] = pattern(chain, shift);
        end
      end
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %s, %0d bits checked, %0d mismatches", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "not inverting", checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] != SHIFTS - CHAIN_LENGTH[chain] + 1 || CHAIN_LENGTH[chain] < 1) begin
        failed_chains++;
      end
    end

    if (failed_chains == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d of %0d chains failed", failed_chains, CHAINS);
      $display("BENCH FAIL");
    end
    $finish(0);
  end

endmodule
