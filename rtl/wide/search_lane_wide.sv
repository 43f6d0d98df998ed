// ============================================================================
// search_lane_wide.sv : road search of one seed, two slots a read
// ============================================================================

module search_lane_wide
  import lapidary_tf_pkg::LAYERS;
  import lapidary_tf_pkg::ZWIN;
  import lapidary_tf_pkg::gain_t;
  import lapidary_tf_pkg::gain;
#(
  parameter int LANE_ID = 0
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // seed load and stop, the seed's cbin unused
  input  logic                    load,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]             load_seed,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [27:0]             load_entry,
  input  logic [4:0]              load_index,
  input  logic                    truncate,
  output logic                    busy,

  // occupancy lookup
  output logic [1:0]              lookup_layer,
  output logic [4:0]              lookup_bin_low,
  output logic [4:0]              lookup_bin_high,
  input  logic [3:0]              lookup_count_low,
  input  logic [3:0]              lookup_count_high,

  // bank reads
  output logic                    read_request,
  output logic [1:0]              read_layer,
  output logic [6:0]              read_address,
  output logic                    read_last,
  input  logic                    grant,
  input  logic [LAYERS-1:0]       bank_read_valid,
  input  logic [LAYERS-1:0][2:0]  bank_read_lane,
  input  logic [LAYERS-1:0][6:0]  bank_read_address,
  input  logic [LAYERS-1:0][63:0] bank_read_data,

  // result
  output logic                    result_valid,
  output logic [95:0]             result_word,
  output logic                    result_hits_ok,
  output logic                    result_truncated,
  input  logic                    result_taken
);

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------

  // The steps after STEP_READ follow the last read of a layer down the read
  // pipeline, so STEP_COMPARE is the cycle of its compare and replace. A
  // layer without a hit goes from there straight to the next window.
  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_WINDOW,
    STEP_LOOKUP,
    STEP_READ,
    STEP_MACRO,
    STEP_TRANSFER,
    STEP_RESIDUAL,
    STEP_COMPARE,
    STEP_UPDATE,
    STEP_FINISH,
    STEP_RESULT
  } step_t;

  step_t       step;
  step_t       step_next;
  step_t       step_onward;
  logic [1:0]  layer;
  logic        searching;
  logic        stopping;
  logic        has_candidates;
  logic        advance;
  logic        best_found;
  logic        replace;
  logic        next_layer;

  assign searching = step != STEP_IDLE && step != STEP_FINISH && step != STEP_RESULT;
  assign advance = grant && read_request;

  always_comb begin
    step_onward = step;
    unique case (step)
      STEP_IDLE:     if (load) step_onward = STEP_WINDOW;
      STEP_WINDOW:   step_onward = STEP_LOOKUP;
      STEP_LOOKUP: begin
        if (has_candidates) begin
          step_onward = STEP_READ;
        end else if (layer == 2'd0) begin
          step_onward = STEP_FINISH;
        end else begin
          step_onward = STEP_WINDOW;
        end
      end
      STEP_READ:     if (advance && read_last) step_onward = STEP_MACRO;
      STEP_MACRO:    step_onward = STEP_TRANSFER;
      STEP_TRANSFER: step_onward = STEP_RESIDUAL;
      STEP_RESIDUAL: step_onward = STEP_COMPARE;
      STEP_COMPARE: begin
        if (best_found || replace) begin
          step_onward = STEP_UPDATE;
        end else if (layer == 2'd0) begin
          step_onward = STEP_FINISH;
        end else begin
          step_onward = STEP_WINDOW;
        end
      end
      STEP_UPDATE:   step_onward = layer == 2'd0 ? STEP_FINISH : STEP_WINDOW;
      STEP_FINISH:   step_onward = STEP_RESULT;
      STEP_RESULT:   if (result_taken) step_onward = STEP_IDLE;
      default:       step_onward = STEP_IDLE;
    endcase
  end

  // The step of the truncate cycle still completes, a fit update included,
  // and no later step starts. A seed that finishes at that edge keeps trunc
  // clear, except from a lookup: the edge that raises truncate also clears
  // the buffer's occupancy for the event after next, so a layer-0 lookup in
  // this cycle reads an empty window that was never searched.
  assign stopping = truncate && searching && (step == STEP_LOOKUP || step_onward != STEP_FINISH);
  assign next_layer = step != STEP_IDLE && step_onward == STEP_WINDOW;
  assign step_next = stopping ? STEP_FINISH : step_onward;

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= STEP_IDLE;
    end else begin
      step <= step_next;
    end
  end

  // layer 3 first, down to layer 0
  always_ff @(posedge clk) begin
    if (load) begin
      layer <= 2'd3;
    end else if (next_layer) begin
      layer <= layer - 2'd1;
    end
  end

  assign busy = step != STEP_IDLE;
  assign result_valid = step == STEP_RESULT;

  // --------------------------------------------------------------------------
  // Seed and table entry
  // --------------------------------------------------------------------------

  logic        seed_clock;
  logic [27:0] entry;
  logic [4:0]  seed_index;
  logic        truncated;

  clock_gate u_gate_seed (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (seed_clock)
  );

  always_ff @(posedge seed_clock) begin
    entry <= load_entry;
    seed_index <= load_index;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      truncated <= 1'b0;
    end else if (stopping) begin
      truncated <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Fit state
  // --------------------------------------------------------------------------

  // The seed fields and the accepted residuals are bounded, so after four
  // updates P stays within -616 to 16957, C within -653 to 639, Z within
  // -1004 to 1003, T within -216 to 213 and S below 2689. The registers are
  // sized to these ranges, and the saturation of the fit and the clamps of
  // curv, z0 and tanl are left out because they can never act.
  logic                   fit_clock;
  logic signed [15:0]     fit_phi;
  logic signed [10:0]     fit_curvature;
  logic signed [10:0]     fit_z;
  logic signed [8:0]      fit_tangent;
  logic        [11:0]     metric_sum;
  logic        [3:0]      hit_mask;
  logic        [3:0]      layer_bit;
  logic [LAYERS-1:0][7:0] hit_address;
  logic signed [8:0]      product_phi;
  logic signed [6:0]      product_curvature;
  logic signed [8:0]      product_z;
  logic signed [6:0]      product_tangent;
  logic        [9:0]      best_metric;
  logic        [7:0]      best_address;

  assign layer_bit = 4'b0001 << layer;

  clock_gate u_gate_fit (
    .clk         (clk),
    .enable      (load || step == STEP_UPDATE),
    .test_enable (scan_en),
    .gated_clk   (fit_clock)
  );

  always_ff @(posedge fit_clock) begin
    if (load) begin
      fit_phi <= {2'b00, load_seed[47:34]};
      fit_curvature <= {load_seed[33], load_seed[33:24]};
      fit_z <= {load_seed[23], load_seed[23:14]};
      fit_tangent <= {load_seed[13], load_seed[13:6]};
      metric_sum <= 12'd0;
      hit_mask <= 4'd0;
    end else begin
      fit_phi <= fit_phi + 16'(product_phi);
      fit_curvature <= fit_curvature + 11'(product_curvature);
      fit_z <= fit_z + 11'(product_z);
      fit_tangent <= fit_tangent + 9'(product_tangent);
      metric_sum <= metric_sum + 12'(best_metric);
      hit_mask <= hit_mask | layer_bit;
    end
  end

  for (genvar hit_layer = 0; hit_layer < LAYERS; hit_layer++) begin : g_hit
    logic       address_clock;
    logic [7:0] address;

    clock_gate u_gate_address (
      .clk         (clk),
      .enable      (load || (step == STEP_UPDATE && layer_bit[hit_layer])),
      .test_enable (scan_en),
      .gated_clk   (address_clock)
    );

    always_ff @(posedge address_clock) begin
      address <= load ? 8'd0 : best_address;
    end

    assign hit_address[hit_layer] = address;
  end

  // --------------------------------------------------------------------------
  // Prediction and window
  // --------------------------------------------------------------------------

  // C * k_phi and T * k_z as a shifted copy plus the value itself, minus it
  // on layer 2: k_phi = 2 + 1, 4 + 1, 8 - 1 and 8 + 1, and k_z twice that.
  logic               window_clock;
  logic               subtract;
  logic signed [15:0] curvature_wide;
  logic signed [15:0] curvature_shifted;
  logic signed [15:0] curvature_term;
  logic signed [13:0] tangent_wide;
  logic signed [13:0] tangent_shifted;
  logic signed [13:0] tangent_term;
  logic signed [3:0]  window_offset;
  logic        [2:0]  window_width;
  logic signed [15:0] low_offset;
  logic signed [15:0] high_offset;
  logic        [9:0]  phi_prediction;
  logic signed [15:0] window_low;
  logic signed [15:0] window_high;
  logic signed [13:0] z_prediction;

  gain_t              layer_gain;
  logic        [9:0]  predicted_phi;
  logic signed [13:0] predicted_z;
  logic        [13:0] window_low_clipped;
  logic        [13:0] window_high_clipped;
  logic               window_empty;

  assign subtract = layer == 2'd2;
  assign curvature_wide = 16'(fit_curvature);
  assign tangent_wide = 14'(fit_tangent) <<< 1;

  always_comb begin
    unique case (layer)
      2'd0:    curvature_shifted = curvature_wide <<< 1;
      2'd1:    curvature_shifted = curvature_wide <<< 2;
      default: curvature_shifted = curvature_wide <<< 3;
    endcase
    unique case (layer)
      2'd0:    tangent_shifted = tangent_wide <<< 1;
      2'd1:    tangent_shifted = tangent_wide <<< 2;
      default: tangent_shifted = tangent_wide <<< 3;
    endcase
  end

  assign curvature_term = subtract ? ~curvature_wide : curvature_wide;
  assign tangent_term = subtract ? ~tangent_wide : tangent_wide;

  assign window_offset = entry[7 * layer + 3 +: 4];
  assign window_width = entry[7 * layer +: 3];
  assign low_offset = (16'(window_offset) - 16'(window_width)) <<< 5;
  assign high_offset = (16'(window_offset) + 16'(window_width)) <<< 5;

  // pp, lo and hi as three parallel sums
  assign phi_prediction = 10'(fit_phi + curvature_shifted + curvature_term + 16'(subtract));
  assign window_low = fit_phi + curvature_shifted + curvature_term + low_offset + 16'(subtract);
  assign window_high = fit_phi + curvature_shifted + curvature_term + high_offset + 16'(subtract);
  assign z_prediction = 14'(fit_z) + tangent_shifted + tangent_term + 14'(subtract);

  clock_gate u_gate_window (
    .clk         (clk),
    .enable      (step == STEP_WINDOW),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  // A window edge outside the sector is clipped to it. Only the low ten bits
  // of pp are kept, which give dphi exactly for every accepted candidate.
  // The gain row of the layer is read here, ahead of the products.
  always_ff @(posedge window_clock) begin
    layer_gain <= gain(hit_mask | layer_bit);
    predicted_phi <= phi_prediction;
    predicted_z <= z_prediction;
    window_low_clipped <= window_low[15] ? 14'd0 : window_low[13:0];
    window_high_clipped <= window_high[14] ? 14'h3fff : window_high[13:0];
    window_empty <= window_high[15] || (!window_low[15] && window_low[14]);
  end

  assign lookup_layer = layer;
  assign lookup_bin_low = window_low_clipped[13:9];
  assign lookup_bin_high = window_high_clipped[13:9];

  // --------------------------------------------------------------------------
  // Read requests
  // --------------------------------------------------------------------------

  // A bin of n stubs takes (n + 1) / 2 reads, and n / 2 of its odd slots
  // hold a stub.
  logic       request_clock;
  logic       two_bins;
  logic       low_present;
  logic       high_present;
  logic [1:0] low_last_pair;
  logic [1:0] high_last_pair;
  logic [1:0] first_last_pair;
  logic [1:0] bin_last_pair;
  logic [1:0] high_bin_last_pair;
  logic       high_pending;
  logic [1:0] pair_next;
  logic [2:0] low_upper_count;
  logic [2:0] high_upper_count;

  assign two_bins = lookup_bin_low != lookup_bin_high;
  assign low_present = lookup_count_low != 4'd0;
  assign high_present = two_bins && lookup_count_high != 4'd0;
  assign has_candidates = !window_empty && (low_present || high_present);
  assign low_last_pair = 2'((lookup_count_low - 4'd1) >> 1);
  assign high_last_pair = 2'((lookup_count_high - 4'd1) >> 1);
  assign first_last_pair = low_present ? low_last_pair : high_last_pair;
  assign pair_next = read_address[1:0] + 2'd1;

  clock_gate u_gate_request (
    .clk         (clk),
    .enable      (step == STEP_LOOKUP || advance),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  // one address a grant, the low bin first
  always_ff @(posedge request_clock) begin
    if (step == STEP_LOOKUP) begin
      read_address <= {low_present ? lookup_bin_low : lookup_bin_high, 2'd0};
      bin_last_pair <= first_last_pair;
      high_bin_last_pair <= high_last_pair;
      high_pending <= low_present && high_present;
      read_last <= first_last_pair == 2'd0 && !(low_present && high_present);
      low_upper_count <= lookup_count_low[3:1];
      high_upper_count <= lookup_count_high[3:1];
    end else if (read_address[1:0] == bin_last_pair) begin
      read_address <= {lookup_bin_high, 2'd0};
      bin_last_pair <= high_bin_last_pair;
      high_pending <= 1'b0;
      read_last <= high_bin_last_pair == 2'd0;
    end else begin
      read_address[1:0] <= pair_next;
      read_last <= pair_next == bin_last_pair && !high_pending;
    end
  end

  assign read_request = step == STEP_READ;
  assign read_layer = layer;

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // The read register beside the macro holds a word for one cycle, tagged
  // with its lane. After a stop, reads still in flight are left untaken.
  // Each word carries two slots, the even one in the low half.
  logic             expecting;
  logic             capture;
  logic             data_clock;
  logic             data_valid;
  logic [1:0][13:0] stub_phi;
  logic [1:0][11:0] stub_z;
  logic [6:0]       stub_address;

  assign expecting = step == STEP_READ || step == STEP_MACRO || step == STEP_TRANSFER;
  assign capture = expecting && bank_read_valid[layer] && bank_read_lane[layer] == 3'(LANE_ID);

  clock_gate u_gate_data (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    stub_phi <= {bank_read_data[layer][63:50], bank_read_data[layer][31:18]};
    stub_z <= {bank_read_data[layer][49:38], bank_read_data[layer][17:6]};
    stub_address <= bank_read_address[layer];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= capture;
    end
  end

  // --------------------------------------------------------------------------
  // Residuals
  // --------------------------------------------------------------------------

  // dphi and dz are kept to ten bits, exact for an accepted candidate.
  logic             residual_clock;
  logic [2:0]       upper_count;
  logic [1:0]       present;
  logic [1:0]       in_window;
  logic [1:0][9:0]  phi_difference;
  logic [1:0][9:0]  z_difference;
  logic [1:0][9:0]  metric;
  logic [10:0]      predicted_phi_twice;
  logic [1:0]       candidate_accepted;
  logic [1:0][9:0]  candidate_phi;
  logic [1:0][9:0]  candidate_z;
  logic [1:0][9:0]  candidate_metric;
  logic [6:0]       candidate_address;

  // The odd slot of a pair is a candidate only below its bin's occupancy.
  assign upper_count = stub_address[6:2] == lookup_bin_low ? low_upper_count : high_upper_count;
  assign present = {{1'b0, stub_address[1:0]} < upper_count, 1'b1};
  assign predicted_phi_twice = {predicted_phi, 1'b0};

  // Twice the metric, 2|dphi| + |dz|, is summed for all four pairs of signs
  // side by side with the differences, and the signs of dphi and dz choose
  // one. It stays below 2048, so the low eleven bits of each term suffice.
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic signed [14:0]      z_full;
    logic                    z_inside;
    logic        [10:0]      phi_twice;
    logic        [3:0][10:0] metric_twice;

    assign z_full = 15'($signed(stub_z[half])) - 15'(predicted_z);
    assign z_inside = z_full >= -15'(ZWIN) && z_full <= 15'(ZWIN);
    assign in_window[half] = z_inside && stub_phi[half] >= window_low_clipped
                          && stub_phi[half] <= window_high_clipped;
    assign phi_difference[half] = stub_phi[half][9:0] - predicted_phi;
    assign z_difference[half] = z_full[9:0];

    assign phi_twice = {stub_phi[half][9:0], 1'b0};
    assign metric_twice[0] = phi_twice - predicted_phi_twice + stub_z[half][10:0] - predicted_z[10:0];
    assign metric_twice[1] = phi_twice - predicted_phi_twice - stub_z[half][10:0] + predicted_z[10:0];
    assign metric_twice[2] = predicted_phi_twice - phi_twice + stub_z[half][10:0] - predicted_z[10:0];
    assign metric_twice[3] = predicted_phi_twice - phi_twice - stub_z[half][10:0] + predicted_z[10:0];
    assign metric[half] = metric_twice[{phi_difference[half][9], z_full[9]}][10:1];
  end

  clock_gate u_gate_residual (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gated_clk   (residual_clock)
  );

  always_ff @(posedge residual_clock) begin
    candidate_phi <= phi_difference;
    candidate_z <= z_difference;
    candidate_metric <= metric;
    candidate_address <= stub_address;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_accepted <= 2'b00;
    end else begin
      candidate_accepted <= {2{data_valid}} & present & in_window;
    end
  end

  // --------------------------------------------------------------------------
  // Best hit
  // --------------------------------------------------------------------------

  // The two candidates of a word are ranked from their registers, outside
  // the loop. Of equal metrics the even slot was read first and stays ahead.
  logic               upper_first;
  logic [9:0]         chosen_metric;
  logic signed [9:0]  chosen_phi;
  logic signed [9:0]  chosen_z;

  assign upper_first = candidate_accepted[1]
                    && (!candidate_accepted[0] || candidate_metric[1] < candidate_metric[0]);
  assign chosen_metric = upper_first ? candidate_metric[1] : candidate_metric[0];
  assign chosen_phi = upper_first ? candidate_phi[1] : candidate_phi[0];
  assign chosen_z = upper_first ? candidate_z[1] : candidate_z[0];

  // The gain products of every candidate are formed beside the compare and
  // kept with the best hit, so the fit update follows the last compare
  // directly. With the gains of the table every product fits in 15 bits.
  logic signed [14:0] phi_gain_product;
  logic signed [14:0] curvature_gain_product;
  logic signed [14:0] z_gain_product;
  logic signed [14:0] tangent_gain_product;
  logic               best_clock;

  assign phi_gain_product = $signed({1'b0, layer_gain.kp}) * chosen_phi;
  assign curvature_gain_product = $signed({1'b0, layer_gain.kc}) * chosen_phi;
  assign z_gain_product = $signed({1'b0, layer_gain.kz}) * chosen_z;
  assign tangent_gain_product = $signed({1'b0, layer_gain.kt}) * chosen_z;

  // single-cycle compare and replace, the best hit kept on a tie
  assign replace = |candidate_accepted && (!best_found || chosen_metric < best_metric);

  always_ff @(posedge clk) begin
    if (step == STEP_WINDOW) begin
      best_found <= 1'b0;
    end else if (replace) begin
      best_found <= 1'b1;
    end
  end

  clock_gate u_gate_best (
    .clk         (clk),
    .enable      (replace),
    .test_enable (scan_en),
    .gated_clk   (best_clock)
  );

  always_ff @(posedge best_clock) begin
    best_metric <= chosen_metric;
    best_address <= {candidate_address, upper_first};
    product_phi <= 9'(phi_gain_product >>> 6);
    product_curvature <= 7'(curvature_gain_product >>> 8);
    product_z <= 9'(z_gain_product >>> 6);
    product_tangent <= 7'(tangent_gain_product >>> 8);
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  logic        result_clock;
  logic [13:0] result_phi;
  logic [5:0]  result_quality;

  clock_gate u_gate_result (
    .clk         (clk),
    .enable      (step == STEP_FINISH),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  // phi0 clamped to the sector, quality to 63
  always_ff @(posedge result_clock) begin
    if (fit_phi[15]) begin
      result_phi <= 14'd0;
    end else if (fit_phi[14]) begin
      result_phi <= 14'h3fff;
    end else begin
      result_phi <= fit_phi[13:0];
    end
    result_quality <= metric_sum[11:10] != 2'd0 ? 6'd63 : metric_sum[9:4];
  end

  assign result_word = {
    result_phi,
    12'(fit_curvature),
    12'(fit_z),
    10'(fit_tangent),
    hit_address[3],
    hit_address[2],
    hit_address[1],
    hit_address[0],
    hit_mask,
    result_quality,
    truncated,
    seed_index
  };

  // two hits or more: the mask keeps a bit once its lowest one is cleared
  assign result_hits_ok = (hit_mask & (hit_mask - 4'd1)) != 4'd0;
  assign result_truncated = truncated;

endmodule
