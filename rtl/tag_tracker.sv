// Tag tracker. One state for each of the 64 AFU tags, moved by the host's
// responses and by the AFU's commands as the packer checks them. Stage one
// registers one flit's response events and the packer's command with the
// states of their tags, and stage two applies the events in slot order, then
// the command, writes the states back and forwards them to stage one. A
// registered picker finds a tag in reissue and writes its reissue response
// into the receive response queue in a cycle that the decoder leaves free,
// into an entry that is not owed to the host.
module tag_tracker #(
  parameter int SLOTS_PER_FLIT = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        check_rst_n,
  input  logic                        link_up,

  input  logic [SLOTS_PER_FLIT-1:0]   event_valid,
  input  logic [4*SLOTS_PER_FLIT-1:0] event_code,
  input  logic [6*SLOTS_PER_FLIT-1:0] event_tag,

  input  logic                        cmd_check,
  input  logic [5:0]                  cmd_tag,
  input  logic                        cmd_bad_length,
  output logic                        cmd_accept,
  output logic                        cmd_refuse,

  input  logic                        rsp_port_busy,
  input  logic                        rsp_uncommitted,
  input  logic [5:0]                  rsp_used,
  input  logic [5:0]                  rsp_owed,
  output logic                        reissue_write,
  output logic [45:0]                 reissue_wdata,

  output logic [2:0]                  xlate_credit,
  output logic                        afu_error,
  output logic [2:0]                  host_errors
);

  import weaver_pkg::*;

  localparam int S = SLOTS_PER_FLIT;
  // Pipeline entries: the flit's slots, then the command at index S
  localparam int N = SLOTS_PER_FLIT + 1;
  localparam int TAGS = 64;
  localparam int QUEUE_ENTRIES = 32;

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] ISSUED = 3'd1;
  localparam logic [2:0] PENDING = 3'd2;
  localparam logic [2:0] EARLY = 3'd3;
  localparam logic [2:0] REISSUE = 3'd4;

  // Tag table flops
  logic [2:0]      tag_state [TAGS];
  logic [TAGS-1:0] reissue_sent;

  // Stage one registers
  logic [N-1:0] s1_valid;
  logic [5:0]   s1_tag [N];
  logic [2:0]   s1_state [N];
  logic [3:0]   s1_code [S];
  logic         s1_bad_length;
  logic [N-1:0] s1_same [N];

  // Inputs of the next stage one, in entry order
  logic [N-1:0] in_valid;
  logic [5:0]   in_tag [N];

  always_comb begin
    for (int k = 0; k < S; k++) begin
      in_valid[k] = event_valid[k] & link_up;
      in_tag[k] = event_tag[6*k+:6];
    end
    in_valid[S] = cmd_check & link_up;
    in_tag[S] = cmd_tag;
  end

  // Tag table for one response: {error, next state}
  function automatic logic [3:0] respond(input logic [3:0] code, input logic [2:0] state);
    logic [3:0] result;
    result = {1'b1, state};
    case (code)
      RSP_DONE,
      RSP_FAILED: begin
        if (state == ISSUED) begin
          result = {1'b0, FREE};
        end
      end
      RSP_XLATE_PENDING: begin
        if (state == ISSUED) begin
          result = {1'b0, PENDING};
        end else if (state == EARLY) begin
          result = {1'b0, REISSUE};
        end
      end
      RSP_XLATE_DONE: begin
        if (state == ISSUED) begin
          result = {1'b0, EARLY};
        end else if (state == PENDING) begin
          result = {1'b0, REISSUE};
        end
      end
      default: begin
      end
    endcase
    return result;
  endfunction

  // Stage two. Every entry on one tag read the same state in stage one, so
  // an entry's state is that read with the earlier entries on its tag
  // applied in order.
  logic [2:0] s2_base [N];
  logic [2:0] s2_next [N];
  logic [S-1:0] s2_error;
  logic [S-1:0] s2_xlate;
  logic       s2_accept;
  logic       s2_refuse;

  always_comb begin
    logic [3:0] result;
    for (int k = 0; k < N; k++) begin
      s2_base[k] = s1_state[k];
      for (int j = 0; j < k; j++) begin
        if (s1_valid[j] && s1_same[k][j]) begin
          result = respond(s1_code[j], s2_base[k]);
          s2_base[k] = result[2:0];
        end
      end
    end

    for (int k = 0; k < S; k++) begin
      result = respond(s1_code[k], s2_base[k]);
      s2_next[k] = result[2:0];
      s2_error[k] = s1_valid[k] & result[3];
      s2_xlate[k] = s1_valid[k] & (s1_code[k] == RSP_XLATE_DONE);
    end

    s2_next[S] = s2_base[S];
    s2_accept = 1'b0;
    s2_refuse = 1'b0;
    if (s1_valid[S]) begin
      if (!s1_bad_length && (s2_base[S] == FREE || s2_base[S] == REISSUE)) begin
        s2_accept = 1'b1;
        s2_next[S] = ISSUED;
      end else begin
        s2_refuse = 1'b1;
      end
    end
  end

  assign cmd_accept = s2_accept;
  assign cmd_refuse = s2_refuse;

  // Stage one: read the array, or take stage two's result for the same tag
  logic [2:0]   read_state [N];
  logic [N-1:0] read_same [N];

  always_comb begin
    for (int r = 0; r < N; r++) begin
      read_state[r] = tag_state[in_tag[r]];
      for (int k = 0; k < N; k++) begin
        if (s1_valid[k] && s1_tag[k] == in_tag[r]) begin
          read_state[r] = s2_next[k];
        end
      end
      read_same[r] = '0;
      for (int j = 0; j < r; j++) begin
        read_same[r][j] = (in_tag[j] == in_tag[r]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= '0;
      s1_bad_length <= 1'b0;
      for (int k = 0; k < N; k++) begin
        s1_tag[k] <= '0;
        s1_state[k] <= FREE;
        s1_same[k] <= '0;
      end
      for (int k = 0; k < S; k++) begin
        s1_code[k] <= '0;
      end
    end else begin
      s1_valid <= in_valid;
      s1_bad_length <= cmd_bad_length;
      for (int k = 0; k < N; k++) begin
        s1_tag[k] <= in_tag[k];
        s1_state[k] <= read_state[k];
        s1_same[k] <= read_same[k];
      end
      for (int k = 0; k < S; k++) begin
        s1_code[k] <= event_code[4*k+:4];
      end
    end
  end

  // Lowest set bit of 64, as eight groups of eight to keep the tree shallow
  function automatic logic [6:0] first_one(input logic [TAGS-1:0] bits);
    logic [7:0] group_any;
    logic [2:0] group;
    logic [2:0] low [8];
    logic       found;
    group_any = '0;
    group = '0;
    found = 1'b0;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g+:8];
      low[g] = '0;
      for (int b = 7; b >= 0; b--) begin
        if (bits[8*g+b]) begin
          low[g] = 3'(b);
        end
      end
    end
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
        found = 1'b1;
      end
    end
    return {found, group, low[group]};
  endfunction

  // Reissue picker: a registered candidate, written when the port is free
  logic            candidate_valid;
  logic [5:0]      candidate_tag;
  logic [5:0]      pick_from;
  logic [TAGS-1:0] eligible;
  logic [TAGS-1:0] eligible_above;
  logic [6:0]      pick_above;
  logic [6:0]      pick_any;
  logic            pick_found;
  logic [5:0]      pick_tag;
  logic            candidate_live;
  logic            candidate_held;
  logic [6:0]      queue_claimed;
  logic            write_now;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      eligible[t] = (tag_state[t] == REISSUE) & ~reissue_sent[t];
      eligible_above[t] = eligible[t] & (6'(t) >= pick_from);
    end
  end

  // Round robin from the tag after the last one written, so that no tag in
  // reissue waits behind lower tags that keep coming back to reissue.
  assign pick_above = first_one(eligible_above);
  assign pick_any = first_one(eligible);
  assign pick_found = pick_any[6];
  assign pick_tag = pick_above[6] ? pick_above[5:0] : pick_any[5:0];

  // The candidate is dropped if its tag has left reissue, which only an AFU
  // that sends the command before its reissue response can cause. A command
  // on the candidate's tag in stage two holds the write back for a cycle.
  assign candidate_live = (tag_state[candidate_tag] == REISSUE) & ~reissue_sent[candidate_tag];
  assign candidate_held = s1_valid[S] & (s1_tag[S] == candidate_tag);

  // Host responses and the entries owed to the host leave room for a reissue
  // only below the queue size. The decoder's own cycles and uncommitted
  // entries keep the picker off the port altogether.
  assign queue_claimed = {1'b0, rsp_used} + {1'b0, rsp_owed};
  assign write_now = link_up & candidate_valid & candidate_live & ~candidate_held
                     & ~rsp_port_busy & ~rsp_uncommitted & (queue_claimed < 7'(QUEUE_ENTRIES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_tag <= '0;
      pick_from <= '0;
    end else if (!link_up) begin
      candidate_valid <= 1'b0;
      candidate_tag <= '0;
      pick_from <= '0;
    end else if (!candidate_valid) begin
      candidate_valid <= pick_found;
      candidate_tag <= pick_tag;
    end else if (write_now) begin
      candidate_valid <= 1'b0;
      pick_from <= candidate_tag + 6'd1;
    end else if (!candidate_live) begin
      candidate_valid <= 1'b0;
    end
  end

  assign reissue_write = write_now;
  assign reissue_wdata = {RSP_REISSUE, candidate_tag, 2'b00, 34'd0};

  // Write back, last entry on a tag wins
  logic [2:0]      state_next [TAGS];
  logic [TAGS-1:0] sent_next;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      state_next[t] = tag_state[t];
      sent_next[t] = reissue_sent[t];
      for (int k = 0; k < N; k++) begin
        if (s1_valid[k] && s1_tag[k] == 6'(t)) begin
          state_next[t] = s2_next[k];
        end
      end
      if (reissue_write && candidate_tag == 6'(t)) begin
        sent_next[t] = 1'b1;
      end
      if (s2_accept && s1_tag[S] == 6'(t)) begin
        sent_next[t] = 1'b0;
      end
      if (!link_up) begin
        state_next[t] = FREE;
        sent_next[t] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TAGS; t++) begin
        tag_state[t] <= FREE;
      end
      reissue_sent <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        tag_state[t] <= state_next[t];
      end
      reissue_sent <= sent_next;
    end
  end

  // Counts for the credit manager and the error counters, one cycle later
  logic [2:0] xlate_count;
  logic [2:0] error_count;

  always_comb begin
    xlate_count = '0;
    error_count = '0;
    for (int k = 0; k < S; k++) begin
      xlate_count = xlate_count + {2'd0, s2_xlate[k]};
      error_count = error_count + {2'd0, s2_error[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xlate_credit <= '0;
      host_errors <= '0;
      afu_error <= 1'b0;
    end else begin
      xlate_credit <= xlate_count;
      host_errors <= error_count;
      afu_error <= s2_refuse;
    end
  end

  // Pipeline checks
  always_ff @(posedge clk) begin
    if (check_rst_n) begin
      assert (!(cmd_accept && cmd_refuse));
      assert (!reissue_write || tag_state[candidate_tag] == REISSUE);
      assert (!reissue_write || !reissue_sent[candidate_tag]);
    end
  end

endmodule
