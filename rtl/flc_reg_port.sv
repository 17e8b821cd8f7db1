// ============================================================================
// flc_reg_port.sv : register port request and read-data registers
// ============================================================================

module flc_reg_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        port_req,
  output logic        port_write,
  output logic [15:0] port_addr,
  output logic [31:0] port_wdata,
  input  logic        port_ack,
  input  logic [31:0] port_rdata
);

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_req   <= 1'b0;
      port_write <= 1'b0;
      port_addr  <= '0;
      port_wdata <= '0;
    end else begin
      port_req   <= reg_req;
      port_write <= reg_write;
      port_addr  <= reg_addr;
      port_wdata <= reg_wdata;
    end
  end

  // The read data crosses as a held level. It is taken on the rising
  // acknowledge, which reaches this side two flops after the data settled.
  // The bridge holds its acknowledge until it sees the request fall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= port_ack;
      if (port_ack && !reg_ack) begin
        reg_rdata <= port_rdata;
      end
    end
  end

endmodule
