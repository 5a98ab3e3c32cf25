// ====================================================================
// vrx_ahb_target.sv : core_clk side of the register handshake
// ====================================================================

module vrx_ahb_target (
  input  logic        core_clk,
  input  logic        core_rst_edge_n,
  input  logic        link_rst_n,
  input  logic        link_rst_edge_n,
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

  // The request synchronizer, ack_toggle and access clear together at a
  // clock edge, from the edge-timed copy of the link reset. An asynchronous
  // clear would reach the two sides of the comparison at different times,
  // and access could take the mismatch between them as a request.
  vrx_bit_sync_clear u_request_sync (
    .clk      (core_clk),
    .clear_n  (link_rst_edge_n),
    .data_in  (request_toggle),
    .data_out (request_seen)
  );

  // A request taken on the edge at which the link reset is seen finishes in
  // the next cycle from the held address and data.
  always_ff @(posedge core_clk) begin
    if (!core_rst_edge_n)
      core_alive <= 1'b0;
    else
      core_alive <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_edge_n || !link_rst_edge_n)
      access <= 1'b0;
    else
      access <= (request_seen != ack_toggle) && !access;
  end

  // ------------------------------------------------------------------
  // Acknowledge and ready
  // ------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!link_rst_edge_n)
      ack_toggle <= 1'b0;
    else
      ack_toggle <= ack_toggle ^ access;
  end

  // Ready drops as soon as the link reset is asserted
  always_ff @(posedge core_clk or negedge link_rst_n) begin
    if (!link_rst_n)
      core_ready <= 1'b0;
    else
      core_ready <= core_alive;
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
