// ============================================================================
// flc_meta_pipe.sv : metadata arbiter and read-modify-write pipeline
// ============================================================================

module flc_meta_pipe
  import flc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // eviction updates
  input  logic         md_valid,
  output logic         md_ready,
  input  logic [25:0]  md_addr,
  input  logic [4:0]   md_size,
  input  logic [1:0]   md_mode,
  input  logic [2:0]   md_width,
  input  logic         md_tail,

  // fills for this slice
  input  logic         up_valid,
  input  logic [79:0]  up_flit,
  output logic         up_ready,

  // read head
  input  logic         head_valid,
  input  logic [25:0]  head_addr,
  input  logic         head_blocked,
  output logic         head_take,

  // sequencer
  input  logic         hold,
  input  logic         zero_req,
  input  logic [7:0]   zero_set,
  output logic         zero_take,
  input  logic         flush_req,
  input  logic [7:0]   flush_set,
  output logic         flush_take,
  input  logic         marker_req,
  output logic         marker_take,
  output logic         pipe_empty,
  output logic [1:0]   evict_queued,
  output logic         evict_take,
  input  logic         evict_first,

  // miss buffer
  input  logic [2:0]   mb_idle_count,
  input  logic [2:0]   mb_wait_count,
  input  logic         mb_replay_req,
  input  logic [1:0]   mb_replay_index,
  output logic         mb_replay_take,
  input  logic [103:0] mb_addr_all,
  input  logic [15:0]  mb_mask_all,
  input  logic [1:0]   mb_alloc_index,
  output logic         ev_valid,
  output logic [25:0]  ev_addr,
  output logic         cm_valid,
  output logic [1:0]   cm_kind,
  output logic [1:0]   cm_index,
  output logic [25:0]  cm_addr,
  output logic [3:0]   cm_mask,
  output logic [4:0]   cm_size,

  // down queue
  input  logic [3:0]   dq_count,
  input  logic         dq_pop,
  output logic         dq_push_a,
  output logic [71:0]  dq_flit_a,
  output logic         dq_push_b,
  output logic [71:0]  dq_flit_b,

  // hit queue
  input  logic [2:0]   hq_count,
  output logic         hq_push,
  output logic [25:0]  hq_addr,
  output logic [4:0]   hq_size,

  output logic         trk_pop,

  // ways
  output logic [1:0]   ram_ce,
  output logic [1:0]   ram_we,
  output logic [7:0]   ram_addr,
  output logic [63:0]  ram_wdata0,
  output logic [63:0]  ram_wdata1,
  input  logic [63:0]  ram_rdata0,
  input  logic [63:0]  ram_rdata1,

  // replacement bits
  output logic [7:0]   lru_rd_set,
  input  logic         lru_rd_bit,
  output logic         lru_we,
  output logic [7:0]   lru_wr_set,
  output logic         lru_wr_bit,

  output logic         stat_hit,
  output logic         stat_miss
);

  // ==========================================================================
  // Operation codes
  // ==========================================================================

  localparam logic [2:0] OP_READ   = 3'd0;
  localparam logic [2:0] OP_EVICT  = 3'd1;
  localparam logic [2:0] OP_FILL   = 3'd2;
  localparam logic [2:0] OP_FLUSH  = 3'd3;
  localparam logic [2:0] OP_ZERO   = 3'd4;
  localparam logic [2:0] OP_MARKER = 3'd5;

  localparam logic [1:0] CM_ALLOC  = 2'd0;
  localparam logic [1:0] CM_WAIT   = 2'd1;
  localparam logic [1:0] CM_ANSWER = 2'd2;
  localparam logic [1:0] CM_REPLAY = 2'd3;

  // Down-queue slots an operation may fill. A read claims two: its miss and
  // the write-back slot that its miss-buffer entry keeps until the fill.
  function automatic logic [1:0] down_need(input logic valid, input logic [2:0] op);
    if (!valid)
      return 2'd0;
    case (op)
      OP_READ   : return 2'd2;
      OP_FLUSH  : return 2'd2;
      OP_EVICT  : return 2'd1;
      OP_MARKER : return 2'd1;
      default   : return 2'd0;
    endcase
  endfunction

  function automatic logic writes_ram(input logic [2:0] op);
    return (op == OP_EVICT) || (op == OP_FILL) || (op == OP_FLUSH) || (op == OP_ZERO);
  endfunction

  function automatic logic reads_ram(input logic [2:0] op);
    return (op == OP_READ) || (op == OP_EVICT) || (op == OP_FILL) || (op == OP_FLUSH);
  endfunction

  function automatic logic new_read(input logic valid, input logic [2:0] op, input logic replay);
    return valid && (op == OP_READ) && !replay;
  endfunction

  function automatic logic [71:0] queue_flit(input logic [1:0]  kind,
                                             input logic [23:0] entry,
                                             input logic [3:0]  mask,
                                             input logic [39:0] fields,
                                             input logic [1:0]  index);
    return {kind, entry, mask, fields, index};
  endfunction

  // Memory field low bits {width, mode, size}, all zero for a raw line
  function automatic logic [9:0] memory_to_field(input logic [9:0] raw);
    if (raw == 10'd0)
      return {5'd16, MODE_RAW, 3'd0};
    return {raw[4:0], raw[6:5], raw[9:7]};
  endfunction

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic        decide_evict;
  logic        decide_fill;
  logic        decide_flush;
  logic        decide_marker;
  logic        decide_replay;
  logic        decide_read;
  logic        decide_zero;

  // eviction update
  logic        md_held;
  logic        md_held_next;
  logic [25:0] md_held_addr;
  logic [9:0]  md_held_field;

  assign md_held_next = (md_valid && md_ready) || (md_held && !decide_evict);

  always_ff @(posedge clk)
    if (!rst_n) begin
      md_held  <= 1'b0;
      md_ready <= 1'b0;
    end else begin
      md_held  <= md_held_next;
      md_ready <= !md_held_next;
    end

  always_ff @(posedge clk)
    if (md_valid && md_ready) begin
      md_held_addr  <= md_addr;
      md_held_field <= {md_size, md_mode, md_width};
    end

  // fill, held until its install commits
  logic        fill_held;
  logic        fill_held_next;
  logic        fill_issued;
  logic        fill_done;
  logic [23:0] fill_entry;
  logic [1:0]  fill_index;
  logic [39:0] fill_fields;

  logic        p3_valid;
  logic [2:0]  p3_type;

  assign fill_done      = p3_valid && (p3_type == OP_FILL);
  assign fill_held_next = (up_valid && up_ready) || (fill_held && !fill_done);

  always_ff @(posedge clk)
    if (!rst_n) begin
      fill_held   <= 1'b0;
      fill_issued <= 1'b0;
      up_ready    <= 1'b0;
    end else begin
      fill_held   <= fill_held_next;
      up_ready    <= !fill_held_next;
      if (fill_done)
        fill_issued <= 1'b0;
      else if (decide_fill)
        fill_issued <= 1'b1;
    end

  always_ff @(posedge clk)
    if (up_valid && up_ready) begin
      fill_entry <= up_flit[FLIT_ENTRY_LSB +: ENTRY_W];
      fill_index <= up_flit[FLIT_MB_LSB +: MB_IDX_W];
      for (int i = 0; i < 4; i++)
        fill_fields[10*i +: 10] <= memory_to_field(up_flit[FLIT_FIELDS_LSB + 10*i +: 10]);
    end

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  logic        p0_valid;
  logic [2:0]  p0_type;
  logic [25:0] p0_addr;
  logic [9:0]  p0_field;
  logic        p0_replay;
  logic [1:0]  p0_index;

  logic        p1_valid;
  logic [2:0]  p1_type;
  logic [25:0] p1_addr;
  logic [9:0]  p1_field;
  logic        p1_replay;
  logic [1:0]  p1_index;

  logic        p2_valid;
  logic [2:0]  p2_type;
  logic [25:0] p2_addr;
  logic [9:0]  p2_field;
  logic        p2_replay;
  logic [1:0]  p2_index;

  logic [25:0] p3_addr;
  logic        p3_replay;
  logic [1:0]  p3_index;

  logic [4:0]  claimed;
  logic [4:0]  claimed_next;
  logic [2:0]  reads_in_flight;
  logic [2:0]  reads_in_flight_next;
  logic [1:0]  decided_need;
  logic        wait_gain;
  logic        room_one;
  logic        room_two;
  logic        mb_room;
  logic        hq_room;
  logic        ram_busy;
  logic        decide_any;
  logic        lower_wait;
  logic        lower_take;
  logic [5:0]  lower_age;
  logic        evict_defer;

  always_comb begin
    room_one = claimed <= 5'd7;
    room_two = claimed <= 5'd6;
    mb_room  = mb_idle_count > reads_in_flight;
    hq_room  = (4'(hq_count) + 4'(reads_in_flight)) < 4'd4;

    // a lookup reads in the cycle after it is chosen, when the op now in P2 writes
    ram_busy = p2_valid && writes_ram(p2_type);

    decide_zero   = 1'b0;
    decide_fill   = 1'b0;
    decide_evict  = 1'b0;
    decide_marker = 1'b0;
    decide_flush  = 1'b0;
    decide_replay = 1'b0;
    decide_read   = 1'b0;

    // fills, evictions, flush work, then reads
    if (hold)
      decide_zero = zero_req;
    else if (fill_held && !fill_issued && !ram_busy)
      decide_fill = 1'b1;
    else if (md_held && room_one && !ram_busy && (!evict_defer || evict_first))
      decide_evict = 1'b1;
    else if (marker_req && room_one)
      decide_marker = 1'b1;
    else if (flush_req && room_two && !ram_busy)
      decide_flush = 1'b1;
    else if (mb_replay_req && room_two && !ram_busy)
      decide_replay = 1'b1;
    else if (head_valid && !head_blocked && room_two && mb_room && hq_room && !ram_busy)
      decide_read = 1'b1;

    decide_any = decide_zero || decide_fill || decide_evict || decide_marker
              || decide_flush || decide_replay || decide_read;
  end

  // Eviction updates are held back once a marker, flush step, re-lookup or
  // read has waited 64 cycles for them, until one of those is chosen.
  // Otherwise a steady stream of evictions takes every down-queue slot
  // that frees. The updates that a flush command waits for (evict_first,
  // at most three) are not held back. A read counts only while nothing but slots and priority
  // holds it, so an eviction it waits on is never held back.
  assign lower_wait = marker_req || flush_req || mb_replay_req
                   || (head_valid && !head_blocked && mb_room && hq_room);
  assign lower_take = decide_marker || decide_flush || decide_replay || decide_read;

  always_ff @(posedge clk)
    if (!rst_n || !lower_wait || lower_take) begin
      lower_age   <= 6'd0;
      evict_defer <= 1'b0;
    end else begin
      lower_age <= lower_age + 6'd1;
      if (lower_age == 6'd63)
        evict_defer <= 1'b1;
    end

  // Down-queue slots held by queued flits, waiting misses and ops in flight.
  // Kept as a register so the arbiter compares a count instead of adding.
  always_comb begin
    decided_need = 2'd0;
    if (decide_read || decide_replay || decide_flush)
      decided_need = 2'd2;
    else if (decide_evict || decide_marker)
      decided_need = 2'd1;

    wait_gain = cm_valid && ((cm_kind == CM_ALLOC) || (cm_kind == CM_WAIT));

    claimed_next = claimed + 5'(decided_need) - 5'(down_need(p3_valid, p3_type))
                 + 5'(dq_push_a) + 5'(dq_push_b) + 5'(wait_gain) - 5'(fill_done) - 5'(dq_pop);

    reads_in_flight_next = reads_in_flight + 3'(decide_read) - 3'(new_read(p3_valid, p3_type, p3_replay));
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      claimed         <= 5'd0;
      reads_in_flight <= 3'd0;
    end else begin
      claimed         <= claimed_next;
      reads_in_flight <= reads_in_flight_next;
    end

  // Eviction updates queued here and in the egress queue, at most three:
  // the held one, the egress head (md_valid) and the one behind it.
  assign evict_queued = 2'(md_held) + 2'(md_valid) + 2'(md_tail);
  assign evict_take   = decide_evict;

  assign zero_take      = decide_zero;
  assign flush_take     = decide_flush;
  assign marker_take    = decide_marker;
  assign mb_replay_take = decide_replay;
  assign head_take      = decide_read;

  // ==========================================================================
  // P0 : ways read
  // ==========================================================================

  always_ff @(posedge clk)
    if (!rst_n)
      p0_valid <= 1'b0;
    else
      p0_valid <= decide_any;

  always_ff @(posedge clk)
    if (decide_any) begin
      p0_replay <= decide_replay;
      p0_field  <= md_held_field;
      p0_index  <= decide_replay ? mb_replay_index : fill_index;
      if (decide_zero) begin
        p0_type <= OP_ZERO;
        p0_addr <= {16'd0, zero_set, 2'd0};
      end else if (decide_fill) begin
        p0_type <= OP_FILL;
        p0_addr <= {fill_entry, 2'd0};
      end else if (decide_evict) begin
        p0_type <= OP_EVICT;
        p0_addr <= md_held_addr;
      end else if (decide_marker) begin
        p0_type <= OP_MARKER;
        p0_addr <= 26'd0;
      end else if (decide_flush) begin
        p0_type <= OP_FLUSH;
        p0_addr <= {16'd0, flush_set, 2'd0};
      end else if (decide_replay) begin
        p0_type <= OP_READ;
        p0_addr <= mb_addr_all[26*mb_replay_index +: 26];
      end else begin
        p0_type <= OP_READ;
        p0_addr <= head_addr;
      end
    end

  // ==========================================================================
  // P1 : way words out, replacement bit read
  // ==========================================================================

  logic        p2_fwd3;
  logic        p2_fwd4;
  logic [63:0] p2_rdata0;
  logic [63:0] p2_rdata1;
  logic        p2_lru;
  logic [7:0]  p3_set;

  always_ff @(posedge clk)
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
    end else begin
      p1_valid <= p0_valid;
      p2_valid <= p1_valid;
    end

  always_ff @(posedge clk) begin
    p1_type   <= p0_type;
    p1_addr   <= p0_addr;
    p1_field  <= p0_field;
    p1_replay <= p0_replay;
    p1_index  <= p0_index;
  end

  assign lru_rd_set = p1_addr[9:2];

  // Same-set matches against the ops that will sit in P3 and P4 when this
  // one reaches P2, taken here so that P2 only selects.
  always_ff @(posedge clk) begin
    p2_type   <= p1_type;
    p2_addr   <= p1_addr;
    p2_field  <= p1_field;
    p2_replay <= p1_replay;
    p2_index  <= p1_index;
    p2_fwd3   <= p2_valid && (p1_addr[9:2] == p2_addr[9:2]);
    p2_fwd4   <= p3_valid && (p1_addr[9:2] == p3_set);
    p2_lru    <= lru_rd_bit;
  end

  always_ff @(posedge clk)
    if (p1_valid && reads_ram(p1_type)) begin
      p2_rdata0 <= ram_rdata0;
      p2_rdata1 <= ram_rdata1;
    end

  // ==========================================================================
  // P2 : forward, compare, merge
  // ==========================================================================

  logic [1:0]  p3_we;
  logic [63:0] p3_wdata0;
  logic [63:0] p3_wdata1;
  logic        p3_lru_we;
  logic        p3_lru_bit;
  logic [1:0]  p4_we;
  logic [63:0] p4_wdata0;
  logic [63:0] p4_wdata1;
  logic        p4_lru_we;
  logic        p4_lru_bit;

  logic [63:0] word0;
  logic [63:0] word1;
  logic        lru;
  logic [3:0]  valid0;
  logic [3:0]  valid1;
  logic [3:0]  dirty0;
  logic [3:0]  dirty1;
  logic        present0;
  logic        present1;
  logic        hit0;
  logic        hit1;
  logic        hit;
  logic        victim;
  logic        target0;
  logic        target1;
  logic [15:0] victim_tag;
  logic [3:0]  victim_dirty;
  logic [39:0] victim_fields;
  logic [39:0] fields0;
  logic [39:0] fields1;
  logic [1:0]  line;
  logic [7:0]  set;
  logic [15:0] tag;
  logic [3:0]  fill_mask;
  logic [1:0]  fill_line;
  logic [11:0] new_field;
  logic [63:0] merged0;
  logic [63:0] merged1;
  logic [63:0] allocated;
  logic [3:0]  install0;
  logic [3:0]  install1;
  logic        install_any;
  logic        flush0;
  logic        flush1;

  logic [1:0]  c_we;
  logic [63:0] c_wdata0;
  logic [63:0] c_wdata1;
  logic        c_lru_we;
  logic        c_lru_bit;
  logic        c_push_a;
  logic [71:0] c_flit_a;
  logic        c_push_b;
  logic [71:0] c_flit_b;
  logic        c_hit;
  logic        c_answer;
  logic [4:0]  c_size;
  logic [3:0]  c_mask;

  always_comb begin
    // forwarding from the two younger writes
    word0 = p2_rdata0;
    word1 = p2_rdata1;
    lru   = p2_lru;
    if (p2_fwd4 && p4_we[0])
      word0 = p4_wdata0;
    if (p2_fwd4 && p4_we[1])
      word1 = p4_wdata1;
    if (p2_fwd4 && p4_lru_we)
      lru = p4_lru_bit;
    if (p2_fwd3 && p3_we[0])
      word0 = p3_wdata0;
    if (p2_fwd3 && p3_we[1])
      word1 = p3_wdata1;
    if (p2_fwd3 && p3_lru_we)
      lru = p3_lru_bit;

    tag  = p2_addr[25:10];
    set  = p2_addr[9:2];
    line = p2_addr[1:0];

    // line state per way
    for (int i = 0; i < 4; i++) begin
      valid0[i]        = word0[12*i + 11];
      valid1[i]        = word1[12*i + 11];
      dirty0[i]        = word0[12*i + 10] && word0[12*i + 11];
      dirty1[i]        = word1[12*i + 10] && word1[12*i + 11];
      fields0[10*i +: 10] = dirty0[i] ? word0[12*i +: 10] : 10'd0;
      fields1[10*i +: 10] = dirty1[i] ? word1[12*i +: 10] : 10'd0;
    end

    // tag compare and victim
    present0 = |valid0;
    present1 = |valid1;
    hit0     = present0 && (word0[63:48] == tag);
    hit1     = present1 && (word1[63:48] == tag);
    hit      = hit0 || hit1;
    victim   = !present0 ? 1'b0 : (!present1 ? 1'b1 : lru);
    target0  = hit0 || (!hit && !victim);
    target1  = hit1 || (!hit && victim);

    victim_tag    = victim ? word1[63:48] : word0[63:48];
    victim_dirty  = hit ? 4'd0 : (victim ? dirty1 : dirty0);
    victim_fields = victim ? fields1 : fields0;

    // fill context from its miss-buffer entry
    fill_mask = mb_mask_all[4*p2_index +: 4];
    fill_line = mb_addr_all[26*p2_index +: 2];

    // eviction merge
    new_field = {1'b1, 1'b1, p2_field};
    merged0   = word0;
    merged1   = word1;
    allocated = {tag, 48'd0};

    install0    = ~valid0 & ~fill_mask;
    install1    = ~valid1 & ~fill_mask;
    install_any = hit ? |(hit0 ? install0 : install1) : |(~fill_mask);

    flush0 = |dirty0;
    flush1 = |dirty1;

    c_we      = 2'b00;
    c_wdata0  = word0;
    c_wdata1  = word1;
    c_lru_we  = 1'b0;
    c_lru_bit = target0;
    c_push_a  = 1'b0;
    c_flit_a  = queue_flit(KIND_WRITEBACK, {victim_tag, set}, victim_dirty, victim_fields, 2'd0);
    c_push_b  = 1'b0;
    c_flit_b  = queue_flit(KIND_WRITEBACK, {word1[63:48], set}, dirty1, fields1, 2'd0);
    c_hit     = (hit0 && valid0[line]) || (hit1 && valid1[line]);
    c_answer  = !fill_mask[fill_line];
    c_size    = hit0 ? word0[12*line + 5 +: 5] : word1[12*line + 5 +: 5];
    c_mask    = hit0 ? dirty0 : (hit1 ? dirty1 : 4'd0);

    case (p2_type)
      OP_EVICT : begin
        // Constant offsets per line, because Yosys narrows the shift of a
        // variable part-select write and drops line 3 (offset 36).
        for (int i = 0; i < 4; i++)
          if (line == 2'(i)) begin
            merged0[12*i +: 12]   = new_field;
            merged1[12*i +: 12]   = new_field;
            allocated[12*i +: 12] = new_field;
          end
        c_wdata0 = hit0 ? merged0 : allocated;
        c_wdata1 = hit1 ? merged1 : allocated;
        c_we     = {target1, target0};
        c_lru_we = 1'b1;
        c_push_a = |victim_dirty;
      end

      OP_FILL : begin
        for (int i = 0; i < 4; i++) begin
          if (install0[i])
            merged0[12*i +: 12] = {1'b1, 1'b0, fill_fields[10*i +: 10]};
          if (install1[i])
            merged1[12*i +: 12] = {1'b1, 1'b0, fill_fields[10*i +: 10]};
          if (!fill_mask[i])
            allocated[12*i +: 12] = {1'b1, 1'b0, fill_fields[10*i +: 10]};
        end
        c_wdata0 = hit0 ? merged0 : allocated;
        c_wdata1 = hit1 ? merged1 : allocated;
        c_we     = {target1, target0} & {2{install_any}};
        c_lru_we = install_any;
        c_push_a = install_any && |victim_dirty;
        c_size   = fill_fields[10*fill_line + 5 +: 5];
      end

      OP_FLUSH : begin
        for (int i = 0; i < 4; i++) begin
          c_wdata0[12*i + 10] = 1'b0;
          c_wdata1[12*i + 10] = 1'b0;
        end
        c_we     = {flush1, flush0};
        c_push_a = flush0 || flush1;
        c_flit_a = flush0 ? queue_flit(KIND_WRITEBACK, {word0[63:48], set}, dirty0, fields0, 2'd0) : c_flit_b;
        c_push_b = flush0 && flush1;
      end

      OP_READ : begin
        c_lru_we  = c_hit;
        c_lru_bit = hit0;
      end

      OP_ZERO : begin
        c_wdata0  = 64'd0;
        c_wdata1  = 64'd0;
        c_we      = 2'b11;
        c_lru_we  = 1'b1;
        c_lru_bit = 1'b0;
      end

      OP_MARKER : begin
        c_push_a = 1'b1;
        c_flit_a = queue_flit(KIND_MARKER, 24'd0, 4'd0, 40'd0, 2'd0);
      end

      default : ;
    endcase
  end

  // ==========================================================================
  // P3 : write and commit
  // ==========================================================================

  logic        p3_push_a;
  logic [71:0] p3_flit_a;
  logic        p3_push_b;
  logic [71:0] p3_flit_b;
  logic        p3_hit;
  logic        p3_answer;
  logic [4:0]  p3_size;
  logic [3:0]  p3_mask;
  logic        p3_read;
  logic        p3_miss;

  always_ff @(posedge clk)
    if (!rst_n) begin
      p3_valid  <= 1'b0;
      p3_we     <= 2'b00;
      p3_lru_we <= 1'b0;
      p4_we     <= 2'b00;
      p4_lru_we <= 1'b0;
    end else begin
      p3_valid  <= p2_valid;
      p3_we     <= p2_valid ? c_we : 2'b00;
      p3_lru_we <= p2_valid && c_lru_we;
      p4_we     <= p3_we;
      p4_lru_we <= p3_lru_we;
    end

  always_ff @(posedge clk) begin
    p3_type    <= p2_type;
    p3_addr    <= p2_addr;
    p3_set     <= p2_addr[9:2];
    p3_replay  <= p2_replay;
    p3_index   <= p2_index;
    p3_lru_bit <= c_lru_bit;
    p3_push_a  <= c_push_a;
    p3_flit_a  <= c_flit_a;
    p3_push_b  <= c_push_b;
    p3_flit_b  <= c_flit_b;
    p3_hit     <= c_hit;
    p3_answer  <= c_answer;
    p3_size    <= c_size;
    p3_mask    <= c_mask;
  end

  always_ff @(posedge clk)
    if (p2_valid && c_we[0])
      p3_wdata0 <= c_wdata0;

  always_ff @(posedge clk)
    if (p2_valid && c_we[1])
      p3_wdata1 <= c_wdata1;

  // last write kept one more cycle for forwarding
  always_ff @(posedge clk) begin
    p4_lru_bit <= p3_lru_bit;
  end

  always_ff @(posedge clk)
    if (p3_we[0])
      p4_wdata0 <= p3_wdata0;

  always_ff @(posedge clk)
    if (p3_we[1])
      p4_wdata1 <= p3_wdata1;

  // way ports
  assign ram_we     = p3_we;
  assign ram_ce[0]  = p3_we[0] || (p0_valid && reads_ram(p0_type));
  assign ram_ce[1]  = p3_we[1] || (p0_valid && reads_ram(p0_type));
  assign ram_addr   = (|p3_we) ? p3_set : p0_addr[9:2];
  assign ram_wdata0 = p3_wdata0;
  assign ram_wdata1 = p3_wdata1;

  assign lru_we     = p3_lru_we;
  assign lru_wr_set = p3_set;
  assign lru_wr_bit = p3_lru_bit;

  // commit
  assign p3_read = p3_valid && (p3_type == OP_READ);
  assign p3_miss = p3_read && !p3_hit;

  assign dq_push_a = (p3_valid && p3_push_a) || p3_miss;
  assign dq_flit_a = p3_miss ? queue_flit(KIND_MISS, p3_addr[25:2], 4'd0, 40'd0, p3_replay ? p3_index : mb_alloc_index)
                             : p3_flit_a;
  assign dq_push_b = p3_valid && p3_push_b;
  assign dq_flit_b = p3_flit_b;

  assign hq_push = p3_read && p3_hit && !p3_replay;
  assign hq_addr = p3_addr;
  assign hq_size = p3_size;

  assign cm_valid = (p3_read && (p3_replay || !p3_hit)) || fill_done;
  assign cm_index = p3_index;
  assign cm_addr  = p3_addr;
  assign cm_mask  = p3_mask;
  assign cm_size  = p3_size;

  always_comb begin
    if (fill_done)
      cm_kind = p3_answer ? CM_ANSWER : CM_REPLAY;
    else if (p3_hit)
      cm_kind = CM_ANSWER;
    else if (p3_replay)
      cm_kind = CM_WAIT;
    else
      cm_kind = CM_ALLOC;
  end

  assign ev_valid = p2_valid && (p2_type == OP_EVICT);
  assign ev_addr  = p2_addr;

  assign trk_pop    = p3_valid && (p3_type == OP_EVICT);
  assign stat_hit   = p3_read && p3_hit;
  assign stat_miss  = p3_miss;
  assign pipe_empty = !(p0_valid || p1_valid || p2_valid || p3_valid);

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
    if (reset_seen && rst_n)
      assert (claimed == 5'(dq_count) + 5'(mb_wait_count)
                       + 5'(down_need(p0_valid, p0_type)) + 5'(down_need(p1_valid, p1_type))
                       + 5'(down_need(p2_valid, p2_type)) + 5'(down_need(p3_valid, p3_type)))
        else $error("down-queue claim count out of step");

endmodule
