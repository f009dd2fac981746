// Receive framer: beat pairing, CRC, run length and sequence tracking
//
// A flit is read as two beats in back-to-back cycles. The count of data flits
// still due in the current run decides in the cycle of the second beat
// whether the flit is data or a link flit, and a control flit loads that count
// from its run field in the same cycle. The CRC is linear, so each beat goes
// through its own XOR tree as it arrives and the check in the third cycle only
// adds the span state, or the all-ones start for a lone flit. A failed span
// or a reserved kind puts the framer into discard until a good replay start.
// Replay requests and starts count only as the last flit of a whole row of
// nine: a run holds at most eight data flits, so in discard, where run
// lengths are lost, data flits can never pass for a row.
module rx_framer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         check_rst_n,
  input  logic         scan_en,
  input  logic [1:0]   link_state,
  input  logic [15:0]  replay_timeout,
  input  logic [7:0]   replay_limit,
  input  logic         beat_valid,
  input  logic [255:0] beat,
  output logic         beat_pop,
  input  logic         two_beats,
  input  logic         decoder_stall,
  output logic         ctrl_valid,
  output logic [447:0] ctrl_slots,
  output logic [3:0]   ctrl_run,
  output logic         ctrl_drop,
  output logic         span_done,
  output logic         span_good,
  output logic         span_flush,
  output logic         data_valid,
  output logic [255:0] data_beat,
  output logic         data_last,
  output logic         data_drop,
  output logic         good_init,
  output logic         good_idle,
  output logic         good_control,
  output logic         ack_valid,
  output logic [7:0]   ack_seq,
  output logic         replay_req_valid,
  output logic [7:0]   replay_req_seq,
  output logic [7:0]   expected_seq,
  output logic         discard,
  output logic         send_replay_req,
  output logic         replay_failed,
  output logic         crc_error,
  output logic         reserved_kind
);

  import weaver_pkg::*;

  // CRC of a beat from a zero register, and a zero beat through a register
  function automatic logic [35:0] beat_term(input logic [255:0] data);
    return crc_beat(36'd0, data);
  endfunction

  function automatic logic [35:0] advance(input logic [35:0] state);
    return crc_beat(state, 256'd0);
  endfunction

  // Sequence number a lies 1 to 128 behind b, modulo 256
  function automatic logic behind(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] distance;
    distance = b - a - 8'd1;
    return ~distance[7];
  endfunction

  logic link_is_down;
  logic training;

  assign link_is_down = link_state == LINK_DOWN;
  assign training = link_state == LINK_SEND_INIT;

  // ------------------------------------------------------------------
  // Beat reads
  // ------------------------------------------------------------------
  logic second;
  logic start;

  assign start = ~link_is_down & ~second & two_beats & ~decoder_stall;
  assign beat_pop = start | (second & ~link_is_down);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second <= 1'b0;
    end else begin
      second <= start;
    end
  end

  // ------------------------------------------------------------------
  // Stage 1 and 2: beats and their CRC terms
  // ------------------------------------------------------------------
  logic [255:0] beat0;
  logic [255:0] beat1;
  logic [35:0]  term0;
  logic [35:0]  flit_term;
  logic [35:0]  term1;
  logic [35:0]  crc_field_term;

  assign term1 = beat_term(beat);
  assign crc_field_term = beat_term({beat[255:220], 220'd0});

  // Run-length decision: due and discard are flops, so this is two gates deep
  logic [3:0] due;
  logic [7:0] arrive_seq;
  logic       is_data;
  logic [3:0] kind_in;
  logic       control_in;
  logic       numbered;
  logic       duplicate;

  assign is_data = (due != 4'd0) & ~discard;
  assign kind_in = beat[195:192];
  assign control_in = ~is_data & ~discard & (kind_in == KIND_CONTROL);
  assign numbered = is_data | control_in;
  assign duplicate = behind(arrive_seq, expected_seq);

  logic beat0_clk;
  logic beat1_clk;

  clock_gate u_gate_beat0 (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (beat0_clk)
  );

  clock_gate u_gate_beat1 (
    .clk        (clk),
    .enable     (second),
    .test_enable(scan_en),
    .gated_clk  (beat1_clk)
  );

  always_ff @(posedge beat0_clk) begin
    beat0 <= beat;
  end

  always_ff @(posedge beat1_clk) begin
    beat1 <= beat;
  end

  // The terms are used only in the cycle after they are formed, so they load
  // every cycle and their flops need no enable mux on the XOR trees.
  always_ff @(posedge clk) begin
    term0 <= beat_term(beat);
    // A link flit's own crc field counts as zero
    flit_term <= advance(term0) ^ term1 ^ (is_data ? 36'd0 : crc_field_term);
  end

  // Stage 3 flags
  logic check_valid;
  logic check_data;
  logic check_duplicate;
  logic check_training;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_data <= 1'b0;
      check_duplicate <= 1'b0;
      check_training <= 1'b0;
    end else begin
      check_valid <= second & ~link_is_down;
      check_data <= is_data;
      check_duplicate <= numbered & duplicate;
      check_training <= training;
    end
  end

  // ------------------------------------------------------------------
  // Stage 3: check
  // ------------------------------------------------------------------
  logic [35:0] span_state;
  logic [35:0] span_advanced;
  logic [35:0] lone_start;
  logic [35:0] received_crc;
  logic        span_ok;
  logic        lone_ok;
  logic [3:0]  kind;
  logic        kind_control;
  logic        kind_idle;
  logic        kind_init;
  logic        kind_request;
  logic        kind_start;
  logic        kind_reserved;
  logic        normal;
  logic        closes_span;
  logic        close_good;
  logic        lone_good;
  logic        resync;
  logic        request_good;
  logic        row_flit;
  logic        row_first;
  logic        row_follows;
  logic        row_complete;
  logic        row_open;
  logic        row_start;
  logic [3:0]  row_next;
  logic [7:0]  row_seq;
  logic [3:0]  row_due;
  logic [3:0]  row_value;
  logic        bad_flit;
  logic        enter_discard;
  logic        may_discard;
  logic        arrive_ahead;

  assign lone_start = advance(advance(CRC_INIT));
  assign received_crc = beat1[255:220];
  assign span_ok = (span_advanced ^ flit_term) == received_crc;
  assign lone_ok = (lone_start ^ flit_term) == received_crc;

  assign kind = beat1[195:192];
  assign kind_control = kind == KIND_CONTROL;
  assign kind_idle = kind == KIND_IDLE;
  assign kind_init = kind == KIND_INIT;
  assign kind_request = kind == KIND_REPLAY_REQ;
  assign kind_start = kind == KIND_REPLAY_START;
  assign kind_reserved = ~(kind_control | kind_idle | kind_init | kind_request | kind_start);

  // Discard is entered only once numbered flits may flow, judged by the state
  // in which the flit arrived
  assign may_discard = ~check_training;
  assign normal = check_valid & ~check_data & ~discard;
  assign closes_span = normal & (kind_control | kind_idle);
  assign close_good = closes_span & span_ok;
  assign lone_good = check_valid & ~check_data & ~kind_reserved & lone_ok;
  assign row_value = beat1[199:196];
  assign row_flit = lone_good & (kind_request | kind_start);
  assign row_first = row_flit & (row_value == 4'd8);
  assign row_follows = row_flit & row_open & (kind_start == row_start) & (row_value == row_next)
                     & (beat1[215:208] == row_seq) & ((beat1[219:216] == row_due) | kind_request);
  assign row_complete = row_follows & (row_value == 4'd0);
  assign resync = row_complete & kind_start;
  assign request_good = row_complete & kind_request;
  assign bad_flit = normal & (kind_reserved | (closes_span & ~span_ok) | (~(kind_control | kind_idle) & ~lone_ok));
  assign enter_discard = bad_flit & may_discard;
  assign arrive_ahead = behind(expected_seq, arrive_seq);

  // Span state, and its two-beat advance one cycle later for the next flit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      span_state <= CRC_INIT;
      span_advanced <= lone_start;
    end else begin
      if (link_is_down || resync || enter_discard || closes_span) begin
        span_state <= CRC_INIT;
      end else if (check_valid && check_data) begin
        span_state <= span_advanced ^ flit_term;
      end
      span_advanced <= advance(advance(span_state));
    end
  end

  // Row of replay requests or starts
  always_ff @(posedge clk) begin
    if (!rst_n || link_is_down) begin
      row_open <= 1'b0;
    end else if (check_valid) begin
      row_open <= row_first | (row_follows & ~row_complete);
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      if (row_first) begin
        row_start <= kind_start;
        row_next <= 4'd7;
        row_seq <= beat1[215:208];
        row_due <= beat1[219:216];
      end else begin
        row_next <= row_next - 4'd1;
      end
    end
  end

  // Run, sequence numbers and discard
  logic [15:0] replay_timer;
  logic [7:0]  requests;
  logic        timer_expired;
  logic        limit_reached;

  assign timer_expired = replay_timer[15:1] == 15'd0;
  assign limit_reached = requests >= replay_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due <= '0;
      arrive_seq <= '0;
      expected_seq <= '0;
      discard <= 1'b0;
      replay_timer <= '0;
      requests <= '0;
    end else if (link_is_down) begin
      due <= '0;
      arrive_seq <= '0;
      expected_seq <= '0;
      discard <= 1'b0;
      replay_timer <= '0;
      requests <= '0;
    end else begin
      if (second) begin
        if (is_data) begin
          due <= due - 4'd1;
        end else if (control_in) begin
          due <= beat[199:196];
        end
        arrive_seq <= arrive_seq + {7'd0, numbered};
      end else if (resync) begin
        due <= beat1[219:216];
        arrive_seq <= beat1[215:208];
      end

      if (close_good && arrive_ahead) begin
        expected_seq <= arrive_seq;
      end

      if (resync) begin
        discard <= 1'b0;
        requests <= '0;
      end else if (enter_discard && !discard) begin
        discard <= 1'b1;
        replay_timer <= replay_timeout;
        requests <= 8'd1;
      end else if (discard) begin
        if (timer_expired) begin
          replay_timer <= replay_timeout;
          if (!limit_reached) begin
            requests <= requests + 8'd1;
          end
        end else begin
          replay_timer <= replay_timer - 16'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------
  logic data_second;

  assign ctrl_slots = {beat1[191:0], beat0};
  assign data_beat = data_second ? beat1 : beat0;
  assign data_last = data_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_valid <= 1'b0;
      ctrl_run <= '0;
      ctrl_drop <= 1'b0;
      data_valid <= 1'b0;
      data_second <= 1'b0;
      data_drop <= 1'b0;
    end else begin
      ctrl_valid <= second & control_in & ~link_is_down;
      ctrl_run <= beat[199:196];
      ctrl_drop <= duplicate;
      data_valid <= ((second & is_data) | (check_valid & check_data)) & ~link_is_down;
      data_second <= check_valid & check_data;
      data_drop <= second ? duplicate : check_duplicate;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      span_done <= 1'b0;
      span_good <= 1'b0;
      span_flush <= 1'b1;
      good_init <= 1'b0;
      good_idle <= 1'b0;
      good_control <= 1'b0;
      ack_valid <= 1'b0;
      ack_seq <= '0;
      replay_req_valid <= 1'b0;
      replay_req_seq <= '0;
      send_replay_req <= 1'b0;
      replay_failed <= 1'b0;
      crc_error <= 1'b0;
      reserved_kind <= 1'b0;
    end else begin
      span_done <= closes_span & ~link_is_down;
      span_good <= close_good;
      span_flush <= link_is_down | resync | enter_discard;
      good_init <= lone_good & kind_init & ~discard;
      good_idle <= close_good & kind_idle;
      good_control <= close_good & kind_control;
      ack_valid <= close_good | row_complete;
      ack_seq <= beat1[207:200];
      replay_req_valid <= request_good;
      replay_req_seq <= beat1[215:208];
      send_replay_req <= (enter_discard & ~discard) | (discard & timer_expired & ~limit_reached & ~resync);
      replay_failed <= discard & timer_expired & limit_reached & ~resync;
      crc_error <= bad_flit & ~(kind_reserved & lone_ok) & may_discard;
      reserved_kind <= normal & kind_reserved & lone_ok & may_discard;
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  // The decoder counts its 8-cycle budget from this fixed distance
  assert property (@(posedge clk) disable iff (!check_rst_n) ctrl_valid |-> $past(start, 2));
  assert property (@(posedge clk) disable iff (!check_rst_n) beat_pop |-> beat_valid);

endmodule
