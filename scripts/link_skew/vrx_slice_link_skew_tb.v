// ====================================================================
// vrx_slice_link_skew_tb.v : AHB reset against the last register write
// ====================================================================

`timescale 1ns / 1ps

module vrx_slice_link_skew_tb;

  // ------------------------------------------------------------------
  // Clocks and slice
  // ------------------------------------------------------------------
  // 88.32 MHz and 50 MHz
  localparam real CORE_PERIOD_NS = 11.322;

  reg core_clk = 1'b0;
  reg ahb_hclk = 1'b0;

  always #(CORE_PERIOD_NS / 2) core_clk = !core_clk;
  always #10.0 ahb_hclk = !ahb_hclk;

  reg         core_rst_n;
  reg         ahb_hresetn;
  reg         ahb_hsel;
  reg         ahb_hwrite;
  reg  [1:0]  ahb_htrans;
  reg  [19:0] ahb_haddr;
  reg  [31:0] ahb_hwdata;
  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;

  // Single slave, so its ready output is the bus ready. No tone is sent
  // and the scan ports are idle.
  vrx_slice dut (
    .core_clk   (core_clk), .core_rst_n (core_rst_n), .ahb_hclk (ahb_hclk), .ahb_hresetn (ahb_hresetn),
    .ahb_hsel   (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans), .ahb_hwrite (ahb_hwrite),
    .ahb_hsize  (3'd2), .ahb_hready (ahb_hreadyout), .ahb_hwdata (ahb_hwdata),
    .ahb_hrdata (ahb_hrdata), .ahb_hreadyout (ahb_hreadyout), .ahb_hresp (ahb_hresp),
    .rx_valid   (1'b0), .rx_data (168'd0), .frm_symbol (1'b0), .frm_sync (1'b0), .frm_idle (1'b0),
    .scan_en    (1'b0), .test_mode (1'b0), .scan_in (8'd0), .scan_ahb_in (1'b0), .scan_ahb_out (),
    .dec_valid  (), .dec_first (), .dec_sync (), .dec_tone (), .dec_data (), .scan_out ()
  );

  // Handshake registers by name, written for each netlist by the check
  vrx_link_skew_state state ();

  // Watchdog
  initial begin
    #60000.0;
    $display("LINK_SKEW FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

  // ------------------------------------------------------------------
  // Bus transfers
  // ------------------------------------------------------------------
  localparam [19:0]  ID         = 20'h00;
  localparam [19:0]  STATUS     = 20'h04;
  localparam [19:0]  MEM_ADDR   = 20'h20;
  localparam [19:0]  MEM_WDATA0 = 20'h24;
  localparam [19:0]  MEM_CMD    = 20'h34;
  localparam [19:0]  MEM_RDATA0 = 20'h38;
  localparam integer WAIT_LIMIT = 40;
  localparam integer POLL_LIMIT = 40;

  // Every OKAY transfer toggles the request once. An ERROR transfer makes
  // no request, so it is not counted.
  integer    transfers;
  integer    wait_states;
  reg [31:0] bus_data;
  reg        bus_error;

  task transfer(input write, input [19:0] address, input [31:0] data);
    begin
      @(negedge ahb_hclk);
      ahb_hsel   = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr  = address;
      ahb_hwrite = write;
      @(negedge ahb_hclk);
      ahb_hsel    = 1'b0;
      ahb_htrans  = 2'b00;
      ahb_hwdata  = data;
      wait_states = 0;
      while (ahb_hreadyout !== 1'b1 && wait_states < WAIT_LIMIT) begin
        wait_states = wait_states + 1;
        @(negedge ahb_hclk);
      end
      if (ahb_hreadyout !== 1'b1) begin
        $display("LINK_SKEW FAIL hung: transfer to %h had no response in %0d cycles at %0.3f ns",
                 address, WAIT_LIMIT, $realtime);
        $finish;
        disable sequence;
      end
      bus_data  = ahb_hrdata;
      bus_error = ahb_hresp;
      if (bus_error === 1'b0)
        transfers = transfers + 1;
    end
  endtask

  // STATUS until one field reads 1
  reg     poll_done;
  integer poll_reads;
  integer poll_errors;

  task poll(input integer field);
    begin
      poll_done   = 1'b0;
      poll_reads  = 0;
      poll_errors = 0;
      while (!poll_done && poll_reads < POLL_LIMIT) begin
        transfer(1'b0, STATUS, 32'd0);
        poll_reads = poll_reads + 1;
        if (bus_error !== 1'b0)
          poll_errors = poll_errors + 1;
        else
          poll_done = (bus_data[field] === 1'b1);
      end
    end
  endtask

  task setup_failed(input [8*16:1] field);
    begin
      $display("LINK_SKEW FAIL setup: STATUS.%0s did not read 1 in %0d reads at %0.3f ns",
               field, POLL_LIMIT, $realtime);
      $finish;
      disable sequence;
    end
  endtask

  // One RAM word through MEM_ADDR, MEM_CMD = 0 (read) and MEM_RDATA0
  task read_word(input [31:0] address, output [31:0] data, output error, output done);
    begin
      transfer(1'b1, MEM_ADDR, address);
      transfer(1'b1, MEM_CMD, 32'd0);
      poll(3);
      done  = poll_done;
      data  = 32'bx;
      error = 1'bx;
      if (done) begin
        transfer(1'b0, MEM_RDATA0, 32'd0);
        data  = bus_data;
        error = bus_error;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------
  // Words 5 and 6 of bits_ram (MEM_ADDR.ram = 7)
  localparam [31:0] WORD5      = 32'h7005;
  localparam [31:0] WORD6      = 32'h7006;
  localparam [31:0] WORD5_DATA = 32'hAAAA5555;
  localparam [31:0] WORD6_DATA = 32'h22222222;

  localparam real    RESET_NS      = 200.0;
  localparam real    LEAD_NS       = 0.010;
  localparam integer ACCESS_CYCLES = 64;
  localparam integer IDLE_CYCLES   = 4;

  real       asserted_ns;
  real       edge_ns;
  reg [31:0] addr_read;
  reg [31:0] word5_read;
  reg [31:0] word6_read;
  reg        addr_error;
  reg        word5_error;
  reg        word6_error;
  reg        word5_done;
  reg        word6_done;
  reg        ready_done;

  initial begin : sequence
    {ahb_hsel, ahb_hwrite, ahb_htrans, ahb_haddr, ahb_hwdata} = 0;
    core_rst_n  = 1'b0;
    ahb_hresetn = 1'b0;
    #(RESET_NS);
    @(posedge ahb_hclk);
    #1.0;
    core_rst_n  = 1'b1;
    ahb_hresetn = 1'b1;
    transfers   = 0;

    // Word 6 beforehand
    poll(0);
    if (!poll_done)
      setup_failed("core_ready");
    transfer(1'b1, MEM_ADDR, WORD6);
    transfer(1'b1, MEM_WDATA0, WORD6_DATA);
    transfer(1'b1, MEM_CMD, 32'd1);
    poll(3);
    if (!poll_done)
      setup_failed("mem_done");

    // The last write must leave both toggles at 1
    if (transfers % 2 == 1)
      transfer(1'b0, ID, 32'd0);
    transfer(1'b1, MEM_ADDR, WORD5);
    transfer(1'b1, MEM_WDATA0, WORD5_DATA);
    transfer(1'b1, MEM_CMD, 32'd3);

    // STATUS is not read here, because the last transfer must stay the
    // MEM_CMD write that a repeated request would perform again. An access
    // to an idle RAM takes a few core cycles.
    repeat (ACCESS_CYCLES) @(posedge core_clk);
    repeat (IDLE_CYCLES) @(posedge ahb_hclk);

    // AHB reset just ahead of a core_clk edge
    @(posedge core_clk);
    #(CORE_PERIOD_NS - LEAD_NS);
    ahb_hresetn = 1'b0;
    asserted_ns = $realtime;
    #(LEAD_NS - 0.001);
    state.show("before");
    @(posedge core_clk);
    edge_ns = $realtime;
    #0.001;
    state.show("after");
    $display("LINK_SKEW RESET asserted=%0.3f edge=%0.3f transfers=%0d", asserted_ns, edge_ns, transfers);

    // Release just after an ahb_hclk edge
    #(asserted_ns + RESET_NS - $realtime);
    @(posedge ahb_hclk);
    #1.0;
    ahb_hresetn = 1'b1;
    poll(0);
    ready_done = poll_done;
    $display("LINK_SKEW READY done=%b reads=%0d errors=%0d wait=%0d released=%0.3f", ready_done, poll_reads,
             poll_errors, wait_states, $realtime);

    // Outcome
    transfer(1'b0, MEM_ADDR, 32'd0);
    addr_read  = bus_data;
    addr_error = bus_error;
    read_word(WORD5, word5_read, word5_error, word5_done);
    read_word(WORD6, word6_read, word6_error, word6_done);
    $display("LINK_SKEW RESULT mem_addr data=%h resp=%b done=1", addr_read, addr_error);
    $display("LINK_SKEW RESULT word5 data=%h resp=%b done=%b", word5_read, word5_error, word5_done);
    $display("LINK_SKEW RESULT word6 data=%h resp=%b done=%b", word6_read, word6_error, word6_done);
    if (ready_done && addr_read === WORD6 && addr_error === 1'b0 && word5_read === WORD5_DATA && word5_error === 1'b0
        && word6_read === WORD6_DATA && word6_error === 1'b0)
      $display("LINK_SKEW PASS");
    else
      $display("LINK_SKEW FAIL");
    $finish;
  end

endmodule

// ====================================================================
// Delayed copy of the link reset for one flop
// ====================================================================

module vrx_link_skew_delay #(
  parameter integer DELAY_PS = 0
) (
  input  in_n,
  output out_n
);

  assign #(DELAY_PS / 1000.0) out_n = in_n;

endmodule
