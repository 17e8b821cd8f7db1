// ============================================================================
// flc_meta_agent.sv : chain ends, miss tracking and metadata memory port
// ============================================================================

module flc_meta_agent
  import flc_pkg::*;
#(
  parameter int META_MSHRS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [META_ADDR_W-1:0] meta_base,

  input  logic [FLIT_W-1:0]      down_west_flit,
  output logic                   down_west_credit,
  output logic [FLIT_W-1:0]      up_west_flit,
  input  logic                   up_west_credit,
  input  logic [FLIT_W-1:0]      down_east_flit,
  output logic                   down_east_credit,
  output logic [FLIT_W-1:0]      up_east_flit,
  input  logic                   up_east_credit,

  output logic                   meta_req_valid,
  input  logic                   meta_req_ready,
  output logic                   meta_req_write,
  output logic [META_TAG_W-1:0]  meta_req_tag,
  output logic [META_ADDR_W-1:0] meta_req_addr,
  output logic [META_DATA_W-1:0] meta_req_data,
  output logic [META_MASK_W-1:0] meta_req_mask,
  input  logic                   meta_rsp_valid,
  output logic                   meta_rsp_ready,
  input  logic [META_TAG_W-1:0]  meta_rsp_tag,
  input  logic [META_DATA_W-1:0] meta_rsp_data,

  input  logic                   flush_start,
  output logic                   flush_done,
  output logic [7:0]             entries_used,
  output logic [31:0]            miss_count,
  output logic [31:0]            wb_count
);

  localparam int COLUMNS = 2;
  localparam int SLOT_W  = $clog2(STATION_DEPTH);
  localparam int IDX_W   = $clog2(META_MSHRS);

  // Registers power up in any state, and so do the two reset registers
  // between the pin and the agent. A low start value among them resets the
  // agent alone while the slices still hold random state, so the assertions
  // below wait for a reset held three cycles, which only the pin gives. The
  // flags exist in simulation only.
  bit [1:0] reset_low  = 2'b00;
  bit       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low <= rst_n ? 2'b00 : {reset_low[0], 1'b1};
    if (!rst_n && reset_low[1]) begin
      reset_seen <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Column input buffers
  // --------------------------------------------------------------------------

  logic [FLIT_W-1:0] down_flit   [COLUMNS];
  logic [FLIT_W-1:0] buffer      [COLUMNS][STATION_DEPTH];
  logic [SLOT_W-1:0] write_slot  [COLUMNS];
  logic [SLOT_W-1:0] read_slot   [COLUMNS];
  logic [SLOT_W:0]   fill_level  [COLUMNS];
  logic [COLUMNS-1:0] pop;
  logic [COLUMNS-1:0] credit_return;

  assign down_flit[0] = down_west_flit;
  assign down_flit[1] = down_east_flit;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column_buffer
    logic push;

    assign push = down_flit[c][FLIT_VALID];

    always_ff @(posedge clk) begin
      if (push) begin
        buffer[c][write_slot[c]] <= down_flit[c];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_slot[c]    <= '0;
        read_slot[c]     <= '0;
        fill_level[c]    <= '0;
        credit_return[c] <= 1'b0;
      end else begin
        if (push) begin
          write_slot[c] <= write_slot[c] + 1'b1;
        end
        if (pop[c]) begin
          read_slot[c] <= read_slot[c] + 1'b1;
        end
        fill_level[c]    <= fill_level[c] + (SLOT_W + 1)'(push) - (SLOT_W + 1)'(pop[c]);
        credit_return[c] <= pop[c];
      end
    end

    // the sender holds a credit for every flit it sends
    always_ff @(posedge clk) begin
      if (reset_seen && rst_n && push) begin
        assert (fill_level[c] < (SLOT_W + 1)'(STATION_DEPTH) || pop[c]);
      end
    end
  end

  assign down_west_credit = credit_return[0];
  assign down_east_credit = credit_return[1];

  // --------------------------------------------------------------------------
  // Head decode
  // --------------------------------------------------------------------------

  logic [FLIT_W-1:0] head      [COLUMNS];
  logic [COLUMNS-1:0] head_valid;
  logic [COLUMNS-1:0] head_miss;
  logic [COLUMNS-1:0] head_writeback;
  logic [COLUMNS-1:0] head_marker;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_head
    assign head[c]           = buffer[c][read_slot[c]];
    assign head_valid[c]     = fill_level[c] != '0;
    assign head_miss[c]      = head_valid[c] && head[c][FLIT_KIND_LSB +: 2] == KIND_MISS;
    assign head_writeback[c] = head_valid[c] && head[c][FLIT_KIND_LSB +: 2] == KIND_WRITEBACK;
    assign head_marker[c]    = head_valid[c] && head[c][FLIT_KIND_LSB +: 2] == KIND_MARKER;
  end

  // --------------------------------------------------------------------------
  // Entry table state
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    ENTRY_FREE    = 2'd0,
    ENTRY_READING = 2'd1,
    ENTRY_HOLDING = 2'd2
  } entry_state_t;

  entry_state_t                  entry_state  [META_MSHRS];
  logic [2:0]                    entry_slice  [META_MSHRS];
  logic [ENTRY_W-1:0]            entry_addr   [META_MSHRS];
  logic [MB_IDX_W-1:0]           entry_mb     [META_MSHRS];
  logic [FIELDS_W-1:0]           entry_fields [META_MSHRS];

  logic [META_MSHRS-1:0] entry_free;
  logic [IDX_W-1:0]      free_index;
  logic                  any_free;

  always_comb begin
    for (int i = 0; i < META_MSHRS; i++) begin
      entry_free[i] = entry_state[i] == ENTRY_FREE;
    end
  end

  // lowest free entry
  always_comb begin
    free_index = '0;
    any_free   = 1'b0;
    for (int i = META_MSHRS - 1; i >= 0; i--) begin
      if (entry_free[i]) begin
        free_index = IDX_W'(i);
        any_free   = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Column choice
  // --------------------------------------------------------------------------

  // Request stage: one flit taken from a head, then the memory request.
  logic                  stage_valid;
  logic                  stage_write;
  logic [IDX_W-1:0]      stage_tag;
  logic [2:0]            stage_slice;
  logic [ENTRY_W-1:0]    stage_entry;
  logic [3:0]            stage_mask;
  logic [FIELDS_W-1:0]   stage_fields;

  logic                  stage_open;
  logic                  request_free;
  logic [COLUMNS-1:0]    can_take;
  logic                  turn;
  logic                  take;
  logic                  chosen;
  logic [FLIT_VALID-1:FLIT_MB_LSB] chosen_head;
  logic                  take_miss;
  logic                  take_writeback;
  logic [7:0]            marker_record;

  assign request_free = !meta_req_valid || meta_req_ready;
  assign stage_open   = !stage_valid;

  // A marker is recorded only with both request registers empty, so every
  // flit ahead of it from its column has been accepted on meta_req. The
  // other column is held back while a marker waits at a head, because its
  // flits would otherwise keep the registers busy and stall the marker.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_can_take
    assign can_take[c] = stage_open
                         && ((((head_miss[c] && any_free) || head_writeback[c]) && !head_marker[1-c])
                             || (head_marker[c] && !meta_req_valid));
  end

  always_comb begin
    take   = 1'b0;
    chosen = turn;
    if (can_take[turn]) begin
      take   = 1'b1;
      chosen = turn;
    end else if (can_take[!turn]) begin
      take   = 1'b1;
      chosen = !turn;
    end
  end

  assign chosen_head    = head[chosen][FLIT_VALID-1:FLIT_MB_LSB];
  assign take_miss      = take && chosen_head[FLIT_KIND_LSB +: 2] == KIND_MISS;
  assign take_writeback = take && chosen_head[FLIT_KIND_LSB +: 2] == KIND_WRITEBACK;

  always_comb begin
    pop = '0;
    if (take) begin
      pop[chosen] = 1'b1;
    end
  end

  always_comb begin
    marker_record = '0;
    if (take && chosen_head[FLIT_KIND_LSB +: 2] == KIND_MARKER) begin
      marker_record[chosen_head[FLIT_SLICE_LSB +: 3]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end else if (take) begin
      turn <= !chosen;
    end
  end

  // --------------------------------------------------------------------------
  // Request stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (take_miss || take_writeback) begin
      stage_valid <= 1'b1;
    end else if (request_free) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_miss || take_writeback) begin
      stage_write  <= take_writeback;
      stage_tag    <= free_index;
      stage_slice  <= chosen_head[FLIT_SLICE_LSB +: 3];
      stage_entry  <= chosen_head[FLIT_ENTRY_LSB +: ENTRY_W];
      stage_mask   <= chosen_head[FLIT_MASK_LSB +: 4];
      stage_fields <= chosen_head[FLIT_FIELDS_LSB +: FIELDS_W];
    end
  end

  // --------------------------------------------------------------------------
  // Memory request
  // --------------------------------------------------------------------------

  logic [META_DATA_W-1:0] write_data;
  logic [META_MASK_W-1:0] write_mask;
  logic [META_ADDR_W-1:0] word_offset;

  // flit field {size, mode, width} to memory field {0, width, mode, size}
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_data[MEM_LINE_W*i +: MEM_LINE_W] =
        {6'b0,
         stage_fields[LINE_FIELD_W*i +: 3],
         stage_fields[LINE_FIELD_W*i + 3 +: 2],
         stage_fields[LINE_FIELD_W*i + 5 +: 5]};
      write_mask[2*i +: 2] = {2{stage_mask[i]}};
    end
  end

  assign word_offset = {10'b0, stage_slice, stage_entry, 3'b000};

  // The base comes from the register file at the far end of the spine. A
  // copy beside the request registers keeps the address adder here, where
  // its other operands are.
  logic [META_ADDR_W-1:0] base_local;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_local <= '0;
    end else begin
      base_local <= meta_base;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_req_valid <= 1'b0;
    end else if (request_free) begin
      meta_req_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_req_write <= 1'b0;
      meta_req_tag   <= '0;
      meta_req_addr  <= '0;
      meta_req_data  <= '0;
      meta_req_mask  <= '0;
    end else if (request_free && stage_valid) begin
      meta_req_write <= stage_write;
      meta_req_tag   <= stage_write ? '0 : META_TAG_W'(stage_tag);
      meta_req_addr  <= base_local + word_offset;
      meta_req_data  <= stage_write ? write_data : '0;
      meta_req_mask  <= stage_write ? write_mask : '1;
    end
  end

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------

  logic rsp_take;

  // Kept apart from the register file's rf_ready, which has the same
  // function but sits at the north end of the spine.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_rsp_ready <= 1'b0;
    end else begin
      meta_rsp_ready <= 1'b1;
    end
  end

  assign rsp_take = meta_rsp_valid && meta_rsp_ready;

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && rsp_take) begin
      assert (int'(meta_rsp_tag) < META_MSHRS
              && entry_state[IDX_W'(meta_rsp_tag)] == ENTRY_READING);
    end
  end

  // --------------------------------------------------------------------------
  // Up chains
  // --------------------------------------------------------------------------

  logic [META_MSHRS-1:0] send_grant [COLUMNS];
  logic [COLUMNS-1:0]    send;
  logic [2:0]            up_credits [COLUMNS];
  logic [COLUMNS-1:0]    up_credit_in;
  logic [FLIT_W-1:0]     up_flit    [COLUMNS];
  logic [FLIT_W-1:0]     up_next    [COLUMNS];

  assign up_credit_in[0] = up_west_credit;
  assign up_credit_in[1] = up_east_credit;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_up
    logic [META_MSHRS-1:0] holding;

    always_comb begin
      for (int i = 0; i < META_MSHRS; i++) begin
        holding[i] = entry_state[i] == ENTRY_HOLDING && entry_slice[i][2] == 1'(c);
      end
    end

    // lowest holding entry of this column, one-hot
    always_comb begin
      send_grant[c] = '0;
      for (int i = META_MSHRS - 1; i >= 0; i--) begin
        if (holding[i]) begin
          send_grant[c] = '0;
          send_grant[c][i] = 1'b1;
        end
      end
    end

    assign send[c] = holding != '0 && up_credits[c] != 3'd0;

    always_comb begin
      up_next[c] = '0;
      for (int i = 0; i < META_MSHRS; i++) begin
        if (send_grant[c][i]) begin
          up_next[c][FLIT_VALID]                   = 1'b1;
          up_next[c][FLIT_SLICE_LSB +: 3]          = entry_slice[i];
          up_next[c][FLIT_ENTRY_LSB +: ENTRY_W]    = entry_addr[i];
          up_next[c][FLIT_FIELDS_LSB +: FIELDS_W]  = entry_fields[i];
          up_next[c][FLIT_MB_LSB +: MB_IDX_W]      = entry_mb[i];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        up_credits[c] <= 3'(STATION_DEPTH);
        up_flit[c]    <= '0;
      end else begin
        up_credits[c] <= up_credits[c] + 3'(up_credit_in[c]) - 3'(send[c]);
        up_flit[c]    <= send[c] ? up_next[c] : '0;
      end
    end

    always_ff @(posedge clk) begin
      if (reset_seen && rst_n && up_credit_in[c]) begin
        assert (up_credits[c] < 3'(STATION_DEPTH) || send[c]);
      end
    end
  end

  assign up_west_flit = up_flit[0];
  assign up_east_flit = up_flit[1];

  // --------------------------------------------------------------------------
  // Entry table update
  // --------------------------------------------------------------------------

  logic [FIELDS_W-1:0] rsp_fields;

  // low 10 bits of every 16-bit memory field, as read
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rsp_fields[LINE_FIELD_W*i +: LINE_FIELD_W] = meta_rsp_data[MEM_LINE_W*i +: LINE_FIELD_W];
    end
  end

  for (genvar i = 0; i < META_MSHRS; i++) begin : g_entry
    logic allocate;
    logic answered;
    logic released;

    assign allocate = take_miss && free_index == IDX_W'(i);
    assign answered = rsp_take && meta_rsp_tag == META_TAG_W'(i);
    assign released = (send[0] && send_grant[0][i]) || (send[1] && send_grant[1][i]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_state[i] <= ENTRY_FREE;
      end else if (allocate) begin
        entry_state[i] <= ENTRY_READING;
      end else if (answered && entry_state[i] == ENTRY_READING) begin
        entry_state[i] <= ENTRY_HOLDING;
      end else if (released) begin
        entry_state[i] <= ENTRY_FREE;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate) begin
        entry_slice[i] <= chosen_head[FLIT_SLICE_LSB +: 3];
        entry_addr[i]  <= chosen_head[FLIT_ENTRY_LSB +: ENTRY_W];
        entry_mb[i]    <= chosen_head[FLIT_MB_LSB +: MB_IDX_W];
      end
      if (answered) begin
        entry_fields[i] <= rsp_fields;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Flush markers and counters
  // --------------------------------------------------------------------------

  logic [7:0] marker_seen;
  logic [7:0] used_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_seen <= '0;
    end else if (flush_start) begin
      marker_seen <= '0;
    end else begin
      marker_seen <= marker_seen | marker_record;
    end
  end

  assign flush_done = &marker_seen;

  always_comb begin
    used_count = '0;
    for (int i = 0; i < META_MSHRS; i++) begin
      used_count = used_count + 8'(!entry_free[i]);
    end
  end

  // The counters follow the take by one cycle, so the column choice does
  // not reach their carry chains.
  logic miss_taken;
  logic writeback_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_taken      <= 1'b0;
      writeback_taken <= 1'b0;
    end else begin
      miss_taken      <= take_miss;
      writeback_taken <= take_writeback;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries_used <= '0;
      miss_count   <= '0;
      wb_count     <= '0;
    end else begin
      entries_used <= used_count;
      if (miss_taken) begin
        miss_count <= miss_count + 32'd1;
      end
      if (writeback_taken) begin
        wb_count <= wb_count + 32'd1;
      end
    end
  end

endmodule
