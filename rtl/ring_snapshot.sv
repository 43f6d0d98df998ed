// ============================================================================
// ring_snapshot.sv : core status snapshot copied into the ring domain
// ============================================================================

module ring_snapshot #(
  parameter int WIDTH = 8
) (
  // core side
  input  logic             clk_core,
  input  logic             ring_reset_core,
  input  logic             link_reset,
  input  logic             core_reset,
  input  logic [WIDTH-1:0] snapshot_data,

  // ring side
  input  logic             clk_ring,
  input  logic             reset,
  output logic [WIDTH-1:0] snapshot_copy,

  input  logic             scan_en
);

  logic request;
  logic acknowledge;

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic             request_sync;
  logic             capture;
  logic             held_clock;
  logic [WIDTH-1:0] held;

  sync_cell u_sync_request (
    .clk      (clk_core),
    .reset    (ring_reset_core),
    .data_in  (request),
    .data_out (request_sync)
  );

  // A core reset only holds off the capture. Clearing the acknowledge could
  // let a new capture change the held data while the ring side copies it.
  assign capture = request_sync != acknowledge && !core_reset && !link_reset;

  always_ff @(posedge clk_core) begin
    if (link_reset) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= request_sync;
    end
  end

  clock_gate u_held_gate (
    .clk         (clk_core),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held <= snapshot_data;
  end

  // --------------------------------------------------------------------------
  // Ring side
  // --------------------------------------------------------------------------

  logic started;
  logic acknowledge_sync;
  logic answered;
  logic copy_enable;
  logic copy_clock;

  sync_cell u_sync_acknowledge (
    .clk      (clk_ring),
    .reset    (reset),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // Two-phase handshake: every toggle of the request asks for one capture.
  assign answered = acknowledge_sync == request;
  assign copy_enable = answered && started;

  always_ff @(posedge clk_ring) begin
    if (reset) begin
      request <= 1'b0;
      started <= 1'b0;
    end else if (answered) begin
      request <= !request;
      started <= 1'b1;
    end
  end

  // ring copy
  clock_gate u_copy_gate (
    .clk         (clk_ring),
    .enable      (copy_enable || reset),
    .test_enable (scan_en),
    .gated_clk   (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    if (reset) begin
      snapshot_copy <= '0;
    end else begin
      snapshot_copy <= held;
    end
  end

endmodule
