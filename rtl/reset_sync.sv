// ============================================================================
// reset_sync.sv : reset synchronizer with a synchronous output
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic stage4;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  // stage2 rises at no particular point of the cycle. Two more flops without
  // an asynchronous set make the assertion synchronous too, so every reset,
  // port gate and FIFO enable behind reset_out sees it at the same edge.
  always_ff @(posedge clk) begin
    stage3 <= stage2;
    stage4 <= stage3;
  end

  assign reset_out = stage4;

endmodule
