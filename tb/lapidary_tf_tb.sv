// ============================================================================
// lapidary_tf_tb.sv : self-checking top-level testbench of the sector engine
// ============================================================================

`timescale 1ns/1ps

module lapidary_tf_tb;

  // --------------------------------------------------------------------------
  // Vector sizes and specification limits
  // --------------------------------------------------------------------------

  localparam int STUB_WORDS = 16384;
  localparam int SEED_WORDS = 2048;
  localparam int EVENTS     = 256;
  localparam int SEEDS      = 1024;

  localparam int EVENT_PERIOD  = 160;
  localparam int AGE_LIMIT     = 364;
  localparam int LATENCY_LIMIT = 400;
  localparam int RELEASE_TAKE  = 1;    // edge after release that takes a held word
  localparam int PROGRESS_WAIT = 6000;

  // reset synchronizer edges
  localparam int RESET_ACTS    = 2;
  localparam int RESET_RELEASE = 4;

  // Words of closed events that may still wait inside the block: the 16-entry
  // output FIFO, the port register and one word of slack.
  localparam int OUTPUT_WORDS = 18;

  // Words of event n and earlier still inside the block when event n + 2 is
  // admitted.
  localparam int ADMIT_WORDS = 17;

  // The late event is offered so that the event after it falls due this many
  // cycles after the age deadline of the event before it. That event has then
  // ended its search slot by the deadline but not yet closed, and the event
  // due must still be taken on time.
  localparam int LATE_MARGIN = 3;

  // A ring read may return a snapshot this many ring cycles old.
  localparam int RING_STALE = 24;
  localparam int HISTORY    = 64;

  localparam logic [10:0] TABLE_BASE   = 11'h000;
  localparam logic [10:0] RB_SELECT    = 11'h040;
  localparam logic [10:0] RB_DATA      = 11'h041;
  localparam logic [10:0] RB_STATUS    = 11'h042;
  localparam logic [10:0] EVENTS_REG   = 11'h080;
  localparam logic [10:0] STUBS_REG    = 11'h081;
  localparam logic [10:0] DROPPED_REG  = 11'h082;
  localparam logic [10:0] SEEDS_REG    = 11'h083;
  localparam logic [10:0] TRACKS_REG   = 11'h084;
  localparam logic [10:0] TRUNC_EV_REG = 11'h085;
  localparam logic [10:0] UNDISP_REG   = 11'h086;
  localparam logic [10:0] FAILED_REG   = 11'h087;
  localparam logic [10:0] TRUNC_SD_REG = 11'h088;

  // summary.hex lines
  localparam int SUM_EVENTS     = 0;
  localparam int SUM_STUB_WORDS = 1;
  localparam int SUM_SEED_WORDS = 2;
  localparam int SUM_SEEDS      = 3;
  localparam int SUM_STUBS      = 4;
  localparam int SUM_DROPPED    = 5;
  localparam int SUM_TRACKS     = 6;
  localparam int SUM_FAILED     = 7;
  localparam int SUM_FULL       = 8;
  localparam int SUM_PAIRS      = 9;     // timing pairs follow, one a line
  localparam int PAIR_LIMIT     = 32;

  // --------------------------------------------------------------------------
  // Clocks, resets and ports
  // --------------------------------------------------------------------------

  logic        clk_core   = 1'b0;
  logic        clk_ring   = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;

  logic        stub_valid = 1'b0;
  logic [63:0] stub_data  = '0;
  logic [1:0]  stub_keep  = '0;
  logic        stub_last  = 1'b0;
  logic        stub_ready;

  logic        seed_valid = 1'b0;
  logic [47:0] seed_data  = '0;
  logic        seed_keep  = 1'b0;
  logic        seed_last  = 1'b0;
  logic        seed_ready;

  logic        track_valid;
  logic [95:0] track_data;
  logic        track_keep;
  logic        track_last;
  logic        track_ready = 1'b0;

  logic        ring_in_valid;
  logic [47:0] ring_in_data;
  logic        ring_in_ready;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic        ring_out_ready;

  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  real         period_ns = 0.941;
  int          core_high_ps;
  int          core_low_ps;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    period_ps    = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ps = period_ps / 2;
    core_low_ps  = period_ps - core_high_ps;
    forever begin
      #(core_low_ps * 0.001) clk_core = 1'b1;
      #(core_high_ps * 0.001) clk_core = 1'b0;
    end
  end

  // The ring period may change between ring phases of a run. A new value
  // takes effect from the next half period.
  real         ring_period_ns = 10.0;

  initial begin
    #1.7;
    forever #(ring_period_ns * 0.5) clk_ring = ~clk_ring;
  end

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
    .track_ready    (track_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  bit judge_core = 1'b0;
  bit judge_ring = 1'b0;

  ring_master ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .judge          (judge_ring),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready)
  );

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------

  int    errors      = 0;
  string first_error = "";
  int    cycle       = 0;

  task automatic fail(input string message);
    if (errors == 0) first_error = message;
    errors++;
    if (errors <= 30) $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
    if (errors >= 200) finish_run();
  endtask

  task automatic finish_run();
    int    total;
    string reason;
    total  = errors + ring.errors;
    reason = errors > 0 ? first_error : ring.first_error;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", total, reason);
      $error("%s", reason);
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [66:0] stub_mem    [STUB_WORDS];
  logic [49:0] seed_mem    [SEED_WORDS];
  logic [63:0] event_mem   [EVENTS];
  logic [95:0] closing_mem [EVENTS];
  logic [96:0] result_mem  [4 * SEEDS];
  logic [27:0] table_mem   [64];
  logic [31:0] summary_mem [SUM_PAIRS + 1 + PAIR_LIMIT];

  int n_events;
  int n_stub_words;
  int n_seed_words;
  int n_seeds       [EVENTS];
  int n_tracks      [EVENTS];
  int stub_base     [EVENTS + 1];
  int seed_word_base[EVENTS + 1];
  int seed_base     [EVENTS + 1];
  int failed_seeds  [EVENTS];
  int n_pairs;
  int pair_first    [PAIR_LIMIT];
  int pair_second   [PAIR_LIMIT];

  task automatic load_vectors(input string set);
    string folder;
    int    halves;
    int    seeds_counted;
    int    emitted;

    folder = {"tests/cases/", set, "/"};
    foreach (summary_mem[i]) summary_mem[i] = 32'hffff_ffff;
    $readmemh({folder, "table.hex"}, table_mem);
    $readmemh({folder, "stubs.hex"}, stub_mem);
    $readmemh({folder, "seeds.hex"}, seed_mem);
    $readmemh({folder, "events.hex"}, event_mem);
    $readmemh({folder, "closing.hex"}, closing_mem);
    $readmemh({folder, "results.hex"}, result_mem);
    $readmemh({folder, "summary.hex"}, summary_mem);

    n_events = int'(summary_mem[SUM_EVENTS]);
    if (summary_mem[SUM_FULL] === 32'hffff_ffff || n_events < 1 || n_events > EVENTS) begin
      fail($sformatf("vectors of set %s missing or unreadable in %s", set, folder));
      finish_run();
    end

    stub_base[0]      = 0;
    seed_word_base[0] = 0;
    seed_base[0]      = 0;
    for (int e = 0; e < n_events; e++) begin
      n_seeds[e]            = int'(event_mem[e][63:48]);
      n_tracks[e]           = int'(event_mem[e][15:0]);
      stub_base[e + 1]      = stub_base[e] + int'(event_mem[e][47:32]);
      seed_word_base[e + 1] = seed_word_base[e] + int'(event_mem[e][31:16]);
      seed_base[e + 1]      = seed_base[e] + n_seeds[e];
    end
    n_stub_words = stub_base[n_events];
    n_seed_words = seed_word_base[n_events];

    // consistency of the set
    if (n_stub_words != int'(summary_mem[SUM_STUB_WORDS]) || n_stub_words > STUB_WORDS
        || n_seed_words != int'(summary_mem[SUM_SEED_WORDS]) || n_seed_words > SEED_WORDS
        || seed_base[n_events] != int'(summary_mem[SUM_SEEDS]) || seed_base[n_events] > SEEDS)
      fail("vectors: event counts disagree with the summary");
    halves = 0;
    for (int e = 0; e < n_events; e++) begin
      if (stub_base[e + 1] <= stub_base[e] || seed_word_base[e + 1] <= seed_word_base[e])
        fail($sformatf("vectors: event %0d has no stub or seed word", e));
      for (int w = stub_base[e]; w < stub_base[e + 1]; w++) begin
        if (stub_mem[w][66] != (w == stub_base[e + 1] - 1))
          fail($sformatf("vectors: stub word %0d has a misplaced last", w));
        halves += int'(stub_mem[w][64]) + int'(stub_mem[w][65]);
      end
      seeds_counted = 0;
      for (int w = seed_word_base[e]; w < seed_word_base[e + 1]; w++) begin
        if (seed_mem[w][49] != (w == seed_word_base[e + 1] - 1))
          fail($sformatf("vectors: seed word %0d has a misplaced last", w));
        seeds_counted += int'(seed_mem[w][48]);
      end
      emitted         = 0;
      failed_seeds[e] = 0;
      for (int s = seed_base[e]; s < seed_base[e + 1]; s++) begin
        if (result_mem[4 * s + 3][96]) emitted++;
        else failed_seeds[e]++;
      end
      if (seeds_counted != n_seeds[e] || emitted != n_tracks[e]
          || closing_mem[e][87:80] != 8'(n_tracks[e]) || closing_mem[e][95:88] != 8'(e))
        fail($sformatf("vectors: event %0d seeds, results and closing word disagree", e));
    end
    if (halves != int'(summary_mem[SUM_STUBS]))
      fail($sformatf("vectors: %0d stubs with keep, summary %0d", halves, summary_mem[SUM_STUBS]));

    // timing pairs, each of two events with one track
    n_pairs = int'(summary_mem[SUM_PAIRS]);
    if (summary_mem[SUM_PAIRS] === 32'hffff_ffff || n_pairs > PAIR_LIMIT) begin
      fail("vectors: no readable count of timing pairs");
      n_pairs = 0;
    end
    for (int i = 0; i < n_pairs; i++) begin
      pair_first[i]  = int'(summary_mem[SUM_PAIRS + 1 + i][31:16]);
      pair_second[i] = int'(summary_mem[SUM_PAIRS + 1 + i][15:0]);
      if (summary_mem[SUM_PAIRS + 1 + i] === 32'hffff_ffff || pair_first[i] >= n_events
          || pair_second[i] >= n_events || n_tracks[pair_first[i]] != 1 || n_tracks[pair_second[i]] != 1)
        fail($sformatf("vectors: timing pair %0d unreadable or not of two events with one track each", i));
    end
    if (errors > 0) finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  string test_name;
  string set_name;
  int    seed;

  int    spacing;            // cycles between event starts, 0 back to back
  bit    stub_half;
  int    stub_stall_pct;
  int    seed_stall_pct;
  int    track_stall_pct;
  bit    no_trunc;
  bit    show_figures;
  bit    timed_pairs;        // the set's timing pairs are checked
  bit    rewrite_table;
  int    readbacks;
  int    poll_gap;
  bit    exact_period;       // back to back, admission at exactly 160 cycles
  int    hold_event;         // seed event held until its stub event has closed
  bit    seed_pace;          // seed event k waits for the middle of stub event k - 1
  int    late_event;         // stub event offered late, see the stub driver

  // --------------------------------------------------------------------------
  // Core-side bookkeeping
  // --------------------------------------------------------------------------

  bit    traffic_on;
  int    traffic_start;
  int    core_edges_high;
  int    core_low_edges;
  int    core_reset_edges;
  int    core_resets;
  bit    core_reset_pending;
  int    core_release_cycle;
  int    lost_stub_words;
  int    lost_seed_words;
  int    last_progress;
  int    progress_grace;

  // stub driver
  bit    stub_offer;
  int    stub_next;
  int    stub_event;
  int    stub_gap;
  bit    stub_release_pending;
  int    stub_stall_cycles;

  // seed driver
  bit    seed_offer;
  int    seed_next;
  int    seed_event;
  int    seed_gap;
  bit    seed_release_pending;
  bit    hold_released;
  int    hold_first_taken;

  // track port
  int    track_hold;
  int    track_low_cycles;
  bit    track_waiting;
  logic [97:0] track_waiting_word;
  logic [97:0] track_last_word;

  // sampled outputs
  logic        s_stub_ready;
  logic        s_seed_ready;
  logic        s_track_valid;
  logic [95:0] s_track_data;
  logic        s_track_keep;
  logic        s_track_last;

  // events since the last core reset
  int    events_admitted;
  int    t_first       [EVENTS];
  int    t_offer_first [EVENTS + 2];
  int    low_at_first  [EVENTS];
  int    words_at_admit[EVENTS];

  // counter mirrors since the last core reset
  int    stubs_accepted;
  int    seeds_accepted;
  int    track_words;
  int    words_sent;
  int    closing_words;

  // track monitor
  int    mon_event;
  int    event_tracks;
  int    event_full;
  int    event_partial;
  int    event_flagged;
  bit    matched      [SEEDS];
  int    t_closed     [EVENTS];
  int    t_track      [EVENTS];
  int    low_at_track [EVENTS];

  // run results
  int    max_latency;
  int    trunc_events;
  int    trunc_seeded;
  int    trunc_tracks;
  int    missing_in_trunc;
  int    full_tracks_in_trunc;
  int    seeds_in_trunc;
  int    failed_untrunc;
  int    tracks_in_trunc;
  int    exact_admissions;
  int    longest_period;
  int    most_unsent;
  int    closed_before_seeds;

  // ring-side history of the mirrors
  int    ring_edges;
  int    hist_closing [HISTORY];
  int    hist_stubs   [HISTORY];
  int    hist_seeds   [HISTORY];
  int    hist_tracks  [HISTORY];
  int    last_core_reset_ring;
  int    last_ring_reset_ring;
  int    last_core_release_ring;
  int    counter_last [9];
  int    counter_checks;

  // counter bounds at the last core reset, which the ring copies must hold
  // until the reset ends
  int    held_low  [4];
  int    held_high [4];

  task automatic clear_monitor();
    events_admitted  = 0;
    stubs_accepted   = 0;
    seeds_accepted   = 0;
    track_words      = 0;
    words_sent       = 0;
    closing_words    = 0;
    mon_event        = 0;
    event_tracks     = 0;
    event_full       = 0;
    event_partial    = 0;
    event_flagged    = 0;
    max_latency      = 0;
    trunc_events     = 0;
    trunc_seeded     = 0;
    trunc_tracks     = 0;
    missing_in_trunc = 0;
    full_tracks_in_trunc = 0;
    seeds_in_trunc   = 0;
    failed_untrunc   = 0;
    tracks_in_trunc  = 0;
    exact_admissions = 0;
    longest_period   = 0;
    most_unsent      = 0;
    closed_before_seeds = 0;
    track_waiting    = 1'b0;
    track_last_word  = '0;
    foreach (matched[i]) matched[i] = 1'b0;
    foreach (counter_last[i]) counter_last[i] = 0;
  endtask

  // Both streams start again at the first word of event 0 of the set, with
  // an offered word kept offered.
  task automatic restart_streams();
    stub_next            = 0;
    stub_event           = 0;
    seed_next            = 0;
    seed_event           = 0;
    stub_gap             = 0;
    seed_gap             = 0;
    stub_release_pending = 1'b0;
    seed_release_pending = 1'b0;
    hold_released        = 1'b0;
    hold_first_taken     = -1;
    foreach (t_offer_first[i]) t_offer_first[i] = -1;
    if (stub_offer) t_offer_first[0] = cycle + 1;
  endtask

  initial begin
    traffic_on           = 1'b0;
    core_edges_high      = 0;
    core_low_edges       = 0;
    core_reset_edges     = 0;
    core_resets          = 0;
    core_reset_pending   = 1'b0;
    lost_stub_words      = 0;
    lost_seed_words      = 0;
    stub_offer           = 1'b0;
    seed_offer           = 1'b0;
    stub_gap             = 0;
    seed_gap             = 0;
    stub_release_pending = 1'b0;
    seed_release_pending = 1'b0;
    stub_stall_cycles    = 0;
    track_hold           = 0;
    track_low_cycles     = 0;
    progress_grace       = 0;
    last_progress        = 0;
    ring_edges           = 0;
    last_core_reset_ring = -1000;
    last_ring_reset_ring = -1000;
    last_core_release_ring = -1000;
    counter_checks       = 0;
    foreach (hist_closing[i]) begin
      hist_closing[i] = 0;
      hist_stubs[i]   = 0;
      hist_seeds[i]   = 0;
      hist_tracks[i]  = 0;
    end
    clear_monitor();
    restart_streams();
  end

  // Upstream drops the events under way as the reset input falls and offers
  // the first word of event 0 on both ports from the next edge. The monitor
  // is cleared only where the reset acts, because the track port still sends
  // words of the old events at the two edges before.
  always @(negedge rst_core_n) begin
    if (judge_core) begin
      restart_streams();
      traffic_start        = cycle;
      core_reset_pending   = 1'b1;
      last_core_reset_ring = ring_edges;
    end
  end

  task automatic core_reset_acts();
    held_low[0]  = hist_closing[(ring_edges - RING_STALE + HISTORY) % HISTORY];
    held_low[1]  = hist_stubs[(ring_edges - RING_STALE + HISTORY) % HISTORY];
    held_low[2]  = hist_seeds[(ring_edges - RING_STALE + HISTORY) % HISTORY];
    held_low[3]  = hist_tracks[(ring_edges - RING_STALE + HISTORY) % HISTORY];
    held_high[0] = events_admitted;
    held_high[1] = stubs_accepted;
    held_high[2] = seeds_accepted;
    held_high[3] = track_words + OUTPUT_WORDS;
    clear_monitor();
    core_resets++;
    core_reset_pending = 1'b0;
  endtask

  // a silent ring or a flood of ring errors ends the run at once
  always @(posedge clk_ring) begin
    if (ring.timeouts > 0 || ring.errors >= 200) finish_run();
  end

  always @(negedge rst_ring_n) last_ring_reset_ring = ring_edges;
  always @(posedge rst_ring_n) last_ring_reset_ring = ring_edges + RESET_RELEASE;

  // --------------------------------------------------------------------------
  // Port sampling
  // --------------------------------------------------------------------------

  // Outputs are sampled at the falling edge, where they have settled for the
  // next rising edge. Resets are only ever moved away from that edge.
  always @(negedge clk_core) begin
    s_stub_ready  = stub_ready;
    s_seed_ready  = seed_ready;
    s_track_valid = track_valid;
    s_track_data  = track_data;
    s_track_keep  = track_keep;
    s_track_last  = track_last;
  end

  always @(posedge clk_ring) begin
    ring_edges++;
    hist_closing[ring_edges % HISTORY] = closing_words;
    hist_stubs  [ring_edges % HISTORY] = stubs_accepted;
    hist_seeds  [ring_edges % HISTORY] = seeds_accepted;
    hist_tracks [ring_edges % HISTORY] = track_words;
  end

  // --------------------------------------------------------------------------
  // Track monitor
  // --------------------------------------------------------------------------

  task automatic take_track(input int e, input logic [95:0] data);
    int          found = -1;
    int          line  = -1;
    int          s;
    logic [96:0] result;

    if (event_tracks == 0) begin
      t_track[e]      = cycle;
      low_at_track[e] = track_low_cycles;
    end
    track_words++;
    event_tracks++;
    if (data[5]) event_flagged++;
    for (int i = int'(data[4:0]); i < n_seeds[e] && found < 0; i += 32) begin
      s = seed_base[e] + i;
      if (matched[s]) continue;
      for (int j = 3; j >= 1 && found < 0; j--) begin
        result = result_mem[4 * s + j];
        if (result[96] && result[95:0] === data) begin
          found = s;
          line  = j;
        end
      end
    end

    if (found < 0) begin
      s = seed_base[e] + int'(data[4:0]);
      if (int'(data[4:0]) >= n_seeds[e])
        fail($sformatf("event %0d: track %h names seed %0d of %0d", e, data, data[4:0], n_seeds[e]));
      else if (matched[s])
        fail($sformatf("event %0d: second track %h for seed %0d", e, data, data[4:0]));
      else if (flag_only(s, data, line))
        fail($sformatf("event %0d seed %0d: track %h is the result after %0d layers with trunc %b",
                       e, data[4:0], data, line + 1, data[5]));
      else
        fail($sformatf("event %0d seed %0d: track %h, model full result %h (emit %b)",
                       e, data[4:0], data, result_mem[4 * s + 3][95:0], result_mem[4 * s + 3][96]));
      return;
    end
    matched[found]      = 1'b1;
    if (line == 3) event_full++;
    else event_partial++;
  endtask

  // A word that differs from one of the seed's results in the trunc bit
  // alone: a complete result flagged, or a partial one not.
  function automatic bit flag_only(input int s, input logic [95:0] data, output int line);
    logic [96:0] result;
    line = -1;
    for (int j = 3; j >= 1; j--) begin
      result = result_mem[4 * s + j];
      if (line < 0 && result[96] && result[95:6] === data[95:6] && result[4:0] === data[4:0])
        line = j;
    end
    return line >= 0;
  endfunction

  task automatic take_closing(input int e, input logic [95:0] data);
    logic [95:0] expected;
    int          missing;
    int          latency;
    int          limit;
    int          cond2;

    closing_words++;
    expected   = closing_mem[e];
    t_closed[e] = cycle;
    if (seed_event <= e) closed_before_seeds++;

    // held seed event, closed with nothing searched
    if (e == hold_event) begin
      if (!data[5]) fail($sformatf("event %0d closed without trunc, its seeds held back", e));
      if (event_tracks != 0) fail($sformatf("event %0d sent %0d tracks, its seeds held back", e, event_tracks));
    end

    if (data[5]) begin
      // truncated: tracks counted as received, dropped as the model gives
      missing = 0;
      for (int s = seed_base[e]; s < seed_base[e + 1]; s++) begin
        if (result_mem[4 * s + 3][96] && !matched[s]) missing++;
      end
      trunc_events++;
      if (n_seeds[e] > 0) trunc_seeded++;
      trunc_tracks         += event_partial;
      missing_in_trunc     += missing;
      full_tracks_in_trunc += event_full;
      seeds_in_trunc       += n_seeds[e];
      tracks_in_trunc      += event_tracks;
      expected[87:80] = 8'(event_tracks);
      expected[5]     = 1'b1;
      if (data !== expected)
        fail($sformatf("event %0d: truncated closing word %h, expected %h", e, data, expected));
      $display("event %0d truncated at cycle %0d (%0d after its first stub word): %0d complete tracks, %0d truncated tracks, %0d tracks missing, %0d seeds",
               e, cycle, cycle - t_first[e], event_full, event_partial, missing, n_seeds[e]);
      if (no_trunc && e != hold_event)
        fail($sformatf("event %0d: closing word with trunc, %0d seeds truncated, in a run that needs none",
                       e, event_partial + missing));

      // the slot may only end by the event after next or by the age deadline
      limit = t_first[e] + AGE_LIMIT;
      if (e + 2 < n_events && e + 1 < events_admitted && t_offer_first[e + 2] >= 0) begin
        cond2 = t_first[e + 1] + EVENT_PERIOD;
        if (t_offer_first[e + 2] > cond2) cond2 = t_offer_first[e + 2];
        if (cond2 < limit) limit = cond2;
      end
      if (cycle < limit)
        fail($sformatf("event %0d truncated at cycle %0d, %0d cycles after its first stub word, before any end of its search slot",
                       e, cycle, cycle - t_first[e]));
    end else begin
      failed_untrunc += failed_seeds[e];
      if (event_partial > 0 || event_flagged > 0)
        fail($sformatf("event %0d: %0d tracks with trunc before a closing word without trunc",
                       e, event_flagged > event_partial ? event_flagged : event_partial));
      if (event_tracks != n_tracks[e] || data !== expected) begin
        fail($sformatf("event %0d: closing word %h after %0d tracks, expected %h after %0d",
                       e, data, event_tracks, expected, n_tracks[e]));
        for (int s = seed_base[e]; s < seed_base[e + 1]; s++) begin
          if (result_mem[4 * s + 3][96] && !matched[s])
            $display("       missing seed %0d: %h", s - seed_base[e], result_mem[4 * s + 3][95:0]);
        end
      end
    end

    // latency while track_ready stayed high
    latency = cycle - t_first[e];
    if (low_at_first[e] == track_low_cycles) begin
      if (latency > max_latency) max_latency = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("event %0d: closing word %0d cycles after its first stub word", e, latency));
    end

    // words of this event and earlier still unsent when event e + 2 was
    // admitted
    if (e + 2 < events_admitted) begin
      if (words_sent - words_at_admit[e + 2] > most_unsent) most_unsent = words_sent - words_at_admit[e + 2];
      if (words_sent - words_at_admit[e + 2] > ADMIT_WORDS)
        fail($sformatf("event %0d admitted with %0d words of event %0d and earlier still unsent, at most %0d",
                       e + 2, words_sent - words_at_admit[e + 2], e, ADMIT_WORDS));
    end

    for (int s = seed_base[e]; s < seed_base[e + 1]; s++) matched[s] = 1'b0;
    event_tracks  = 0;
    event_full    = 0;
    event_partial = 0;
    event_flagged = 0;
    mon_event++;
    last_progress = cycle;
  endtask

  task automatic take_word(input logic [95:0] data, input logic keep, input logic last);
    words_sent++;
    if (mon_event >= n_events) begin
      fail($sformatf("track word %h (keep %b last %b) after the last event", data, keep, last));
      return;
    end
    if (mon_event >= events_admitted)
      fail($sformatf("track word for event %0d before its first stub word", mon_event));
    if (keep === 1'b1 && last === 1'b0) take_track(mon_event, data);
    else if (keep === 1'b0 && last === 1'b1) take_closing(mon_event, data);
    else fail($sformatf("track word %h with keep %b and last %b", data, keep, last));
  endtask

  // First word of event n. Back to back, with the word offered in time and
  // track_ready high since event n - 2 was admitted, the admission comes
  // exactly one period after event n - 1, whether event n - 2 truncates or
  // not.
  task automatic check_admission(input int n);
    int period;
    int due;
    if (n == 0) return;
    period = cycle - t_first[n - 1];
    due    = t_first[n - 1] + EVENT_PERIOD;
    if (period < EVENT_PERIOD)
      fail($sformatf("event %0d admitted %0d cycles after event %0d (cycles %0d and %0d), at least %0d required",
                     n, period, n - 1, t_first[n - 1], cycle, EVENT_PERIOD));
    if (period == EVENT_PERIOD) exact_admissions++;
    if (period > longest_period) longest_period = period;
    if (exact_period && period > EVENT_PERIOD && t_offer_first[n] >= 0 && t_offer_first[n] <= due
        && track_low_cycles == low_at_first[n >= 2 ? n - 2 : n - 1])
      fail($sformatf("event %0d admitted %0d cycles after event %0d, offered from cycle %0d and track_ready high, exactly %0d required",
                     n, period, n - 1, t_offer_first[n], EVENT_PERIOD));
  endtask

  // --------------------------------------------------------------------------
  // Core port process
  // --------------------------------------------------------------------------

  always @(posedge clk_core) begin
    bit          window;
    bit          lost;
    logic [66:0] stub_word;
    logic [49:0] seed_word;
    logic [97:0] track_word;

    cycle++;
    track_word = {s_track_keep, s_track_last, s_track_data};

    // reset synchronizer edges
    if (!rst_core_n) begin
      core_low_edges++;
      core_edges_high = 0;
    end else begin
      core_low_edges = 0;
      if (core_edges_high <= RESET_RELEASE) core_edges_high++;
    end
    lost   = !rst_core_n && core_low_edges <= RESET_ACTS;
    window = rst_core_n ? core_edges_high <= RESET_RELEASE : !lost;

    if (judge_core) begin
      if (window) begin
        if (s_stub_ready !== 1'b0) fail("stub_ready not low during the core reset");
        if (s_seed_ready !== 1'b0) fail("seed_ready not low during the core reset");
        if (s_track_valid !== 1'b0) fail("track_valid not low during the core reset");
      end else begin
        if ($isunknown({s_stub_ready, s_seed_ready, s_track_valid}))
          fail("a ready or valid output is unknown");

        // track port hold rules
        if (track_waiting && (s_track_valid !== 1'b1 || track_word !== track_waiting_word))
          fail($sformatf("track word %h withdrawn or changed before it was taken", track_waiting_word));
        if (s_track_valid === 1'b0 && track_word !== track_last_word)
          fail($sformatf("track port shows %h while idle, last word sent %h", track_word, track_last_word));
        if (!track_ready) track_low_cycles++;
        if (s_track_valid === 1'b1 && track_ready) begin
          track_last_word = track_word;
          take_word(s_track_data, s_track_keep, s_track_last);
        end
        track_waiting      = s_track_valid === 1'b1 && !track_ready;
        track_waiting_word = track_word;

        if (lost) begin
          // Taken before the reset acts and lost with the state. The counts
          // only widen the bounds of the counters read during the reset.
          if (stub_valid && s_stub_ready === 1'b1) begin
            stubs_accepted += int'(stub_keep[0]) + int'(stub_keep[1]);
            lost_stub_words++;
          end
          if (seed_valid && s_seed_ready === 1'b1) begin
            seeds_accepted += int'(seed_keep);
            lost_seed_words++;
          end
        end else begin
          // stub word taken
          if (stub_valid && s_stub_ready === 1'b1) begin
            stub_word = stub_mem[stub_next];
            if (stub_next == stub_base[stub_event]) begin
              check_admission(stub_event);
              t_first[stub_event]        = cycle;
              low_at_first[stub_event]   = track_low_cycles;
              words_at_admit[stub_event] = words_sent;
              events_admitted++;
            end
            stubs_accepted += int'(stub_word[64]) + int'(stub_word[65]);
            if (stub_word[66]) stub_event++;
            stub_next++;
            stub_offer           = 1'b0;
            stub_release_pending = 1'b0;
            if (stub_half) stub_gap = 1;
          end else if (stub_valid && stub_next != stub_base[stub_event]) begin
            stub_stall_cycles++;
          end

          // seed word taken
          if (seed_valid && s_seed_ready === 1'b1) begin
            seed_word = seed_mem[seed_next];
            if (seed_event == hold_event && hold_first_taken < 0) hold_first_taken = cycle;
            seeds_accepted += int'(seed_word[48]);
            if (seed_word[49]) seed_event++;
            seed_next++;
            seed_offer           = 1'b0;
            seed_release_pending = 1'b0;
          end

          // first words after a core reset
          if ((stub_release_pending || seed_release_pending) && cycle >= core_release_cycle + RELEASE_TAKE) begin
            fail($sformatf("%s word offered through the core reset not taken at edge %0d after release",
                           stub_release_pending ? "stub" : "seed", RELEASE_TAKE));
            stub_release_pending = 1'b0;
            seed_release_pending = 1'b0;
          end
        end
      end
    end
    if (core_reset_pending && core_low_edges == RESET_ACTS) core_reset_acts();

    // judging from power-up, and the release
    if (!rst_core_n) begin
      core_reset_edges++;
      if (core_reset_edges > RESET_ACTS) judge_core = 1'b1;
    end else if (core_edges_high == RESET_RELEASE && core_resets > 0) begin
      core_release_cycle     = cycle;
      stub_release_pending   = stub_offer;
      seed_release_pending   = seed_offer;
      last_progress          = cycle;
      last_core_release_ring = ring_edges;
    end

    // stub driver
    if (!stub_offer && traffic_on && stub_next < n_stub_words) begin
      if (stub_gap > 0) begin
        stub_gap--;
      end else if (stub_next == stub_base[stub_event] && cycle < traffic_start + spacing * stub_event) begin
        stub_gap = 0;
      end else if (stub_next == stub_base[stub_event] && stub_event == late_event && stub_event > 0
                   && cycle + 1 < t_first[stub_event - 1] + AGE_LIMIT + LATE_MARGIN - EVENT_PERIOD) begin
        stub_gap = 0;
      end else if (stub_stall_pct > 0 && $urandom_range(99) < stub_stall_pct) begin
        stub_gap = $urandom_range(1, 12);
      end else begin
        stub_offer = 1'b1;
        if (stub_next == stub_base[stub_event]) t_offer_first[stub_event] = cycle + 1;
      end
    end
    stub_valid <= stub_offer;
    if (stub_offer) {stub_last, stub_keep, stub_data} <= stub_mem[stub_next];
    else {stub_last, stub_keep, stub_data} <= 67'({$urandom, $urandom, $urandom});

    // held seed event, let go once its stub event must have closed
    if (hold_event >= 0 && !hold_released && events_admitted > hold_event
        && cycle >= t_first[hold_event] + LATENCY_LIMIT) begin
      hold_released = 1'b1;
      if (mon_event <= hold_event)
        fail($sformatf("event %0d not closed %0d cycles after its first stub word, its seeds held back",
                       hold_event, cycle - t_first[hold_event]));
    end

    // seed driver
    if (!seed_offer && traffic_on && seed_next < n_seed_words) begin
      if (seed_gap > 0) begin
        seed_gap--;
      end else if (seed_next == seed_word_base[seed_event] && cycle < traffic_start + spacing * seed_event) begin
        seed_gap = 0;
      end else if (seed_next == seed_word_base[seed_event] && seed_event == hold_event && !hold_released) begin
        seed_gap = 0;
      end else if (seed_next == seed_word_base[seed_event] && seed_pace && seed_event > 0
                   && stub_next < (stub_base[seed_event - 1] + stub_base[seed_event]) / 2) begin
        seed_gap = 0;
      end else if (seed_stall_pct > 0 && $urandom_range(99) < seed_stall_pct) begin
        seed_gap = $urandom_range(1, 12);
      end else begin
        seed_offer = 1'b1;
      end
    end
    seed_valid <= seed_offer;
    if (seed_offer) {seed_last, seed_keep, seed_data} <= seed_mem[seed_next];
    else {seed_last, seed_keep, seed_data} <= 50'({$urandom, $urandom});

    // track_ready
    if (track_hold > 0) begin
      track_hold--;
    end else if (track_stall_pct > 0 && $urandom_range(99) < track_stall_pct) begin
      track_hold = $urandom_range(1, 16);
    end
    track_ready <= track_hold == 0 && judge_core;

    // progress watchdog
    if (traffic_on && mon_event < n_events && cycle - last_progress > PROGRESS_WAIT + progress_grace) begin
      fail($sformatf("no closing word for %0d cycles, %0d of %0d events closed",
                     cycle - last_progress, mon_event, n_events));
      finish_run();
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Both reset inputs move a quarter period after a rising edge, away from the
  // falling edge at which the outputs are sampled.
  task automatic core_reset(input int cycles);
    @(posedge clk_core);
    #(period_ns * 0.25);
    core_pulse(cycles);
  endtask

  task automatic core_pulse(input int cycles);
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #(period_ns * 0.25);
    rst_core_n = 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    @(posedge clk_ring);
    #(ring_period_ns * 0.25);
    rst_ring_n = 1'b0;
    repeat (cycles) @(posedge clk_ring);
    #(ring_period_ns * 0.25);
    rst_ring_n = 1'b1;
  endtask

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (4) @(posedge clk_ring);
    judge_ring = 1'b1;
    #(ring_period_ns * 0.25);
    rst_ring_n = 1'b1;
    @(posedge clk_core);
    #(period_ns * 0.25);
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_ring);
  endtask

  // --------------------------------------------------------------------------
  // Ring sequences
  // --------------------------------------------------------------------------

  task automatic check_entries(input int count, input logic [27:0] expected [64]);
    logic [27:0] value;
    int          entry;
    for (int i = 0; i < count; i++) begin
      entry = count >= 64 ? i : (i * 37 + 11) % 64;
      ring.read_back(entry, value);
      if (value !== expected[entry])
        fail($sformatf("table entry %0d reads back %h, expected %h", entry, value, expected[entry]));
    end
  endtask

  // Counters read during traffic lie between the bench's counts a little
  // before the answer and now, and never fall. Reads near a reset are skipped.
  task automatic check_counter(input int index, input logic [31:0] value, input int answered);
    int lower = 0;
    int upper = 65535;
    int past;
    int settled;

    settled = answered - RING_STALE - 8;
    if (settled <= last_core_reset_ring || settled <= last_core_release_ring
        || settled <= last_ring_reset_ring || !rst_core_n || core_edges_high <= RESET_RELEASE) begin
      counter_last[index] = 0;
      return;
    end
    past = answered - RING_STALE;
    if (past > ring_edges - HISTORY + 2) begin
      case (index)
        0: lower = hist_closing[past % HISTORY];
        1: lower = hist_stubs[past % HISTORY];
        3: lower = hist_seeds[past % HISTORY];
        4: lower = hist_tracks[past % HISTORY];
        default: lower = 0;
      endcase
    end
    case (index)
      0: upper = events_admitted;
      1: upper = stubs_accepted;
      3: upper = seeds_accepted;
      4: upper = track_words + OUTPUT_WORDS;
      5: upper = events_admitted;
      default: ;
    endcase
    if (int'(value[15:0]) < lower || int'(value[15:0]) > upper)
      fail($sformatf("counter %h read %0d, bench counts %0d to %0d", EVENTS_REG + 11'(index),
                     value[15:0], lower, upper));
    if (int'(value[15:0]) < counter_last[index])
      fail($sformatf("counter %h fell from %0d to %0d", EVENTS_REG + 11'(index),
                     counter_last[index], value[15:0]));
    counter_last[index] = int'(value[15:0]);
    counter_checks++;
  endtask

  bit polling = 1'b0;

  // Background traffic on the ring: counter reads, flits for other nodes,
  // responses passing through, idle flits, unlisted reads, refused writes.
  task automatic poll_loop();
    int          index;
    int          tag;
    int          status;
    logic [31:0] value;
    int          kind;
    logic [10:0] addr;
    int          answered;
    while (polling) begin
      index = $urandom_range(8);
      tag   = ring.post(ring.flit(2'd2, 3'd0, EVENTS_REG + 11'(index), $urandom));
      ring.collect_timed(tag, status, value, answered);
      if (status != -1) check_counter(index, value, answered);
      kind = $urandom_range(5);
      case (kind)
        0: void'(ring.post(ring.flit(2'($urandom_range(1, 2)), 3'($urandom_range(1, 7)),
                                     11'($urandom_range(63)), $urandom)));
        1: void'(ring.post(ring.flit(2'd3, 3'($urandom), 11'($urandom), $urandom)));
        2: void'(ring.post(ring.flit(2'd0, 3'($urandom), 11'($urandom), $urandom)));
        3: begin
          addr = 11'($urandom_range(11'h043, 11'h7ff));
          if (addr >= 11'h080 && addr <= 11'h088) addr = 11'h100;
          tag = ring.post(ring.flit(2'd2, 3'd0, addr, $urandom));
          ring.collect(tag, status, value);
        end
        4: begin
          addr = 11'($urandom_range(11'h041, 11'h7ff));
          tag  = ring.post(ring.flit(2'd1, 3'd0, addr, $urandom));
          ring.collect(tag, status, value);
        end
        default: ;
      endcase
      repeat ($urandom_range(poll_gap)) @(posedge clk_ring);
    end
  endtask

  task automatic rewrite_loop();
    int entry;
    while (rewrite_table) begin
      entry = $urandom_range(63);
      ring.write_retry(TABLE_BASE + 11'(entry), {4'($urandom), table_mem[entry]});
      repeat ($urandom_range(20, 60)) @(posedge clk_ring);
    end
  endtask

  // Final counters, compared with the set's summary where the outcome does
  // not depend on timing.
  task automatic check_final_counters(output int trunc_seeds_read, output int undispatched_read);
    logic [31:0] value [9];
    bit          ok;
    int          expected;
    int          low;
    int          high;

    repeat (RING_STALE + 16) @(posedge clk_ring);
    for (int i = 0; i < 9; i++) begin
      ring.read(EVENTS_REG + 11'(i), value[i], ok);
      if (!ok) fail($sformatf("counter %h not answered", EVENTS_REG + 11'(i)));
    end
    trunc_seeds_read  = int'(value[8][15:0]);
    undispatched_read = int'(value[6][15:0]);

    $display("counters: events %0d stubs %0d dropped %0d seeds %0d tracks %0d trunc_events %0d undispatched %0d failed %0d trunc_seeds %0d",
             value[0][15:0], value[1][15:0], value[2][15:0], value[3][15:0], value[4][15:0],
             value[5][15:0], value[6][15:0], value[7][15:0], value[8][15:0]);

    if (value[0][15:0] !== 16'(n_events)) fail($sformatf("EVENTS %0d, expected %0d", value[0][15:0], n_events));
    if (value[1][15:0] !== 16'(summary_mem[SUM_STUBS]))
      fail($sformatf("STUBS %0d, expected %0d", value[1][15:0], summary_mem[SUM_STUBS]));
    if (value[2][15:0] !== 16'(summary_mem[SUM_DROPPED]))
      fail($sformatf("DROPPED %0d, expected %0d", value[2][15:0], summary_mem[SUM_DROPPED]));
    if (value[3][15:0] !== 16'(summary_mem[SUM_SEEDS]))
      fail($sformatf("SEEDS %0d, expected %0d", value[3][15:0], summary_mem[SUM_SEEDS]));
    if (value[4][15:0] !== 16'(track_words))
      fail($sformatf("TRACKS %0d, %0d track words sent", value[4][15:0], track_words));
    if (value[5][15:0] !== 16'(trunc_events))
      fail($sformatf("TRUNC_EVENTS %0d, %0d closing words with trunc", value[5][15:0], trunc_events));

    // Where no search may be cut, the only discarded seeds are those of the
    // held event, which are counted whole and never fail.
    if (no_trunc) begin
      expected = hold_event >= 0 ? n_seeds[hold_event] : 0;
      if (value[6][15:0] !== 16'(expected) || value[8][15:0] !== 16'd0)
        fail($sformatf("%0d seeds stopped and %0d discarded in a run that allows %0d discarded and none stopped",
                       value[8][15:0], value[6][15:0], expected));
      if (value[7][15:0] !== 16'(failed_untrunc))
        fail($sformatf("FAILED %0d, expected %0d", value[7][15:0], failed_untrunc));
      expected = int'(summary_mem[SUM_TRACKS]) - (hold_event >= 0 ? n_tracks[hold_event] : 0);
      if (value[4][15:0] !== 16'(expected))
        fail($sformatf("TRACKS %0d, expected %0d", value[4][15:0], expected));
    end
    if (trunc_events == 0) begin
      if (value[4][15:0] !== 16'(summary_mem[SUM_TRACKS]))
        fail($sformatf("TRACKS %0d, expected %0d", value[4][15:0], summary_mem[SUM_TRACKS]));
      if (value[6][15:0] !== 16'd0) fail($sformatf("UNDISPATCHED %0d without truncation", value[6][15:0]));
      if (value[8][15:0] !== 16'd0) fail($sformatf("TRUNC_SEEDS %0d without truncation", value[8][15:0]));
      if (value[7][15:0] !== 16'(summary_mem[SUM_FAILED]))
        fail($sformatf("FAILED %0d, expected %0d", value[7][15:0], summary_mem[SUM_FAILED]));
    end else begin
      // a seed with a truncated track or with none where the model has one was
      // stopped or discarded
      low  = trunc_tracks + missing_in_trunc;
      high = seeds_in_trunc - full_tracks_in_trunc;
      expected = int'(value[6][15:0]) + int'(value[8][15:0]);
      if (expected < low || expected > high)
        fail($sformatf("UNDISPATCHED + TRUNC_SEEDS = %0d, truncated events allow %0d to %0d", expected, low, high));
      if (int'(value[8][15:0]) < trunc_tracks)
        fail($sformatf("TRUNC_SEEDS %0d below %0d truncated tracks", value[8][15:0], trunc_tracks));
      // A closing word with trunc follows a stopped or discarded seed. An
      // event without seeds whose slot is cut before its seed word is taken
      // is left out, because its trunc does not follow from the counters.
      if (expected < trunc_seeded)
        fail($sformatf("UNDISPATCHED + TRUNC_SEEDS = %0d for %0d truncated events with seeds",
                       expected, trunc_seeded));
      low  = failed_untrunc;
      high = failed_untrunc + seeds_in_trunc - tracks_in_trunc;
      if (int'(value[7][15:0]) < low || int'(value[7][15:0]) > high)
        fail($sformatf("FAILED %0d, expected %0d to %0d", value[7][15:0], low, high));
    end
  endtask

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------

  task automatic start_traffic();
    @(posedge clk_core);
    traffic_start = cycle;
    last_progress = cycle;
    traffic_on    = 1'b1;
  endtask

  task automatic wait_done();
    while (mon_event < n_events) @(posedge clk_core);
    repeat (50) @(posedge clk_core);
  endtask

  // Some words into event e, with the stub driver offering.
  task automatic wait_event(input int e);
    int into;
    into = (stub_base[e + 1] - stub_base[e]) / 2;
    if (into > 8) into = 8;
    while ((stub_event < e || stub_next < stub_base[e] + into || !stub_offer) && stub_next < n_stub_words)
      @(posedge clk_core);
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  task automatic configure();
    spacing         = 0;
    stub_half       = 1'b0;
    stub_stall_pct  = 0;
    seed_stall_pct  = 0;
    track_stall_pct = 0;
    no_trunc        = 1'b0;
    show_figures    = 1'b0;
    timed_pairs     = 1'b0;
    rewrite_table   = 1'b0;
    readbacks       = 4;
    poll_gap        = 40;
    exact_period    = 1'b0;
    hold_event      = -1;
    seed_pace       = 1'b0;
    late_event      = -1;
    case (test_name)
      "workload": begin
        set_name     = "workload";
        no_trunc     = 1'b1;
        show_figures = 1'b1;
        exact_period = 1'b1;
      end
      "full_windows": begin
        set_name     = "full_windows";
        exact_period = 1'b1;
      end
      "sparse": begin
        set_name    = "sparse";
        spacing     = 240;
        stub_half   = 1'b1;
        no_trunc    = 1'b1;
        hold_event  = 9;
        timed_pairs = 1'b1;
      end
      "heavy_light": begin
        set_name     = "heavy_light";
        exact_period = 1'b1;
        late_event   = 9;
      end
      "spacing": begin
        set_name  = "heavy_light";
        spacing   = 240;
        stub_half = 1'b1;
      end
      "bins":        set_name = "bins";
      "track_stall": set_name = "workload";
      "core_reset": begin
        set_name  = "mixed";
        seed_pace = 1'b1;
      end
      "ring_reset": begin
        set_name = "mixed";
        spacing  = EVENT_PERIOD;
        poll_gap = 2;
      end
      "ring_load": begin
        set_name  = "mixed";
        spacing   = EVENT_PERIOD;
        stub_half = 1'b1;
      end
      "stalls": begin
        set_name        = "mixed";
        stub_stall_pct  = 20;
        seed_stall_pct  = 20;
        track_stall_pct = 15;
        ring.in_gap_pct    = 30;
        ring.out_stall_pct = 30;
        rewrite_table   = 1'b1;
        poll_gap        = 10;
      end
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        finish_run();
      end
    endcase
    void'($value$plusargs("set=%s", set_name));
  endtask

  // A quarter period after an edge, where the stub port is inside an event
  // whose seed words have all been taken and the seed port offers a word of
  // the next event.
  task automatic wait_split(input int first);
    int waited = 0;
    do begin
      @(posedge clk_core);
      #(period_ns * 0.25);
      waited++;
    end while (!(stub_offer && seed_offer && stub_event >= first && seed_event == stub_event + 1
                 && stub_next > stub_base[stub_event] && stub_next < stub_base[stub_event + 1] - 2)
               && waited < 20000);
    if (waited >= 20000) begin
      fail("no point with the stub port inside an event and the seed port past it");
      finish_run();
    end
    $display("core reset at cycle %0d: stub word %0d of %0d in event %0d, seed word %0d of event %0d offered",
             cycle, stub_next - stub_base[stub_event], stub_base[stub_event + 1] - stub_base[stub_event],
             stub_event, seed_next - seed_word_base[seed_event], seed_event);
  endtask

  // Upstream restarts both streams at event 0 of the set as the reset input
  // falls, and the tracks from then on are checked against the model. Had
  // the seed stream resumed where it stood, stub event 0 would be searched
  // with the seeds of the event after the interrupted one: its first track
  // word would miss the model's results for event 0, or its closing word
  // would carry the wrong track count, and every later event would follow.
  task automatic run_core_reset();
    int status;

    // stub port inside an event, seed port past it, both offering through
    // the reset; the ring used while the core is held, where the counters
    // read are those from before the reset
    wait_split(3);
    fork
      core_pulse(400);
      begin
        repeat (10) @(posedge clk_ring);
        check_held_counters();
        ring.write(TABLE_BASE, {4'd0, table_mem[0]}, status);
        if (status != 0) fail($sformatf("table write during the core reset answered %0d", status));
        if (rst_core_n !== 1'b0) fail("ring transactions outlasted the core reset");
      end
    join

    // again with a track word waiting at the port
    wait_event(6);
    while (!(s_track_valid === 1'b1 && stub_offer) && mon_event < n_events) @(posedge clk_core);
    if (mon_event >= n_events) fail("no track word at the port for the second core reset");
    track_hold = 3;
    core_reset(5);
  endtask

  // The core reset holds off the snapshot, so the ring copies keep the
  // counts from before it while the counters themselves are cleared.
  task automatic check_held_counters();
    logic [31:0] value;
    bit          ok;
    int          index [4] = '{0, 1, 3, 4};
    for (int i = 0; i < 4; i++) begin
      ring.read(EVENTS_REG + 11'(index[i]), value, ok);
      if (!ok) fail("ring read during the core reset not answered");
      else if (int'(value[15:0]) < held_low[i] || int'(value[15:0]) > held_high[i])
        fail($sformatf("counter %h read %0d during the core reset, %0d to %0d before it",
                       EVENTS_REG + 11'(index[i]), value[15:0], held_low[i], held_high[i]));
    end
    if (held_low[1] == 0) fail("core reset before any stub was counted");
  endtask

  task automatic ring_busy_reset(input int cycles);
    repeat (6) void'(ring.post(ring.flit(2'd2, 3'd0, EVENTS_REG, $urandom)));
    while (!ring.offering) @(posedge clk_ring);
    ring_reset(cycles);
  endtask

  task automatic run_ring_reset();
    logic [27:0] value;

    wait_event(4);
    ring_busy_reset(6);
    check_entries(2, table_mem);
    wait_event(9);
    ring_busy_reset(3);
    ring.read_back(17, value);
    if (value !== table_mem[17]) fail($sformatf("table entry 17 reads back %h after the ring reset", value));
  endtask

  // With the core in reset the write FIFO fills: four writes accepted, the
  // rest busy, and the accepted ones performed once the reset ends. The fill
  // starts at the given count of accepted writes modulo four, so that over
  // the four phases every entry is once the first and once the last written.
  task automatic fill_write_fifo(input int phase, inout logic [27:0] table_now [64]);
    int          tag    [6];
    int          status [6];
    int          entry  [6];
    logic [27:0] data   [6];
    logic [31:0] value;
    int          pad;

    pad = 63 - phase;
    while (ring.writes_accepted % 4 != phase)
      ring.write_retry(TABLE_BASE + 11'(pad), {4'd0, table_now[pad]});

    // The core drains the last accepted write first, and the writes start
    // once the reset acts. Each wait counts cycles of both clocks, so that it
    // holds at any ring period.
    fork
      repeat (4) @(posedge clk_ring);
      repeat (24) @(posedge clk_core);
    join
    fork
      core_reset(400);
      begin
        fork
          repeat (3) @(posedge clk_ring);
          repeat (6) @(posedge clk_core);
        join
        for (int i = 0; i < 6; i++) begin
          entry[i] = 6 * phase + i;
          data[i]  = 28'($urandom);
          tag[i]   = ring.post(ring.flit(2'd1, 3'd0, TABLE_BASE + 11'(entry[i]), {4'($urandom), data[i]}));
        end
        for (int i = 0; i < 6; i++) ring.collect(tag[i], status[i], value);
        if (rst_core_n !== 1'b0) fail("write FIFO fill outlasted the core reset");
      end
    join

    for (int i = 0; i < 6; i++) begin
      if (status[i] == 0) table_now[entry[i]] = data[i];
      if (status[i] != (i < 4 ? 0 : 1))
        fail($sformatf("write %0d of six into the held write FIFO from phase %0d answered %0d",
                       i, phase, status[i]));
    end
    for (int i = 0; i < 6; i++) begin
      logic [27:0] read;
      ring.read_back(entry[i], read);
      if (read !== table_now[entry[i]])
        fail($sformatf("table entry %0d reads back %h after a write FIFO fill from phase %0d, expected %h",
                       entry[i], read, phase, table_now[entry[i]]));
    end
  endtask

  // Writes answered busy while the core is in reset are not performed, the
  // accepted ones are, once the reset ends.
  task automatic run_ring_load();
    logic [27:0] first   [64];
    logic [27:0] expected[64];
    int          tag     [64];
    int          status  [64];
    logic [31:0] value;
    logic [27:0] entry;
    int          busy     = 0;
    int          accepted = 0;
    int          t1;
    int          t2;
    int          s1;
    int          s2;

    foreach (first[i]) first[i] = 28'($urandom);
    ring.load_table(first, 1'b1);
    check_entries(4, first);

    fork
      core_reset(320);
      begin
        repeat (3) @(posedge clk_ring);
        for (int i = 0; i < 64; i++)
          tag[i] = ring.post(ring.flit(2'd1, 3'd0, TABLE_BASE + 11'(i), {4'($urandom), table_mem[i]}));
        for (int i = 0; i < 64; i++) ring.collect(tag[i], status[i], value);
      end
    join
    for (int i = 0; i < 64; i++) begin
      expected[i] = status[i] == 0 ? table_mem[i] : first[i];
      if (status[i] == 0) accepted++;
      else busy++;
    end
    $display("table load through a core reset: %0d writes accepted, %0d busy", accepted, busy);
    if (busy == 0) fail("no write answered busy while the core was in reset");
    check_entries(64, expected);

    for (int phase = 0; phase < 4; phase++) fill_write_fifo(phase, expected);

    // full load with two core resets during it
    fork
      ring.load_table(table_mem, 1'b1);
      begin
        repeat (20) @(posedge clk_ring);
        core_reset(30);
        repeat (15) @(posedge clk_ring);
        core_reset(200);
      end
    join
    check_entries(64, table_mem);

    // two selects before the result is read: the later one wins
    t1 = ring.post(ring.flit(2'd1, 3'd0, RB_SELECT, 32'd9));
    t2 = ring.post(ring.flit(2'd1, 3'd0, RB_SELECT, 32'd50));
    ring.collect(t1, s1, value);
    ring.collect(t2, s2, value);
    if (s1 != 0 || s2 != 0) fail($sformatf("back-to-back selects answered %0d and %0d", s1, s2));
    ring.poll_back(50, ring.last_select, 9, entry);
    ring.last_select = 50;
    if (entry !== table_mem[50]) fail($sformatf("later of two selects reads back %h", entry));

    // a write for another node and a passing response are not performed
    void'(ring.post(ring.flit(2'd1, 3'd2, TABLE_BASE + 11'd33, ~{4'd0, table_mem[33]})));
    void'(ring.post(ring.flit(2'd3, 3'd0, TABLE_BASE + 11'd34, ~{4'd0, table_mem[34]})));
    check_entries(64, table_mem);

    run_ring_ratios();
  endtask

  // The crossing must hold at any ratio of the two clocks. The core's head
  // register copies the oldest entry at the third core edge after the ring
  // side's Gray write pointer moves, and the ring side writes the slot before
  // it two ring cycles after that move. Both periods lie below the core's,
  // so the ring side gets there first at every phase of the two clocks,
  // which never happens at 10 ns.
  real ring_ratio_ns [2] = '{0.89, 0.61};

  task automatic run_ring_ratios();
    logic [27:0] table_now [64];

    foreach (ring_ratio_ns[r]) begin
      @(posedge clk_ring);
      ring_period_ns = ring_ratio_ns[r];
      repeat (8) @(posedge clk_ring);
      $display("ring clock at %0.3f ns for the write FIFO fills and a table load", ring_period_ns);
      table_now = table_mem;
      for (int phase = 0; phase < 4; phase++) fill_write_fifo(phase, table_now);
      ring.load_table(table_mem, 1'b1);
      check_entries(64, table_mem);
    end

    @(posedge clk_ring);
    ring_period_ns = 10.0;
    repeat (8) @(posedge clk_ring);
  endtask

  // The specification gives a seed's cycle count from its reads a layer
  // alone, and both events of a pair are offered alike into an idle block,
  // so their tracks must leave equally late after the first stub word. The
  // seed under test sits in the same lane in both, reading one bin in the
  // first event and two in the second.
  task automatic check_pairs();
    int first;
    int second;
    int delay [2];
    if (n_pairs == 0) fail($sformatf("set %s has no timing pairs", set_name));
    if (core_resets > 0) fail("timing pairs in a run with a core reset");
    for (int i = 0; i < n_pairs; i++) begin
      first  = pair_first[i];
      second = pair_second[i];
      if (first >= events_admitted || second >= events_admitted || mon_event <= second) begin
        fail($sformatf("timing pair %0d: event %0d or %0d never closed", i, first, second));
        continue;
      end
      delay[0] = t_track[first] - t_first[first];
      delay[1] = t_track[second] - t_first[second];
      $display("timing pair %0d, lane %0d: tracks of events %0d and %0d %0d and %0d cycles after the first stub word",
               i, n_seeds[first] - 1, first, second, delay[0], delay[1]);
      if (low_at_track[first] != low_at_first[first] || low_at_track[second] != low_at_first[second])
        fail($sformatf("timing pair %0d: track_ready low during the pair", i));
      else if (delay[0] != delay[1])
        fail($sformatf("lane %0d sent the track of event %0d %0d cycles after its first stub word and that of event %0d after %0d, with four reads a layer in both",
                       n_seeds[first] - 1, first, delay[0], second, delay[1]));
    end
  endtask

  task automatic run_track_stall();
    int admitted_before;
    int closed_before;
    wait_event(3);
    repeat (100) @(posedge clk_core);
    admitted_before = events_admitted;
    closed_before   = mon_event;
    progress_grace  = 5000;
    track_hold      = 1_000_000;
    repeat (5000) @(posedge clk_core);
    check_stalled_counters();
    $display("track_ready low for %0d cycles: %0d events closed before, %0d admitted during it",
             track_low_cycles, closed_before, events_admitted - admitted_before);
    if (events_admitted >= n_events)
      fail("every event admitted while the track port was stalled");
    track_hold = 0;
  endtask

  // Long into the stall nothing crosses a port, so the counters of port
  // transfers equal the bench's counts exactly.
  task automatic check_stalled_counters();
    logic [31:0] value [5];
    bit          ok;
    int          index [5] = '{0, 1, 3, 4, 5};
    for (int i = 0; i < 5; i++) begin
      ring.read(EVENTS_REG + 11'(index[i]), value[i], ok);
      if (!ok) fail($sformatf("counter %h not answered", EVENTS_REG + 11'(index[i])));
    end
    $display("counters in the stall: events %0d stubs %0d seeds %0d tracks %0d trunc_events %0d",
             value[0][15:0], value[1][15:0], value[2][15:0], value[3][15:0], value[4][15:0]);
    if (int'(value[0][15:0]) < closing_words || int'(value[0][15:0]) > events_admitted)
      fail($sformatf("EVENTS %0d in the stall, %0d closing words sent and %0d events admitted",
                     value[0][15:0], closing_words, events_admitted));
    if (int'(value[1][15:0]) != stubs_accepted)
      fail($sformatf("STUBS %0d in the stall, %0d stubs taken", value[1][15:0], stubs_accepted));
    if (int'(value[2][15:0]) != seeds_accepted)
      fail($sformatf("SEEDS %0d in the stall, %0d seeds taken", value[2][15:0], seeds_accepted));
    if (int'(value[3][15:0]) != track_words)
      fail($sformatf("TRACKS %0d in the stall, %0d track words sent", value[3][15:0], track_words));
    if (int'(value[4][15:0]) > int'(value[0][15:0]))
      fail($sformatf("TRUNC_EVENTS %0d above EVENTS %0d", value[4][15:0], value[0][15:0]));
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    int  trunc_seeds_read;
    int  undispatched_read;
    int  truncated;
    real mean;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    configure();
    load_vectors(set_name);
    $display("run %s: set %s, %0d events, seed %0d, clk_core %0.3f ns", test_name, set_name, n_events,
             seed, period_ns);

    fork
      begin
        #(400_000);
        fail("watchdog: the run did not end in 400 us");
        finish_run();
      end
    join_none

    power_up();
    if (test_name == "ring_load") begin
      run_ring_load();
    end else begin
      ring.load_table(table_mem, 1'b0);
      check_entries(readbacks, table_mem);
    end

    polling = 1'b1;
    fork
      poll_loop();
      rewrite_loop();
    join_none
    start_traffic();

    case (test_name)
      "core_reset":  run_core_reset();
      "ring_reset":  run_ring_reset();
      "track_stall": run_track_stall();
      default: ;
    endcase

    wait_done();
    polling       = 1'b0;
    rewrite_table = 1'b0;
    repeat (200) @(posedge clk_ring);
    check_final_counters(trunc_seeds_read, undispatched_read);

    $display("events %0d, track words %0d, truncated events %0d: %0d complete and %0d truncated tracks of %0d seeds",
             n_events, track_words, trunc_events, full_tracks_in_trunc, trunc_tracks, seeds_in_trunc);
    $display("largest latency %0d cycles, stub port stalled %0d cycles within events, %0d core resets",
             max_latency, stub_stall_cycles, core_resets);
    $display("ring: %0d flits sent, %0d received, %0d busy answers, %0d lost to a ring reset, %0d counter reads checked in traffic",
             ring.flits_sent, ring.flits_received, ring.busy_answers, ring.lost_flits, counter_checks);
    if (n_events > 1)
      $display("event period: mean %0.2f cycles, %0d of %0d admissions at exactly %0d, longest %0d; at most %0d words unsent at the admission of the event after next",
               real'(t_first[n_events - 1] - t_first[0]) / real'(n_events - 1), exact_admissions,
               n_events - 1, EVENT_PERIOD, longest_period, most_unsent);
    if (closed_before_seeds > 0)
      $display("%0d events closed before their last seed word was taken", closed_before_seeds);
    if (core_resets > 0)
      $display("core resets: %0d stub words and %0d seed words taken before the reset acted, lost",
               lost_stub_words, lost_seed_words);
    if (hold_event >= 0) begin
      $display("event %0d: seeds held back, closed at cycle %0d, %0d cycles after its first stub word; first seed word taken at cycle %0d",
               hold_event, t_closed[hold_event], t_closed[hold_event] - t_first[hold_event], hold_first_taken);
      if (hold_first_taken < 0)
        fail($sformatf("no seed word of event %0d taken", hold_event));
      else if (hold_first_taken <= t_closed[hold_event])
        fail($sformatf("a seed word of event %0d was taken at cycle %0d, before its close at %0d",
                       hold_event, hold_first_taken, t_closed[hold_event]));
    end

    if (timed_pairs) check_pairs();

    if (show_figures) begin
      mean = real'(t_first[n_events - 1] - t_first[0]) / real'(n_events - 1);
      truncated = trunc_tracks + missing_in_trunc;
      if (trunc_seeds_read + undispatched_read > truncated) truncated = trunc_seeds_read + undispatched_read;
      if (trunc_events > truncated) truncated = trunc_events;
      if (t_first[n_events - 1] - t_first[0] == EVENT_PERIOD * (n_events - 1))
        $display("FIGURE event_cycles %0d", EVENT_PERIOD);
      else
        $display("FIGURE event_cycles %0.2f", mean);
      $display("FIGURE track_latency_cycles %0d", max_latency);
      $display("FIGURE workload_truncated_seeds %0d", truncated);
    end
    finish_run();
  end

endmodule
