// ====================================================================
// vrx_reset_sync_edge.sv : reset synchronizer with an edge-timed copy
// ====================================================================

module vrx_reset_sync_edge (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_edge_n
);

  logic stage1;
  logic stage2;
  logic stage_edge;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // A copy of stage2, one edge later and without an asynchronous clear.
  // It asserts at the first edge after stage2 clears, so a synchronous
  // clear taken from it moves only at edges. Stage 1 feeds stage 2 alone.
  always_ff @(posedge clk) begin
    stage_edge <= stage2;
  end

  // Scan controls the reset directly, so the synchronizer is bypassed in test mode
  assign rst_out_n  = test_mode ? rst_in_n : stage2;
  assign rst_edge_n = stage_edge;

endmodule
