// ============================================================================
// flc_down_station.sv : down chain station merging local flits
// ============================================================================

module flc_down_station
  import flc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // from the station to the north
  input  logic [FLIT_W-1:0] in_flit,
  output logic              in_credit,

  // this slice's own flits
  input  logic              local_valid,
  input  logic [FLIT_W-1:0] local_flit,
  output logic              local_ready,

  // to the station or agent to the south
  output logic [FLIT_W-1:0] out_flit,
  input  logic              out_credit
);

  localparam int DEPTH = STATION_DEPTH;

  // ---------------------------------------------------------------- input buffer
  // Entry 0 is always the oldest flit. Data is written into the first free
  // entry in every cycle, so only the valid bit depends on the incoming flit.
  logic [DEPTH-1:0][FLIT_W-1:0] entry;
  logic [DEPTH-1:0]             entry_valid;
  logic [DEPTH-1:0][FLIT_W-1:0] shifted;
  logic [DEPTH-1:0]             shifted_valid;
  logic [DEPTH-1:0]             free_slot;
  logic                         arrive;
  logic                         pop;

  assign arrive = in_flit[FLIT_VALID];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop && i < DEPTH - 1) begin
        shifted[i]       = entry[i + 1];
        shifted_valid[i] = entry_valid[i + 1];
      end else if (pop) begin
        shifted[i]       = entry[i];
        shifted_valid[i] = 1'b0;
      end else begin
        shifted[i]       = entry[i];
        shifted_valid[i] = entry_valid[i];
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
      if (free_slot[i])
        entry[i] <= in_flit;
      else if (pop)
        entry[i] <= shifted[i];
    end
  end

  // ---------------------------------------------------------------- credits
  logic [2:0] credits;
  logic       can_send;
  logic       send;

  assign can_send = credits != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= 3'(DEPTH);
    else
      credits <= credits + 3'(out_credit) - 3'(send);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_credit <= 1'b0;
    else
      in_credit <= pop;
  end

  // ---------------------------------------------------------------- merge
  // Both sources waiting: take turns, starting with through traffic.
  logic turn_local;
  logic send_local;
  logic send_through;

  assign local_ready  = can_send && (!entry_valid[0] || turn_local);
  assign send_local   = local_valid && local_ready;
  assign send_through = can_send && entry_valid[0] && !send_local;
  assign pop          = send_through;
  assign send         = send_local || send_through;

  always_ff @(posedge clk) begin
    if (!rst_n)
      turn_local <= 1'b0;
    else if (send_through)
      turn_local <= 1'b1;
    else if (send_local)
      turn_local <= 1'b0;
  end

  // ---------------------------------------------------------------- output register
  logic                out_valid;
  logic [FLIT_W-2:0]   out_body;

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= send;
  end

  always_ff @(posedge clk) begin
    if (send_local)
      out_body <= local_flit[FLIT_W-2:0];
    else if (send_through)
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
      assert (!(local_valid && !local_flit[FLIT_VALID]));
    end
  end

endmodule
