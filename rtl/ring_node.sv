// ============================================================================
// ring_node.sv : register ring node and core crossings
// ============================================================================

module ring_node (
  // ring side
  input  logic          clk_ring,
  input  logic          reset,
  input  logic          ring_in_valid,
  input  logic [47:0]   ring_in_data,
  output logic          ring_in_ready,
  output logic          ring_out_valid,
  output logic [47:0]   ring_out_data,
  input  logic          ring_out_ready,

  // core side
  input  logic          clk_core,
  input  logic          core_reset,
  input  logic          ring_reset_core,
  output logic          ring_write_valid,
  output logic [6:0]    ring_write_address,
  output logic [27:0]   ring_write_data,
  input  logic          ring_write_pop,
  input  logic [143:0]  status_counters,
  input  logic          readback_valid,
  input  logic [5:0]    readback_entry,
  input  logic [27:0]   readback_data,

  input  logic          scan_en
);

  // --------------------------------------------------------------------------
  // Flit format and register map
  // --------------------------------------------------------------------------

  localparam logic [1:0]  OP_IDLE      = 2'd0;
  localparam logic [1:0]  OP_WRITE     = 2'd1;
  localparam logic [1:0]  OP_READ      = 2'd2;
  localparam logic [1:0]  OP_RESPONSE  = 2'd3;

  localparam logic [10:0] LAST_WRITABLE = 11'h040;
  localparam logic [10:0] RB_SELECT     = 11'h040;
  localparam logic [10:0] RB_DATA       = 11'h041;
  localparam logic [10:0] RB_STATUS     = 11'h042;
  localparam logic [10:0] EVENTS        = 11'h080;
  localparam int          COUNTERS      = 9;

  localparam logic [31:0] STATUS_ACCEPTED = 32'd0;
  localparam logic [31:0] STATUS_BUSY     = 32'd1;
  localparam logic [31:0] STATUS_REJECTED = 32'd2;

  localparam int SNAPSHOT_WIDTH = 3 + 1 + 6 + 28 + 144;

  // --------------------------------------------------------------------------
  // Input buffer
  // --------------------------------------------------------------------------

  logic [47:0] input_flit [2];
  logic        input_write_slot;
  logic        input_read_slot;
  logic [1:0]  input_count;
  logic [1:0]  input_count_next;
  logic        input_ready;
  logic        input_take;
  logic        flit_valid;
  logic        flit_pop;
  logic [47:0] flit;

  // The ready flop comes out of reset high, and the reset term holds the port
  // low from the asynchronous assertion until the synchronizer releases.
  assign ring_in_ready = input_ready && !reset;
  assign input_take = ring_in_valid && ring_in_ready;

  assign flit_valid = input_count != 2'd0;
  assign flit = input_flit[input_read_slot];
  assign input_count_next = input_count + 2'(input_take) - 2'(flit_pop);

  always_ff @(posedge clk_ring) begin
    if (reset) begin
      input_count <= 2'd0;
      input_ready <= 1'b1;
      input_write_slot <= 1'b0;
      input_read_slot <= 1'b0;
    end else begin
      input_count <= input_count_next;
      input_ready <= input_count_next != 2'd2;
      input_write_slot <= input_write_slot ^ input_take;
      input_read_slot <= input_read_slot ^ flit_pop;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_input
    logic        input_clock;
    logic [47:0] stored;

    clock_gate u_clock_gate (
      .clk         (clk_ring),
      .enable      (input_take && input_write_slot == slot),
      .test_enable (scan_en),
      .gated_clk   (input_clock)
    );

    always_ff @(posedge input_clock) begin
      stored <= ring_in_data;
    end

    assign input_flit[slot] = stored;
  end

  // --------------------------------------------------------------------------
  // Flit decode
  // --------------------------------------------------------------------------

  logic [1:0]  flit_op;
  logic [2:0]  flit_hops;
  logic [10:0] flit_address;
  logic [31:0] flit_data;
  logic        output_valid;
  logic        output_free;
  logic        flit_send;
  logic        flit_execute;

  assign flit_op = flit[47:46];
  assign flit_hops = flit[45:43];
  assign flit_address = flit[42:32];
  assign flit_data = flit[31:0];

  // Idle flits are dropped without waiting for the output.
  assign output_free = !output_valid || ring_out_ready;
  assign flit_pop = flit_valid && (flit_op == OP_IDLE || output_free);
  assign flit_send = flit_valid && flit_op != OP_IDLE && output_free;
  assign flit_execute = flit_send && (flit_op == OP_WRITE || flit_op == OP_READ) && flit_hops == 3'd0;

  // --------------------------------------------------------------------------
  // Writes
  // --------------------------------------------------------------------------

  logic        write_allowed;
  logic        fifo_full;
  logic        fifo_push;
  logic [31:0] write_status;
  logic [2:0]  selects_accepted;

  assign write_allowed = flit_address <= LAST_WRITABLE;
  assign fifo_push = flit_execute && flit_op == OP_WRITE && write_allowed && !fifo_full;

  always_comb begin
    if (!write_allowed) begin
      write_status = STATUS_REJECTED;
    end else if (fifo_full) begin
      write_status = STATUS_BUSY;
    end else begin
      write_status = STATUS_ACCEPTED;
    end
  end

  // RB_SELECT writes accepted, compared with those the core has performed
  always_ff @(posedge clk_ring) begin
    if (reset) begin
      selects_accepted <= 3'd0;
    end else if (fifo_push && flit_address == RB_SELECT) begin
      selects_accepted <= selects_accepted + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------

  logic [SNAPSHOT_WIDTH-1:0] snapshot_copy;
  logic [143:0]              copy_counters;
  logic [27:0]               copy_readback_data;
  logic [5:0]                copy_readback_entry;
  logic                      copy_readback_valid;
  logic [2:0]                copy_selects_performed;
  logic                      readback_ready;
  logic [31:0]               read_value;

  assign {copy_selects_performed, copy_readback_valid, copy_readback_entry, copy_readback_data, copy_counters} = snapshot_copy;

  // A copy taken before the core performed the last RB_SELECT still carries
  // the previous result, so its valid bit is withheld.
  assign readback_ready = copy_readback_valid && copy_selects_performed == selects_accepted;

  always_comb begin
    read_value = 32'd0;
    if (flit_address == RB_DATA) begin
      read_value = {4'd0, copy_readback_data};
    end else if (flit_address == RB_STATUS) begin
      read_value = {readback_ready, 25'd0, copy_readback_entry};
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (flit_address == EVENTS + 11'(index)) begin
        read_value = {16'd0, copy_counters[16 * index +: 16]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic [47:0] output_next;
  logic [47:0] output_flit;
  logic        output_clock;

  always_comb begin
    if (flit_execute && flit_op == OP_WRITE) begin
      output_next = {OP_RESPONSE, 3'd0, flit_address, write_status};
    end else if (flit_execute) begin
      output_next = {OP_RESPONSE, 3'd0, flit_address, read_value};
    end else if (flit_op == OP_RESPONSE) begin
      output_next = flit;
    end else begin
      output_next = {flit_op, flit_hops - 3'd1, flit_address, flit_data};
    end
  end

  always_ff @(posedge clk_ring) begin
    if (reset) begin
      output_valid <= 1'b0;
    end else if (output_free) begin
      output_valid <= flit_send;
    end
  end

  // The data holds the last flit sent between transfers, and zero after reset.
  clock_gate u_output_gate (
    .clk         (clk_ring),
    .enable      (flit_send || reset),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (reset) begin
      output_flit <= 48'd0;
    end else begin
      output_flit <= output_next;
    end
  end

  assign ring_out_valid = output_valid && !reset;
  assign ring_out_data = output_flit;

  // --------------------------------------------------------------------------
  // Link state seen from the core
  // --------------------------------------------------------------------------

  logic ring_held;
  logic ring_held_sync;
  logic ring_reset_seen;
  logic link_up;
  logic link_reset;

  always_ff @(posedge clk_ring) begin
    ring_held <= reset;
  end

  sync_cell u_sync_ring_held (
    .clk      (clk_core),
    .reset    (ring_reset_core),
    .data_in  (ring_held),
    .data_out (ring_held_sync)
  );

  // A short rst_ring_n pulse can release the core side before the ring side
  // has seen a clock edge. The core half therefore stays in reset until it
  // has seen the ring side enter its reset and leave it again.
  always_ff @(posedge clk_core) begin
    if (ring_reset_core) begin
      ring_reset_seen <= 1'b0;
      link_up <= 1'b0;
    end else begin
      ring_reset_seen <= ring_reset_seen || ring_held_sync;
      link_up <= ring_reset_seen && !ring_held_sync;
    end
  end

  assign link_reset = !link_up;

  // --------------------------------------------------------------------------
  // Write FIFO
  // --------------------------------------------------------------------------

  logic        head_valid;
  logic [34:0] head_entry;
  logic        write_pop;

  ring_write_fifo u_write_fifo (
    .clk_ring        (clk_ring),
    .reset           (reset),
    .scan_en         (scan_en),
    .push            (fifo_push),
    .push_entry      ({flit_address[6:0], flit_data[27:0]}),
    .full            (fifo_full),
    .clk_core        (clk_core),
    .ring_reset_core (ring_reset_core),
    .link_reset      (link_reset),
    .head_valid      (head_valid),
    .head_entry      (head_entry),
    .pop             (write_pop)
  );

  // A core reset stops the draining and leaves the pointers alone.
  assign ring_write_valid = head_valid && !core_reset;
  assign {ring_write_address, ring_write_data} = head_entry;
  assign write_pop = ring_write_pop && ring_write_valid;

  // --------------------------------------------------------------------------
  // RB_SELECT writes performed
  // --------------------------------------------------------------------------

  logic       select_popped;
  logic [2:0] selects_performed;

  // Counted one cycle after the pop, so that a capture showing the new count
  // also shows the read-back valid bit already cleared.
  always_ff @(posedge clk_core) begin
    if (link_reset) begin
      select_popped <= 1'b0;
      selects_performed <= 3'd0;
    end else begin
      select_popped <= write_pop && ring_write_address == RB_SELECT[6:0];
      selects_performed <= selects_performed + 3'(select_popped);
    end
  end

  // --------------------------------------------------------------------------
  // Status snapshot
  // --------------------------------------------------------------------------

  ring_snapshot #(
    .WIDTH (SNAPSHOT_WIDTH)
  ) u_snapshot (
    .clk_core        (clk_core),
    .ring_reset_core (ring_reset_core),
    .link_reset      (link_reset),
    .core_reset      (core_reset),
    .snapshot_data   ({selects_performed, readback_valid, readback_entry, readback_data, status_counters}),
    .clk_ring        (clk_ring),
    .reset           (reset),
    .snapshot_copy   (snapshot_copy),
    .scan_en         (scan_en)
  );

endmodule
