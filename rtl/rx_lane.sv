// Receive lane: block lock and descrambling of one PHY lane
//
// Out of lock the lane pairs words into blocks and slips by one word after a
// bad block, and it locks after 64 good blocks in a row. In lock it counts bad
// blocks in windows of 64 and drops lock at the sixteenth. The descrambler runs
// on every valid word, locked or not, so it is in step long before lock.
module rx_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        lane_enable,
  input  logic        scramble_enable,
  input  logic [31:0] phy_data,
  input  logic [1:0]  phy_header,
  input  logic        phy_valid,
  output logic        locked,
  output logic [31:0] word,
  output logic        word_valid,
  output logic        word_first
);

  import weaver_pkg::*;

  // Port registers
  logic [31:0] in_data;
  logic [1:0]  in_header;
  logic        in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_header <= '0;
      in_valid <= 1'b0;
    end else begin
      in_header <= phy_header;
      in_valid <= phy_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= phy_data;
  end

  // Descrambler x^58 + x^39 + 1. Bit k of the history is the scrambled bit
  // k+1 places before the current word, so all 32 taps of a word come from
  // the history alone.
  logic [57:0] history;
  logic [31:0] descrambled;
  logic [31:0] received_reversed;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      descrambled[i] = in_data[i] ^ history[38-i] ^ history[57-i];
      received_reversed[i] = in_data[31-i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '1;
    end else if (in_valid) begin
      history <= {history[25:0], received_reversed};
    end
  end

  // Block lock
  logic       expect_first;
  logic       first_good;
  logic [5:0] good_blocks;
  logic [5:0] window_blocks;
  logic [3:0] bad_blocks;
  logic       header_first;
  logic       header_second;
  logic       block_good;
  logic       hold_unlocked;

  assign header_first = in_header == HDR_FIRST;
  assign header_second = in_header == HDR_SECOND;
  assign block_good = first_good & header_second;
  assign hold_unlocked = flush | ~lane_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      expect_first <= 1'b1;
      first_good <= 1'b0;
      good_blocks <= '0;
      window_blocks <= '0;
      bad_blocks <= '0;
    end else if (hold_unlocked) begin
      locked <= 1'b0;
      expect_first <= 1'b1;
      first_good <= 1'b0;
      good_blocks <= '0;
      window_blocks <= '0;
      bad_blocks <= '0;
    end else if (in_valid) begin
      if (expect_first) begin
        first_good <= header_first;
        expect_first <= 1'b0;
      end else if (!locked) begin
        if (block_good) begin
          expect_first <= 1'b1;
          good_blocks <= good_blocks + 6'd1;
          if (good_blocks == 6'd63) begin
            locked <= 1'b1;
            window_blocks <= '0;
            bad_blocks <= '0;
          end
        end else begin
          // Slip: this word is tried as the first word of the next block
          first_good <= header_first;
          good_blocks <= '0;
        end
      end else begin
        expect_first <= 1'b1;
        window_blocks <= window_blocks + 6'd1;
        if (!block_good && bad_blocks == 4'd15) begin
          locked <= 1'b0;
          good_blocks <= '0;
        end else if (window_blocks == 6'd63) begin
          bad_blocks <= '0;
        end else if (!block_good) begin
          bad_blocks <= bad_blocks + 4'd1;
        end
      end
    end
  end

  // Output words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
    end else begin
      word_valid <= in_valid & locked & ~hold_unlocked;
      word_first <= expect_first;
    end
  end

  always_ff @(posedge clk) begin
    word <= scramble_enable ? descrambled : in_data;
  end

endmodule
