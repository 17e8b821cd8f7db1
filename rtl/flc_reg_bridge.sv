// ============================================================================
// flc_reg_bridge.sv : register handshake across clk_reg and clk_l2
// ============================================================================

module flc_reg_bridge (
  // clk_reg half
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        port_req,
  input  logic        port_write,
  input  logic [15:0] port_addr,
  input  logic [31:0] port_wdata,
  output logic        port_ack,
  output logic [31:0] port_rdata,

  // clk_l2 half
  input  logic        clk_l2,
  input  logic        rf_ready,
  output logic        rf_req,
  output logic        rf_write,
  output logic [15:0] rf_addr,
  output logic [31:0] rf_wdata,
  input  logic        rf_done,
  input  logic [31:0] rf_rdata
);

  // --------------------------------------------------------------------------
  // clk_l2 reset from rst_reg_n
  // --------------------------------------------------------------------------

  // The synchronizer itself has no reset, because its only reset would be
  // the level it carries. It settles two clk_l2 cycles after power-up.
  logic l2_rst_n;

  flc_sync2 u_sync_reset (
    .clk   (clk_l2),
    .rst_n (1'b1),
    .d     (rst_reg_n),
    .q     (l2_rst_n)
  );

  // --------------------------------------------------------------------------
  // Request and ready into clk_l2
  // --------------------------------------------------------------------------

  logic req_l2;
  logic ready_l2;

  flc_sync2 u_sync_req (
    .clk   (clk_l2),
    .rst_n (l2_rst_n),
    .d     (port_req),
    .q     (req_l2)
  );

  flc_sync2 u_sync_ready (
    .clk   (clk_l2),
    .rst_n (l2_rst_n),
    .d     (rf_ready),
    .q     (ready_l2)
  );

  // --------------------------------------------------------------------------
  // clk_l2 handshake
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    BRIDGE_IDLE = 2'd0,
    BRIDGE_BUSY = 2'd1,
    BRIDGE_HOLD = 2'd2,
    BRIDGE_ACK  = 2'd3
  } bridge_state_t;

  bridge_state_t state;
  logic          ack_l2;
  logic          again;
  logic          held;

  // A register file reset at any point of an access, until the request is
  // seen to fall, sends the bridge back to IDLE. The access is then issued
  // again from the captured request once ready returns, even if the master
  // has since let go, so that a write in it takes effect after the reset.
  // The acknowledge is raised once for each access and held until the
  // request is seen to fall, through a register file reset too, since once
  // raised it may already have reached reg_ack. A reissued access raises it
  // only if the request is still held, and it changes no read data once the
  // acknowledge is up. A done in the cycle that rf_req is high belongs to an
  // abandoned access and is ignored.
  always_ff @(posedge clk_l2) begin
    if (!l2_rst_n) begin
      state      <= BRIDGE_IDLE;
      ack_l2     <= 1'b0;
      again      <= 1'b0;
      held       <= 1'b0;
      rf_req     <= 1'b0;
      rf_write   <= 1'b0;
      rf_addr    <= '0;
      rf_wdata   <= '0;
      port_rdata <= '0;
    end else begin
      rf_req <= 1'b0;
      if (!req_l2) begin
        held   <= 1'b0;
        ack_l2 <= 1'b0;
      end
      case (state)
        BRIDGE_IDLE: begin
          if (again && ready_l2) begin
            rf_req <= 1'b1;
            again  <= 1'b0;
            state  <= BRIDGE_BUSY;
          end else if (req_l2 && ready_l2) begin
            rf_req   <= 1'b1;
            rf_write <= port_write;
            rf_addr  <= port_addr;
            rf_wdata <= port_wdata;
            held     <= 1'b1;
            state    <= BRIDGE_BUSY;
          end
        end
        BRIDGE_BUSY: begin
          if (!ready_l2) begin
            again <= 1'b1;
            state <= BRIDGE_IDLE;
          end else if (rf_done && !rf_req) begin
            if (!ack_l2) begin
              port_rdata <= rf_rdata;
            end
            state <= BRIDGE_HOLD;
          end
        end
        BRIDGE_HOLD: begin
          if (!ready_l2) begin
            again <= 1'b1;
            state <= BRIDGE_IDLE;
          end else if (held) begin
            ack_l2 <= 1'b1;
            state  <= BRIDGE_ACK;
          end else begin
            state <= BRIDGE_IDLE;
          end
        end
        BRIDGE_ACK: begin
          if (!req_l2) begin
            state <= BRIDGE_IDLE;
          end else if (!ready_l2) begin
            again <= 1'b1;
            state <= BRIDGE_IDLE;
          end
        end
        default: begin
          state <= BRIDGE_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Acknowledge into clk_reg
  // --------------------------------------------------------------------------

  flc_sync2 u_sync_ack (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (ack_l2),
    .q     (port_ack)
  );

endmodule
