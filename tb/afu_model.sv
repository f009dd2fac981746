// Attached function unit on the AFU ports
module afu_model
  import bench_pkg::*;
(
  input  logic         afu_clk,
  input  logic         behind_reset,
  input  logic         link_up,
  input  logic         rx_cmd_valid,
  output logic         rx_cmd_ready,
  input  logic [91:0]  rx_cmd_payload,
  input  logic         rx_rsp_valid,
  output logic         rx_rsp_ready,
  input  logic [45:0]  rx_rsp_payload,
  input  logic         rx_data_valid,
  output logic         rx_data_ready,
  input  logic         rx_data_owner,
  input  logic [255:0] rx_data_payload,
  output logic         tx_cmd_valid,
  input  logic         tx_cmd_ready,
  output logic [91:0]  tx_cmd_payload,
  output logic         tx_rsp_valid,
  input  logic         tx_rsp_ready,
  output logic [45:0]  tx_rsp_payload,
  output logic         tx_data_valid,
  output logic         tx_data_owner,
  input  logic [1:0]   tx_data_ready,
  output logic [255:0] tx_data_payload
);

  real drive_delay_ns = 0.1;

  // Test settings
  int cmd_ready_percent = 100;
  int rsp_ready_percent = 100;
  int data_ready_percent = 100;
  bit cmd_stop = 0;
  bit rsp_stop = 0;
  bit data_stop = 0;
  bit hold_mid_packet = 0;
  int data_order = 0;
  real data_lag_ns = 0.0;
  int probe = 0;
  bit judge = 0;

  // Tags and queues
  bit tag_busy[64];
  logic [91:0] tag_payload[64];
  logic [91:0] cmd_queue[$];
  logic [255:0] cmd_beats[$];
  real cmd_beat_release[$];
  logic [45:0] rsp_queue[$];
  logic [255:0] rsp_beats[$];
  bit offering_data = 0;
  longint command_id = 0;
  longint response_id = 0;
  int next_tag = 0;

  // Counters read by the tests
  int commands_sent = 0;
  int commands_done = 0;
  int reissues = 0;
  int responses_sent = 0;
  int host_commands_taken = 0;
  int host_responses_taken = 0;
  int data_beats_taken = 0;

  // Set between the two beats of a receive flit. A link fall drops the rest of a cut flit, so
  // it is cleared there, and a count of beats would have the wrong parity from then on.
  bit mid_flit = 0;

  int accepted_in_reset = 0;
  int link_up_checks = 0;
  int link_falls = 0;
  int probes_refused = 0;
  bit probing = 0;
  int holds_checked = 0;
  int owner_switches = 0;
  int lagged_commands = 0;
  int falls_mid_flit = 0;

  // A command offered from the link-down cycles on: refused in the first cycle of link up and
  // taken in the second, counted in up_edges (edges that end a cycle with link_up high)
  bit early_offer = 0;
  int up_edges = 0;
  int early_refused_first = 0;
  int early_taken_edge = 0;

  function automatic int tags_busy();
    int count;
    count = 0;
    for (int t = 0; t < 64; t++) begin
      count += tag_busy[t];
    end
    return count;
  endfunction

  // With a data lag, command data waits until its command has been taken
  localparam real HELD_BACK = 1.0e15;

  function automatic void queue_beats(bit owner, logic [63:0] id, int flits);
    for (int b = 0; b < 2 * flits; b++) begin
      if (owner) begin
        rsp_beats.push_back(make_beat(id, b));
      end else begin
        cmd_beats.push_back(make_beat(id, b));
        cmd_beat_release.push_back(data_lag_ns > 0.0 ? HELD_BACK : 0.0);
      end
    end
  endfunction

  function automatic void release_beats(logic [63:0] id);
    bit any;
    any = 0;
    for (int i = 0; i < cmd_beats.size(); i++) begin
      if (cmd_beat_release[i] == HELD_BACK && cmd_beats[i][127:64] == id) begin
        cmd_beat_release[i] = $realtime + data_lag_ns;
        any = 1;
      end
    end
    if (any) begin
      lagged_commands++;
    end
  endfunction

  function automatic bit command_beat_ready();
    return cmd_beats.size() > 0 && cmd_beat_release[0] <= $realtime;
  endfunction

  function automatic void expect_flits(stream_check flits_check, logic [63:0] id, int flits);
    for (int f = 0; f < flits; f++) begin
      flits_check.expect_item({make_beat(id, 2 * f + 1), make_beat(id, 2 * f)});
    end
  endfunction

  // A new command on a free tag; returns 0 when every tag is busy
  function automatic bit queue_command(int opcode, int data_flits, int plan, int response_flits,
                                       bit while_down = 0);
    logic [91:0] payload;
    int tag;
    tag = -1;
    for (int k = 0; k < 64; k++) begin
      if (!tag_busy[(next_tag + k) % 64]) begin
        tag = (next_tag + k) % 64;
        break;
      end
    end
    if (tag < 0 || (!link_up && !while_down)) begin
      return 0;
    end
    next_tag = (tag + 1) % 64;
    command_id++;
    payload = '0;
    payload[91:88] = opcode[3:0];
    payload[87:82] = tag[5:0];
    payload[81:80] = data_flits[1:0];
    payload[79:16] = {8'h41, command_id[55:0]};
    payload[5:4] = response_flits[1:0];
    payload[3:0] = plan[3:0];
    tag_busy[tag] = 1;
    tag_payload[tag] = payload;
    cmd_queue.push_back(payload);
    queue_beats(0, payload[79:16], data_flits);
    return 1;
  endfunction

  // A response with the reserved data_flits value, dropped by the block with its six beats
  function automatic void queue_bad_response();
    logic [45:0] payload;
    response_id++;
    payload = '0;
    payload[45:42] = CODE_DONE;
    payload[41:36] = 6'd62;
    payload[35:34] = 2'd3;
    payload[33:0] = {2'b01, response_id[31:0]};
    rsp_queue.push_back(payload);
    queue_beats(1, {30'h0, payload[33:0]}, 3);
  endfunction

  // Two commands on one free tag, back to back: the second finds the tag issued and is refused,
  // and its data beats are dropped by its length. Flag bit 15 marks the refused one.
  function automatic bit queue_refused_pair(int data_flits);
    logic [91:0] payload;
    if (!queue_command(1, data_flits, PLAN_DONE, 0)) begin
      return 0;
    end
    command_id++;
    payload = cmd_queue[cmd_queue.size() - 1];
    payload[79:16] = {8'h43, command_id[55:0]};
    payload[15] = 1'b1;
    cmd_queue.push_back(payload);
    queue_beats(0, payload[79:16], data_flits);
    return 1;
  endfunction

  // A command with the reserved data_flits value, dropped by the block with its six beats
  function automatic void queue_bad_command();
    logic [91:0] payload;
    command_id++;
    payload = '0;
    payload[87:82] = 6'd63;
    payload[81:80] = 2'd3;
    payload[79:16] = {8'h42, command_id[55:0]};
    cmd_queue.push_back(payload);
    queue_beats(0, payload[79:16], 3);
  endfunction

  function automatic void abandon();
    cmd_queue.delete();
    cmd_beats.delete();
    cmd_beat_release.delete();
    rsp_queue.delete();
    rsp_beats.delete();
    offering_data = 0;
    for (int t = 0; t < 64; t++) begin
      tag_busy[t] = 0;
      reissue_owed[t] = 0;
    end
  endfunction

  function automatic void answer_host_command(logic [91:0] command);
    logic [45:0] payload;
    int flits;
    response_id++;
    flits = command[5:4];
    payload = '0;
    payload[45:42] = CODE_DONE;
    payload[41:36] = command[87:82];
    payload[35:34] = flits[1:0];
    payload[33:0] = {2'b01, response_id[31:0]};
    rsp_queue.push_back(payload);
    queue_beats(1, {30'h0, payload[33:0]}, flits);
  endfunction

  function automatic void take_response(logic [45:0] payload);
    int tag;
    int code;
    tag = payload[41:36];
    code = payload[45:42];
    if (code == CODE_REISSUE) begin
      check(tag_busy[tag], $sformatf("AFU: reissue for free tag %0d", tag));
      check(reissue_owed[tag] > 0, $sformatf("AFU: reissue for tag %0d the host never delayed", tag));
      if (reissue_owed[tag] > 0) begin
        reissue_owed[tag]--;
      end
      reissues++;
      reissues_seen++;
      cmd_queue.push_back(tag_payload[tag]);
      queue_beats(0, tag_payload[tag][79:16], tag_payload[tag][81:80]);
      return;
    end
    host_to_afu_rsp.deliver({466'h0, payload});
    check(code == CODE_DONE || code == CODE_FAILED, $sformatf("AFU: response code %0d", code));
    if (payload[33]) begin
      return;
    end
    check(tag_busy[tag], $sformatf("AFU: response for free tag %0d", tag));
    check(reissue_owed[tag] == 0, $sformatf("AFU: tag %0d completed while owed a reissue", tag));
    tag_busy[tag] = 0;
    commands_done++;
  endfunction

  // Block outputs, taken half a cycle before the edge that acts on them
  logic sampled_link_up = 0;
  logic sampled_rx_cmd_valid = 0;
  logic [91:0] sampled_rx_cmd_payload;
  logic sampled_rx_rsp_valid = 0;
  logic [45:0] sampled_rx_rsp_payload;
  logic sampled_rx_data_valid = 0;
  logic sampled_rx_data_owner;
  logic [255:0] sampled_rx_data_payload;
  logic sampled_tx_cmd_ready = 0;
  logic sampled_tx_rsp_ready = 0;
  logic [1:0] sampled_tx_data_ready = 0;
  logic sampled_behind_reset = 0;

  always @(negedge afu_clk) begin
    sampled_link_up = link_up;
    sampled_rx_cmd_valid = rx_cmd_valid;
    sampled_rx_cmd_payload = rx_cmd_payload;
    sampled_rx_rsp_valid = rx_rsp_valid;
    sampled_rx_rsp_payload = rx_rsp_payload;
    sampled_rx_data_valid = rx_data_valid;
    sampled_rx_data_owner = rx_data_owner;
    sampled_rx_data_payload = rx_data_payload;
    sampled_tx_cmd_ready = tx_cmd_ready;
    sampled_tx_rsp_ready = tx_rsp_ready;
    sampled_tx_data_ready = tx_data_ready;
    sampled_behind_reset = behind_reset;
  end

  // Next outputs, driven a little after the edge so that the block samples them one cycle later
  logic next_tx_cmd_valid = 0;
  logic [91:0] next_tx_cmd_payload = '0;
  logic next_tx_rsp_valid = 0;
  logic [45:0] next_tx_rsp_payload = '0;
  logic next_tx_data_valid = 0;
  logic next_tx_data_owner = 0;
  logic [255:0] next_tx_data_payload = '0;
  logic next_rx_cmd_ready = 0;
  logic next_rx_rsp_ready = 0;
  logic next_rx_data_ready = 0;

  always @(posedge afu_clk) begin
    #(drive_delay_ns);
    tx_cmd_valid = next_tx_cmd_valid;
    tx_cmd_payload = next_tx_cmd_payload;
    tx_rsp_valid = next_tx_rsp_valid;
    tx_rsp_payload = next_tx_rsp_payload;
    tx_data_valid = next_tx_data_valid;
    tx_data_owner = next_tx_data_owner;
    tx_data_payload = next_tx_data_payload;
    rx_cmd_ready = next_rx_cmd_ready;
    rx_rsp_ready = next_rx_rsp_ready;
    rx_data_ready = next_rx_data_ready;
  end

  // The ready outputs must not follow valid, owner or payload within a cycle. Between edges the
  // inputs are inverted for 50 ps and put back, and every ready must stay as it was.
  int ready_probes = 0;
  bit ready_probe_on = 1;

  always @(posedge afu_clk) begin
    logic [3:0] ready_before;
    logic saved_cmd_valid;
    logic [91:0] saved_cmd_payload;
    logic saved_rsp_valid;
    logic [45:0] saved_rsp_payload;
    logic saved_data_valid;
    logic saved_data_owner;
    logic [255:0] saved_data_payload;
    #(drive_delay_ns + 0.2);
    if (!behind_reset && ready_probe_on) begin
      ready_before = {tx_cmd_ready, tx_rsp_ready, tx_data_ready};
      saved_cmd_valid = tx_cmd_valid;
      saved_cmd_payload = tx_cmd_payload;
      saved_rsp_valid = tx_rsp_valid;
      saved_rsp_payload = tx_rsp_payload;
      saved_data_valid = tx_data_valid;
      saved_data_owner = tx_data_owner;
      saved_data_payload = tx_data_payload;
      tx_cmd_valid = ~saved_cmd_valid;
      tx_cmd_payload = ~saved_cmd_payload;
      tx_rsp_valid = ~saved_rsp_valid;
      tx_rsp_payload = ~saved_rsp_payload;
      tx_data_valid = ~saved_data_valid;
      tx_data_owner = ~saved_data_owner;
      tx_data_payload = ~saved_data_payload;
      #0.05;
      if (!behind_reset) begin
        ready_probes++;
        if ({tx_cmd_ready, tx_rsp_ready, tx_data_ready} !== ready_before) begin
          fail($sformatf("AFU: ready outputs %b changed to %b with valid, owner and payload inverted",
                         ready_before, {tx_cmd_ready, tx_rsp_ready, tx_data_ready}));
        end
      end
      tx_cmd_valid = saved_cmd_valid;
      tx_cmd_payload = saved_cmd_payload;
      tx_rsp_valid = saved_rsp_valid;
      tx_rsp_payload = saved_rsp_payload;
      tx_data_valid = saved_data_valid;
      tx_data_owner = saved_data_owner;
      tx_data_payload = saved_data_payload;
    end
  end

  logic link_before = 0;

  // Offers of the previous edge that were not taken
  logic waiting_cmd = 0;
  logic [91:0] waiting_cmd_payload;
  logic waiting_rsp = 0;
  logic [45:0] waiting_rsp_payload;
  logic waiting_data = 0;
  logic [256:0] waiting_data_payload;
  logic [91:0] probe_payload = {4'hF, 6'd0, 2'd0, 64'hDEAD_0000_0000_0001, 16'h0};

  initial begin
    rx_cmd_ready = 0;
    rx_rsp_ready = 0;
    rx_data_ready = 0;
    tx_cmd_valid = 0;
    tx_cmd_payload = '0;
    tx_rsp_valid = 0;
    tx_rsp_payload = '0;
    tx_data_valid = 0;
    tx_data_owner = 0;
    tx_data_payload = '0;
    for (int t = 0; t < 64; t++) begin
      tag_busy[t] = 0;
      reissue_owed[t] = 0;
    end
    forever begin
      bit outputs_quiet;
      bit switch_owner;
      @(posedge afu_clk);
      outputs_quiet = !sampled_rx_cmd_valid && !sampled_rx_rsp_valid && !sampled_rx_data_valid && !sampled_tx_cmd_ready
                      && !sampled_tx_rsp_ready && sampled_tx_data_ready == 2'b00;

      // No transfer while a reset behind the port is asserted
      if (sampled_behind_reset && judge) begin
        check(outputs_quiet && !sampled_link_up, "AFU: valid, ready or link_up high while a reset is asserted");
      end

      // An offered item stays offered, unchanged, until it is taken
      if (judge && sampled_link_up && link_before) begin
        if (waiting_cmd) begin
          holds_checked++;
          check(sampled_rx_cmd_valid && sampled_rx_cmd_payload == waiting_cmd_payload,
                "AFU: afu_rx_cmd valid or payload changed before the transfer");
        end
        if (waiting_rsp) begin
          holds_checked++;
          check(sampled_rx_rsp_valid && sampled_rx_rsp_payload == waiting_rsp_payload,
                "AFU: afu_rx_rsp valid or payload changed before the transfer");
        end
        if (waiting_data) begin
          holds_checked++;
          check(sampled_rx_data_valid && {sampled_rx_data_owner, sampled_rx_data_payload} == waiting_data_payload,
                "AFU: afu_rx_data valid, owner or payload changed before the transfer");
        end
      end
      waiting_cmd = sampled_rx_cmd_valid && !rx_cmd_ready;
      waiting_cmd_payload = sampled_rx_cmd_payload;
      waiting_rsp = sampled_rx_rsp_valid && !rx_rsp_ready;
      waiting_rsp_payload = sampled_rx_rsp_payload;
      waiting_data = sampled_rx_data_valid && !rx_data_ready;
      waiting_data_payload = {sampled_rx_data_owner, sampled_rx_data_payload};

      // Link-down and first-up cycle rules
      if (judge && (sampled_link_up === 1'b0 || (sampled_link_up && !link_before))) begin
        link_up_checks++;
        if (!outputs_quiet) begin
          fail($sformatf("AFU: port valid or ready high with link_up %0d (was %0d)", sampled_link_up, link_before));
        end
      end
      if (!sampled_link_up && link_before) begin
        link_falls++;
        if (mid_flit) begin
          falls_mid_flit++;
        end
        mid_flit = 0;
        link_went_down();
        purge_after_afu_fall();
        abandon();
        progress("AFU: link down, work abandoned");
      end

      // Transfers of the cycle that ends here
      up_edges = sampled_link_up ? up_edges + 1 : 0;
      if (early_offer && tx_cmd_valid) begin
        if (sampled_tx_cmd_ready) begin
          early_taken_edge = up_edges;
          early_offer = 0;
        end else if (up_edges == 1) begin
          early_refused_first++;
        end
      end
      if (probing) begin
        if (sampled_tx_cmd_ready) begin
          fail("AFU: probe command taken while the link is down");
        end else begin
          probes_refused++;
        end
      end else if (tx_cmd_valid && sampled_tx_cmd_ready) begin
        if (sampled_behind_reset && judge) begin
          accepted_in_reset++;
        end
        if (tx_cmd_payload[81:80] != 3 && !tx_cmd_payload[15]) begin
          afu_to_host_cmd.expect_item({420'h0, tx_cmd_payload});
          expect_flits(afu_to_host_cmd_data, tx_cmd_payload[79:16], tx_cmd_payload[81:80]);
        end
        release_beats(tx_cmd_payload[79:16]);
        if (cmd_queue.size() > 0) begin
          cmd_queue.pop_front();
        end
        commands_sent++;
      end
      if (tx_rsp_valid && sampled_tx_rsp_ready) begin
        if (tx_rsp_payload[35:34] != 3) begin
          afu_to_host_rsp.expect_item({466'h0, tx_rsp_payload});
          expect_flits(afu_to_host_rsp_data, {30'h0, tx_rsp_payload[33:0]}, tx_rsp_payload[35:34]);
        end
        if (rsp_queue.size() > 0) begin
          rsp_queue.pop_front();
        end
        responses_sent++;
      end
      if (tx_data_valid && sampled_tx_data_ready[tx_data_owner]) begin
        if (tx_data_owner) begin
          if (rsp_beats.size() > 0) rsp_beats.pop_front();
        end else begin
          if (cmd_beats.size() > 0) begin
            cmd_beats.pop_front();
            cmd_beat_release.pop_front();
          end
        end
        offering_data = 0;
      end
      if (sampled_rx_cmd_valid && rx_cmd_ready) begin
        host_to_afu_cmd.deliver({420'h0, sampled_rx_cmd_payload});
        host_commands_taken++;
        answer_host_command(sampled_rx_cmd_payload);
      end
      if (sampled_rx_rsp_valid && rx_rsp_ready) begin
        host_responses_taken++;
        take_response(sampled_rx_rsp_payload);
      end
      if (sampled_rx_data_valid && rx_data_ready) begin
        data_beats_taken++;
        mid_flit = !mid_flit;
        if (sampled_rx_data_owner) begin
          host_to_afu_rsp_data.deliver({256'h0, sampled_rx_data_payload});
        end else begin
          host_to_afu_cmd_data.deliver({256'h0, sampled_rx_data_payload});
        end
      end
      link_before = sampled_link_up;

      // Next offers
      probing = probe > 0;
      if (probe > 0) begin
        probe--;
        next_tx_cmd_valid = 1'b1;
        next_tx_cmd_payload = probe_payload;
      end else if ((sampled_link_up || early_offer) && cmd_queue.size() > 0) begin
        next_tx_cmd_valid = 1'b1;
        next_tx_cmd_payload = cmd_queue[0];
      end else begin
        next_tx_cmd_valid = 1'b0;
      end
      if (sampled_link_up && rsp_queue.size() > 0) begin
        next_tx_rsp_valid = 1'b1;
        next_tx_rsp_payload = rsp_queue[0];
      end else begin
        next_tx_rsp_valid = 1'b0;
      end
      // A beat that its half refuses gives way to one that the other half takes
      switch_owner = 0;
      if (sampled_link_up && offering_data && !sampled_tx_data_ready[tx_data_owner]
          && sampled_tx_data_ready[!tx_data_owner] && (tx_data_owner ? command_beat_ready() : rsp_beats.size() > 0)) begin
        offering_data = 0;
        switch_owner = 1;
        owner_switches++;
      end
      if (sampled_link_up && !offering_data && (command_beat_ready() || rsp_beats.size() > 0)) begin
        bit owner;
        if (!command_beat_ready()) begin
          owner = 1;
        end else if (rsp_beats.size() == 0) begin
          owner = 0;
        end else if (switch_owner) begin
          owner = !tx_data_owner;
        end else begin
          case (data_order)
            1: owner = $urandom % 2;
            2: owner = 0;
            3: owner = 1;
            default: owner = !tx_data_owner;
          endcase
        end
        offering_data = 1;
        next_tx_data_owner = owner;
        next_tx_data_payload = owner ? rsp_beats[0] : cmd_beats[0];
      end
      next_tx_data_valid = sampled_link_up && offering_data;
      if (!sampled_link_up) begin
        offering_data = 0;
      end
      next_rx_cmd_ready = !cmd_stop && rsp_queue.size() < 16 && ($urandom % 100) < cmd_ready_percent;
      next_rx_rsp_ready = !rsp_stop && ($urandom % 100) < rsp_ready_percent;
      next_rx_data_ready = !data_stop && !(hold_mid_packet && mid_flit) && ($urandom % 100) < data_ready_percent;
    end
  end

endmodule
