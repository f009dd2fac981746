package weaver_pkg;

  // Link field kinds
  localparam logic [3:0] KIND_CONTROL = 4'd1;
  localparam logic [3:0] KIND_IDLE = 4'd2;
  localparam logic [3:0] KIND_INIT = 4'd3;
  localparam logic [3:0] KIND_REPLAY_REQ = 4'd4;
  localparam logic [3:0] KIND_REPLAY_START = 4'd5;

  // Slot types
  localparam logic [3:0] SLOT_EMPTY = 4'd0;
  localparam logic [3:0] SLOT_COMMAND = 4'd1;
  localparam logic [3:0] SLOT_RESPONSE = 4'd2;
  localparam logic [3:0] SLOT_CREDIT = 4'd3;

  // Response codes
  localparam logic [3:0] RSP_DONE = 4'd0;
  localparam logic [3:0] RSP_FAILED = 4'd1;
  localparam logic [3:0] RSP_XLATE_PENDING = 4'd2;
  localparam logic [3:0] RSP_XLATE_DONE = 4'd3;
  localparam logic [3:0] RSP_REISSUE = 4'd4;

  // Link states
  localparam logic [1:0] LINK_DOWN = 2'd0;
  localparam logic [1:0] LINK_SEND_INIT = 2'd1;
  localparam logic [1:0] LINK_SEND_IDLE = 2'd2;
  localparam logic [1:0] LINK_UP = 2'd3;

  // Lane headers
  localparam logic [1:0] HDR_FIRST = 2'b01;
  localparam logic [1:0] HDR_SECOND = 2'b00;
  localparam logic [1:0] HDR_EMPTY = 2'b11;
  localparam logic [1:0] HDR_LINK_DOWN = 2'b10;

  localparam logic [15:0] INIT_MARKER = 16'hA5C3;

  // CRC-36 generator, without the x^36 term
  localparam logic [35:0] CRC_POLY = 36'hB8E4DD5C3;
  localparam logic [35:0] CRC_INIT = {36{1'b1}};

  localparam int CMD_BITS = 92;
  localparam int RSP_BITS = 46;
  localparam int SLOT_BITS = 112;
  localparam int BEAT_BITS = 256;

  // Payload field positions
  localparam int CMD_TAG_LSB = 82;
  localparam int CMD_DFLITS_LSB = 80;
  localparam int RSP_CODE_LSB = 42;
  localparam int RSP_TAG_LSB = 36;
  localparam int RSP_DFLITS_LSB = 34;

  // One beat through the CRC register, bit 0 first
  function automatic logic [35:0] crc_beat(input logic [35:0] state, input logic [255:0] beat);
    logic [35:0] next;
    logic feedback;
    next = state;
    for (int i = 0; i < 256; i++) begin
      feedback = next[35] ^ beat[i];
      next = {next[34:0], 1'b0};
      if (feedback) begin
        next = next ^ CRC_POLY;
      end
    end
    return next;
  endfunction

endpackage
