`timescale 1ns/1ps

// Four-state reset check: no control output of weaver_tldl is unknown once reset has acted
module reset_x_tb;

  // Control outputs are checked in every cycle of their clock. A payload bus is checked only
  // where its qualifier gives it a meaning: the AFU payloads while their valid is 1, cfg_rdata
  // while cfg_ack is 1, and each PHY transmit lane in every cycle, since each of its headers
  // defines the lane's data bits (a word, or 0 in empty and link-down cycles).
  localparam int MIN_CYCLES = 300;
  localparam int MAX_REPORTS = 20;
  localparam real RELEASE_NS = 60.0;
  localparam real LIMIT_NS = 5000.0;

  // Clocks
  logic core_clk = 0;
  logic phy_rx_clk = 0;
  logic phy_tx_clk = 0;
  logic afu_clk = 0;
  logic reg_clk = 0;

  initial begin
    #0.05;
    forever #0.37035 core_clk = ~core_clk;
  end
  initial begin
    #0.21;
    forever #0.6206 phy_rx_clk = ~phy_rx_clk;
  end
  initial begin
    #0.53;
    forever #0.6206 phy_tx_clk = ~phy_tx_clk;
  end
  initial begin
    #0.34;
    forever #0.5 afu_clk = ~afu_clk;
  end
  initial begin
    #1.9;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // Resets
  // A reset named by +unapplied_reset=PORT stays high throughout, to show that the check fails
  // when a domain is never reset.
  string unapplied_reset = "";
  logic core_rst_n;
  logic phy_rx_rst_n;
  logic phy_tx_rst_n;
  logic afu_rst_n;
  logic reg_rst_n;
  bit checking = 0;

  initial begin
    void'($value$plusargs("unapplied_reset=%s", unapplied_reset));
    core_rst_n = unapplied_reset == "core_rst_n";
    phy_rx_rst_n = unapplied_reset == "phy_rx_rst_n";
    phy_tx_rst_n = unapplied_reset == "phy_tx_rst_n";
    afu_rst_n = unapplied_reset == "afu_rst_n";
    reg_rst_n = unapplied_reset == "reg_rst_n";
    #(RELEASE_NS);
    core_rst_n = 1;
    phy_rx_rst_n = 1;
    phy_tx_rst_n = 1;
    afu_rst_n = 1;
    reg_rst_n = 1;
    checking = 1;
  end

  // Idle inputs
  logic [255:0] phy_rx_lane_data = '0;
  logic [15:0] phy_rx_lane_header = '0;
  logic [7:0] phy_rx_lane_valid = '0;
  logic afu_rx_cmd_ready = 0;
  logic afu_rx_rsp_ready = 0;
  logic afu_rx_data_ready = 0;
  logic afu_tx_cmd_valid = 0;
  logic [91:0] afu_tx_cmd_payload = '0;
  logic afu_tx_rsp_valid = 0;
  logic [45:0] afu_tx_rsp_payload = '0;
  logic afu_tx_data_valid = 0;
  logic afu_tx_data_owner = 0;
  logic [255:0] afu_tx_data_payload = '0;
  logic cfg_req = 0;
  logic cfg_write = 0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;

  // Outputs
  logic [15:0] scan_out;
  logic [255:0] phy_tx_lane_data;
  logic [15:0] phy_tx_lane_header;
  logic afu_rx_link_up;
  logic afu_rx_cmd_valid;
  logic [91:0] afu_rx_cmd_payload;
  logic afu_rx_rsp_valid;
  logic [45:0] afu_rx_rsp_payload;
  logic afu_rx_data_valid;
  logic afu_rx_data_owner;
  logic [255:0] afu_rx_data_payload;
  logic afu_tx_cmd_ready;
  logic afu_tx_rsp_ready;
  logic [1:0] afu_tx_data_ready;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  weaver_tldl dut (
    .core_clk(core_clk),
    .phy_rx_clk(phy_rx_clk),
    .phy_tx_clk(phy_tx_clk),
    .afu_clk(afu_clk),
    .reg_clk(reg_clk),
    .scan_clk(1'b0),
    .core_rst_n(core_rst_n),
    .phy_rx_rst_n(phy_rx_rst_n),
    .phy_tx_rst_n(phy_tx_rst_n),
    .afu_rst_n(afu_rst_n),
    .reg_rst_n(reg_rst_n),
    .scan_mode(1'b0),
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

  // Findings
  int unknown_count = 0;
  int check_count = 0;

  function automatic void report(string port, bit unknown, string value);
    check_count++;
    if (unknown) begin
      unknown_count++;
      if (unknown_count <= MAX_REPORTS) begin
        $display("%0.3f ns: %s is unknown (%s)", $realtime, port, value);
      end
    end
  endfunction

`define CHECK_KNOWN(name, value) report(name, $isunknown(value), $sformatf("%h", value))

  // Each port is sampled at the falling edge of its own clock, half a cycle clear of its updates
  int core_cycles = 0;
  int phy_tx_cycles = 0;
  int afu_cycles = 0;
  int reg_cycles = 0;
  int phy_rx_cycles = 0;

  // scan_out is defined only while scan_mode is 1, and this run is in functional mode. On a
  // stitched netlist it shows the last flop of each chain, which may have no reset.
  always @(negedge core_clk) begin
    if (checking) begin
      core_cycles++;
    end
  end

  always @(negedge phy_rx_clk) begin
    if (checking) begin
      phy_rx_cycles++;
    end
  end

  always @(negedge phy_tx_clk) begin
    if (checking) begin
      phy_tx_cycles++;
      `CHECK_KNOWN("phy_tx_lane_header", phy_tx_lane_header);
      for (int lane = 0; lane < 8; lane++) begin
        if (!$isunknown(phy_tx_lane_header[2*lane+:2])) begin
          `CHECK_KNOWN($sformatf("phy_tx_lane_data lane %0d (header %b)", lane, phy_tx_lane_header[2*lane+:2]),
                       phy_tx_lane_data[32*lane+:32]);
        end
      end
    end
  end

  always @(negedge afu_clk) begin
    if (checking) begin
      afu_cycles++;
      `CHECK_KNOWN("afu_rx_link_up", afu_rx_link_up);
      `CHECK_KNOWN("afu_rx_cmd_valid", afu_rx_cmd_valid);
      `CHECK_KNOWN("afu_rx_rsp_valid", afu_rx_rsp_valid);
      `CHECK_KNOWN("afu_rx_data_valid", afu_rx_data_valid);
      `CHECK_KNOWN("afu_rx_data_owner", afu_rx_data_owner);
      `CHECK_KNOWN("afu_tx_cmd_ready", afu_tx_cmd_ready);
      `CHECK_KNOWN("afu_tx_rsp_ready", afu_tx_rsp_ready);
      `CHECK_KNOWN("afu_tx_data_ready", afu_tx_data_ready);
      if (afu_rx_cmd_valid === 1'b1) begin
        `CHECK_KNOWN("afu_rx_cmd_payload", afu_rx_cmd_payload);
      end
      if (afu_rx_rsp_valid === 1'b1) begin
        `CHECK_KNOWN("afu_rx_rsp_payload", afu_rx_rsp_payload);
      end
      if (afu_rx_data_valid === 1'b1) begin
        `CHECK_KNOWN("afu_rx_data_payload", afu_rx_data_payload);
      end
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      reg_cycles++;
      `CHECK_KNOWN("cfg_ack", cfg_ack);
      if (cfg_ack === 1'b1) begin
        `CHECK_KNOWN("cfg_rdata", cfg_rdata);
      end
    end
  end

  // Verdict
  initial begin
    bit bad_plusarg;
    bit short_run;

    #(RELEASE_NS);
    wait (reg_cycles >= MIN_CYCLES || $realtime > LIMIT_NS);

    bad_plusarg = unapplied_reset != "" && !(unapplied_reset inside
        {"core_rst_n", "phy_rx_rst_n", "phy_tx_rst_n", "afu_rst_n", "reg_rst_n"});
    short_run = core_cycles < MIN_CYCLES || phy_rx_cycles < MIN_CYCLES || phy_tx_cycles < MIN_CYCLES
        || afu_cycles < MIN_CYCLES || reg_cycles < MIN_CYCLES;

    $display("reset released at %0.1f ns%s", RELEASE_NS,
             unapplied_reset == "" ? "" : $sformatf(", %s never asserted", unapplied_reset));
    $display("cycles checked: core_clk %0d, phy_rx_clk %0d, phy_tx_clk %0d, afu_clk %0d, reg_clk %0d",
             core_cycles, phy_rx_cycles, phy_tx_cycles, afu_cycles, reg_cycles);
    $display("samples %0d, unknown %0d", check_count, unknown_count);
    if (bad_plusarg) begin
      $display("unapplied_reset names no reset port: %s", unapplied_reset);
    end
    if (short_run) begin
      $display("a clock gave fewer than %0d cycles", MIN_CYCLES);
    end

    if (unknown_count == 0 && !bad_plusarg && !short_run) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  end

`undef CHECK_KNOWN

endmodule
