// ============================================================================
// flc_evict_egress.sv : eviction output registers and metadata update
// ============================================================================

module flc_evict_egress
  import flc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // packed beats from the packer
  input  logic                  drain_valid,
  output logic                  drain_ready,
  input  logic [BEAT_W-1:0]     drain_data,
  input  logic [ADDR_W-1:0]     drain_addr,
  input  logic [SIZE_W-1:0]     drain_size,
  input  logic [1:0]            drain_mode,
  input  logic [2:0]            drain_width,
  input  logic                  drain_last,

  output logic                  evict_out_valid,
  input  logic                  evict_out_ready,
  output logic [ADDR_W-1:0]     evict_out_addr,
  output logic [SIZE_W-1:0]     evict_out_size,
  output logic [BEAT_W-1:0]     evict_out_data,

  output logic                  md_valid,
  input  logic                  md_ready,
  output logic [ADDR_W-1:0]     md_addr,
  output logic [SIZE_W-1:0]     md_size,
  output logic [1:0]            md_mode,
  output logic [2:0]            md_width,
  output logic                  md_tail,

  output logic                  stat_compressed,
  output logic                  stat_raw
);

  typedef struct packed {
    logic [ADDR_W-1:0] addr;
    logic [SIZE_W-1:0] size;
    logic [1:0]        mode;
    logic [2:0]        width;
  } update_t;

  // ==========================================================================
  // Output registers
  // ==========================================================================

  logic                  out_last;
  logic [1:0]            out_mode;
  logic [2:0]            out_width;
  logic                  out_take;
  logic                  load;
  logic                  line_sent;
  logic                  update_room;
  logic                  tail_valid;

  // A last beat goes out only when its metadata update has a queue entry.
  assign update_room = !(md_valid & (tail_valid | (evict_out_valid & out_last)));
  assign out_take    = !evict_out_valid | evict_out_ready;
  assign drain_ready = out_take & (!drain_last | update_room);
  assign load        = drain_valid & drain_ready;
  assign line_sent   = evict_out_valid & evict_out_ready & out_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      evict_out_valid <= 1'b0;
    else if (out_take)
      evict_out_valid <= drain_valid & drain_ready;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      evict_out_data <= drain_data;
      evict_out_addr <= drain_addr;
      evict_out_size <= drain_size;
      out_mode       <= drain_mode;
      out_width      <= drain_width;
      out_last       <= drain_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_compressed <= 1'b0;
      stat_raw        <= 1'b0;
    end else begin
      stat_compressed <= line_sent & (out_mode != MODE_RAW);
      stat_raw        <= line_sent & (out_mode == MODE_RAW);
    end
  end

  // ==========================================================================
  // Metadata update queue, two entries
  // ==========================================================================

  update_t               head;
  update_t               tail;
  update_t               sent;
  logic                  pop;

  assign sent = '{addr: evict_out_addr, size: evict_out_size, mode: out_mode, width: out_width};
  assign pop  = md_valid & md_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      md_valid   <= 1'b0;
      tail_valid <= 1'b0;
    end else if (!md_valid || pop) begin
      md_valid   <= tail_valid | line_sent;
      tail_valid <= tail_valid & line_sent;
    end else if (line_sent) begin
      tail_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!md_valid || pop) begin
      if (tail_valid)
        head <= tail;
      else
        head <= sent;
      if (tail_valid && line_sent)
        tail <= sent;
    end else if (line_sent) begin
      tail <= sent;
    end
  end

  assign md_addr  = head.addr;
  assign md_size  = head.size;
  assign md_mode  = head.mode;
  assign md_width = head.width;
  assign md_tail  = tail_valid;

endmodule
