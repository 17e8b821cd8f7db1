// ============================================================================
// flc_meta_cache.sv : slice metadata cache with miss buffer
// ============================================================================

module flc_meta_cache
  import flc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  slice_id,
  input  logic        cmd_flush,
  input  logic        cmd_invalidate,
  output logic        accept_en,

  // reads
  input  logic        read_in_valid,
  output logic        read_in_ready,
  input  logic [25:0] read_in_addr,
  output logic        read_out_valid,
  input  logic        read_out_ready,
  output logic [25:0] read_out_addr,
  output logic [4:0]  read_out_size,

  // eviction tracker
  input  logic        trk_push,
  input  logic [25:0] trk_push_addr,
  output logic        trk_full,

  // eviction updates
  input  logic        md_valid,
  output logic        md_ready,
  input  logic [25:0] md_addr,
  input  logic [4:0]  md_size,
  input  logic [1:0]  md_mode,
  input  logic [2:0]  md_width,
  input  logic        md_tail,

  // chain stations
  output logic        dn_valid,
  output logic [79:0] dn_flit,
  input  logic        dn_ready,
  input  logic        up_valid,
  input  logic [79:0] up_flit,
  output logic        up_ready,

  // status
  output logic        invalidate_busy,
  output logic        flush_busy,
  output logic [2:0]  mb_used,
  output logic        stat_read,
  output logic        stat_hit,
  output logic        stat_miss,
  output logic        stat_writeback
);

  localparam int TRACK_DEPTH = 40;

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  logic                   accept_en_next;
  logic                   hold;
  logic                   zero_req;
  logic [7:0]             zero_set;
  logic                   zero_take;
  logic                   flush_req;
  logic [7:0]             flush_set;
  logic                   flush_take;
  logic                   marker_req;
  logic                   marker_take;
  logic                   marker_out;
  logic                   pipe_empty;
  logic [1:0]             evict_queued;
  logic                   evict_take;
  logic                   evict_first;

  logic [25:0]            look_addr;
  logic [TRACK_DEPTH-1:0] look_match;
  logic [TRACK_DEPTH-1:0] pop_vector;
  logic                   trk_pop;

  logic                   head_valid;
  logic [25:0]            head_addr;
  logic                   head_blocked;
  logic                   head_take;

  logic [2:0]             mb_idle_count;
  logic [2:0]             mb_wait_count;
  logic                   mb_replay_req;
  logic [1:0]             mb_replay_index;
  logic                   mb_replay_take;
  logic [103:0]           mb_addr_all;
  logic [15:0]            mb_mask_all;
  logic [1:0]             mb_alloc_index;
  logic                   ev_valid;
  logic [25:0]            ev_addr;
  logic                   cm_valid;
  logic [1:0]             cm_kind;
  logic [1:0]             cm_index;
  logic [25:0]            cm_addr;
  logic [3:0]             cm_mask;
  logic [4:0]             cm_size;
  logic                   answer_valid;
  logic [25:0]            answer_addr;
  logic [4:0]             answer_size;
  logic                   answer_take;

  logic [3:0]             dq_count;
  logic                   dq_push_a;
  logic [71:0]            dq_flit_a;
  logic                   dq_push_b;
  logic [71:0]            dq_flit_b;

  logic [2:0]             hq_count;
  logic                   hq_push;
  logic [25:0]            hq_addr;
  logic [4:0]             hq_size;

  logic [1:0]             ram_ce;
  logic [1:0]             ram_we;
  logic [7:0]             ram_addr;
  logic [63:0]            ram_wdata0;
  logic [63:0]            ram_wdata1;
  logic [63:0]            ram_rdata0;
  logic [63:0]            ram_rdata1;

  logic [7:0]             lru_rd_set;
  logic                   lru_rd_bit;
  logic                   lru_we;
  logic [7:0]             lru_wr_set;
  logic                   lru_wr_bit;

  // ==========================================================================
  // Units
  // ==========================================================================

  flc_meta_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .cmd_flush       (cmd_flush),
    .cmd_invalidate  (cmd_invalidate),
    .pipe_empty      (pipe_empty),
    .hold            (hold),
    .zero_req        (zero_req),
    .zero_set        (zero_set),
    .zero_take       (zero_take),
    .flush_req       (flush_req),
    .flush_set       (flush_set),
    .flush_take      (flush_take),
    .marker_req      (marker_req),
    .marker_take     (marker_take),
    .marker_out      (marker_out),
    .evict_queued    (evict_queued),
    .evict_take      (evict_take),
    .evict_first     (evict_first),
    .accept_en       (accept_en),
    .accept_en_next  (accept_en_next),
    .invalidate_busy (invalidate_busy),
    .flush_busy      (flush_busy)
  );

  flc_evict_tracker #(
    .DEPTH (TRACK_DEPTH)
  ) u_tracker (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (trk_push),
    .push_addr  (trk_push_addr),
    .pop        (trk_pop),
    .full       (trk_full),
    .look_addr  (look_addr),
    .look_match (look_match),
    .pop_vector (pop_vector)
  );

  flc_meta_read_in #(
    .DEPTH (TRACK_DEPTH)
  ) u_read_in (
    .clk            (clk),
    .rst_n          (rst_n),
    .accept_en_next (accept_en_next),
    .read_in_valid  (read_in_valid),
    .read_in_ready  (read_in_ready),
    .read_in_addr   (read_in_addr),
    .look_addr      (look_addr),
    .look_match     (look_match),
    .pop_vector     (pop_vector),
    .head_valid     (head_valid),
    .head_addr      (head_addr),
    .head_blocked   (head_blocked),
    .head_take      (head_take),
    .stat_read      (stat_read)
  );

  flc_meta_pipe u_pipe (
    .clk             (clk),
    .rst_n           (rst_n),
    .md_valid        (md_valid),
    .md_ready        (md_ready),
    .md_addr         (md_addr),
    .md_size         (md_size),
    .md_mode         (md_mode),
    .md_width        (md_width),
    .md_tail         (md_tail),
    .up_valid        (up_valid),
    .up_flit         (up_flit),
    .up_ready        (up_ready),
    .head_valid      (head_valid),
    .head_addr       (head_addr),
    .head_blocked    (head_blocked),
    .head_take       (head_take),
    .hold            (hold),
    .zero_req        (zero_req),
    .zero_set        (zero_set),
    .zero_take       (zero_take),
    .flush_req       (flush_req),
    .flush_set       (flush_set),
    .flush_take      (flush_take),
    .marker_req      (marker_req),
    .marker_take     (marker_take),
    .pipe_empty      (pipe_empty),
    .evict_queued    (evict_queued),
    .evict_take      (evict_take),
    .evict_first     (evict_first),
    .mb_idle_count   (mb_idle_count),
    .mb_wait_count   (mb_wait_count),
    .mb_replay_req   (mb_replay_req),
    .mb_replay_index (mb_replay_index),
    .mb_replay_take  (mb_replay_take),
    .mb_addr_all     (mb_addr_all),
    .mb_mask_all     (mb_mask_all),
    .mb_alloc_index  (mb_alloc_index),
    .ev_valid        (ev_valid),
    .ev_addr         (ev_addr),
    .cm_valid        (cm_valid),
    .cm_kind         (cm_kind),
    .cm_index        (cm_index),
    .cm_addr         (cm_addr),
    .cm_mask         (cm_mask),
    .cm_size         (cm_size),
    .dq_count        (dq_count),
    .dq_pop          (dn_valid && dn_ready),
    .dq_push_a       (dq_push_a),
    .dq_flit_a       (dq_flit_a),
    .dq_push_b       (dq_push_b),
    .dq_flit_b       (dq_flit_b),
    .hq_count        (hq_count),
    .hq_push         (hq_push),
    .hq_addr         (hq_addr),
    .hq_size         (hq_size),
    .trk_pop         (trk_pop),
    .ram_ce          (ram_ce),
    .ram_we          (ram_we),
    .ram_addr        (ram_addr),
    .ram_wdata0      (ram_wdata0),
    .ram_wdata1      (ram_wdata1),
    .ram_rdata0      (ram_rdata0),
    .ram_rdata1      (ram_rdata1),
    .lru_rd_set      (lru_rd_set),
    .lru_rd_bit      (lru_rd_bit),
    .lru_we          (lru_we),
    .lru_wr_set      (lru_wr_set),
    .lru_wr_bit      (lru_wr_bit),
    .stat_hit        (stat_hit),
    .stat_miss       (stat_miss)
  );

  flc_meta_miss_buffer u_miss_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .cm_valid     (cm_valid),
    .cm_kind      (cm_kind),
    .cm_index     (cm_index),
    .cm_addr      (cm_addr),
    .cm_mask      (cm_mask),
    .cm_size      (cm_size),
    .ev_valid     (ev_valid),
    .ev_addr      (ev_addr),
    .replay_take  (mb_replay_take),
    .answer_take  (answer_take),
    .idle_count   (mb_idle_count),
    .wait_count   (mb_wait_count),
    .used         (mb_used),
    .alloc_index  (mb_alloc_index),
    .replay_req   (mb_replay_req),
    .replay_index (mb_replay_index),
    .answer_valid (answer_valid),
    .answer_addr  (answer_addr),
    .answer_size  (answer_size),
    .addr_all     (mb_addr_all),
    .mask_all     (mb_mask_all)
  );

  flc_meta_read_out u_read_out (
    .clk            (clk),
    .rst_n          (rst_n),
    .hq_push        (hq_push),
    .hq_addr        (hq_addr),
    .hq_size        (hq_size),
    .hq_count       (hq_count),
    .answer_valid   (answer_valid),
    .answer_addr    (answer_addr),
    .answer_size    (answer_size),
    .answer_take    (answer_take),
    .read_out_valid (read_out_valid),
    .read_out_ready (read_out_ready),
    .read_out_addr  (read_out_addr),
    .read_out_size  (read_out_size)
  );

  flc_meta_down_queue u_down_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .slice_id      (slice_id),
    .push_a        (dq_push_a),
    .flit_a        (dq_flit_a),
    .push_b        (dq_push_b),
    .flit_b        (dq_flit_b),
    .count         (dq_count),
    .dn_valid      (dn_valid),
    .dn_flit       (dn_flit),
    .dn_ready      (dn_ready),
    .pop_writeback (stat_writeback),
    .pop_marker    (marker_out)
  );

  flc_lru u_lru (
    .clk    (clk),
    .rd_set (lru_rd_set),
    .rd_bit (lru_rd_bit),
    .we     (lru_we),
    .wr_set (lru_wr_set),
    .wr_bit (lru_wr_bit)
  );

  // ==========================================================================
  // Ways
  // ==========================================================================

  flc_sram_256x64 u_way0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr),
    .wdata (ram_wdata0),
    .rdata (ram_rdata0)
  );

  flc_sram_256x64 u_way1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr),
    .wdata (ram_wdata1),
    .rdata (ram_rdata1)
  );

endmodule
