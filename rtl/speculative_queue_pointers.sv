// Pointers of a core-to-AFU queue with speculative writes
//
// The core writes behind a speculative pointer, and commit or rollback moves
// the committed pointer up to it or the write pointer back. The pointer that
// crosses to afu_clk follows the committed pointer by one entry per core
// cycle, because a Gray pointer that jumps several entries can be sampled
// torn. The AFU read pointer comes back in Gray code, and a freed pointer in
// the core steps after it one entry at a time so that every freed entry is
// seen once.
module speculative_queue_pointers #(
  parameter int ADDR_BITS = 5
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 core_check_rst_n,
  input  logic                 core_flush,
  input  logic                 afu_flush_seen,
  input  logic                 write,
  input  logic                 write_committed,
  input  logic                 commit,
  input  logic                 rollback,
  output logic                 write_enable,
  output logic [ADDR_BITS-1:0] write_addr,
  output logic                 overflow,
  output logic [ADDR_BITS:0]   used,
  output logic                 uncommitted,
  output logic                 freed,
  output logic [ADDR_BITS-1:0] freed_addr,
  output logic                 settled,

  input  logic                 afu_clk,
  input  logic                 afu_rst_n,
  input  logic                 afu_flush,
  output logic                 available,
  input  logic                 read,
  output logic [ADDR_BITS-1:0] read_addr
);

  localparam int PW = ADDR_BITS + 1;
  localparam logic [PW-1:0] ONE = PW'(1);

  logic [PW-1:0] write_pointer;
  logic [PW-1:0] committed_pointer;
  logic [PW-1:0] follow_pointer;
  logic [PW-1:0] freed_pointer;
  logic [PW-1:0] afu_read_core;
  logic [PW-1:0] follow_target;
  logic          full;
  logic          any_write;
  logic          accepted;
  logic          accepted_now;
  logic [PW-1:0] write_step;
  logic [PW-1:0] commit_step;

  // Speculative and committed pointers
  assign used = write_pointer - freed_pointer;
  assign full = used[ADDR_BITS];
  assign any_write = write | write_committed;
  assign accepted = any_write & ~full & ~core_flush;
  assign accepted_now = accepted & ~write;
  assign overflow = any_write & full & ~core_flush;
  assign write_enable = accepted;
  assign write_addr = write_pointer[ADDR_BITS-1:0];
  assign uncommitted = write_pointer != committed_pointer;
  assign write_step = {{ADDR_BITS{1'b0}}, accepted};
  assign commit_step = {{ADDR_BITS{1'b0}}, accepted_now};

  // A write in the cycle of a commit is committed with it, and a speculative
  // write in the cycle of a rollback is dropped.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      committed_pointer <= '0;
    end else if (core_flush) begin
      write_pointer <= '0;
      committed_pointer <= '0;
    end else begin
      if (rollback) begin
        write_pointer <= committed_pointer + commit_step;
      end else begin
        write_pointer <= write_pointer + write_step;
      end
      if (commit) begin
        committed_pointer <= write_pointer + write_step;
      end else begin
        committed_pointer <= committed_pointer + commit_step;
      end
    end
  end

  // One-step follower. During a flush it holds until the AFU side is seen in
  // flush, then walks on to zero while the AFU ignores it.
  assign follow_target = core_flush ? '0 : committed_pointer;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      follow_pointer <= '0;
    end else if ((!core_flush || afu_flush_seen) && follow_pointer != follow_target) begin
      follow_pointer <= follow_pointer + ONE;
    end
  end

  // Freed entries, one a cycle
  assign freed = ~core_flush & (freed_pointer != afu_read_core);
  assign freed_addr = freed_pointer[ADDR_BITS-1:0];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      freed_pointer <= '0;
    end else if (core_flush) begin
      freed_pointer <= afu_read_core;
    end else if (freed) begin
      freed_pointer <= freed_pointer + ONE;
    end
  end

  assign settled = (follow_pointer == '0) & (afu_read_core == '0);

  // A committed write never meets a speculative one or uncommitted entries
  assert property (@(posedge core_clk) disable iff (!core_check_rst_n) write_committed |-> !write && !uncommitted);
  assert property (@(posedge core_clk) disable iff (!core_check_rst_n) !(commit && rollback));

  // AFU side
  logic [PW-1:0] afu_write_pointer;
  logic [PW-1:0] afu_read_pointer;

  cdc_pointer #(.WIDTH(PW)) u_write_cross (
    .src_clk    (core_clk),
    .src_rst_n  (core_rst_n),
    .src_pointer(follow_pointer),
    .dst_clk    (afu_clk),
    .dst_rst_n  (afu_rst_n),
    .dst_pointer(afu_write_pointer)
  );

  assign available = ~afu_flush & (afu_read_pointer != afu_write_pointer);
  assign read_addr = afu_read_pointer[ADDR_BITS-1:0];

  always_ff @(posedge afu_clk) begin
    if (!afu_rst_n) begin
      afu_read_pointer <= '0;
    end else if (afu_flush) begin
      afu_read_pointer <= '0;
    end else if (read) begin
      afu_read_pointer <= afu_read_pointer + ONE;
    end
  end

  cdc_pointer #(.WIDTH(PW)) u_read_cross (
    .src_clk    (afu_clk),
    .src_rst_n  (afu_rst_n),
    .src_pointer(afu_read_pointer),
    .dst_clk    (core_clk),
    .dst_rst_n  (core_rst_n),
    .dst_pointer(afu_read_core)
  );

endmodule
