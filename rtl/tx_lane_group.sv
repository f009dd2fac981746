// Transmit lanes with the shared gearbox cadence and link-down header hold
//
// A position counter runs through 33 cycles from reset release: 32 word
// cycles and one empty cycle for the PHY gearbox. A flit starts only when the
// transmit FIFO holds both of its beats, and its second word follows in the
// next word cycle, after the empty cycle if one falls between. While the link
// is down, and for 64 blocks after, every word cycle carries header 2'b10.
module tx_lane_group (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_down,
  input  logic [7:0]   lane_enable,
  input  logic         scramble_enable,
  input  logic         flit_ready,
  input  logic [255:0] beat,
  output logic         beat_pop,
  output logic [255:0] phy_data,
  output logic [15:0]  phy_header
);

  import weaver_pkg::*;

  // Gearbox cadence
  logic [5:0] position;
  logic       gearbox_empty;

  assign gearbox_empty = (position == 6'd32);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (gearbox_empty) begin
      position <= '0;
    end else begin
      position <= position + 6'd1;
    end
  end

  // Link-down hold: 128 word cycles after link_down falls
  logic       hold;
  logic [6:0] hold_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b1;
      hold_words <= '0;
    end else if (link_down) begin
      hold <= 1'b1;
      hold_words <= '0;
    end else if (hold && !gearbox_empty) begin
      hold_words <= hold_words + 7'd1;
      if (hold_words == 7'd127) begin
        hold <= 1'b0;
      end
    end
  end

  // Block framing
  logic       second_word;
  logic       send_first;
  logic       send_second;
  logic [1:0] header;

  assign send_second = !gearbox_empty && !hold && !link_down && second_word;
  assign send_first = !gearbox_empty && !hold && !link_down && !second_word && flit_ready;
  assign beat_pop = send_first || send_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_word <= 1'b0;
    end else if (hold || link_down) begin
      second_word <= 1'b0;
    end else if (send_first) begin
      second_word <= 1'b1;
    end else if (send_second) begin
      second_word <= 1'b0;
    end
  end

  always_comb begin
    if (gearbox_empty) begin
      header = HDR_EMPTY;
    end else if (hold || link_down) begin
      header = HDR_LINK_DOWN;
    end else if (send_second) begin
      header = HDR_SECOND;
    end else if (send_first) begin
      header = HDR_FIRST;
    end else begin
      header = HDR_EMPTY;
    end
  end

  // Lanes; a disabled lane keeps sending link-down headers
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic       lane_word_valid;
    logic [1:0] lane_header;

    assign lane_word_valid = lane_enable[lane] && beat_pop;
    assign lane_header = (lane_enable[lane] || gearbox_empty) ? header : HDR_LINK_DOWN;

    tx_lane u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .scramble_enable(scramble_enable),
      .word_valid     (lane_word_valid),
      .header         (lane_header),
      .word           (beat[32*lane+:32]),
      .phy_data       (phy_data[32*lane+:32]),
      .phy_header     (phy_header[2*lane+:2])
    );
  end

endmodule
