// ============================================================================
// flc_meta_down_queue.sv : ordered queue of this slice's down flits
// ============================================================================

module flc_meta_down_queue
  import flc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  slice_id,

  // up to two flits per cycle, a before b
  input  logic        push_a,
  input  logic [71:0] flit_a,
  input  logic        push_b,
  input  logic [71:0] flit_b,
  output logic [3:0]  count,

  output logic        dn_valid,
  output logic [79:0] dn_flit,
  input  logic        dn_ready,

  output logic        pop_writeback,
  output logic        pop_marker
);

  localparam int DEPTH = 8;

  // stored as {kind, entry, mask, fields, index}
  logic [71:0] slot [DEPTH];
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic        pop;
  logic [71:0] head;

  assign pop  = dn_valid && dn_ready;
  assign head = slot[read_ptr];

  always_ff @(posedge clk)
    if (!rst_n) begin
      write_ptr     <= 3'd0;
      read_ptr      <= 3'd0;
      count         <= 4'd0;
      pop_writeback <= 1'b0;
      pop_marker    <= 1'b0;
    end else begin
      write_ptr     <= write_ptr + 3'(push_a) + 3'(push_b);
      read_ptr      <= read_ptr + 3'(pop);
      count         <= count + 4'(push_a) + 4'(push_b) - 4'(pop);
      pop_writeback <= pop && (head[71:70] == KIND_WRITEBACK);
      pop_marker    <= pop && (head[71:70] == KIND_MARKER);
    end

  always_ff @(posedge clk) begin
    if (push_a)
      slot[write_ptr] <= flit_a;
    if (push_b)
      slot[write_ptr + 3'(push_a)] <= flit_b;
  end

  // flit assembly
  assign dn_valid = count != 4'd0;
  assign dn_flit  = {dn_valid, head[71:70], slice_id, head[69:0], 4'd0};

  // Registers power up in any state, and a partition's reset may arrive
  // a cycle late through the top's reset registers, so the checks wait
  // for the first reset. The flag exists in simulation only.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always_ff @(posedge clk)
    if (reset_seen && rst_n)
      assert (count + 4'(push_a) + 4'(push_b) <= 4'(DEPTH) + 4'(pop))
        else $error("down queue overflow");

endmodule
