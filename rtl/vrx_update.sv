// ====================================================================
// vrx_update.sv : triangular factor update engine
// ====================================================================

module vrx_update (
  input  logic         clk,
  input  logic         rst_n,

  // Cadence
  input  logic         symbol_seen,
  input  logic         band,
  input  logic [10:0]  cycle,

  // Configuration and status
  input  logic         upd_start,
  input  logic [2:0]   upd_column,
  input  logic [3:0]   upd_gain,
  output logic         upd_busy,
  output logic [7:0]   upd_next_tone,
  output logic         upd_done_event,

  // Error RAMs: reads of the sums and the clear
  output logic [2:0]   err_request,
  output logic         err_write,
  output logic [7:0]   err_address,
  input  logic [143:0] err_read_data,

  // cof_ram2 and cof_ram3: reads and writes of one factor
  output logic         cof_request,
  output logic         cof_write,
  output logic         cof_low_write,
  output logic [10:0]  cof_address,
  output logic [63:0]  cof_low_data,
  output logic [63:0]  cof_low_mask,
  output logic [63:0]  cof_high_data,
  output logic [63:0]  cof_high_mask,
  input  logic [23:0]  cof_low_read_data,
  input  logic [59:0]  cof_high_read_data
);

  import vrx_pkg::*;

  localparam logic [4:0]  BURST_PHASE = 5'd15;
  localparam logic [10:0] BURST_LAST  = 11'd1775;
  localparam logic [4:0]  CLEAR_STEP  = 5'd20;
  localparam logic [4:0]  LAST_STEP   = 5'd21;

  logic        burst;
  logic [4:0]  step;
  logic [2:0]  column;
  logic [3:0]  gain;
  logic [10:0] tone_word;
  logic [2:0]  element;
  logic [1:0]  element_step;
  logic [2:0]  element_mode;
  logic        element_enable;
  placement_t  element_place;
  logic [10:0] element_word;

  logic        factor_enable;
  logic [10:0] factor_word;
  logic [6:0]  factor_offset;

  logic [23:0] sums;
  logic [12:0] sum_i;
  logic [12:0] sum_q;
  logic [15:0] half;
  logic [15:0] biased_i;
  logic [15:0] biased_q;
  logic [13:0] delta_i;
  logic [13:0] delta_q;

  logic [27:0] factor_old;
  logic [27:0] factor_new;
  logic        factor_read;
  logic        factor_write;

  // ------------------------------------------------------------------
  // Round and burst control
  // ------------------------------------------------------------------
  // A burst runs for tone upd_next_tone when a round is pending and the
  // symbol is idle. The first SRAM access leaves at F + 17 + 32j and the
  // last at F + 38 + 32j, inside the burst's 32 cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_busy       <= 1'b0;
      upd_next_tone  <= '0;
      upd_done_event <= 1'b0;
      column         <= '0;
      gain           <= '0;
      burst          <= 1'b0;
      step           <= '0;
      tone_word      <= '0;
    end else begin
      upd_done_event <= 1'b0;
      if (upd_start && !upd_busy) begin
        upd_busy      <= 1'b1;
        upd_next_tone <= '0;
        column        <= upd_column;
        gain          <= upd_gain;
      end
      if (upd_busy && !burst && symbol_seen && !band && cycle[4:0] == BURST_PHASE && cycle <= BURST_LAST) begin
        burst     <= 1'b1;
        step      <= '0;
        tone_word <= {upd_next_tone, 2'b00} + {2'b00, upd_next_tone, 1'b0};
      end else if (burst) begin
        step <= step + 5'd1;
        if (step == LAST_STEP) begin
          burst         <= 1'b0;
          upd_next_tone <= upd_next_tone + 8'd1;
          if (upd_next_tone == 8'hFF) begin
            upd_busy       <= 1'b0;
            upd_done_event <= 1'b1;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Element sequence
  // ------------------------------------------------------------------
  // Element e (mode e + 1) reads its sums at step 4e and its factor word
  // at 4e + 2, rounds the correction over 4e + 3 and 4e + 4 and writes
  // the factor at 4e + 5, in the same step as the next element's setup.
  assign element        = step[4:2];
  assign element_step   = step[1:0];
  assign element_mode   = element + 3'd1;
  assign element_enable = burst && element_mode < column && column <= 3'd6 && element < 3'd5;
  assign element_place  = factor_place(int'(element_mode), int'(column));
  assign element_word   = tone_word + 11'(6 * element_place.frame_offset) + 11'(element_place.slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factor_enable <= 1'b0;
      factor_word   <= '0;
      factor_offset <= '0;
    end else if (burst && element_step == 2'd1) begin
      factor_enable <= element_enable;
      factor_word   <= element_word;
      factor_offset <= element_place.offset;
    end
  end

  // Sum reads and the final clear
  always_comb begin
    err_request = '0;
    err_write   = 1'b0;
    if (burst && step == CLEAR_STEP) begin
      err_request = '1;
      err_write   = 1'b1;
    end else if (element_enable && element_step == 2'd0) begin
      err_request[element[2:1]] = 1'b1;
    end
  end

  assign err_address = upd_next_tone;

  // ------------------------------------------------------------------
  // Correction
  // ------------------------------------------------------------------
  // The sums of mode e + 1 stand in the capture register at step 4e + 3.
  // rnd(v, g) is formed as (v + 2^(g-1) - [v < 0]) >>> g, which rounds
  // ties away from zero without taking the magnitude.
  always_comb begin
    case (element[2:1])
      2'd0:    sums = element[0] ? err_read_data[24 +: 24]  : err_read_data[0 +: 24];
      2'd1:    sums = element[0] ? err_read_data[72 +: 24]  : err_read_data[48 +: 24];
      default: sums = element[0] ? err_read_data[120 +: 24] : err_read_data[96 +: 24];
    endcase
  end

  assign sum_i = {sums[11], sums[11:0]} + {sums[23], sums[23:12]};
  assign sum_q = {sums[23], sums[23:12]} - {sums[11], sums[11:0]};
  assign half  = gain == 4'd0 ? 16'd0 : 16'd1 << (gain - 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      biased_i <= '0;
      biased_q <= '0;
    end else if (element_step == 2'd3) begin
      biased_i <= bias(sum_i, half);
      biased_q <= bias(sum_q, half);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta_i <= '0;
      delta_q <= '0;
    end else if (element_step == 2'd0) begin
      delta_i <= 14'($signed(biased_i) >>> gain);
      delta_q <= 14'($signed(biased_q) >>> gain);
    end
  end

  // ------------------------------------------------------------------
  // Factor read and write
  // ------------------------------------------------------------------
  // The factor word stands in the capture registers at step 4e + 5.
  // Offset 0 straddles cof_ram2 bits 63:40 and cof_ram3 bits 3:0.
  always_comb begin
    case (factor_offset)
      7'd0:    factor_old = {cof_high_read_data[3:0], cof_low_read_data};
      7'd28:   factor_old = cof_high_read_data[31:4];
      default: factor_old = cof_high_read_data[59:32];
    endcase
  end

  assign factor_new[13:0]  = saturate(factor_old[13:0], delta_i);
  assign factor_new[27:14] = saturate(factor_old[27:14], delta_q);

  assign factor_read   = burst && factor_enable && element_step == 2'd2;
  assign factor_write  = burst && factor_enable && element_step == 2'd1;
  assign cof_request   = factor_read || factor_write;
  assign cof_write     = factor_write;
  assign cof_low_write = factor_offset == 7'd0;
  assign cof_address   = factor_word;

  assign cof_low_data  = {factor_new[23:0], 40'd0};
  assign cof_high_data = {4'd0, factor_new, factor_new, factor_new[27:24]};

  always_comb begin
    cof_low_mask  = '0;
    cof_high_mask = '0;
    case (factor_offset)
      7'd0: begin
        cof_low_mask[63:40] = '1;
        cof_high_mask[3:0]  = '1;
      end
      7'd28: begin
        cof_high_mask[31:4] = '1;
      end
      default: begin
        cof_high_mask[59:32] = '1;
      end
    endcase
  end

  // ------------------------------------------------------------------
  // Arithmetic
  // ------------------------------------------------------------------
  function automatic logic [15:0] bias(input logic [12:0] value, input logic [15:0] offset);
    logic [15:0] adjust;
    adjust = value[12] && offset != 16'd0 ? offset - 16'd1 : offset;
    return {{3{value[12]}}, value} + adjust;
  endfunction

  function automatic logic [13:0] saturate(input logic [13:0] factor, input logic [13:0] delta);
    logic [14:0] total;
    total = {factor[13], factor} + {delta[13], delta};
    if (total[14] != total[13]) begin
      return total[14] ? 14'h2000 : 14'h1FFF;
    end
    return total[13:0];
  endfunction

endmodule
