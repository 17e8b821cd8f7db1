// ============================================================================
// scan_shift_top_tb.sv : shifts a pattern through the top's scan chains
// ============================================================================

`timescale 1ns/1ps

// Same protocol as scan_shift_tb. Both clocks run from one shift clock,
// because every chain passes clk_reg flops after the clk_l2 segments.
module scan_shift_top_tb;

  localparam int MAX_CYCLES = 16384;

  logic         clk;
  logic  [15:0] scan_in;
  logic  [15:0] scan_out;
  logic  [15:0] stimulus [MAX_CYCLES];
  int           cycles;
  int           samples;
  string        path;

  // ---------------------------------------------------------------- top
  // Shift mode: functional inputs low, resets released, scan_en high.
  flc_top u_top (
    .clk_l2          (clk),
    .rst_l2_n        (1'b1),
    .clk_reg         (clk),
    .rst_reg_n       (1'b1),
    .evict_in_valid  ('0),
    .evict_in_ready  (),
    .evict_in_addr   ('0),
    .evict_in_format ('0),
    .evict_in_data   ('0),
    .evict_out_valid (),
    .evict_out_ready ('0),
    .evict_out_addr  (),
    .evict_out_size  (),
    .evict_out_data  (),
    .fill_in_valid   ('0),
    .fill_in_ready   (),
    .fill_in_addr    ('0),
    .fill_in_size    ('0),
    .fill_in_data    ('0),
    .fill_out_valid  (),
    .fill_out_ready  ('0),
    .fill_out_addr   (),
    .fill_out_data   (),
    .read_in_valid   ('0),
    .read_in_ready   (),
    .read_in_addr    ('0),
    .read_out_valid  (),
    .read_out_ready  ('0),
    .read_out_addr   (),
    .read_out_size   (),
    .reg_req         (1'b0),
    .reg_write       (1'b0),
    .reg_addr        ('0),
    .reg_wdata       ('0),
    .reg_ack         (),
    .reg_rdata       (),
    .bus_in          ('0),
    .bus_out         (),
    .meta_req_valid  (),
    .meta_req_ready  (1'b0),
    .meta_req_write  (),
    .meta_req_tag    (),
    .meta_req_addr   (),
    .meta_req_data   (),
    .meta_req_mask   (),
    .meta_rsp_valid  (1'b0),
    .meta_rsp_ready  (),
    .meta_rsp_tag    ('0),
    .meta_rsp_data   ('0),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ---------------------------------------------------------------- shift
  // 100 MHz shift clock. scan_in changes with the falling edge.
  initial begin
    if (!$value$plusargs("stimulus=%s", path))
      $fatal(1, "no +stimulus file");
    $readmemh(path, stimulus);
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES)
      $fatal(1, "+cycles missing or above %0d", MAX_CYCLES);
    if (!$value$plusargs("samples=%s", path))
      $fatal(1, "no +samples file");
    samples = $fopen(path, "w");

    clk     = 1'b0;
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #4;
      $fdisplay(samples, "%b", scan_out);
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end

    $fclose(samples);
    $finish;
  end

endmodule
