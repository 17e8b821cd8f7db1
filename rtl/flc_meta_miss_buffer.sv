// ============================================================================
// flc_meta_miss_buffer.sv : four waiting reads with written-line masks
// ============================================================================

module flc_meta_miss_buffer
  import flc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // pipeline commit
  input  logic         cm_valid,
  input  logic [1:0]   cm_kind,
  input  logic [1:0]   cm_index,
  input  logic [25:0]  cm_addr,
  input  logic [3:0]   cm_mask,
  input  logic [4:0]   cm_size,

  // eviction in P2
  input  logic         ev_valid,
  input  logic [25:0]  ev_addr,

  input  logic         replay_take,
  input  logic         answer_take,

  output logic [2:0]   idle_count,
  output logic [2:0]   wait_count,
  output logic [2:0]   used,
  output logic [1:0]   alloc_index,
  output logic         replay_req,
  output logic [1:0]   replay_index,
  output logic         answer_valid,
  output logic [25:0]  answer_addr,
  output logic [4:0]   answer_size,
  output logic [103:0] addr_all,
  output logic [15:0]  mask_all
);

  localparam logic [1:0] CM_ALLOC  = 2'd0;
  localparam logic [1:0] CM_WAIT   = 2'd1;
  localparam logic [1:0] CM_ANSWER = 2'd2;
  localparam logic [1:0] CM_REPLAY = 2'd3;

  localparam logic [2:0] ST_IDLE   = 3'd0;
  localparam logic [2:0] ST_WAIT   = 3'd1;
  localparam logic [2:0] ST_REPLAY = 3'd2;
  localparam logic [2:0] ST_LOOKUP = 3'd3;
  localparam logic [2:0] ST_ANSWER = 3'd4;

  logic [2:0]  state [4];
  logic [25:0] addr  [4];
  logic [3:0]  mask  [4];
  logic [4:0]  size  [4];

  logic [1:0]  answer_index;
  logic [3:0]  is_idle;
  logic [3:0]  is_wait;
  logic [3:0]  is_replay;
  logic [3:0]  is_answer;

  // ==========================================================================
  // Status and selection
  // ==========================================================================

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      is_idle[e]   = state[e] == ST_IDLE;
      is_wait[e]   = state[e] == ST_WAIT;
      is_replay[e] = state[e] == ST_REPLAY;
      is_answer[e] = state[e] == ST_ANSWER;
    end

    idle_count = 3'(is_idle[0]) + 3'(is_idle[1]) + 3'(is_idle[2]) + 3'(is_idle[3]);
    wait_count = 3'(is_wait[0]) + 3'(is_wait[1]) + 3'(is_wait[2]) + 3'(is_wait[3]);
    used       = 3'd4 - idle_count;

    alloc_index = 2'd0;
    for (int e = 3; e >= 0; e--)
      if (is_idle[e])
        alloc_index = 2'(e);

    replay_index = 2'd0;
    for (int e = 3; e >= 0; e--)
      if (is_replay[e])
        replay_index = 2'(e);

    answer_index = 2'd0;
    for (int e = 3; e >= 0; e--)
      if (is_answer[e])
        answer_index = 2'(e);

    replay_req   = |is_replay;
    answer_valid = |is_answer;
    answer_addr  = addr[answer_index];
    answer_size  = size[answer_index];

    for (int e = 0; e < 4; e++) begin
      addr_all[26*e +: 26] = addr[e];
      mask_all[4*e +: 4]   = mask[e];
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [3:0] ev_bit;
  logic [3:0] cm_target;
  logic       cm_same_entry;

  always_comb begin
    ev_bit        = 4'd1 << ev_addr[1:0];
    cm_same_entry = ev_valid && (ev_addr[25:2] == cm_addr[25:2]);
    for (int e = 0; e < 4; e++)
      cm_target[e] = cm_valid && ((cm_kind == CM_ALLOC) ? (alloc_index == 2'(e)) : (cm_index == 2'(e)));
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      for (int e = 0; e < 4; e++)
        state[e] <= ST_IDLE;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (cm_target[e]) begin
          case (cm_kind)
            CM_ALLOC  : state[e] <= ST_WAIT;
            CM_WAIT   : state[e] <= ST_WAIT;
            CM_ANSWER : state[e] <= ST_ANSWER;
            CM_REPLAY : state[e] <= ST_REPLAY;
            default   : state[e] <= ST_IDLE;
          endcase
        end else if (replay_take && (replay_index == 2'(e))) begin
          state[e] <= ST_LOOKUP;
        end else if (answer_take && (answer_index == 2'(e))) begin
          state[e] <= ST_IDLE;
        end
      end
    end

  // A new miss starts its mask with the entry's dirty lines, because memory
  // is older than the cache for them until their write-back.
  always_ff @(posedge clk)
    for (int e = 0; e < 4; e++) begin
      if (cm_target[e] && ((cm_kind == CM_ALLOC) || (cm_kind == CM_WAIT))) begin
        addr[e] <= cm_addr;
        mask[e] <= cm_mask | (cm_same_entry ? ev_bit : 4'd0);
      end else if (ev_valid && is_wait[e] && (addr[e][25:2] == ev_addr[25:2])) begin
        mask[e] <= mask[e] | ev_bit;
      end
      if (cm_target[e] && (cm_kind == CM_ANSWER))
        size[e] <= cm_size;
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
    if (reset_seen && rst_n && cm_valid && (cm_kind == CM_ALLOC))
      assert (|is_idle)
        else $error("miss buffer full at allocation");

endmodule
