// Receive elastic FIFO: lane deskew in phy_rx_clk and beats into core_clk
//
// Each lane feeds its own deskew buffer. Until the lanes are aligned, every
// lane discards words up to the first word of an init block and holds it,
// and lanes holding an older init count than the newest one seen drop it and
// look further. Once all lanes hold the same count, one word of every lane
// makes a beat, and beats go into four two-clock macros behind one shared
// pointer pair. The core side reads ahead into four flops, so the head can be
// popped in the cycle it is shown and the next head follows in the next cycle
// whenever two_beats was set.
module rx_elastic_fifo (
  input  logic         phy_clk,
  input  logic         phy_rst_n,
  input  logic         phy_flush,
  input  logic [31:0]  lane_word [8],
  input  logic [7:0]   lane_word_valid,
  input  logic [7:0]   lane_word_first,
  input  logic [7:0]   lane_locked,

  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_flush,
  output logic         beat_valid,
  output logic [255:0] beat,
  input  logic         beat_pop,
  output logic         two_beats,
  output logic [7:0]   lane_locked_core,
  output logic         aligned_core,
  output logic         overflow_core,

  input  logic         scan_en
);

  import weaver_pkg::*;

  // Four blocks of lane skew are eight words, so the buffer takes those, the
  // held init word and a few words of valid-gap jitter between lanes.
  localparam int DESKEW_WORDS = 12;
  localparam logic [3:0] DESKEW_LAST = 4'(DESKEW_WORDS - 1);
  localparam logic [3:0] DESKEW_FULL = 4'(DESKEW_WORDS);

  // Count a is newer than count b, modulo 256
  function automatic logic newer_count(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] distance;
    distance = a - b;
    return (distance != 8'd0) & ~distance[7];
  endfunction

  // ------------------------------------------------------------------
  // Deskew buffers (phy_rx_clk)
  // ------------------------------------------------------------------
  logic        aligned;
  logic        target_valid;
  logic [7:0]  target_count;
  logic        all_locked;
  logic        aligning;
  logic        take_beat;
  logic [7:0]  head_valid;
  logic [7:0]  head_marker;
  logic [7:0]  head_older;
  logic [7:0]  head_newer;
  logic [7:0]  held;
  logic [7:0]  lane_full;
  logic [7:0]  pop;
  logic [7:0]  lost_word;
  logic [7:0]  head_count [8];
  logic [31:0] head_word [8];

  assign all_locked = &lane_locked;

  for (genvar lane = 0; lane < 8; lane++) begin : g_deskew
    logic [32:0] buffer [DESKEW_WORDS];
    logic [3:0]  write_index;
    logic [3:0]  read_index;
    logic [3:0]  count;
    logic [32:0] head;
    logic        store;

    assign head = buffer[read_index];
    assign head_word[lane] = head[31:0];
    assign head_count[lane] = head[23:16];
    assign head_valid[lane] = count != 4'd0;
    assign head_marker[lane] = head[32] & (head[31:24] == 8'h00) & (head[15:0] == INIT_MARKER);
    assign head_older[lane] = target_valid & newer_count(target_count, head[23:16]);
    assign head_newer[lane] = ~target_valid | newer_count(head[23:16], target_count);
    assign lane_full[lane] = count == DESKEW_FULL;
    assign held[lane] = head_valid[lane] & head_marker[lane] & ~head_older[lane];
    // While unaligned a full lane always pops, so the write does not wait
    // for the search decision.
    assign store = lane_word_valid[lane] & (~lane_full[lane] | ~aligned | take_beat);
    assign lost_word[lane] = lane_word_valid[lane] & ~store;

    // Search pops: everything while a lane is unlocked, then all but a
    // current init word. A full lane drops its held word so that the search
    // goes on when the skew is too large.
    always_comb begin
      if (aligned) begin
        pop[lane] = take_beat;
      end else if (!all_locked) begin
        pop[lane] = head_valid[lane];
      end else begin
        pop[lane] = (head_valid[lane] & (~head_marker[lane] | head_older[lane])) | lane_full[lane];
      end
    end

    always_ff @(posedge phy_clk) begin
      if (!phy_rst_n) begin
        write_index <= '0;
        read_index <= '0;
        count <= '0;
      end else if (phy_flush) begin
        write_index <= '0;
        read_index <= '0;
        count <= '0;
      end else begin
        if (store) begin
          write_index <= (write_index == DESKEW_LAST) ? 4'd0 : write_index + 4'd1;
        end
        if (pop[lane]) begin
          read_index <= (read_index == DESKEW_LAST) ? 4'd0 : read_index + 4'd1;
        end
        count <= count + {3'd0, store} - {3'd0, pop[lane]};
      end
    end

    always_ff @(posedge phy_clk) begin
      if (store) begin
        buffer[write_index] <= {lane_word_first[lane], lane_word[lane]};
      end
    end
  end

  // Alignment: the target is the newest init count held so far
  logic       newer_found;
  logic [7:0] newer_value;

  always_comb begin
    newer_found = 1'b0;
    newer_value = target_count;
    for (int lane = 7; lane >= 0; lane--) begin
      if (held[lane] && head_newer[lane]) begin
        newer_found = 1'b1;
        newer_value = head_count[lane];
      end
    end
  end

  assign aligning = ~aligned & all_locked & target_valid & (&held) & ~newer_found & ~(|lane_full);
  assign take_beat = aligned & (&head_valid);

  always_ff @(posedge phy_clk) begin
    if (!phy_rst_n) begin
      aligned <= 1'b0;
      target_valid <= 1'b0;
      target_count <= '0;
    end else if (phy_flush) begin
      aligned <= 1'b0;
      target_valid <= 1'b0;
      target_count <= '0;
    end else if (!aligned) begin
      if (!all_locked) begin
        target_valid <= 1'b0;
      end else if (aligning) begin
        aligned <= 1'b1;
      end else if (newer_found) begin
        target_valid <= 1'b1;
        target_count <= newer_value;
      end
    end
  end

  // ------------------------------------------------------------------
  // Macro writes (phy_rx_clk)
  // ------------------------------------------------------------------
  logic [6:0]   write_pointer;
  logic [6:0]   written_pointer;
  logic [6:0]   read_pointer_phy;
  logic [6:0]   phy_used;
  logic         ram_full;
  logic         write_beat;
  logic         ram_write;
  logic [5:0]   ram_waddr;
  logic [255:0] ram_wdata;
  logic         overflow_phy;

  assign phy_used = write_pointer - read_pointer_phy;
  assign ram_full = phy_used[6];
  assign write_beat = take_beat & ~ram_full;

  always_ff @(posedge phy_clk) begin
    if (!phy_rst_n) begin
      write_pointer <= '0;
      written_pointer <= '0;
      ram_write <= 1'b0;
      ram_waddr <= '0;
      overflow_phy <= 1'b0;
    end else if (phy_flush) begin
      write_pointer <= '0;
      written_pointer <= '0;
      ram_write <= 1'b0;
      ram_waddr <= '0;
      overflow_phy <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {6'd0, write_beat};
      ram_write <= write_beat;
      ram_waddr <= write_pointer[5:0];
      // The published pointer moves with the macro write, not before it
      written_pointer <= written_pointer + {6'd0, ram_write};
      if ((take_beat && ram_full) || (|lost_word)) begin
        overflow_phy <= 1'b1;
      end
    end
  end

  always_ff @(posedge phy_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      ram_wdata[32*lane+:32] <= head_word[lane];
    end
  end

  // ------------------------------------------------------------------
  // Pointer crossings and status
  // ------------------------------------------------------------------
  logic [6:0] write_pointer_sync;
  logic [6:0] read_pointer;
  logic       overflow_sync;

  cdc_pointer #(.WIDTH(7)) u_write_cross (
    .src_clk    (phy_clk),
    .src_rst_n  (phy_rst_n),
    .src_pointer(written_pointer),
    .dst_clk    (core_clk),
    .dst_rst_n  (core_rst_n),
    .dst_pointer(write_pointer_sync)
  );

  cdc_pointer #(.WIDTH(7)) u_read_cross (
    .src_clk    (core_clk),
    .src_rst_n  (core_rst_n),
    .src_pointer(read_pointer),
    .dst_clk    (phy_clk),
    .dst_rst_n  (phy_rst_n),
    .dst_pointer(read_pointer_phy)
  );

  sync_2ff #(.WIDTH(8)) u_locked_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (lane_locked),
    .q    (lane_locked_core)
  );

  sync_2ff #(.WIDTH(1)) u_aligned_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (aligned),
    .q    (aligned_core)
  );

  sync_2ff #(.WIDTH(1)) u_overflow_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (overflow_phy),
    .q    (overflow_sync)
  );

  assign overflow_core = overflow_sync & ~core_flush;

  // ------------------------------------------------------------------
  // Macros
  // ------------------------------------------------------------------
  logic         ram_read;
  logic [5:0]   ram_raddr;
  logic [255:0] ram_rdata;

  for (genvar part = 0; part < 4; part++) begin : g_ram
    ram_2clk_64x64 u_ram (
      .wclk (phy_clk),
      .wen  (ram_write),
      .waddr(ram_waddr),
      .wdata(ram_wdata[64*part+:64]),
      .rclk (core_clk),
      .ren  (ram_read),
      .raddr(ram_raddr),
      .rdata(ram_rdata[64*part+:64])
    );
  end

  // ------------------------------------------------------------------
  // Core read-ahead
  // ------------------------------------------------------------------
  // Reads are issued while the read-ahead flops and the reads in flight
  // stay within four beats. A read returns two cycles after it is issued.
  // The flops shift towards entry 0, so the head leaves a flop straight
  // into the framer's CRC trees. The macros' read address is a copy of the
  // read pointer, which keeps the pin load off the pointer logic.
  logic [6:0]   write_pointer_core;
  logic         read_pending;
  logic         read_arriving;
  logic [2:0]   ahead_count;
  // Packed: each entry has a clock gate of its own, and an unpacked array
  // written on several clocks reads as a memory that no tool maps to flops.
  logic [3:0][255:0] ahead;
  logic [2:0]   ahead_reserved;
  logic         reserved_full;
  logic [2:0]   reserved_up;
  logic [2:0]   reserved_down;
  logic         take_head;
  logic [2:0]   arrive_slot;

  assign reserved_full = ahead_reserved[2];
  assign reserved_up = ahead_reserved + 3'd1;
  assign reserved_down = ahead_reserved - 3'd1;
  assign ram_read = ~core_flush & (read_pointer != write_pointer_core) & ~reserved_full;
  assign beat_valid = ~core_flush & (ahead_count != 3'd0);
  assign two_beats = ~core_flush & ((ahead_count >= 3'd2) | ((ahead_count == 3'd1) & read_arriving));
  assign beat = ahead[0];
  assign take_head = beat_pop & beat_valid;
  assign arrive_slot = ahead_count - {2'd0, take_head};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer_core <= '0;
      read_pointer <= '0;
      ram_raddr <= '0;
      read_pending <= 1'b0;
      read_arriving <= 1'b0;
      ahead_count <= '0;
      ahead_reserved <= '0;
    end else if (core_flush) begin
      write_pointer_core <= '0;
      read_pointer <= '0;
      ram_raddr <= '0;
      read_pending <= 1'b0;
      read_arriving <= 1'b0;
      ahead_count <= '0;
      ahead_reserved <= '0;
    end else begin
      write_pointer_core <= write_pointer_sync;
      read_pointer <= read_pointer + {6'd0, ram_read};
      ram_raddr <= ram_raddr + {5'd0, ram_read};
      read_pending <= ram_read;
      read_arriving <= read_pending;
      ahead_count <= ahead_count + {2'd0, read_arriving} - {2'd0, take_head};
      // Flops held and reads in flight, so that the read decision is one
      // gate. The read and the pop arrive late and only pick a sum.
      if (ram_read && !take_head) begin
        ahead_reserved <= reserved_up;
      end else if (!ram_read && take_head) begin
        ahead_reserved <= reserved_down;
      end
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_ahead
    logic arrive_here;
    logic entry_load;
    logic entry_clk;

    assign arrive_here = read_arriving & (arrive_slot == 3'(entry));

    clock_gate u_gate (
      .clk        (core_clk),
      .enable     (entry_load),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    if (entry < 3) begin : g_shift
      assign entry_load = arrive_here | take_head;

      always_ff @(posedge entry_clk) begin
        if (arrive_here) begin
          ahead[entry] <= ram_rdata;
        end else begin
          ahead[entry] <= ahead[entry + 1];
        end
      end
    end else begin : g_last
      assign entry_load = arrive_here;

      always_ff @(posedge entry_clk) begin
        ahead[entry] <= ram_rdata;
      end
    end
  end

endmodule
