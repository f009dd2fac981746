// Receive data steer: data beats into the data carriers with their owner
//
// The owner list of the latest control flit, or the committed one sent again
// after a rollback, names the owner of each data flit of the run and the flits
// to drop. Duplicates are dropped silently, flits beyond the list are dropped
// as host errors, and every written beat is speculative like the slot writes.
module rx_data_steer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         check_rst_n,
  input  logic         link_up,
  input  logic         owner_valid,
  input  logic [3:0]   owner_count,
  input  logic [7:0]   owner_bits,
  input  logic [7:0]   owner_drop,
  input  logic         data_valid,
  input  logic [255:0] data_beat,
  input  logic         data_last,
  input  logic         data_drop,
  input  logic         span_flush,
  output logic         write,
  output logic         owner,
  output logic [255:0] wdata,
  output logic         host_error
);

  logic [3:0] list_count;
  logic [7:0] list_bits;
  logic [7:0] list_drop;
  logic [3:0] position;
  logic [2:0] index;
  logic       claimed;
  logic       counted;

  assign index = position[2:0];
  assign claimed = position < list_count;
  assign counted = data_valid & ~data_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_count <= '0;
      list_bits <= '0;
      list_drop <= '0;
      position <= '0;
    end else if (owner_valid) begin
      list_count <= owner_count;
      list_bits <= owner_bits;
      list_drop <= owner_drop;
      position <= '0;
    end else if (span_flush) begin
      list_count <= '0;
      position <= '0;
    end else if (counted && data_last && position != 4'hF) begin
      position <= position + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write <= 1'b0;
      owner <= 1'b0;
      host_error <= 1'b0;
    end else begin
      write <= counted & claimed & ~list_drop[index] & ~owner_valid & ~span_flush;
      owner <= list_bits[index];
      host_error <= counted & data_last & ~claimed & ~owner_valid & ~span_flush;
    end
  end

  always_ff @(posedge clk) begin
    wdata <= data_beat;
  end

  // A list never arrives together with a data beat
  assert property (@(posedge clk) disable iff (!check_rst_n) !(owner_valid && data_valid));

endmodule
