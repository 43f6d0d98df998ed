// ============================================================================
// seed_queue.sv : seed input and 32-entry seed FIFO
// ============================================================================

module seed_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // seed port
  input  logic        seed_valid,
  input  logic [47:0] seed_data,
  input  logic        seed_keep,
  input  logic        seed_last,
  output logic        seed_ready,

  // queue head
  output logic        head_valid,
  output logic [47:0] head_data,
  output logic        head_keep,
  output logic        head_last,
  input  logic        pop,

  output logic        seed_accepted
);

  localparam int DEPTH = 32;

  typedef struct packed {
    logic        last;
    logic        keep;
    logic [47:0] data;
  } seed_word_t;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic        port_valid;
  logic [47:0] port_data;
  logic        port_keep;
  logic        port_last;
  logic        port_open;
  logic        ready_register;
  logic        push;

  always_ff @(posedge clk) begin
    port_valid <= seed_valid;
    port_data  <= seed_data;
    port_keep  <= seed_keep;
    port_last  <= seed_last;
    port_open  <= seed_ready;
  end

  assign seed_ready = ready_register & ~reset;
  assign push = port_valid & port_open;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  seed_word_t [DEPTH-1:0] entry_word;
  logic [4:0]             write_pointer;
  logic [4:0]             read_pointer;
  logic [5:0]             count;
  logic [5:0]             count_pushed;
  seed_word_t             head;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic       gated_clock;
    seed_word_t word;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 5'(entry)),
      .test_enable (scan_en),
      .gated_clk   (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      word <= {port_last, port_keep, port_data};
    end

    assign entry_word[entry] = word;
  end

  assign head = entry_word[read_pointer];
  assign head_valid = count != 6'd0;
  assign head_data = head.data;
  assign head_keep = head.keep;
  assign head_last = head.last;

  // --------------------------------------------------------------------------
  // Pointers and ready
  // --------------------------------------------------------------------------

  // Ready is decided a cycle ahead, so it leaves room for the word already
  // in the port register and one more. It counts this cycle's pop only a
  // cycle later, which keeps the dispatcher's pop off the ready path.
  assign count_pushed = count + 6'(push);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      count          <= '0;
      ready_register <= 1'b1;
      seed_accepted  <= 1'b0;
    end else begin
      write_pointer  <= write_pointer + 5'(push);
      read_pointer   <= read_pointer + 5'(pop);
      count          <= pop ? count_pushed - 6'd1 : count_pushed;
      ready_register <= count_pushed + 6'(ready_register) < 6'(DEPTH);
      seed_accepted  <= push && port_keep;
    end
  end

endmodule
