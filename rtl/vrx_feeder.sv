// ====================================================================
// vrx_feeder.sv : coefficient and bit-loading feeders
// ====================================================================

module vrx_feeder (
  input  logic         clk,
  input  logic         rst_n,

  // Cadence
  input  logic         symbol_seen,
  input  logic         band,
  input  logic [10:0]  cycle,

  // Reads of the four cof RAMs and of bits_ram
  output logic         cof_request,
  output logic [10:0]  cof_address,
  output logic         bits_request,
  output logic [7:0]   bits_address,
  input  logic [255:0] cof_read_data,

  // Coefficient bus into tile 1
  output logic         cof_valid,
  output logic [3:0]   cof_slot,
  output logic [255:0] cof_data
);

  localparam logic [10:0] FIRST_ISSUE = 11'd4;
  localparam logic [10:0] LAST_WORD   = 11'd1559;

  logic        run;
  logic [10:0] word;
  logic [2:0]  slot;
  logic [8:0]  frame;
  logic        issue_valid;
  logic [2:0]  issue_slot;
  logic        ram_valid;
  logic [2:0]  ram_slot;
  logic        capture_valid;
  logic [2:0]  capture_slot;

  // ------------------------------------------------------------------
  // Word sequence
  // ------------------------------------------------------------------
  // Word w is requested after edge F + 5 + w, so the address register
  // holds it from F + 6 + w and the output register from F + 9 + w.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run   <= 1'b0;
      word  <= '0;
      slot  <= '0;
      frame <= '0;
    end else if (symbol_seen && band && cycle == FIRST_ISSUE) begin
      run   <= 1'b1;
      word  <= '0;
      slot  <= '0;
      frame <= '0;
    end else if (run) begin
      if (word == LAST_WORD) begin
        run <= 1'b0;
      end
      word <= word + 11'd1;
      if (slot == 3'd5) begin
        slot  <= 3'd0;
        frame <= frame + 9'd1;
      end else begin
        slot <= slot + 3'd1;
      end
    end
  end

  assign cof_request  = run;
  assign cof_address  = word;
  assign bits_request = run && slot == 3'd0 && !frame[8];
  assign bits_address = frame[7:0];

  // ------------------------------------------------------------------
  // Slot tags beside the read path
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid   <= 1'b0;
      issue_slot    <= '0;
      ram_valid     <= 1'b0;
      ram_slot      <= '0;
      capture_valid <= 1'b0;
      capture_slot  <= '0;
    end else begin
      issue_valid   <= run;
      issue_slot    <= slot;
      ram_valid     <= issue_valid;
      ram_slot      <= issue_slot;
      capture_valid <= ram_valid;
      capture_slot  <= ram_slot;
    end
  end

  // ------------------------------------------------------------------
  // Coefficient output register
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cof_valid <= 1'b0;
      cof_slot  <= '0;
      cof_data  <= '0;
    end else begin
      cof_valid <= capture_valid;
      cof_slot  <= capture_valid ? {1'b0, capture_slot} : 4'd0;
      if (capture_valid) begin
        cof_data <= cof_read_data;
      end
    end
  end

endmodule
