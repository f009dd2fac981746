// Transmit FIFO from core_clk to phy_tx_clk: 32 flits in four 64 x 64 macros
//
// The core writes one beat a cycle and sees the fill in whole flits. On the
// PHY side reads run ahead of the lanes through a two-beat buffer, so that a
// flit is offered only when both of its beats can be handed over in
// consecutive cycles despite the two-cycle read latency of the macros.
module tx_fifo (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_check_rst_n,
  input  logic         core_flush,
  input  logic         beat_write,
  input  logic [255:0] beat_in,
  output logic [6:0]   flits_used,

  input  logic         phy_clk,
  input  logic         phy_rst_n,
  input  logic         phy_check_rst_n,
  input  logic         phy_flush,
  output logic         flit_ready,
  output logic [255:0] beat_out,
  input  logic         beat_pop
);

  // Core side: write pointer and fill
  logic [6:0] write_pointer;
  logic [6:0] pop_pointer_core;
  logic [6:0] beats_used;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || core_flush) begin
      write_pointer <= '0;
      flits_used <= '0;
    end else begin
      write_pointer <= write_pointer + {6'd0, beat_write};
      flits_used <= {1'b0, beats_used[6:1]};
    end
  end

  assign beats_used = write_pointer - pop_pointer_core;

  // Pointer crossings
  logic [6:0] pop_pointer;
  logic [6:0] write_pointer_phy;

  cdc_pointer #(.WIDTH(7)) u_write_crossing (
    .src_clk    (core_clk),
    .src_rst_n  (core_rst_n),
    .src_pointer(write_pointer),
    .dst_clk    (phy_clk),
    .dst_rst_n  (phy_rst_n),
    .dst_pointer(write_pointer_phy)
  );

  cdc_pointer #(.WIDTH(7)) u_pop_crossing (
    .src_clk    (phy_clk),
    .src_rst_n  (phy_rst_n),
    .src_pointer(pop_pointer),
    .dst_clk    (core_clk),
    .dst_rst_n  (core_rst_n),
    .dst_pointer(pop_pointer_core)
  );

  // Macros: macro m holds lanes 2m and 2m+1
  logic         read_enable;
  logic [6:0]   read_pointer;
  logic [255:0] read_beat;

  for (genvar part = 0; part < 4; part++) begin : g_macro
    ram_2clk_64x64 u_ram (
      .wclk (core_clk),
      .wen  (beat_write),
      .waddr(write_pointer[5:0]),
      .wdata(beat_in[64*part+:64]),
      .rclk (phy_clk),
      .ren  (read_enable),
      .raddr(read_pointer[5:0]),
      .rdata(read_beat[64*part+:64])
    );
  end

  // PHY side: read-ahead into a two-beat buffer
  logic         read_stage1;
  logic         read_stage2;
  logic [1:0]   buffered;
  logic [255:0] buffer0;
  logic [255:0] buffer1;
  logic [2:0]   held;

  // held counts beats in the buffer and in the read pipeline
  assign held = {1'b0, buffered} + {2'b0, read_stage1} + {2'b0, read_stage2};
  assign read_enable = !phy_flush && (write_pointer_phy != read_pointer) && (held <= {2'b0, beat_pop} + 3'd1);

  // A flit may start when its first beat is there now and its second arrives by the next cycle
  assign flit_ready = !phy_flush && (held >= 3'd2) && ((buffered != 2'd0) || read_stage2);
  assign beat_out = (buffered != 2'd0) ? buffer0 : read_beat;

  always_ff @(posedge phy_clk) begin
    if (!phy_rst_n || phy_flush) begin
      read_pointer <= '0;
      pop_pointer <= '0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      buffered <= '0;
    end else begin
      read_pointer <= read_pointer + {6'd0, read_enable};
      pop_pointer <= pop_pointer + {6'd0, beat_pop};
      read_stage1 <= read_enable;
      read_stage2 <= read_stage1;
      case ({beat_pop, read_stage2})
        2'b01: buffered <= buffered + 2'd1;
        2'b10: buffered <= buffered - 2'd1;
        default: buffered <= buffered;
      endcase
    end
  end

  // Buffer data
  always_ff @(posedge phy_clk) begin
    case ({beat_pop, read_stage2})
      2'b01: begin
        if (buffered == 2'd0) begin
          buffer0 <= read_beat;
        end else begin
          buffer1 <= read_beat;
        end
      end
      2'b10: begin
        buffer0 <= buffer1;
      end
      2'b11: begin
        if (buffered == 2'd1) begin
          buffer0 <= read_beat;
        end else if (buffered == 2'd2) begin
          buffer0 <= buffer1;
          buffer1 <= read_beat;
        end
      end
      default: begin
        buffer0 <= buffer0;
      end
    endcase
  end

  // Checks
  always_ff @(posedge phy_clk) begin
    if (phy_check_rst_n && !phy_flush && beat_pop) begin
      assert ((buffered != 2'd0) || read_stage2);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_check_rst_n && !core_flush && beat_write) begin
      assert (beats_used < 7'd62);
    end
  end

endmodule
