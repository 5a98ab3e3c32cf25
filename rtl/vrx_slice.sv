// ====================================================================
// vrx_slice.sv : vectoring receiver slice top level
// ====================================================================

module vrx_slice (
  // Core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Samples and frame strobes
  input  logic         rx_valid,
  input  logic [167:0] rx_data,
  input  logic         frm_symbol,
  input  logic         frm_sync,
  input  logic         frm_idle,

  // AHB-Lite slave
  input  logic         ahb_hclk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [19:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_ahb_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         scan_ahb_out,

  // Decisions and scan out
  output logic         dec_valid,
  output logic         dec_first,
  output logic         dec_sync,
  output logic [7:0]   dec_tone,
  output logic [71:0]  dec_data,
  output logic [7:0]   scan_out
);

  localparam int COF_RAMS = 4;
  localparam int ERR_RAMS = 3;
  localparam int BITS_RAM = 7;

  logic         core_rst_sync_n;
  logic         core_rst_edge_n;

  // Host side
  logic         acc_enable;
  logic [2:0]   acc_column;
  logic         acc_clear_count;
  logic         upd_start;
  logic [2:0]   upd_column;
  logic [3:0]   upd_gain;
  logic         host_req;
  logic         host_write;
  logic [2:0]   host_ram;
  logic [10:0]  host_addr;
  logic [63:0]  host_wdata;
  logic [63:0]  host_mask;
  logic         host_done;
  logic [63:0]  host_rdata;
  logic         drop_event;
  logic         sym_early_event;
  logic         upd_done_event;
  logic [7:0]   sync_count;
  logic         upd_busy;
  logic [7:0]   upd_next_tone;

  // Cadence
  logic         symbol_start;
  logic         symbol_sync;
  logic         symbol_idle;
  logic         symbol_seen;
  logic         band;
  logic [10:0]  cycle;
  logic [7:0]   period;

  // Feeders
  logic         feed_request;
  logic [10:0]  feed_address;
  logic         bits_request;
  logic [7:0]   bits_address;

  // Accumulator
  logic [2:0]   acc_request;
  logic [2:0]   acc_write;
  logic [23:0]  acc_address;
  logic [143:0] acc_data;
  logic [143:0] acc_mask;

  // Update engine
  logic [2:0]   upd_err_request;
  logic         upd_err_write;
  logic [7:0]   upd_err_address;
  logic         upd_cof_request;
  logic         upd_cof_write;
  logic         upd_cof_low_write;
  logic [10:0]  upd_cof_address;
  logic [63:0]  upd_cof_low_data;
  logic [63:0]  upd_cof_low_mask;
  logic [63:0]  upd_cof_high_data;
  logic [63:0]  upd_cof_high_mask;

  // SRAM pins and capture registers
  logic [COF_RAMS-1:0] cof_enable;
  logic [COF_RAMS-1:0] cof_write;
  logic [COF_RAMS-1:0] cof_read;
  logic [10:0]  cof_address    [COF_RAMS];
  logic [63:0]  cof_pin_data   [COF_RAMS];
  logic [63:0]  cof_pin_mask   [COF_RAMS];
  logic [63:0]  cof_dout       [COF_RAMS];
  logic [255:0] cof_capture;
  logic [ERR_RAMS-1:0] err_enable;
  logic [ERR_RAMS-1:0] err_write;
  logic [ERR_RAMS-1:0] err_read;
  logic [7:0]   err_address    [ERR_RAMS];
  logic [47:0]  err_pin_data   [ERR_RAMS];
  logic [47:0]  err_pin_mask   [ERR_RAMS];
  logic [47:0]  err_dout       [ERR_RAMS];
  logic [143:0] err_capture;
  logic         bits_enable;
  logic         bits_write;
  logic         bits_read;
  logic [7:0]   bits_pin_address;
  logic [31:0]  bits_pin_data;
  logic [31:0]  bits_pin_mask;
  logic [31:0]  bits_dout;
  logic [31:0]  bits_capture;

  // Host access
  logic [7:0]   host_select;
  logic [7:0]   host_grant;
  logic         host_pending;
  logic         host_captured;
  logic [63:0]  host_read_select;
  logic         host_issued;
  logic         host_in_ram;
  logic         host_settle;

  // Tile buses, index p between tile p and tile p + 1
  logic         smp_valid  [7];
  logic         smp_first  [7];
  logic         smp_sync   [7];
  logic [7:0]   smp_tone   [7];
  logic [23:0]  smp_bits   [7];
  logic [167:0] smp_data   [7];
  logic         cof_valid  [6];
  logic [3:0]   cof_slot   [6];
  logic [255:0] cof_data   [6];
  logic [5:0]   dcn_strobe [7];
  logic [71:0]  dcn_data   [7];
  logic [5:0]   err_strobe [7];
  logic [95:0]  err_data   [7];
  logic [7:0]   scan_chain [7];

  // ------------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------------
  // The tiles take the raw core_rst_n and synchronize it themselves.
  // The RAM clients, the arbiters and the host request are cleared
  // synchronously by core_rst_edge_n, so that no value that a RAM pin
  // register samples moves between edges when the reset is asserted.
  vrx_reset_sync_edge u_reset_sync (
    .clk        (core_clk),
    .rst_in_n   (core_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (core_rst_sync_n),
    .rst_edge_n (core_rst_edge_n)
  );

  // ------------------------------------------------------------------
  // AHB-Lite slave and registers
  // ------------------------------------------------------------------
  vrx_host u_host (
    .ahb_hclk        (ahb_hclk),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hready      (ahb_hready),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_rst_edge_n (core_rst_edge_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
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

  // The AHB-clock chain is stitched by scan insertion
  assign scan_ahb_out = 1'b0;

  // ------------------------------------------------------------------
  // Sample front end
  // ------------------------------------------------------------------
  vrx_front u_front (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .rx_valid        (rx_valid),
    .rx_data         (rx_data),
    .frm_symbol      (frm_symbol),
    .frm_sync        (frm_sync),
    .frm_idle        (frm_idle),
    .bits_data       (bits_capture[23:0]),
    .smp_valid       (smp_valid[0]),
    .smp_first       (smp_first[0]),
    .smp_sync        (smp_sync[0]),
    .smp_tone        (smp_tone[0]),
    .smp_bits        (smp_bits[0]),
    .smp_data        (smp_data[0]),
    .symbol_start    (symbol_start),
    .symbol_sync     (symbol_sync),
    .symbol_idle     (symbol_idle),
    .symbol_seen     (symbol_seen),
    .band            (band),
    .cycle           (cycle),
    .period          (period),
    .drop_event      (drop_event),
    .sym_early_event (sym_early_event)
  );

  // ------------------------------------------------------------------
  // Coefficient feeders
  // ------------------------------------------------------------------
  vrx_feeder u_feeder (
    .clk           (core_clk),
    .rst_n         (core_rst_edge_n),
    .symbol_seen   (symbol_seen),
    .band          (band),
    .cycle         (cycle),
    .cof_request   (feed_request),
    .cof_address   (feed_address),
    .bits_request  (bits_request),
    .bits_address  (bits_address),
    .cof_read_data (cof_capture),
    .cof_valid     (cof_valid[0]),
    .cof_slot      (cof_slot[0]),
    .cof_data      (cof_data[0])
  );

  // ------------------------------------------------------------------
  // Pilot-error accumulator
  // ------------------------------------------------------------------
  vrx_accum u_accum (
    .clk             (core_clk),
    .rst_n           (core_rst_edge_n),
    .symbol_start    (symbol_start),
    .symbol_sync     (symbol_sync),
    .symbol_idle     (symbol_idle),
    .period          (period),
    .acc_enable      (acc_enable),
    .acc_column      (acc_column),
    .acc_clear_count (acc_clear_count),
    .upd_busy        (upd_busy),
    .round_end       (upd_done_event),
    .sync_count      (sync_count),
    .err_strobe      (err_strobe[0]),
    .err_data        (err_data[0]),
    .ram_request     (acc_request),
    .ram_write       (acc_write),
    .ram_address     (acc_address),
    .ram_data        (acc_data),
    .ram_mask        (acc_mask),
    .ram_read_data   (err_capture)
  );

  // ------------------------------------------------------------------
  // Update engine
  // ------------------------------------------------------------------
  vrx_update u_update (
    .clk                (core_clk),
    .rst_n              (core_rst_edge_n),
    .symbol_seen        (symbol_seen),
    .band               (band),
    .cycle              (cycle),
    .upd_start          (upd_start),
    .upd_column         (upd_column),
    .upd_gain           (upd_gain),
    .upd_busy           (upd_busy),
    .upd_next_tone      (upd_next_tone),
    .upd_done_event     (upd_done_event),
    .err_request        (upd_err_request),
    .err_write          (upd_err_write),
    .err_address        (upd_err_address),
    .err_read_data      (err_capture),
    .cof_request        (upd_cof_request),
    .cof_write          (upd_cof_write),
    .cof_low_write      (upd_cof_low_write),
    .cof_address        (upd_cof_address),
    .cof_low_data       (upd_cof_low_data),
    .cof_low_mask       (upd_cof_low_mask),
    .cof_high_data      (upd_cof_high_data),
    .cof_high_mask      (upd_cof_high_mask),
    .cof_low_read_data  (cof_capture[191:168]),
    .cof_high_read_data (cof_capture[251:192])
  );

  // ------------------------------------------------------------------
  // Host access to the SRAMs
  // ------------------------------------------------------------------
  // One access at a time. The request stays blocked for a cycle after
  // host_done, until the host has taken it down.
  for (genvar ram = 0; ram < 8; ram++) begin : gen_host_select
    assign host_select[ram] = host_req && !host_pending && host_ram == 3'(ram);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_edge_n) begin
      host_pending  <= 1'b0;
      host_issued   <= 1'b0;
      host_in_ram   <= 1'b0;
      host_captured <= 1'b0;
      host_done     <= 1'b0;
      host_settle   <= 1'b0;
    end else begin
      host_issued   <= |host_grant;
      host_in_ram   <= host_issued;
      host_captured <= host_in_ram;
      host_done     <= host_captured;
      host_settle   <= host_done;
      if (|host_grant) begin
        host_pending <= 1'b1;
      end else if (host_settle) begin
        host_pending <= 1'b0;
      end
    end
  end

  always_comb begin
    case (host_ram)
      3'd0:    host_read_select = cof_capture[63:0];
      3'd1:    host_read_select = cof_capture[127:64];
      3'd2:    host_read_select = cof_capture[191:128];
      3'd3:    host_read_select = cof_capture[255:192];
      3'd4:    host_read_select = {16'd0, err_capture[47:0]};
      3'd5:    host_read_select = {16'd0, err_capture[95:48]};
      3'd6:    host_read_select = {16'd0, err_capture[143:96]};
      default: host_read_select = {32'd0, bits_capture};
    endcase
  end

  // The capture registers lie along the whole RAM strip, so the selected
  // word is registered before it travels to the register file.
  always_ff @(posedge core_clk) begin
    if (host_captured) begin
      host_rdata <= host_read_select;
    end
  end

  // ------------------------------------------------------------------
  // Coefficient RAMs
  // ------------------------------------------------------------------
  // Only cof_ram2 and cof_ram3 hold factor bits that the engine writes
  for (genvar ram = 0; ram < COF_RAMS; ram++) begin : gen_cof_port
    logic        update_request;
    logic        update_write;
    logic [63:0] update_data;
    logic [63:0] update_mask;

    if (ram == 2) begin : gen_low
      assign update_request = upd_cof_request && (!upd_cof_write || upd_cof_low_write);
      assign update_data    = upd_cof_low_data;
      assign update_mask    = upd_cof_low_mask;
    end else if (ram == 3) begin : gen_high
      assign update_request = upd_cof_request;
      assign update_data    = upd_cof_high_data;
      assign update_mask    = upd_cof_high_mask;
    end else begin : gen_none
      assign update_request = 1'b0;
      assign update_data    = '0;
      assign update_mask    = '0;
    end
    assign update_write = upd_cof_write;

    vrx_ram_arbiter #(
      .ADDRESS_BITS (11),
      .DATA_BITS    (64)
    ) u_arbiter (
      .clk            (core_clk),
      .rst_n          (core_rst_edge_n),
      .first_request  (feed_request),
      .first_write    (1'b0),
      .first_address  (feed_address),
      .first_data     ('0),
      .first_mask     ('0),
      .update_request (update_request),
      .update_write   (update_write),
      .update_address (upd_cof_address),
      .update_data    (update_data),
      .update_mask    (update_mask),
      .host_request   (host_select[ram]),
      .host_write     (host_write),
      .host_address   (host_addr),
      .host_data      (host_wdata),
      .host_mask      (host_mask),
      .host_grant     (host_grant[ram]),
      .ram_enable     (cof_enable[ram]),
      .ram_write      (cof_write[ram]),
      .ram_read       (cof_read[ram]),
      .ram_address    (cof_address[ram]),
      .ram_data       (cof_pin_data[ram]),
      .ram_mask       (cof_pin_mask[ram]),
      .ram_read_data  (cof_dout[ram]),
      .read_data      (cof_capture[64 * ram +: 64])
    );
  end

  vrx_ram_2048x64 cof_ram0 (
    .clk        (core_clk),
    .enable     (cof_enable[0]),
    .write      (cof_write[0]),
    .read       (cof_read[0]),
    .address    (cof_address[0]),
    .write_data (cof_pin_data[0]),
    .write_mask (cof_pin_mask[0]),
    .read_data  (cof_dout[0])
  );

  vrx_ram_2048x64 cof_ram1 (
    .clk        (core_clk),
    .enable     (cof_enable[1]),
    .write      (cof_write[1]),
    .read       (cof_read[1]),
    .address    (cof_address[1]),
    .write_data (cof_pin_data[1]),
    .write_mask (cof_pin_mask[1]),
    .read_data  (cof_dout[1])
  );

  vrx_ram_2048x64 cof_ram2 (
    .clk        (core_clk),
    .enable     (cof_enable[2]),
    .write      (cof_write[2]),
    .read       (cof_read[2]),
    .address    (cof_address[2]),
    .write_data (cof_pin_data[2]),
    .write_mask (cof_pin_mask[2]),
    .read_data  (cof_dout[2])
  );

  vrx_ram_2048x64 cof_ram3 (
    .clk        (core_clk),
    .enable     (cof_enable[3]),
    .write      (cof_write[3]),
    .read       (cof_read[3]),
    .address    (cof_address[3]),
    .write_data (cof_pin_data[3]),
    .write_mask (cof_pin_mask[3]),
    .read_data  (cof_dout[3])
  );

  // ------------------------------------------------------------------
  // Pilot-error RAMs
  // ------------------------------------------------------------------
  for (genvar ram = 0; ram < ERR_RAMS; ram++) begin : gen_err_port
    vrx_ram_arbiter #(
      .ADDRESS_BITS (8),
      .DATA_BITS    (48)
    ) u_arbiter (
      .clk            (core_clk),
      .rst_n          (core_rst_edge_n),
      .first_request  (acc_request[ram]),
      .first_write    (acc_write[ram]),
      .first_address  (acc_address[8 * ram +: 8]),
      .first_data     (acc_data[48 * ram +: 48]),
      .first_mask     (acc_mask[48 * ram +: 48]),
      .update_request (upd_err_request[ram]),
      .update_write   (upd_err_write),
      .update_address (upd_err_address),
      .update_data    ('0),
      .update_mask    ('1),
      .host_request   (host_select[COF_RAMS + ram]),
      .host_write     (host_write),
      .host_address   (host_addr[7:0]),
      .host_data      (host_wdata[47:0]),
      .host_mask      (host_mask[47:0]),
      .host_grant     (host_grant[COF_RAMS + ram]),
      .ram_enable     (err_enable[ram]),
      .ram_write      (err_write[ram]),
      .ram_read       (err_read[ram]),
      .ram_address    (err_address[ram]),
      .ram_data       (err_pin_data[ram]),
      .ram_mask       (err_pin_mask[ram]),
      .ram_read_data  (err_dout[ram]),
      .read_data      (err_capture[48 * ram +: 48])
    );
  end

  vrx_ram_256x48 err_ram0 (
    .clk        (core_clk),
    .enable     (err_enable[0]),
    .write      (err_write[0]),
    .read       (err_read[0]),
    .address    (err_address[0]),
    .write_data (err_pin_data[0]),
    .write_mask (err_pin_mask[0]),
    .read_data  (err_dout[0])
  );

  vrx_ram_256x48 err_ram1 (
    .clk        (core_clk),
    .enable     (err_enable[1]),
    .write      (err_write[1]),
    .read       (err_read[1]),
    .address    (err_address[1]),
    .write_data (err_pin_data[1]),
    .write_mask (err_pin_mask[1]),
    .read_data  (err_dout[1])
  );

  vrx_ram_256x48 err_ram2 (
    .clk        (core_clk),
    .enable     (err_enable[2]),
    .write      (err_write[2]),
    .read       (err_read[2]),
    .address    (err_address[2]),
    .write_data (err_pin_data[2]),
    .write_mask (err_pin_mask[2]),
    .read_data  (err_dout[2])
  );

  // ------------------------------------------------------------------
  // Bit-loading RAM
  // ------------------------------------------------------------------
  vrx_ram_arbiter #(
    .ADDRESS_BITS (8),
    .DATA_BITS    (32)
  ) u_bits_arbiter (
    .clk            (core_clk),
    .rst_n          (core_rst_edge_n),
    .first_request  (bits_request),
    .first_write    (1'b0),
    .first_address  (bits_address),
    .first_data     ('0),
    .first_mask     ('0),
    .update_request (1'b0),
    .update_write   (1'b0),
    .update_address ('0),
    .update_data    ('0),
    .update_mask    ('0),
    .host_request   (host_select[BITS_RAM]),
    .host_write     (host_write),
    .host_address   (host_addr[7:0]),
    .host_data      (host_wdata[31:0]),
    .host_mask      (host_mask[31:0]),
    .host_grant     (host_grant[BITS_RAM]),
    .ram_enable     (bits_enable),
    .ram_write      (bits_write),
    .ram_read       (bits_read),
    .ram_address    (bits_pin_address),
    .ram_data       (bits_pin_data),
    .ram_mask       (bits_pin_mask),
    .ram_read_data  (bits_dout),
    .read_data      (bits_capture)
  );

  vrx_ram_256x32 bits_ram (
    .clk        (core_clk),
    .enable     (bits_enable),
    .write      (bits_write),
    .read       (bits_read),
    .address    (bits_pin_address),
    .write_data (bits_pin_data),
    .write_mask (bits_pin_mask),
    .read_data  (bits_dout)
  );

  // ------------------------------------------------------------------
  // Detection tiles, west to east
  // ------------------------------------------------------------------
  // Nothing enters the decision bus from the west or the error bus from
  // the east, and tile 6's coefficient outputs are left open.
  assign dcn_strobe[0] = '0;
  assign dcn_data[0]   = '0;
  assign err_strobe[6] = '0;
  assign err_data[6]   = '0;
  assign scan_chain[0] = scan_in;
  assign scan_out      = scan_chain[6];

  vrx_tile u_tile1 (
    .core_clk       (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .tile_mode      (3'd6),
    .smp_in_valid   (smp_valid[0]),
    .smp_in_first   (smp_first[0]),
    .smp_in_sync    (smp_sync[0]),
    .smp_in_tone    (smp_tone[0]),
    .smp_in_bits    (smp_bits[0]),
    .smp_in_data    (smp_data[0]),
    .smp_out_valid  (smp_valid[1]),
    .smp_out_first  (smp_first[1]),
    .smp_out_sync   (smp_sync[1]),
    .smp_out_tone   (smp_tone[1]),
    .smp_out_bits   (smp_bits[1]),
    .smp_out_data   (smp_data[1]),
    .cof_in_valid   (cof_valid[0]),
    .cof_in_slot    (cof_slot[0]),
    .cof_in_data    (cof_data[0]),
    .cof_out_valid  (cof_valid[1]),
    .cof_out_slot   (cof_slot[1]),
    .cof_out_data   (cof_data[1]),
    .dcn_in_strobe  (dcn_strobe[0]),
    .dcn_in_data    (dcn_data[0]),
    .dcn_out_strobe (dcn_strobe[1]),
    .dcn_out_data   (dcn_data[1]),
    .err_out_strobe (err_strobe[0]),
    .err_out_data   (err_data[0]),
    .err_in_strobe  (err_strobe[1]),
    .err_in_data    (err_data[1]),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1])
  );

  vrx_tile u_tile2 (
    .core_clk       (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .tile_mode      (3'd5),
    .smp_in_valid   (smp_valid[1]),
    .smp_in_first   (smp_first[1]),
    .smp_in_sync    (smp_sync[1]),
    .smp_in_tone    (smp_tone[1]),
    .smp_in_bits    (smp_bits[1]),
    .smp_in_data    (smp_data[1]),
    .smp_out_valid  (smp_valid[2]),
    .smp_out_first  (smp_first[2]),
    .smp_out_sync   (smp_sync[2]),
    .smp_out_tone   (smp_tone[2]),
    .smp_out_bits   (smp_bits[2]),
    .smp_out_data   (smp_data[2]),
    .cof_in_valid   (cof_valid[1]),
    .cof_in_slot    (cof_slot[1]),
    .cof_in_data    (cof_data[1]),
    .cof_out_valid  (cof_valid[2]),
    .cof_out_slot   (cof_slot[2]),
    .cof_out_data   (cof_data[2]),
    .dcn_in_strobe  (dcn_strobe[1]),
    .dcn_in_data    (dcn_data[1]),
    .dcn_out_strobe (dcn_strobe[2]),
    .dcn_out_data   (dcn_data[2]),
    .err_out_strobe (err_strobe[1]),
    .err_out_data   (err_data[1]),
    .err_in_strobe  (err_strobe[2]),
    .err_in_data    (err_data[2]),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2])
  );

  vrx_tile u_tile3 (
    .core_clk       (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .tile_mode      (3'd4),
    .smp_in_valid   (smp_valid[2]),
    .smp_in_first   (smp_first[2]),
    .smp_in_sync    (smp_sync[2]),
    .smp_in_tone    (smp_tone[2]),
    .smp_in_bits    (smp_bits[2]),
    .smp_in_data    (smp_data[2]),
    .smp_out_valid  (smp_valid[3]),
    .smp_out_first  (smp_first[3]),
    .smp_out_sync   (smp_sync[3]),
    .smp_out_tone   (smp_tone[3]),
    .smp_out_bits   (smp_bits[3]),
    .smp_out_data   (smp_data[3]),
    .cof_in_valid   (cof_valid[2]),
    .cof_in_slot    (cof_slot[2]),
    .cof_in_data    (cof_data[2]),
    .cof_out_valid  (cof_valid[3]),
    .cof_out_slot   (cof_slot[3]),
    .cof_out_data   (cof_data[3]),
    .dcn_in_strobe  (dcn_strobe[2]),
    .dcn_in_data    (dcn_data[2]),
    .dcn_out_strobe (dcn_strobe[3]),
    .dcn_out_data   (dcn_data[3]),
    .err_out_strobe (err_strobe[2]),
    .err_out_data   (err_data[2]),
    .err_in_strobe  (err_strobe[3]),
    .err_in_data    (err_data[3]),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3])
  );

  vrx_tile u_tile4 (
    .core_clk       (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .tile_mode      (3'd3),
    .smp_in_valid   (smp_valid[3]),
    .smp_in_first   (smp_first[3]),
    .smp_in_sync    (smp_sync[3]),
    .smp_in_tone    (smp_tone[3]),
    .smp_in_bits    (smp_bits[3]),
    .smp_in_data    (smp_data[3]),
    .smp_out_valid  (smp_valid[4]),
    .smp_out_first  (smp_first[4]),
    .smp_out_sync   (smp_sync[4]),
    .smp_out_tone   (smp_tone[4]),
    .smp_out_bits   (smp_bits[4]),
    .smp_out_data   (smp_data[4]),
    .cof_in_valid   (cof_valid[3]),
    .cof_in_slot    (cof_slot[3]),
    .cof_in_data    (cof_data[3]),
    .cof_out_valid  (cof_valid[4]),
    .cof_out_slot   (cof_slot[4]),
    .cof_out_data   (cof_data[4]),
    .dcn_in_strobe  (dcn_strobe[3]),
    .dcn_in_data    (dcn_data[3]),
    .dcn_out_strobe (dcn_strobe[4]),
    .dcn_out_data   (dcn_data[4]),
    .err_out_strobe (err_strobe[3]),
    .err_out_data   (err_data[3]),
    .err_in_strobe  (err_strobe[4]),
    .err_in_data    (err_data[4]),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4])
  );

  vrx_tile u_tile5 (
    .core_clk       (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .tile_mode      (3'd2),
    .smp_in_valid   (smp_valid[4]),
    .smp_in_first   (smp_first[4]),
    .smp_in_sync    (smp_sync[4]),
    .smp_in_tone    (smp_tone[4]),
    .smp_in_bits    (smp_bits[4]),
    .smp_in_data    (smp_data[4]),
    .smp_out_valid  (smp_valid[5]),
    .smp_out_first  (smp_first[5]),
    .smp_out_sync   (smp_sync[5]),
    .smp_out_tone   (smp_tone[5]),
    .smp_out_bits   (smp_bits[5]),
    .smp_out_data   (smp_data[5]),
    .cof_in_valid   (cof_valid[4]),
    .cof_in_slot    (cof_slot[4]),
    .cof_in_data    (cof_data[4]),
    .cof_out_valid  (cof_valid[5]),
    .cof_out_slot   (cof_slot[5]),
    .cof_out_data   (cof_data[5]),
    .dcn_in_strobe  (dcn_strobe[4]),
    .dcn_in_data    (dcn_data[4]),
    .dcn_out_strobe (dcn_strobe[5]),
    .dcn_out_data   (dcn_data[5]),
    .err_out_strobe (err_strobe[4]),
    .err_out_data   (err_data[4]),
    .err_in_strobe  (err_strobe[5]),
    .err_in_data    (err_data[5]),
    .scan_in        (scan_chain[4]),
    .scan_out       (scan_chain[5])
  );

  vrx_tile u_tile6 (
    .core_clk       (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .tile_mode      (3'd1),
    .smp_in_valid   (smp_valid[5]),
    .smp_in_first   (smp_first[5]),
    .smp_in_sync    (smp_sync[5]),
    .smp_in_tone    (smp_tone[5]),
    .smp_in_bits    (smp_bits[5]),
    .smp_in_data    (smp_data[5]),
    .smp_out_valid  (smp_valid[6]),
    .smp_out_first  (smp_first[6]),
    .smp_out_sync   (smp_sync[6]),
    .smp_out_tone   (smp_tone[6]),
    .smp_out_bits   (smp_bits[6]),
    .smp_out_data   (smp_data[6]),
    .cof_in_valid   (cof_valid[5]),
    .cof_in_slot    (cof_slot[5]),
    .cof_in_data    (cof_data[5]),
    /* verilator lint_off PINCONNECTEMPTY */
    .cof_out_valid  (),
    .cof_out_slot   (),
    .cof_out_data   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .dcn_in_strobe  (dcn_strobe[5]),
    .dcn_in_data    (dcn_data[5]),
    .dcn_out_strobe (dcn_strobe[6]),
    .dcn_out_data   (dcn_data[6]),
    .err_out_strobe (err_strobe[5]),
    .err_out_data   (err_data[5]),
    .err_in_strobe  (err_strobe[6]),
    .err_in_data    (err_data[6]),
    .scan_in        (scan_chain[5]),
    .scan_out       (scan_chain[6])
  );

  // ------------------------------------------------------------------
  // Decision aligner
  // ------------------------------------------------------------------
  vrx_aligner u_aligner (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .sample_valid    (smp_valid[6]),
    .sample_first    (smp_first[6]),
    .sample_sync     (smp_sync[6]),
    .sample_tone     (smp_tone[6]),
    .decision_strobe (dcn_strobe[6][0]),
    .decision_data   (dcn_data[6]),
    .dec_valid       (dec_valid),
    .dec_first       (dec_first),
    .dec_sync        (dec_sync),
    .dec_tone        (dec_tone),
    .dec_data        (dec_data)
  );

endmodule
