// Shared bench state, link format helpers and scoreboards
package bench_pkg;

  localparam logic [3:0] KIND_CONTROL = 4'd1;
  localparam logic [3:0] KIND_IDLE = 4'd2;
  localparam logic [3:0] KIND_INIT = 4'd3;
  localparam logic [3:0] KIND_REPLAY_REQ = 4'd4;
  localparam logic [3:0] KIND_REPLAY_START = 4'd5;

  localparam logic [35:0] CRC_GENERATOR = 36'hB8E4DD5C3;

  localparam int STATE_DOWN = 0;
  localparam int STATE_SEND_INIT = 1;
  localparam int STATE_SEND_IDLE = 2;
  localparam int STATE_UP = 3;

  localparam int CODE_DONE = 0;
  localparam int CODE_FAILED = 1;
  localparam int CODE_PENDING = 2;
  localparam int CODE_XLATE_DONE = 3;
  localparam int CODE_REISSUE = 4;

  // Host answer plans, carried in an AFU command's flags[3:0]
  localparam int PLAN_DONE = 0;
  localparam int PLAN_FAILED = 1;
  localparam int PLAN_PENDING_FIRST = 2;
  localparam int PLAN_XLATE_FIRST = 3;

  // Run bookkeeping
  int errors = 0;
  int checks = 0;
  int epoch = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("BENCH FAIL %0t %s", $time, message);
    end
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  function automatic void progress(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // Link down seen by either end: items sent before it may be lost
  function automatic void link_went_down();
    epoch++;
  endfunction

  // CRC register over one flit, bit 0 of beat 0 first
  function automatic logic [35:0] crc_flit(logic [35:0] state, logic [511:0] flit);
    logic [35:0] register;
    logic feedback;
    register = state;
    for (int i = 0; i < 512; i++) begin
      feedback = register[35] ^ flit[i];
      register = {register[34:0], 1'b0};
      if (feedback) begin
        register = register ^ CRC_GENERATOR;
      end
    end
    return register;
  endfunction

  function automatic logic [511:0] with_crc(logic [511:0] flit, logic [35:0] crc);
    logic [511:0] result;
    result = flit;
    result[511:476] = crc;
    return result;
  endfunction

  function automatic logic [511:0] without_crc(logic [511:0] flit);
    logic [511:0] result;
    result = flit;
    result[511:476] = '0;
    return result;
  endfunction

  function automatic logic [511:0] link_flit(logic [3:0] kind, logic [3:0] run, logic [7:0] ack,
                                             logic [7:0] seq, logic [3:0] due);
    logic [511:0] flit;
    flit = '0;
    flit[451:448] = kind;
    flit[455:452] = run;
    flit[463:456] = ack;
    flit[471:464] = seq;
    flit[475:472] = due;
    return flit;
  endfunction

  function automatic logic [511:0] init_flit(logic [7:0] count);
    logic [511:0] flit;
    flit = '0;
    for (int w = 0; w < 14; w++) begin
      flit[32*w +: 32] = {8'h00, count, 16'hA5C3};
    end
    flit[451:448] = KIND_INIT;
    flit[471:464] = count;
    return with_crc(flit, crc_flit('1, flit));
  endfunction

  // Unique data beat of a packet
  function automatic logic [255:0] make_beat(logic [63:0] id, int index);
    logic [31:0] marker;
    marker = 32'hDA7A0000 | index;
    return {id ^ 64'h5A5A_C3C3_0F0F_9696, marker, ~marker, id, {id[31:0], marker} ^ 64'hFEED_F00D_0BAD_CAFE};
  endfunction

  // In-order, exactly-once stream check; items sent before a link down may be lost
  class stream_check;
    string name;
    logic [511:0] values[$];
    int epochs[$];
    int delivered;
    int lost;

    function new(string stream_name);
      name = stream_name;
      delivered = 0;
      lost = 0;
    endfunction

    function void expect_item(logic [511:0] value);
      values.push_back(value);
      epochs.push_back(epoch);
    endfunction

    function void deliver(logic [511:0] value);
      int found;
      found = -1;
      checks++;
      for (int i = 0; i < values.size(); i++) begin
        if (values[i] == value) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("%s: unexpected or duplicate item %h", name, value));
        return;
      end
      for (int i = 0; i < found; i++) begin
        if (epochs[0] >= epoch) begin
          fail($sformatf("%s: item %h skipped without a link down", name, values[0][127:0]));
        end
        lost++;
        values.pop_front();
        epochs.pop_front();
      end
      values.pop_front();
      epochs.pop_front();
      delivered++;
    endfunction

    // Items of the current epoch must all have arrived
    function int outstanding();
      int count;
      count = 0;
      for (int i = 0; i < values.size(); i++) begin
        if (epochs[i] >= epoch) begin
          count++;
        end
      end
      return count;
    endfunction

    // A link down empties every queue of the block, so nothing sent before it may arrive later
    function void purge();
      lost += values.size();
      values.delete();
      epochs.delete();
    endfunction

    function void finish();
      int count;
      count = outstanding();
      if (count != 0) begin
        fail($sformatf("%s: %0d items never delivered, first %h", name, count, values[0][127:0]));
      end
    endfunction
  endclass

  stream_check host_to_afu_cmd = new("host-to-AFU commands");
  stream_check host_to_afu_cmd_data = new("host-to-AFU command data");
  stream_check host_to_afu_rsp = new("host-to-AFU responses");
  stream_check host_to_afu_rsp_data = new("host-to-AFU response data");
  stream_check afu_to_host_cmd = new("AFU-to-host commands");
  stream_check afu_to_host_cmd_data = new("AFU-to-host command data");
  stream_check afu_to_host_rsp = new("AFU-to-host responses");
  stream_check afu_to_host_rsp_data = new("AFU-to-host response data");

  function automatic void finish_streams();
    host_to_afu_cmd.finish();
    host_to_afu_cmd_data.finish();
    host_to_afu_rsp.finish();
    host_to_afu_rsp_data.finish();
    afu_to_host_cmd.finish();
    afu_to_host_cmd_data.finish();
    afu_to_host_rsp.finish();
    afu_to_host_rsp_data.finish();
  endfunction

  // Host link down: nothing queued before it may reach either end afterwards
  function automatic void purge_after_host_down();
    host_to_afu_cmd.purge();
    host_to_afu_cmd_data.purge();
    host_to_afu_rsp.purge();
    host_to_afu_rsp_data.purge();
    afu_to_host_cmd.purge();
    afu_to_host_cmd_data.purge();
    afu_to_host_rsp.purge();
    afu_to_host_rsp_data.purge();
  endfunction

  // afu_rx_link_up fall: the receive queues are empty from here on. Items
  // towards the host may still leave the transmit FIFO until the host sees
  // the link go down.
  function automatic void purge_after_afu_fall();
    host_to_afu_cmd.purge();
    host_to_afu_cmd_data.purge();
    host_to_afu_rsp.purge();
    host_to_afu_rsp_data.purge();
  endfunction

  function automatic int streams_lost();
    return host_to_afu_cmd.lost + host_to_afu_cmd_data.lost + host_to_afu_rsp.lost + host_to_afu_rsp_data.lost
         + afu_to_host_cmd.lost + afu_to_host_cmd_data.lost + afu_to_host_rsp.lost + afu_to_host_rsp_data.lost;
  endfunction

  function automatic int streams_outstanding();
    return host_to_afu_cmd.outstanding() + host_to_afu_cmd_data.outstanding()
         + host_to_afu_rsp.outstanding() + host_to_afu_rsp_data.outstanding()
         + afu_to_host_cmd.outstanding() + afu_to_host_cmd_data.outstanding()
         + afu_to_host_rsp.outstanding() + afu_to_host_rsp_data.outstanding();
  endfunction

  // Tags the host answered with translation pending, owed a reissue
  int reissue_owed[64];
  int reissues_seen = 0;

endpackage
