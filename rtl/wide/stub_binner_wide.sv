// ============================================================================
// stub_binner_wide.sv : stub input, layer queues, occupancy and even-slot copies
// ============================================================================

module stub_binner_wide
  import lapidary_tf_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // stub port
  input  logic                      stub_valid,
  input  logic [63:0]               stub_data,
  input  logic [1:0]                stub_keep,
  input  logic                      stub_last,
  output logic                      stub_ready,

  // event control
  input  logic                      admit,
  input  logic                      fill_buffer,
  input  logic                      search_buffer,
  output logic                      first_accepted,
  output logic                      input_done,
  output logic [7:0]                event_dropped,
  output logic [1:0]                stubs_accepted_count,
  output logic [2:0]                stub_dropped,

  // hit memory writes
  output logic [LAYERS-1:0]         write_valid,
  output logic [LAYERS-1:0][6:0]    write_address,
  output logic [LAYERS-1:0][63:0]   write_data,

  // occupancy lookup
  input  logic [LANES-1:0][1:0]     lookup_layer,
  input  logic [LANES-1:0][4:0]     lookup_bin_low,
  input  logic [LANES-1:0][4:0]     lookup_bin_high,
  output logic [LANES-1:0][3:0]     lookup_count_low,
  output logic [LANES-1:0][3:0]     lookup_count_high
);

  localparam int SKID_DEPTH  = 4;
  localparam int QUEUE_DEPTH = 8;

  typedef struct packed {
    logic        last;
    logic [1:0]  keep;
    logic [63:0] data;
  } stub_word_t;

  typedef struct packed {
    logic        buffer;
    logic [31:0] stub;
  } queue_entry_t;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic        port_valid;
  logic [63:0] port_data;
  logic [1:0]  port_keep;
  logic        port_last;
  logic        port_open;
  logic        ready_register;
  logic        push;

  always_ff @(posedge clk) begin
    port_valid <= stub_valid;
    port_data  <= stub_data;
    port_keep  <= stub_keep;
    port_last  <= stub_last;
    port_open  <= stub_ready;
  end

  assign stub_ready = ready_register & ~reset;
  assign push = port_valid & port_open;

  // --------------------------------------------------------------------------
  // Admission at the port
  // --------------------------------------------------------------------------

  // The first word of an event is admitted at the port itself, so ready for
  // the next cycle must know whether the word taken now ends an event. This
  // is the one place where port inputs (valid, keep, last) meet logic before
  // a flop, a few gates into the ready, position and acceptance flops.
  // first_accepted reports a first word a cycle after the port took it; the
  // admit input is blind to the last two cycles, which the terms here cover.
  logic port_first;
  logic port_first_next;
  logic transfer;
  logic first_now;
  logic admissible;

  assign transfer = stub_valid & stub_ready;
  assign first_now = transfer && port_first && (stub_keep != 2'b00 || stub_last);
  assign port_first_next = transfer ? stub_last || (port_first && stub_keep == 2'b00) : port_first;
  assign admissible = admit && !first_now && !first_accepted;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_first     <= 1'b1;
      first_accepted <= 1'b0;
    end else begin
      port_first     <= port_first_next;
      first_accepted <= first_now;
    end
  end

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  // A word that finds the buffer empty goes from the port register straight
  // to the split, so the buffer only fills while the queues hold the split
  // back.
  stub_word_t [SKID_DEPTH-1:0] skid_entry;
  logic [1:0]                  skid_write_pointer;
  logic [1:0]                  skid_read_pointer;
  logic [2:0]                  skid_count;
  logic [2:0]                  skid_count_next;
  logic                        skid_empty;
  logic                        store_word;
  logic                        pop;

  assign skid_empty = skid_count == 3'd0;
  assign store_word = push && !(skid_empty && pop);

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    logic       gated_clock;
    stub_word_t word;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (store_word && skid_write_pointer == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      word <= {port_last, port_keep, port_data};
    end

    assign skid_entry[entry] = word;
  end

  assign skid_count_next = skid_count + 3'(store_word) - 3'(pop && !skid_empty);

  // Ready is decided a cycle ahead, so it leaves room for the word already
  // in the port register and one more, and it holds an unadmitted first
  // word at the port.
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_write_pointer <= '0;
      skid_read_pointer  <= '0;
      skid_count         <= '0;
      ready_register     <= 1'b1;
    end else begin
      skid_write_pointer <= skid_write_pointer + 2'(store_word);
      skid_read_pointer  <= skid_read_pointer + 2'(pop && !skid_empty);
      skid_count         <= skid_count_next;
      ready_register     <= skid_count_next + 3'(ready_register) < 3'(SKID_DEPTH) && (!port_first_next || admissible);
    end
  end

  // --------------------------------------------------------------------------
  // Word split
  // --------------------------------------------------------------------------

  stub_word_t        head;
  logic              head_valid;
  logic              head_filler;
  logic              head_first;
  logic [31:0]       low_stub;
  logic [31:0]       high_stub;
  logic              word_buffer;
  logic [LAYERS-1:0] to_low;
  logic [LAYERS-1:0] to_high;
  logic [LAYERS-1:0] fits;
  logic [LAYERS-1:0][3:0] queue_count;
  logic              expect_first;
  logic              next_buffer;
  logic              event_start;

  assign head = skid_empty ? {port_last, port_keep, port_data} : skid_entry[skid_read_pointer];
  assign head_valid = !skid_empty || push;
  assign head_filler = head.keep == 2'b00 && !head.last;
  assign head_first = expect_first && !head_filler;
  assign low_stub = head.data[31:0];
  assign high_stub = head.data[63:32];
  assign word_buffer = head_first ? next_buffer : ~next_buffer;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_split
    assign to_low[layer] = head.keep[0] && low_stub[1:0] == 2'(layer);
    assign to_high[layer] = head.keep[1] && high_stub[1:0] == 2'(layer);
    assign fits[layer] = queue_count[layer] + 4'(to_low[layer]) + 4'(to_high[layer]) <= 4'(QUEUE_DEPTH);
  end

  assign pop = head_valid && &fits;
  assign event_start = pop && head_first;

  // --------------------------------------------------------------------------
  // Event tracking
  // --------------------------------------------------------------------------

  // Stubs of the next event may queue behind the last stubs of the event in
  // fill_buffer. They wait in the queues until that event's input is done,
  // so every write goes to fill_buffer. input_done comes in the cycle of the
  // event's last writes; fill_buffer and the state here move on a cycle
  // later, once those writes have left the write registers.
  logic              fill_last;
  logic              next_last;
  logic              last_popped;
  logic              switching;
  logic [LAYERS-1:0] drain;
  logic [LAYERS-1:0] layer_done;

  assign last_popped = pop && head.last;
  assign input_done = fill_last && &layer_done && !switching;

  always_ff @(posedge clk) begin
    if (reset) begin
      expect_first <= 1'b1;
      next_buffer  <= 1'b0;
      fill_last    <= 1'b0;
      next_last    <= 1'b0;
      switching    <= 1'b0;
    end else begin
      switching <= input_done;
      if (pop && !head_filler) begin
        expect_first <= head.last;
      end
      if (event_start) begin
        next_buffer <= ~next_buffer;
      end
      if (switching) begin
        fill_last <= next_last || last_popped;
        next_last <= 1'b0;
      end else if (last_popped && word_buffer == fill_buffer) begin
        fill_last <= 1'b1;
      end else if (last_popped) begin
        next_last <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Layer queues
  // --------------------------------------------------------------------------

  // Each queue feeds a front register, so the occupancy update starts from
  // a flop rather than from the queue's read multiplexer. The front counts
  // as a ninth entry, and a stub that finds the queue empty goes straight
  // into it, which keeps the input slot as short as without the front.
  queue_entry_t [LAYERS-1:0] front;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_queue
    queue_entry_t [QUEUE_DEPTH-1:0] slot_entry;
    logic [2:0]                     write_pointer;
    logic [2:0]                     read_pointer;
    logic [2:0]                     high_pointer;
    logic                           front_valid;
    logic                           front_free;
    logic                           direct;
    logic                           low_to_front;
    logic                           high_to_front;
    logic                           low_to_queue;
    logic                           high_to_queue;
    logic                           advance;
    logic                           front_clock;
    queue_entry_t                   front_entry;

    assign front_free = !front_valid || drain[layer];
    assign direct = front_free && queue_count[layer] == 4'd0;
    assign low_to_front = pop && to_low[layer] && direct;
    assign high_to_front = pop && to_high[layer] && direct && !to_low[layer];
    assign low_to_queue = pop && to_low[layer] && !direct;
    assign high_to_queue = pop && to_high[layer] && !high_to_front;
    assign advance = front_free && queue_count[layer] != 4'd0;
    assign high_pointer = write_pointer + 3'(low_to_queue);

    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
      logic         gated_clock;
      logic         write_low;
      logic         write_high;
      queue_entry_t stored;

      assign write_low = low_to_queue && write_pointer == 3'(entry);
      assign write_high = high_to_queue && high_pointer == 3'(entry);

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (write_low || write_high),
        .test_enable (scan_en),
        .gated_clk   (gated_clock)
      );

      always_ff @(posedge gated_clock) begin
        stored <= {word_buffer, write_low ? low_stub : high_stub};
      end

      assign slot_entry[entry] = stored;
    end

    assign drain[layer] = front_valid && front_entry.buffer == fill_buffer;
    assign layer_done[layer] = (front_valid || queue_count[layer] == 4'd0) && (queue_count[layer] == 4'd0 || slot_entry[read_pointer].buffer != fill_buffer);

    clock_gate u_front_gate (
      .clk         (clk),
      .enable      (advance || low_to_front || high_to_front),
      .test_enable (scan_en),
      .gated_clk   (front_clock)
    );

    always_ff @(posedge front_clock) begin
      if (advance) begin
        front_entry <= slot_entry[read_pointer];
      end else begin
        front_entry <= {word_buffer, low_to_front ? low_stub : high_stub};
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer <= '0;
        read_pointer <= '0;
        queue_count[layer] <= '0;
        front_valid <= 1'b0;
      end else begin
        write_pointer <= write_pointer + 3'(low_to_queue) + 3'(high_to_queue);
        read_pointer <= read_pointer + 3'(advance);
        queue_count[layer] <= queue_count[layer] + 4'(low_to_queue) + 4'(high_to_queue) - 4'(advance);
        front_valid <= advance || low_to_front || high_to_front || (front_valid && !drain[layer]);
      end
    end

    assign front[layer] = front_entry;
  end

  // --------------------------------------------------------------------------
  // Occupancy counters
  // --------------------------------------------------------------------------

  logic [1:0][LAYERS-1:0][BINS-1:0][3:0] occupancy;
  logic [LAYERS-1:0][4:0]                head_bin;
  logic [LAYERS-1:0][3:0]                current_count;
  logic [LAYERS-1:0]                     store;
  logic [LAYERS-1:0]                     drop;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_lookup_fill
    assign head_bin[layer] = front[layer].stub[31:27];
    assign current_count[layer] = occupancy[fill_buffer][layer][head_bin[layer]];
    assign store[layer] = drain[layer] && !current_count[layer][3];
    assign drop[layer] = drain[layer] && current_count[layer][3];
  end

  // A clear and a store never meet in one buffer, since the buffer being
  // cleared holds no queued stub. The data input therefore needs neither
  // the clear nor the bin, which only the gate enable decodes.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic clear;

    assign clear = event_start && next_buffer == 1'(buffer);

    for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
      logic       storing;
      logic [3:0] next_count;

      assign storing = store[layer] && fill_buffer == 1'(buffer);
      assign next_count = storing ? current_count[layer] + 4'd1 : 4'd0;

      for (genvar bin = 0; bin < BINS; bin++) begin : g_bin
        logic       gated_clock;
        logic [3:0] count;

        clock_gate u_clock_gate (
          .clk         (clk),
          .enable      (clear || (storing && head_bin[layer] == 5'(bin))),
          .test_enable (scan_en),
          .gated_clk   (gated_clock)
        );

        always_ff @(posedge gated_clock) begin
          count <= next_count;
        end

        assign occupancy[buffer][layer][bin] = count;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Even-slot copies
  // --------------------------------------------------------------------------

  // The macro has no write mask, so an odd slot rewrites its whole word with
  // the even slot's stub restored from a copy. A copy leaves out the bin and
  // layer, which the write itself supplies. One set of copies serves the
  // filling buffer, because a layer's stubs leave its queue in arrival order
  // and an event writes a bin's even slot, and its copy, before the odd one.
  logic [LAYERS-1:0][BINS-1:0][24:0] even_copy;
  logic [LAYERS-1:0][31:0]           even_stub;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_copy
    logic storing_even;

    assign storing_even = store[layer] && !current_count[layer][0];

    for (genvar bin = 0; bin < BINS; bin++) begin : g_bin
      logic        gated_clock;
      logic [24:0] copy;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (storing_even && head_bin[layer] == 5'(bin)),
        .test_enable (scan_en),
        .gated_clk   (gated_clock)
      );

      always_ff @(posedge gated_clock) begin
        copy <= front[layer].stub[26:2];
      end

      assign even_copy[layer][bin] = copy;
    end

    assign even_stub[layer] = {head_bin[layer], even_copy[layer][head_bin[layer]], 2'(layer)};
  end

  // --------------------------------------------------------------------------
  // Memory writes
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= '0;
    end else begin
      write_valid <= store;
    end
  end

  // An even slot's stub goes into both halves of its word, which saves a
  // multiplexer on the upper 32 bits. The lanes take the upper half as a
  // candidate only once the odd slot's write has replaced it.
  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_write
    always_ff @(posedge clk) begin
      write_address[layer] <= {head_bin[layer], current_count[layer][2:1]};
      write_data[layer] <= {front[layer].stub, current_count[layer][0] ? even_stub[layer] : front[layer].stub};
    end
  end

  // --------------------------------------------------------------------------
  // Drop and stub counts
  // --------------------------------------------------------------------------

  // The event's count adds the registered drops of the cycle before, which
  // keeps the adder off the occupancy path. It is read in the cycle after
  // input_done, when the drops of the last writes have arrived.
  logic [2:0] drops;
  logic [8:0] drop_sum;
  logic       drop_clock;
  logic [7:0] drop_count;

  assign drops = 3'(drop[0]) + 3'(drop[1]) + 3'(drop[2]) + 3'(drop[3]);

  always_ff @(posedge clk) begin
    if (reset) begin
      stub_dropped <= '0;
      stubs_accepted_count <= '0;
    end else begin
      stub_dropped <= drops;
      stubs_accepted_count <= pop ? 2'(head.keep[0]) + 2'(head.keep[1]) : 2'd0;
    end
  end

  assign drop_sum = 9'(drop_count) + 9'(stub_dropped);
  assign event_dropped = drop_sum[8] ? 8'd255 : drop_sum[7:0];

  clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (reset || switching || stub_dropped != 3'd0),
    .test_enable (scan_en),
    .gated_clk   (drop_clock)
  );

  always_ff @(posedge drop_clock) begin
    if (reset || switching) begin
      drop_count <= '0;
    end else begin
      drop_count <= event_dropped;
    end
  end

  // --------------------------------------------------------------------------
  // Occupancy lookup for the lanes
  // --------------------------------------------------------------------------

  logic [LAYERS-1:0][BINS-1:0][3:0] searched;

  assign searched = occupancy[search_buffer];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lookup_count_low[lane] = searched[lookup_layer[lane]][lookup_bin_low[lane]];
    assign lookup_count_high[lane] = searched[lookup_layer[lane]][lookup_bin_high[lane]];
  end

endmodule
