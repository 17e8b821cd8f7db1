// ============================================================================
// flc_slice.sv : one compressor slice, the hardened partition
// ============================================================================

module flc_slice
  import flc_pkg::*;
(
  input  logic         clk_l2,
  input  logic         rst_l2_n,
  input  logic [2:0]   slice_id,

  // evictions
  input  logic         evict_in_valid,
  output logic         evict_in_ready,
  input  logic [25:0]  evict_in_addr,
  input  logic         evict_in_format,
  input  logic [255:0] evict_in_data,
  output logic         evict_out_valid,
  input  logic         evict_out_ready,
  output logic [25:0]  evict_out_addr,
  output logic [4:0]   evict_out_size,
  output logic [255:0] evict_out_data,

  // fills
  input  logic         fill_in_valid,
  output logic         fill_in_ready,
  input  logic [25:0]  fill_in_addr,
  input  logic [4:0]   fill_in_size,
  input  logic [255:0] fill_in_data,
  output logic         fill_out_valid,
  input  logic         fill_out_ready,
  output logic [25:0]  fill_out_addr,
  output logic [255:0] fill_out_data,

  // reads
  input  logic         read_in_valid,
  output logic         read_in_ready,
  input  logic [25:0]  read_in_addr,
  output logic         read_out_valid,
  input  logic         read_out_ready,
  output logic [25:0]  read_out_addr,
  output logic [4:0]   read_out_size,

  // chains
  input  logic [79:0]  down_in_flit,
  output logic         down_in_credit,
  output logic [79:0]  down_out_flit,
  input  logic         down_out_credit,
  input  logic [79:0]  up_in_flit,
  output logic         up_in_credit,
  output logic [79:0]  up_out_flit,
  input  logic         up_out_credit,

  // configuration and status
  input  logic [31:0]  cfg_word,
  output logic [31:0]  status_word,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------- reset stage
  logic rst_n;

  always_ff @(posedge clk_l2)
    rst_n <= rst_l2_n;

  // ---------------------------------------------------------------- internal nets
  logic                accept_en;

  logic                compress_en;
  logic [2:0]          width_limit_fp32;
  logic [1:0]          width_limit_fp16;
  logic                cmd_flush;
  logic                cmd_invalidate;

  logic                trk_push;
  logic [ADDR_W-1:0]   trk_push_addr;
  logic                trk_full;

  logic                md_valid;
  logic                md_ready;
  logic [ADDR_W-1:0]   md_addr;
  logic [SIZE_W-1:0]   md_size;
  logic [1:0]          md_mode;
  logic [2:0]          md_width;
  logic                md_tail;

  logic                dn_valid;
  logic [FLIT_W-1:0]   dn_flit;
  logic                dn_ready;
  logic                up_valid;
  logic [FLIT_W-1:0]   up_flit;
  logic                up_ready;

  logic                invalidate_busy;
  logic                flush_busy;
  logic [2:0]          mb_used;
  logic                stat_compressed;
  logic                stat_raw;
  logic                stat_fill;
  logic                stat_read;
  logic                stat_hit;
  logic                stat_miss;
  logic                stat_writeback;

  // ---------------------------------------------------------------- compress path
  flc_compress u_compress (
    .clk              (clk_l2),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .accept_en        (accept_en),
    .compress_en      (compress_en),
    .width_limit_fp32 (width_limit_fp32),
    .width_limit_fp16 (width_limit_fp16),
    .evict_in_valid   (evict_in_valid),
    .evict_in_ready   (evict_in_ready),
    .evict_in_addr    (evict_in_addr),
    .evict_in_format  (evict_in_format),
    .evict_in_data    (evict_in_data),
    .evict_out_valid  (evict_out_valid),
    .evict_out_ready  (evict_out_ready),
    .evict_out_addr   (evict_out_addr),
    .evict_out_size   (evict_out_size),
    .evict_out_data   (evict_out_data),
    .trk_push         (trk_push),
    .trk_push_addr    (trk_push_addr),
    .trk_full         (trk_full),
    .md_valid         (md_valid),
    .md_ready         (md_ready),
    .md_addr          (md_addr),
    .md_size          (md_size),
    .md_mode          (md_mode),
    .md_width         (md_width),
    .md_tail          (md_tail),
    .stat_compressed  (stat_compressed),
    .stat_raw         (stat_raw)
  );

  // ---------------------------------------------------------------- decompress path
  flc_decompress u_decompress (
    .clk            (clk_l2),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .accept_en      (accept_en),
    .fill_in_valid  (fill_in_valid),
    .fill_in_ready  (fill_in_ready),
    .fill_in_addr   (fill_in_addr),
    .fill_in_size   (fill_in_size),
    .fill_in_data   (fill_in_data),
    .fill_out_valid (fill_out_valid),
    .fill_out_ready (fill_out_ready),
    .fill_out_addr  (fill_out_addr),
    .fill_out_data  (fill_out_data),
    .stat_fill      (stat_fill)
  );

  // ---------------------------------------------------------------- metadata cache
  flc_meta_cache u_meta (
    .clk             (clk_l2),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .slice_id        (slice_id),
    .cmd_flush       (cmd_flush),
    .cmd_invalidate  (cmd_invalidate),
    .accept_en       (accept_en),
    .read_in_valid   (read_in_valid),
    .read_in_ready   (read_in_ready),
    .read_in_addr    (read_in_addr),
    .read_out_valid  (read_out_valid),
    .read_out_ready  (read_out_ready),
    .read_out_addr   (read_out_addr),
    .read_out_size   (read_out_size),
    .trk_push        (trk_push),
    .trk_push_addr   (trk_push_addr),
    .trk_full        (trk_full),
    .md_valid        (md_valid),
    .md_ready        (md_ready),
    .md_addr         (md_addr),
    .md_size         (md_size),
    .md_mode         (md_mode),
    .md_width        (md_width),
    .md_tail         (md_tail),
    .dn_valid        (dn_valid),
    .dn_flit         (dn_flit),
    .dn_ready        (dn_ready),
    .up_valid        (up_valid),
    .up_flit         (up_flit),
    .up_ready        (up_ready),
    .invalidate_busy (invalidate_busy),
    .flush_busy      (flush_busy),
    .mb_used         (mb_used),
    .stat_read       (stat_read),
    .stat_hit        (stat_hit),
    .stat_miss       (stat_miss),
    .stat_writeback  (stat_writeback)
  );

  // ---------------------------------------------------------------- chain stations
  flc_down_station u_down (
    .clk         (clk_l2),
    .rst_n       (rst_n),
    .in_flit     (down_in_flit),
    .in_credit   (down_in_credit),
    .local_valid (dn_valid),
    .local_flit  (dn_flit),
    .local_ready (dn_ready),
    .out_flit    (down_out_flit),
    .out_credit  (down_out_credit)
  );

  flc_up_station u_up (
    .clk         (clk_l2),
    .rst_n       (rst_n),
    .slice_id    (slice_id),
    .in_flit     (up_in_flit),
    .in_credit   (up_in_credit),
    .local_valid (up_valid),
    .local_flit  (up_flit),
    .local_ready (up_ready),
    .out_flit    (up_out_flit),
    .out_credit  (up_out_credit)
  );

  // ---------------------------------------------------------------- control and status
  flc_slice_ctrl u_ctrl (
    .clk              (clk_l2),
    .rst_n            (rst_n),
    .cfg_word         (cfg_word),
    .compress_en      (compress_en),
    .width_limit_fp32 (width_limit_fp32),
    .width_limit_fp16 (width_limit_fp16),
    .cmd_flush        (cmd_flush),
    .cmd_invalidate   (cmd_invalidate),
    .invalidate_busy  (invalidate_busy),
    .flush_busy       (flush_busy),
    .mb_used          (mb_used),
    .stat_compressed  (stat_compressed),
    .stat_raw         (stat_raw),
    .stat_fill        (stat_fill),
    .stat_read        (stat_read),
    .stat_hit         (stat_hit),
    .stat_miss        (stat_miss),
    .stat_writeback   (stat_writeback),
    .status_word      (status_word)
  );

  // ---------------------------------------------------------------- scan
  // Chains are stitched after placement, so the RTL only carries the ports.
  logic [SCAN_W-1:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = '0;

endmodule
