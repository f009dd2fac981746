// Transmit template packer: control flits from the AFU queues, then their data flits
//
// A control flit is filled with a credit return slot, responses and commands,
// at most one packet a cycle, each only when its credits and all its data
// beats are there. A command takes its slot when it goes to the tag tracker,
// and the slot is left empty if the tracker refuses it. The flit is launched
// into a four-beat output buffer when its slots are full or nothing more has
// come for three cycles, once the replay buffer has room for it and its run.
// The run's beats then follow it into the buffer from the data carriers in
// slot order, and the beats of dropped packets are read and discarded.
module tx_template_packer #(
  parameter int SLOTS_PER_FLIT = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         check_rst_n,
  input  logic         scan_en,
  input  logic         link_up,

  // Transmit queues
  input  logic         cmd_valid,
  input  logic [91:0]  cmd_head,
  output logic         cmd_pop,
  input  logic         rsp_valid,
  input  logic [45:0]  rsp_head,
  output logic         rsp_pop,
  input  logic [6:0]   cmd_data_beats,
  input  logic [6:0]   rsp_data_beats,
  output logic         data_read,
  output logic         data_read_owner,
  input  logic         data_read_valid,
  input  logic [255:0] data_read_beat,

  // Tag tracker
  output logic         tag_check,
  output logic [5:0]   tag,
  output logic         tag_bad_length,
  input  logic         tag_accept,
  input  logic         tag_refuse,

  // Credits
  input  logic [7:0]   tx_cmd_credits,
  input  logic [7:0]   tx_rsp_credits,
  input  logic [7:0]   tx_cmd_data_credits,
  input  logic [7:0]   tx_rsp_data_credits,
  input  logic         return_pending,
  input  logic [31:0]  return_counts,
  output logic         return_taken,
  output logic         used_cmd,
  output logic         used_rsp,
  output logic [1:0]   used_cmd_data,
  output logic [1:0]   used_rsp_data,

  // Replay buffer
  input  logic [7:0]   replay_free_flits,
  input  logic         replaying,
  output logic         flit_valid,
  output logic [511:0] flit,
  output logic         flit_data,
  output logic [3:0]   flit_due,
  input  logic         flit_ready,

  output logic         afu_error
);

  import weaver_pkg::*;

  localparam int S = SLOTS_PER_FLIT;

  // ------------------------------------------------------------------
  // Availability, registered a cycle ahead of use
  // ------------------------------------------------------------------
  // Beats present beyond those already claimed, as thresholds of 2, 4 .. 12
  // beats. A pick uses the threshold that also covers the beats claimed in
  // the cycle before, which these flags have not seen yet.
  logic [6:0] cmd_reserved;
  logic [6:0] rsp_reserved;
  logic [6:0] cmd_beats_free;
  logic [6:0] rsp_beats_free;
  logic [6:0] cmd_beats_at_least;
  logic [6:0] rsp_beats_at_least;
  logic [1:0] cmd_claimed_last;
  logic [1:0] rsp_claimed_last;
  logic [1:0] cmd_credits_at_least;
  logic       rsp_credit_ok;
  logic [2:0] cmd_data_credit_free;
  logic [1:0] rsp_data_credit_free;

  assign cmd_beats_free = (cmd_data_beats > cmd_reserved) ? (cmd_data_beats - cmd_reserved) : 7'd0;
  assign rsp_beats_free = (rsp_data_beats > rsp_reserved) ? (rsp_data_beats - rsp_reserved) : 7'd0;

  function automatic logic [2:0] credits_free(input logic [7:0] credits, input logic [1:0] used);
    logic [7:0] left;
    left = credits - {6'd0, used};
    if (credits < {6'd0, used}) begin
      return 3'd0;
    end else if (left > 8'd6) begin
      return 3'd7;
    end
    return left[2:0];
  endfunction

  logic [2:0] rsp_data_left;

  assign rsp_data_left = credits_free(tx_rsp_data_credits, used_rsp_data);

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      cmd_beats_at_least <= '0;
      rsp_beats_at_least <= '0;
      cmd_credits_at_least <= '0;
      rsp_credit_ok <= 1'b0;
      cmd_data_credit_free <= '0;
      rsp_data_credit_free <= '0;
    end else begin
      for (int j = 0; j < 7; j++) begin
        cmd_beats_at_least[j] <= (cmd_beats_free >= 7'(2 * j));
        rsp_beats_at_least[j] <= (rsp_beats_free >= 7'(2 * j));
      end
      cmd_credits_at_least[0] <= (tx_cmd_credits > {7'd0, used_cmd});
      cmd_credits_at_least[1] <= (tx_cmd_credits > (8'd1 + {7'd0, used_cmd}));
      rsp_credit_ok <= (tx_rsp_credits > {7'd0, used_rsp});
      cmd_data_credit_free <= credits_free(tx_cmd_data_credits, used_cmd_data);
      rsp_data_credit_free <= (rsp_data_left > 3'd2) ? 2'd3 : rsp_data_left[1:0];
    end
  end

  // ------------------------------------------------------------------
  // Slot fill
  // ------------------------------------------------------------------
  logic [SLOT_BITS-1:0] slot [S];
  logic [S-1:0]         slot_keep;
  logic [S-1:0]         slot_owner;
  logic [2:0]           slot_beats [S];
  logic [2:0]           slot_count;
  logic                 slot_real;
  logic                 credit_taken;
  logic [3:0]           fill_run;
  logic [1:0]           quiet_cycles;
  logic                 check_pending;
  logic [91:0]          check_command;
  logic [1:0]           check_flits;
  logic [2:0]           check_slot;
  logic                 ctrl_valid;
  logic                 ctrl_taken;
  logic                 data_taken;
  logic                 flit_taken;
  logic                 launch;

  logic [1:0] rsp_flits;
  logic [1:0] cmd_flits;
  logic [2:0] rsp_need;
  logic [2:0] cmd_need;
  logic       cmd_credit_need;
  logic [2:0] cmd_data_need;
  logic       rsp_beats_ok;
  logic       cmd_beats_ok;
  logic       can_act;
  logic       take_credit;
  logic       drop_response;
  logic       take_response;
  logic       check_command_now;
  logic       acted;
  logic       commit_command;
  logic       refuse_command;

  assign rsp_flits = rsp_head[RSP_DFLITS_LSB+:2];
  assign cmd_flits = cmd_head[CMD_DFLITS_LSB+:2];

  // Thresholds include the beats claimed last cycle
  assign rsp_need = {1'b0, rsp_flits} + {1'b0, rsp_claimed_last};
  assign cmd_need = {1'b0, cmd_flits} + {1'b0, cmd_claimed_last};
  assign rsp_beats_ok = rsp_beats_at_least[rsp_need];
  assign cmd_beats_ok = cmd_beats_at_least[cmd_need];

  // A command still at the tracker has not used its credits yet
  assign cmd_credit_need = check_pending;
  assign cmd_data_need = {1'b0, cmd_flits} + (check_pending ? {1'b0, check_flits} : 3'd0);

  // Nothing is added in a launch cycle, so that the flit and its job agree
  assign can_act = link_up && !launch && (slot_count < 3'(S));

  always_comb begin
    take_credit = 1'b0;
    drop_response = 1'b0;
    take_response = 1'b0;
    check_command_now = 1'b0;
    if (can_act) begin
      if (return_pending && !credit_taken) begin
        take_credit = 1'b1;
      end else if (rsp_valid && (rsp_flits == 2'd3) && rsp_beats_ok) begin
        drop_response = 1'b1;
      end else if (rsp_valid && (rsp_flits != 2'd3) && rsp_credit_ok && (rsp_data_credit_free >= rsp_flits)
                   && ({1'b0, fill_run} + {3'd0, rsp_flits} <= 5'd8) && rsp_beats_ok) begin
        take_response = 1'b1;
      end else if (cmd_valid && (cmd_flits == 2'd3) && cmd_beats_ok) begin
        check_command_now = 1'b1;
      end else if (cmd_valid && (cmd_flits != 2'd3) && cmd_credits_at_least[cmd_credit_need] && (cmd_data_credit_free >= cmd_data_need)
                   && ({1'b0, fill_run} + {3'd0, cmd_flits} <= 5'd8) && cmd_beats_ok) begin
        check_command_now = 1'b1;
      end
    end
  end

  assign acted = take_credit || drop_response || take_response || check_command_now;
  assign commit_command = check_pending && tag_accept;
  assign refuse_command = check_pending && tag_refuse;

  assign rsp_pop = drop_response || take_response;
  assign cmd_pop = check_command_now;
  assign tag_check = check_command_now;
  assign tag = cmd_head[CMD_TAG_LSB+:6];
  assign tag_bad_length = (cmd_flits == 2'd3);
  assign return_taken = take_credit;
  assign used_rsp = take_response;
  assign used_rsp_data = take_response ? rsp_flits : 2'd0;
  assign used_cmd = commit_command;
  assign used_cmd_data = commit_command ? check_flits : 2'd0;

  // A command counts in the run from its check, and leaves it if refused
  logic [3:0] run_added;
  logic [3:0] run_removed;

  assign run_added = take_response ? {2'd0, rsp_flits} : (check_command_now && (cmd_flits != 2'd3) ? {2'd0, cmd_flits} : 4'd0);
  assign run_removed = (refuse_command && (check_flits != 2'd3)) ? {2'd0, check_flits} : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      slot_count <= '0;
      slot_real <= 1'b0;
      credit_taken <= 1'b0;
      fill_run <= '0;
      quiet_cycles <= '0;
      check_pending <= 1'b0;
      check_flits <= '0;
      check_slot <= '0;
      cmd_claimed_last <= '0;
      rsp_claimed_last <= '0;
      afu_error <= 1'b0;
    end else begin
      check_pending <= check_command_now;
      afu_error <= drop_response;
      cmd_claimed_last <= check_command_now ? cmd_flits : 2'd0;
      rsp_claimed_last <= (take_response || drop_response) ? rsp_flits : 2'd0;
      if (check_command_now) begin
        check_flits <= cmd_flits;
        check_slot <= slot_count;
      end
      if (launch) begin
        slot_count <= '0;
        slot_real <= 1'b0;
        credit_taken <= 1'b0;
        fill_run <= '0;
        quiet_cycles <= '0;
      end else begin
        if (acted || check_pending) begin
          quiet_cycles <= '0;
        end else if (quiet_cycles != 2'd3) begin
          quiet_cycles <= quiet_cycles + 2'd1;
        end
        if (acted) begin
          slot_count <= slot_count + 3'd1;
        end
        if (take_credit || take_response || commit_command) begin
          slot_real <= 1'b1;
        end
        if (take_credit) begin
          credit_taken <= 1'b1;
        end
        fill_run <= fill_run + run_added - run_removed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_command_now) begin
      check_command <= cmd_head;
    end
  end

  // Slot contents and what each slot claims of the data carriers. A refused
  // command or dropped response keeps an empty slot whose beats are discarded.
  for (genvar s = 0; s < S; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n || !link_up || launch) begin
        slot[s] <= '0;
      end else if (take_credit && (slot_count == 3'(s))) begin
        slot[s] <= {SLOT_CREDIT, 76'd0, return_counts};
      end else if (take_response && (slot_count == 3'(s))) begin
        slot[s] <= {SLOT_RESPONSE, 62'd0, rsp_head};
      end else if (commit_command && (check_slot == 3'(s))) begin
        slot[s] <= {SLOT_COMMAND, 16'd0, check_command};
      end
    end

    always_ff @(posedge clk) begin
      if (acted && (slot_count == 3'(s))) begin
        slot_keep[s] <= take_response || (check_command_now && (cmd_flits != 2'd3));
        slot_owner[s] <= !check_command_now;
        slot_beats[s] <= take_credit ? 3'd0 : (check_command_now ? {cmd_flits, 1'b0} : {rsp_flits, 1'b0});
      end else if (refuse_command && (check_slot == 3'(s))) begin
        slot_keep[s] <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Launch of a control flit and its job of reads
  // ------------------------------------------------------------------
  // Job tables hold four entries whatever the slot count, so that a two-bit
  // slot index always fits; entries past the slots stay empty
  logic [3:0]   job_keep;
  logic [3:0]   job_owner;
  logic [2:0]   job_beats [4];
  logic [2:0]   job_slot;
  logic [2:0]   job_beat;
  logic [3:0]   out_run_left;
  logic [3:0]   next_run;
  logic         job_done;
  logic         fill_ready;
  logic         room;

  // A flit may launch while the previous run is still being handed over,
  // once that run's reads have all landed and two beats of the buffer are
  // free. Its own beats and its run then queue behind that run.
  logic [2:0] keep_in_flight;

  assign job_done = (job_slot == 3'(S));
  assign fill_ready = (slot_count == 3'(S)) || (quiet_cycles == 2'd3);
  assign launch = link_up && job_done && !ctrl_valid && (keep_in_flight == 3'd0) && (buffered <= 3'd2)
                && !check_pending && !replaying && room && fill_ready && (slot_count != 3'd0);

  // Room is registered and counts the data flits of the previous run still
  // to go. Room for the longest run is good whatever this cycle adds;
  // otherwise a packet picked this cycle clears room for one cycle. In the
  // cycle a control flit is taken, neither it nor its run is counted yet in
  // the free entries or in out_run_left, so room is cleared for that cycle.
  logic [4:0] room_needed;
  logic [4:0] room_longest;

  assign room_needed = {1'b0, fill_run} + {1'b0, out_run_left};
  assign room_longest = 5'd8 + {1'b0, out_run_left};

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up || ctrl_taken) begin
      room <= 1'b0;
    end else begin
      room <= (replay_free_flits > {3'd0, room_longest})
           || ((replay_free_flits > {3'd0, room_needed}) && !acted && !check_pending);
    end
  end

  assign ctrl_taken = ctrl_valid && (out_run_left == 4'd0) && flit_ready;
  assign data_taken = (out_run_left != 4'd0) && flit_ready;
  assign flit_taken = flit_ready;

  logic         read_keep;
  logic         read_now;
  logic         read_last;
  logic [2:0]   slot_beats_now;
  logic [1:0]   keep_pipe;
  logic [1:0]   read_half_pipe;
  logic [1:0]   read_pipe;
  logic [2:0]   buffered;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      ctrl_valid <= 1'b0;
      job_slot <= 3'(S);
      job_beat <= '0;
      out_run_left <= '0;
      next_run <= '0;
    end else begin
      if (launch) begin
        ctrl_valid <= slot_real;
        job_slot <= '0;
        job_beat <= '0;
        next_run <= fill_run;
      end else begin
        if (ctrl_taken) begin
          ctrl_valid <= 1'b0;
        end
        if (!job_done && ((read_now && read_last) || (slot_beats_now == 3'd0))) begin
          job_slot <= job_slot + 3'd1;
          job_beat <= '0;
        end else if (read_now) begin
          job_beat <= job_beat + 3'd1;
        end
      end
      if (ctrl_taken) begin
        out_run_left <= next_run;
      end else if (data_taken) begin
        out_run_left <= out_run_left - 4'd1;
      end
    end
  end

  // A discard slot ahead of the first data slot
  logic ctrl_wait;
  logic discard_first;

  always_comb begin
    logic seen_keep;
    seen_keep = 1'b0;
    discard_first = 1'b0;
    for (int s = 0; s < S; s++) begin
      if (3'(s) < slot_count && slot_beats[s] != 3'd0) begin
        if (slot_keep[s]) begin
          seen_keep = 1'b1;
        end else if (!seen_keep) begin
          discard_first = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      ctrl_wait <= 1'b0;
    end else if (launch) begin
      ctrl_wait <= discard_first && (fill_run != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      for (int s = 0; s < 4; s++) begin
        if (s < S) begin
          job_keep[s] <= slot_keep[s] && (3'(s) < slot_count);
          job_owner[s] <= slot_owner[s];
          job_beats[s] <= (3'(s) < slot_count) ? slot_beats[s] : 3'd0;
        end else begin
          job_keep[s] <= 1'b0;
          job_owner[s] <= 1'b0;
          job_beats[s] <= 3'd0;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Data reads: run beats into the buffer, dropped beats discarded
  // ------------------------------------------------------------------
  assign slot_beats_now = job_done ? 3'd0 : job_beats[job_slot[1:0]];
  assign read_keep = job_keep[job_slot[1:0]];
  assign read_last = (job_beat + 3'd1 == slot_beats_now);
  assign keep_in_flight = {2'd0, keep_pipe[0]} + {2'd0, keep_pipe[1]};
  // A flit leaving the buffer this cycle frees its two beats for reads at once
  logic [2:0] buffer_kept;

  assign buffer_kept = flit_taken ? (buffered - 3'd2) : buffered;
  assign read_now = (slot_beats_now != 3'd0) && (!read_keep || (buffer_kept + keep_in_flight < 3'd4));
  assign data_read = read_now;
  assign data_read_owner = job_owner[job_slot[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      keep_pipe <= '0;
      read_pipe <= '0;
      read_half_pipe <= '0;
    end else begin
      keep_pipe <= {keep_pipe[0], read_now && read_keep};
      read_pipe <= {read_pipe[0], read_now};
      read_half_pipe <= {read_half_pipe[0], data_read_owner};
    end
  end

  // Reserved beats are released two cycles after their read, by which time
  // the carriers' beat counts have seen it
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      cmd_reserved <= '0;
      rsp_reserved <= '0;
    end else begin
      cmd_reserved <= cmd_reserved
                    + (check_command_now ? {4'd0, cmd_flits, 1'b0} : 7'd0)
                    - {6'd0, read_pipe[1] && !read_half_pipe[1]};
      rsp_reserved <= rsp_reserved
                    + ((take_response || drop_response) ? {4'd0, rsp_flits, 1'b0} : 7'd0)
                    - {6'd0, read_pipe[1] && read_half_pipe[1]};
    end
  end

  // Control flit as it launches
  logic [511:0] ctrl_flit;

  always_comb begin
    ctrl_flit = '0;
    for (int s = 0; s < S; s++) begin
      ctrl_flit[SLOT_BITS*s+:SLOT_BITS] = slot[s];
    end
    ctrl_flit[451:448] = KIND_CONTROL;
    ctrl_flit[455:452] = fill_run;
  end

  // Four-beat output buffer, oldest beat in entry 0. A launching control
  // flit enters as two beats; no data beat lands in that cycle.
  // Packed: each entry has a clock gate of its own, and an unpacked array
  // written on several clocks reads as a memory that no tool maps to flops.
  logic [3:0][255:0] beat_buffer;
  logic         push;
  logic         push_ctrl;
  logic [2:0]   push_index;

  assign push = data_read_valid && keep_pipe[1];
  assign push_ctrl = launch && slot_real;
  assign push_index = flit_taken ? (buffered - 3'd2) : buffered;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      buffered <= '0;
    end else begin
      buffered <= buffered + {2'd0, push} + (push_ctrl ? 3'd2 : 3'd0) - (flit_taken ? 3'd2 : 3'd0);
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_beat_buffer
    logic ctrl_low_load;
    logic ctrl_high_load;
    logic data_load;
    logic entry_load;
    logic entry_clk;

    assign ctrl_low_load = push_ctrl && (push_index == 3'(entry));
    assign ctrl_high_load = push_ctrl && (push_index + 3'd1 == 3'(entry));
    assign data_load = push && (push_index == 3'(entry));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_load),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    if (entry < 2) begin : g_shift
      assign entry_load = ctrl_low_load || ctrl_high_load || data_load || flit_taken;

      always_ff @(posedge entry_clk) begin
        if (ctrl_low_load) begin
          beat_buffer[entry] <= ctrl_flit[255:0];
        end else if (ctrl_high_load) begin
          beat_buffer[entry] <= ctrl_flit[511:256];
        end else if (data_load) begin
          beat_buffer[entry] <= data_read_beat;
        end else begin
          beat_buffer[entry] <= beat_buffer[entry+2];
        end
      end
    end else begin : g_fill
      assign entry_load = ctrl_low_load || ctrl_high_load || data_load;

      always_ff @(posedge entry_clk) begin
        if (ctrl_low_load) begin
          beat_buffer[entry] <= ctrl_flit[255:0];
        end else if (ctrl_high_load) begin
          beat_buffer[entry] <= ctrl_flit[511:256];
        end else begin
          beat_buffer[entry] <= data_read_beat;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Flit output
  // ------------------------------------------------------------------
  // When dropped beats are read ahead of the first data flit, the control
  // flit waits until that data flit is behind it in the buffer, so that the
  // discards open no gap inside the run
  always_comb begin
    if (out_run_left != 4'd0) begin
      flit_valid = (buffered >= 3'd2);
    end else if (ctrl_valid) begin
      flit_valid = !ctrl_wait || (buffered == 3'd4);
    end else begin
      flit_valid = 1'b0;
    end
  end

  assign flit_data = (out_run_left != 4'd0);
  assign flit = {beat_buffer[1], beat_buffer[0]};
  assign flit_due = out_run_left;

  // Checks
  always_ff @(posedge clk) begin
    if (check_rst_n && link_up) begin
      assert (!(check_pending && (tag_accept == tag_refuse)));
      assert (!(push && (buffered == 3'd4) && !flit_taken));
      assert (!(push && push_ctrl));
      assert (!(data_read_valid && !read_pipe[1]));
      assert (!(acted && launch));
    end
  end

endmodule
