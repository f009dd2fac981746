// Queue pointer crossing in Gray code
module cdc_pointer #(
  parameter int WIDTH = 6
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_pointer,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_pointer
);

  // The source pointer must step by at most one per source cycle, so that
  // exactly one bit of the Gray register changes at a time.
  logic [WIDTH-1:0] gray;
  logic [WIDTH-1:0] gray_sync;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      gray <= '0;
    end else begin
      gray <= src_pointer ^ (src_pointer >> 1);
    end
  end

  sync_2ff #(.WIDTH(WIDTH)) u_sync (
    .clk  (dst_clk),
    .rst_n(dst_rst_n),
    .d    (gray),
    .q    (gray_sync)
  );

  // Gray to binary
  always_comb begin
    dst_pointer[WIDTH-1] = gray_sync[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      dst_pointer[i] = dst_pointer[i+1] ^ gray_sync[i];
    end
  end

endmodule
