// ====================================================================
// vrx_host.sv : host interface, AHB-Lite slave and registers
// ====================================================================

module vrx_host (
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [19:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst_edge_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        acc_enable,
  output logic [2:0]  acc_column,
  output logic        acc_clear_count,
  output logic        upd_start,
  output logic [2:0]  upd_column,
  output logic [3:0]  upd_gain,
  output logic        host_req,
  output logic        host_write,
  output logic [2:0]  host_ram,
  output logic [10:0] host_addr,
  output logic [63:0] host_wdata,
  output logic [63:0] host_mask,
  input  logic        host_done,
  input  logic [63:0] host_rdata,
  input  logic        drop_event,
  input  logic        sym_early_event,
  input  logic        upd_done_event,
  input  logic [7:0]  sync_count,
  input  logic        upd_busy,
  input  logic [7:0]  upd_next_tone
);

  logic        link_reset_n;
  logic        ahb_link_rst_n;
  logic        core_link_rst_n;
  logic        core_link_edge_n;

  logic        request_toggle;
  logic        request_write;
  logic [3:0]  request_addr;
  logic [31:0] request_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        core_ready;

  logic        reg_write;
  logic [3:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  // ------------------------------------------------------------------
  // Handshake resets
  // ------------------------------------------------------------------
  // Either reset clears the handshake on both sides, and each side releases
  // it on its own clock. The core side's request and acknowledge registers
  // take the edge-timed copy, so that they clear at one edge.
  assign link_reset_n = ahb_hresetn && core_rst_n;

  vrx_reset_sync u_ahb_link_reset (
    .clk       (ahb_hclk),
    .rst_in_n  (link_reset_n),
    .test_mode (test_mode),
    .rst_out_n (ahb_link_rst_n)
  );

  vrx_reset_sync_edge u_core_link_reset (
    .clk        (core_clk),
    .rst_in_n   (link_reset_n),
    .test_mode  (test_mode),
    .rst_out_n  (core_link_rst_n),
    .rst_edge_n (core_link_edge_n)
  );

  // ------------------------------------------------------------------
  // AHB side
  // ------------------------------------------------------------------
  vrx_ahb_slave u_slave (
    .ahb_hclk       (ahb_hclk),
    .ahb_hresetn    (ahb_hresetn),
    .link_rst_n     (ahb_link_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hready     (ahb_hready),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .ack_toggle     (ack_toggle),
    .ack_rdata      (ack_rdata),
    .core_ready     (core_ready)
  );

  // ------------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------------
  vrx_ahb_target u_target (
    .core_clk        (core_clk),
    .core_rst_edge_n (core_rst_edge_n),
    .link_rst_n      (core_link_rst_n),
    .link_rst_edge_n (core_link_edge_n),
    .scan_en         (scan_en),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .ack_toggle      (ack_toggle),
    .ack_rdata       (ack_rdata),
    .core_ready      (core_ready),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata)
  );

  vrx_regs u_regs (
    .core_clk        (core_clk),
    .core_rst_edge_n (core_rst_edge_n),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .acc_enable      (acc_enable),
    .acc_column      (acc_column),
    .acc_clear_count (acc_clear_count),
    .upd_start       (upd_start),
    .upd_column      (upd_column),
    .upd_gain        (upd_gain),
    .host_req        (host_req),
    .host_write      (host_write),
    .host_ram        (host_ram),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_mask       (host_mask),
    .host_done       (host_done),
    .host_rdata      (host_rdata),
    .drop_event      (drop_event),
    .sym_early_event (sym_early_event),
    .upd_done_event  (upd_done_event),
    .sync_count      (sync_count),
    .upd_busy        (upd_busy),
    .upd_next_tone   (upd_next_tone)
  );

endmodule
