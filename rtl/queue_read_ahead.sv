// Read-ahead head of a queue held in a two-cycle RAM
//
// Reads are issued ahead into a three-entry buffer, so the head can be taken
// every cycle although the RAM answers two cycles after a read. The head is a
// flop and holds until it is popped. Data in flight is dropped by flush.
module queue_read_ahead #(
  parameter int WIDTH = 46,
  parameter bit GATED = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             available,
  output logic             read,
  input  logic [WIDTH-1:0] rdata,
  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  input  logic             pop,
  input  logic             scan_en
);

  // Packed: each entry has a clock gate of its own, and an unpacked array
  // written on several clocks reads as a memory that no tool maps to flops.
  logic [2:0][WIDTH-1:0] entry;
  logic [1:0]       fill;
  logic [1:0]       in_flight;
  logic             take;
  logic             arrive;
  logic [2:0]       occupancy;
  logic [1:0]       kept;

  assign head_valid = fill != 2'd0;
  assign head = entry[0];
  assign take = pop & head_valid;
  assign arrive = in_flight[1];

  // Buffer space is reserved for every read in flight
  assign occupancy = {1'b0, fill} + {2'b0, in_flight[0]} + {2'b0, in_flight[1]};
  assign read = available & ~flush & ((occupancy <= 3'd2) | (take & (occupancy == 3'd3)));

  assign kept = fill - {1'b0, take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
      fill <= '0;
    end else if (flush) begin
      in_flight <= '0;
      fill <= '0;
    end else begin
      in_flight <= {in_flight[0], read};
      fill <= kept + {1'b0, arrive};
    end
  end

  // Shift down on a pop, append the arriving word behind the kept ones. The
  // head is reset so that the outputs are known from reset on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry[0] <= '0;
    end else if (take && fill > 2'd1) begin
      entry[0] <= entry[1];
    end else if (arrive && kept == 2'd0) begin
      entry[0] <= rdata;
    end
  end

  // The two entries behind the head load only while the queue backs up. On
  // core_clk each has a clock gate; the afu_clk tree has no room for their
  // delay.
  logic entry1_shift;
  logic entry1_load;
  logic entry2_load;

  assign entry1_shift = take & (fill > 2'd2);
  assign entry1_load = entry1_shift | (arrive & (kept == 2'd1));
  assign entry2_load = arrive & (kept == 2'd2);

  if (GATED) begin : g_gated
    logic entry1_clk;
    logic entry2_clk;

    clock_gate u_gate_entry1 (
      .clk        (clk),
      .enable     (entry1_load),
      .test_enable(scan_en),
      .gated_clk  (entry1_clk)
    );

    clock_gate u_gate_entry2 (
      .clk        (clk),
      .enable     (entry2_load),
      .test_enable(scan_en),
      .gated_clk  (entry2_clk)
    );

    always_ff @(posedge entry1_clk) begin
      if (entry1_shift) begin
        entry[1] <= entry[2];
      end else begin
        entry[1] <= rdata;
      end
    end

    always_ff @(posedge entry2_clk) begin
      entry[2] <= rdata;
    end
  end else begin : g_free
    always_ff @(posedge clk) begin
      if (entry1_shift) begin
        entry[1] <= entry[2];
      end else if (entry1_load) begin
        entry[1] <= rdata;
      end
    end

    always_ff @(posedge clk) begin
      if (entry2_load) begin
        entry[2] <= rdata;
      end
    end
  end

endmodule
