// Configuration port and link registers
//
// The cfg_ port is a four-phase handshake in reg_clk. Its request level
// crosses to core_clk with address and data held in reg_clk flops, the
// registers live in core_clk, and the acknowledge level crosses back, with
// the read data captured in reg_clk when the acknowledge arrives. Settings
// reach the link only while it is down, except link_enable.
module link_registers (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_port_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [1:0]  link_state,
  input  logic [7:0]  lane_locked,
  input  logic        lanes_aligned,
  input  logic        discard,
  input  logic        crc_error,
  input  logic        replay_started,
  input  logic        replay_request_sent,
  input  logic [1:0]  afu_error_events,
  input  logic [3:0]  host_errors,
  input  logic        link_down_event,
  output logic        link_enable,
  output logic        scramble_enable,
  output logic [7:0]  lane_enable,
  output logic [15:0] replay_timeout,
  output logic [7:0]  replay_limit,
  output logic [31:0] rx_credits,
  output logic [31:0] tx_credits
);

  import weaver_pkg::*;

  localparam logic [7:0] ADDR_LINK_CTRL = 8'h00;
  localparam logic [7:0] ADDR_REPLAY_CTRL = 8'h01;
  localparam logic [7:0] ADDR_RX_CREDITS = 8'h02;
  localparam logic [7:0] ADDR_TX_CREDITS = 8'h03;
  localparam logic [7:0] ADDR_LINK_STATUS = 8'h04;
  localparam logic [7:0] ADDR_CRC_ERRORS = 8'h05;
  localparam logic [7:0] ADDR_REPLAY_COUNT = 8'h06;
  localparam logic [7:0] ADDR_PROTOCOL_ERRORS = 8'h07;
  localparam logic [7:0] ADDR_LINK_DOWNS = 8'h08;

  // Request side in reg_clk
  logic        request;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        ack_reg_sync;
  logic        ack_seen;
  logic [31:0] read_value;
  logic        request_core;
  logic        ack_core;

  // A new request starts only once the acknowledge of the last one has
  // fallen, which also holds after a reset of reg_clk alone.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
    end else if (!request && cfg_req && !ack_reg_sync && !ack_seen) begin
      request <= 1'b1;
      request_write <= cfg_write;
      request_addr <= cfg_addr;
      request_wdata <= cfg_wdata;
    end else if (request && !cfg_req) begin
      request <= 1'b0;
    end
  end

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .d    (ack_core),
    .q    (ack_reg_sync)
  );

  // The read value has been stable in core_clk since before the
  // acknowledge was raised.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      ack_seen <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      ack_seen <= ack_reg_sync;
      if (ack_reg_sync && !ack_seen && request) begin
        cfg_rdata <= read_value;
      end
    end
  end

  assign cfg_ack = ack_seen & request & reg_port_rst_n;

  // Core side
  logic access;
  logic write_access;

  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (request),
    .q    (request_core)
  );

  assign access = request_core & ~ack_core;
  assign write_access = access & request_write;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack_core <= 1'b0;
    end else begin
      ack_core <= request_core;
    end
  end

  // Settings as written
  logic [31:0] link_ctrl;
  logic [31:0] replay_ctrl;
  logic [31:0] rx_credit_setting;
  logic [31:0] tx_credit_setting;

  function automatic logic [7:0] limit(input logic [7:0] value, input logic [7:0] ceiling);
    return (value > ceiling) ? ceiling : value;
  endfunction

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      link_ctrl <= 32'h0000_FF03;
      replay_ctrl <= 32'h0008_0400;
      rx_credit_setting <= 32'h2020_1F20;
      tx_credit_setting <= 32'h2020_2020;
    end else if (write_access) begin
      case (request_addr)
        ADDR_LINK_CTRL: link_ctrl <= request_wdata & 32'h0000_FF03;
        ADDR_REPLAY_CTRL: replay_ctrl <= request_wdata & 32'h00FF_FFFF;
        ADDR_RX_CREDITS: rx_credit_setting <= {limit(request_wdata[31:24], 8'd32),
                                               limit(request_wdata[23:16], 8'd32),
                                               limit(request_wdata[15:8], 8'd31),
                                               limit(request_wdata[7:0], 8'd32)};
        ADDR_TX_CREDITS: tx_credit_setting <= request_wdata;
        default: ;
      endcase
    end
  end

  // Settings in use. Only link_enable acts at once.
  assign link_enable = link_ctrl[0];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      scramble_enable <= 1'b1;
      lane_enable <= 8'hFF;
      replay_timeout <= 16'd1024;
      replay_limit <= 8'd8;
      rx_credits <= 32'h2020_1F20;
      tx_credits <= 32'h2020_2020;
    end else if (link_state == LINK_DOWN) begin
      scramble_enable <= link_ctrl[1];
      lane_enable <= link_ctrl[15:8];
      replay_timeout <= replay_ctrl[15:0];
      replay_limit <= replay_ctrl[23:16];
      rx_credits <= rx_credit_setting;
      tx_credits <= tx_credit_setting;
    end
  end

  // Counters. A clearing write and an event in one cycle leave the event
  // counted. All counters saturate.
  logic [31:0] crc_errors;
  logic [15:0] replay_starts;
  logic [15:0] replay_requests;
  logic [15:0] afu_errors;
  logic [15:0] host_error_total;
  logic [31:0] link_downs;

  function automatic logic [31:0] count32(input logic [31:0] value, input logic clear, input logic event_in);
    logic [32:0] sum;
    sum = {1'b0, clear ? 32'd0 : value} + {32'd0, event_in};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  function automatic logic [15:0] count16(input logic [15:0] value, input logic clear, input logic [3:0] events);
    logic [16:0] sum;
    sum = {1'b0, clear ? 16'd0 : value} + {13'd0, events};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  logic clear_crc;
  logic clear_replay;
  logic clear_protocol;
  logic clear_link_downs;

  assign clear_crc = write_access & (request_addr == ADDR_CRC_ERRORS);
  assign clear_replay = write_access & (request_addr == ADDR_REPLAY_COUNT);
  assign clear_protocol = write_access & (request_addr == ADDR_PROTOCOL_ERRORS);
  assign clear_link_downs = write_access & (request_addr == ADDR_LINK_DOWNS);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      crc_errors <= '0;
      replay_starts <= '0;
      replay_requests <= '0;
      afu_errors <= '0;
      host_error_total <= '0;
      link_downs <= '0;
    end else begin
      crc_errors <= count32(crc_errors, clear_crc, crc_error);
      replay_starts <= count16(replay_starts, clear_replay, {3'd0, replay_started});
      replay_requests <= count16(replay_requests, clear_replay, {3'd0, replay_request_sent});
      afu_errors <= count16(afu_errors, clear_protocol, {2'd0, afu_error_events});
      host_error_total <= count16(host_error_total, clear_protocol, host_errors);
      link_downs <= count32(link_downs, clear_link_downs, link_down_event);
    end
  end

  // Read data, held in core_clk from the access until the next one
  logic [31:0] read_mux;

  always_comb begin
    case (request_addr)
      ADDR_LINK_CTRL: read_mux = link_ctrl;
      ADDR_REPLAY_CTRL: read_mux = replay_ctrl;
      ADDR_RX_CREDITS: read_mux = rx_credit_setting;
      ADDR_TX_CREDITS: read_mux = tx_credit_setting;
      ADDR_LINK_STATUS: read_mux = {20'd0, discard, link_state, lanes_aligned, lane_locked};
      ADDR_CRC_ERRORS: read_mux = crc_errors;
      ADDR_REPLAY_COUNT: read_mux = {replay_requests, replay_starts};
      ADDR_PROTOCOL_ERRORS: read_mux = {host_error_total, afu_errors};
      ADDR_LINK_DOWNS: read_mux = link_downs;
      default: read_mux = 32'd0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_value <= '0;
    end else if (access && !request_write) begin
      read_value <= read_mux;
    end
  end

endmodule
