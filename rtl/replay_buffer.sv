// Replay buffer, link training and the transmit link layer
//
// Every flit toward the transmit FIFO passes one selection stage and two beat
// stages. The selection picks, at most every other cycle, a packer flit, an
// idle, init, replay request or replay start flit, or a stored flit during a
// replay. The beat stages insert the acknowledgement and compute the CRC one
// beat per stage. Numbered flits are written into the single-port macros as
// they pass, and the macros are read only while a replay is resent. Replay
// requests and replay starts go out as rows of nine, so that the far end,
// which acts only on a whole row, never takes data flits for one. The
// training machine walks down, send init, send idle and up.
module replay_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         check_rst_n,

  // Link training inputs
  input  logic         peers_rst_n,
  input  logic         link_enable,
  input  logic [7:0]   lane_enable,
  input  logic [7:0]   lane_locked,
  input  logic         lanes_aligned,
  input  logic         rx_overflow,
  input  logic         flush_seen_afu,
  input  logic         flush_seen_phy_rx,
  input  logic         flush_seen_phy_tx,
  input  logic         good_init,
  input  logic         good_idle,
  input  logic         good_control,

  // From the receive framer
  input  logic         ack_valid,
  input  logic [7:0]   ack_seq,
  input  logic         replay_req_valid,
  input  logic [7:0]   replay_req_seq,
  input  logic [7:0]   expected_seq,
  input  logic         send_replay_req,
  input  logic         replay_failed,
  input  logic         discard,

  output logic [1:0]   link_state,
  output logic         link_down,
  output logic         link_up,
  output logic         link_restart,

  // From the packer
  input  logic         flit_valid,
  input  logic [511:0] flit,
  input  logic         flit_data,
  input  logic [3:0]   flit_due,
  output logic         flit_ready,
  output logic [7:0]   free_flits,
  output logic         replaying,

  // To the transmit FIFO
  input  logic [6:0]   fifo_flits_used,
  output logic         beat_write,
  output logic [255:0] beat,

  output logic         replay_started,
  output logic         replay_request_sent,
  output logic         link_down_event
);

  import weaver_pkg::*;

  // ------------------------------------------------------------------
  // Link training
  // ------------------------------------------------------------------
  logic [1:0]  state;
  logic [10:0] down_cycles;
  logic [12:0] training_cycles;
  logic        training_timeout;
  logic        late_entry;
  logic        go_down;
  logic        leave_down;
  logic        init_heard;
  logic [7:0]  closing_inits;
  logic        inits_done;

  // Training that cannot finish gives up after 4096 locked cycles, and the
  // down period that follows is four times the usual one to space out retries
  assign training_timeout = training_cycles[12];

  // The far end's lanes may have been released only just before its first
  // init reached us, so we keep sending init for another 128 flits, enough
  // for its 64-block lock and its alignment on an init flit
  assign inits_done = closing_inits[7];

  assign go_down = !peers_rst_n
                 || !link_enable
                 || (lane_enable != 8'hFF)
                 || rx_overflow
                 || replay_failed
                 || ((state == LINK_SEND_IDLE || state == LINK_UP) && (lane_locked != 8'hFF))
                 || ((state == LINK_UP) && good_init)
                 || training_timeout;

  assign leave_down = (late_entry ? down_cycles[10] : |down_cycles[10:8])
                    && peers_rst_n
                    && link_enable
                    && (lane_enable == 8'hFF)
                    && flush_seen_afu
                    && flush_seen_phy_rx
                    && flush_seen_phy_tx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LINK_DOWN;
      down_cycles <= '0;
      training_cycles <= '0;
      late_entry <= 1'b0;
      link_restart <= 1'b0;
      link_down_event <= 1'b0;
    end else begin
      link_restart <= 1'b0;
      link_down_event <= 1'b0;
      if ((state == LINK_SEND_INIT || state == LINK_SEND_IDLE) && (lane_locked == 8'hFF)) begin
        training_cycles <= training_cycles + 13'd1;
      end else begin
        training_cycles <= '0;
      end
      case (state)
        LINK_DOWN: begin
          if (!down_cycles[10]) begin
            down_cycles <= down_cycles + 11'd1;
          end
          if (leave_down) begin
            state <= LINK_SEND_INIT;
            link_restart <= 1'b1;
            late_entry <= 1'b0;
          end
        end
        LINK_SEND_INIT: begin
          if (go_down) begin
            state <= LINK_DOWN;
            link_down_event <= 1'b1;
            late_entry <= training_timeout;
          end else if (good_idle || inits_done) begin
            state <= LINK_SEND_IDLE;
          end
        end
        LINK_SEND_IDLE: begin
          if (go_down) begin
            state <= LINK_DOWN;
            link_down_event <= 1'b1;
            late_entry <= training_timeout;
          end else if (good_idle || good_control) begin
            state <= LINK_UP;
          end
        end
        default: begin
          if (go_down) begin
            state <= LINK_DOWN;
            link_down_event <= 1'b1;
          end
        end
      endcase
      if (state != LINK_DOWN) begin
        down_cycles <= '0;
      end
    end
  end

  assign link_state = state;
  assign link_down = (state == LINK_DOWN);
  assign link_up = (state == LINK_UP);

  // ------------------------------------------------------------------
  // Sequence numbers and acknowledgements
  // ------------------------------------------------------------------
  logic [7:0] write_seq;
  logic [7:0] oldest_seq;
  logic [7:0] stored;
  logic       ack_seen;
  logic [7:0] ack_seen_seq;
  logic       ack_apply;
  logic [7:0] ack_apply_seq;
  logic [7:0] ack_distance;

  assign ack_distance = ack_seen_seq - oldest_seq;
  assign free_flits = 8'd128 - stored;

  // Acks cross three stages: capture, window check, apply. The check runs
  // against the window before an older ack is applied, which is safe because
  // acks only move forward.
  always_ff @(posedge clk) begin
    if (!rst_n || link_down) begin
      ack_seen <= 1'b0;
      ack_seen_seq <= '0;
      ack_apply <= 1'b0;
      ack_apply_seq <= '0;
    end else begin
      ack_seen <= ack_valid && link_up;
      ack_seen_seq <= ack_seq;
      ack_apply <= ack_seen && (ack_distance != 8'd0) && (ack_distance <= stored);
      ack_apply_seq <= ack_seen_seq;
    end
  end

  // ------------------------------------------------------------------
  // Selection
  // ------------------------------------------------------------------
  localparam logic [2:0] SOURCE_PACKER = 3'd0;
  localparam logic [2:0] SOURCE_IDLE = 3'd1;
  localparam logic [2:0] SOURCE_INIT = 3'd2;
  localparam logic [2:0] SOURCE_REQUEST = 3'd3;
  localparam logic [2:0] SOURCE_START = 3'd4;

  // Beat stage input slots claimed ahead: [0] is this cycle
  logic [4:0] slot_busy;
  logic [2:0] in_flight;
  logic       room;
  logic       idle_room;
  logic       run_open;
  logic [3:0] run_left;

  // Replay control
  logic       replay_pending;
  logic       replay_armed;
  logic [7:0] replay_seq;
  logic [7:0] replay_from;
  logic       replay_active;
  logic [7:0] replay_pointer;
  logic       replay_more;
  logic       request_pending;
  logic       replay_in_window;
  logic [7:0] init_count;

  // Row of nine replay requests or replay starts: flits still to send
  logic [3:0] row_left;
  logic       row_request;
  logic       row_open;

  // Per-entry data flits due, for replay start and readout
  logic [3:0] due [128];

  logic       select_free;
  logic       readout_free;
  logic       take_packer;
  logic       take_idle;
  logic       take_init;
  logic       take_request;
  logic       take_start;
  logic       take_row;
  logic       drop_replay;
  logic       take_readout;
  logic       take_flit;
  logic       finish_replay;

  assign select_free = !slot_busy[0] && !slot_busy[1];
  assign readout_free = !slot_busy[3] && !slot_busy[4];
  assign run_open = (run_left != 4'd0);

  // A request row whose discard has ended is cut short; the far end ignores
  // the part that went out
  assign row_open = (row_left != 4'd0) && !(row_request && !discard);

  always_comb begin
    take_packer = 1'b0;
    take_idle = 1'b0;
    take_init = 1'b0;
    take_request = 1'b0;
    take_start = 1'b0;
    take_row = 1'b0;
    drop_replay = 1'b0;
    take_readout = 1'b0;
    finish_replay = 1'b0;
    if (state == LINK_SEND_INIT) begin
      take_init = select_free && room;
    end else if (state == LINK_SEND_IDLE) begin
      // A flit lost in send idle may be the far end's first numbered one, so
      // the replay request goes out from here too
      if (row_open) begin
        take_row = select_free && room;
      end else if (request_pending) begin
        take_request = select_free && room;
      end else begin
        take_idle = select_free && idle_room;
      end
    end else if (state == LINK_UP) begin
      if (row_open) begin
        take_row = select_free && room;
      end else if (replay_active) begin
        take_readout = replay_more && readout_free && room;
        finish_replay = !replay_more && (slot_busy[4:2] == 3'd0);
      end else if (run_open) begin
        take_packer = select_free && room && flit_valid;
      end else if (select_free && room) begin
        if (replay_armed) begin
          take_start = replay_in_window;
          drop_replay = !replay_in_window;
        end else if (request_pending) begin
          take_request = 1'b1;
        end else if (flit_valid && !replay_pending) begin
          take_packer = 1'b1;
        end else begin
          take_idle = idle_room;
        end
      end
    end
  end

  assign take_flit = take_packer || take_idle || take_init || take_request || take_start || take_row;

  // FIFO room, counting flits selected and not yet seen in fifo_flits_used
  logic       beat1_written;
  logic       beat1_counted;
  logic [7:0] fifo_level;

  assign fifo_level = {1'b0, fifo_flits_used} + {5'd0, in_flight};

  always_ff @(posedge clk) begin
    if (!rst_n || link_down) begin
      in_flight <= '0;
      room <= 1'b0;
      idle_room <= 1'b0;
      beat1_counted <= 1'b0;
    end else begin
      beat1_counted <= beat1_written;
      in_flight <= in_flight + {2'd0, take_flit || take_readout} - {2'd0, beat1_counted};
      room <= (fifo_level <= 8'd8);
      idle_room <= (fifo_level <= 8'd7);
    end
  end

  // Slot claims
  always_ff @(posedge clk) begin
    if (!rst_n || link_down) begin
      slot_busy <= '0;
    end else begin
      slot_busy[0] <= slot_busy[1] || take_flit;
      slot_busy[1] <= slot_busy[2];
      slot_busy[2] <= slot_busy[3] || take_readout;
      slot_busy[3] <= slot_busy[4] || take_readout;
      slot_busy[4] <= 1'b0;
    end
  end

  // Sequence state
  always_ff @(posedge clk) begin
    if (!rst_n || link_down) begin
      write_seq <= '0;
      oldest_seq <= '0;
      stored <= '0;
      run_left <= '0;
      init_count <= '0;
    end else begin
      if (take_packer) begin
        write_seq <= write_seq + 8'd1;
      end
      if (ack_apply) begin
        oldest_seq <= ack_apply_seq;
      end
      stored <= (write_seq - (ack_apply ? ack_apply_seq : oldest_seq)) + {7'd0, take_packer};
      if (take_packer) begin
        run_left <= flit_data ? (run_left - 4'd1) : flit[455:452];
      end
      if (take_init) begin
        init_count <= init_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_packer) begin
      due[write_seq[6:0]] <= flit_due;
    end
  end

  // Init flits sent since the first good init of this send init period
  always_ff @(posedge clk) begin
    if (!rst_n || state != LINK_SEND_INIT) begin
      init_heard <= 1'b0;
      closing_inits <= '0;
    end else begin
      if (good_init) begin
        init_heard <= 1'b1;
      end
      if (init_heard && take_init && !inits_done) begin
        closing_inits <= closing_inits + 8'd1;
      end
    end
  end

  // Rows
  always_ff @(posedge clk) begin
    if (!rst_n || link_down) begin
      row_left <= '0;
      row_request <= 1'b0;
    end else if (take_start || take_request) begin
      row_left <= 4'd8;
      row_request <= take_request;
    end else if (take_row) begin
      row_left <= row_left - 4'd1;
    end else if (!row_open) begin
      row_left <= '0;
    end
  end

  // Replay requests, ours and the far end's
  always_ff @(posedge clk) begin
    if (!rst_n || link_down) begin
      replay_pending <= 1'b0;
      replay_armed <= 1'b0;
      replay_seq <= '0;
      replay_from <= '0;
      replay_active <= 1'b0;
      replay_pointer <= '0;
      replay_more <= 1'b0;
      request_pending <= 1'b0;
      replay_in_window <= 1'b0;
    end else begin
      // A request for a number that is neither stored nor the next new one
      // is ignored, on arrival and again when its start row would go out
      if (replay_req_valid && link_up && ((replay_req_seq - oldest_seq) <= stored)) begin
        replay_pending <= 1'b1;
        replay_armed <= 1'b0;
        replay_seq <= replay_req_seq;
      end else if (take_start || drop_replay) begin
        replay_pending <= 1'b0;
        replay_armed <= 1'b0;
      end else begin
        replay_armed <= replay_pending && !replay_active;
      end
      replay_from <= replay_seq;
      replay_in_window <= (replay_seq - oldest_seq) <= stored;
      if (take_start) begin
        replay_active <= 1'b1;
        replay_pointer <= replay_from;
        replay_more <= (replay_from != write_seq);
      end else if (take_readout) begin
        replay_pointer <= replay_pointer + 8'd1;
        replay_more <= ((replay_pointer + 8'd1) != write_seq);
      end else if (finish_replay) begin
        replay_active <= 1'b0;
      end
      if (send_replay_req && (link_up || state == LINK_SEND_IDLE)) begin
        request_pending <= 1'b1;
      end else if (take_request || !discard) begin
        request_pending <= 1'b0;
      end
    end
  end

  assign replaying = replay_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_started <= 1'b0;
      replay_request_sent <= 1'b0;
    end else begin
      replay_started <= take_row && (row_left == 4'd1) && !row_request;
      replay_request_sent <= take_row && (row_left == 4'd1) && row_request;
    end
  end

  // Link fields of generated flits, taken when their second beat is built
  logic [3:0] start_due;
  logic [7:0] start_seq;
  logic [3:0] second_row;

  always_ff @(posedge clk) begin
    second_row <= take_row ? (row_left - 4'd1) : 4'd8;
  end

  always_ff @(posedge clk) begin
    if (take_start) begin
      start_seq <= replay_from;
      start_due <= (replay_from == write_seq) ? 4'd0 : due[replay_from[6:0]];
    end
  end

  // Packer flits transfer in the cycle of their second beat
  logic       second_valid;
  logic [2:0] second_source;
  logic       second_data;
  logic [6:0] second_entry;
  logic [6:0] packer_entry;

  always_ff @(posedge clk) begin
    if (!rst_n || link_down) begin
      second_valid <= 1'b0;
      second_source <= SOURCE_IDLE;
      second_data <= 1'b0;
      flit_ready <= 1'b0;
    end else begin
      second_valid <= take_flit;
      flit_ready <= take_packer;
      if (take_packer) begin
        second_source <= SOURCE_PACKER;
      end else if (take_init) begin
        second_source <= SOURCE_INIT;
      end else if (take_request || (take_row && row_request)) begin
        second_source <= SOURCE_REQUEST;
      end else if (take_start || take_row) begin
        second_source <= SOURCE_START;
      end else begin
        second_source <= SOURCE_IDLE;
      end
      second_data <= take_packer && flit_data;
    end
  end

  always_ff @(posedge clk) begin
    second_entry <= write_seq[6:0];
  end

  assign packer_entry = write_seq[6:0];

  // ------------------------------------------------------------------
  // Replay readout from the macros
  // ------------------------------------------------------------------
  logic       read_valid;
  logic       read_second;
  logic [6:0] read_entry;
  logic       read_data;
  logic       read_next;
  logic [1:0] readout_valid;
  logic [1:0] readout_second;
  logic [1:0] readout_data;

  always_ff @(posedge clk) begin
    if (!rst_n || link_down) begin
      read_valid <= 1'b0;
      read_next <= 1'b0;
      read_second <= 1'b0;
      readout_valid <= '0;
    end else begin
      read_valid <= take_readout || read_next;
      read_second <= read_next;
      read_next <= take_readout;
      readout_valid <= {readout_valid[0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (take_readout) begin
      read_entry <= replay_pointer[6:0];
      read_data <= (due[replay_pointer[6:0]] != 4'd0);
    end
    readout_second <= {readout_second[0], read_second};
    readout_data <= {readout_data[0], read_data};
  end

  // ------------------------------------------------------------------
  // Beat stage input
  // ------------------------------------------------------------------
  logic [31:0]  init_word;
  logic [255:0] read_beat_raw;
  logic [255:0] readout_beat;
  logic [255:0] link_beat;
  logic [63:0]  link_field;
  logic [255:0] packer_second;
  logic [255:0] stage_beat;
  logic         stage_valid;
  logic         stage_second;
  logic         stage_lone;
  logic         stage_data;
  logic         stage_start;
  logic         stage_store;
  logic [6:0]   stage_entry;

  assign init_word = {8'h00, init_count, INIT_MARKER};

  always_comb begin
    link_field = '0;
    link_field[15:8] = expected_seq;
    case (second_source)
      SOURCE_INIT: begin
        link_field[3:0] = KIND_INIT;
        link_field[15:8] = 8'h00;
        link_field[23:16] = init_count - 8'd1;
      end
      SOURCE_REQUEST: begin
        link_field[3:0] = KIND_REPLAY_REQ;
        link_field[7:4] = second_row;
        link_field[23:16] = expected_seq;
      end
      SOURCE_START: begin
        link_field[3:0] = KIND_REPLAY_START;
        link_field[7:4] = second_row;
        link_field[23:16] = start_seq;
        link_field[27:24] = start_due;
      end
      default: begin
        link_field[3:0] = KIND_IDLE;
      end
    endcase
  end

  // The init count advanced when its first beat was taken
  always_comb begin
    link_beat = '0;
    link_beat[255:192] = link_field;
    if (second_source == SOURCE_INIT) begin
      link_beat[191:0] = {6{{8'h00, init_count - 8'd1, INIT_MARKER}}};
    end
  end

  always_comb begin
    packer_second = flit[511:256];
    if (!second_data) begin
      packer_second[207:200] = expected_seq;
    end
  end

  always_comb begin
    readout_beat = read_beat_raw;
    if (readout_second[1] && !readout_data[1]) begin
      readout_beat[207:200] = expected_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || link_down) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= readout_valid[1] || take_flit || second_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_entry <= take_packer ? packer_entry : second_entry;
    if (readout_valid[1]) begin
      stage_beat <= readout_beat;
      stage_second <= readout_second[1];
      stage_lone <= 1'b0;
      stage_data <= readout_data[1];
      stage_start <= 1'b0;
      stage_store <= 1'b0;
    end else if (take_flit) begin
      if (take_packer) begin
        stage_beat <= flit[255:0];
      end else if (take_init) begin
        stage_beat <= {8{init_word}};
      end else begin
        stage_beat <= '0;
      end
      stage_second <= 1'b0;
      stage_lone <= take_init || take_request || take_start || take_row;
      stage_data <= take_packer && flit_data;
      stage_start <= take_start || (take_row && !row_request);
      stage_store <= take_packer;
    end else begin
      stage_beat <= (second_source == SOURCE_PACKER) ? packer_second : link_beat;
      stage_second <= 1'b1;
      stage_lone <= (second_source == SOURCE_INIT) || (second_source == SOURCE_REQUEST) || (second_source == SOURCE_START);
      stage_data <= second_data;
      stage_start <= (second_source == SOURCE_START);
      stage_store <= (second_source == SOURCE_PACKER);
    end
  end

  // ------------------------------------------------------------------
  // CRC stage and output stage
  // ------------------------------------------------------------------
  logic [35:0]  span_crc;
  logic [35:0]  first_crc;
  logic [35:0]  crc_in;
  logic [35:0]  crc_out;
  logic         out_valid;
  logic         out_second;
  logic [255:0] out_beat;

  assign crc_in = stage_second ? first_crc : (stage_lone ? CRC_INIT : span_crc);
  assign crc_out = crc_beat(crc_in, stage_beat);

  always_ff @(posedge clk) begin
    if (!rst_n || link_down) begin
      span_crc <= CRC_INIT;
      out_valid <= 1'b0;
      out_second <= 1'b0;
    end else begin
      out_valid <= stage_valid;
      out_second <= stage_valid && stage_second;
      if (stage_valid && stage_second) begin
        if (stage_data) begin
          span_crc <= crc_out;
        end else if (!stage_lone || stage_start) begin
          span_crc <= CRC_INIT;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid && !stage_second) begin
      first_crc <= crc_out;
    end
    out_beat <= stage_beat;
    if (stage_second && !stage_data) begin
      out_beat[255:220] <= crc_out;
    end
  end

  assign beat_write = out_valid && !link_down;
  assign beat = out_beat;
  assign beat1_written = out_second && !link_down;

  // ------------------------------------------------------------------
  // Replay macros: written from the beat stage, read only in a replay
  // ------------------------------------------------------------------
  logic       ram_write;
  logic       ram_enable;
  logic [7:0] ram_address;

  assign ram_write = stage_valid && stage_store;
  assign ram_enable = ram_write || read_valid;
  assign ram_address = ram_write ? {stage_entry, stage_second} : {read_entry, read_second};

  for (genvar part = 0; part < 4; part++) begin : g_macro
    ram_1p_256x64 u_ram (
      .clk  (clk),
      .ce   (ram_enable),
      .we   (ram_write),
      .addr (ram_address),
      .wdata(stage_beat[64*part+:64]),
      .rdata(read_beat_raw[64*part+:64])
    );
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!check_rst_n) (ram_enable && !ram_write) |-> replay_active);
  assert property (@(posedge clk) disable iff (!check_rst_n) !(ram_write && read_valid));
  assert property (@(posedge clk) disable iff (!check_rst_n) take_packer |-> (flit_data == run_open));
  assert property (@(posedge clk) disable iff (!check_rst_n) take_packer |-> (stored < 8'd128));
  assert property (@(posedge clk) disable iff (!check_rst_n) !(readout_valid[1] && (take_flit || second_valid)));

endmodule
