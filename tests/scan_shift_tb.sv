// ============================================================================
// scan_shift_tb.sv : shift through every scan chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;

  logic        clock = 1'b0;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  logic        stub_ready;
  logic        seed_ready;
  logic        track_valid;
  logic [95:0] track_data;
  logic        track_keep;
  logic        track_last;
  logic        ring_in_ready;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;

  // Both clock ports take the shift clock, and every functional input rests.
  lapidary_tf dut (
    .clk_core       (clock),
    .clk_ring       (clock),
    .rst_core_n     (1'b1),
    .rst_ring_n     (1'b1),
    .stub_valid     (1'b0),
    .stub_data      (64'd0),
    .stub_keep      (2'd0),
    .stub_last      (1'b0),
    .stub_ready     (stub_ready),
    .seed_valid     (1'b0),
    .seed_data      (48'd0),
    .seed_keep      (1'b0),
    .seed_last      (1'b0),
    .seed_ready     (seed_ready),
    .track_valid    (track_valid),
    .track_data     (track_data),
    .track_keep     (track_keep),
    .track_last     (track_last),
    .track_ready    (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (1'b0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chain figures from the netlist
  // --------------------------------------------------------------------------

  int  length [CHAINS];
  bit  invert [CHAINS];
  int  pattern_bits;
  real period_ns;

  initial begin
    int chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) $fatal(1, "scan: +chains=%0d expected", CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "scan: no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) $fatal(1, "scan: no parity for chain %0d", chain);
      invert[chain] = value[0];
    end
    if (!$value$plusargs("pattern_bits=%d", pattern_bits)) pattern_bits = 256;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 5.0;
  end

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  // Each chain takes its own maximal-length sequence, so a chain that is one
  // flop longer or shorter than traced shows wrong bits.
  logic [15:0] sequence_state [CHAINS];

  function automatic bit next_bit(int chain);
    logic [15:0] state = sequence_state[chain];
    sequence_state[chain] = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    return state[15];
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // scan_in changes and scan_out is read just after each falling edge. After
  // n rising edges a chain of L flops shows the bit applied before edge
  // n - L + 1, inverted where the chain holds an odd number of inversions.
  int errors [CHAINS];
  int checked [CHAINS];
  int early [CHAINS];

  initial begin
    int longest;
    int edges;
    bit passed;
    bit history [CHAINS][$];
    #1;
    longest = 0;
    foreach (sequence_state[chain]) sequence_state[chain] = 16'hace1 ^ 16'(chain * 16'h3b5d);
    foreach (length[chain]) longest = length[chain] > longest ? length[chain] : longest;
    edges = longest + pattern_bits;

    for (int edge_count = 0; edge_count <= edges; edge_count++) begin
      if (edge_count > 0) begin
        #(period_ns / 2.0) clock = 1'b1;
        #(period_ns / 2.0) clock = 1'b0;
      end
      #(period_ns / 20.0);

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          logic expected;
          expected = history[chain][edge_count - length[chain]] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 5)
              $display("scan: chain %0d, edge %0d: scan_out %b, expected %b", chain, edge_count, scan_out[chain], expected);
            errors[chain]++;
          end
        end else if (edge_count > 0 && !$isunknown(scan_out[chain])) begin
          // Every flop starts unknown, so a known bit before the first one
          // arrives comes from a shorter chain or from outside it.
          if (early[chain] < 5)
            $display("scan: chain %0d, edge %0d: scan_out %b before the pattern arrived", chain, edge_count, scan_out[chain]);
          early[chain]++;
        end
        history[chain].push_back(next_bit(chain));
        scan_in[chain] = history[chain][edge_count];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d %s: %0d bits checked, %0d wrong, %0d known early",
               chain, length[chain], invert[chain] ? "inverted" : "true", checked[chain], errors[chain], early[chain]);
    end
    passed = 1;
    foreach (checked[chain]) passed &= checked[chain] >= pattern_bits && errors[chain] == 0 && early[chain] == 0;
    if (passed) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL");
    end
    $finish;
  end

endmodule
