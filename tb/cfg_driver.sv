// Four-phase requester on the configuration port
module cfg_driver
  import bench_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        req,
  output logic        write,
  output logic [7:0]  addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  real drive_delay_ns = 1.0;
  int accesses = 0;
  int abandoned = 0;
  bit busy = 0;

  initial begin
    req = 0;
    write = 0;
    addr = '0;
    wdata = '0;
  end

  // Returns 0 when the access is lost to a reset or times out
  task automatic access(input bit is_write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] result, output bit ok, input bit first_edge = 0);
    int cycles;
    ok = 0;
    result = '0;
    while (busy) begin
      @(posedge reg_clk);
    end
    busy = 1;
    if (!first_edge) begin
      @(posedge reg_clk);
    end
    #(drive_delay_ns);
    write = is_write;
    addr = address;
    wdata = data;
    req = 1'b1;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (ack !== 1'b1 && cycles < 2000 && reg_rst_n);
    if (ack === 1'b1) begin
      result = rdata;
      ok = 1;
    end else if (!reg_rst_n) begin
      abandoned++;
    end
    #(drive_delay_ns);
    req = 1'b0;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (ack !== 1'b0 && cycles < 2000);
    if (ack !== 1'b0) begin
      ok = 0;
    end
    accesses++;
    busy = 0;
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] result);
    bit ok;
    access(0, address, 32'h0, result, ok);
    check(ok, $sformatf("cfg: read of %02h did not complete", address));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit ok;
    access(1, address, data, unused, ok);
    check(ok, $sformatf("cfg: write of %02h did not complete", address));
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] value;
    read(address, value);
    check((value & mask) === (expected & mask),
          $sformatf("cfg: register %02h reads %08h, expected %08h (mask %08h)", address, value, expected, mask));
  endtask

endmodule
