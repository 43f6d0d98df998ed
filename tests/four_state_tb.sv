// ============================================================================
// four_state_tb.sv : control outputs known after each reset
// ============================================================================

`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_PERIOD = 0.941;
  localparam real RING_PERIOD = 10.0;

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_ring_n = 1'b1;

  logic        stub_valid = 1'b0;
  logic [63:0] stub_data = '0;
  logic [1:0]  stub_keep = '0;
  logic        stub_last = 1'b0;
  logic        stub_ready;
  logic        seed_valid = 1'b0;
  logic [47:0] seed_data = '0;
  logic        seed_keep = 1'b0;
  logic        seed_last = 1'b0;
  logic        seed_ready;
  logic        track_valid;
  logic [95:0] track_data;
  logic        track_keep;
  logic        track_last;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic        ring_in_ready;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic [7:0]  scan_out;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;

  lapidary_tf dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .stub_valid     (stub_valid),
    .stub_data      (stub_data),
    .stub_keep      (stub_keep),
    .stub_last      (stub_last),
    .stub_ready     (stub_ready),
    .seed_valid     (seed_valid),
    .seed_data      (seed_data),
    .seed_keep      (seed_keep),
    .seed_last      (seed_last),
    .seed_ready     (seed_ready),
    .track_valid    (track_valid),
    .track_data     (track_data),
    .track_keep     (track_keep),
    .track_last     (track_last),
    .track_ready    (1'b1),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (1'b1),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  // A reset acts at the second edge after its input falls and releases at
  // the fourth after it rises. Ready and valid outputs must be low from each
  // reset's acting edge to its release, checked at every falling edge of the
  // domain's clock. The logic behind them is reset at the edge after the
  // acting one, so the outputs are watched for unknown bits from there on.
  localparam int RESET_ACTS    = 2;
  localparam int RESET_RELEASE = 4;

  bit core_watched = 1'b0;
  bit ring_watched = 1'b0;
  int core_low_edges = 0;
  int core_high_edges = RESET_RELEASE;
  int ring_low_edges = 0;
  int ring_high_edges = RESET_RELEASE;
  int core_samples = 0;
  int ring_samples = 0;
  int unknown = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == RESET_ACTS + 1) core_watched = 1'b1;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < RESET_RELEASE) core_high_edges++;
    end
  end

  always @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
      if (ring_low_edges == RESET_ACTS + 1) ring_watched = 1'b1;
    end else begin
      ring_low_edges = 0;
      if (ring_high_edges < RESET_RELEASE) ring_high_edges++;
    end
  end

  always @(negedge clk_core) begin
    if (core_watched) begin
      core_samples++;
      if ($isunknown({stub_ready, seed_ready, track_valid, track_keep, track_last})) begin
        unknown++;
        $error("four-state: core outputs stub_ready %b seed_ready %b track_valid %b track_keep %b track_last %b",
               stub_ready, seed_ready, track_valid, track_keep, track_last);
      end
    end
    if ((rst_core_n ? core_high_edges < RESET_RELEASE : core_low_edges >= RESET_ACTS)
        && {stub_ready, seed_ready, track_valid} !== 3'b000)
      $error("four-state: core ready or valid not low in reset, %0d edges after the fall, %0d after the rise",
             core_low_edges, core_high_edges);
  end

  always @(negedge clk_ring) begin
    if (ring_watched) begin
      ring_samples++;
      if ($isunknown({ring_in_ready, ring_out_valid})) begin
        unknown++;
        $error("four-state: ring outputs ring_in_ready %b ring_out_valid %b", ring_in_ready, ring_out_valid);
      end
    end
    if ((rst_ring_n ? ring_high_edges < RESET_RELEASE : ring_low_edges >= RESET_ACTS)
        && {ring_in_ready, ring_out_valid} !== 2'b00)
      $error("four-state: ring ready or valid not low in reset, %0d edges after the fall, %0d after the rise",
             ring_low_edges, ring_high_edges);
  end

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------

  int closed = 0;
  int answered = 0;

  // An empty event: one stub word and one seed word, keep clear and last set.
  task automatic empty_event();
    int cycles;
    fork
      begin
        @(negedge clk_core);
        {stub_valid, stub_keep, stub_last} = {1'b1, 2'b00, 1'b1};
        do @(posedge clk_core); while (stub_ready !== 1'b1);
        @(negedge clk_core);
        {stub_valid, stub_last} = 2'b00;
      end
      begin
        @(negedge clk_core);
        {seed_valid, seed_keep, seed_last} = 3'b101;
        do @(posedge clk_core); while (seed_ready !== 1'b1);
        @(negedge clk_core);
        {seed_valid, seed_last} = 2'b00;
      end
    join
    cycles = 0;
    do begin
      @(posedge clk_core);
      cycles++;
    end while (!(track_valid === 1'b1 && track_last === 1'b1) && cycles < 2000);
    if (cycles >= 2000) $error("four-state: no closing word within 2000 cycles");
    else closed++;
  endtask

  // A read of the EVENTS register at this node.
  task automatic ring_read();
    int cycles;
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = {2'd2, 3'd0, 11'h080, 32'd0};
    do @(posedge clk_ring); while (ring_in_ready !== 1'b1);
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    cycles = 0;
    do begin
      @(posedge clk_ring);
      cycles++;
    end while (!(ring_out_valid === 1'b1 && ring_out_data[47:46] === 2'd3) && cycles < 50);
    if (cycles >= 50) $error("four-state: no ring response within 50 cycles");
    else answered++;
  endtask

  task automatic wait_ready(input string port, ref logic ready, input int limit);
    int cycles = 0;
    while (ready !== 1'b1 && cycles < limit) begin
      @(posedge clk_core);
      cycles++;
    end
    if (ready !== 1'b1) $error("four-state: %s not ready %0d cycles after release", port, limit);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Resets move a quarter period after a rising edge of their clock. Both
  // inputs start high, so that the first assertion is an edge that the
  // synchronizers' set flops see.
  initial begin
    // both resets from power-up
    fork
      begin
        @(posedge clk_core);
        #(CORE_PERIOD / 4.0) rst_core_n = 1'b0;
      end
      begin
        @(posedge clk_ring);
        #(RING_PERIOD / 4.0) rst_ring_n = 1'b0;
      end
    join
    repeat (4) @(posedge clk_ring);
    #(RING_PERIOD / 4.0) rst_ring_n = 1'b1;
    repeat (2) @(posedge clk_ring);
    @(posedge clk_core);
    #(CORE_PERIOD / 4.0) rst_core_n = 1'b1;
    wait_ready("stub_ready", stub_ready, 50);
    empty_event();
    ring_read();

    // core reset alone
    @(posedge clk_core);
    #(CORE_PERIOD / 4.0) rst_core_n = 1'b0;
    repeat (12) @(posedge clk_core);
    #(CORE_PERIOD / 4.0) rst_core_n = 1'b1;
    wait_ready("stub_ready", stub_ready, 50);
    empty_event();

    // ring reset alone
    @(posedge clk_ring);
    #(RING_PERIOD / 4.0) rst_ring_n = 1'b0;
    repeat (3) @(posedge clk_ring);
    #(RING_PERIOD / 4.0) rst_ring_n = 1'b1;
    ring_read();
    empty_event();
    repeat (4) @(posedge clk_ring);

    $display("FOUR-STATE samples %0d core, %0d ring, %0d unknown; %0d events closed, %0d ring reads answered",
             core_samples, ring_samples, unknown, closed, answered);
    if (unknown == 0 && closed == 3 && answered == 2 && core_samples > 0 && ring_samples > 0)
      $display("FOUR-STATE PASS");
    else
      $error("FOUR-STATE FAIL");
    $finish;
  end

  initial begin
    #20us;
    $fatal(1, "four-state: watchdog at 20 us");
  end

endmodule
