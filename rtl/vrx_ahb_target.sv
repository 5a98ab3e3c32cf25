// ====================================================================
// vrx_ahb_target.sv : core_clk side of the register handshake
// ====================================================================

module vrx_ahb_target (
  input  logic        core_clk,
  input  logic        core_rst_edge_n,
  input  logic        link_rst_n,
  input  logic        scan_en,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [3:0]  request_addr,
  input  logic [31:0] request_wdata,
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,
  output logic        core_ready,
  output logic        reg_write,
  output logic [3:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  logic request_seen;
  logic core_alive;
  logic access;
  logic rdata_clk;

  vrx_bit_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (link_rst_n),
    .data_in  (request_toggle),
    .data_out (request_seen)
  );

  // Take the request into one flop that only the core reset clears. An AHB
  // reset landing on this edge then either leaves the request untaken or
  // lets it finish in the next cycle from the held address and data.
  always_ff @(posedge core_clk) begin
    if (!core_rst_edge_n) begin
      core_alive <= 1'b0;
      access     <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      access     <= (request_seen != ack_toggle) && !access;
    end
  end

  // ------------------------------------------------------------------
  // Acknowledge and ready
  // ------------------------------------------------------------------
  always_ff @(posedge core_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      ack_toggle <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      ack_toggle <= ack_toggle ^ access;
      core_ready <= core_alive;
    end
  end

  // Read data, held for the AHB side
  vrx_clock_gate u_rdata_gate (
    .clk         (core_clk),
    .enable      (access && !request_write),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk)
    ack_rdata <= reg_rdata;

  // ------------------------------------------------------------------
  // Register port
  // ------------------------------------------------------------------
  assign reg_write = access && request_write;
  assign reg_addr  = request_addr;
  assign reg_wdata = request_wdata;

endmodule
