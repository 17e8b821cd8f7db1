// ============================================================================
// flc_compress.sv : eviction compress path of one slice
// ============================================================================

module flc_compress
  import flc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  accept_en,

  input  logic                  compress_en,
  input  logic [2:0]            width_limit_fp32,
  input  logic [1:0]            width_limit_fp16,

  input  logic                  evict_in_valid,
  output logic                  evict_in_ready,
  input  logic [ADDR_W-1:0]     evict_in_addr,
  input  logic                  evict_in_format,
  input  logic [BEAT_W-1:0]     evict_in_data,

  output logic                  evict_out_valid,
  input  logic                  evict_out_ready,
  output logic [ADDR_W-1:0]     evict_out_addr,
  output logic [SIZE_W-1:0]     evict_out_size,
  output logic [BEAT_W-1:0]     evict_out_data,

  output logic                  trk_push,
  output logic [ADDR_W-1:0]     trk_push_addr,
  input  logic                  trk_full,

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

  // ==========================================================================
  // Internal connections
  // ==========================================================================

  logic                  beat_valid;
  logic [1:0]            beat_index;
  logic [4:0]            beat_slot;
  logic                  beat_format;
  logic [2:0]            beat_limit;
  logic [BEAT_W-1:0]     beat_data;

  logic [1:0]            sram_ce;
  logic [1:0]            sram_we;
  logic [1:0][5:0]       sram_addr;
  logic [BEAT_W-1:0]     sram_wdata;
  logic [1:0][BEAT_W-1:0] sram_rdata;

  logic [1:0]            write_busy;
  logic [5:0]            lines_written;
  logic                  line_free;
  logic                  read_valid;
  logic                  read_sram;
  logic [5:0]            read_addr;

  logic                  min_valid;
  logic [4:0]            min_slot;
  logic [7:0]            min_value;
  logic                  decision_valid;
  logic [4:0]            decision_slot;
  logic [1:0]            decision_mode;
  logic [2:0]            decision_width;

  logic [4:0]            format_lookup_slot;
  logic                  format_lookup;
  logic [4:0]            min_lookup_slot;
  logic [7:0]            min_lookup;
  logic [4:0]            decision_lookup_slot;
  logic [1:0]            mode_lookup;
  logic [2:0]            width_lookup;
  logic [4:0]            addr_lookup_slot;
  logic [ADDR_W-1:0]     addr_lookup;

  logic                  drain_valid;
  logic                  drain_ready;
  logic [BEAT_W-1:0]     drain_data;
  logic [ADDR_W-1:0]     drain_addr;
  logic [SIZE_W-1:0]     drain_size;
  logic [1:0]            drain_mode;
  logic [2:0]            drain_width;
  logic                  drain_last;

  // ==========================================================================
  // Ingress
  // ==========================================================================

  flc_evict_ingress u_ingress (
    .clk                  (clk),
    .rst_n                (rst_n),
    .accept_en            (accept_en),
    .compress_en          (compress_en),
    .width_limit_fp32     (width_limit_fp32),
    .width_limit_fp16     (width_limit_fp16),
    .evict_in_valid       (evict_in_valid),
    .evict_in_ready       (evict_in_ready),
    .evict_in_addr        (evict_in_addr),
    .evict_in_format      (evict_in_format),
    .evict_in_data        (evict_in_data),
    .trk_push             (trk_push),
    .trk_push_addr        (trk_push_addr),
    .trk_full             (trk_full),
    .beat_valid           (beat_valid),
    .beat_index           (beat_index),
    .beat_slot            (beat_slot),
    .beat_format          (beat_format),
    .beat_limit           (beat_limit),
    .beat_data            (beat_data),
    .sram_ce              (sram_ce),
    .sram_we              (sram_we),
    .sram_addr            (sram_addr),
    .sram_wdata           (sram_wdata),
    .write_busy           (write_busy),
    .lines_written        (lines_written),
    .line_free            (line_free),
    .read_valid           (read_valid),
    .read_sram            (read_sram),
    .read_addr            (read_addr),
    .min_valid            (min_valid),
    .min_slot             (min_slot),
    .min_value            (min_value),
    .decision_valid       (decision_valid),
    .decision_slot        (decision_slot),
    .decision_mode        (decision_mode),
    .decision_width       (decision_width),
    .format_lookup_slot   (format_lookup_slot),
    .format_lookup        (format_lookup),
    .min_lookup_slot      (min_lookup_slot),
    .min_lookup           (min_lookup),
    .decision_lookup_slot (decision_lookup_slot),
    .mode_lookup          (mode_lookup),
    .width_lookup         (width_lookup),
    .addr_lookup_slot     (addr_lookup_slot),
    .addr_lookup          (addr_lookup)
  );

  // ==========================================================================
  // Staging SRAMs, even and odd lines
  // ==========================================================================

  for (genvar k = 0; k < 2; k++) begin : g_stage
    flc_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (sram_ce[k]),
      .we    (sram_we[k]),
      .addr  (sram_addr[k]),
      .wdata (sram_wdata),
      .rdata (sram_rdata[k])
    );
  end

  // ==========================================================================
  // Range unit
  // ==========================================================================

  flc_range_unit u_range (
    .clk            (clk),
    .rst_n          (rst_n),
    .beat_valid     (beat_valid),
    .beat_index     (beat_index),
    .beat_slot      (beat_slot),
    .beat_format    (beat_format),
    .beat_limit     (beat_limit),
    .beat_data      (beat_data),
    .min_valid      (min_valid),
    .min_slot       (min_slot),
    .min_value      (min_value),
    .decision_valid (decision_valid),
    .decision_slot  (decision_slot),
    .decision_mode  (decision_mode),
    .decision_width (decision_width)
  );

  // ==========================================================================
  // Packer
  // ==========================================================================

  flc_packer u_packer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .lines_written        (lines_written),
    .write_busy           (write_busy),
    .line_free            (line_free),
    .read_valid           (read_valid),
    .read_sram            (read_sram),
    .read_addr            (read_addr),
    .sram0_rdata          (sram_rdata[0]),
    .sram1_rdata          (sram_rdata[1]),
    .format_lookup_slot   (format_lookup_slot),
    .format_lookup        (format_lookup),
    .min_lookup_slot      (min_lookup_slot),
    .min_lookup           (min_lookup),
    .decision_lookup_slot (decision_lookup_slot),
    .mode_lookup          (mode_lookup),
    .width_lookup         (width_lookup),
    .addr_lookup_slot     (addr_lookup_slot),
    .addr_lookup          (addr_lookup),
    .min_valid            (min_valid),
    .min_slot             (min_slot),
    .min_value            (min_value),
    .decision_valid       (decision_valid),
    .decision_slot        (decision_slot),
    .decision_mode        (decision_mode),
    .decision_width       (decision_width),
    .drain_valid          (drain_valid),
    .drain_ready          (drain_ready),
    .drain_data           (drain_data),
    .drain_addr           (drain_addr),
    .drain_size           (drain_size),
    .drain_mode           (drain_mode),
    .drain_width          (drain_width),
    .drain_last           (drain_last)
  );

  // ==========================================================================
  // Egress
  // ==========================================================================

  flc_evict_egress u_egress (
    .clk             (clk),
    .rst_n           (rst_n),
    .drain_valid     (drain_valid),
    .drain_ready     (drain_ready),
    .drain_data      (drain_data),
    .drain_addr      (drain_addr),
    .drain_size      (drain_size),
    .drain_mode      (drain_mode),
    .drain_width     (drain_width),
    .drain_last      (drain_last),
    .evict_out_valid (evict_out_valid),
    .evict_out_ready (evict_out_ready),
    .evict_out_addr  (evict_out_addr),
    .evict_out_size  (evict_out_size),
    .evict_out_data  (evict_out_data),
    .md_valid        (md_valid),
    .md_ready        (md_ready),
    .md_addr         (md_addr),
    .md_size         (md_size),
    .md_mode         (md_mode),
    .md_width        (md_width),
    .md_tail         (md_tail),
    .stat_compressed (stat_compressed),
    .stat_raw        (stat_raw)
  );

endmodule
