// ====================================================================
// vrx_accum.sv : pilot-error accumulator
// ====================================================================

module vrx_accum (
  input  logic         clk,
  input  logic         rst_n,

  // Cadence
  input  logic         symbol_start,
  input  logic         symbol_sync,
  input  logic         symbol_idle,
  input  logic [7:0]   period,

  // Configuration and status
  input  logic         acc_enable,
  input  logic [2:0]   acc_column,
  input  logic         acc_clear_count,
  input  logic         upd_busy,
  input  logic         round_end,
  output logic [7:0]   sync_count,

  // Error bus from tile 1
  input  logic [5:0]   err_strobe,
  input  logic [95:0]  err_data,

  // Read-modify-write of err_ram0 to err_ram2
  output logic [2:0]   ram_request,
  output logic [2:0]   ram_write,
  output logic [23:0]  ram_address,
  output logic [143:0] ram_data,
  output logic [143:0] ram_mask,
  input  logic [143:0] ram_read_data
);

  logic accumulate;
  logic active;
  logic negate;

  // ------------------------------------------------------------------
  // Sync symbol setup
  // ------------------------------------------------------------------
  // The column and the pilot index are taken at frm_symbol and hold for
  // the whole symbol, so a later register write acts on the next one.
  assign accumulate = symbol_start && symbol_sync && !symbol_idle && acc_enable && !upd_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      negate <= 1'b0;
    end else if (symbol_start) begin
      active <= accumulate;
      negate <= ^(acc_column & sync_count[2:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_count <= '0;
    end else if (acc_clear_count || round_end) begin
      sync_count <= '0;
    end else if (accumulate && sync_count != 8'hFF) begin
      sync_count <= sync_count + 8'd1;
    end
  end

  // ------------------------------------------------------------------
  // One read-modify-write pipeline per error RAM
  // ------------------------------------------------------------------
  for (genvar index = 0; index < 3; index++) begin : gen_ram
    // Tile 1 puts the error of mode k on its west edge 57 - 7k edges
    // after the tone's rx_valid edge, so the tone is the current period
    // less (57 - 7k) / 6.
    localparam int         LOW_MODE    = 2 * index + 1;
    localparam int         HIGH_MODE   = 2 * index + 2;
    localparam logic [7:0] LOW_OFFSET  = 8'((57 - 7 * LOW_MODE) / 6);
    localparam logic [7:0] HIGH_OFFSET = 8'((57 - 7 * HIGH_MODE) / 6);

    logic        capture_low;
    logic        capture_high;
    logic [7:0]  value_i;
    logic [7:0]  value_q;
    logic [7:0]  tone;

    logic        stage_valid [4];
    logic        stage_high  [4];
    logic [7:0]  stage_tone  [4];
    logic [7:0]  stage_i     [4];
    logic [7:0]  stage_q     [4];

    logic [23:0] old_pair;
    logic [12:0] sum_i;
    logic [12:0] sum_q;
    logic [11:0] new_i;
    logic [11:0] new_q;

    // Slot capture
    assign capture_low  = active && err_strobe[LOW_MODE - 1];
    assign capture_high = active && err_strobe[HIGH_MODE - 1];

    always_comb begin
      if (capture_high) begin
        value_i = err_data[16 * HIGH_MODE - 16 +: 8];
        value_q = err_data[16 * HIGH_MODE - 8 +: 8];
        tone    = period - HIGH_OFFSET;
      end else begin
        value_i = err_data[16 * LOW_MODE - 16 +: 8];
        value_q = err_data[16 * LOW_MODE - 8 +: 8];
        tone    = period - LOW_OFFSET;
      end
    end

    // The slot value is at most 127 in size, so its negation fits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[0] <= 1'b0;
        stage_high[0]  <= 1'b0;
        stage_tone[0]  <= '0;
        stage_i[0]     <= '0;
        stage_q[0]     <= '0;
      end else begin
        stage_valid[0] <= capture_low || capture_high;
        if (capture_low || capture_high) begin
          stage_high[0] <= capture_high;
          stage_tone[0] <= tone;
          stage_i[0]    <= negate ? -value_i : value_i;
          stage_q[0]    <= negate ? -value_q : value_q;
        end
      end
    end

    // Read, SRAM and capture stages
    for (genvar stage = 1; stage < 4; stage++) begin : gen_stage
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stage_valid[stage] <= 1'b0;
          stage_high[stage]  <= 1'b0;
          stage_tone[stage]  <= '0;
          stage_i[stage]     <= '0;
          stage_q[stage]     <= '0;
        end else begin
          stage_valid[stage] <= stage_valid[stage - 1];
          stage_high[stage]  <= stage_high[stage - 1];
          stage_tone[stage]  <= stage_tone[stage - 1];
          stage_i[stage]     <= stage_i[stage - 1];
          stage_q[stage]     <= stage_q[stage - 1];
        end
      end
    end

    // Saturating sum
    assign old_pair = stage_high[3] ? ram_read_data[48 * index + 24 +: 24] : ram_read_data[48 * index +: 24];
    assign sum_i    = {old_pair[11], old_pair[11:0]} + {{5{stage_i[3][7]}}, stage_i[3]};
    assign sum_q    = {old_pair[23], old_pair[23:12]} + {{5{stage_q[3][7]}}, stage_q[3]};
    assign new_i    = saturate(sum_i);
    assign new_q    = saturate(sum_q);

    // Requests. The two modes of a RAM report one cycle apart, so a read
    // and a write back never fall in the same cycle.
    assign ram_request[index]          = stage_valid[0] || stage_valid[3];
    assign ram_write[index]            = stage_valid[3];
    assign ram_address[8 * index +: 8] = stage_valid[3] ? stage_tone[3] : stage_tone[0];
    assign ram_data[48 * index +: 48]  = {new_q, new_i, new_q, new_i};
    assign ram_mask[48 * index +: 48]  = stage_high[3] ? {24'hFFFFFF, 24'h000000} : {24'h000000, 24'hFFFFFF};
  end

  function automatic logic [11:0] saturate(input logic [12:0] value);
    if (value[12] != value[11]) begin
      return value[12] ? 12'h800 : 12'h7FF;
    end
    return value[11:0];
  endfunction

endmodule
