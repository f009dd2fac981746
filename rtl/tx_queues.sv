// Transmit queues: AFU commands, AFU responses and their data, afu_clk to core_clk
//
// The AFU writes each queue behind its own pointer, and the data carriers are
// split into a command half (entries 0 to 63) and a response half (64 to 127)
// with a ready bit each. The core reads commands and responses through
// read-ahead heads and data beats directly, and every read pointer steps by
// one entry at most per core cycle, so that its Gray code crosses safely.
module tx_queues (
  input  logic         scan_en,
  input  logic         afu_clk,
  input  logic         afu_rst_n,
  input  logic         afu_port_rst_n,
  input  logic         afu_flush,
  input  logic         afu_link_up_sync,
  input  logic         afu_cmd_valid,
  output logic         afu_cmd_ready,
  input  logic [91:0]  afu_cmd_payload,
  input  logic         afu_rsp_valid,
  output logic         afu_rsp_ready,
  input  logic [45:0]  afu_rsp_payload,
  input  logic         afu_data_valid,
  input  logic         afu_data_owner,
  output logic [1:0]   afu_data_ready,
  input  logic [255:0] afu_data_payload,

  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_check_rst_n,
  input  logic         core_flush,
  input  logic         afu_flush_seen,
  output logic         flush_done,
  output logic         cmd_valid,
  output logic [91:0]  cmd_head,
  input  logic         cmd_pop,
  output logic         rsp_valid,
  output logic [45:0]  rsp_head,
  input  logic         rsp_pop,
  output logic [6:0]   cmd_data_beats,
  output logic [6:0]   rsp_data_beats,
  input  logic         data_read,
  input  logic         data_read_owner,
  output logic         data_read_valid,
  output logic [255:0] data_read_beat
);

  // AFU side flush and port gate, as on the receive side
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

  assign afu_open = afu_up & afu_up_before & ~afu_stop;

  // AFU write pointers and the core read pointers seen in afu_clk
  logic [5:0] afu_cmd_write;
  logic [5:0] afu_rsp_write;
  logic [6:0] afu_data_write [2];
  logic [5:0] afu_cmd_read;
  logic [5:0] afu_rsp_read;
  logic [6:0] afu_data_read [2];

  logic       cmd_room;
  logic       rsp_room;
  logic [1:0] data_room;
  logic       cmd_taken;
  logic       rsp_taken;
  logic       data_taken;
  logic [1:0] data_taken_half;
  logic [5:0] afu_cmd_write_next;
  logic [5:0] afu_rsp_write_next;
  logic [6:0] afu_data_write_next [2];
  logic [5:0] cmd_used_next;
  logic [5:0] rsp_used_next;
  logic [6:0] data_used_next [2];

  assign afu_cmd_ready = cmd_room & afu_open;
  assign afu_rsp_ready = rsp_room & afu_open;
  assign afu_data_ready = data_room & {2{afu_open}};

  assign cmd_taken = afu_cmd_valid & afu_cmd_ready;
  assign rsp_taken = afu_rsp_valid & afu_rsp_ready;
  assign data_taken = afu_data_valid & afu_data_ready[afu_data_owner];
  assign data_taken_half[0] = data_taken & ~afu_data_owner;
  assign data_taken_half[1] = data_taken & afu_data_owner;

  assign afu_cmd_write_next = afu_cmd_write + {5'd0, cmd_taken};
  assign afu_rsp_write_next = afu_rsp_write + {5'd0, rsp_taken};

  // Room is registered from the pointers after this cycle's write, against a
  // read pointer that may lag, so it is conservative.
  assign cmd_used_next = afu_cmd_write_next - afu_cmd_read;
  assign rsp_used_next = afu_rsp_write_next - afu_rsp_read;

  for (genvar half = 0; half < 2; half++) begin : g_afu_half
    assign afu_data_write_next[half] = afu_data_write[half] + {6'd0, data_taken_half[half]};
    assign data_used_next[half] = afu_data_write_next[half] - afu_data_read[half];
  end

  always_ff @(posedge afu_clk) begin
    if (!afu_rst_n) begin
      afu_cmd_write <= '0;
      afu_rsp_write <= '0;
      afu_data_write[0] <= '0;
      afu_data_write[1] <= '0;
      cmd_room <= 1'b0;
      rsp_room <= 1'b0;
      data_room <= '0;
    end else if (afu_stop) begin
      afu_cmd_write <= '0;
      afu_rsp_write <= '0;
      afu_data_write[0] <= '0;
      afu_data_write[1] <= '0;
      cmd_room <= 1'b0;
      rsp_room <= 1'b0;
      data_room <= '0;
    end else begin
      afu_cmd_write <= afu_cmd_write_next;
      afu_rsp_write <= afu_rsp_write_next;
      afu_data_write[0] <= afu_data_write_next[0];
      afu_data_write[1] <= afu_data_write_next[1];
      cmd_room <= ~cmd_used_next[5];
      rsp_room <= ~rsp_used_next[5];
      data_room[0] <= ~data_used_next[0][6];
      data_room[1] <= ~data_used_next[1][6];
    end
  end

  // Core read pointers. During a flush they hold until the AFU side is seen
  // in flush, then walk on to zero one step a cycle without reading.
  logic [5:0] core_cmd_read;
  logic [5:0] core_rsp_read;
  logic [6:0] core_data_read [2];
  logic [5:0] core_cmd_write;
  logic [5:0] core_rsp_write;
  logic [6:0] core_data_write [2];
  logic       walk;

  logic       cmd_available;
  logic       rsp_available;
  logic       cmd_read;
  logic       rsp_read;
  logic [6:0] beats [2];
  logic [1:0] beat_read;
  logic [6:0] core_data_read_next [2];

  assign walk = core_flush & afu_flush_seen;
  assign cmd_available = ~core_flush & (core_cmd_read != core_cmd_write);
  assign rsp_available = ~core_flush & (core_rsp_read != core_rsp_write);

  for (genvar half = 0; half < 2; half++) begin : g_core_half
    assign beats[half] = core_data_write[half] - core_data_read[half];
    assign beat_read[half] = ~core_flush & data_read & (data_read_owner == 1'(half)) & (beats[half] != 7'd0);
    assign core_data_read_next[half] = core_data_read[half] + {6'd0, beat_read[half] | (walk & (core_data_read[half] != 7'd0))};
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_cmd_read <= '0;
      core_rsp_read <= '0;
      core_data_read[0] <= '0;
      core_data_read[1] <= '0;
    end else begin
      if (cmd_read || (walk && core_cmd_read != 6'd0)) begin
        core_cmd_read <= core_cmd_read + 6'd1;
      end
      if (rsp_read || (walk && core_rsp_read != 6'd0)) begin
        core_rsp_read <= core_rsp_read + 6'd1;
      end
      core_data_read[0] <= core_data_read_next[0];
      core_data_read[1] <= core_data_read_next[1];
    end
  end

  // Beats present in each half, registered after this cycle's read
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmd_data_beats <= '0;
      rsp_data_beats <= '0;
    end else if (core_flush) begin
      cmd_data_beats <= '0;
      rsp_data_beats <= '0;
    end else begin
      cmd_data_beats <= core_data_write[0] - core_data_read_next[0];
      rsp_data_beats <= core_data_write[1] - core_data_read_next[1];
    end
  end

  // Pointer crossings
  cdc_pointer #(.WIDTH(6)) u_cmd_write_cross (
    .src_clk    (afu_clk),
    .src_rst_n  (afu_rst_n),
    .src_pointer(afu_cmd_write),
    .dst_clk    (core_clk),
    .dst_rst_n  (core_rst_n),
    .dst_pointer(core_cmd_write)
  );

  cdc_pointer #(.WIDTH(6)) u_rsp_write_cross (
    .src_clk    (afu_clk),
    .src_rst_n  (afu_rst_n),
    .src_pointer(afu_rsp_write),
    .dst_clk    (core_clk),
    .dst_rst_n  (core_rst_n),
    .dst_pointer(core_rsp_write)
  );

  cdc_pointer #(.WIDTH(6)) u_cmd_read_cross (
    .src_clk    (core_clk),
    .src_rst_n  (core_rst_n),
    .src_pointer(core_cmd_read),
    .dst_clk    (afu_clk),
    .dst_rst_n  (afu_rst_n),
    .dst_pointer(afu_cmd_read)
  );

  cdc_pointer #(.WIDTH(6)) u_rsp_read_cross (
    .src_clk    (core_clk),
    .src_rst_n  (core_rst_n),
    .src_pointer(core_rsp_read),
    .dst_clk    (afu_clk),
    .dst_rst_n  (afu_rst_n),
    .dst_pointer(afu_rsp_read)
  );

  for (genvar half = 0; half < 2; half++) begin : g_data_cross
    cdc_pointer #(.WIDTH(7)) u_write_cross (
      .src_clk    (afu_clk),
      .src_rst_n  (afu_rst_n),
      .src_pointer(afu_data_write[half]),
      .dst_clk    (core_clk),
      .dst_rst_n  (core_rst_n),
      .dst_pointer(core_data_write[half])
    );

    cdc_pointer #(.WIDTH(7)) u_read_cross (
      .src_clk    (core_clk),
      .src_rst_n  (core_rst_n),
      .src_pointer(core_data_read[half]),
      .dst_clk    (afu_clk),
      .dst_rst_n  (afu_rst_n),
      .dst_pointer(afu_data_read[half])
    );
  end

  // Flush is done once every pointer on both sides has been back at zero for
  // a few cycles
  logic       settled;
  logic [2:0] settle_count;

  assign settled = (core_cmd_read == 6'd0) & (core_rsp_read == 6'd0)
                 & (core_data_read[0] == 7'd0) & (core_data_read[1] == 7'd0)
                 & (core_cmd_write == 6'd0) & (core_rsp_write == 6'd0)
                 & (core_data_write[0] == 7'd0) & (core_data_write[1] == 7'd0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      settle_count <= '0;
    end else if (!(walk && settled)) begin
      settle_count <= '0;
    end else if (settle_count != 3'd7) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign flush_done = settle_count == 3'd7;

  // Command queue
  logic [91:0] cmd_rdata;

  ram_2clk_32x46 u_cmd_ram_low (
    .wclk (afu_clk),
    .wen  (cmd_taken),
    .waddr(afu_cmd_write[4:0]),
    .wdata(afu_cmd_payload[45:0]),
    .rclk (core_clk),
    .ren  (cmd_read),
    .raddr(core_cmd_read[4:0]),
    .rdata(cmd_rdata[45:0])
  );

  ram_2clk_32x46 u_cmd_ram_high (
    .wclk (afu_clk),
    .wen  (cmd_taken),
    .waddr(afu_cmd_write[4:0]),
    .wdata(afu_cmd_payload[91:46]),
    .rclk (core_clk),
    .ren  (cmd_read),
    .raddr(core_cmd_read[4:0]),
    .rdata(cmd_rdata[91:46])
  );

  queue_read_ahead #(.WIDTH(92), .GATED(1'b1)) u_cmd_head (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .flush     (core_flush),
    .available (cmd_available),
    .read      (cmd_read),
    .rdata     (cmd_rdata),
    .head_valid(cmd_valid),
    .head      (cmd_head),
    .pop       (cmd_pop),
    .scan_en   (scan_en)
  );

  // Response queue
  logic [45:0] rsp_rdata;

  ram_2clk_32x46 u_rsp_ram (
    .wclk (afu_clk),
    .wen  (rsp_taken),
    .waddr(afu_rsp_write[4:0]),
    .wdata(afu_rsp_payload),
    .rclk (core_clk),
    .ren  (rsp_read),
    .raddr(core_rsp_read[4:0]),
    .rdata(rsp_rdata)
  );

  queue_read_ahead #(.WIDTH(46), .GATED(1'b1)) u_rsp_head (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .flush     (core_flush),
    .available (rsp_available),
    .read      (rsp_read),
    .rdata     (rsp_rdata),
    .head_valid(rsp_valid),
    .head      (rsp_head),
    .pop       (rsp_pop),
    .scan_en   (scan_en)
  );

  // Data carriers, addressed by half and the pointer of that half
  logic [6:0] data_waddr;
  logic [6:0] data_raddr;
  logic       data_ren;
  logic [1:0] read_pipe;

  assign data_waddr = {afu_data_owner, afu_data_write[afu_data_owner][5:0]};
  assign data_raddr = {data_read_owner, core_data_read[data_read_owner][5:0]};
  assign data_ren = beat_read[0] | beat_read[1];

  for (genvar part = 0; part < 4; part++) begin : g_data_ram
    ram_2clk_128x64 u_data_ram (
      .wclk (afu_clk),
      .wen  (data_taken),
      .waddr(data_waddr),
      .wdata(afu_data_payload[64*part+:64]),
      .rclk (core_clk),
      .ren  (data_ren),
      .raddr(data_raddr),
      .rdata(data_read_beat[64*part+:64])
    );
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_pipe <= '0;
    end else if (core_flush) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[0], data_ren};
    end
  end

  assign data_read_valid = read_pipe[1];

  // The packer reads only beats that the counts show
  always_ff @(posedge core_clk) begin
    if (core_check_rst_n && !core_flush && data_read) begin
      assert (beats[data_read_owner] != 7'd0);
    end
  end

endmodule
