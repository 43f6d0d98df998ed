// ============================================================================
// reset_sync.sv : reset synchronizer, asynchronous assertion
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  assign reset_out = stage2;

endmodule
