// ====================================================================
// vrx_ahb_slave.sv : AHB-Lite slave, ahb_clk side of the handshake
// ====================================================================

module vrx_ahb_slave (
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        link_rst_n,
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
  output logic        request_toggle,
  output logic        request_write,
  output logic [3:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        core_ready
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    ACK,
    ERROR
  } state_t;

  state_t     state;
  logic       ready_seen;
  logic       ack_seen;
  logic       link_up;
  logic       ack_match;
  logic [3:0] boot_count;
  logic       window_open;
  logic       take;
  logic       mapped;
  logic       legal;
  logic       issue;
  logic       complete;
  logic       ready_q;
  logic       resp_q;
  logic       decided;
  logic       decided_ok;

  // ------------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------------
  vrx_bit_sync u_ready_sync (
    .clk      (ahb_hclk),
    .rst_n    (link_rst_n),
    .data_in  (core_ready),
    .data_out (ready_seen)
  );

  vrx_bit_sync u_ack_sync (
    .clk      (ahb_hclk),
    .rst_n    (link_rst_n),
    .data_in  (ack_toggle),
    .data_out (ack_seen)
  );

  // Decision copies
  // The link reset can clear the synchronizers and the request toggle at
  // any moment, so the state machine reads only these copies. A reset on
  // their sampling edge may spoil a copy for one cycle, and the completion
  // therefore checks ready_seen again in the ready flop alone.
  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      link_up   <= 1'b0;
      ack_match <= 1'b0;
    end else begin
      link_up   <= ready_seen;
      ack_match <= (ack_seen == request_toggle) && !issue;
    end
  end

  // ------------------------------------------------------------------
  // Window after AHB reset
  // ------------------------------------------------------------------
  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn)
      boot_count <= '0;
    else if (window_open)
      boot_count <= boot_count + 4'd1;
  end

  assign window_open = !boot_count[3];

  // ------------------------------------------------------------------
  // Address phase decode
  // ------------------------------------------------------------------
  assign take  = ahb_hsel && ahb_hready
              && (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ);
  assign mapped = (ahb_haddr[19:6] == '0) && (ahb_haddr[5:3] != 3'b011);
  assign legal  = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'd0) && mapped;

  assign issue = ahb_hreadyout ? (take && legal && !ahb_hwrite && link_up)
                               : (state == SEND && link_up);

  assign complete = ack_match && link_up;

  // ------------------------------------------------------------------
  // Transfer state and response
  // ------------------------------------------------------------------
  // The completion of a transfer in ACK is decided on one edge by one flop,
  // decided_ok, the only flop that samples ready_seen for it: a core reset
  // arriving on that edge either completes the transfer OKAY or makes the
  // next cycle the first cycle of the ERROR response, never a mixture of
  // the two. decided marks the cycle after that edge, and the responses of
  // that cycle are formed from the two flops, so that a reset in the last
  // wait cycle costs one ERROR cycle and not a further wait cycle.
  assign ahb_hreadyout = ready_q || (decided && decided_ok);
  assign ahb_hresp     = resp_q  || (decided && !decided_ok);

  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      state      <= IDLE;
      ready_q    <= 1'b1;
      resp_q     <= 1'b0;
      decided    <= 1'b0;
      decided_ok <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      decided <= 1'b0;
      if (ahb_hreadyout) begin
        state      <= IDLE;
        ready_q    <= 1'b1;
        resp_q     <= 1'b0;
        ahb_hrdata <= '0;
        if (take) begin
          ready_q <= 1'b0;
          if (!legal || !(link_up || window_open)) begin
            state  <= ERROR;
            resp_q <= 1'b1;
          end else if (ahb_hwrite || !link_up) begin
            state <= SEND;
          end else begin
            state <= ACK;
          end
        end
      end else if (decided) begin
        // First cycle of the ERROR response after a core reset on the
        // deciding edge; the second follows.
        state   <= IDLE;
        ready_q <= 1'b1;
        resp_q  <= 1'b1;
      end else begin
        case (state)
          SEND: begin
            if (link_up) begin
              state <= ACK;
            end else if (!window_open) begin
              state  <= ERROR;
              resp_q <= 1'b1;
            end
          end

          ACK: begin
            if (complete) begin
              decided    <= 1'b1;
              decided_ok <= ready_seen;
              ahb_hrdata <= request_write ? '0 : ack_rdata;
            end else if (!link_up) begin
              state  <= ERROR;
              resp_q <= 1'b1;
            end
          end

          default: begin
            state   <= IDLE;
            ready_q <= 1'b1;
          end
        endcase
      end
    end
  end

  // ------------------------------------------------------------------
  // Request toggle
  // ------------------------------------------------------------------
  always_ff @(posedge ahb_hclk or negedge link_rst_n) begin
    if (!link_rst_n)
      request_toggle <= 1'b0;
    else if (issue)
      request_toggle <= !request_toggle;
  end

  // Held transfer, no reset
  // An access that the core has already taken must finish with intact
  // address and data after a reset of either domain.
  always_ff @(posedge ahb_hclk) begin
    if (ahb_hreadyout && take && legal) begin
      request_addr  <= ahb_haddr[5:2];
      request_write <= ahb_hwrite;
    end
    if (!ahb_hreadyout && state == SEND && request_write)
      request_wdata <= ahb_hwdata;
  end

endmodule
