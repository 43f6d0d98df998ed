// ============================================================================
// track_formatter.sv : lane results, closing words and the track port
// ============================================================================

module track_formatter #(
  parameter int LANES = 6
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // lane results
  input  logic [LANES-1:0]        result_valid,
  input  logic [LANES-1:0][95:0]  result_word,
  input  logic [LANES-1:0]        result_hits_ok,
  input  logic [LANES-1:0]        result_truncated,
  output logic [LANES-1:0]        result_taken,

  // closing word
  input  logic                    close_request,
  input  logic [7:0]              close_event,
  input  logic [7:0]              close_dropped,
  input  logic                    close_truncated,
  output logic                    closed,
  output logic                    event_room,

  // counter pulses
  output logic                    track_sent,
  output logic                    seed_failed,
  output logic                    seed_truncated,

  // track port
  output logic                    track_valid,
  output logic [95:0]             track_data,
  output logic                    track_keep,
  output logic                    track_last,
  input  logic                    track_ready
);

  localparam int DEPTH = 16;

  // --------------------------------------------------------------------------
  // Round-robin selection
  // --------------------------------------------------------------------------

  // after_last marks the lanes numbered above the one taken last; they come
  // first, then the lowest valid lane from 0.
  logic [LANES-1:0] after_last;
  logic [LANES-1:0] upper;
  logic [LANES-1:0] upper_first;
  logic [LANES-1:0] lower_first;
  logic [LANES-1:0] grant;
  logic             room;
  logic             take;
  logic [95:0]      chosen_word;
  logic             chosen_hits_ok;
  logic             chosen_truncated;

  assign upper = result_valid & after_last;
  assign upper_first = upper & ~(upper - LANES'(1));
  assign lower_first = result_valid & ~(result_valid - LANES'(1));
  assign grant = upper != '0 ? upper_first : lower_first;
  assign take = room && result_valid != '0;
  assign result_taken = room ? grant : '0;

  always_comb begin
    chosen_word = '0;
    chosen_hits_ok = 1'b0;
    chosen_truncated = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      chosen_word = chosen_word | (grant[lane] ? result_word[lane] : 96'd0);
      chosen_hits_ok = chosen_hits_ok | (grant[lane] & result_hits_ok[lane]);
      chosen_truncated = chosen_truncated | (grant[lane] & result_truncated[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      after_last <= '0;
    end else if (take) begin
      after_last <= ~((grant - LANES'(1)) | grant);
    end
  end

  // --------------------------------------------------------------------------
  // Word stage
  // --------------------------------------------------------------------------

  // close_request comes once no lane is searching, and the closing word
  // waits for the results still held by lanes. It goes through the same
  // stage as the tracks, so it lands in the FIFO behind every track of its
  // event. The event counts as closed once its word is in the stage, whose
  // FIFO place was reserved by room.
  logic        start_close;
  logic        stage_valid;
  logic        stage_last;
  logic [95:0] stage_word;
  logic [95:0] closing_word;
  logic        stage_clock;
  logic        track_clock;
  logic [7:0]  track_count;

  assign start_close = close_request && room && result_valid == '0;
  assign closing_word = {close_event, track_count, close_dropped, 66'd0, close_truncated, 5'd0};
  assign closed = start_close;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (take || start_close),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_word <= start_close ? closing_word : chosen_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid    <= 1'b0;
      stage_last     <= 1'b0;
      seed_failed    <= 1'b0;
      seed_truncated <= 1'b0;
    end else begin
      stage_valid    <= start_close || (take && chosen_hits_ok);
      stage_last     <= start_close;
      seed_failed    <= take && !chosen_hits_ok;
      seed_truncated <= take && chosen_truncated;
    end
  end

  clock_gate u_track_gate (
    .clk         (clk),
    .enable      (reset || start_close || (take && chosen_hits_ok)),
    .test_enable (scan_en),
    .gated_clk   (track_clock)
  );

  always_ff @(posedge track_clock) begin
    if (reset || start_close) begin
      track_count <= '0;
    end else begin
      track_count <= track_count + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Output FIFO
  // --------------------------------------------------------------------------

  // Entries hold the word and its last mark; keep is the inverse of last.
  logic [DEPTH-1:0][96:0] entry_word;
  logic [3:0]             write_pointer;
  logic [3:0]             read_pointer;
  logic [4:0]             count;
  logic                   load;
  logic [96:0]            head;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        gated_clock;
    logic [96:0] word;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (stage_valid && write_pointer == 4'(entry)),
      .test_enable (scan_en),
      .gated_clk   (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      word <= {stage_last, stage_word};
    end

    assign entry_word[entry] = word;
  end

  assign head = entry_word[read_pointer];
  assign room = 5'(count) + 5'(stage_valid) < 5'(DEPTH);

  // Room to admit the event after next while the searched one is still
  // open: a result from each lane, the closing word, and five results of
  // seeds that the lanes can still take before the cut reaches them.
  localparam int ADMIT_WORDS = LANES + 6;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(stage_valid);
      read_pointer  <= read_pointer + 4'(load);
      count         <= count + 5'(stage_valid) - 5'(load);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_room <= 1'b1;
    end else begin
      event_room <= 6'(count) + 6'(stage_valid) + 6'(ADMIT_WORDS) <= 6'(DEPTH);
    end
  end

  // --------------------------------------------------------------------------
  // Track port
  // --------------------------------------------------------------------------

  // The port registers hold the last word sent while valid is low.
  logic output_valid;
  logic output_clock;
  logic transfer;

  assign track_valid = output_valid & ~reset;
  assign transfer = track_valid & track_ready;
  assign load = count != 5'd0 && (!output_valid || track_ready);

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (reset || load),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (reset) begin
      track_data <= '0;
      track_keep <= 1'b0;
      track_last <= 1'b0;
    end else begin
      track_data <= head[95:0];
      track_keep <= ~head[96];
      track_last <= head[96];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      track_sent   <= 1'b0;
    end else begin
      output_valid <= load || (output_valid && !track_ready);
      track_sent   <= transfer && track_keep;
    end
  end

endmodule
