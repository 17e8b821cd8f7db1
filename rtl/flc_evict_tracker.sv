// ============================================================================
// flc_evict_tracker.sv : lines evicted but not yet in the metadata
// ============================================================================

module flc_evict_tracker
  import flc_pkg::*;
#(
  parameter int DEPTH = 40
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [25:0]      push_addr,
  input  logic             pop,
  output logic             full,

  // lookup of one read address
  input  logic [25:0]      look_addr,
  output logic [DEPTH-1:0] look_match,
  output logic [DEPTH-1:0] pop_vector
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [25:0]      addr [DEPTH];
  logic [DEPTH-1:0] valid;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   count;
  logic [PTR_W:0]   count_next;

  // ==========================================================================
  // Order of entry
  // ==========================================================================

  assign count_next = count + (PTR_W+1)'(push) - (PTR_W+1)'(pop);

  always_ff @(posedge clk)
    if (!rst_n) begin
      valid     <= '0;
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      full      <= 1'b0;
    end else begin
      count <= count_next;
      full  <= count_next == (PTR_W+1)'(DEPTH);
      if (push) begin
        valid[write_ptr] <= 1'b1;
        write_ptr        <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        valid[read_ptr] <= 1'b0;
        read_ptr        <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
    end

  always_ff @(posedge clk)
    if (push)
      addr[write_ptr] <= push_addr;

  // ==========================================================================
  // Compare
  // ==========================================================================

  // The slot that pops this cycle is left out, so a read registered now
  // never waits on an eviction whose metadata is already written. The slot
  // being pushed is compared on its incoming address, so a read taken with
  // the eviction's first beat still waits for it.
  always_comb
    for (int i = 0; i < DEPTH; i++) begin
      pop_vector[i] = pop && (read_ptr == PTR_W'(i));
      look_match[i] = (valid[i] && !pop_vector[i] && (addr[i] == look_addr))
                   || (push && (write_ptr == PTR_W'(i)) && (push_addr == look_addr));
    end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Registers power up in any state, and a partition's reset may arrive
  // a cycle late through the top's reset registers, so the checks wait
  // for the first reset. The flag exists in simulation only.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always_ff @(posedge clk)
    if (reset_seen && rst_n) begin
      assert (!(push && full && !pop))
        else $error("eviction tracker overflow");
      assert (!(pop && (count == '0)))
        else $error("eviction tracker underflow");
    end

endmodule
