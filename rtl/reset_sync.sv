// Reset synchronizer: asynchronous assertion, release on the second clock edge
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic meta;
  logic held;

  // These are the only flops of the design with an asynchronous reset
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Held inactive in scan so that the shift clocks every flop
  assign rst_n = held | scan_mode;

endmodule
