// Receive queues: host commands, host responses and their data, core_clk to afu_clk
//
// The decoder and data steer write speculatively, and commit or rollback acts
// on all three queues at once. Data beats of both owners share one queue in
// link order, with the owner of each beat in flops beside the RAM. The AFU
// reads through read-ahead heads, and the core counts the entries that the
// AFU frees for the credit returns.
module rx_queues (
  input  logic         scan_en,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_check_rst_n,
  input  logic         core_flush,
  input  logic         afu_flush_seen,
  output logic         flush_done,
  input  logic         cmd_write,
  input  logic [91:0]  cmd_wdata,
  input  logic         rsp_write,
  input  logic [45:0]  rsp_wdata,
  input  logic         reissue_write,
  input  logic [45:0]  reissue_wdata,
  input  logic         data_write,
  input  logic         data_owner,
  input  logic [255:0] data_wdata,
  input  logic         commit,
  input  logic         rollback,
  output logic         rsp_uncommitted,
  output logic [5:0]   rsp_used,
  output logic [5:0]   rsp_host_used,
  output logic         overflow,
  output logic [1:0]   freed_cmd,
  output logic [1:0]   freed_rsp,
  output logic [1:0]   freed_cmd_data,
  output logic [1:0]   freed_rsp_data,

  input  logic         afu_clk,
  input  logic         afu_rst_n,
  input  logic         afu_port_rst_n,
  input  logic         afu_flush,
  input  logic         afu_link_up_sync,
  output logic         afu_link_up,
  output logic         afu_cmd_valid,
  input  logic         afu_cmd_ready,
  output logic [91:0]  afu_cmd_payload,
  output logic         afu_rsp_valid,
  input  logic         afu_rsp_ready,
  output logic [45:0]  afu_rsp_payload,
  output logic         afu_data_valid,
  input  logic         afu_data_ready,
  output logic         afu_data_owner,
  output logic [255:0] afu_data_payload
);

  // AFU side flush and port gate. A reset behind the port closes it at once
  // through afu_port_rst_n, which is asserted without a clock. Link-up falls
  // with the flush itself, in the same cycle as the valids, so that no valid
  // is withdrawn while the AFU still sees the link up.
  logic afu_stop;
  logic afu_up;
  logic afu_up_before;
  logic afu_open;

  assign afu_stop = afu_flush | ~afu_port_rst_n;

  always_ff @(posedge afu_clk) begin
    if (!afu_rst_n) begin
      afu_up <= 1'b0;
      afu_up_before <= 1'b0;
    end else begin
      afu_up <= ~afu_stop & afu_link_up_sync;
      afu_up_before <= afu_up;
    end
  end

  assign afu_link_up = afu_up & ~afu_stop;
  assign afu_open = afu_up & afu_up_before & ~afu_stop;

  // Pointers
  logic         cmd_wen;
  logic [4:0]   cmd_waddr;
  logic         cmd_overflow;
  logic [5:0]   cmd_used;
  logic         cmd_uncommitted;
  logic         cmd_freed;
  logic [4:0]   cmd_freed_addr;
  logic         cmd_settled;
  logic         cmd_available;
  logic         cmd_read;
  logic [4:0]   cmd_raddr;

  logic         rsp_wen;
  logic [4:0]   rsp_waddr;
  logic         rsp_overflow;
  logic         rsp_freed;
  logic [4:0]   rsp_freed_addr;
  logic         rsp_settled;
  logic         rsp_available;
  logic         rsp_read;
  logic [4:0]   rsp_raddr;

  logic         data_wen;
  logic [6:0]   data_waddr;
  logic         data_overflow;
  logic [7:0]   data_used;
  logic         data_uncommitted;
  logic         data_freed;
  logic [6:0]   data_freed_addr;
  logic         data_settled;
  logic         data_available;
  logic         data_read;
  logic [6:0]   data_raddr;

  speculative_queue_pointers #(.ADDR_BITS(5)) u_cmd_pointers (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_check_rst_n (core_check_rst_n),
    .core_flush     (core_flush),
    .afu_flush_seen (afu_flush_seen),
    .write          (cmd_write),
    .write_committed(1'b0),
    .commit         (commit),
    .rollback       (rollback),
    .write_enable   (cmd_wen),
    .write_addr     (cmd_waddr),
    .overflow       (cmd_overflow),
    .used           (cmd_used),
    .uncommitted    (cmd_uncommitted),
    .freed          (cmd_freed),
    .freed_addr     (cmd_freed_addr),
    .settled        (cmd_settled),
    .afu_clk        (afu_clk),
    .afu_rst_n      (afu_rst_n),
    .afu_flush      (afu_stop),
    .available      (cmd_available),
    .read           (cmd_read),
    .read_addr      (cmd_raddr)
  );

  speculative_queue_pointers #(.ADDR_BITS(5)) u_rsp_pointers (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_check_rst_n (core_check_rst_n),
    .core_flush     (core_flush),
    .afu_flush_seen (afu_flush_seen),
    .write          (rsp_write),
    .write_committed(reissue_write),
    .commit         (commit),
    .rollback       (rollback),
    .write_enable   (rsp_wen),
    .write_addr     (rsp_waddr),
    .overflow       (rsp_overflow),
    .used           (rsp_used),
    .uncommitted    (rsp_uncommitted),
    .freed          (rsp_freed),
    .freed_addr     (rsp_freed_addr),
    .settled        (rsp_settled),
    .afu_clk        (afu_clk),
    .afu_rst_n      (afu_rst_n),
    .afu_flush      (afu_stop),
    .available      (rsp_available),
    .read           (rsp_read),
    .read_addr      (rsp_raddr)
  );

  speculative_queue_pointers #(.ADDR_BITS(7)) u_data_pointers (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_check_rst_n (core_check_rst_n),
    .core_flush     (core_flush),
    .afu_flush_seen (afu_flush_seen),
    .write          (data_write),
    .write_committed(1'b0),
    .commit         (commit),
    .rollback       (rollback),
    .write_enable   (data_wen),
    .write_addr     (data_waddr),
    .overflow       (data_overflow),
    .used           (data_used),
    .uncommitted    (data_uncommitted),
    .freed          (data_freed),
    .freed_addr     (data_freed_addr),
    .settled        (data_settled),
    .afu_clk        (afu_clk),
    .afu_rst_n      (afu_rst_n),
    .afu_flush      (afu_stop),
    .available      (data_available),
    .read           (data_read),
    .read_addr      (data_raddr)
  );

  // Response payload: the host's wins the port, and the tracker only writes
  // in cycles that the decoder leaves free.
  logic [45:0] rsp_payload_in;

  assign rsp_payload_in = rsp_write ? rsp_wdata : reissue_wdata;

  // Owner of each data beat and source of each response, written in the core.
  // The AFU side reads an owner bit only after the pointer that covers it has
  // crossed, so the bit is stable by then.
  logic [127:0] data_owner_bits;
  logic [31:0]  rsp_reissue_bits;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      data_owner_bits <= '0;
      rsp_reissue_bits <= '0;
    end else begin
      if (data_wen) begin
        data_owner_bits[data_waddr] <= data_owner;
      end
      if (rsp_wen) begin
        rsp_reissue_bits[rsp_waddr] <= ~rsp_write;
      end
    end
  end

  // Host responses in the queue, for the response credit the host is owed
  logic [5:0] reissue_entries;
  logic       reissue_added;
  logic       reissue_freed;

  assign reissue_added = rsp_wen & ~rsp_write;
  assign reissue_freed = rsp_freed & rsp_reissue_bits[rsp_freed_addr];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reissue_entries <= '0;
    end else if (core_flush) begin
      reissue_entries <= '0;
    end else begin
      reissue_entries <= reissue_entries + {5'd0, reissue_added} - {5'd0, reissue_freed};
    end
  end

  assign rsp_host_used = rsp_used - reissue_entries;

  // Credits freed by the AFU. Data credits count flits, and the second beat
  // of a flit always sits at an odd address.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      freed_cmd <= '0;
      freed_rsp <= '0;
      freed_cmd_data <= '0;
      freed_rsp_data <= '0;
      overflow <= 1'b0;
    end else begin
      freed_cmd <= {1'b0, cmd_freed};
      freed_rsp <= {1'b0, rsp_freed & ~rsp_reissue_bits[rsp_freed_addr]};
      freed_cmd_data <= {1'b0, data_freed & data_freed_addr[0] & ~data_owner_bits[data_freed_addr]};
      freed_rsp_data <= {1'b0, data_freed & data_freed_addr[0] & data_owner_bits[data_freed_addr]};
      overflow <= cmd_overflow | rsp_overflow | data_overflow;
    end
  end

  // Flush is done once every crossing pointer has been back at zero for a
  // few cycles, so that no synchronizer still holds an old value.
  logic [2:0] settle_count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      settle_count <= '0;
    end else if (!(core_flush && afu_flush_seen && cmd_settled && rsp_settled && data_settled)) begin
      settle_count <= '0;
    end else if (settle_count != 3'd7) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign flush_done = settle_count == 3'd7;

  // Command queue RAM and head
  logic [91:0] cmd_rdata;
  logic        cmd_head_valid;
  logic        cmd_pop;

  ram_2clk_32x46 u_cmd_ram_low (
    .wclk (core_clk),
    .wen  (cmd_wen),
    .waddr(cmd_waddr),
    .wdata(cmd_wdata[45:0]),
    .rclk (afu_clk),
    .ren  (cmd_read),
    .raddr(cmd_raddr),
    .rdata(cmd_rdata[45:0])
  );

  ram_2clk_32x46 u_cmd_ram_high (
    .wclk (core_clk),
    .wen  (cmd_wen),
    .waddr(cmd_waddr),
    .wdata(cmd_wdata[91:46]),
    .rclk (afu_clk),
    .ren  (cmd_read),
    .raddr(cmd_raddr),
    .rdata(cmd_rdata[91:46])
  );

  queue_read_ahead #(.WIDTH(92)) u_cmd_head (
    .clk       (afu_clk),
    .rst_n     (afu_rst_n),
    .flush     (afu_stop),
    .available (cmd_available),
    .read      (cmd_read),
    .rdata     (cmd_rdata),
    .head_valid(cmd_head_valid),
    .head      (afu_cmd_payload),
    .pop       (cmd_pop),
    .scan_en   (scan_en)
  );

  assign afu_cmd_valid = cmd_head_valid & afu_open;
  assign cmd_pop = afu_cmd_valid & afu_cmd_ready;

  // Response queue RAM and head
  logic [45:0] rsp_rdata;
  logic        rsp_head_valid;
  logic        rsp_pop;

  ram_2clk_32x46 u_rsp_ram (
    .wclk (core_clk),
    .wen  (rsp_wen),
    .waddr(rsp_waddr),
    .wdata(rsp_payload_in),
    .rclk (afu_clk),
    .ren  (rsp_read),
    .raddr(rsp_raddr),
    .rdata(rsp_rdata)
  );

  queue_read_ahead #(.WIDTH(46)) u_rsp_head (
    .clk       (afu_clk),
    .rst_n     (afu_rst_n),
    .flush     (afu_stop),
    .available (rsp_available),
    .read      (rsp_read),
    .rdata     (rsp_rdata),
    .head_valid(rsp_head_valid),
    .head      (afu_rsp_payload),
    .pop       (rsp_pop),
    .scan_en   (scan_en)
  );

  assign afu_rsp_valid = rsp_head_valid & afu_open;
  assign rsp_pop = afu_rsp_valid & afu_rsp_ready;

  // Data carriers and head. The owner bit travels beside the RAM read.
  logic [255:0] data_rdata;
  logic [1:0]   owner_read;
  logic         data_head_valid;
  logic         data_pop;

  for (genvar part = 0; part < 4; part++) begin : g_data_ram
    ram_2clk_128x64 u_data_ram (
      .wclk (core_clk),
      .wen  (data_wen),
      .waddr(data_waddr),
      .wdata(data_wdata[64*part+:64]),
      .rclk (afu_clk),
      .ren  (data_read),
      .raddr(data_raddr),
      .rdata(data_rdata[64*part+:64])
    );
  end

  always_ff @(posedge afu_clk) begin
    if (!afu_rst_n) begin
      owner_read <= '0;
    end else begin
      owner_read <= {owner_read[0], data_owner_bits[data_raddr]};
    end
  end

  queue_read_ahead #(.WIDTH(257)) u_data_head (
    .clk       (afu_clk),
    .rst_n     (afu_rst_n),
    .flush     (afu_stop),
    .available (data_available),
    .read      (data_read),
    .rdata     ({owner_read[1], data_rdata}),
    .head_valid(data_head_valid),
    .head      ({afu_data_owner, afu_data_payload}),
    .pop       (data_pop),
    .scan_en   (scan_en)
  );

  assign afu_data_valid = data_head_valid & afu_open;
  assign data_pop = afu_data_valid & afu_data_ready;

endmodule
