// ============================================================================
// event_control.sv : event slots, admission, truncation and status counters
// ============================================================================

module event_control
  import lapidary_tf_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // input slot
  output logic              admit,
  output logic              fill_buffer,
  output logic              search_buffer,
  input  logic              first_accepted,
  input  logic              input_done,
  input  logic [7:0]        event_dropped,

  // search slot
  output logic              search_active,
  output logic [7:0]        search_event,
  output logic              truncate,
  input  logic              seeds_done,
  input  logic [LANES-1:0]  lane_busy,
  input  logic [LANES-1:0]  result_valid,

  // closing word
  output logic              close_request,
  output logic [7:0]        close_event,
  output logic [7:0]        close_dropped,
  output logic              close_truncated,
  input  logic              closed,
  input  logic              event_room,

  // counter increments
  input  logic [1:0]        stubs_accepted_count,
  input  logic [2:0]        stub_dropped,
  input  logic              seed_accepted,
  input  logic              track_sent,
  input  logic              seed_undispatched,
  input  logic              seed_failed,
  input  logic              seed_truncated,
  output logic [143:0]      status_counters
);

  localparam int COUNTERS = 9;

  // --------------------------------------------------------------------------
  // Event bookkeeping
  // --------------------------------------------------------------------------

  // unclosed counts admitted events not yet closed, filled the events whose
  // input is done and that are not yet closed; both stay within 0 to 2.
  // input_done marks the cycle of an event's last writes, so fill_buffer
  // and the event's dropped count follow a cycle later.
  logic [1:0] unclosed;
  logic [1:0] unclosed_next;
  logic [1:0] filled;
  logic [1:0] filled_next;
  logic       admit_buffer;
  logic       switching;

  assign unclosed_next = unclosed + 2'(first_accepted) - 2'(closed);
  assign filled_next = filled + 2'(input_done) - 2'(closed);

  always_ff @(posedge clk) begin
    if (reset) begin
      unclosed     <= '0;
      filled       <= '0;
      admit_buffer <= 1'b0;
      fill_buffer  <= 1'b0;
      switching    <= 1'b0;
    end else begin
      unclosed <= unclosed_next;
      filled <= filled_next;
      switching <= input_done;
      if (first_accepted) begin
        admit_buffer <= ~admit_buffer;
      end
      if (switching) begin
        fill_buffer <= ~fill_buffer;
      end
    end
  end

  logic event_clock;

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (reset || closed),
    .test_enable (scan_en),
    .gated_clk   (event_clock)
  );

  always_ff @(posedge event_clock) begin
    if (reset) begin
      search_event <= '0;
    end else begin
      search_event <= search_event + 8'd1;
    end
  end

  assign search_buffer = search_event[0];
  assign close_event = search_event;

  // --------------------------------------------------------------------------
  // Admission timer
  // --------------------------------------------------------------------------

  // first_accepted comes a cycle after the port took the word, so elapsed
  // restarts at 2 and counts the cycles since that transfer, saturating at
  // the event period. It starts saturated so that event 0 is admitted at
  // once.
  logic [7:0] elapsed;
  logic       elapsed_clock;
  logic       period_over;

  assign period_over = elapsed == 8'(EVENT_PERIOD);

  clock_gate u_elapsed_gate (
    .clk         (clk),
    .enable      (reset || first_accepted || !period_over),
    .test_enable (scan_en),
    .gated_clk   (elapsed_clock)
  );

  always_ff @(posedge elapsed_clock) begin
    if (reset) begin
      elapsed <= 8'(EVENT_PERIOD);
    end else if (first_accepted) begin
      elapsed <= 8'd2;
    end else begin
      elapsed <= elapsed + 8'd1;
    end
  end

  // admit in one cycle lets the port take a first word in the next, so it
  // looks two cycles ahead of elapsed. With two events unclosed, the older
  // one must be in its search slot or past it, and its first word then cuts
  // that slot; event_room guarantees the output FIFO takes the rest of it.
  logic search_active_next;
  logic slot_ended_next;
  logic reuse_allowed;

  assign reuse_allowed = unclosed_next == 2'd2 && (search_active_next || slot_ended_next) && event_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      admit <= 1'b1;
    end else begin
      admit <= !first_accepted && elapsed >= 8'(EVENT_PERIOD - 2) && (unclosed_next <= 2'd1 || reuse_allowed);
    end
  end

  // --------------------------------------------------------------------------
  // Event age and dropped counts, one per buffer
  // --------------------------------------------------------------------------

  logic [1:0][8:0] age;
  logic [1:0][7:0] dropped;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic       age_clock;
    logic       dropped_clock;
    logic       start;
    logic [8:0] age_count;
    logic [7:0] dropped_count;

    assign start = first_accepted && admit_buffer == 1'(buffer);

    clock_gate u_age_gate (
      .clk         (clk),
      .enable      (reset || start || age_count != 9'(AGE_LIMIT)),
      .test_enable (scan_en),
      .gated_clk   (age_clock)
    );

    always_ff @(posedge age_clock) begin
      if (reset) begin
        age_count <= 9'(AGE_LIMIT);
      end else if (start) begin
        age_count <= 9'd2;
      end else begin
        age_count <= age_count + 9'd1;
      end
    end

    clock_gate u_dropped_gate (
      .clk         (clk),
      .enable      (switching && fill_buffer == 1'(buffer)),
      .test_enable (scan_en),
      .gated_clk   (dropped_clock)
    );

    always_ff @(posedge dropped_clock) begin
      dropped_count <= event_dropped;
    end

    assign age[buffer] = age_count;
    assign dropped[buffer] = dropped_count;
  end

  // --------------------------------------------------------------------------
  // Search slot
  // --------------------------------------------------------------------------

  logic slot_ended;
  logic seeds_finished;
  logic searching;
  logic finished;
  logic buffer_needed;
  logic deadline;
  logic slot_end;

  // A lane that holds its finished result is no longer searching; the slot
  // may end without cutting it, and the formatter takes the result before
  // it writes the closing word.
  assign searching = |(lane_busy & ~result_valid);
  assign finished = seeds_finished && !searching;
  assign buffer_needed = first_accepted && unclosed == 2'd2;
  assign deadline = age[search_buffer] == 9'(AGE_LIMIT);
  assign slot_end = search_active && (finished || buffer_needed || deadline);

  // The closing word is marked truncated when the cut left seeds in the
  // queue or a lane reported a stopped search; a lane that completes its
  // last layer after the cut is not truncated. A stopped result taken just
  // before the close reports in the closing cycle itself.
  logic truncated;

  assign close_truncated = truncated || seed_truncated;

  // The event after next may finish its input into this buffer before the
  // close, so the closing word's count is held from the end of the slot. A
  // slot that ends at its deadline as it opens meets the count's own load.
  logic       close_clock;
  logic [7:0] search_dropped;

  assign search_dropped = switching && fill_buffer == search_buffer ? event_dropped : dropped[search_buffer];

  clock_gate u_close_gate (
    .clk         (clk),
    .enable      (slot_end),
    .test_enable (scan_en),
    .gated_clk   (close_clock)
  );

  always_ff @(posedge close_clock) begin
    close_dropped <= search_dropped;
  end

  // The next slot opens in the cycle after a close when its event is already
  // in. A slot cut short may have loaded a lane in its last cycle, which
  // shows busy only in the next one, so close_request waits for slot_ended
  // before it trusts searching unless the slot ended with every seed done.
  logic slot_free_next;

  assign slot_free_next = slot_ended ? closed : !search_active;
  assign search_active_next = search_active ? !slot_end : slot_free_next && filled_next != 2'd0;
  assign slot_ended_next = slot_ended ? !closed : slot_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      search_active  <= 1'b0;
      slot_ended     <= 1'b0;
      seeds_finished <= 1'b0;
      truncate       <= 1'b0;
      truncated      <= 1'b0;
      close_request  <= 1'b0;
    end else begin
      search_active <= search_active_next;
      slot_ended <= slot_ended_next;
      seeds_finished <= search_active && (seeds_finished || seeds_done);
      truncate <= slot_end && !finished;
      if (slot_end) begin
        truncated <= !(seeds_finished || seeds_done);
      end else if (seed_truncated) begin
        truncated <= 1'b1;
      end
      close_request <= (slot_end && finished) || (slot_ended && !closed && !searching);
    end
  end

  // --------------------------------------------------------------------------
  // Status counters
  // --------------------------------------------------------------------------

  // Register map order: events, stubs, dropped, seeds, tracks, truncated
  // events, undispatched, failed, truncated seeds.
  logic [COUNTERS-1:0][2:0]  increment;
  logic [COUNTERS-1:0][15:0] counter;

  always_ff @(posedge clk) begin
    if (reset) begin
      increment <= '0;
    end else begin
      increment[0] <= 3'(closed);
      increment[1] <= 3'(stubs_accepted_count);
      increment[2] <= stub_dropped;
      increment[3] <= 3'(seed_accepted);
      increment[4] <= 3'(track_sent);
      increment[5] <= 3'(closed && close_truncated);
      increment[6] <= 3'(seed_undispatched);
      increment[7] <= 3'(seed_failed);
      increment[8] <= 3'(seed_truncated);
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_clock;
    logic [15:0] value;

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (reset || increment[index] != 3'd0),
      .test_enable (scan_en),
      .gated_clk   (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= value + 16'(increment[index]);
      end
    end

    assign counter[index] = value;
  end

  assign status_counters = counter;

endmodule
