// ============================================================================
// lapidary_tf.sv : sector engine with two-slot hit memories
// ============================================================================

module lapidary_tf
  import lapidary_tf_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,

  // stub port
  input  logic        stub_valid,
  input  logic [63:0] stub_data,
  input  logic [1:0]  stub_keep,
  input  logic        stub_last,
  output logic        stub_ready,

  // seed port
  input  logic        seed_valid,
  input  logic [47:0] seed_data,
  input  logic        seed_keep,
  input  logic        seed_last,
  output logic        seed_ready,

  // track port
  output logic        track_valid,
  output logic [95:0] track_data,
  output logic        track_keep,
  output logic        track_last,
  input  logic        track_ready,

  // register ring
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_in_ready,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  input  logic        ring_out_ready,

  // scan, chains stitched in the layout
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_reset;
  logic ring_reset;
  logic ring_reset_core;

  reset_sync u_reset_sync_core (
    .clk        (clk_core),
    .reset_in_n (rst_core_n),
    .reset_out  (core_reset)
  );

  reset_sync u_reset_sync_ring (
    .clk        (clk_ring),
    .reset_in_n (rst_ring_n),
    .reset_out  (ring_reset)
  );

  reset_sync u_reset_sync_ring_core (
    .clk        (clk_core),
    .reset_in_n (rst_ring_n),
    .reset_out  (ring_reset_core)
  );

  // --------------------------------------------------------------------------
  // Internal signals
  // --------------------------------------------------------------------------

  // event slots
  logic                          admit;
  logic                          fill_buffer;
  logic                          search_buffer;
  logic                          first_accepted;
  logic                          input_done;
  logic [7:0]                    event_dropped;
  logic                          search_active;
  logic [7:0]                    search_event;
  logic                          truncate;
  logic                          seeds_done;
  logic                          close_request;
  logic [7:0]                    close_event;
  logic [7:0]                    close_dropped;
  logic                          close_truncated;
  logic                          closed;
  logic                          event_room;

  // counter increments
  logic [1:0]                    stubs_accepted_count;
  logic [2:0]                    stub_dropped;
  logic                          seed_accepted;
  logic                          track_sent;
  logic                          seed_undispatched;
  logic                          seed_failed;
  logic                          seed_truncated;
  logic [143:0]                  status_counters;

  // seed queue head
  logic                          head_valid;
  logic [47:0]                   head_data;
  logic                          head_keep;
  logic                          head_last;
  logic                          head_pop;

  // window table port
  logic                          table_chip_enable;
  logic                          table_write_enable;
  logic [5:0]                    table_address;
  logic [27:0]                   table_write_data;
  logic [27:0]                   table_read_data;

  // ring writes and read-back
  logic                          ring_write_valid;
  logic [6:0]                    ring_write_address;
  logic [27:0]                   ring_write_data;
  logic                          ring_write_pop;
  logic                          readback_valid;
  logic [5:0]                    readback_entry;
  logic [27:0]                   readback_data;

  // binner writes
  logic [LAYERS-1:0]             write_valid;
  logic [LAYERS-1:0][6:0]        write_address;
  logic [LAYERS-1:0][63:0]       write_data;

  // hit memory pins, index layer * 2 + buffer
  logic [2*LAYERS-1:0]           memory_chip_enable;
  logic [2*LAYERS-1:0]           memory_write_enable;
  logic [2*LAYERS-1:0][6:0]      memory_address;
  logic [2*LAYERS-1:0][63:0]     memory_write_data;
  logic [2*LAYERS-1:0][63:0]     memory_read_data;

  // bank read returns
  logic [LAYERS-1:0]             bank_read_valid;
  logic [LAYERS-1:0][2:0]        bank_read_lane;
  logic [LAYERS-1:0][6:0]        bank_read_address;
  logic [LAYERS-1:0][63:0]       bank_read_data;

  // lanes
  logic [LANES-1:0]              lane_busy;
  logic [LANES-1:0]              lane_load;
  logic [47:0]                   load_seed;
  logic [27:0]                   load_entry;
  logic [4:0]                    load_index;
  logic [LANES-1:0][1:0]         lookup_layer;
  logic [LANES-1:0][4:0]         lookup_bin_low;
  logic [LANES-1:0][4:0]         lookup_bin_high;
  logic [LANES-1:0][3:0]         lookup_count_low;
  logic [LANES-1:0][3:0]         lookup_count_high;
  logic [LANES-1:0]              read_request;
  logic [LANES-1:0][1:0]         read_layer;
  logic [LANES-1:0][6:0]         read_address;
  logic [LANES-1:0]              read_last;
  logic [LANES-1:0]              grant;
  logic [LANES-1:0]              result_valid;
  logic [LANES-1:0][95:0]        result_word;
  logic [LANES-1:0]              result_hits_ok;
  logic [LANES-1:0]              result_truncated;
  logic [LANES-1:0]              result_taken;

  // --------------------------------------------------------------------------
  // Input side
  // --------------------------------------------------------------------------

  stub_binner_wide #(
    .LANES (LANES)
  ) u_stub_binner (
    .clk                  (clk_core),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .stub_valid           (stub_valid),
    .stub_data            (stub_data),
    .stub_keep            (stub_keep),
    .stub_last            (stub_last),
    .stub_ready           (stub_ready),
    .admit                (admit),
    .fill_buffer          (fill_buffer),
    .search_buffer        (search_buffer),
    .first_accepted       (first_accepted),
    .input_done           (input_done),
    .event_dropped        (event_dropped),
    .stubs_accepted_count (stubs_accepted_count),
    .stub_dropped         (stub_dropped),
    .write_valid          (write_valid),
    .write_address        (write_address),
    .write_data           (write_data),
    .lookup_layer         (lookup_layer),
    .lookup_bin_low       (lookup_bin_low),
    .lookup_bin_high      (lookup_bin_high),
    .lookup_count_low     (lookup_count_low),
    .lookup_count_high    (lookup_count_high)
  );

  seed_queue u_seed_queue (
    .clk           (clk_core),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .seed_valid    (seed_valid),
    .seed_data     (seed_data),
    .seed_keep     (seed_keep),
    .seed_last     (seed_last),
    .seed_ready    (seed_ready),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_keep     (head_keep),
    .head_last     (head_last),
    .pop           (head_pop),
    .seed_accepted (seed_accepted)
  );

  // --------------------------------------------------------------------------
  // Event control
  // --------------------------------------------------------------------------

  event_control #(
    .LANES (LANES)
  ) u_event_control (
    .clk                  (clk_core),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .admit                (admit),
    .fill_buffer          (fill_buffer),
    .search_buffer        (search_buffer),
    .first_accepted       (first_accepted),
    .input_done           (input_done),
    .event_dropped        (event_dropped),
    .search_active        (search_active),
    .search_event         (search_event),
    .truncate             (truncate),
    .seeds_done           (seeds_done),
    .lane_busy            (lane_busy),
    .result_valid         (result_valid),
    .close_request        (close_request),
    .close_event          (close_event),
    .close_dropped        (close_dropped),
    .close_truncated      (close_truncated),
    .closed               (closed),
    .event_room           (event_room),
    .stubs_accepted_count (stubs_accepted_count),
    .stub_dropped         (stub_dropped),
    .seed_accepted        (seed_accepted),
    .track_sent           (track_sent),
    .seed_undispatched    (seed_undispatched),
    .seed_failed          (seed_failed),
    .seed_truncated       (seed_truncated),
    .status_counters      (status_counters)
  );

  // --------------------------------------------------------------------------
  // Seed dispatch and window table
  // --------------------------------------------------------------------------

  seed_dispatch #(
    .LANES (LANES)
  ) u_seed_dispatch (
    .clk                (clk_core),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .head_keep          (head_keep),
    .head_last          (head_last),
    .pop                (head_pop),
    .search_active      (search_active),
    .search_event       (search_event),
    .truncate           (truncate),
    .seeds_done         (seeds_done),
    .seed_undispatched  (seed_undispatched),
    .table_chip_enable  (table_chip_enable),
    .table_write_enable (table_write_enable),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_read_data    (table_read_data),
    .ring_write_valid   (ring_write_valid),
    .ring_write_address (ring_write_address),
    .ring_write_data    (ring_write_data),
    .ring_write_pop     (ring_write_pop),
    .readback_valid     (readback_valid),
    .readback_entry     (readback_entry),
    .readback_data      (readback_data),
    .lane_busy          (lane_busy),
    .lane_load          (lane_load),
    .load_seed          (load_seed),
    .load_entry         (load_entry),
    .load_index         (load_index)
  );

  window_table u_window_table (
    .clk          (clk_core),
    .chip_enable  (table_chip_enable),
    .write_enable (table_write_enable),
    .address      (table_address),
    .write_data   (table_write_data),
    .read_data    (table_read_data)
  );

  // --------------------------------------------------------------------------
  // Hit memories and bank access
  // --------------------------------------------------------------------------

  fetch_arbiter_wide #(
    .LANES (LANES)
  ) u_fetch_arbiter (
    .clk                 (clk_core),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .fill_buffer         (fill_buffer),
    .search_buffer       (search_buffer),
    .write_valid         (write_valid),
    .write_address       (write_address),
    .write_data          (write_data),
    .read_request        (read_request),
    .read_layer          (read_layer),
    .read_address        (read_address),
    .read_last           (read_last),
    .grant               (grant),
    .bank_read_valid     (bank_read_valid),
    .bank_read_lane      (bank_read_lane),
    .bank_read_address   (bank_read_address),
    .bank_read_data      (bank_read_data),
    .memory_chip_enable  (memory_chip_enable),
    .memory_write_enable (memory_write_enable),
    .memory_address      (memory_address),
    .memory_write_data   (memory_write_data),
    .memory_read_data    (memory_read_data)
  );

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_bank
    hit_memory_wide u_hit_memory_a (
      .clk          (clk_core),
      .chip_enable  (memory_chip_enable[2*layer]),
      .write_enable (memory_write_enable[2*layer]),
      .address      (memory_address[2*layer]),
      .write_data   (memory_write_data[2*layer]),
      .read_data    (memory_read_data[2*layer])
    );

    hit_memory_wide u_hit_memory_b (
      .clk          (clk_core),
      .chip_enable  (memory_chip_enable[2*layer+1]),
      .write_enable (memory_write_enable[2*layer+1]),
      .address      (memory_address[2*layer+1]),
      .write_data   (memory_write_data[2*layer+1]),
      .read_data    (memory_read_data[2*layer+1])
    );
  end

  // --------------------------------------------------------------------------
  // Search lanes
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    search_lane_wide #(
      .LANE_ID (lane)
    ) u_search_lane (
      .clk               (clk_core),
      .reset             (core_reset),
      .scan_en           (scan_en),
      .load              (lane_load[lane]),
      .load_seed         (load_seed),
      .load_entry        (load_entry),
      .load_index        (load_index),
      .busy              (lane_busy[lane]),
      .truncate          (truncate),
      .lookup_layer      (lookup_layer[lane]),
      .lookup_bin_low    (lookup_bin_low[lane]),
      .lookup_bin_high   (lookup_bin_high[lane]),
      .lookup_count_low  (lookup_count_low[lane]),
      .lookup_count_high (lookup_count_high[lane]),
      .read_request      (read_request[lane]),
      .read_layer        (read_layer[lane]),
      .read_address      (read_address[lane]),
      .read_last         (read_last[lane]),
      .grant             (grant[lane]),
      .bank_read_valid   (bank_read_valid),
      .bank_read_lane    (bank_read_lane),
      .bank_read_address (bank_read_address),
      .bank_read_data    (bank_read_data),
      .result_valid      (result_valid[lane]),
      .result_word       (result_word[lane]),
      .result_hits_ok    (result_hits_ok[lane]),
      .result_truncated  (result_truncated[lane]),
      .result_taken      (result_taken[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Output side
  // --------------------------------------------------------------------------

  track_formatter #(
    .LANES (LANES)
  ) u_track_formatter (
    .clk              (clk_core),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .result_valid     (result_valid),
    .result_word      (result_word),
    .result_hits_ok   (result_hits_ok),
    .result_truncated (result_truncated),
    .result_taken     (result_taken),
    .close_request    (close_request),
    .close_event      (close_event),
    .close_dropped    (close_dropped),
    .close_truncated  (close_truncated),
    .closed           (closed),
    .event_room       (event_room),
    .track_sent       (track_sent),
    .seed_failed      (seed_failed),
    .seed_truncated   (seed_truncated),
    .track_valid      (track_valid),
    .track_data       (track_data),
    .track_keep       (track_keep),
    .track_last       (track_last),
    .track_ready      (track_ready)
  );

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  ring_node u_ring_node (
    .clk_ring           (clk_ring),
    .reset              (ring_reset),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_in_ready      (ring_in_ready),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .ring_out_ready     (ring_out_ready),
    .clk_core           (clk_core),
    .core_reset         (core_reset),
    .ring_reset_core    (ring_reset_core),
    .ring_write_valid   (ring_write_valid),
    .ring_write_address (ring_write_address),
    .ring_write_data    (ring_write_data),
    .ring_write_pop     (ring_write_pop),
    .status_counters    (status_counters),
    .readback_valid     (readback_valid),
    .readback_entry     (readback_entry),
    .readback_data      (readback_data),
    .scan_en            (scan_en)
  );

endmodule
