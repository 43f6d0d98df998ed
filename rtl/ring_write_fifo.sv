// ============================================================================
// ring_write_fifo.sv : ring-to-core write FIFO, four entries
// ============================================================================

module ring_write_fifo (
  // ring side
  input  logic        clk_ring,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        push,
  input  logic [34:0] push_entry,
  output logic        full,

  // core side
  input  logic        clk_core,
  input  logic        ring_reset_core,
  input  logic        link_reset,
  output logic        head_valid,
  output logic [34:0] head_entry,
  input  logic        pop
);

  logic [2:0]  write_gray;
  logic [2:0]  read_gray;
  logic [34:0] entry [4];

  // --------------------------------------------------------------------------
  // Ring side
  // --------------------------------------------------------------------------

  logic [2:0]  write_pointer;
  logic [2:0]  write_pointer_gray;
  logic [2:0]  read_gray_sync;

  assign write_pointer_gray = write_pointer ^ (write_pointer >> 1);
  assign full = write_pointer_gray == {~read_gray_sync[2:1], read_gray_sync[0]};

  always_ff @(posedge clk_ring) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 3'd1;
    end
  end

  // The Gray copy trails the pointer by one cycle, so an entry is written a
  // full ring cycle before the core can see it.
  always_ff @(posedge clk_ring) begin
    if (reset) begin
      write_gray <= '0;
    end else begin
      write_gray <= write_pointer_gray;
    end
  end

  sync_cell #(
    .WIDTH (3)
  ) u_sync_read_gray (
    .clk      (clk_ring),
    .reset    (reset),
    .data_in  (read_gray),
    .data_out (read_gray_sync)
  );

  // entry storage
  for (genvar slot = 0; slot < 4; slot++) begin : g_entry
    logic        entry_clock;
    logic [34:0] stored;

    clock_gate u_clock_gate (
      .clk         (clk_ring),
      .enable      (push && write_pointer[1:0] == slot),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= push_entry;
    end

    assign entry[slot] = stored;
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic [2:0] read_pointer;
  logic [2:0] read_pointer_gray;
  logic [2:0] write_gray_sync;
  logic       empty;
  logic       load;
  logic       head_clock;

  sync_cell #(
    .WIDTH (3)
  ) u_sync_write_gray (
    .clk      (clk_core),
    .reset    (ring_reset_core),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

  assign read_pointer_gray = read_pointer ^ (read_pointer >> 1);
  assign empty = read_pointer_gray == write_gray_sync;
  assign load = !head_valid && !empty;

  // The head entry keeps its slot until it is popped, so the ring side sees
  // exactly four entries of room.
  always_ff @(posedge clk_core) begin
    if (link_reset) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (link_reset) begin
      read_gray <= '0;
    end else begin
      read_gray <= read_pointer_gray;
    end
  end

  always_ff @(posedge clk_core) begin
    if (link_reset) begin
      head_valid <= 1'b0;
    end else if (load) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  // head register
  clock_gate u_head_gate (
    .clk         (clk_core),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_entry <= entry[read_pointer[1:0]];
  end

endmodule
