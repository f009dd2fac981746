// Host end of the link: PHY lanes, link layer and host traffic
module host_link_model
  import bench_pkg::*;
(
  input  logic         phy_rx_clk,
  input  logic         phy_tx_clk,
  input  logic         phy_tx_rst_n,
  output logic [255:0] lane_data,
  output logic [15:0]  lane_header,
  output logic [7:0]   lane_valid,
  input  logic [255:0] block_lane_data,
  input  logic [15:0]  block_lane_header
);

  // Lanes change a little after the edge
  real drive_delay_ns = 0.1;

  // Test settings
  int lane_skew[8] = '{default: 0};
  int lane_phase[8] = '{default: 0};
  int lane_extra_gap[8] = '{default: 0};
  int late_lock_blocks[8] = '{default: 0};

  // Make the skew at send init exactly lane_skew. Without it, each lane keeps the few words
  // of lag that earlier settings and valid gaps left in its queue.
  bit exact_skew = 0;
  bit enable = 1;
  bit scramble = 1;
  real core_period_ns = 0.7407;
  int replay_timeout_cycles = 1024;
  real ack_hold_ns = 0.0;
  bit credit_hold = 0;
  bit send_init_while_up = 0;
  real xlate_delay_ns = 40.0;
  int rx_credit_init[4] = '{32, 31, 32, 32};
  int tx_credit_init[4] = '{32, 32, 32, 32};

  // Bad sync headers with intact data on one lane, counted in blocks from send init
  int bad_header_lane = -1;
  int bad_header_from = 0;
  int bad_header_blocks = 0;
  int bad_headers_sent = 0;
  int stuck_header_lane = -1;
  int lane_blocks[8] = '{default: 0};

  // Control flits built by the test, slot by slot
  logic [447:0] raw_controls[$];
  int raw_controls_sent = 0;

  // Error injection: 1 control, 2 data mid-run, 3 idle, 4 init, 5 replay request, 7 new control
  // flit with a command or response, 8 new control flit with no packet that returns command credits
  int corrupt_tx_kind = 0;
  int corrupt_tx_count = 0;
  int corrupt_rx_kind = 0;
  int corrupt_rx_count = 0;
  int corrupted_tx = 0;
  int corrupted_rx = 0;

  // Replay requests and replay starts travel as rows of lone flits, row field counting down to 0
  localparam int ROW_FLITS = 9;
  logic [3:0] tx_row_kind = 0;
  int tx_row_left = 0;
  logic [7:0] tx_row_seq = 0;
  logic [3:0] tx_row_due = 0;
  logic [3:0] rx_row_kind = 0;
  int rx_row_next = -1;
  logic [7:0] rx_row_seq = 0;
  logic [3:0] rx_row_due = 0;
  bit tx_row_in_discard = 0;
  int corrupt_bit = 77;
  int slots_per_flit = 4;

  // Replay tests: the host's request repeat (0: every replay_timeout_cycles) and its answer
  // delay, and a receiver that runs behind the lanes by a lag that wanders between two bounds
  real request_repeat_min_ns = 0.0;
  real request_repeat_max_ns = 0.0;
  real answer_delay_max_ns = 0.0;
  real receive_lag_min_ns = 0.0;
  real receive_lag_max_ns = 0.0;

  // Fill the replay buffer to exactly 128 flits. A control flit then takes only the data flits
  // that fit behind it, where normally it waits for room for a run of 8.
  bit fill_replay_buffer = 0;

  // Start rows that answer a request for the number of the previous start row, once every flit
  // since that row has gone out whole and the last span is closed. The block then expects our
  // next new number, and wrap_answers counts those that name a number exactly 128 below it.
  bit answered_valid = 0;
  logic [7:0] answered_seq = 0;
  int answered_corrupted = 0;
  bit span_closed = 1;
  int repeat_answers = 0;
  int wrap_answers = 0;

  // Checks of the block's rows. A request row must name a number from the start of a span in
  // which one of our flits failed up to that flit, when it was new, or else up to our next new
  // number, since the block may already hold resent flits. A start row must name a number that
  // one of our request rows named. span_start is the number that follows our last closing flit
  // or start row.
  bit check_request_rows = 0;
  bit check_start_rows = 0;
  logic [7:0] span_start = 0;
  logic [7:0] failed_from[$];
  logic [7:0] failed_to[$];
  real failed_ns[$];
  logic [7:0] requested_seq[$];
  real requested_ns[$];
  real request_ready_ns[$];

  // Test flits: request rows for a number 64 below our ack, flits sent with a lone CRC in the
  // place of a link flit, and commands whose data flits hold link flit images
  // (0: a replay start and a control flit, 1: an init flit)
  int stale_request_rows = 0;
  logic [511:0] lone_flits[$];
  int image_commands[$];

  // Received flits held back by the receive lag
  logic [511:0] lagged_flits[$];
  real lagged_ns[$];
  bit lag_release = 0;
  real receive_lag_ns = 0.0;
  real lag_change_ns = 0.0;
  int lagged_most = 0;

  // Contents of each numbered flit as first received, for checking its resends. A record is
  // dropped once the number is 128 ahead of the committed one, since it then belongs to an
  // earlier pass of the sequence.
  logic [511:0] first_flit[256];
  bit first_valid[256];
  logic [7:0] records_kept_to = 0;
  int records_up_count = -1;

  // Training with one init flit: sent once the receiver already holds the block's init, corrupted
  // in its second beat so that the lanes can still align on it, and followed by idle flits of which
  // the first few are corrupted
  bit single_init = 0;
  int single_init_flits = 0;
  int corrupt_training_idles = 0;
  int corrupted_training_idles = 0;

  // Training with exactly exact_inits init flits, each corrupted in its second beat, and the
  // idle flits of training corrupted where training_idle_mask has a bit
  int exact_inits = 0;
  logic [7:0] training_idle_mask = 0;
  int training_idles = 0;

  // A line error on one lane in every init flit, on bit 7 of that lane's count, so that its count
  // stands exactly 128 from the other lanes' (-1: none)
  int init_count_error_lane = -1;
  int init_count_errors = 0;

  // Acknowledgement age: each closing flit sent while up makes the block's next acknowledgement
  // due, and the time from its last word at the block's pins to the first block flit that
  // carries it is checked against ack_age_limit_ns (0 leaves it unchecked)
  bit ack_age_on = 0;
  real ack_age_limit_ns = 0.0;
  int ack_due_mark = 0;
  logic [7:0] ack_marked = 0;
  real ack_due_ns[256];
  logic [7:0] ack_due[$];
  int ack_ages = 0;
  real ack_age_max_ns = 0.0;
  real ack_age_min_ns = 1.0e9;

  // Link state, owned by the transmit side
  int state = STATE_DOWN;
  int up_count = 0;
  int down_count = 0;
  real down_since = 0.0;
  int down_blocks = 0;
  int init_count = 0;

  // Training rules. The receive lanes are held out of lock while down, lock after
  // lock_good_blocks good blocks and align on the first init flit after lock. Send init starts
  // with 64 link-down blocks and ends at a good idle flit, or once 128 init flits have followed
  // the first good init. A training time-out takes the link down for 1024 core cycles.
  int lock_good_blocks = 64;
  bit timeout_on = 1;
  int timeout_cycles = 4096;

  // An older far end, whose lanes lock while it is down and take flits from lock on, with no
  // init flit to align on
  bit early_lock = 0;

  // Test controls: take the link down from this end, or stay in send init with every init flit
  // failing its CRC in its second beat
  bit take_down = 0;
  bit bad_inits_only = 0;

  bit rx_aligned = 0;
  bit rx_got_init = 0;
  bit rx_got_idle = 0;
  int inits_at_good_init = 0;
  int tail_blocks = 0;
  bit timed_out = 0;
  real locked_since = -1.0;
  int training_timeouts = 0;
  real send_init_ns = 0.0;

  // Flags from the receive side
  bit rx_got_init_or_idle = 0;
  bit rx_got_idle_or_control = 0;
  bit rx_saw_down = 0;

  // Receive state
  bit rx_locked = 0;
  int rx_good_blocks = 0;
  int rx_bad_blocks = 0;
  int rx_window_blocks = 0;
  logic [57:0] descrambler[8];
  logic [255:0] rx_beat0;
  bit rx_have_beat0 = 0;
  logic [7:0] rx_next = 0;
  logic [7:0] rx_committed = 0;
  int rx_due = 0;
  logic [35:0] rx_crc = '1;
  bit rx_discard = 0;
  int run_types[$];
  int run_index = 0;
  logic [511:0] span_flits[$];
  int span_types[$];

  // Transmit state
  logic [57:0] scrambler[8];
  logic [33:0] lane_queue[8][$];
  // Per word: bit 0 counts a numbered flit at the pins, and on lane 0 the bits above carry one
  // more than the acknowledgement that a closing flit makes due
  int lane_counted[8][$];
  logic [7:0] tx_seq = 0;
  logic [7:0] tx_acked = 0;
  logic [511:0] replay_flit[256];
  int replay_run[256];
  int replay_due[256];
  bit replay_is_data[256];
  int run_left = 0;
  logic [511:0] run_data[$];
  bit resending = 0;
  logic [7:0] resend_pointer = 0;
  int replay_requests_in[$];
  real request_next_ns = 0.0;
  logic [35:0] tx_crc = '1;
  int run_position = 0;
  logic [7:0] ack_held = 0;
  real ack_held_ns = 0.0;

  // Credits: the block's receive queues, and this end's queues
  int credit_returned[4];
  int credit_used[4];
  int owed_added[4];
  int owed_sent[4];
  int block_used[4];
  int block_returned[4];

  // Host traffic
  logic [91:0] command_queue[$];
  logic [45:0] response_queue[$];
  real response_release[$];
  bit xlated[64];
  longint command_id = 0;
  longint response_id = 0;

  // Counters read by the tests
  int rx_crc_errors = 0;
  int rx_reserved_kinds = 0;
  int block_requests_seen = 0;
  int block_starts_seen = 0;
  int host_requests_sent = 0;
  int host_starts_sent = 0;
  int host_requests_dropped = 0;
  int block_requests_dropped = 0;
  int stale_requests_ignored = 0;
  int stray_request_rows = 0;
  int unrequested_start_rows = 0;
  int stale_request_rows_sent = 0;
  int lone_flits_sent = 0;
  int image_commands_sent = 0;
  int resends_checked = 0;
  longint tx_pin_flits = 0;
  longint rx_pin_flits = 0;
  longint rx_resent_flits = 0;
  int last_down_run = 0;
  int down_run = 0;
  int down_runs_checked = 0;
  int cadence_checks = 0;
  int tx_cycles_since_empty = 0;
  int tx_cycles_after_reset = 0;
  bit rx_replay_mode = 0;
  bit cadence_relaxed = 0;
  int cadence_suspect = 0;
  int cadence_gap = 0;
  bit enable_commands = 1;
  int max_commands_in_flit = 0;
  int mixed_sent = 0;
  int mixed_received = 0;
  int max_unacked = 0;
  int full_runs_sent = 0;
  int init_ended_by_idle = 0;
  int bad_header_start_state = -1;
  bit monitor_off = 0;
  int reset_edges = 0;
  int reset_headers_checked = 0;
  int down_words_checked = 0;
  real credit_sent_ns = 0.0;

  function automatic logic [7:0] ack_value();
    logic [7:0] value;
    value = rx_committed;
    if (ack_hold_ns > 0.0) begin
      if ($realtime - ack_held_ns >= ack_hold_ns) begin
        ack_held = rx_committed;
        ack_held_ns = $realtime;
      end
      value = ack_held;
    end
    if (int'(8'(rx_next - value)) > max_unacked) begin
      max_unacked = 8'(rx_next - value);
    end
    return value;
  endfunction

  function automatic int credits_free(int kind);
    return rx_credit_init[kind] + credit_returned[kind] - credit_used[kind];
  endfunction

  // Lane words, scrambled as they are queued
  function automatic logic [31:0] scramble_word(int lane, logic [31:0] data);
    logic [31:0] result;
    logic bit_out;
    if (!scramble) begin
      return data;
    end
    for (int n = 0; n < 32; n++) begin
      bit_out = data[n] ^ scrambler[lane][38] ^ scrambler[lane][57];
      scrambler[lane] = {scrambler[lane][56:0], bit_out};
      result[n] = bit_out;
    end
    return result;
  endfunction

  function automatic logic [31:0] descramble_word(int lane, logic [31:0] data);
    logic [31:0] result;
    if (!scramble) begin
      return data;
    end
    for (int n = 0; n < 32; n++) begin
      result[n] = data[n] ^ descrambler[lane][38] ^ descrambler[lane][57];
      descrambler[lane] = {descrambler[lane][56:0], data[n]};
    end
    return result;
  endfunction

  int late_left[8];

  function automatic void push_flit(logic [511:0] flit, bit counted);
    for (int i = 0; i < 8; i++) begin
      if (late_left[i] > 0) begin
        late_left[i]--;
        lane_queue[i].push_back({2'b10, 32'h0});
        lane_queue[i].push_back({2'b10, 32'h0});
      end else begin
        logic [1:0] sync;
        sync = 2'b01;
        if (i == stuck_header_lane) begin
          sync = 2'b11;
        end else if (i == bad_header_lane && lane_blocks[i] >= bad_header_from && lane_blocks[i] < bad_header_from + bad_header_blocks) begin
          if (lane_blocks[i] == bad_header_from) begin
            bad_header_start_state = state;
          end
          sync = 2'b11;
          bad_headers_sent++;
        end
        lane_blocks[i]++;
        lane_queue[i].push_back({sync, scramble_word(i, flit[32*i +: 32])});
        lane_queue[i].push_back({2'b00, scramble_word(i, flit[256 + 32*i +: 32])});
      end
      lane_counted[i].push_back(1'b0);
      lane_counted[i].push_back(int'(counted) | ((i == 0) ? ack_due_mark << 1 : 0));
    end
    ack_due_mark = 0;
  endfunction

  function automatic void push_down_block();
    for (int i = 0; i < 8; i++) begin
      lane_queue[i].push_back({2'b10, 32'h0});
      lane_queue[i].push_back({2'b10, 32'h0});
      lane_counted[i].push_back(1'b0);
      lane_counted[i].push_back(1'b0);
    end
  endfunction

  function automatic logic [511:0] corrupt(logic [511:0] flit);
    logic [511:0] result;
    result = flit;
    result[corrupt_bit] = ~result[corrupt_bit];
    return result;
  endfunction

  function automatic bit take_tx_corruption(int kind);
    if (corrupt_tx_kind == kind && corrupt_tx_count > 0) begin
      corrupt_tx_count--;
      corrupted_tx++;
      note_failure();
      return 1;
    end
    return 0;
  endfunction

  // Link reset of this end
  function automatic void go_down(string reason);
    // The single init flit is sent in one training only, and the next follows the rules
    if (single_init && init_count > 0) begin
      single_init_flits = init_count;
      single_init = 0;
    end
    if (state != STATE_DOWN) begin
      progress($sformatf("host: link down (%s)", reason));
      link_went_down();
      purge_after_host_down();
      down_count++;
    end
    state = STATE_DOWN;
    down_since = $realtime;
    down_blocks = 0;
    command_queue.delete();
    response_queue.delete();
    response_release.delete();
    run_data.delete();
    run_left = 0;
    resending = 0;
    replay_requests_in.delete();
    answered_valid = 0;
    clear_replay();
    for (int t = 0; t < 64; t++) begin
      xlated[t] = 0;
    end
    rx_saw_down = 0;
  endfunction

  // Send init ends at a good idle flit, or 128 init flits after the first good init
  function automatic bit send_init_done();
    if (single_init) begin
      return rx_got_init_or_idle && !(single_init && init_count == 0);
    end
    return rx_got_idle || (rx_got_init && init_count - inits_at_good_init >= 128);
  endfunction

  // Training time-out, counted while every lane is locked
  function automatic void check_training_timeout();
    if (!timeout_on || !rx_locked || !(state == STATE_SEND_INIT || state == STATE_SEND_IDLE)) begin
      locked_since = -1.0;
      return;
    end
    if (locked_since < 0.0) begin
      locked_since = $realtime;
    end
    if ($realtime - locked_since >= timeout_cycles * core_period_ns) begin
      training_timeouts++;
      go_down("training time-out");
      timed_out = 1;
      locked_since = -1.0;
    end
  endfunction

  // First beat of an init flit on every lane, with one count
  function automatic bit is_init_beat(logic [255:0] beat);
    for (int i = 0; i < 8; i++) begin
      if (beat[32*i +: 32] != {8'h00, beat[23:16], 16'hA5C3}) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Pad every lane with link-down words up to the longest queue, so that all lanes stand level
  // before the skew blocks go in
  function automatic void even_lane_lag();
    int longest;
    longest = 0;
    for (int i = 0; i < 8; i++) begin
      longest = (lane_queue[i].size() > longest) ? lane_queue[i].size() : longest;
    end
    for (int i = 0; i < 8; i++) begin
      while (lane_queue[i].size() < longest) begin
        lane_queue[i].push_back({2'b10, 32'h0});
        lane_counted[i].push_back(1'b0);
      end
    end
  endfunction

  function automatic void enter_send_init();
    state = STATE_SEND_INIT;
    init_count = 0;
    tx_seq = 0;
    tx_acked = 0;
    tx_crc = '1;
    rx_next = 0;
    rx_committed = 0;
    rx_due = 0;
    rx_crc = '1;
    rx_discard = 0;
    run_types.delete();
    span_flits.delete();
    span_types.delete();
    ack_held = 0;
    ack_marked = 0;
    ack_due.delete();
    rx_got_init_or_idle = 0;
    rx_got_idle_or_control = 0;
    rx_got_init = 0;
    rx_got_idle = 0;
    tail_blocks = 0;
    timed_out = 0;
    send_init_ns = $realtime;
    for (int k = 0; k < 4; k++) begin
      credit_returned[k] = 0;
      credit_used[k] = 0;
      owed_added[k] = 0;
      owed_sent[k] = 0;
      block_used[k] = 0;
      block_returned[k] = 0;
    end
    if (exact_skew) begin
      even_lane_lag();
    end
    for (int i = 0; i < 8; i++) begin
      lane_blocks[i] = 0;
      late_left[i] = late_lock_blocks[i];
      for (int b = 0; b < lane_skew[i]; b++) begin
        lane_queue[i].push_back({2'b10, 32'h0});
        lane_queue[i].push_back({2'b10, 32'h0});
        lane_counted[i].push_back(1'b0);
        lane_counted[i].push_back(1'b0);
      end
    end
    progress("host: send init");
  endfunction

  // Host commands and responses offered to the block
  function automatic void queue_command(int opcode, int data_flits, int response_flits, int tag);
    logic [91:0] payload;
    command_id++;
    payload = '0;
    payload[91:88] = opcode[3:0];
    payload[87:82] = tag[5:0];
    payload[81:80] = data_flits[1:0];
    payload[79:16] = {8'h48, command_id[55:0]};
    payload[5:4] = response_flits[1:0];
    command_queue.push_back(payload);
  endfunction

  function automatic void queue_response(int code, int tag, int data_flits, real delay_ns, bit stray);
    logic [45:0] payload;
    response_id++;
    payload = '0;
    payload[45:42] = code[3:0];
    payload[41:36] = tag[5:0];
    payload[35:34] = data_flits[1:0];
    payload[33:0] = {stray, 1'b1, response_id[31:0]};
    response_queue.push_back(payload);
    response_release.push_back($realtime + delay_ns);
  endfunction

  function automatic void answer_afu_command(logic [91:0] payload);
    int tag;
    int plan;
    int flits;
    tag = payload[87:82];
    plan = payload[3:0];
    flits = payload[5:4];
    if ((plan == PLAN_PENDING_FIRST || plan == PLAN_XLATE_FIRST) && !xlated[tag]) begin
      xlated[tag] = 1;
      reissue_owed[tag]++;
      if (plan == PLAN_PENDING_FIRST) begin
        queue_response(CODE_PENDING, tag, 0, 0.0, 0);
        queue_response(CODE_XLATE_DONE, tag, 0, xlate_delay_ns, 0);
      end else begin
        queue_response(CODE_XLATE_DONE, tag, 0, 0.0, 0);
        queue_response(CODE_PENDING, tag, 0, xlate_delay_ns, 0);
      end
      return;
    end
    xlated[tag] = 0;
    queue_response(plan == PLAN_FAILED ? CODE_FAILED : CODE_DONE, tag, flits, 0.0, 0);
  endfunction

  function automatic logic [111:0] credit_slot();
    logic [111:0] slot;
    int amount;
    slot = '0;
    slot[111:108] = 4'd3;
    for (int k = 0; k < 4; k++) begin
      amount = owed_added[k] - owed_sent[k];
      if (amount > 255) begin
        amount = 255;
      end
      slot[8*k +: 8] = amount[7:0];
      owed_sent[k] += amount;
      block_returned[k] += amount;
    end
    return slot;
  endfunction

  function automatic bit credits_owed(int minimum);
    for (int k = 0; k < 4; k++) begin
      if (owed_added[k] - owed_sent[k] >= minimum) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void expect_data(stream_check beats, logic [63:0] id, int flits);
    for (int b = 0; b < 2 * flits; b++) begin
      beats.expect_item({256'h0, make_beat(id, b)});
    end
  endfunction


  // Control flit from the host queues; returns 0 when nothing is to be sent
  function automatic bit build_control(output logic [511:0] flit);
    int slots;
    int run;
    bit prefer_response;
    bit took;
    int outstanding;
    int run_limit;
    logic [91:0] command;
    logic [45:0] response;
    int flits;
    int code;
    flit = link_flit(KIND_CONTROL, 0, 0, 0, 0);
    slots = 0;
    run = 0;
    outstanding = 8'(tx_seq - tx_acked);
    run_limit = 8;
    if (fill_replay_buffer) begin
      run_limit = (127 - outstanding < 8) ? 127 - outstanding : 8;
    end
    if (run_limit < 0 || (!fill_replay_buffer && outstanding + 9 > 128)) begin
      return 0;
    end
    if (!credit_hold && (credits_owed(4) || (credits_owed(1) && ((command_queue.size() + response_queue.size()) > 0
                                                                   || $realtime - credit_sent_ns > 60.0)))) begin
      flit[111:0] = credit_slot();
      credit_sent_ns = $realtime;
      slots = 1;
    end
    prefer_response = tx_seq[0];
    while (slots < slots_per_flit) begin
      took = 0;
      for (int pass = 0; pass < 2 && !took; pass++) begin
        if ((prefer_response ^ pass[0]) && response_queue.size() > 0 && response_release[0] <= $realtime) begin
          response = response_queue[0];
          flits = response[35:34];
          code = response[45:42];
          if (credits_free(1) >= 1 && credits_free(3) >= flits && run + flits <= run_limit) begin
            response_queue.pop_front();
            response_release.pop_front();
            credit_used[1]++;
            credit_used[3] += flits;
            if (code == CODE_XLATE_DONE) begin
              block_returned[0]++;
            end
            if ((code == CODE_DONE || code == CODE_FAILED) && !response[33]) begin
              owed_added[0]++;
            end
            if (code == CODE_DONE || code == CODE_FAILED) begin
              host_to_afu_rsp.expect_item({466'h0, response});
              expect_data(host_to_afu_rsp_data, {30'h0, response[33:0]}, flits);
            end
            flit[112*slots +: 112] = {4'd2, 62'h0, response};
            run += flits;
            slots++;
            took = 1;
          end
        end else if (!(prefer_response ^ pass[0]) && command_queue.size() > 0 && enable_commands) begin
          command = command_queue[0];
          flits = command[81:80];
          if (credits_free(0) >= 1 && credits_free(2) >= flits && run + flits <= run_limit) begin
            command_queue.pop_front();
            credit_used[0]++;
            credit_used[2] += flits;
            host_to_afu_cmd.expect_item({420'h0, command});
            expect_data(host_to_afu_cmd_data, command[79:16], flits);
            flit[112*slots +: 112] = {4'd1, 16'h0, command};
            run += flits;
            slots++;
            took = 1;
          end
        end
      end
      if (!took) begin
        break;
      end
      prefer_response = !prefer_response;
    end
    if (slots == 0) begin
      return 0;
    end
    flit[455:452] = run[3:0];
    if (run == 8) begin
      full_runs_sent++;
    end
    begin
      int commands;
      bit command_data;
      bit response_data;
      commands = 0;
      command_data = 0;
      response_data = 0;
      for (int s = 0; s < slots; s++) begin
        if (flit[112*s+108 +: 4] == 4'd1) begin
          commands++;
          command_data |= flit[112*s+80 +: 2] != 0;
        end
        if (flit[112*s+108 +: 4] == 4'd2) begin
          response_data |= flit[112*s+34 +: 2] != 0;
        end
      end
      if (commands > max_commands_in_flit) begin
        max_commands_in_flit = commands;
      end
      if (command_data && response_data) begin
        mixed_sent++;
      end
    end
    run_data.delete();
    for (int s = 0; s < slots; s++) begin
      logic [111:0] slot;
      logic [63:0] id;
      slot = flit[112*s +: 112];
      if (slot[111:108] == 4'd1) begin
        id = slot[79:16];
        flits = slot[81:80];
      end else if (slot[111:108] == 4'd2) begin
        id = {30'h0, slot[33:0]};
        flits = slot[35:34];
      end else begin
        flits = 0;
      end
      for (int f = 0; f < flits; f++) begin
        run_data.push_back({make_beat(id, 2 * f + 1), make_beat(id, 2 * f)});
      end
    end
    return 1;
  endfunction

  // Control flit with slots chosen by the test. Dropped packets still get data flits, which nobody expects.
  function automatic logic [511:0] build_raw_control(logic [447:0] slots);
    logic [511:0] flit;
    logic [111:0] slot;
    logic [63:0] id;
    int run;
    int flits;
    int code;
    bit kept;
    flit = link_flit(KIND_CONTROL, 0, 0, 0, 0);
    flit[447:0] = slots;
    run = 0;
    run_data.delete();
    for (int s = 0; s < 4; s++) begin
      slot = slots[112*s +: 112];
      flits = 0;
      kept = 0;
      id = '0;
      if (slot[111:108] == 4'd1) begin
        id = slot[79:16];
        flits = slot[81:80];
        kept = flits != 3;
        credit_used[0]++;
        credit_used[2] += flits;
        if (kept) begin
          host_to_afu_cmd.expect_item({420'h0, slot[91:0]});
          expect_data(host_to_afu_cmd_data, id, flits);
        end
      end else if (slot[111:108] == 4'd2) begin
        id = {30'h0, slot[33:0]};
        flits = slot[35:34];
        code = slot[45:42];
        kept = (code == CODE_DONE || code == CODE_FAILED) && flits != 3;
        credit_used[1]++;
        credit_used[3] += flits;
        if (kept) begin
          host_to_afu_rsp.expect_item({466'h0, slot[45:0]});
          expect_data(host_to_afu_rsp_data, id, flits);
        end
      end
      for (int f = 0; f < flits; f++) begin
        run_data.push_back({make_beat(id, 2 * f + 1), make_beat(id, 2 * f)});
      end
      run += flits;
    end
    flit[455:452] = run[3:0];
    if (run == 8) begin
      full_runs_sent++;
    end
    return flit;
  endfunction

  // Store a numbered flit and send it
  function automatic void send_numbered(logic [511:0] body, bit is_data, int run, int due, bit fresh);
    logic [511:0] flit;
    flit = body;
    if (fresh) begin
      replay_flit[tx_seq] = body;
      replay_is_data[tx_seq] = is_data;
      replay_run[tx_seq] = run;
      replay_due[tx_seq] = due;
      tx_seq++;
    end
    span_closed = !is_data;
    if (is_data) begin
      tx_crc = crc_flit(tx_crc, flit);
      if (run_position == 2 && take_tx_corruption(2)) begin
        flit = corrupt(flit);
      end
    end else begin
      flit[463:456] = ack_value();
      flit = with_crc(flit, crc_flit(tx_crc, flit));
      tx_crc = '1;
      if (take_control_corruption(body, fresh)) begin
        flit = corrupt(flit);
        if (fresh) begin
          failed_to[failed_to.size() - 1] = tx_seq - 8'd1;
        end
      end else if (fresh) begin
        mark_ack_due();
      end
      span_start = fresh ? tx_seq : resend_pointer;
    end
    push_flit(flit, fresh);
  endfunction

  function automatic bit take_control_corruption(logic [511:0] flit, bit fresh);
    bit packet;
    bit command_credit;
    if (take_tx_corruption(1)) begin
      return 1;
    end
    if (!fresh) begin
      return 0;
    end
    packet = 0;
    command_credit = 0;
    for (int s = 0; s < 4; s++) begin
      packet |= flit[112*s+108 +: 4] == 4'd1 || flit[112*s+108 +: 4] == 4'd2;
      command_credit |= flit[112*s+108 +: 4] == 4'd3 && flit[112*s +: 8] != 0;
    end
    if (packet) begin
      return take_tx_corruption(7);
    end
    return command_credit && take_tx_corruption(8);
  endfunction

  function automatic void note_start_answer(logic [7:0] start);
    if (answered_valid && start == answered_seq && corrupted_tx == answered_corrupted
        && (!resending || resend_pointer == tx_seq) && span_closed) begin
      repeat_answers++;
      if (8'(tx_seq - start) == 8'd128) begin
        wrap_answers++;
        progress($sformatf("host: start row for %0d answers a repeat request, 128 below the block's next expected %0d",
                           start, tx_seq));
      end
    end
    answered_valid = 1;
    answered_seq = start;
    answered_corrupted = corrupted_tx;
  endfunction

  function automatic void mark_ack_due();
    if (ack_age_on && state == STATE_UP && tx_seq != ack_marked) begin
      ack_due_mark = int'(tx_seq) + 1;
      ack_marked = tx_seq;
    end
  endfunction

  function automatic void send_lone(logic [511:0] body, int kind);
    logic [511:0] flit;
    flit = body;
    flit[463:456] = ack_value();
    flit = with_crc(flit, crc_flit('1, flit));
    if (take_tx_corruption(kind)) begin
      flit = corrupt(flit);
      if (kind == 5) begin
        host_requests_dropped++;
      end
    end
    push_flit(flit, 0);
  endfunction

  function automatic void produce_up();
    logic [511:0] flit;
    logic [7:0] start;
    int due;

    // A row goes out whole, except that our own request row stops once discard has ended
    if (tx_row_left > 0 && tx_row_in_discard && !rx_discard) begin
      tx_row_left = 0;
    end
    if (tx_row_left > 0) begin
      send_row_flit();
      return;
    end

    if (run_left > 0) begin
      run_position++;
      run_left--;
      if (resending) begin
        flit = replay_flit[resend_pointer];
        if (!replay_is_data[resend_pointer]) begin
          fail("host: stored run holds a link flit");
        end
        resend_pointer++;
        send_numbered(flit, 1, 0, 0, 0);
      end else begin
        flit = run_data.pop_front();
        send_numbered(flit, 1, 0, run_left + 1, 1);
      end
      return;
    end

    // A request for a number that is neither stored nor the next new one is ignored
    while (replay_requests_in.size() > 0 && request_ready_ns[0] <= $realtime
           && 8'(tx_seq - replay_requests_in[0]) > 8'(tx_seq - tx_acked)) begin
      void'(replay_requests_in.pop_front());
      void'(request_ready_ns.pop_front());
      stale_requests_ignored++;
    end
    if (replay_requests_in.size() > 0 && request_ready_ns[0] <= $realtime) begin
      start = replay_requests_in.pop_front();
      void'(request_ready_ns.pop_front());
      due = (start == tx_seq || !replay_is_data[start]) ? 0 : replay_due[start];
      note_start_answer(start);
      start_row(KIND_REPLAY_START, start, due[3:0]);
      host_starts_sent++;
      send_row_flit();
      return;
    end

    if (resending) begin
      if (resend_pointer == tx_seq) begin
        resending = 0;
      end else begin
        flit = replay_flit[resend_pointer];
        if (replay_is_data[resend_pointer]) begin
          fail("host: replay lost its run");
        end
        run_left = replay_run[resend_pointer];
        run_position = 0;
        resend_pointer++;
        send_numbered(flit, 0, 0, 0, 0);
        return;
      end
    end

    if (rx_discard && $realtime >= request_next_ns) begin
      request_next_ns = $realtime + replay_timeout_cycles * core_period_ns;
      start_row(KIND_REPLAY_REQ, rx_committed, 0);
      tx_row_in_discard = 1;
      requested_seq.push_back(rx_committed);
      requested_ns.push_back($realtime);
      host_requests_sent++;
      send_row_flit();
      return;
    end

    if (stale_request_rows > 0 && !rx_discard) begin
      stale_request_rows--;
      stale_request_rows_sent++;
      start_row(KIND_REPLAY_REQ, rx_committed - 8'd64, 0);
      send_row_flit();
      return;
    end

    // The block takes the flit for a failed one, whatever its CRC
    if (lone_flits.size() > 0) begin
      send_lone(lone_flits.pop_front(), -1);
      note_failure();
      lone_flits_sent++;
      return;
    end

    if (image_commands.size() > 0 && 8'(tx_seq - tx_acked) + 9 <= 128 && credits_free(0) >= 1
        && credits_free(2) >= 2) begin
      send_image_command(image_commands.pop_front());
      return;
    end

    if (send_init_while_up) begin
      send_init_while_up = 0;
      push_flit(init_flit(8'h00), 0);
      return;
    end

    if (raw_controls.size() > 0 && 8'(tx_seq - tx_acked) + 9 <= 128) begin
      flit = build_raw_control(raw_controls.pop_front());
      raw_controls_sent++;
      run_left = flit[455:452];
      run_position = 0;
      send_numbered(flit, 0, run_left, 0, 1);
      return;
    end

    if (build_control(flit)) begin
      run_left = flit[455:452];
      run_position = 0;
      send_numbered(flit, 0, run_left, 0, 1);
      return;
    end

    flit = link_flit(KIND_IDLE, 0, 0, 0, 0);
    flit[463:456] = ack_value();
    flit = with_crc(flit, crc_flit(tx_crc, flit));
    tx_crc = '1;
    if (take_tx_corruption(3)) begin
      flit = corrupt(flit);
    end else begin
      mark_ack_due();
    end
    span_start = tx_seq;
    span_closed = 1;
    push_flit(flit, 0);
  endfunction

  function automatic void produce();
    logic [511:0] flit;
    if (rx_saw_down && state != STATE_DOWN) begin
      go_down("far end lost");
    end
    if (take_down) begin
      take_down = 0;
      go_down("taken down by the test");
    end
    check_training_timeout();
    case (state)
      STATE_DOWN: begin
        push_down_block();
        down_blocks++;
        if (enable && $realtime - down_since >= (timed_out ? 1024 : 256) * core_period_ns) begin
          enter_send_init();
        end
      end
      STATE_SEND_INIT: begin
        if (tail_blocks < 64) begin
          push_down_block();
          tail_blocks++;
        end else if (bad_inits_only) begin
          flit = init_flit(init_count[7:0]);
          init_count++;
          flit[300] = ~flit[300];
          push_flit(flit, 0);
        end else if (exact_inits > 0) begin
          if (init_count < exact_inits) begin
            flit = init_flit(init_count[7:0]);
            init_count++;
            flit[300] = ~flit[300];
            corrupted_tx++;
            push_flit(flit, 0);
          end else begin
            state = STATE_SEND_IDLE;
            training_idles = 0;
            progress("host: send idle");
          end
        end else if (send_init_done()) begin
          state = STATE_SEND_IDLE;
          progress("host: send idle");
        end else begin
          if (!(single_init && init_count > 0)) begin
            flit = init_flit(init_count[7:0]);
            init_count++;
            if (single_init && take_tx_corruption(4)) begin
              flit[300] = ~flit[300];
            end else if (!single_init && init_count >= 40 && init_count % 2 == 0 && take_tx_corruption(4)) begin
              flit = corrupt(flit);
            end
            if (init_count_error_lane >= 0) begin
              flit[32*init_count_error_lane + 23] = ~flit[32*init_count_error_lane + 23];
              init_count_errors++;
            end
            push_flit(flit, 0);
          end
        end
      end
      default: ;
    endcase
    if (state == STATE_SEND_IDLE) begin
      if (rx_got_idle_or_control) begin
        state = STATE_UP;
        up_count++;
        progress("host: link up");
      end else begin
        flit = link_flit(KIND_IDLE, 0, 0, 0, 0);
        flit = with_crc(flit, crc_flit(tx_crc, flit));
        if (corrupted_training_idles < corrupt_training_idles) begin
          corrupted_training_idles++;
          flit = corrupt(flit);
        end else if (training_idles < 8 && training_idle_mask[training_idles]) begin
          corrupted_training_idles++;
          flit = corrupt(flit);
        end
        training_idles++;
        push_flit(flit, 0);
      end
    end
    if (state == STATE_UP) begin
      produce_up();
    end
  endfunction

  // Receive PHY lanes of the block, driven towards the block's inputs
  longint rx_cycle = 0;
  logic [255:0] next_data;
  logic [15:0] next_header;
  logic [7:0] next_valid;

  initial begin
    for (int t = 0; t < 64; t++) begin
      xlated[t] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      credit_returned[k] = 0;
      credit_used[k] = 0;
      owed_added[k] = 0;
      owed_sent[k] = 0;
      block_used[k] = 0;
      block_returned[k] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      scrambler[i] = '1;
      descrambler[i] = '1;
      late_left[i] = 0;
    end
    lane_data = '0;
    lane_header = '0;
    lane_valid = '0;
    forever begin
      bit room;
      bit gap;
      int slack;
      int mark;
      logic [33:0] word;
      @(posedge phy_rx_clk);
      rx_cycle++;
      room = 1;
      for (int i = 0; i < 8; i++) begin
        if (lane_queue[i].size() >= 2 * lane_skew[i] + 4) begin
          room = 0;
        end
      end
      if (room) begin
        produce();
      end
      for (int i = 0; i < 8; i++) begin
        slack = lane_queue[i].size() - 2 * lane_skew[i];
        gap = (rx_cycle % 33) == lane_phase[i];
        if (lane_extra_gap[i] > 0 && ($urandom % 1000) < lane_extra_gap[i]) begin
          gap = 1;
        end
        if (gap && slack > 5) begin
          gap = 0;
        end
        if (lane_queue[i].size() > 0 && !gap) begin
          word = lane_queue[i].pop_front();
          mark = lane_counted[i].pop_front();
          if (mark[0] && i == 0) begin
            rx_pin_flits++;
          end
          if (mark > 1 && i == 0) begin
            ack_due_ns[(mark >> 1) - 1] = $realtime + drive_delay_ns;
            ack_due.push_back(8'((mark >> 1) - 1));
          end
          next_data[32*i +: 32] = word[31:0];
          next_header[2*i +: 2] = word[33:32];
          next_valid[i] = 1'b1;
        end else begin
          next_data[32*i +: 32] = $urandom;
          next_header[2*i +: 2] = 2'($urandom);
          next_valid[i] = 1'b0;
        end
      end
      #(drive_delay_ns);
      lane_data = next_data;
      lane_header = next_header;
      lane_valid = next_valid;
    end
  end

  // Received flits from the block. A number 1 to 128 below the committed one is a duplicate:
  // a replay start sent with 128 flits stored can name a number 128 below by the time it arrives.
  function automatic bit is_duplicate(logic [7:0] number);
    logic [7:0] distance;
    distance = rx_committed - number;
    return distance != 0 && distance <= 128;
  endfunction

  function automatic void enter_discard(string reason);
    progress($sformatf("host: receive discard (%s)", reason));
    rx_discard = 1;
    span_flits.delete();
    span_types.delete();
    request_next_ns = $realtime;
  endfunction

  function automatic void take_ack(logic [7:0] ack);
    logic [7:0] advance;
    real age;
    advance = ack - tx_acked;
    if (advance > 8'(tx_seq - tx_acked)) begin
      fail($sformatf("host: ack %0d outside %0d..%0d", ack, tx_acked, tx_seq));
      return;
    end
    tx_acked = ack;

    // Age of each acknowledgement made due by a closing flit that has reached the block
    while (ack_due.size() > 0 && 8'(ack - ack_due[0]) < 128) begin
      age = $realtime - ack_due_ns[ack_due[0]];
      ack_due.pop_front();
      ack_ages++;
      if (age > ack_age_max_ns) begin
        ack_age_max_ns = age;
      end
      if (age < ack_age_min_ns) begin
        ack_age_min_ns = age;
      end
      if (ack_age_limit_ns > 0.0 && age > ack_age_limit_ns) begin
        fail($sformatf("host: acknowledgement %0d arrived %0.1f ns after its closing flit, limit %0.1f ns",
                       ack, age, ack_age_limit_ns));
      end
    end
  endfunction

  function automatic void block_credit(int kind, int amount);
    block_used[kind] += amount;
    if (block_used[kind] > tx_credit_init[kind] + block_returned[kind]) begin
      fail($sformatf("host: block overran credit kind %0d (%0d used, %0d given)", kind,
                     block_used[kind], tx_credit_init[kind] + block_returned[kind]));
    end
  endfunction

  function automatic void commit_span();
    for (int i = 0; i < span_flits.size(); i++) begin
      if (span_types[i] == 0) begin
        afu_to_host_cmd_data.deliver(span_flits[i]);
        block_credit(2, 1);
        owed_added[2]++;
      end else begin
        afu_to_host_rsp_data.deliver(span_flits[i]);
        block_credit(3, 1);
        owed_added[3]++;
      end
    end
    span_flits.delete();
    span_types.delete();
  endfunction

  function automatic void take_slots(logic [511:0] flit, bit duplicate);
    logic [111:0] slot;
    int sum;
    int flits;
    sum = 0;
    run_types.delete();
    run_index = 0;
    for (int s = 0; s < 4; s++) begin
      slot = flit[112*s +: 112];
      case (slot[111:108])
        4'd0: check(slot == '0, "host: empty slot not zero");
        4'd1: begin
          flits = slot[81:80];
          check(slot[107:92] == '0, "host: command slot pad not zero");
          check(flits != 3, "host: command with reserved data_flits");
          sum += flits;
          for (int f = 0; f < flits; f++) begin
            run_types.push_back(0);
          end
          if (!duplicate) begin
            afu_to_host_cmd.deliver({420'h0, slot[91:0]});
            block_credit(0, 1);
            answer_afu_command(slot[91:0]);
          end
        end
        4'd2: begin
          flits = slot[35:34];
          check(slot[107:46] == '0, "host: response slot pad not zero");
          sum += flits;
          for (int f = 0; f < flits; f++) begin
            run_types.push_back(1);
          end
          if (!duplicate) begin
            afu_to_host_rsp.deliver({466'h0, slot[45:0]});
            block_credit(1, 1);
            owed_added[1]++;
          end
        end
        4'd3: begin
          check(slot[107:32] == '0, "host: credit slot pad not zero");
          if (!duplicate) begin
            for (int k = 0; k < 4; k++) begin
              credit_returned[k] += slot[8*k +: 8];
            end
          end
        end
        default: fail($sformatf("host: reserved slot type %0d", slot[111:108]));
      endcase
    end
    check(sum == flit[455:452], $sformatf("host: run %0d against slot data %0d", flit[455:452], sum));
    if (!duplicate && run_types.size() > 0 && run_types[0] != run_types[run_types.size() - 1]) begin
      mixed_received++;
    end
  endfunction

  function automatic void process_flit(logic [511:0] received);
    logic [511:0] flit;
    logic [3:0] kind;
    bit lone_good;
    bit span_good;
    bit duplicate;
    logic [7:0] number;
    bit row_done;
    flit = received;
    kind = flit[451:448];

    if ((receive_lag_max_ns > 0.0 || lagged_flits.size() > 0) && !lag_release) begin
      lagged_flits.push_back(received);
      lagged_ns.push_back($realtime);
      return;
    end

    if (state == STATE_DOWN) begin
      return;
    end

    // Corruption of the block's flits on their way in
    if (corrupt_rx_count > 0) begin
      if ((corrupt_rx_kind == 1 && rx_due == 0 && kind == KIND_CONTROL && !rx_discard && flit[455:452] != 0)
          || (corrupt_rx_kind == 2 && rx_due > 0 && !rx_discard && run_index == 1)
          || (corrupt_rx_kind == 5 && rx_due == 0 && !rx_discard && kind == KIND_REPLAY_REQ
              && flit[455:452] == ROW_FLITS - 1)
          || (corrupt_rx_kind == 4 && state == STATE_SEND_INIT && kind == KIND_INIT)) begin
        if (corrupt_rx_kind == 5) begin
          block_requests_dropped++;
          block_requests_seen++;
        end
        flit = corrupt(flit);
        corrupt_rx_count--;
        corrupted_rx++;
      end
    end

    if (state == STATE_SEND_INIT) begin
      lone_good = crc_flit('1, without_crc(flit)) == flit[511:476];
      if (lone_good && (kind == KIND_INIT || kind == KIND_IDLE)) begin
        if (!rx_got_init_or_idle && kind == KIND_IDLE) begin
          init_ended_by_idle++;
        end
        rx_got_init_or_idle = 1;
      end
      if (lone_good && kind == KIND_INIT && !rx_got_init) begin
        rx_got_init = 1;
        inits_at_good_init = init_count;
      end
      if (lone_good && kind == KIND_IDLE) begin
        rx_got_idle = 1;
      end
      return;
    end

    row_done = track_row(flit, rx_due > 0 && !rx_discard);

    if (rx_due > 0 && !rx_discard) begin
      number = rx_next;
      rx_next++;
      rx_due--;
      rx_crc = crc_flit(rx_crc, flit);
      if (flit == received) begin
        check_resent(number, flit, 1);
      end
      if (!is_duplicate(number)) begin
        if (run_index >= run_types.size()) begin
          fail("host: data flit beyond its run");
        end else begin
          span_flits.push_back(flit);
          span_types.push_back(run_types[run_index]);
          if (rx_replay_mode) begin
            rx_resent_flits++;
          end else if (state == STATE_UP) begin
            tx_pin_flits++;
          end
        end
      end
      run_index++;
      return;
    end

    lone_good = crc_flit('1, without_crc(flit)) == flit[511:476];

    // In discard only complete rows act; an init flit is ignored there
    if (rx_discard) begin
      if (row_done && kind == KIND_REPLAY_REQ) begin
        take_request(flit);
      end else if (row_done && kind == KIND_REPLAY_START) begin
        take_start(flit);
      end
      return;
    end

    case (kind)
      KIND_CONTROL, KIND_IDLE: begin
        span_good = crc_flit(rx_crc, without_crc(flit)) == flit[511:476];
        rx_crc = '1;
        if (!span_good) begin
          rx_crc_errors++;
          enter_discard("bad CRC");
          return;
        end
        commit_span();
        if (8'(rx_next - rx_committed) < 128) begin
          rx_committed = rx_next;
        end
        take_ack(flit[463:456]);
        if (kind == KIND_CONTROL) begin
          number = rx_next;
          rx_next++;
          duplicate = is_duplicate(number);
          check_resent(number, flit, 0);
          if (!duplicate) begin
            rx_committed = rx_next;
            rx_replay_mode = 0;
            if (state == STATE_UP) begin
              tx_pin_flits++;
            end
          end else begin
            rx_resent_flits++;
          end
          take_slots(flit, duplicate);
          rx_due = flit[455:452];
        end else begin
          check(flit[455:452] == 0 && flit[475:464] == 0, "host: idle flit with fields set");
        end
        if (state == STATE_SEND_IDLE) begin
          rx_got_idle_or_control = 1;
        end
      end
      KIND_INIT: begin
        if (lone_good && state == STATE_UP) begin
          rx_saw_down = 1;
        end
      end
      KIND_REPLAY_REQ: begin
        if (row_done) begin
          take_request(flit);
        end
      end
      KIND_REPLAY_START: begin
        if (row_done) begin
          take_start(flit);
        end
      end
      default: begin
        rx_reserved_kinds++;
        enter_discard($sformatf("reserved kind %0d", kind));
      end
    endcase
  endfunction

  // Rows of replay requests and replay starts
  function automatic void clear_replay();
    tx_row_left = 0;
    span_start = 0;
    rx_row_next = -1;
    request_ready_ns.delete();
    lagged_flits.delete();
    lagged_ns.delete();
  endfunction

  function automatic void start_row(logic [3:0] kind, logic [7:0] seq, logic [3:0] due);
    tx_row_kind = kind;
    tx_row_seq = seq;
    tx_row_due = due;
    tx_row_left = ROW_FLITS;
    tx_row_in_discard = 0;
  endfunction

  function automatic void note_failure();
    failed_from.push_back(span_start);
    failed_to.push_back(tx_seq);
    failed_ns.push_back($realtime);
  endfunction

  // Each row flit carries the current ack. An injected error goes into the first flit, which
  // breaks the row. The resend follows the last flit of a start row.
  function automatic void send_row_flit();
    int error_kind;
    tx_row_left--;
    error_kind = -1;
    if (tx_row_left == ROW_FLITS - 1) begin
      error_kind = (tx_row_kind == KIND_REPLAY_REQ) ? 5 : 6;
    end
    send_lone(link_flit(tx_row_kind, 4'(tx_row_left), 0, tx_row_seq, tx_row_due), error_kind);
    if (tx_row_left == 0 && tx_row_in_discard && request_repeat_max_ns > 0.0) begin
      request_next_ns = $realtime + request_repeat_min_ns
                      + ($urandom % 1000) * (request_repeat_max_ns - request_repeat_min_ns) / 1000.0;
    end
    if (tx_row_left == 0 && tx_row_kind == KIND_REPLAY_START) begin
      span_start = tx_row_seq;
      span_closed = 1;
      tx_crc = '1;
      resending = (tx_row_seq != tx_seq);
      resend_pointer = tx_row_seq;
      run_left = tx_row_due;
      run_position = 0;
    end
  endfunction

  // 1 at the last flit of a complete row: good lone flits of one kind, seq and due, with row
  // fields from ROW_FLITS - 1 down to 0 and nothing between them. Any other flit breaks the row.
  // The block never changes seq or due within a row, since it cuts a request row short when
  // its discard ends.
  function automatic bit track_row(logic [511:0] flit, bit is_data);
    logic [3:0] kind;
    logic [3:0] row;
    bit good;
    kind = flit[451:448];
    row = flit[455:452];
    good = !is_data && (kind == KIND_REPLAY_REQ || kind == KIND_REPLAY_START)
           && crc_flit('1, without_crc(flit)) == flit[511:476];
    if (good && rx_row_next >= 0 && row == rx_row_next && kind == rx_row_kind
        && (flit[471:464] != rx_row_seq || flit[475:472] != rx_row_due)) begin
      fail($sformatf("host: row of kind %0d changed from seq %0d due %0d to seq %0d due %0d at row %0d", kind,
                     rx_row_seq, rx_row_due, flit[471:464], flit[475:472], row));
    end
    if (good && row == ROW_FLITS - 1) begin
      rx_row_kind = kind;
      rx_row_seq = flit[471:464];
      rx_row_due = flit[475:472];
    end else if (!(good && rx_row_next >= 0 && row == rx_row_next && kind == rx_row_kind
                   && flit[471:464] == rx_row_seq && flit[475:472] == rx_row_due)) begin
      rx_row_next = -1;
      return 0;
    end
    if (row == 0) begin
      rx_row_next = -1;
      return 1;
    end
    rx_row_next = row - 1;
    return 0;
  endfunction

  function automatic void take_request(logic [511:0] flit);
    logic [7:0] seq;
    bit explained;
    seq = flit[471:464];
    block_requests_seen++;
    take_ack(flit[463:456]);
    if (check_request_rows) begin
      while (failed_ns.size() > 0 && $realtime - failed_ns[0] > 4000.0) begin
        void'(failed_ns.pop_front());
        void'(failed_from.pop_front());
        void'(failed_to.pop_front());
      end
      explained = 0;
      foreach (failed_from[i]) begin
        explained |= 8'(seq - failed_from[i]) <= 8'(failed_to[i] - failed_from[i]);
      end
      if (!explained) begin
        stray_request_rows++;
        fail($sformatf("host: replay request row for %0d, where none of our spans failed", seq));
      end
    end
    if (8'(tx_seq - seq) > 8'(tx_seq - tx_acked)) begin
      stale_requests_ignored++;
      return;
    end
    replay_requests_in.push_back(seq);
    request_ready_ns.push_back($realtime + ((answer_delay_max_ns > 0.0) ? ($urandom % 1000) * answer_delay_max_ns / 1000.0 : 0.0));
  endfunction

  function automatic void take_start(logic [511:0] flit);
    logic [7:0] seq;
    bit named;
    seq = flit[471:464];
    block_starts_seen++;
    if (check_start_rows) begin
      while (requested_ns.size() > 0 && $realtime - requested_ns[0] > 4000.0) begin
        void'(requested_ns.pop_front());
        void'(requested_seq.pop_front());
      end
      named = 0;
      foreach (requested_seq[i]) begin
        named |= requested_seq[i] == seq;
      end
      if (!named) begin
        unrequested_start_rows++;
        fail($sformatf("host: replay start row for %0d due %0d, which none of our request rows named",
                       seq, flit[475:472]));
      end
    end
    resync(flit);
  endfunction

  // Every arrival of a number after its first must carry the same contents. A control flit
  // is resent with a fresh ack and CRC.
  function automatic void check_resent(logic [7:0] number, logic [511:0] flit, bit is_data);
    logic [511:0] mask;
    string what;
    if (records_up_count != up_count) begin
      records_up_count = up_count;
      records_kept_to = rx_committed;
      for (int n = 0; n < 256; n++) begin
        first_valid[n] = 0;
      end
    end
    while (records_kept_to != rx_committed) begin
      first_valid[8'(records_kept_to + 8'd128)] = 0;
      records_kept_to++;
    end
    mask = '1;
    if (!is_data) begin
      mask[511:476] = '0;
      mask[463:456] = '0;
    end
    if (!first_valid[number]) begin
      first_flit[number] = flit;
      first_valid[number] = 1;
    end else begin
      resends_checked++;
      if ((flit & mask) != (first_flit[number] & mask)) begin
        what = is_data ? "data" : "control";
        fail($sformatf("host: flit %0d arrived again with other contents (%s, %h first, %h now)", number,
                       what, first_flit[number][127:0], flit[127:0]));
      end
    end
  endfunction

  // A command with one slot whose data flits hold link flit images, each with a CRC that is
  // good for it as a link flit. Its control flit fails on the line at its first send.
  function automatic logic [511:0] image_flit(int which, logic [7:0] number);
    logic [511:0] image;
    case (which)
      0: image = link_flit(KIND_REPLAY_START, 0, rx_committed, number, 0);
      1: begin
        image = link_flit(KIND_CONTROL, 0, rx_committed, 0, 0);
        image[111:0] = {4'd1, 16'h0, 4'd15, 6'd0, 2'd0, 64'hFA4E_FA4E_FA4E_FA4E, 16'h0};
      end
      default: return init_flit(8'h2A);
    endcase
    return with_crc(image, crc_flit('1, image));
  endfunction

  function automatic void send_image_command(int plan);
    logic [511:0] flit;
    logic [511:0] image;
    logic [91:0] command;
    int flits;
    flits = (plan == 0) ? 2 : 1;
    command_id++;
    command = '0;
    command[91:88] = 4'd1;
    command[87:82] = 6'(command_id);
    command[81:80] = 2'(flits);
    command[79:16] = {8'h49, 56'(command_id)};
    credit_used[0]++;
    credit_used[2] += flits;
    host_to_afu_cmd.expect_item({420'h0, command});
    run_data.delete();
    for (int f = 0; f < flits; f++) begin
      image = image_flit((plan == 0) ? f : 2, tx_seq);
      run_data.push_back(image);
      host_to_afu_cmd_data.expect_item({256'h0, image[255:0]});
      host_to_afu_cmd_data.expect_item({256'h0, image[511:256]});
    end
    flit = link_flit(KIND_CONTROL, 4'(flits), 0, 0, 0);
    flit[111:0] = {4'd1, 16'h0, command};
    run_left = flits;
    run_position = 0;
    corrupt_tx_kind = 1;
    corrupt_tx_count = 1;
    send_numbered(flit, 0, run_left, 0, 1);
    image_commands_sent++;
  endfunction

  // Flits held back by the receive lag are processed in order once they are old enough
  initial begin
    forever begin
      @(negedge phy_tx_clk);
      if (receive_lag_max_ns > 0.0 && $realtime >= lag_change_ns) begin
        lag_change_ns = $realtime + 400.0;
        receive_lag_ns = receive_lag_min_ns + ($urandom % 1000) * (receive_lag_max_ns - receive_lag_min_ns) / 1000.0;
      end
      if (lagged_flits.size() > lagged_most) begin
        lagged_most = lagged_flits.size();
      end
      while (lagged_flits.size() > 0 && (receive_lag_max_ns == 0.0 || $realtime - lagged_ns[0] >= receive_lag_ns)) begin
        lag_release = 1;
        process_flit(lagged_flits.pop_front());
        lag_release = 0;
        void'(lagged_ns.pop_front());
      end
    end
  end

  function automatic void resync(logic [511:0] flit);
    int due;
    rx_discard = 0;
    span_flits.delete();
    span_types.delete();
    rx_crc = '1;
    rx_next = flit[471:464];
    due = flit[475:472];
    rx_due = due;
    rx_replay_mode = 1;

    // A start for a committed number resends only duplicates, whose run is no longer ours
    if (due > 0 && !is_duplicate(rx_next)) begin
      if (due > run_types.size()) begin
        fail($sformatf("host: replay start due %0d beyond the run of %0d", due, run_types.size()));
        rx_due = 0;
      end else begin
        run_index = run_types.size() - due;
      end
    end
    take_ack(flit[463:456]);
  endfunction

  // Transmit lanes of the block
  logic [1:0] header_of[8];
  logic [31:0] word_of[8];
  logic [255:0] received_beat;

  initial begin
    forever begin
      logic [1:0] header;
      bit lanes_agree;
      @(negedge phy_tx_clk);
      if (monitor_off) begin
        continue;
      end
      if (!phy_tx_rst_n) begin
        // After the first edge in reset every lane shows a link-down or empty cycle with data bits 0
        reset_edges++;
        if (reset_edges > 2) begin
          reset_headers_checked++;
          for (int i = 0; i < 8; i++) begin
            if (!(block_lane_header[2*i +: 2] inside {2'b10, 2'b11}) || block_lane_data[32*i +: 32] !== 32'h0) begin
              fail($sformatf("host: lane %0d sends header %b data %h in phy_tx_rst_n", i,
                             block_lane_header[2*i +: 2], block_lane_data[32*i +: 32]));
              break;
            end
          end
        end
        tx_cycles_after_reset = 0;
        tx_cycles_since_empty = 0;
        down_run = 0;
        rx_have_beat0 = 0;
        continue;
      end
      reset_edges = 0;
      tx_cycles_after_reset++;
      lanes_agree = 1;
      for (int i = 0; i < 8; i++) begin
        header_of[i] = block_lane_header[2*i +: 2];
        if (header_of[i] !== header_of[0]) begin
          lanes_agree = 0;
        end
      end
      header = header_of[0];
      if (!lanes_agree) begin
        if (state == STATE_UP) begin
          fail($sformatf("host: block transmit lanes disagree on the header %h", block_lane_header));
        end
        header = 2'b10;
      end

      // Transmit cadence
      if (header == 2'b11) begin
        if (state == STATE_UP && !cadence_relaxed && tx_cycles_since_empty != 32 && cadence_suspect == 0) begin
          cadence_suspect = 64;
          cadence_gap = tx_cycles_since_empty + 1;
        end
        cadence_checks++;
        tx_cycles_since_empty = 0;
        for (int i = 0; i < 8; i++) begin
          if (block_lane_data[32*i +: 32] !== 32'h0) begin
            fail("host: empty cycle with data bits set");
            break;
          end
        end
      end else begin
        tx_cycles_since_empty++;
        if (tx_cycles_since_empty > 32 && tx_cycles_after_reset > 40) begin
          fail($sformatf("host: no empty cycle in %0d transmit cycles", tx_cycles_since_empty));
          tx_cycles_since_empty = 0;
        end
      end

      // A cadence break counts only when no link-down header follows it
      if (cadence_suspect > 0) begin
        if (header == 2'b10 || state != STATE_UP) begin
          cadence_suspect = 0;
        end else begin
          cadence_suspect--;
          if (cadence_suspect == 0) begin
            fail($sformatf("host: transmit empty cycle after %0d cycles while up", cadence_gap));
          end
        end
      end

      // Link-down headers
      if (header == 2'b10) begin
        down_words_checked++;
        for (int i = 0; i < 8; i++) begin
          if (header_of[i] == 2'b10 && block_lane_data[32*i +: 32] !== 32'h0) begin
            fail($sformatf("host: lane %0d sends a link-down header with data bits set", i));
            break;
          end
        end
        down_run++;
        rx_have_beat0 = 0;
        rx_bad_blocks++;
        if (rx_bad_blocks >= 32 && rx_locked) begin
          rx_locked = 0;
          rx_good_blocks = 0;
          if (state == STATE_SEND_IDLE || state == STATE_UP) begin
            rx_saw_down = 1;
          end
        end
      end else if (header != 2'b11) begin
        if (down_run > 0) begin
          last_down_run = down_run;
          down_runs_checked++;
          if (down_run < 128) begin
            fail($sformatf("host: link-down headers for %0d cycles, under 64 blocks", down_run));
          end
          down_run = 0;
        end
      end

      if (header == 2'b01 || header == 2'b00) begin
        for (int i = 0; i < 8; i++) begin
          word_of[i] = descramble_word(i, block_lane_data[32*i +: 32]);
        end
      end
      if (header == 2'b01) begin
        if (rx_have_beat0) begin
          rx_good_blocks = 0;
          if (rx_locked && state == STATE_UP) begin
            fail("host: first word without its second word");
          end
        end
        for (int i = 0; i < 8; i++) begin
          rx_beat0[32*i +: 32] = word_of[i];
        end
        rx_have_beat0 = 1;
      end else if (header == 2'b00) begin
        if (rx_have_beat0) begin
          for (int i = 0; i < 8; i++) begin
            received_beat[32*i +: 32] = word_of[i];
          end
          rx_have_beat0 = 0;
          rx_window_blocks++;
          if (rx_window_blocks >= 64) begin
            rx_window_blocks = 0;
            rx_bad_blocks = 0;
          end
          if (!rx_locked) begin
            rx_good_blocks++;
            if (rx_good_blocks >= lock_good_blocks) begin
              rx_locked = 1;
              rx_bad_blocks = 0;
            end
          end else begin
            if (!rx_aligned && (early_lock || is_init_beat(rx_beat0))) begin
              rx_aligned = 1;
            end
            if (rx_aligned) begin
              process_flit({received_beat, rx_beat0});
            end
          end
        end else begin
          rx_good_blocks = 0;
          if (rx_locked && state == STATE_UP) begin
            fail("host: second word without its first word");
          end
        end
      end

      // Receive lanes held out of lock while down
      if (state == STATE_DOWN && !early_lock) begin
        rx_locked = 0;
        rx_good_blocks = 0;
        rx_aligned = 0;
      end
    end
  end

endmodule
