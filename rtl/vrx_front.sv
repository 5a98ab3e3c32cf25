// ====================================================================
// vrx_front.sv : symbol cadence and sample front end
// ====================================================================

module vrx_front (
  input  logic         clk,
  input  logic         rst_n,

  // Port inputs
  input  logic         rx_valid,
  input  logic [167:0] rx_data,
  input  logic         frm_symbol,
  input  logic         frm_sync,
  input  logic         frm_idle,

  // Bit loading from the bits_ram capture register
  input  logic [23:0]  bits_data,

  // Sample bus into tile 1
  output logic         smp_valid,
  output logic         smp_first,
  output logic         smp_sync,
  output logic [7:0]   smp_tone,
  output logic [23:0]  smp_bits,
  output logic [167:0] smp_data,

  // Cadence
  output logic         symbol_start,
  output logic         symbol_sync,
  output logic         symbol_idle,
  output logic         symbol_seen,
  output logic         band,
  output logic [10:0]  cycle,
  output logic [7:0]   period,

  // Events
  output logic         drop_event,
  output logic         sym_early_event
);

  localparam logic [10:0] CYCLE_LAST   = 11'h7FF;
  localparam logic [10:0] SYMBOL_EARLY = 11'd1840;
  localparam logic [9:0]  PERIOD_LAST  = 10'd511;

  logic       symbol_in;
  logic       sync_in;
  logic       idle_in;
  logic       sync_flag;
  logic [9:0] tone_period;
  logic [2:0] phase;
  logic       tone_due;
  logic       accept;

  // ------------------------------------------------------------------
  // Frame strobe input registers
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_in <= 1'b0;
      sync_in   <= 1'b0;
      idle_in   <= 1'b0;
    end else begin
      symbol_in <= frm_symbol;
      sync_in   <= frm_sync;
      idle_in   <= frm_idle;
    end
  end

  // ------------------------------------------------------------------
  // Symbol cadence
  // ------------------------------------------------------------------
  // cycle counts edges from F and stands at 2 after edge F + 2, so a
  // frm_symbol seen with cycle above 1,840 comes at least 1,840 cycles
  // after the last accepted one. tone_period and phase split cycle - 8
  // into tone periods of six cycles, with tone_period = -1 before tone 0.
  assign symbol_start = symbol_in && (!symbol_seen || cycle > SYMBOL_EARLY);
  assign symbol_sync  = sync_in;
  assign symbol_idle  = idle_in;
  assign period       = tone_period[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_seen <= 1'b0;
      band        <= 1'b0;
      sync_flag   <= 1'b0;
      cycle       <= CYCLE_LAST;
      phase       <= 3'd0;
      tone_period <= PERIOD_LAST;
    end else if (symbol_start) begin
      symbol_seen <= 1'b1;
      band        <= !idle_in;
      sync_flag   <= sync_in;
      cycle       <= 11'd2;
      phase       <= 3'd0;
      tone_period <= '1;
    end else begin
      if (cycle != CYCLE_LAST) begin
        cycle <= cycle + 11'd1;
      end
      if (phase == 3'd5) begin
        phase <= 3'd0;
      end else begin
        phase <= phase + 3'd1;
      end
      if (phase == 3'd5 && tone_period != PERIOD_LAST) begin
        tone_period <= tone_period + 10'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Tone acceptance
  // ------------------------------------------------------------------
  assign tone_due = symbol_seen && band && phase == 3'd0 && tone_period[9:8] == 2'b00;
  assign accept   = rx_valid && tone_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid       <= 1'b0;
      drop_event      <= 1'b0;
      sym_early_event <= 1'b0;
    end else begin
      smp_valid       <= accept;
      drop_event      <= rx_valid && !tone_due;
      sym_early_event <= symbol_in && !symbol_start;
    end
  end

  // ------------------------------------------------------------------
  // Sample bus register
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_first <= 1'b0;
      smp_sync  <= 1'b0;
      smp_tone  <= '0;
      smp_bits  <= '0;
      smp_data  <= '0;
    end else if (accept) begin
      smp_first <= tone_period[7:0] == 8'd0;
      smp_sync  <= sync_flag;
      smp_tone  <= tone_period[7:0];
      smp_bits  <= bits_data;
      smp_data  <= rx_data;
    end
  end

endmodule
