// Receive template decoder: slot split, queue writes and commit
//
// Each slot of a control flit has its own decode lane. The flit's commands and
// responses are written speculatively one per queue per cycle, starting the
// cycle after ctrl_valid, and are committed once the span is good and the last
// write is done, or rolled back. Tag events and credit returns wait for the
// commit and then go out together. The stall keeps every control flit inside
// its 8-cycle budget: a new flit is read only when the current one will have
// committed before that flit's first write could fall.
//
// Host errors: a slot of a reserved type, a response with a reserved code or
// the reissue code, and a command or response with data_flits 3 are dropped
// and counted. A dropped command or response still claims data_flits flits of
// the run, and those flits are dropped, as are the data flits of translation
// pending and xlate_done responses, which take no queue entry. A run field
// that differs from the sum of the slots' data_flits is counted as one more
// host error, and flits beyond the claimed ones are dropped by the data steer.
module rx_template_decoder #(
  parameter int SLOTS_PER_FLIT = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          check_rst_n,
  input  logic                          scan_en,
  input  logic                          link_up,
  input  logic                          ctrl_valid,
  input  logic [447:0]                  ctrl_slots,
  input  logic [3:0]                    ctrl_run,
  input  logic                          ctrl_drop,
  input  logic                          span_done,
  input  logic                          span_good,
  input  logic                          span_flush,
  output logic                          stall,
  output logic                          cmd_write,
  output logic [91:0]                   cmd_wdata,
  output logic                          rsp_write,
  output logic [45:0]                   rsp_wdata,
  output logic                          rsp_port_busy,
  output logic                          commit,
  output logic                          rollback,
  output logic [SLOTS_PER_FLIT-1:0]     event_valid,
  output logic [4*SLOTS_PER_FLIT-1:0]   event_code,
  output logic [6*SLOTS_PER_FLIT-1:0]   event_tag,
  output logic                          credit_valid,
  output logic [31:0]                   credit_return,
  output logic [2:0]                    rsp_credit_now,
  output logic [2:0]                    cmd_credit_now,
  output logic [3:0]                    rsp_data_credit_now,
  output logic [3:0]                    cmd_data_credit_now,
  output logic                          host_error,
  output logic                          owner_valid,
  output logic [3:0]                    owner_count,
  output logic [7:0]                    owner_bits,
  output logic [7:0]                    owner_drop
);

  import weaver_pkg::*;

  localparam int S = SLOTS_PER_FLIT;

  function automatic logic [2:0] count_ones(input logic [S-1:0] bits);
    logic [2:0] total;
    total = '0;
    for (int s = 0; s < S; s++) begin
      total = total + {2'd0, bits[s]};
    end
    return total;
  endfunction

  // At most one bit set
  function automatic logic single(input logic [S-1:0] bits);
    return (bits & (bits - 1'b1)) == '0;
  endfunction

  // Lowest set bit
  function automatic logic [S-1:0] lowest(input logic [S-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  // ------------------------------------------------------------------
  // Decode lanes, one a slot, in the cycle of ctrl_valid
  // ------------------------------------------------------------------
  logic [S-1:0] new_command;
  logic [S-1:0] new_response;
  logic [S-1:0] new_event;
  logic [S-1:0] new_credit;
  logic [S-1:0] new_credit_now;
  logic [S-1:0] new_command_now;
  logic [S-1:0] new_error;
  logic [S-1:0] new_keep;
  logic [S-1:0] new_owner;
  logic [1:0]   new_claim [S];

  for (genvar s = 0; s < S; s++) begin : g_decode
    logic [111:0] slot;
    logic [3:0]   slot_type;
    logic [3:0]   code;
    logic [1:0]   command_flits;
    logic [1:0]   response_flits;
    logic         is_command;
    logic         is_response;
    logic         code_known;

    assign slot = ctrl_slots[112*s+:112];
    assign slot_type = slot[111:108];
    assign code = slot[RSP_CODE_LSB+:4];
    assign command_flits = slot[CMD_DFLITS_LSB+:2];
    assign response_flits = slot[RSP_DFLITS_LSB+:2];
    assign is_command = slot_type == SLOT_COMMAND;
    assign is_response = slot_type == SLOT_RESPONSE;
    assign code_known = code <= RSP_XLATE_DONE;

    assign new_command[s] = is_command & (command_flits != 2'd3);
    assign new_response[s] = is_response & (code <= RSP_FAILED) & (response_flits != 2'd3);
    assign new_event[s] = is_response & code_known & (response_flits != 2'd3);
    // A response that takes no queue entry and a dropped command give their
    // credit and the data credits of their claimed flits back at the commit
    assign new_credit_now[s] = is_response & ~new_response[s];
    assign new_command_now[s] = is_command & ~new_command[s];
    assign new_credit[s] = slot_type == SLOT_CREDIT;
    assign new_error[s] = (slot_type > SLOT_CREDIT)
                        | (is_response & ~code_known)
                        | (is_command & (command_flits == 2'd3))
                        | (is_response & (response_flits == 2'd3));
    assign new_keep[s] = new_command[s] | new_response[s];
    assign new_owner[s] = is_response;
    assign new_claim[s] = is_command ? command_flits : (is_response ? response_flits : 2'd0);
  end



  // ------------------------------------------------------------------
  // Flit in progress
  // ------------------------------------------------------------------
  logic          load;
  logic          active;
  logic          known_good;
  logic [S-1:0]  command_left;
  logic [S-1:0]  response_left;
  logic [111:0]  slot_data [S];
  logic [S-1:0]  slot_event;
  logic [S-1:0]  slot_credit;
  logic [S-1:0]  slot_credit_now;
  logic [S-1:0]  slot_command_now;
  logic [S-1:0]  slot_keep;
  logic [S-1:0]  slot_owner;
  logic [1:0]    slot_claim [S];
  logic [S-1:0]  slot_error;
  logic [3:0]    slot_run;
  logic [2:0]    slot_errors;
  logic [S-1:0]  command_pick;
  logic [S-1:0]  response_pick;
  logic [S-1:0]  command_next;
  logic [S-1:0]  response_next;
  logic          resolved;
  logic          writes_ending;
  logic          flit_commit;
  logic          idle_commit;

  assign load = ctrl_valid & ~ctrl_drop & ~rollback;
  assign rollback = span_flush | (span_done & ~span_good);
  assign resolved = known_good | (span_done & span_good);
  assign writes_ending = single(command_left) & single(response_left);
  assign flit_commit = active & resolved & writes_ending & ~rollback;
  assign idle_commit = ~active & span_done & span_good & ~rollback;
  assign commit = flit_commit | idle_commit;

  assign command_pick = active ? lowest(command_left) : '0;
  assign response_pick = active ? lowest(response_left) : '0;
  assign command_next = command_left & ~command_pick;
  assign response_next = response_left & ~response_pick;
  assign cmd_write = |command_pick;
  assign rsp_write = |response_pick;
  assign rsp_port_busy = (|response_left) | ctrl_valid;

  always_comb begin
    cmd_wdata = '0;
    rsp_wdata = '0;
    for (int s = 0; s < S; s++) begin
      cmd_wdata = cmd_wdata | (command_pick[s] ? slot_data[s][91:0] : 92'd0);
      rsp_wdata = rsp_wdata | (response_pick[s] ? slot_data[s][45:0] : 46'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      known_good <= 1'b0;
      command_left <= '0;
      response_left <= '0;
      slot_event <= '0;
      slot_credit <= '0;
      slot_credit_now <= '0;
      slot_command_now <= '0;
      slot_keep <= '0;
      slot_owner <= '0;
      slot_error <= '0;
      slot_run <= '0;
      for (int s = 0; s < S; s++) begin
        slot_claim[s] <= '0;
      end
    end else if (load) begin
      active <= 1'b1;
      known_good <= 1'b0;
      command_left <= new_command;
      response_left <= new_response;
      slot_event <= new_event;
      slot_credit <= new_credit;
      slot_credit_now <= new_credit_now;
      slot_command_now <= new_command_now;
      slot_keep <= new_keep;
      slot_owner <= new_owner;
      slot_error <= new_error;
      slot_run <= ctrl_run;
      for (int s = 0; s < S; s++) begin
        slot_claim[s] <= new_claim[s];
      end
    end else if (rollback || flit_commit) begin
      active <= 1'b0;
      known_good <= 1'b0;
      command_left <= '0;
      response_left <= '0;
    end else begin
      command_left <= command_next;
      response_left <= response_next;
      if (active && span_done && span_good) begin
        known_good <= 1'b1;
      end
    end
  end

  logic slot_data_clk;

  clock_gate u_gate_slot_data (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (slot_data_clk)
  );

  always_ff @(posedge slot_data_clk) begin
    for (int s = 0; s < S; s++) begin
      slot_data[s] <= ctrl_slots[112*s+:112];
    end
  end

  // A flit can only load once the one before it commits in the same cycle
  assert property (@(posedge clk) disable iff (!check_rst_n) load |-> (!active || flit_commit));

  // ------------------------------------------------------------------
  // Stall
  // ------------------------------------------------------------------
  // A flit read in cycle c has its first write at c+3 at the earliest, so the
  // flit ahead of it must commit by c+2: at most three writes left. The flit
  // whose ctrl_valid is in this cycle is not counted yet, so it stalls by
  // itself, and a late span result stalls too.
  logic stall_held;
  logic [S-1:0] command_after;
  logic [S-1:0] response_after;
  logic awaiting_late;

  assign command_after = load ? new_command : ((rollback || flit_commit) ? '0 : command_next);
  assign response_after = load ? new_response : ((rollback || flit_commit) ? '0 : response_next);
  assign awaiting_late = active & ~resolved & ~rollback & ~load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_held <= 1'b0;
    end else begin
      stall_held <= (count_ones(command_after) >= 3'd4) | (count_ones(response_after) >= 3'd4) | awaiting_late;
    end
  end

  assign stall = stall_held | (ctrl_valid & ~ctrl_drop);

  // Budget: the framer reads the first beat two cycles before ctrl_valid, and
  // the last write must fall within eight cycles of that read.
  logic [3:0] budget_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      budget_cycle <= '0;
    end else if (load) begin
      budget_cycle <= 4'd4;
    end else if (active && budget_cycle != 4'hF) begin
      budget_cycle <= budget_cycle + 4'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!check_rst_n) (cmd_write || rsp_write) |-> budget_cycle <= 4'd8);

  // ------------------------------------------------------------------
  // Owner lists for the data steer
  // ------------------------------------------------------------------
  // Slots claim the flits of the run in slot order. A rollback sends the
  // list of the last committed control flit again, because the replay starts
  // with that flit's run.
  logic [3:0] list_count;
  logic [7:0] list_bits;
  logic [7:0] list_drop;
  logic       list_pending;
  logic       list_valid;
  logic [3:0] list_count_out;
  logic [7:0] list_bits_out;
  logic [7:0] list_drop_out;
  logic [3:0] committed_count;
  logic [7:0] committed_bits;
  logic [7:0] committed_drop;

  // Built from the last slot back: each slot's run of flits goes in front of
  // the list of the slots after it, a shift by 0 to 3 per slot.
  logic [3:0] claim_total;

  always_comb begin
    logic [11:0] bits_run;
    logic [11:0] drop_run;
    logic [2:0]  own;
    bits_run = '0;
    drop_run = '0;
    claim_total = '0;
    for (int s = S - 1; s >= 0; s--) begin
      own = (slot_claim[s] == 2'd0) ? 3'b000 : ((slot_claim[s] == 2'd1) ? 3'b001 : ((slot_claim[s] == 2'd2) ? 3'b011 : 3'b111));
      bits_run = (bits_run << slot_claim[s]) | (slot_owner[s] ? {9'd0, own} : 12'd0);
      drop_run = (drop_run << slot_claim[s]) | (slot_keep[s] ? 12'd0 : {9'd0, own});
    end
    for (int s = 0; s < S; s++) begin
      claim_total = claim_total + {2'd0, slot_claim[s]};
    end
    list_bits = bits_run[7:0];
    list_drop = drop_run[7:0];
    list_count = (claim_total > 4'd8) ? 4'd8 : claim_total;
  end

  // The list flops hold the current flit's list and host error count from
  // the cycle after its load, and a commit copies them one cycle later, when
  // they are sure to be filled. A rollback in between sends the list flops
  // themselves.
  logic       copy_pending;
  logic [2:0] list_errors_out;
  logic [3:0] restore_count;
  logic [7:0] restore_bits;
  logic [7:0] restore_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_pending <= 1'b0;
      list_valid <= 1'b0;
      list_count_out <= '0;
      list_bits_out <= '0;
      list_drop_out <= '0;
      copy_pending <= 1'b0;
      list_errors_out <= '0;
      committed_count <= '0;
      committed_bits <= '0;
      committed_drop <= '0;
    end else begin
      list_pending <= load;
      list_valid <= list_pending & active & ~rollback;
      if (list_pending) begin
        list_count_out <= list_count;
        list_bits_out <= list_bits;
        list_drop_out <= list_drop;
        list_errors_out <= slot_errors;
      end
      copy_pending <= flit_commit;
      if (copy_pending) begin
        committed_count <= list_count_out;
        committed_bits <= list_bits_out;
        committed_drop <= list_drop_out;
      end
    end
  end

  assign restore_count = copy_pending ? list_count_out : committed_count;
  assign restore_bits = copy_pending ? list_bits_out : committed_bits;
  assign restore_drop = copy_pending ? list_drop_out : committed_drop;

  assign owner_valid = rollback | list_valid;
  assign owner_count = rollback ? restore_count : list_count_out;
  assign owner_bits = rollback ? restore_bits : list_bits_out;
  assign owner_drop = rollback ? restore_drop : list_drop_out;

  // ------------------------------------------------------------------
  // Events, credits and host errors, after the commit
  // ------------------------------------------------------------------
  logic [31:0] credit_sum;
  logic [2:0]  credit_now_count;
  logic [3:0]  rsp_data_now;
  logic [3:0]  cmd_data_now;
  logic [2:0]  errors_left;
  logic [3:0]  errors_total;

  always_comb begin
    credit_sum = '0;
    for (int s = 0; s < S; s++) begin
      for (int field = 0; field < 4; field++) begin
        if (slot_credit[s]) begin
          credit_sum[8*field+:8] = credit_sum[8*field+:8] + slot_data[s][8*field+:8];
        end
      end
    end
  end

  assign credit_now_count = count_ones(slot_credit_now);

  always_comb begin
    rsp_data_now = '0;
    cmd_data_now = '0;
    for (int s = 0; s < S; s++) begin
      rsp_data_now = rsp_data_now + (slot_credit_now[s] ? {2'd0, slot_claim[s]} : 4'd0);
      cmd_data_now = cmd_data_now + (slot_command_now[s] ? {2'd0, slot_claim[s]} : 4'd0);
    end
  end

  // Codes, tags and sums are read only beside their valid bits
  always_ff @(posedge clk) begin
    for (int s = 0; s < S; s++) begin
      event_code[4*s+:4] <= slot_data[s][RSP_CODE_LSB+:4];
      event_tag[6*s+:6] <= slot_data[s][RSP_TAG_LSB+:6];
    end
    credit_return <= credit_sum;
  end
  assign slot_errors = count_ones(slot_error) + {2'd0, claim_total != slot_run};
  assign errors_total = {1'b0, errors_left} + (copy_pending ? {1'b0, list_errors_out} : 4'd0) - {3'd0, errors_left != 3'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= '0;
      credit_valid <= 1'b0;
      rsp_credit_now <= '0;
      cmd_credit_now <= '0;
      rsp_data_credit_now <= '0;
      cmd_data_credit_now <= '0;
      errors_left <= '0;
    end else begin
      event_valid <= flit_commit ? slot_event : '0;
      credit_valid <= flit_commit & ((|slot_credit) | (|slot_credit_now));
      rsp_credit_now <= flit_commit ? credit_now_count : 3'd0;
      cmd_credit_now <= flit_commit ? count_ones(slot_command_now) : 3'd0;
      rsp_data_credit_now <= flit_commit ? rsp_data_now : 4'd0;
      cmd_data_credit_now <= flit_commit ? cmd_data_now : 4'd0;
      errors_left <= errors_total[3] ? 3'd7 : errors_total[2:0];
    end
  end

  assign host_error = errors_left != 3'd0;

endmodule
