// ============================================================================
// flc_up_station.sv : up chain station delivering local fills
// ============================================================================

module flc_up_station
  import flc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [2:0]        slice_id,

  // from the station or agent to the south
  input  logic [FLIT_W-1:0] in_flit,
  output logic              in_credit,

  // fills for this slice
  output logic              local_valid,
  output logic [FLIT_W-1:0] local_flit,
  input  logic              local_ready,

  // to the station to the north
  output logic [FLIT_W-1:0] out_flit,
  input  logic              out_credit
);

  localparam int DEPTH = STATION_DEPTH;

  // ---------------------------------------------------------------- input buffer
  // Entry 0 is always the oldest flit. The slice match is taken at capture so
  // that the local valid comes straight from a register.
  logic [DEPTH-1:0][FLIT_W-1:0] entry;
  logic [DEPTH-1:0]             entry_valid;
  logic [DEPTH-1:0]             entry_local;
  logic [DEPTH-1:0][FLIT_W-1:0] shifted;
  logic [DEPTH-1:0]             shifted_valid;
  logic [DEPTH-1:0]             shifted_local;
  logic [DEPTH-1:0]             free_slot;
  logic                         arrive;
  logic                         arrive_local;
  logic                         pop;

  assign arrive       = in_flit[FLIT_VALID];
  assign arrive_local = in_flit[FLIT_SLICE_LSB +: 3] == slice_id;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop && i < DEPTH - 1) begin
        shifted[i]       = entry[i + 1];
        shifted_valid[i] = entry_valid[i + 1];
        shifted_local[i] = entry_local[i + 1];
      end else if (pop) begin
        shifted[i]       = entry[i];
        shifted_valid[i] = 1'b0;
        shifted_local[i] = entry_local[i];
      end else begin
        shifted[i]       = entry[i];
        shifted_valid[i] = entry_valid[i];
        shifted_local[i] = entry_local[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0)
        free_slot[i] = !shifted_valid[i];
      else
        free_slot[i] = !shifted_valid[i] && shifted_valid[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_valid <= '0;
    else
      entry_valid <= shifted_valid | (free_slot & {DEPTH{arrive}});
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (free_slot[i]) begin
        entry[i]       <= in_flit;
        entry_local[i] <= arrive_local;
      end else if (pop) begin
        entry[i]       <= shifted[i];
        entry_local[i] <= shifted_local[i];
      end
    end
  end

  // ---------------------------------------------------------------- credits
  logic [2:0] credits;
  logic       send_north;
  logic       take_local;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= 3'(DEPTH);
    else
      credits <= credits + 3'(out_credit) - 3'(send_north);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_credit <= 1'b0;
    else
      in_credit <= pop;
  end

  // ---------------------------------------------------------------- head
  assign local_valid = entry_valid[0] && entry_local[0];
  assign local_flit  = entry[0];
  assign take_local  = local_valid && local_ready;
  assign send_north  = entry_valid[0] && !entry_local[0] && credits != 3'd0;
  assign pop         = take_local || send_north;

  // ---------------------------------------------------------------- output register
  logic              out_valid;
  logic [FLIT_W-2:0] out_body;

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= send_north;
  end

  always_ff @(posedge clk) begin
    if (send_north)
      out_body <= entry[0][FLIT_W-2:0];
  end

  assign out_flit = {out_valid, out_body};

  // ---------------------------------------------------------------- checks
  // Registers power up in any state, and so do the three reset registers
  // between the pin and this station (two at the top, one in the slice). A
  // low start value among them resets this station alone for a cycle or
  // two while its neighbours still hold random state, so the checks wait
  // for a reset held three cycles, which only the pin gives. The flags
  // exist in simulation only.
  bit [1:0] reset_low  = 2'b00;
  bit       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low <= rst_n ? 2'b00 : {reset_low[0], 1'b1};
    if (!rst_n && reset_low[1])
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(arrive && (&shifted_valid)));
      assert (!(out_credit && credits == 3'(DEPTH)));
    end
  end

endmodule
