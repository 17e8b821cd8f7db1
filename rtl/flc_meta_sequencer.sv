// ============================================================================
// flc_meta_sequencer.sv : metadata invalidate and flush walks
// ============================================================================

module flc_meta_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       cmd_flush,
  input  logic       cmd_invalidate,
  input  logic       pipe_empty,

  // walks into the arbiter
  output logic       hold,
  output logic       zero_req,
  output logic [7:0] zero_set,
  input  logic       zero_take,
  output logic       flush_req,
  output logic [7:0] flush_set,
  input  logic       flush_take,
  output logic       marker_req,
  input  logic       marker_take,
  input  logic       marker_out,

  // eviction updates of lines that have left evict_out
  input  logic [1:0] evict_queued,
  input  logic       evict_take,
  output logic       evict_first,

  output logic       accept_en,
  output logic       accept_en_next,
  output logic       invalidate_busy,
  output logic       flush_busy
);

  // ==========================================================================
  // Invalidate
  // ==========================================================================

  localparam logic [1:0] INV_IDLE  = 2'd0;
  localparam logic [1:0] INV_DRAIN = 2'd1;
  localparam logic [1:0] INV_ZERO  = 2'd2;

  logic [1:0] inv_state;
  logic [1:0] inv_state_next;
  logic [7:0] inv_set;

  always_comb begin
    inv_state_next = inv_state;
    case (inv_state)
      INV_IDLE  : if (cmd_invalidate) inv_state_next = INV_DRAIN;
      INV_DRAIN : if (pipe_empty) inv_state_next = INV_ZERO;
      INV_ZERO  : if (zero_take && (inv_set == 8'd255)) inv_state_next = INV_IDLE;
      default   : inv_state_next = INV_IDLE;
    endcase
  end

  // the ways start unknown, so every reset begins with a full invalidate
  always_ff @(posedge clk)
    if (!rst_n) begin
      inv_state <= INV_DRAIN;
      inv_set   <= 8'd0;
      accept_en <= 1'b0;
    end else begin
      inv_state <= inv_state_next;
      accept_en <= accept_en_next;
      if (inv_state == INV_DRAIN)
        inv_set <= 8'd0;
      else if (zero_take)
        inv_set <= inv_set + 8'd1;
    end

  assign accept_en_next  = inv_state_next == INV_IDLE;
  assign hold            = inv_state != INV_IDLE;
  assign zero_req        = inv_state == INV_ZERO;
  assign zero_set        = inv_set;
  assign invalidate_busy = hold;

  // ==========================================================================
  // Flush
  // ==========================================================================

  localparam logic [1:0] FL_IDLE   = 2'd0;
  localparam logic [1:0] FL_WALK   = 2'd1;
  localparam logic [1:0] FL_MARKER = 2'd2;
  localparam logic [1:0] FL_DRAIN  = 2'd3;

  logic [1:0] fl_state;
  logic [7:0] fl_set;
  logic [2:0] markers_queued;
  logic [1:0] drain_left;
  logic [1:0] drain_now;

  // A command first lets the eviction updates that are queued when it
  // arrives be written: those of lines that left evict_out before it. The
  // walk then starts from set 0, so it finds them in the ways. Updates
  // queued later wait behind the walk's steps as before.
  assign drain_now = evict_queued - 2'(evict_take);

  // a new command restarts the walk in the same way and still sends one marker
  always_ff @(posedge clk)
    if (!rst_n) begin
      fl_state       <= FL_IDLE;
      fl_set         <= 8'd0;
      drain_left     <= 2'd0;
      markers_queued <= 3'd0;
    end else begin
      markers_queued <= markers_queued + 3'(marker_take) - 3'(marker_out);
      if (cmd_flush) begin
        fl_state   <= (drain_now == 2'd0) ? FL_WALK : FL_DRAIN;
        fl_set     <= 8'd0;
        drain_left <= drain_now;
      end else if ((fl_state == FL_DRAIN) && evict_take) begin
        drain_left <= drain_left - 2'd1;
        if (drain_left == 2'd1)
          fl_state <= FL_WALK;
      end else if ((fl_state == FL_WALK) && flush_take) begin
        fl_set <= fl_set + 8'd1;
        if (fl_set == 8'd255)
          fl_state <= FL_MARKER;
      end else if ((fl_state == FL_MARKER) && marker_take) begin
        fl_state <= FL_IDLE;
      end
    end

  assign evict_first = fl_state == FL_DRAIN;
  assign flush_req   = fl_state == FL_WALK;
  assign flush_set   = fl_set;
  assign marker_req  = fl_state == FL_MARKER;
  assign flush_busy  = (fl_state != FL_IDLE) || (markers_queued != 3'd0);

endmodule
