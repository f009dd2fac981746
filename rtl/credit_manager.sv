// Link credits in both directions
//
// Transmit credits are what we may still send to the host. They are loaded
// from the TX_CREDITS setting at link restart, fall as the packer commits
// packets and rise with the host's credit returns and with each xlate_done.
// Receive credits freed by the AFU collect in return counts until the packer
// takes them into a credit return slot.
module credit_manager (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_restart,
  input  logic        link_up,
  input  logic [31:0] rx_credits,
  input  logic [31:0] tx_credits,
  input  logic        credit_valid,
  input  logic [31:0] credit_return,
  input  logic [2:0]  xlate_credit,
  input  logic [2:0]  rsp_credit_now,
  input  logic [2:0]  cmd_credit_now,
  input  logic [3:0]  rsp_data_credit_now,
  input  logic [3:0]  cmd_data_credit_now,
  input  logic [1:0]  freed_cmd,
  input  logic [1:0]  freed_rsp,
  input  logic [1:0]  freed_cmd_data,
  input  logic [1:0]  freed_rsp_data,
  input  logic [5:0]  rsp_host_used,
  input  logic        used_cmd,
  input  logic        used_rsp,
  input  logic [1:0]  used_cmd_data,
  input  logic [1:0]  used_rsp_data,
  input  logic        return_taken,
  output logic [7:0]  tx_cmd_credits,
  output logic [7:0]  tx_rsp_credits,
  output logic [7:0]  tx_cmd_data_credits,
  output logic [7:0]  tx_rsp_data_credits,
  output logic        return_pending,
  output logic [31:0] return_counts,
  output logic [5:0]  rsp_owed
);

  // Saturating update: count - used + added, held between 0 and 255
  function automatic logic [7:0] update(input logic [7:0] count, input logic [7:0] used, input logic [8:0] added);
    logic [9:0] sum;
    sum = {2'b0, count} + {1'b0, added} - {2'b0, used};
    if (sum[9]) begin
      return 8'd0;
    end else if (sum[8]) begin
      return 8'hFF;
    end
    return sum[7:0];
  endfunction

  // Transmit credits
  logic [7:0] returned_cmd;
  logic [7:0] returned_rsp;
  logic [7:0] returned_cmd_data;
  logic [7:0] returned_rsp_data;

  assign returned_cmd = credit_valid ? credit_return[7:0] : 8'd0;
  assign returned_rsp = credit_valid ? credit_return[15:8] : 8'd0;
  assign returned_cmd_data = credit_valid ? credit_return[23:16] : 8'd0;
  assign returned_rsp_data = credit_valid ? credit_return[31:24] : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_cmd_credits <= '0;
      tx_rsp_credits <= '0;
      tx_cmd_data_credits <= '0;
      tx_rsp_data_credits <= '0;
    end else if (link_restart) begin
      tx_cmd_credits <= tx_credits[7:0];
      tx_rsp_credits <= tx_credits[15:8];
      tx_cmd_data_credits <= tx_credits[23:16];
      tx_rsp_data_credits <= tx_credits[31:24];
    end else if (link_up) begin
      tx_cmd_credits <= update(tx_cmd_credits, {7'd0, used_cmd}, {1'b0, returned_cmd} + {6'd0, xlate_credit});
      tx_rsp_credits <= update(tx_rsp_credits, {7'd0, used_rsp}, {1'b0, returned_rsp});
      tx_cmd_data_credits <= update(tx_cmd_data_credits, {6'd0, used_cmd_data}, {1'b0, returned_cmd_data});
      tx_rsp_data_credits <= update(tx_rsp_data_credits, {6'd0, used_rsp_data}, {1'b0, returned_rsp_data});
    end
  end

  // Receive credits to return. The packer copies return_counts in the cycle
  // of return_taken, so exactly that copy is taken off and this cycle's frees
  // are kept.
  logic [7:0] return_cmd;
  logic [7:0] return_rsp;
  logic [7:0] return_cmd_data;
  logic [7:0] return_rsp_data;
  logic [7:0] taken_cmd;
  logic [7:0] taken_rsp;
  logic [7:0] taken_cmd_data;
  logic [7:0] taken_rsp_data;

  assign taken_cmd = return_taken ? return_cmd : 8'd0;
  assign taken_rsp = return_taken ? return_rsp : 8'd0;
  assign taken_cmd_data = return_taken ? return_cmd_data : 8'd0;
  assign taken_rsp_data = return_taken ? return_rsp_data : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_cmd <= '0;
      return_rsp <= '0;
      return_cmd_data <= '0;
      return_rsp_data <= '0;
    end else if (link_restart || !link_up) begin
      return_cmd <= '0;
      return_rsp <= '0;
      return_cmd_data <= '0;
      return_rsp_data <= '0;
    end else begin
      return_cmd <= update(return_cmd, taken_cmd, {7'd0, freed_cmd} + {6'd0, cmd_credit_now});
      return_rsp <= update(return_rsp, taken_rsp, {7'd0, freed_rsp} + {6'd0, rsp_credit_now});
      return_cmd_data <= update(return_cmd_data, taken_cmd_data, {7'd0, freed_cmd_data} + {5'd0, cmd_data_credit_now});
      return_rsp_data <= update(return_rsp_data, taken_rsp_data, {7'd0, freed_rsp_data} + {5'd0, rsp_data_credit_now});
    end
  end

  assign return_counts = {return_rsp_data, return_cmd_data, return_rsp, return_cmd};
  assign return_pending = (return_counts != 32'd0);

  // Response entries the host may still fill: its starting credit less the
  // host responses now in the queue. This covers the credits it holds, the
  // returns pending and responses still on the link. One entry of the 32 is
  // never owed, so the tag tracker can always write a reissue response.
  logic [5:0] rsp_initial;
  logic [5:0] rsp_owed_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_initial <= '0;
    end else if (link_restart) begin
      rsp_initial <= (rx_credits[15:8] > 8'd31) ? 6'd31 : rx_credits[13:8];
    end
  end

  assign rsp_owed_sum = rsp_initial - rsp_host_used;
  assign rsp_owed = (rsp_host_used > rsp_initial) ? 6'd0 : rsp_owed_sum;

endmodule
