`timescale 1ns/1ps

module weaver_tldl_tb;
  import bench_pkg::*;

  // Clocks
  real core_period_ns = 0.7407;
  real phy_period_ns = 1.2412;
  real afu_period_ns = 1.0;
  real reg_period_ns = 10.0;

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

  initial begin
    #0.01;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end
  initial begin
    #0.13;
    forever #(phy_period_ns / 2.0) phy_rx_clk = ~phy_rx_clk;
  end
  initial begin
    #0.47;
    forever #(phy_period_ns / 2.0) phy_tx_clk = ~phy_tx_clk;
  end
  initial begin
    #0.29;
    forever #(afu_period_ns / 2.0) afu_clk = ~afu_clk;
  end
  initial begin
    #1.7;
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

  weaver_tldl dut (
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
          host.queue_command(1, host_write_flits, 0, host_tag);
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

  // The link leaves down at a core_clk edge that the reset path fixes. link_down_crossing falls
  // at the next edge, phy_tx_flush two phy_tx_clk edges after that, and from there the lanes
  // send exactly 128 more link-down words.
  task automatic check_link_leave(int which, real release_ns, string name);
    int down_words;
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
    check(down_words == 128, $sformatf("%0d link-down words after the flush fell, expected 128: the link left down %s the edge fixed by %s",
                                       down_words, down_words < 128 ? "before" : "after", name));
    first_cycle_checks++;
  endtask

  task automatic pulse_reset(int which, real width_ns);
    string names[5] = '{"core_rst_n", "phy_rx_rst_n", "phy_tx_rst_n", "afu_rst_n", "reg_rst_n"};
    int host_downs;
    int afu_falls;
    int down_runs;
    int lost;
    int odd_falls;
    real start;
    real release_ns;
    real ack_edge_ns;
    int refused_first;
    logic [31:0] value;
    bit ok;
    host_downs = host.down_count;
    afu_falls = afu.link_falls;
    down_runs = host.down_runs_checked;
    lost = streams_lost();
    odd_falls = afu.odd_beats_at_fall;

    // The AFU stops inside a receive data packet, so that the link down cuts one in two
    if (which != 4) begin
      afu.hold_mid_packet = 1;
      start = $realtime;
      while (afu.data_beats_taken % 2 == 0 && $realtime - start < 400.0) begin
        @(posedge afu_clk);
      end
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
    fork
      begin
        if (which == 0) begin
          edges_after(0, release_ns, 5);
          edges_after(4, $realtime, 3);
        end else if (which == 4) begin
          edges_after(4, release_ns, 6);
        end
        ack_edge_ns = $realtime;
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
    if (which == 0 || which == 4) begin
      check(ack_edge_ns > 0.0 && cfg_ack_rise_ns > ack_edge_ns - 0.001 && cfg_ack_rise_ns < ack_edge_ns + 0.001,
            $sformatf("cfg_ack rose at %0.3f ns after %s, expected at the edge of %0.3f ns", cfg_ack_rise_ns, names[which], ack_edge_ns));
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
      require(afu.odd_beats_at_fall > odd_falls, $sformatf("%s cut a receive data packet at the AFU", names[which]));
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

    // Retrain with the host held down until it has locked on the block's init flits, and every
    // one of those corrupted, so that only the block's idle flits move the host on. Lane 6 locks
    // about 67 blocks after send init, and then gets 15 bad sync headers well inside its second
    // window of 64 blocks, which must keep lock.
    progress("training: retrain, block init flits corrupted, 15 bad headers on lane 6");
    idle_ends = host.init_ended_by_idle;
    host.corrupt_rx_kind = 4;
    host.corrupt_rx_count = 1000;
    host.bad_header_lane = 6;
    host.bad_header_from = 150;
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

    // The host has locked on the block's init flits while it was down, so it takes the block's
    // init at once and sends one init flit only, corrupted, then a corrupted idle flit. That
    // init passes before the block's lanes have locked, so the block has nothing to align on,
    // takes the link down at its training time-out and comes back after the host.
    progress("training: host sends one init flit, corrupted, then a corrupted idle flit");
    host_downs = host.down_count;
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

  // Scan mode: the five roots take scan_clk. This ends the run, since the link is lost.
  task automatic run_scan_mode();
    progress("training: scan mode");
    afu.judge = 0;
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

  // Error counters at the end of a run, for runs that inject no such error
  task automatic check_error_counters();
    logic [31:0] value;
    if (test_name != "registers") begin
      cfg.read(PROTOCOL_ERRORS, value);
      check(value == 32'h0, $sformatf("PROTOCOL_ERRORS %08h at the end of the run", value));
    end
    if (test_name != "registers" && test_name != "crc_errors") begin
      cfg.read(CRC_ERRORS, value);
      check(value == 32'h0, $sformatf("CRC_ERRORS %08h at the end of the run", value));
    end
    if (test_name != "crc_errors") begin
      check(host.rx_crc_errors == 0 && host.rx_reserved_kinds == 0,
            $sformatf("host saw %0d CRC errors and %0d reserved kinds", host.rx_crc_errors, host.rx_reserved_kinds));
    end
    if (test_name != "registers" && test_name != "crc_errors") begin
      check(host.block_requests_seen == 0, $sformatf("block sent %0d replay requests", host.block_requests_seen));
    end
  endtask

  // Watchdog and sequencing
  initial begin
    #60000;
    fail("watchdog: run did not finish");
    $display("BENCH FAIL watchdog");
    $finish(0);
  end

  initial begin
    #0;
    void'($urandom(seed));
    host.core_period_ns = core_period_ns;
    if (test_name == "training") begin
      host.corrupt_tx_kind = 4;
      host.corrupt_tx_count = 8;
    end
    if (test_name == "skew") begin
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
    case (test_name)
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    check_error_counters();
    if (test_name == "training") begin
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
