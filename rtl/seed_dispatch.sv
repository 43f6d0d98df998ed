// ============================================================================
// seed_dispatch.sv : window table port and seed hand-off to lanes
// ============================================================================

module seed_dispatch #(
  parameter int LANES = 6
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // seed queue head
  input  logic              head_valid,
  input  logic [47:0]       head_data,
  input  logic              head_keep,
  input  logic              head_last,
  output logic              pop,

  // search slot
  input  logic              search_active,
  input  logic [7:0]        search_event,
  input  logic              truncate,
  output logic              seeds_done,
  output logic              seed_undispatched,

  // window table
  output logic              table_chip_enable,
  output logic              table_write_enable,
  output logic [5:0]        table_address,
  output logic [27:0]       table_write_data,
  input  logic [27:0]       table_read_data,

  // ring writes and read-back
  input  logic              ring_write_valid,
  input  logic [6:0]        ring_write_address,
  input  logic [27:0]       ring_write_data,
  output logic              ring_write_pop,
  output logic              readback_valid,
  output logic [5:0]        readback_entry,
  output logic [27:0]       readback_data,

  // lanes
  input  logic [LANES-1:0]  lane_busy,
  output logic [LANES-1:0]  lane_load,
  output logic [47:0]       load_seed,
  output logic [27:0]       load_entry,
  output logic [4:0]        load_index
);

  localparam logic [6:0] RB_SELECT = 7'h40;

  // --------------------------------------------------------------------------
  // Ring writes
  // --------------------------------------------------------------------------

  // A ring write takes the table port in its own cycle and is popped at
  // once, so a dispatch read of that cycle waits one cycle and sees it.
  logic table_write;
  logic select;

  assign table_write = ring_write_valid && !ring_write_address[6];
  assign select = ring_write_valid && ring_write_address == RB_SELECT;
  assign ring_write_pop = ring_write_valid;

  // --------------------------------------------------------------------------
  // Seed events
  // --------------------------------------------------------------------------

  // The head belongs to seed event dispatch_event. It is served while that
  // event is in its search slot, waits while it is the next one, and is
  // discarded once its event has closed.
  logic [7:0]       dispatch_event;
  logic [4:0]       seed_position;
  logic             serving;
  logic             next_event;
  logic             stale;
  logic             open;
  logic [LANES-1:0] load_target;
  logic [LANES-1:0] free;
  logic [LANES-1:0] first_free;
  logic             take_seed;
  logic             take_marker;
  logic             discard;

  assign serving = dispatch_event == search_event;
  assign next_event = dispatch_event == search_event + 8'd1;
  assign stale = !serving && !next_event;
  assign open = serving && search_active && !truncate;

  // A lane loaded this cycle shows busy only from the next one.
  assign free = ~lane_busy & ~load_target;
  assign first_free = free & ~(free - 1'b1);

  assign take_seed = head_valid && head_keep && open && free != '0 && !ring_write_valid;
  assign take_marker = head_valid && !head_keep && open;
  assign discard = head_valid && stale;
  assign pop = take_seed || take_marker || discard;

  always_ff @(posedge clk) begin
    if (reset) begin
      dispatch_event <= 8'd0;
      seed_position <= 5'd0;
    end else if (pop) begin
      if (head_last) begin
        dispatch_event <= dispatch_event + 8'd1;
        seed_position <= 5'd0;
      end else begin
        seed_position <= seed_position + 5'(head_keep);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window table port
  // --------------------------------------------------------------------------

  always_comb begin
    if (!ring_write_valid) begin
      table_address = head_data[5:0];
    end else if (table_write) begin
      table_address = ring_write_address[5:0];
    end else begin
      table_address = ring_write_data[5:0];
    end
  end

  assign table_chip_enable = table_write || select || take_seed;
  assign table_write_enable = table_write;
  assign table_write_data = ring_write_data;

  // --------------------------------------------------------------------------
  // Lane load
  // --------------------------------------------------------------------------

  // The table entry arrives one cycle after the read, together with the
  // load. A load that meets truncate is dropped and counted.
  logic stage_clock;
  logic stage_last;

  clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (take_seed),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    load_seed <= head_data;
    load_index <= seed_position;
  end

  // seeds_done follows the last load by a cycle, once its lane shows busy
  always_ff @(posedge clk) begin
    if (reset) begin
      load_target <= '0;
      stage_last <= 1'b0;
      seeds_done <= 1'b0;
      seed_undispatched <= 1'b0;
    end else begin
      load_target <= take_seed ? first_free : '0;
      stage_last <= (take_seed || take_marker) && head_last;
      seeds_done <= stage_last;
      seed_undispatched <= (discard && head_keep) || (load_target != '0 && truncate);
    end
  end

  assign lane_load = truncate ? '0 : load_target;
  assign load_entry = table_read_data;

  // --------------------------------------------------------------------------
  // Read-back
  // --------------------------------------------------------------------------

  // A select clears valid and sets the entry number; the entry's content and
  // valid follow a cycle later. A later select wins over a pending one.
  logic readback_pending;
  logic entry_clock;
  logic data_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      readback_pending <= 1'b0;
      readback_valid <= 1'b0;
    end else begin
      readback_pending <= select;
      readback_valid <= !select && (readback_pending || readback_valid);
    end
  end

  clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (select),
    .test_enable (scan_en),
    .gated_clk   (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    readback_entry <= ring_write_data[5:0];
  end

  clock_gate u_gate_data (
    .clk         (clk),
    .enable      (readback_pending),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    readback_data <= table_read_data;
  end

endmodule
