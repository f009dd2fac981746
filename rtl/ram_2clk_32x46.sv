// Two-clock register file 32 x 46 with read data registered at the macro pins
module ram_2clk_32x46 (
  input  logic        wclk,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata
);

  logic [45:0] macro_rdata;

  fakeregfile_32x46 u_macro (
    .wclk     (wclk),
    .wen_in   (wen),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in ({46{1'b1}}),
    .rclk     (rclk),
    .ren_in   (ren),
    .raddr_in (raddr),
    .rdata_out(macro_rdata)
  );

  // The macro output settles late in the cycle, so nothing but this flop loads it
  always_ff @(posedge rclk) begin
    rdata <= macro_rdata;
  end

endmodule
