// Queue pointer crossing without Gray code, to show that the bench catches a torn pointer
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

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_sync;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      count <= '0;
    end else begin
      count <= src_pointer;
    end
  end

  sync_2ff #(.WIDTH(WIDTH)) u_sync (
    .clk  (dst_clk),
    .rst_n(dst_rst_n),
    .d    (count),
    .q    (count_sync)
  );

  assign dst_pointer = count_sync;

endmodule
