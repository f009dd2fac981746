// Two-flop synchronizer for simulation only: a changed input bit may reach
// the first flop one destination edge late
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] previous;

  initial begin
    inject_pkg::configure();
    inject_pkg::instances++;
  end

  // A bit that changed since the last edge resolves to its old or its new
  // value, drawn per bit and per change. The old value is the one sampled at
  // the last edge, so no change is held back by more than one edge.
  always_ff @(posedge clk) begin
    previous <= d;
    if (!rst_n) begin
      meta <= '0;
      q <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if (d[i] !== previous[i] && inject_pkg::delay_change()) begin
          meta[i] <= previous[i];
        end else begin
          meta[i] <= d[i];
        end
      end
      q <= meta;
    end
  end

  final begin
    inject_pkg::instances--;
    if (inject_pkg::instances == 0) begin
      $display("INJECT delayed changes: %0d of %0d", inject_pkg::delayed, inject_pkg::changes);
    end
  end

endmodule
