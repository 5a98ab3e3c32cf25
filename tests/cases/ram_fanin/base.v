// ====================================================================
// base.v                       RAM pin fed through an edge-cleared gate
// ====================================================================

module case_top(clk, rst_n, d);
  input clk;
  input rst_n;
  input d;
  wire hi;
  wire clear;
  wire source_q;
  wire other_q;
  wire pin_d;
  wire pin_q;
  wire [1:0] dout;
  sg13g2_tiehi tie (
    .L_HI(hi)
  );
  sg13g2_dfrbpq_1 clear_stage (
    .CLK(clk),
    .D(rst_n),
    .Q(clear),
    .RESET_B(hi)
  );
  sg13g2_dfrbpq_1 source (
    .CLK(clk),
    .D(d),
    .Q(source_q),
    .RESET_B(hi)
  );

  sg13g2_and2_1 gate (
    .A(source_q),
    .B(clear),
    .X(pin_d)
  );
  sg13g2_dfrbpq_1 pin (
    .CLK(clk),
    .D(pin_d),
    .Q(pin_q),
    .RESET_B(hi)
  );
  RM_IHPSG13_1P_256x32_c2_bm_bist ram (
    .A_CLK(clk),
    .A_MEN(pin_q),
    .A_WEN(pin_q),
    .A_REN(pin_q),
    .A_ADDR({ pin_q, pin_q }),
    .A_DIN({ pin_q, 1'b0 }),
    .A_BM(pin_q),
    .A_DOUT(dout)
  );
endmodule
