`timescale 1ns/1ps

module weaver_tldl_tb;
  import bench_pkg::*;

  // Slots a control flit. Only the two-slot build defines TWO_SLOTS_PER_FLIT, so every other
  // build leaves the design's parameters at their defaults, as a netlist has them.
`ifdef TWO_SLOTS_PER_FLIT
  localparam int SLOTS_PER_FLIT = 2;
`else
  localparam int SLOTS_PER_FLIT = 4;
`endif

  // Clocks
  real core_period_ns = 0.7407;
  real phy_period_ns = 1.2412;
  real phy_tx_period_ns = 1.2412;
  real afu_period_ns = 1.0;
  real reg_period_ns = 10.0;
  real core_phase_ns = 0.01;
  real phy_rx_phase_ns = 0.13;
  real phy_tx_phase_ns = 0.47;
  real afu_phase_ns = 0.29;
  real reg_phase_ns = 1.7;

  logic core_clk = 0;
  logic phy_rx_clk = 0;
  logic phy_tx_clk = 0;
  logic afu_clk = 0;
  logic reg_clk = 0;
  logic scan_clk = 0;

  logic core_rst_n = 0;
  logic phy_rx_rst_n = 0;
  logic phy_tx_rst_n = 0;
  logic afu_rst_n = 0;
  logic reg_rst_n = 0;
  logic scan_mode = 0;

  string test_name = "workload";
  int seed = 1;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
  end

  // Asynchronous clocks: periods and start phases for crossing runs
  initial begin
    bit moved = 0;
    moved |= $value$plusargs("phy_rx_period_ns=%f", phy_period_ns);
    moved |= $value$plusargs("phy_tx_period_ns=%f", phy_tx_period_ns);
    moved |= $value$plusargs("afu_period_ns=%f", afu_period_ns);
    moved |= $value$plusargs("reg_period_ns=%f", reg_period_ns);
    moved |= $value$plusargs("core_phase_ns=%f", core_phase_ns);
    moved |= $value$plusargs("phy_rx_phase_ns=%f", phy_rx_phase_ns);
    moved |= $value$plusargs("phy_tx_phase_ns=%f", phy_tx_phase_ns);
    moved |= $value$plusargs("afu_phase_ns=%f", afu_phase_ns);
    moved |= $value$plusargs("reg_phase_ns=%f", reg_phase_ns);
    if (moved) begin
      $display("clocks: phy_rx %0.4f ns at %0.3f, phy_tx %0.4f ns at %0.3f, afu %0.4f ns at %0.3f, reg %0.4f ns at %0.3f, core at %0.3f",
               phy_period_ns, phy_rx_phase_ns, phy_tx_period_ns, phy_tx_phase_ns, afu_period_ns, afu_phase_ns,
               reg_period_ns, reg_phase_ns, core_phase_ns);
    end
  end

  initial begin
    void'($value$plusargs("core_phase_ns=%f", core_phase_ns));
    #(core_phase_ns);
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end
  initial begin
    void'($value$plusargs("phy_rx_phase_ns=%f", phy_rx_phase_ns));
    #(phy_rx_phase_ns);
    forever #(phy_period_ns / 2.0) phy_rx_clk = ~phy_rx_clk;
  end
  initial begin
    void'($value$plusargs("phy_tx_phase_ns=%f", phy_tx_phase_ns));
    #(phy_tx_phase_ns);
    forever #(phy_tx_period_ns / 2.0) phy_tx_clk = ~phy_tx_clk;
  end
  initial begin
    void'($value$plusargs("afu_phase_ns=%f", afu_phase_ns));
    #(afu_phase_ns);
    forever #(afu_period_ns / 2.0) afu_clk = ~afu_clk;
  end
  initial begin
    void'($value$plusargs("reg_phase_ns=%f", reg_phase_ns));
    #(reg_phase_ns);
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  // Design
  logic [15:0] scan_out;
  logic [255:0] phy_rx_lane_data;
  logic [15:0] phy_rx_lane_header;
  logic [7:0] phy_rx_lane_valid;
  logic [255:0] phy_tx_lane_data;
  logic [15:0] phy_tx_lane_header;
  logic afu_rx_link_up;
  logic afu_rx_cmd_valid;
  logic afu_rx_cmd_ready;
  logic [91:0] afu_rx_cmd_payload;
  logic afu_rx_rsp_valid;
  logic afu_rx_rsp_ready;
  logic [45:0] afu_rx_rsp_payload;
  logic afu_rx_data_valid;
  logic afu_rx_data_ready;
  logic afu_rx_data_owner;
  logic [255:0] afu_rx_data_payload;
  logic afu_tx_cmd_valid;
  logic afu_tx_cmd_ready;
  logic [91:0] afu_tx_cmd_payload;
  logic afu_tx_rsp_valid;
  logic afu_tx_rsp_ready;
  logic [45:0] afu_tx_rsp_payload;
  logic afu_tx_data_valid;
  logic afu_tx_data_owner;
  logic [1:0] afu_tx_data_ready;
  logic [255:0] afu_tx_data_payload;
  logic cfg_req;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

`ifdef TWO_SLOTS_PER_FLIT
  weaver_tldl #(.SLOTS_PER_FLIT(SLOTS_PER_FLIT)) dut (
`else
  weaver_tldl dut (
`endif
    .core_clk(core_clk),
    .phy_rx_clk(phy_rx_clk),
    .phy_tx_clk(phy_tx_clk),
    .afu_clk(afu_clk),
    .reg_clk(reg_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .phy_rx_rst_n(phy_rx_rst_n),
    .phy_tx_rst_n(phy_tx_rst_n),
    .afu_rst_n(afu_rst_n),
    .reg_rst_n(reg_rst_n),
    .scan_mode(scan_mode),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out),
    .phy_rx_lane_data(phy_rx_lane_data),
    .phy_rx_lane_header(phy_rx_lane_header),
    .phy_rx_lane_valid(phy_rx_lane_valid),
    .phy_tx_lane_data(phy_tx_lane_data),
    .phy_tx_lane_header(phy_tx_lane_header),
    .afu_rx_link_up(afu_rx_link_up),
    .afu_rx_cmd_valid(afu_rx_cmd_valid),
    .afu_rx_cmd_ready(afu_rx_cmd_ready),
    .afu_rx_cmd_payload(afu_rx_cmd_payload),
    .afu_rx_rsp_valid(afu_rx_rsp_valid),
    .afu_rx_rsp_ready(afu_rx_rsp_ready),
    .afu_rx_rsp_payload(afu_rx_rsp_payload),
    .afu_rx_data_valid(afu_rx_data_valid),
    .afu_rx_data_ready(afu_rx_data_ready),
    .afu_rx_data_owner(afu_rx_data_owner),
    .afu_rx_data_payload(afu_rx_data_payload),
    .afu_tx_cmd_valid(afu_tx_cmd_valid),
    .afu_tx_cmd_ready(afu_tx_cmd_ready),
    .afu_tx_cmd_payload(afu_tx_cmd_payload),
    .afu_tx_rsp_valid(afu_tx_rsp_valid),
    .afu_tx_rsp_ready(afu_tx_rsp_ready),
    .afu_tx_rsp_payload(afu_tx_rsp_payload),
    .afu_tx_data_valid(afu_tx_data_valid),
    .afu_tx_data_owner(afu_tx_data_owner),
    .afu_tx_data_ready(afu_tx_data_ready),
    .afu_tx_data_payload(afu_tx_data_payload),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  // Link partner, AFU and configuration requester
  host_link_model host (
    .phy_rx_clk(phy_rx_clk),
    .phy_tx_clk(phy_tx_clk),
    .phy_tx_rst_n(phy_tx_rst_n),
    .lane_data(phy_rx_lane_data),
    .lane_header(phy_rx_lane_header),
    .lane_valid(phy_rx_lane_valid),
    .block_lane_data(phy_tx_lane_data),
    .block_lane_header(phy_tx_lane_header)
  );

  logic afu_behind_reset;
  assign afu_behind_reset = !core_rst_n || !afu_rst_n;

  afu_model afu (
    .afu_clk(afu_clk),
    .behind_reset(afu_behind_reset),
    .link_up(afu_rx_link_up),
    .rx_cmd_valid(afu_rx_cmd_valid),
    .rx_cmd_ready(afu_rx_cmd_ready),
    .rx_cmd_payload(afu_rx_cmd_payload),
    .rx_rsp_valid(afu_rx_rsp_valid),
    .rx_rsp_ready(afu_rx_rsp_ready),
    .rx_rsp_payload(afu_rx_rsp_payload),
    .rx_data_valid(afu_rx_data_valid),
    .rx_data_ready(afu_rx_data_ready),
    .rx_data_owner(afu_rx_data_owner),
    .rx_data_payload(afu_rx_data_payload),
    .tx_cmd_valid(afu_tx_cmd_valid),
    .tx_cmd_ready(afu_tx_cmd_ready),
    .tx_cmd_payload(afu_tx_cmd_payload),
    .tx_rsp_valid(afu_tx_rsp_valid),
    .tx_rsp_ready(afu_tx_rsp_ready),
    .tx_rsp_payload(afu_tx_rsp_payload),
    .tx_data_valid(afu_tx_data_valid),
    .tx_data_owner(afu_tx_data_owner),
    .tx_data_ready(afu_tx_data_ready),
    .tx_data_payload(afu_tx_data_payload)
  );

  cfg_driver cfg (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .req(cfg_req),
    .write(cfg_write),
    .addr(cfg_addr),
    .wdata(cfg_wdata),
    .ack(cfg_ack),
    .rdata(cfg_rdata)
  );

  // Acknowledgement age window. The transmit FIFO holds 6 to 8 flits, 15.4 to 20.5 ns at the
  // link's 390.6 M flits/s, and a run of up to 8 data flits may stand between the commit and the
  // next link flit (another 20.5 ns). The receive and transmit pipelines add about 14 ns (the
  // shortest age seen, 29.4 ns in the mixed run, less 6 flits in the FIFO and no run). So an age
  // above 55 ns means more than 8 flits waiting, and one below 25 ns fewer than 5.
  localparam real ACK_AGE_LIMIT_NS = 55.0;
  localparam real ACK_AGE_FLOOR_NS = 25.0;

  // Register map
  localparam logic [7:0] LINK_CTRL = 8'h00;
  localparam logic [7:0] REPLAY_CTRL = 8'h01;
  localparam logic [7:0] RX_CREDITS = 8'h02;
  localparam logic [7:0] TX_CREDITS = 8'h03;
  localparam logic [7:0] LINK_STATUS = 8'h04;
  localparam logic [7:0] CRC_ERRORS = 8'h05;
  localparam logic [7:0] REPLAY_COUNT = 8'h06;
  localparam logic [7:0] PROTOCOL_ERRORS = 8'h07;
  localparam logic [7:0] LINK_DOWNS = 8'h08;

  localparam logic [3:0] RESERVED_KINDS[4] = '{4'd0, 4'd6, 4'd9, 4'd15};

  // cfg_ack stays low while the core or register domain is in reset
  int cfg_reset_checks = 0;
  always @(posedge reg_clk or negedge core_rst_n or negedge reg_rst_n) begin
    #0.02;
    if ((!core_rst_n || !reg_rst_n) && $time > 20) begin
      cfg_reset_checks++;
      check(cfg_ack === 1'b0, "cfg_ack high while core_rst_n or reg_rst_n is asserted");
    end
  end

  // AFU outputs fall at a reset assertion without a clock
  int async_reset_checks = 0;
  always @(negedge core_rst_n or negedge afu_rst_n) begin
    if ($time > 20) begin
      #0.03;
      async_reset_checks++;
      check(!afu_rx_link_up && !afu_rx_cmd_valid && !afu_rx_rsp_valid && !afu_rx_data_valid
            && !afu_tx_cmd_ready && !afu_tx_rsp_ready && afu_tx_data_ready == 2'b00,
            "AFU outputs not low 30 ps after a reset assertion");
    end
  end

  // In scan mode every register runs on scan_clk, so outputs move only at its rising edge
  real scan_rise_ns = 0.0;
  bit scan_judge = 0;
  int scan_output_changes = 0;

  always @(posedge scan_clk) begin
    scan_rise_ns = $realtime;
  end

  always @(phy_tx_lane_header or phy_tx_lane_data or afu_rx_link_up or afu_rx_cmd_valid or afu_rx_rsp_valid
           or afu_rx_data_valid or afu_tx_cmd_ready or afu_tx_rsp_ready or afu_tx_data_ready or cfg_ack) begin
    if (scan_judge) begin
      scan_output_changes++;
      check($realtime == scan_rise_ns, "output changed away from a rising edge of scan_clk in scan mode");
    end
  end

  // Traffic generators
  bit host_traffic = 0;
  bit afu_traffic = 0;
  int host_write_flits = 2;
  bit host_mixed_writes = 0;
  int host_read_percent = 50;
  int host_read_flits = 2;
  int afu_write_flits = 2;
  int afu_read_percent = 50;
  int afu_read_flits = 2;
  int afu_plan = PLAN_DONE;
  int host_command_limit = 0;
  int afu_command_limit = 0;
  int host_commands_queued = 0;
  int afu_commands_queued = 0;
  int host_tag = 0;

  initial begin
    forever begin
      @(posedge phy_rx_clk);
      if (host_traffic && host.state == STATE_UP && host.command_queue.size() < 8
          && (host_command_limit == 0 || host_commands_queued < host_command_limit)) begin
        if (($urandom % 100) < host_read_percent) begin
          host.queue_command(0, 0, host_read_flits, host_tag);
        end else begin
          host.queue_command(1, host_mixed_writes ? 1 + $urandom % 2 : host_write_flits, 0, host_tag);
        end
        host_tag = (host_tag + 1) % 64;
        host_commands_queued++;
      end
    end
  end

  initial begin
    forever begin
      @(posedge afu_clk);
      if (afu_traffic && afu_rx_link_up && afu.cmd_queue.size() < 4
          && (afu_command_limit == 0 || afu_commands_queued < afu_command_limit)) begin
        bit queued;
        if (($urandom % 100) < afu_read_percent) begin
          queued = afu.queue_command(0, 0, afu_plan, afu_read_flits);
        end else begin
          queued = afu.queue_command(1, afu_write_flits, afu_plan, 0);
        end
        if (queued) begin
          afu_commands_queued++;
        end
      end
    end
  end

  // Helpers
  task automatic wait_link_up(real limit_ns);
    real start;
    start = $realtime;
    while (!(host.state == STATE_UP && afu_rx_link_up === 1'b1) && $realtime - start < limit_ns) begin
      #10;
    end
    check(host.state == STATE_UP && afu_rx_link_up === 1'b1,
          $sformatf("link not up within %0.0f ns (host state %0d, afu_rx_link_up %b)", limit_ns, host.state, afu_rx_link_up));
    #20;
  endtask

  task automatic drain(real limit_ns);
    real start;
    host_traffic = 0;
    afu_traffic = 0;
    start = $realtime;
    while ((streams_outstanding() != 0 || afu.tags_busy() != 0 || host.command_queue.size() != 0
            || host.response_queue.size() != 0) && $realtime - start < limit_ns) begin
      #20;
    end
    check(streams_outstanding() == 0, $sformatf("%0d items still in flight after %0.0f ns", streams_outstanding(), limit_ns));
    check(afu.tags_busy() == 0, $sformatf("%0d AFU tags still busy after %0.0f ns", afu.tags_busy(), limit_ns));
  endtask

  task automatic release_resets();
    #5;
    reg_rst_n = 1;
    #3;
    phy_tx_rst_n = 1;
    #2;
    phy_rx_rst_n = 1;
    #2;
    afu_rst_n = 1;
    #2;
    core_rst_n = 1;
  endtask

  int required_checks = 0;
  int required_done = 0;

  function automatic void require(bit condition, string what);
    required_checks++;
    if (condition) begin
      required_done++;
    end else begin
      fail($sformatf("check did not run or failed: %s", what));
    end
  endfunction

  task automatic read_counter(logic [7:0] address, output logic [31:0] value);
    cfg.read(address, value);
    cfg.write_register(address, 32'h0);
  endtask

  real window_start;
  longint tx_start_flits;
  longint rx_start_flits;

  // Acknowledgement age over a run with no replay
  task automatic start_ack_age();
    host.ack_age_on = 1;
    host.ack_age_limit_ns = ACK_AGE_LIMIT_NS;
  endtask

  task automatic finish_ack_age();
    host.ack_age_on = 0;
    progress($sformatf("acknowledgement age %0.1f to %0.1f ns over %0d acknowledgements",
                       host.ack_age_min_ns, host.ack_age_max_ns, host.ack_ages));
    require(host.ack_ages > 200, $sformatf("acknowledgement ages measured (%0d)", host.ack_ages));
    check(host.ack_age_min_ns >= ACK_AGE_FLOOR_NS,
          $sformatf("shortest acknowledgement age %0.1f ns, under %0.1f ns: transmit FIFO below 6 flits",
                    host.ack_age_min_ns, ACK_AGE_FLOOR_NS));
  endtask

  // Runs
  task automatic run_workload();
    real tx_rate;
    real rx_rate;
    start_ack_age();
    host_read_percent = 0;
    afu_read_percent = 0;
    host_traffic = 1;
    afu_traffic = 1;
    #1500;
    tx_start_flits = host.tx_pin_flits;
    rx_start_flits = host.rx_pin_flits;
    window_start = $realtime;
    #6000;
    tx_rate = (host.tx_pin_flits - tx_start_flits) * 64.0 / ($realtime - window_start);
    rx_rate = (host.rx_pin_flits - rx_start_flits) * 64.0 / ($realtime - window_start);
    $display("FIGURE tx_gbytes_per_s %0.3f", tx_rate);
    $display("FIGURE rx_gbytes_per_s %0.3f", rx_rate);
    drain(4000);
    require(host.down_count == 0 && afu.link_falls == 0, "link stayed up");
    require(host.rx_crc_errors == 0 && host.block_requests_seen == 0, "no CRC error or replay");
    require(afu.commands_done > 200 && afu.host_commands_taken > 200,
            $sformatf("traffic flowed both ways (%0d AFU commands done, %0d host commands taken)", afu.commands_done, afu.host_commands_taken));
    require(host.rx_resent_flits == 0, "no replayed flit");
    finish_ack_age();
  endtask

  int in_flight_done = 0;

  // Clock edges, numbered as the resets: 0 core, 1 phy_rx, 2 phy_tx, 3 afu, 4 reg
  task automatic clock_edge(int clock);
    case (clock)
      0: @(posedge core_clk);
      1: @(posedge phy_rx_clk);
      2: @(posedge phy_tx_clk);
      3: @(posedge afu_clk);
      default: @(posedge reg_clk);
    endcase
  endtask

  // The count-th edge of a clock after mark. Its first edge is the one where a flop of that
  // clock first samples a level that changed at mark; an edge at mark itself still sees the
  // old level.
  task automatic edges_after(int clock, real mark, int count);
    do begin
      clock_edge(clock);
    end while ($realtime <= mark);
    repeat (count - 1) begin
      clock_edge(clock);
    end
  endtask

  // Port timing after each release, as the specification counts it (section Resets)
  real cfg_ack_rise_ns = -1.0;
  int first_cycle_checks = 0;

  always @(posedge cfg_ack) begin
    cfg_ack_rise_ns = $realtime;
  end

  // The crossing runs build the bench with the synchronizer model that holds a change back by
  // one edge at random. There the rows take the spread of their crossings.
  function automatic bit sync_delay_model();
`ifdef SYNC_DELAY_MODEL
    return inject_pkg::percent > 0;
`else
    return 1'b0;
`endif
  endfunction

  // The link leaves down at a core_clk edge that the reset path fixes. link_down_crossing falls
  // at the next edge, phy_tx_flush two phy_tx_clk edges after that, and from there the lanes
  // send exactly 128 more link-down words. Counted from those edges, each edge of a row's
  // spread adds at most one word. A core_clk edge late moves the flush by one phy_tx_clk edge
  // at most, because core_clk has the shorter period.
  task automatic check_link_leave(int which, real release_ns, string name);
    int down_words;
    int most_words;
    string expected;
    string side;
    if (which == 0) begin
      edges_after(0, release_ns, 259);
    end else begin
      edges_after(which, release_ns, 4);
      edges_after(0, $realtime, 3);
    end
    clock_edge(0);
    edges_after(2, $realtime, 2);
    down_words = 0;
    repeat (200) begin
      clock_edge(2);
      #0.05;
      if (phy_tx_lane_header[1:0] == 2'b10) begin
        down_words++;
      end
    end
    most_words = 128;
    if (sync_delay_model()) begin
      most_words = which == 0 ? 129 : 130;
    end
    expected = most_words == 128 ? "128" : $sformatf("128 to %0d", most_words);
    side = "after";
    if (down_words < 128) begin
      side = "before";
    end
    check(down_words >= 128 && down_words <= most_words,
          $sformatf("%0d link-down words after the flush fell, expected %s: the link left down %s the edge fixed by %s",
                    down_words, expected, side, name));
    first_cycle_checks++;
  endtask

  // Wait for a receive flit to open at the AFU. A write queued on an idle link opens one about
  // 35 ns later. Behind a full host queue of eight commands without data, and the responses
  // sent between them, it waits for about six more control flits (15 ns at 390.6 M flits/s),
  // and any data ahead of it opens a flit sooner. 200 ns leaves room for a credit stall.
  localparam real CUT_WAIT_NS = 200.0;

  task automatic pulse_reset(int which, real width_ns);
    string names[5] = '{"core_rst_n", "phy_rx_rst_n", "phy_tx_rst_n", "afu_rst_n", "reg_rst_n"};
    int host_downs;
    int afu_falls;
    int down_runs;
    int lost;
    int cut_falls;
    real start;
    real release_ns;
    real ack_edge_ns;
    real ack_late_ns;
    bit ack_on_edge;
    string ack_expected;
    int refused_first;
    logic [31:0] value;
    bit ok;
    host_downs = host.down_count;
    afu_falls = afu.link_falls;
    down_runs = host.down_runs_checked;
    lost = streams_lost();
    cut_falls = afu.falls_mid_flit;

    // The AFU stops inside a receive data packet, so that the link down cuts one in two. The
    // host queues one more write, so that receive data is in flight whatever the traffic mix.
    if (which != 4) begin
      host.queue_command(1, host_write_flits, 0, host_tag);
      host_tag = (host_tag + 1) % 64;
      host_commands_queued++;
      afu.hold_mid_packet = 1;

      // The ready that the AFU drives until its next edge was set before the hold, so a beat
      // taken at that edge can still close the flit. From the falling edge after it, an open
      // flit stays open. Sample between edges to avoid racing the AFU's own edge.
      @(posedge afu_clk);
      @(negedge afu_clk);
      start = $realtime;
      while (!afu.mid_flit && $realtime - start < CUT_WAIT_NS) begin
        @(negedge afu_clk);
      end
      require(afu.mid_flit,
              $sformatf("receive data packet open at the AFU within %0.0f ns, before %s", CUT_WAIT_NS, names[which]));
      repeat (3) @(posedge afu_clk);
    end
    progress($sformatf("reset: %s in mid-traffic, %0d receive beats taken", names[which], afu.data_beats_taken));
    host.cadence_relaxed = (which != 4);
    if (which == 4) begin
      fork
        begin
          logic [31:0] cut_value;
          bit cut_ok;
          cfg.access(0, LINK_STATUS, 32'h0, cut_value, cut_ok);
          check(cfg_ack === 1'b0, "cfg_ack high after an access cut by reg_rst_n");
          in_flight_done++;
        end
      join_none
      repeat (3) @(posedge reg_clk);
    end
    case (which)
      0: begin @(posedge core_clk); core_rst_n = 0; end
      1: begin @(posedge phy_rx_clk); phy_rx_rst_n = 0; end
      2: begin @(posedge phy_tx_clk); phy_tx_rst_n = 0; end
      3: begin @(posedge afu_clk); afu_rst_n = 0; end
      4: begin @(posedge reg_clk); reg_rst_n = 0; end
    endcase
    if (which == 0) begin
      fork
        begin
          logic [31:0] in_flight_value;
          bit in_flight_ok;
          cfg.access(0, REPLAY_CTRL, 32'h0, in_flight_value, in_flight_ok);
          check(in_flight_ok && in_flight_value == 32'h0008_0400,
                $sformatf("cfg read in flight over core_rst_n: ok %0d, %08h", in_flight_ok, in_flight_value));
          in_flight_done++;
        end
      join_none
    end
    #(width_ns);
    afu.hold_mid_packet = 0;
    if (which < 4) begin
      check(afu_rx_link_up === 1'b0, $sformatf("afu_rx_link_up still high during %s", names[which]));
    end
    if (which != 4) begin
      @(negedge afu_clk);
      afu.probe = 3;
    end
    // Every init flit of the next training carries a count error on lane 5
    if (which == 1) begin
      host.init_count_error_lane = 5;
      host.init_count_errors = 0;
    end
    case (which)
      0: begin @(posedge core_clk); #0.1; core_rst_n = 1; end
      1: begin @(posedge phy_rx_clk); #0.1; phy_rx_rst_n = 1; end
      2: begin @(posedge phy_tx_clk); #0.1; phy_tx_rst_n = 1; end
      3: begin @(posedge afu_clk); #0.1; afu_rst_n = 1; end
      4: begin @(posedge reg_clk); #0.1; reg_rst_n = 1; end
    endcase
    release_ns = $realtime;

    // First cycles after the release
    ack_edge_ns = -1.0;
    ack_late_ns = -1.0;
    fork
      begin
        if (which == 0) begin
          edges_after(0, release_ns, 5);
          edges_after(4, $realtime, 3);
        end else if (which == 4) begin
          edges_after(4, release_ns, 6);
        end
        ack_edge_ns = $realtime;
        clock_edge(4);
        ack_late_ns = $realtime;
      end
    join_none
    if (which <= 1) begin
      fork
        check_link_leave(which, release_ns, names[which]);
      join_none
    end
    if (which == 2) begin
      fork
        begin
          int edges;
          edges = 0;
          do begin
            clock_edge(2);
            #0.05;
            edges++;
          end while (phy_tx_lane_header[1:0] != 2'b11 && edges < 100);
          check(edges == 35, $sformatf("first empty transmit cycle at phy_tx_clk edge %0d after phy_tx_rst_n, expected 35", edges));
          first_cycle_checks++;
        end
      join_none
    end

    // The configuration port. After reg_rst_n the request is up before the first edge, so it is
    // refused at the second edge and taken at the third. The read in flight over core_rst_n is
    // the first access after that release.
    if (which == 0) begin
      wait (!cfg.busy);
    end
    check(!cfg.busy, $sformatf("cfg access still in flight after %s", names[which]));
    if (which != 0) begin
      cfg.access(0, REPLAY_CTRL, 32'h0, value, ok, 1);
      check(ok, $sformatf("cfg read right after %s did not complete", names[which]));
      check(value == 32'h0008_0300, $sformatf("REPLAY_CTRL %08h after %s, written value lost", value, names[which]));
    end
    // Under the model both rows may take one more reg_clk edge. After core_rst_n silicon may
    // too. After reg_rst_n the acknowledge has settled long before its first reg_clk edge, and
    // only the model, which holds back a change however early it came, delays it.
    if (which == 0 || which == 4) begin
      ack_on_edge = ack_edge_ns > 0.0 && cfg_ack_rise_ns > ack_edge_ns - 0.001 && cfg_ack_rise_ns < ack_edge_ns + 0.001;
      ack_expected = $sformatf("%0.3f ns", ack_edge_ns);
      if (sync_delay_model()) begin
        ack_on_edge |= ack_late_ns > 0.0 && cfg_ack_rise_ns > ack_late_ns - 0.001 && cfg_ack_rise_ns < ack_late_ns + 0.001;
        ack_expected = $sformatf("%0.3f or %0.3f ns", ack_edge_ns, ack_late_ns);
      end
      check(ack_on_edge, $sformatf("cfg_ack rose at %0.3f ns after %s, expected at the edge of %s", cfg_ack_rise_ns, names[which],
                                   ack_expected));
      first_cycle_checks++;
    end

    // The AFU ports: a command offered from here on must be refused in the first cycle of
    // link up and taken in the second
    if (which != 4) begin
      repeat (4) @(posedge afu_clk);
      require(afu.probes_refused > 0, $sformatf("AFU probe right after %s", names[which]));
      require(afu.queue_command(0, 0, PLAN_DONE, 1, 1), $sformatf("command queued before link up after %s", names[which]));
      refused_first = afu.early_refused_first;
      afu.early_taken_edge = 0;
      afu.early_offer = 1;
    end

    if (which == 4) begin
      #500;
      require(host.down_count == host_downs && afu.link_falls == afu_falls, "link stayed up through reg_rst_n");
    end else begin
      wait_link_up(8000);
      wait (!afu.early_offer);
      check(afu.early_refused_first == refused_first + 1 && afu.early_taken_edge == 2,
            $sformatf("AFU command after %s: refused in the first link-up cycle %0d times, taken in cycle %0d; expected once and 2",
                      names[which], afu.early_refused_first - refused_first, afu.early_taken_edge));
      first_cycle_checks++;
      if (which == 1) begin
        host.init_count_error_lane = -1;
        require(host.init_count_errors > 0, "init flits with a lane count 128 apart");
        require(host.down_count == host_downs + 1, "lanes aligned on init flits whose counts differ by 128 on one lane");
      end
      require(afu.link_falls == afu_falls + 1, $sformatf("afu_rx_link_up fell once for %s", names[which]));
      require(host.down_count > host_downs, $sformatf("host saw the link go down for %s", names[which]));
      require(host.down_runs_checked > down_runs, $sformatf("link-down headers for 64 blocks after %s", names[which]));
      require(streams_lost() > lost, $sformatf("items in flight abandoned at %s", names[which]));
      require(afu.falls_mid_flit > cut_falls, $sformatf("%s cut a receive data packet at the AFU", names[which]));
      #100;
    end
    host.cadence_relaxed = 0;
  endtask

  task automatic run_resets();
    cfg.write_register(REPLAY_CTRL, 32'h0008_0300);
    host_traffic = 1;
    afu_traffic = 1;
    host_read_flits = 1;
    afu_write_flits = 1;
    #1000;
    for (int which = 0; which < 5; which++) begin
      cfg.write_register(REPLAY_CTRL, 32'h0008_0300);
      host_traffic = 1;
      afu_traffic = 1;
      #800;
      // phy_rx_rst_n outlasts the 256-cycle link-down wait, so that its release is what lets
      // the link leave down
      pulse_reset(which, which == 4 ? 45.0 : which == 1 ? 300.0 : 25.0);
      #600;
    end
    drain(4000);
    require(afu.accepted_in_reset == 0, "no transfer accepted in reset");
    require(in_flight_done == 2, "cfg accesses in flight over core_rst_n and reg_rst_n");
    require(async_reset_checks >= 2 && cfg_reset_checks > 0, "reset assertion checks ran");
    require(afu.host_commands_taken > 20 && afu.commands_sent > 20, "traffic flowed");
    require(host.reset_headers_checked > 0, "transmit lanes checked in phy_tx_rst_n");
    require(first_cycle_checks == 9, $sformatf("first-cycle checks after each release (%0d of 9)", first_cycle_checks));
  endtask

  task automatic wait_corrupted(ref int counter, input int target, input string what);
    real start;
    start = $realtime;
    while (counter < target && $realtime - start < 3000) begin
      #10;
    end
    require(counter >= target, what);
  endtask

  task automatic crc_phase(string name, int tx_kind, int rx_kind, int expect_block_errors, bit block_errors_exact,
                           int expect_host_errors);
    logic [31:0] errors_count;
    logic [31:0] replays;
    int host_sent;
    int host_dropped;
    int block_seen;
    int host_errors;
    int tx_before;
    int rx_before;
    host_sent = host.host_requests_sent;
    host_dropped = host.host_requests_dropped;
    block_seen = host.block_requests_seen;
    host_errors = host.rx_crc_errors;
    tx_before = host.corrupted_tx;
    rx_before = host.corrupted_rx;
    progress($sformatf("crc: %s", name));
    if (tx_kind != 0) begin
      host.corrupt_tx_kind = tx_kind;
      host.corrupt_tx_count = 1;
    end
    if (rx_kind != 0) begin
      host.corrupt_rx_kind = rx_kind;
      host.corrupt_rx_count = 1;
    end
    if (tx_kind == 5) begin
      host.corrupt_rx_kind = 1;
      host.corrupt_rx_count = 1;
    end
    if (tx_kind != 0) begin
      wait_corrupted(host.corrupted_tx, tx_before + 1, $sformatf("%s injected", name));
    end
    if (rx_kind != 0 || tx_kind == 5) begin
      wait_corrupted(host.corrupted_rx, rx_before + 1, $sformatf("%s injected on receive", name));
    end
    #3000;
    host.corrupt_tx_kind = 0;
    host.corrupt_rx_kind = 0;
    read_counter(CRC_ERRORS, errors_count);
    read_counter(REPLAY_COUNT, replays);
    if (block_errors_exact) begin
      check(errors_count == expect_block_errors, $sformatf("%s: CRC_ERRORS %0d, expected %0d", name, errors_count, expect_block_errors));
    end else begin
      check(errors_count <= expect_block_errors, $sformatf("%s: CRC_ERRORS %0d, expected at most %0d", name, errors_count, expect_block_errors));
    end
    check(replays[15:0] == (host.host_requests_sent - host_sent) - (host.host_requests_dropped - host_dropped),
          $sformatf("%s: block sent %0d replay starts for %0d good requests", name, replays[15:0],
                    (host.host_requests_sent - host_sent) - (host.host_requests_dropped - host_dropped)));
    check(replays[31:16] == host.block_requests_seen - block_seen,
          $sformatf("%s: REPLAY_COUNT says %0d requests, host saw %0d", name, replays[31:16], host.block_requests_seen - block_seen));
    if (tx_kind == 5) begin
      require(host.host_requests_sent - host_sent >= 2, $sformatf("%s: host repeated its replay request", name));
    end
    if (rx_kind == 5) begin
      require(host.block_requests_seen - block_seen >= 2, $sformatf("%s: block repeated its replay request", name));
    end
    check(host.rx_crc_errors - host_errors == expect_host_errors,
          $sformatf("%s: host saw %0d CRC errors, expected %0d", name, host.rx_crc_errors - host_errors, expect_host_errors));
    require(host.state == STATE_UP && host.rx_discard == 0, $sformatf("%s: link recovered", name));
  endtask

  // Reserved slot types 4 to 15. A reserved slot carries a payload that reads as a command, a
  // response with one data flit and a credit return, so that a decoder that keys on part of the
  // type field delivers it, takes a data flit of the run or returns credit.
  function automatic logic [111:0] reserved_slot(int slot_type, int position);
    logic [91:0] payload;
    payload = '0;
    payload[91:88] = 4'hE;
    payload[87:82] = 6'(slot_type);
    payload[81:80] = 2'd1;
    payload[79:48] = 32'hBAD5_0000 | (slot_type << 4) | position;
    payload[45:42] = 4'(CODE_DONE);
    payload[41:36] = 6'(slot_type);
    payload[35:34] = 2'd1;
    payload[31:0] = 32'h0101_0101;
    return {4'(slot_type), 16'h0, payload};
  endfunction

  function automatic logic [111:0] neighbour_command(int data_flits);
    logic [91:0] command;
    host.command_id++;
    command = '0;
    command[91:88] = data_flits > 0 ? 4'd1 : 4'd0;
    command[87:82] = 6'(host.command_id);
    command[81:80] = 2'(data_flits);
    command[79:16] = {8'h52, 56'(host.command_id)};
    return {4'd1, 16'h0, command};
  endfunction

  // A done response on a free tag, which the AFU takes as stray and which is itself a host
  // protocol error
  function automatic logic [111:0] neighbour_response(int data_flits);
    logic [45:0] response;
    host.response_id++;
    response = '0;
    response[45:42] = 4'(CODE_DONE);
    response[41:36] = 6'd63;
    response[35:34] = 2'(data_flits);
    response[33:0] = {2'b11, 32'(host.response_id)};
    return {4'd2, 62'h0, response};
  endfunction

  // Neighbours: 0 alone, 1 command, 2 response, 3 credit return, 4 all three with a run of 3
  function automatic logic [447:0] reserved_flit(int slot_type, int position, int neighbours);
    logic [447:0] slots;
    slots = '0;
    slots[112*position +: 112] = reserved_slot(slot_type, position);
    case (neighbours)
      1: slots[112*((position + 1) % 4) +: 112] = neighbour_command(0);
      2: slots[112*((position + 2) % 4) +: 112] = neighbour_response(0);
      3: slots[112*((position + 3) % 4) +: 112] = host.credit_slot();
      4: begin
        slots[112*((position + 1) % 4) +: 112] = neighbour_command(2);
        slots[112*((position + 2) % 4) +: 112] = neighbour_response(1);
        slots[112*((position + 3) % 4) +: 112] = host.credit_slot();
      end
      default: ;
    endcase
    return slots;
  endfunction

  task automatic wait_credits_home(real limit_ns);
    real start;
    bit home;
    start = $realtime;
    do begin
      #20;
      home = 1;
      for (int k = 0; k < 4; k++) begin
        home &= host.credits_free(k) == host.rx_credit_init[k];
      end
    end while (!home && $realtime - start < limit_ns);
  endtask

  // Every reserved type in every slot position, alone and beside each other slot type. The host
  // protocol error count is read after each group of twelve flits and must rise by one for every
  // reserved slot and every stray response.
  task automatic reserved_slot_phase();
    string contexts[5] = '{"alone", "beside a command", "beside a response", "beside a credit return",
                           "in a flit with a run of 3"};
    logic [31:0] value;
    int expected;
    int sent;
    int reserved_sent;
    int cmd_before;
    int cmd_data_before;
    int rsp_data_before;
    host_traffic = 0;
    afu_traffic = 0;
    drain(4000);
    wait_credits_home(2000);
    cfg.read(PROTOCOL_ERRORS, value);
    cfg.write_register(PROTOCOL_ERRORS, 32'h0);
    check(value == 32'h0, $sformatf("reserved: PROTOCOL_ERRORS %08h before the phase", value));
    expected = 0;
    reserved_sent = 0;
    cmd_before = host_to_afu_cmd.delivered;
    cmd_data_before = host_to_afu_cmd_data.delivered;
    rsp_data_before = host_to_afu_rsp_data.delivered;
    for (int neighbours = 0; neighbours < 5; neighbours++) begin
      progress($sformatf("reserved: slot types 4 to 15 %s", contexts[neighbours]));
      for (int position = 0; position < 4; position++) begin
        sent = host.raw_controls_sent;
        for (int slot_type = 4; slot_type < 16; slot_type++) begin
          host.raw_controls.push_back(reserved_flit(slot_type, position, neighbours));
        end
        wait (host.raw_controls_sent == sent + 12);
        reserved_sent += 12;
        expected += 12;
        if (neighbours == 2 || neighbours == 4) begin
          expected += 12;
        end
        drain(3000);
        wait_credits_home(2000);
        cfg.read(PROTOCOL_ERRORS, value);
        check(value[31:16] == expected && value[15:0] == 0,
              $sformatf("reserved: %s in slot %0d: PROTOCOL_ERRORS %08h, expected %04h_0000",
                        contexts[neighbours], position, value, expected));
        check_credits_back($sformatf("after reserved slots %s in slot %0d", contexts[neighbours], position));
      end
    end
    require(reserved_sent == 240, $sformatf("reserved slots sent (%0d of 240)", reserved_sent));
    require(host_to_afu_cmd.delivered - cmd_before == 96 && host_to_afu_cmd_data.delivered - cmd_data_before == 192
            && host_to_afu_rsp_data.delivered - rsp_data_before == 96,
            $sformatf("neighbours delivered beside reserved slots (%0d commands, %0d command beats, %0d response beats)",
                      host_to_afu_cmd.delivered - cmd_before, host_to_afu_cmd_data.delivered - cmd_data_before,
                      host_to_afu_rsp_data.delivered - rsp_data_before));
    cfg.write_register(PROTOCOL_ERRORS, 32'h0);
    host_traffic = 1;
    afu_traffic = 1;
    #500;
  endtask

  task automatic run_crc_errors();
    logic [31:0] cleared;
    host_traffic = 1;
    afu_traffic = 1;
    #1000;
    read_counter(CRC_ERRORS, cleared);
    read_counter(REPLAY_COUNT, cleared);
    crc_phase("corrupted control flit from the host", 1, 0, 1, 1, 0);
    crc_phase("corrupted data flit mid-run from the host", 2, 0, 1, 1, 0);
    host_traffic = 0;
    afu_traffic = 0;
    #800;
    crc_phase("corrupted idle flit from the host", 3, 0, 1, 1, 0);
    host_traffic = 1;
    afu_traffic = 1;
    #500;
    crc_phase("corrupted control flit from the block", 0, 1, 0, 1, 1);
    crc_phase("corrupted data flit mid-run from the block", 0, 2, 0, 1, 1);
    crc_phase("lost replay request from the host", 5, 0, 1, 0, 1);
    crc_phase("lost replay request from the block", 1, 5, 1, 1, 0);
    reserved_slot_phase();
    drain(4000);
    require(host.down_count == 0, "link stayed up through the CRC errors");
    require(afu.commands_done > 20 && afu.host_commands_taken > 20, "traffic flowed");
  endtask

  task automatic run_xlate();
    int reissues_before;
    afu_read_percent = 0;
    afu_write_flits = 1;
    host.xlate_delay_ns = 60.0;
    host_traffic = 1;

    progress("xlate: translation pending, then xlate_done");
    afu_plan = PLAN_PENDING_FIRST;
    afu_command_limit = 6;
    afu_commands_queued = 0;
    afu_traffic = 1;
    #3000;
    progress("xlate: xlate_done before translation pending");
    afu_plan = PLAN_XLATE_FIRST;
    afu_command_limit = 12;
    #3000;
    drain(4000);
    require(afu.reissues == 12, $sformatf("12 reissues seen (%0d)", afu.reissues));

    progress("xlate: translation pending with the response queue held full");
    afu.rsp_stop = 1;
    reissues_before = afu.reissues;
    afu_plan = PLAN_DONE;
    afu_command_limit = 0;
    afu_commands_queued = 0;
    for (int i = 0; i < 30; i++) begin
      void'(afu.queue_command(0, 0, PLAN_DONE, 0));
    end
    void'(afu.queue_command(0, 0, PLAN_PENDING_FIRST, 0));
    void'(afu.queue_command(0, 0, PLAN_DONE, 0));
    #3000;
    check(afu.reissues == reissues_before, "reissue delivered while the response port was stopped");
    afu.rsp_stop = 0;
    #2000;
    require(afu.reissues == reissues_before + 1, "reissue with the response queue full");
    drain(4000);

    // Eight tags reach reissue while the AFU reads no responses. The three-entry read-ahead at
    // the port takes three, and only one more may take a queue entry, because the host may then
    // fill the other 31 with its full response credit.
    progress("xlate: eight reissues, then a full response credit of host responses");
    afu.rsp_stop = 1;
    reissues_before = afu.reissues;
    for (int i = 0; i < 8; i++) begin
      void'(afu.queue_command(0, 0, PLAN_PENDING_FIRST, 0));
    end
    #800;
    for (int i = 0; i < 31; i++) begin
      void'(afu.queue_command(0, 0, PLAN_DONE, 0));
    end
    #3000;
    check(host.credits_free(1) == 0, $sformatf("host used its whole response credit (%0d left)", host.credits_free(1)));
    afu.rsp_stop = 0;
    #3000;
    require(afu.reissues == reissues_before + 8, $sformatf("eight reissues after the queue drained (%0d)", afu.reissues - reissues_before));
    drain(4000);
    for (int t = 0; t < 64; t++) begin
      check(reissue_owed[t] == 0, $sformatf("tag %0d still owed a reissue", t));
    end
  endtask

  task automatic run_credits();
    int taken;
    int rsp_before;
    progress("credits: host withholds credit returns");
    host_read_percent = 0;
    afu_read_percent = 0;
    afu_write_flits = 1;
    host.credit_hold = 1;
    afu_traffic = 1;
    #4000;
    require(host.block_used[0] == 32 || host.block_used[2] == 32,
            $sformatf("block used its full credit (commands %0d, command data %0d)", host.block_used[0], host.block_used[2]));

    // The host keeps its command credits back until it has its read data, so responses with
    // data must pass the AFU's writes that wait for credit, up to the response data credit
    progress("credits: host reads while the AFU's writes wait for command credit");
    rsp_before = afu_to_host_rsp.delivered;
    for (int i = 0; i < 24; i++) begin
      host.queue_command(0, 0, 2, i);
    end
    #3000;
    require(afu_to_host_rsp.delivered - rsp_before == 16,
            $sformatf("16 responses with data passed the waiting writes (%0d)", afu_to_host_rsp.delivered - rsp_before));
    require(host.block_used[3] == 32, $sformatf("block stopped at its response data credit (%0d)", host.block_used[3]));
    host.credit_hold = 0;
    #2000;
    drain(6000);

    progress("credits: AFU stops reading");
    afu.cmd_stop = 1;
    afu.data_stop = 1;
    host_write_flits = 2;
    host_traffic = 1;
    #4000;
    taken = afu.host_commands_taken;
    require(host.credits_free(0) == 0 || host.credits_free(2) < 2,
            $sformatf("host ran out of credit (commands %0d, data %0d)", host.credits_free(0), host.credits_free(2)));
    afu.cmd_stop = 0;
    afu.data_stop = 0;
    #2000;
    drain(6000);
    require(afu.host_commands_taken > taken + 10, "host commands flowed again");
    require(host.rx_crc_errors == 0 && host.down_count == 0, "no error or link down");
  endtask

  // Host control flit whose third packet is dropped: a response with a reserved code and two data
  // flits, at places 3 and 4 of a run of 6, between kept commands with data
  function automatic logic [447:0] dropped_packet_slots();
    logic [447:0] slots;
    logic [91:0] command;
    slots = '0;
    for (int s = 0; s < 4; s++) begin
      if (s == 2) begin
        slots[112*s +: 112] = {4'd2, 62'h0, 4'd7, 6'd5, 2'd2, 34'h2_DEAD_0001};
      end else begin
        command = '0;
        command[91:88] = 4'd1;
        command[87:82] = 6'(40 + s);
        command[81:80] = (s == 0) ? 2'd2 : 2'd1;
        command[79:16] = {8'h52, 56'(s)};
        slots[112*s +: 112] = {4'd1, 16'h0, command};
      end
    end
    return slots;
  endfunction

  // With no traffic left, each end holds its whole credit again: the host gets back the block's
  // receive credits, dropped packets and their data included, and the block the host's
  task automatic check_credits_back(string when);
    for (int k = 0; k < 4; k++) begin
      check(host.credits_free(k) == host.rx_credit_init[k],
            $sformatf("host credit kind %0d is %0d %s, expected %0d", k, host.credits_free(k), when, host.rx_credit_init[k]));
      check(host.block_used[k] == host.block_returned[k],
            $sformatf("block credit kind %0d: %0d used, %0d returned %s", k, host.block_used[k], host.block_returned[k], when));
    end
  endtask

  task automatic run_registers();
    logic [31:0] value;
    progress("registers: reset values");
    cfg.expect_read(LINK_CTRL, 32'h0000_FF03);
    cfg.expect_read(REPLAY_CTRL, 32'h0008_0400);
    cfg.expect_read(RX_CREDITS, 32'h2020_1F20);
    cfg.expect_read(TX_CREDITS, 32'h2020_2020);
    cfg.expect_read(LINK_STATUS, 32'h0000_07FF);
    cfg.expect_read(CRC_ERRORS, 32'h0);
    cfg.expect_read(REPLAY_COUNT, 32'h0);
    cfg.expect_read(PROTOCOL_ERRORS, 32'h0);

    progress("registers: read and write");
    cfg.write_register(REPLAY_CTRL, 32'h0010_0200);
    cfg.expect_read(REPLAY_CTRL, 32'h0010_0200);
    cfg.write_register(REPLAY_CTRL, 32'hFFFF_FFFF);
    cfg.expect_read(REPLAY_CTRL, 32'h00FF_FFFF, 32'h00FF_FFFF);
    cfg.write_register(REPLAY_CTRL, 32'h0008_0400);
    cfg.write_register(RX_CREDITS, 32'h1011_0F12);
    cfg.expect_read(RX_CREDITS, 32'h1011_0F12);
    cfg.write_register(RX_CREDITS, 32'hFFFF_FFFF);
    cfg.expect_read(RX_CREDITS, 32'h2020_1F20);
    cfg.write_register(TX_CREDITS, 32'h1112_1314);
    cfg.expect_read(TX_CREDITS, 32'h1112_1314);
    cfg.write_register(TX_CREDITS, 32'h2020_2020);
    cfg.write_register(LINK_CTRL, 32'h0000_FF03);
    cfg.expect_read(LINK_CTRL, 32'h0000_FF03, 32'h0000_FF03);
    cfg.write_register(LINK_STATUS, 32'h0);
    cfg.expect_read(LINK_STATUS, 32'h0000_07FF);

    progress("registers: unmapped addresses");
    for (int a = 9; a < 256; a += 37) begin
      cfg.write_register(a[7:0], 32'hA5A5_5A5A);
      cfg.expect_read(a[7:0], 32'h0);
    end
    cfg.expect_read(8'hFF, 32'h0);

    progress("registers: counters clear on write");
    afu.queue_bad_command();
    afu.queue_bad_response();
    host.queue_response(CODE_DONE, 17, 0, 0.0, 1);
    host.raw_controls.push_back(dropped_packet_slots());
    #1500;
    require(host.raw_controls_sent == 1 && afu.rsp_queue.size() == 0 && afu.rsp_beats.size() == 0,
            "dropped host packet and AFU response sent");
    cfg.expect_read(PROTOCOL_ERRORS, 32'h0002_0002);
    drain(3000);
    cfg.write_register(PROTOCOL_ERRORS, 32'h1234);
    cfg.expect_read(PROTOCOL_ERRORS, 32'h0);

    // A command refused on its busy tag, whose two data flits are dropped by length. Once the
    // traffic has drained, every credit spent on a dropped packet or its data must be back.
    progress("registers: refused command with data, credits of dropped packets");
    require(afu.queue_refused_pair(2), "refused command queued");
    #1500;
    drain(3000);
    #500;
    cfg.expect_read(PROTOCOL_ERRORS, 32'h0000_0001);
    cfg.write_register(PROTOCOL_ERRORS, 32'h0);
    check_credits_back("after dropped packets");
    host.corrupt_tx_kind = 3;
    host.corrupt_tx_count = 1;
    #2000;
    require(host.corrupted_tx == 1, "idle flit corrupted");
    cfg.expect_read(CRC_ERRORS, 32'h1);
    cfg.expect_read(REPLAY_COUNT, 32'h0001_0000);
    cfg.write_register(CRC_ERRORS, 32'h0);
    cfg.write_register(REPLAY_COUNT, 32'h0);
    cfg.expect_read(CRC_ERRORS, 32'h0);
    cfg.expect_read(REPLAY_COUNT, 32'h0);
    cfg.read(LINK_DOWNS, value);
    cfg.write_register(LINK_DOWNS, 32'h0);
    cfg.expect_read(LINK_DOWNS, 32'h0);
    host.send_init_while_up = 1;
    #100;
    wait_link_up(8000);
    cfg.expect_read(LINK_DOWNS, 32'h1);
    cfg.expect_read(LINK_STATUS, 32'h0000_07FF);
    require(host.down_count == 1, "one link down");
    host_traffic = 1;
    afu_traffic = 1;
    #1000;
    drain(4000);
  endtask

  task automatic run_skew();
    int skews[8] = '{0, 1, 2, 3, 4, 0, 2, 1};
    int taken;
    host_traffic = 1;
    afu_traffic = 1;
    #2000;
    progress("skew: retrain with other skews and gaps");
    for (int i = 0; i < 8; i++) begin
      host.lane_skew[i] = skews[7 - i];
      host.lane_phase[i] = (i * 7) % 33;
      host.lane_extra_gap[i] = skews[7 - i] <= 2 ? 20 : 0;
    end
    host.late_lock_blocks[2] = 0;
    host.late_lock_blocks[6] = 4;
    host.send_init_while_up = 1;
    #200;
    wait_link_up(10000);
    cfg.expect_read(LINK_STATUS, 32'h0000_07FF);
    #3000;
    drain(4000);
    require(host.down_count == 1 && afu.link_falls == 1, "one retrain");
    require(afu.host_commands_taken > 30, "host traffic through skewed lanes");

    // One block of skew on every other lane, and lanes that lock one and two init flits late,
    // so that the lanes hold init words of different counts when they first compare them
    progress("skew: one block of skew, lanes locking at different times");
    taken = afu.host_commands_taken;
    for (int i = 0; i < 8; i++) begin
      host.lane_skew[i] = i % 2;
      host.lane_phase[i] = (i * 5) % 33;
      host.lane_extra_gap[i] = 0;
      host.late_lock_blocks[i] = 0;
    end
    host.late_lock_blocks[1] = 1;
    host.late_lock_blocks[4] = 2;
    host_traffic = 1;
    afu_traffic = 1;
    host.send_init_while_up = 1;
    #200;
    wait_link_up(10000);
    cfg.expect_read(LINK_STATUS, 32'h0000_07FF);
    #2000;
    drain(4000);
    require(host.down_count == 2 && afu.link_falls == 2, "second retrain");
    require(afu.host_commands_taken > taken + 30, "host traffic after lanes locked at different times");

    skew_with_count_error();
  endtask

  // Lanes 0 and 5 lead and the others trail by 1 to 4 blocks, while a line error sets bit 7 of
  // lane 5's count in every init flit. Lane 5 then holds a count exactly 128 from the leading
  // count, which is neither older nor newer, so it must keep its word while the trailing lanes
  // catch up. The trailing lanes' counts are newer than lane 5's, and taking lane 5's count as
  // the target would drop its word and leave it a block ahead from then on.
  task automatic skew_with_count_error();
    int skews[8] = '{0, 2, 3, 4, 1, 0, 4, 2};
    int taken;
    progress("skew: lanes trailing lane 5 by up to 4 blocks, lane 5's init counts 128 off");
    taken = afu.host_commands_taken;
    for (int i = 0; i < 8; i++) begin
      host.lane_skew[i] = skews[i];
      host.lane_phase[i] = 11;
      host.lane_extra_gap[i] = 0;
      host.late_lock_blocks[i] = 0;
    end
    host.exact_skew = 1;
    host.init_count_error_lane = 5;
    host.init_count_errors = 0;
    host_traffic = 1;
    afu_traffic = 1;
    host.send_init_while_up = 1;
    #200;
    wait_link_up(10000);
    host.exact_skew = 0;
    host.init_count_error_lane = -1;
    cfg.expect_read(LINK_STATUS, 32'h0000_07FF);
    #2000;
    drain(4000);
    require(host.init_count_errors > 0, "init flits with lane 5's count 128 off");
    require(host.down_count == 3 && afu.link_falls == 3, "third retrain, with no training time-out");
    require(afu.host_commands_taken > taken + 30, "host traffic after the lanes caught up with lane 5");
  endtask

  task automatic run_mixed();
    start_ack_age();
    host_read_percent = 50;
    afu_read_percent = 50;
    host_write_flits = 1;
    host_read_flits = 1;
    afu_write_flits = 1;
    afu_read_flits = 1;
    afu.data_order = 1;
    afu.data_ready_percent = 70;
    host_traffic = 1;
    afu_traffic = 1;
    #5000;
    drain(5000);
    require(host.mixed_sent > 0, $sformatf("host control flits with both data kinds (%0d)", host.mixed_sent));
    require(host.mixed_received > 0, $sformatf("block control flits with both data kinds (%0d)", host.mixed_received));
    require(afu.holds_checked > 100, $sformatf("offers held until taken (%0d)", afu.holds_checked));

    // The AFU writes command data only after its command, so the packer must wait for the beats
    progress("mixed: command data 150 ns after its command");
    afu.data_lag_ns = 150.0;
    afu_read_percent = 0;
    afu_traffic = 1;
    host_traffic = 1;
    #3000;
    drain(5000);
    require(afu.lagged_commands > 20, $sformatf("commands with late data (%0d)", afu.lagged_commands));
    finish_ack_age();
  endtask

  task automatic run_slow_ack();
    host.ack_hold_ns = 400.0;
    host_read_percent = 100;
    afu_read_percent = 0;
    host_read_flits = 2;
    afu_write_flits = 2;
    host_traffic = 1;
    afu_traffic = 1;
    #6000;
    drain(5000);
    host.ack_hold_ns = 0.0;
    require(host.max_unacked >= 100, $sformatf("replay buffer held near full (%0d flits unacknowledged)", host.max_unacked));
    cfg.expect_read(CRC_ERRORS, 32'h0);
    cfg.expect_read(REPLAY_COUNT, 32'h0);
    require(host.rx_crc_errors == 0 && host.block_requests_seen == 0 && host.rx_reserved_kinds == 0,
            "no CRC error or replay on either side");
  endtask

  // The host fills no more slots than the block decodes
  initial begin
    host.slots_per_flit = SLOTS_PER_FLIT;
  end

  // AFU writes of one or two data flits, back to back
  bit afu_mixed_writes = 0;

  initial begin
    forever begin
      @(posedge afu_clk);
      if (afu_mixed_writes && afu_rx_link_up && afu.cmd_queue.size() < 4) begin
        void'(afu.queue_command(1, 1 + $urandom % 2, PLAN_DONE, 0));
      end
    end
  end

  // The block's replay buffer held full: unlimited credits, a host whose receiver runs 300 to
  // 900 ns behind the lanes, and now and then one of the block's flits failing at the host, so
  // that replays start from the oldest stored flit. The host checks every resent flit against
  // the contents that its number first arrived with.
  task automatic run_replay_full();
    logic [31:0] replays;
    int starts;
    int checked;
    int corrupted;
    int crc_errors;
    int downs;
    int falls;
    corrupted = host.corrupted_rx;
    crc_errors = host.rx_crc_errors;
    downs = host.down_count;
    falls = afu.link_falls;
    cfg.write_register(TX_CREDITS, 32'hFFFF_FFFF);
    for (int k = 0; k < 4; k++) begin
      host.tx_credit_init[k] = 255;
    end
    host.send_init_while_up = 1;
    #200;
    wait_link_up(8000);
    read_counter(REPLAY_COUNT, replays);
    starts = host.block_starts_seen;
    checked = host.resends_checked;

    progress("replay_full: host receiver 300 to 900 ns behind, one failed block flit every 1.5 us");
    host.receive_lag_min_ns = 300.0;
    host.receive_lag_max_ns = 900.0;
    host_read_percent = 100;
    host_read_flits = 1;
    host_traffic = 1;
    afu_mixed_writes = 1;
    for (int i = 0; i < 16; i++) begin
      #1500;
      host.corrupt_rx_kind = 1 + i % 2;
      host.corrupt_rx_count = 1;
    end
    #1500;
    host.corrupt_rx_count = 0;
    host.corrupt_rx_kind = 0;
    host.receive_lag_max_ns = 0.0;
    afu_mixed_writes = 0;
    drain(6000);

    read_counter(REPLAY_COUNT, replays);
    corrupted = host.corrupted_rx - corrupted;
    require(corrupted >= 12, $sformatf("block flits failed at the host (%0d)", corrupted));
    require(host.block_starts_seen - starts >= corrupted,
            $sformatf("replay start rows for %0d failures (%0d)", corrupted, host.block_starts_seen - starts));
    require(host.resends_checked > checked, $sformatf("resent flits checked (%0d)", host.resends_checked - checked));
    require(host.lagged_most > 256, $sformatf("flits held behind the lanes (at most %0d)", host.lagged_most));
    check(replays == {16'h0, 16'(host.block_starts_seen - starts)},
          $sformatf("replay_full: REPLAY_COUNT %08h, host saw %0d start rows and sent no failure", replays,
                    host.block_starts_seen - starts));
    check(host.rx_crc_errors - crc_errors == corrupted,
          $sformatf("replay_full: host saw %0d CRC errors for %0d failed flits", host.rx_crc_errors - crc_errors, corrupted));
    require(host.down_count == downs + 1 && afu.link_falls == falls + 1, "link stayed up after the retrain");
    progress($sformatf("replay_full: %0d replays, %0d resent flits checked, up to %0d flits behind the lanes",
                       host.block_starts_seen - starts, host.resends_checked - checked, host.lagged_most));
    host.rx_crc_errors = 0;
  endtask

  // Replay rows: the host repeats its request row every 7 to 11 ns until the start row arrives,
  // and sends request rows for a number 64 below its ack. Every start row from the block must
  // name a number that a request row named, and the stale rows none.
  task automatic run_replay_rows();
    logic [31:0] replays;
    logic [31:0] errors_count;
    int starts;
    int answered;
    int requests;
    int corrupted;
    int downs;
    int falls;
    int taken;
    read_counter(REPLAY_COUNT, replays);
    read_counter(CRC_ERRORS, errors_count);
    starts = host.block_starts_seen;
    requests = host.host_requests_sent;

    progress("replay_rows: host request rows repeated every 7 to 11 ns");
    host.request_repeat_min_ns = 7.0;
    host.request_repeat_max_ns = 11.0;
    host.check_start_rows = 1;
    host_read_percent = 50;
    host_read_flits = 2;
    host_write_flits = 2;
    host_traffic = 1;
    afu_mixed_writes = 1;
    #500;
    for (int i = 0; i < 8; i++) begin
      corrupted = host.corrupted_rx;
      host.corrupt_rx_kind = 1 + i % 2;
      host.corrupt_rx_count = 1;
      wait_corrupted(host.corrupted_rx, corrupted + 1, "block flit failed at the host");
      #700;
    end
    host.request_repeat_max_ns = 0.0;
    require(host.host_requests_sent - requests >= 16,
            $sformatf("host repeated its request rows (%0d for 8 failures)", host.host_requests_sent - requests));

    progress("replay_rows: request rows for a number 64 below the host's ack");
    corrupted = host.block_starts_seen;
    for (int i = 0; i < 4; i++) begin
      host.stale_request_rows = 1;
      wait (host.stale_request_rows == 0);
      #500;
    end
    check(host.block_starts_seen == corrupted,
          $sformatf("replay_rows: %0d start rows after request rows 64 below the host's ack", host.block_starts_seen - corrupted));
    afu_mixed_writes = 0;
    drain(4000);
    host.check_start_rows = 0;
    read_counter(REPLAY_COUNT, replays);
    check(replays[15:0] == host.block_starts_seen - starts && replays[31:16] == 0,
          $sformatf("replay_rows: REPLAY_COUNT %08h, host saw %0d start rows", replays, host.block_starts_seen - starts));
    require(host.unrequested_start_rows == 0 && host.stale_request_rows_sent == 4, "start rows named requested numbers");

    // A host control flit fails on the line, the block asks every 40 cycles, each time after its
    // current run of up to 8 data flits, and the host answers each request row after 0 to 62 ns.
    // Once a start row has ended discard, no request row may complete. Most host control flits
    // carry no data, so that a resend often begins with the failed flit and the block's next
    // expected number moves at once.
    progress("replay_rows: replay_timeout 40, host answers after 0 to 62 ns");
    cfg.write_register(REPLAY_CTRL, 32'h0008_0028);
    host.send_init_while_up = 1;
    #200;
    wait_link_up(8000);
    requests = host.block_requests_seen;
    host.answer_delay_max_ns = 62.0;
    host.check_request_rows = 1;
    host_read_percent = 80;
    host_write_flits = 1;
    afu_read_percent = 0;
    afu_write_flits = 2;
    host_traffic = 1;
    afu_traffic = 1;
    #500;
    for (int i = 0; i < 160; i++) begin
      corrupted = host.corrupted_tx;
      answered = host.host_starts_sent;
      host.corrupt_tx_kind = 1;
      host.corrupt_tx_count = 1;
      wait_corrupted(host.corrupted_tx, corrupted + 1, "host control flit failed on the line");

      // The next failure waits until the block has its start row, so that each one counts
      for (int w = 0; w < 100 && host.host_starts_sent == answered; w++) begin
        #10;
      end
      #60;
    end
    drain(4000);
    host.corrupt_tx_kind = 0;
    host.answer_delay_max_ns = 0.0;
    read_counter(REPLAY_COUNT, replays);
    read_counter(CRC_ERRORS, errors_count);
    check(replays == {16'(host.block_requests_seen - requests), 16'h0},
          $sformatf("replay_rows: REPLAY_COUNT %08h, host saw %0d request rows", replays, host.block_requests_seen - requests));
    require(host.block_requests_seen - requests >= 160 && host.stray_request_rows == 0,
            $sformatf("request rows only for failures (%0d rows, %0d stray)", host.block_requests_seen - requests,
                      host.stray_request_rows));

    // Host commands whose data flits hold the images of a replay start naming the command's own
    // control flit, of a control flit with one command, and of an init flit, each with a good
    // CRC, while their control flit fails on the line
    progress("replay_rows: data flits holding link flit images behind a failed control flit");
    downs = host.down_count;
    falls = afu.link_falls;
    taken = afu.host_commands_taken;
    for (int i = 0; i < 4; i++) begin
      host.image_commands.push_back(i % 2);
      wait (host.image_commands.size() == 0);
      #1500;
    end
    drain(4000);
    read_counter(CRC_ERRORS, errors_count);
    check(errors_count == 4, $sformatf("replay_rows: CRC_ERRORS %0d for 4 failed control flits", errors_count));
    check(afu.host_commands_taken == taken + 4,
          $sformatf("replay_rows: AFU took %0d host commands, 4 sent", afu.host_commands_taken - taken));
    require(host.image_commands_sent == 4, "commands with link flit images sent");
    require(host.down_count == downs && afu.link_falls == falls, "link stayed up through the link flit images");
    host.check_request_rows = 0;
    host.block_requests_seen = 0;
    host.rx_crc_errors = 0;
  endtask

  // A repeat request answered with all 128 flits stored. The host keeps its replay buffer full,
  // its receiver runs 0.6 to 1 us behind the lanes, and one of its new control flits fails at the
  // block, which repeats its request row every 415 ns. The host answers the first row with a
  // resend of everything it holds and then fills the buffer again, so that a row sent before
  // that resend reached the block is answered with a start row exactly 128 below the block's next
  // expected number. Every flit of that resend is a duplicate. The failed flit carries a packet
  // or, every other time, only command credits, which are the block's binding credits here.
  //
  // The host sends one slot a control flit. Its credit returns then go in flits of their own,
  // which fill the buffer beyond the block's receive credits within one acknowledgement delay.
  localparam int REPEAT_FAILURES = 8;

  task automatic run_replay_repeat();
    logic [31:0] value;
    int corrupted;
    int requests;
    int repeats;
    int wraps;
    int downs;
    int falls;
    int taken;
    int done;
    cfg.write_register(REPLAY_CTRL, 32'h00FF_0230);
    host.send_init_while_up = 1;
    #200;
    wait_link_up(8000);
    read_counter(CRC_ERRORS, value);
    read_counter(REPLAY_COUNT, value);
    downs = host.down_count;
    falls = afu.link_falls;
    requests = host.block_requests_seen;
    repeats = host.repeat_answers;
    wraps = host.wrap_answers;
    taken = afu.host_commands_taken;
    done = afu.commands_done;

    progress("replay_repeat: host buffer full, receiver 0.6 to 1 us behind, replay_timeout 560");
    host.fill_replay_buffer = 1;
    host.slots_per_flit = 1;
    host.receive_lag_min_ns = 600.0;
    host.receive_lag_max_ns = 1000.0;
    host_read_percent = 0;
    host_mixed_writes = 1;
    afu_read_percent = 50;
    afu_read_flits = 2;
    afu_write_flits = 1;
    host_traffic = 1;
    afu_traffic = 1;
    #3000;
    for (int i = 0; i < REPEAT_FAILURES; i++) begin
      corrupted = host.corrupted_tx;
      host.corrupt_tx_kind = (i % 2 == 0) ? 7 : 8;
      host.corrupt_tx_count = 1;
      wait_corrupted(host.corrupted_tx, corrupted + 1, "host control flit failed on the line");
      #4000;
    end
    host.corrupt_tx_kind = 0;
    host.receive_lag_max_ns = 0.0;
    drain(6000);
    host.fill_replay_buffer = 0;
    host.slots_per_flit = SLOTS_PER_FLIT;
    host_mixed_writes = 0;

    read_counter(CRC_ERRORS, value);
    check(value == REPEAT_FAILURES,
          $sformatf("replay_repeat: CRC_ERRORS %0d for %0d failed control flits", value, REPEAT_FAILURES));
    read_counter(REPLAY_COUNT, value);
    check(value == {16'(host.block_requests_seen - requests), 16'h0},
          $sformatf("replay_repeat: REPLAY_COUNT %08h, host saw %0d request rows", value,
                    host.block_requests_seen - requests));
    check_credits_back("after replay_repeat");
    require(host.down_count == downs && afu.link_falls == falls, "replay_repeat: link stayed up");
    require(afu.host_commands_taken - taken > 100 && afu.commands_done - done > 100,
            $sformatf("replay_repeat: traffic both ways (%0d host commands taken, %0d AFU commands done)",
                      afu.host_commands_taken - taken, afu.commands_done - done));
    require(host.wrap_answers - wraps > 0,
            $sformatf("replay_repeat: a repeat request answered 128 below the block's next expected number (%0d of %0d repeat answers)",
                      host.wrap_answers - wraps, host.repeat_answers - repeats));
    progress($sformatf("replay_repeat: %0d failures, %0d request rows, %0d repeat answers, %0d of them 128 below",
                       REPEAT_FAILURES, host.block_requests_seen - requests, host.repeat_answers - repeats,
                       host.wrap_answers - wraps));
    host.block_requests_seen = 0;
  endtask

  // AFU protocol errors of both kinds in the same cycles, and the count that a kind field
  // flipped on the line goes to
  task automatic run_error_counts();
    logic [31:0] value;
    logic [31:0] errors_count;
    logic [3:0] kind;
    string what;
    int corrupted;
    int sent;
    read_counter(PROTOCOL_ERRORS, value);

    // The beats go to the carriers in random order, so that a command and a response reach
    // their drop at varying distances
    afu.data_order = 1;
    for (int round = 0; round < 2; round++) begin
      progress("error_counts: 100 dropped AFU commands beside 100 dropped AFU responses");
      for (int i = 0; i < 50; i++) begin
        afu.queue_bad_command();
        require(afu.queue_refused_pair(1), "refused command queued");
        afu.queue_bad_response();
        afu.queue_bad_response();
      end
      #3000;
      drain(4000);
      read_counter(PROTOCOL_ERRORS, value);
      check(value == 32'd200, $sformatf("error_counts: PROTOCOL_ERRORS %08h for 100 dropped AFU commands and 100 dropped AFU responses, expected 000000c8",
                                        value));
    end
    afu.data_order = 0;

    // The flit fails its CRC whatever its kind then reads: idle flits come while the host has
    // nothing to send. The AFU sends writes alone while an idle flit is the target, because each
    // read draws a response and two data flits from the host and can keep it busy past the wait.
    // A write costs the host one response slot against at least two flits from the block, so
    // the host sends idle flits between its responses on every seed.
    for (int target = 0; target < 2; target++) begin
      host_traffic = (target == 0);
      afu_read_percent = (target == 0) ? 50 : 0;
      afu_traffic = 1;
      #500;
      for (int b = 0; b < 4; b++) begin
        kind = (target == 0 ? KIND_CONTROL : KIND_IDLE) ^ (4'd1 << b);
        what = (target == 0) ? "control" : "idle";
        progress($sformatf("error_counts: %s flit with kind bit %0d flipped, reads %0d", what, b, kind));
        corrupted = host.corrupted_tx;
        host.corrupt_bit = 448 + b;
        host.corrupt_tx_kind = (target == 0) ? 1 : 3;
        host.corrupt_tx_count = 1;
        wait_corrupted(host.corrupted_tx, corrupted + 1, "kind bit flipped");
        #1000;
        read_counter(CRC_ERRORS, errors_count);
        read_counter(PROTOCOL_ERRORS, value);
        check(errors_count == 1 && value == 0,
              $sformatf("error_counts: %s flit whose kind reads %0d after a line error: CRC_ERRORS %0d, PROTOCOL_ERRORS %08h; expected 1 and 00000000",
                        what, kind, errors_count, value));
      end
    end
    host.corrupt_bit = 77;
    host.corrupt_tx_kind = 0;
    afu_read_percent = 50;

    // A reserved kind whose lone CRC is good is the host's error
    foreach (RESERVED_KINDS[i]) begin
      progress($sformatf("error_counts: reserved kind %0d with a good CRC", RESERVED_KINDS[i]));
      sent = host.lone_flits_sent;
      host.lone_flits.push_back(link_flit(RESERVED_KINDS[i], 0, 0, 0, 0));
      wait (host.lone_flits_sent == sent + 1);
      #1000;
      read_counter(CRC_ERRORS, errors_count);
      read_counter(PROTOCOL_ERRORS, value);
      check(errors_count == 0 && value == 32'h0001_0000,
            $sformatf("error_counts: reserved kind %0d with a good CRC: CRC_ERRORS %0d, PROTOCOL_ERRORS %08h; expected 0 and 00010000",
                      RESERVED_KINDS[i], errors_count, value));
    end
    drain(4000);
    require(host.down_count == 0 && host.rx_discard == 0, "link up and recovered after the kind errors");
    host.block_requests_seen = 0;
  endtask

  task automatic run_burst4();
    int taken;
    // One control flit with four writes of two flits, a run of 8, whose 16 beats commit at the
    // next control or idle flit
    progress("burst4: run of 8 data flits");
    host.credit_hold = 1;
    host.enable_commands = 0;
    for (int i = 0; i < 4; i++) begin
      host.queue_command(1, 2, 0, i);
    end
    #50;
    host.enable_commands = 1;
    #1500;
    require(host.full_runs_sent == 1, $sformatf("one control flit with a run of 8 (%0d)", host.full_runs_sent));
    require(host_to_afu_cmd_data.outstanding() == 0 && host_to_afu_cmd_data.delivered == 16, "AFU took the 16 beats of the run");
    host.credit_hold = 0;
    drain(3000);
    taken = afu.host_commands_taken;

    for (int round = 0; round < 3; round++) begin
      progress($sformatf("burst4: round %0d", round));
      host.credit_hold = 1;
      host.enable_commands = 0;
      for (int i = 0; i < 32; i++) begin
        host.queue_command(2, 0, 0, i);
      end
      #50;
      host.enable_commands = 1;
      #3000;
      require(afu.host_commands_taken == taken + 32 * (round + 1),
              $sformatf("AFU took all 32 commands (%0d)", afu.host_commands_taken - taken - 32 * round));
      require(host.max_commands_in_flit == 4, "four-command flits sent");
      host.credit_hold = 0;
      #1500;
      require(host.credits_free(0) == 32, $sformatf("command credit back to 32 (%0d)", host.credits_free(0)));
      require(host.down_count == 0, "link stayed up through the burst");
      drain(3000);
    end
  endtask

  task automatic run_training();
    logic [31:0] downs_before;
    logic [31:0] status;
    int host_downs;
    int idle_ends;
    require(host.corrupted_tx > 0, $sformatf("init flits corrupted during training (%0d)", host.corrupted_tx));
    require(host.down_runs_checked >= 1, "link-down headers at start-up");
    cfg.read(LINK_DOWNS, downs_before);
    host_traffic = 1;
    afu_traffic = 1;
    #1500;

    // Retrain with the host held down for 1 us and every init flit of the block corrupted, so
    // that only the block's idle flits move the host on. Lane 6 locks about 67 blocks after send
    // init, and then gets 15 bad sync headers well inside its fourth window of 64 blocks, which
    // must keep lock.
    progress("training: retrain, block init flits corrupted, 15 bad headers on lane 6");
    idle_ends = host.init_ended_by_idle;
    host.corrupt_rx_kind = 4;
    host.corrupt_rx_count = 1000;
    host.bad_header_lane = 6;
    host.bad_header_from = 280;
    host.bad_header_blocks = 15;
    host.enable = 0;
    host.send_init_while_up = 1;
    wait (host.state == STATE_DOWN);
    #1000;
    host.enable = 1;
    wait_link_up(8000);
    host.corrupt_rx_count = 0;
    host.corrupt_rx_kind = 0;
    require(host.corrupted_rx > 0 && host.init_ended_by_idle == idle_ends + 1,
            $sformatf("host left send init on an idle flit (%0d block init flits corrupted)", host.corrupted_rx));
    require(host.down_runs_checked >= 2, "link-down headers after a link down");
    require(host.last_down_run >= 128, $sformatf("link-down run of %0d cycles", host.last_down_run));
    #1500;
    require(host.bad_headers_sent == 15 && host.bad_header_start_state == STATE_UP,
            $sformatf("15 bad headers in one lock window of lane 6 while up (%0d sent, host state %0d)",
                      host.bad_headers_sent, host.bad_header_start_state));
    require(host.down_count == 1, "lane 6 kept lock through 15 bad headers in one window");

    // 40 bad headers in a row take lane 5 out of lock and the link down
    progress("training: 40 bad headers on lane 5");
    host_downs = host.down_count;
    host.bad_headers_sent = 0;
    host.bad_header_lane = 5;
    host.bad_header_from = host.lane_blocks[5] + 20;
    host.bad_header_blocks = 40;
    #1000;
    wait_link_up(8000);
    host.bad_header_lane = -1;
    require(host.bad_headers_sent >= 16 && host.down_count == host_downs + 1, "lane 5 lost lock and the link went down");
    #1500;
    drain(4000);
    require(host.cadence_checks > 100, "transmit cadence checked");
    cfg.expect_read(LINK_DOWNS, downs_before + 2);

    // Here and in the next case the host is an older far end, with no time-out of its own, whose
    // lanes lock while it is down. It has locked on the block's init flits, so it takes the
    // block's init at once and sends one init flit only, corrupted, then a corrupted idle flit. That
    // init passes before the block's lanes have locked, so the block has nothing to align on,
    // takes the link down at its training time-out and comes back after the host.
    progress("training: host sends one init flit, corrupted, then a corrupted idle flit");
    host_downs = host.down_count;
    host.early_lock = 1;
    host.timeout_on = 0;
    host.enable = 0;
    host.send_init_while_up = 1;
    wait (host.state == STATE_DOWN);
    wait (host.rx_locked);
    #100;
    host.single_init = 1;
    host.single_init_flits = 0;
    host.corrupt_tx_kind = 4;
    host.corrupt_tx_count = 1;
    host.corrupt_training_idles = 1;
    host.corrupted_training_idles = 0;
    host.enable = 1;
    wait_link_up(8000);
    cfg.read(LINK_STATUS, status);
    progress($sformatf("training: LINK_STATUS %08h after the single-init training", status));
    host.single_init = 0;
    host.corrupt_tx_kind = 0;
    host.corrupt_training_idles = 0;
    require(host.single_init_flits == 1 && host.corrupt_tx_count == 0 && host.corrupted_training_idles == 1,
            $sformatf("host sent one init flit, corrupted, and a corrupted idle flit (%0d init flits)", host.single_init_flits));
    require(host.down_count == host_downs + 2, "one link down, and one more at the block's training time-out");
    host_traffic = 1;
    afu_traffic = 1;
    #1500;
    drain(4000);
    require(host.rx_crc_errors == 0 && host.block_requests_seen == 0 && host.rx_resent_flits == 0,
            "no CRC error or replay after the single-init training");
    cfg.expect_read(LINK_DOWNS, downs_before + 4);

    // The review's case at the lanes: the host sends init flits only until the block's lanes
    // have locked and one more, every one corrupted in its second beat, so that the one init
    // flit that the block can align on fails its CRC. The host's first and third idle flits are
    // corrupted, one in each training step of the block, which must come up without a time-out.
    progress("training: the only init flit after the block's lock corrupted, an idle flit corrupted in each step");
    host_traffic = 0;
    afu_traffic = 0;
    drain(4000);
    host_downs = host.down_count;
    host.enable = 0;
    host.send_init_while_up = 1;
    wait (host.state == STATE_DOWN);
    wait (host.rx_locked);
    #100;
    begin
      int late;
      late = 0;
      for (int i = 0; i < 8; i++) begin
        late = (host.lane_skew[i] + host.late_lock_blocks[i] > late) ? host.lane_skew[i] + host.late_lock_blocks[i] : late;
      end
      host.exact_inits = 65 + late;
    end
    host.training_idle_mask = 8'b0000_0101;
    host.corrupted_training_idles = 0;
    host.corrupted_tx = 0;
    host.enable = 1;
    wait_link_up(8000);
    require(host.init_count == host.exact_inits && host.corrupted_tx == host.exact_inits,
            $sformatf("host sent %0d init flits, every one corrupted", host.init_count));
    host.exact_inits = 0;
    host.training_idle_mask = 0;
    host.early_lock = 0;
    host.timeout_on = 1;
    require(host.corrupted_training_idles == 2, "two of the host's training idle flits corrupted");
    require(host.down_count == host_downs + 1, "the block came up at the host's good idle flits, with no time-out");

    // The idle flit lost in send idle could have been numbered, so the block asks for a replay
    require(host.block_requests_seen == 1, $sformatf("one replay request from send idle (%0d)", host.block_requests_seen));
    cfg.expect_read(CRC_ERRORS, 32'h1);
    cfg.write_register(CRC_ERRORS, 32'h0);
    host.block_requests_seen = 0;
    host_traffic = 1;
    afu_traffic = 1;
    #1500;
    drain(4000);
    require(host.rx_crc_errors == 0 && host.block_requests_seen == 0 && host.rx_resent_flits == 0,
            "no CRC error or replay after the lane-level single-init training");
    cfg.expect_read(LINK_DOWNS, downs_before + 5);

    // The training time-out counts only while every lane is locked. The host goes down with
    // lane 3 held out of lock for 6 us, twice the time-out, and the block waits in send init
    // all that time. The host comes back soon after the lane locks again, and sends init
    // flits for as long as the lane-level case above, so that the block aligns at once.
    progress("training: host down with lane 3 out of lock for 6 us");
    host_traffic = 0;
    afu_traffic = 0;
    drain(4000);
    host_downs = host.down_count;
    host.stuck_header_lane = 3;
    host.enable = 0;
    wait (host.state == STATE_DOWN);
    #6000;
    host.stuck_header_lane = -1;
    #300;
    begin
      int late;
      late = 0;
      for (int i = 0; i < 8; i++) begin
        late = (host.lane_skew[i] + host.late_lock_blocks[i] > late) ? host.lane_skew[i] + host.late_lock_blocks[i] : late;
      end
      host.exact_inits = 65 + late;
    end
    host.enable = 1;
    wait_link_up(8000);
    host.exact_inits = 0;
    require(host.down_count == host_downs + 1,
            $sformatf("one link down with lane 3 out of lock for 6 us (%0d)", host.down_count - host_downs));
    cfg.expect_read(LINK_DOWNS, downs_before + 6);
  endtask

  // Link-down runs at the block's transmit lanes, timed on lane 0. A run covers the block's
  // down period and the 64 blocks that follow its move to send init.
  real block_down_start_ns = 0.0;
  real block_down_end_ns = 0.0;
  int block_down_runs = 0;
  bit block_down_run = 0;

  always @(negedge phy_tx_clk) begin
    if (phy_tx_lane_header[1:0] == 2'b10 && !block_down_run) begin
      block_down_run = 1;
      block_down_start_ns = $realtime;
    end else if (phy_tx_lane_header[1:0] inside {2'b00, 2'b01} && block_down_run) begin
      block_down_run = 0;
      block_down_end_ns = $realtime;
      block_down_runs++;
    end
  end

  // The 64-block tail at the lanes: 128 word cycles and the empty cycles among them
  function automatic real down_tail_ns();
    return 132 * phy_tx_period_ns;
  endfunction

  // Latest first flit word after the release of a hold. The release reaches the core within 4
  // edges of its own clock and 4 core edges, and the move to send init reaches the lanes within
  // 1 core edge and 2 phy_tx_clk edges. The tail and the first word follow within 136 phy_tx_clk
  // cycles: one empty cycle more than the tail holds, the word cycle, and half a cycle to our
  // sample.
  function automatic real leave_allowance_ns(real release_period_ns);
    return 4 * release_period_ns + 5 * core_period_ns + (2 + 136) * phy_tx_period_ns;
  endfunction

  task automatic wait_down_run(int runs, real limit_ns);
    real start;
    start = $realtime;
    while (block_down_runs <= runs && $realtime - start < limit_ns) begin
      #5;
    end
  endtask

  // Only core_rst_n brings back a block that cannot leave down, so a failed case ends with one
  // and the next case starts from a link that is up. The host stays down until the block has
  // left down, so that the block trains first.
  task automatic recover_link(string after);
    progress($sformatf("core_rst_n to bring the link back after %s", after));
    host.enable = 0;
    host.take_down = 1;
    @(posedge core_clk);
    core_rst_n = 0;
    #50;
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1;
    #600;
    host.enable = 1;
    wait_link_up(4000);
  endtask

  // Traffic both ways for a while, then nothing in flight
  task automatic traffic_burst(real length_ns);
    host_traffic = 1;
    afu_traffic = 1;
    #(length_ns);
    drain(4000);
  endtask

  // One hold of the link in down: 0 link_enable clear, 1 a lane_enable bit cleared and set again
  // while down, 2 phy_rx_rst_n, 3 phy_tx_rst_n, 4 afu_rst_n
  task automatic hold_link_down(int hold, real hold_ns);
    string names[5] = '{"link_enable clear", "lane_enable[3] clear", "phy_rx_rst_n", "phy_tx_rst_n", "afu_rst_n"};
    logic [31:0] downs;
    real start_ns;
    real release_ns;
    real release_period_ns;
    real latest_ns;
    real late_cycles;
    int runs;
    int host_downs;
    int timeouts;
    string name;
    name = $sformatf("%s for %0.0f ns", names[hold], hold_ns);
    progress($sformatf("leave_down: %s", name));
    read_counter(LINK_DOWNS, downs);
    host_downs = host.down_count;
    timeouts = host.training_timeouts;
    runs = block_down_runs;
    host.cadence_relaxed = 1;

    // Hold
    start_ns = $realtime;
    case (hold)
      0: cfg.write_register(LINK_CTRL, 32'h0000_FF02);
      1: begin
        cfg.write_register(LINK_CTRL, 32'h0000_FF02);
        cfg.write_register(LINK_CTRL, 32'h0000_F702);
        cfg.write_register(LINK_CTRL, 32'h0000_F703);
      end
      2: begin @(posedge phy_rx_clk); phy_rx_rst_n = 0; end
      3: begin @(posedge phy_tx_clk); phy_tx_rst_n = 0; end
      default: begin @(posedge afu_clk); afu_rst_n = 0; end
    endcase
    #(hold_ns - ($realtime - start_ns));

    // Release. A register write has taken effect in the core before cfg_ack rises.
    release_period_ns = 0.0;
    case (hold)
      0, 1: begin
        cfg.write_register(LINK_CTRL, 32'h0000_FF03);
        release_ns = cfg_ack_rise_ns;
      end
      2: begin
        @(posedge phy_rx_clk);
        #0.1;
        phy_rx_rst_n = 1;
        release_ns = $realtime;
        release_period_ns = phy_period_ns;
        fork
          check_link_leave(1, release_ns, name);
        join_none
      end
      3: begin
        @(posedge phy_tx_clk);
        #0.1;
        phy_tx_rst_n = 1;
        release_ns = $realtime;
        release_period_ns = phy_tx_period_ns;
      end
      default: begin
        @(posedge afu_clk);
        #0.1;
        afu_rst_n = 1;
        release_ns = $realtime;
        release_period_ns = afu_period_ns;
      end
    endcase

    // Leave down
    latest_ns = ((release_ns > start_ns + 256 * core_period_ns) ? release_ns : start_ns + 256 * core_period_ns)
                + leave_allowance_ns(release_period_ns);

    // After afu_rst_n each queue crossing's core pointer walks back to zero one step a core
    // cycle, up to 128 steps, and then settles for 7 cycles
    if (hold == 4) begin
      latest_ns += 136 * core_period_ns;
    end
    wait_down_run(runs, latest_ns - $realtime + 1000.0);
    if (block_down_runs <= runs) begin
      fail($sformatf("leave_down: %s: the link had not left down %0.0f ns after the release",
                     name, $realtime - release_ns));
      recover_link(name);
    end else begin
      late_cycles = (block_down_end_ns - latest_ns) / core_period_ns;
      progress($sformatf("leave_down: first flit word %0.1f ns after the release, latest allowed %0.1f ns",
                         block_down_end_ns - release_ns, latest_ns - release_ns));
      check(block_down_end_ns <= latest_ns,
            $sformatf("leave_down: %s: the link left down about %0.0f core cycles late (first flit word %0.1f ns after the release)",
                      name, late_cycles, block_down_end_ns - release_ns));
      wait_link_up(3000);
      if (!(host.state == STATE_UP && afu_rx_link_up === 1'b1)) begin
        recover_link(name);
      end else begin
        cfg.read(LINK_DOWNS, downs);
        check(downs == 1 && host.down_count == host_downs + 1 && host.training_timeouts == timeouts,
              $sformatf("leave_down: %s: LINK_DOWNS %0d, host saw %0d link downs and %0d training time-outs; expected 1, 1 and 0",
                        name, downs, host.down_count - host_downs, host.training_timeouts - timeouts));
      end
    end
    host.cadence_relaxed = 0;
    traffic_burst(1000);
  endtask

  // Until its lanes lose lock, the block takes the host's first link-down words as a flit, which
  // fails its CRC or has a reserved kind. That is one error at most, which we clear.
  task automatic clear_far_end_down_error(string name);
    logic [31:0] errors;
    logic [31:0] protocol;
    read_counter(CRC_ERRORS, errors);
    read_counter(PROTOCOL_ERRORS, protocol);
    check(errors + protocol[31:16] + protocol[15:0] <= 1,
          $sformatf("%s: CRC_ERRORS %0d and PROTOCOL_ERRORS %08h, expected one error at most", name, errors, protocol));
  endtask

  // The host stays in send init with every init flit failing its CRC in its second beat, so that
  // the block's lanes lock and align but it never moves on. At a training time-out the check of a
  // failed init flit can fall in the first cycle of down, which must not count in CRC_ERRORS. That
  // happens at about half of the time-outs, depending on the phase of the flits, so we run five.
  // Each down period must last 1024 core cycles.
  task automatic timeouts_with_failed_inits(int count);
    logic [31:0] errors;
    logic [31:0] downs;
    logic [31:0] previous;
    real start;
    real length_ns;
    real shortest_ns;
    real longest_ns;
    int runs;
    int rises;
    progress($sformatf("leave_down: %0d training time-outs on init flits that fail their check", count));
    drain(4000);
    read_counter(CRC_ERRORS, errors);
    read_counter(LINK_DOWNS, downs);
    shortest_ns = 1024 * core_period_ns + 128 * phy_tx_period_ns;
    longest_ns = 1024 * core_period_ns + leave_allowance_ns(0.0);
    host.cadence_relaxed = 1;
    host.timeout_on = 0;
    host.bad_inits_only = 1;
    runs = block_down_runs;
    host.take_down = 1;
    wait_down_run(runs, 4000);
    clear_far_end_down_error("leave_down: host takes the link down");
    rises = 0;
    previous = 0;
    for (int k = 0; k < count; k++) begin
      runs = block_down_runs;
      start = $realtime;
      while (!block_down_run && $realtime - start < 6000) begin
        #5;
      end

      // The host goes down with the block at the last time-out, and comes back once the block
      // has left down, so that the block trains first and both ends train afresh
      if (k == count - 1) begin
        host.bad_inits_only = 0;
        host.timeout_on = 1;
        host.enable = 0;
        host.take_down = 1;
      end
      wait_down_run(runs, 2000);
      if (block_down_runs <= runs) begin
        fail($sformatf("leave_down: no training time-out %0d", k + 1));
        break;
      end
      length_ns = block_down_end_ns - block_down_start_ns;
      check(length_ns >= shortest_ns && length_ns <= longest_ns,
            $sformatf("leave_down: link-down run of %0.1f ns after training time-out %0d, expected %0.1f to %0.1f ns",
                      length_ns, k + 1, shortest_ns, longest_ns));
      cfg.read(CRC_ERRORS, errors);
      if (errors != previous) begin
        rises++;
        progress($sformatf("leave_down: CRC_ERRORS rose to %0d at training time-out %0d", errors, k + 1));
      end
      previous = errors;
    end
    host.bad_inits_only = 0;
    host.timeout_on = 1;
    host.enable = 1;
    wait_link_up(4000);
    host.cadence_relaxed = 0;
    cfg.read(CRC_ERRORS, errors);
    check(errors == 0, $sformatf("leave_down: CRC_ERRORS %0d after %0d training time-outs on failed init flits (rose at %0d of them)",
                                 errors, count, rises));
    cfg.read(LINK_DOWNS, downs);
    check(downs == count + 1, $sformatf("leave_down: LINK_DOWNS %0d, expected %0d", downs, count + 1));
    cfg.write_register(CRC_ERRORS, 32'h0);
    traffic_burst(1000);
  endtask

  // Holds of the link in down longer than 1024 core cycles, and one that ends between 512 and
  // 767 core cycles after the link went down
  task automatic run_leave_down();
    traffic_burst(1000);
    hold_link_down(0, 1000.0);
    hold_link_down(1, 1000.0);
    hold_link_down(2, 1000.0);
    hold_link_down(3, 1000.0);
    hold_link_down(4, 1000.0);
    hold_link_down(2, 440.0);
    timeouts_with_failed_inits(5);
    require(host.down_runs_checked >= 10, "link-down runs checked");
  endtask

  // A retrain in which the host leaves down first: 0 the block held in core_rst_n for 1 us while
  // the host goes down and trains alone, 1 the host taking the link down while up, which the
  // block sees 16 bad blocks later
  task automatic far_end_first(int kind);
    string names[2] = '{"block released 1 us after the host went down", "host takes the link down while up"};
    logic [31:0] downs;
    int host_downs;
    int timeouts;
    int runs;
    real lead_ns;
    string name;
    name = $sformatf("%s, host locks after %0d good blocks", names[kind], host.lock_good_blocks);
    progress($sformatf("retrain: %s", name));
    host_traffic = 1;
    afu_traffic = 1;
    #800;

    // The host purges what it sent when it goes down, which holds only once the block is down too
    if (kind == 1) begin
      drain(4000);
    end
    read_counter(LINK_DOWNS, downs);
    host_downs = host.down_count;
    timeouts = host.training_timeouts;
    runs = block_down_runs;
    host.cadence_relaxed = 1;
    if (kind == 0) begin
      @(posedge core_clk);
      core_rst_n = 0;
      #1000;
      @(posedge core_clk);
      #0.1;
      core_rst_n = 1;
    end else begin
      host.take_down = 1;
    end

    // The block's first flit word marks its move to send init, 64 blocks earlier
    wait_down_run(runs, 4000);
    require(block_down_runs > runs, $sformatf("retrain: %s: block left down", name));
    lead_ns = (block_down_end_ns - down_tail_ns()) - host.send_init_ns;
    progress($sformatf("retrain: host left down %0.0f ns before the block", lead_ns));
    require(host.state != STATE_DOWN && lead_ns > 0.0, $sformatf("retrain: %s: host left down first", name));

    // Training takes about 1 us from here, and one time-out about 5 us
    wait_link_up(2500);
    if (!(host.state == STATE_UP && afu_rx_link_up === 1'b1)) begin
      wait_link_up(4500);
    end
    if (!(host.state == STATE_UP && afu_rx_link_up === 1'b1)) begin
      recover_link(name);
    end else begin
      cfg.read(LINK_DOWNS, downs);
      check(downs == 32'(kind) && host.down_count == host_downs + 1 && host.training_timeouts == timeouts,
            $sformatf("retrain: %s: LINK_DOWNS %0d, host saw %0d link downs and %0d training time-outs; expected %0d, 1 and 0",
                      name, downs, host.down_count - host_downs, host.training_timeouts - timeouts, kind));
    end
    if (kind == 1) begin
      clear_far_end_down_error($sformatf("retrain: %s", name));
    end
    host.cadence_relaxed = 0;
    traffic_burst(1000);
  endtask

  task automatic run_retrain();
    traffic_burst(1000);
    far_end_first(0);
    far_end_first(1);
    host.lock_good_blocks = 1;
    far_end_first(0);
    far_end_first(1);
    host.lock_good_blocks = 64;
  endtask

  // Scan mode: the five roots take scan_clk. This ends the run, since the link is lost.
  task automatic run_scan_mode();
    progress("training: scan mode");
    afu.judge = 0;

    // The design runs on scan_clk from here, so its readies may move between afu_clk edges
    afu.ready_probe_on = 0;
    afu.cmd_stop = 1;
    afu.rsp_stop = 1;
    afu.data_stop = 1;
    host.monitor_off = 1;
    #20;
    scan_mode = 1;
    repeat (3) begin
      #5 scan_clk = 1;
      #5 scan_clk = 0;
    end
    scan_judge = 1;
    repeat (70) begin
      #5 scan_clk = 1;
      #5 scan_clk = 0;
    end
    scan_judge = 0;
    require(scan_output_changes > 2, $sformatf("outputs moved in scan mode (%0d changes)", scan_output_changes));
  endtask

  // Error counters at the end of a test, for tests that inject no such error
  task automatic check_error_counters(string test);
    logic [31:0] value;
    if (test != "registers") begin
      cfg.read(PROTOCOL_ERRORS, value);
      check(value == 32'h0, $sformatf("PROTOCOL_ERRORS %08h at the end of %s", value, test));
    end
    if (test != "registers" && test != "crc_errors") begin
      cfg.read(CRC_ERRORS, value);
      check(value == 32'h0, $sformatf("CRC_ERRORS %08h at the end of %s", value, test));
    end
    if (test != "crc_errors") begin
      check(host.rx_crc_errors == 0 && host.rx_reserved_kinds == 0,
            $sformatf("host saw %0d CRC errors and %0d reserved kinds in %s", host.rx_crc_errors, host.rx_reserved_kinds, test));
    end
    if (test != "registers" && test != "crc_errors") begin
      check(host.block_requests_seen == 0, $sformatf("block sent %0d replay requests in %s", host.block_requests_seen, test));
    end
  endtask

  // Combined runs, which keep sign-off's list within twelve runs. The order matters:
  // error_counts expects a link that has never gone down, and replay_full leaves the credits
  // unlimited, so it comes last.
  typedef string test_list_t[$];

  function automatic test_list_t tests_of(string name);
    case (name)
      "link_training": return '{"training", "leave_down", "retrain"};
      "replay_errors": return '{"slow_ack", "error_counts", "replay_rows", "replay_repeat", "replay_full"};
      default: return '{name};
    endcase
  endfunction

  // Between two tests of a combined run: the link up and idle, the counters cleared, and the
  // traffic settings and REPLAY_CTRL back at their starting values
  task automatic next_test(string name);
    logic [31:0] value;
    drain(4000);
    wait_link_up(8000);
    read_counter(CRC_ERRORS, value);
    read_counter(REPLAY_COUNT, value);
    read_counter(PROTOCOL_ERRORS, value);
    read_counter(LINK_DOWNS, value);
    cfg.write_register(REPLAY_CTRL, 32'h0008_0400);
    host_write_flits = 2;
    host_read_percent = 50;
    host_read_flits = 2;
    afu_write_flits = 2;
    afu_read_percent = 50;
    afu_read_flits = 2;
    afu_plan = PLAN_DONE;
    host_command_limit = 0;
    afu_command_limit = 0;
    afu_mixed_writes = 0;
    host_mixed_writes = 0;
    progress($sformatf("next test: %s", name));
  endtask

  task automatic run_test(string name);
    case (name)
      "replay_full": run_replay_full();
      "replay_rows": run_replay_rows();
      "replay_repeat": run_replay_repeat();
      "error_counts": run_error_counts();
      "workload": run_workload();
      "resets": run_resets();
      "crc_errors": run_crc_errors();
      "xlate": run_xlate();
      "credits": run_credits();
      "registers": run_registers();
      "skew": run_skew();
      "mixed": run_mixed();
      "slow_ack": run_slow_ack();
      "burst4": run_burst4();
      "training": run_training();
      "leave_down": run_leave_down();
      "retrain": run_retrain();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Watchdog: 60 us for each test of the run
  initial begin
    #0;
    #(60000.0 * tests_of(test_name).size());
    fail("watchdog: run did not finish");
    $display("BENCH FAIL watchdog");
    $finish(0);
  end

  initial begin
    test_list_t tests;
    #0;
    void'($urandom(seed));
    tests = tests_of(test_name);
    host.core_period_ns = core_period_ns;

    // Start-up settings of the first test
    if (tests[0] == "training") begin
      host.corrupt_tx_kind = 4;
      host.corrupt_tx_count = 8;
    end
    if (tests[0] == "skew") begin
      int skews[8];
      skews = '{0, 1, 2, 3, 4, 0, 2, 1};
      for (int i = 0; i < 8; i++) begin
        host.lane_skew[i] = skews[i];
        host.lane_phase[i] = (i * 4) % 33;
        host.lane_extra_gap[i] = skews[i] <= 2 ? 15 : 0;
      end
      host.late_lock_blocks[2] = 3;
    end
    progress($sformatf("test %s seed %0d core period %0.4f ns", test_name, seed, core_period_ns));
    #12;
    afu.judge = 1;
    release_resets();
    wait_link_up(8000);
    host.corrupt_tx_kind = 0;
    progress("link up");

    foreach (tests[i]) begin
      if (i > 0) begin
        next_test(tests[i]);
      end
      run_test(tests[i]);
      check_error_counters(tests[i]);
    end

    // Scan mode loses the link, so it closes the run
    if ("training" inside {tests}) begin
      run_scan_mode();
    end
    finish_streams();
    require(checks > 0, "scoreboard checks");
    require(host.cadence_checks > 0, "transmit cadence checked");
    require(afu.link_up_checks > 0, "AFU port checked while the link was down");
    require(afu.ready_probes > 100, $sformatf("ready outputs probed against valid and payload (%0d)", afu.ready_probes));
    progress($sformatf("%0d checks, %0d required checks, %0d errors", checks, required_checks, errors));
    if (errors == 0 && required_checks > 0 && required_done == required_checks) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish(0);
  end

endmodule
