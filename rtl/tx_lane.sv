// Transmit lane: self-synchronous scrambler and output registers
module tx_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scramble_enable,
  input  logic        word_valid,
  input  logic [1:0]  header,
  input  logic [31:0] word,
  output logic [31:0] phy_data,
  output logic [1:0]  phy_header
);

  import weaver_pkg::*;

  // history[k] is the scrambled bit sent k+1 bits ago
  logic [57:0] history;
  logic [57:0] history_next;
  logic [31:0] scrambled;

  // Both taps of every bit of a word lie in earlier words, since 39 > 32
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      scrambled[j] = word[j] ^ history[38-j] ^ history[57-j];
    end
  end

  always_comb begin
    history_next[57:32] = history[25:0];
    for (int k = 0; k < 32; k++) begin
      history_next[k] = scrambled[31-k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '1;
      phy_data <= '0;
      phy_header <= HDR_LINK_DOWN;
    end else begin
      phy_header <= header;
      if (!word_valid) begin
        phy_data <= '0;
      end else if (scramble_enable) begin
        phy_data <= scrambled;
        history <= history_next;
      end else begin
        phy_data <= word;
      end
    end
  end

endmodule
