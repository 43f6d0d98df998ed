// ============================================================================
// fetch_arbiter_wide.sv : bank grants, macro pins and 64-bit read registers
// ============================================================================

module fetch_arbiter_wide
  import lapidary_tf_pkg::LAYERS;
#(
  parameter int LANES = 6
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  // buffer roles
  input  logic                       fill_buffer,
  input  logic                       search_buffer,

  // binner writes
  input  logic [LAYERS-1:0]          write_valid,
  input  logic [LAYERS-1:0][6:0]     write_address,
  input  logic [LAYERS-1:0][63:0]    write_data,

  // lane requests
  input  logic [LANES-1:0]           read_request,
  input  logic [LANES-1:0][1:0]      read_layer,
  input  logic [LANES-1:0][6:0]      read_address,
  input  logic [LANES-1:0]           read_last,
  output logic [LANES-1:0]           grant,

  // read returns
  output logic [LAYERS-1:0]          bank_read_valid,
  output logic [LAYERS-1:0][2:0]     bank_read_lane,
  output logic [LAYERS-1:0][6:0]     bank_read_address,
  output logic [LAYERS-1:0][63:0]    bank_read_data,

  // hit memory pins, layer * 2 + buffer
  output logic [2*LAYERS-1:0]        memory_chip_enable,
  output logic [2*LAYERS-1:0]        memory_write_enable,
  output logic [2*LAYERS-1:0][6:0]   memory_address,
  output logic [2*LAYERS-1:0][63:0]  memory_write_data,
  input  logic [2*LAYERS-1:0][63:0]  memory_read_data
);

  logic [LAYERS-1:0][LANES-1:0] bank_grant_next;
  logic [LANES-1:0]             grant_next;

  for (genvar bank = 0; bank < LAYERS; bank++) begin : g_bank

    // ------------------------------------------------------------------------
    // Round-robin grant by window
    // ------------------------------------------------------------------------

    // The owner keeps the bank until its last read; a lane granted now is
    // left out of the pick because its request is still up in that cycle.
    logic             active;
    logic [2:0]       owner;
    logic             hold;
    logic [LANES-1:0] waiting;
    logic [LANES-1:0] after_owner;
    logic [LANES-1:0] upper;
    logic [LANES-1:0] chosen;
    logic [2:0]       chosen_lane;

    assign hold = active && read_request[owner] && !read_last[owner];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign waiting[lane] = read_request[lane] && read_layer[lane] == 2'(bank) && !grant[lane];
    end

    assign after_owner = ~((LANES'(2) << owner) - LANES'(1));
    assign upper = waiting & after_owner;
    assign chosen = upper != '0 ? upper & ~(upper - 1'b1) : waiting & ~(waiting - 1'b1);

    always_comb begin
      chosen_lane = 3'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (chosen[lane]) begin
          chosen_lane = 3'(lane);
        end
      end
    end

    assign bank_grant_next[bank] = hold ? LANES'(1) << owner : chosen;

    always_ff @(posedge clk) begin
      if (reset) begin
        active <= 1'b0;
        owner <= 3'd0;
      end else begin
        active <= hold || waiting != '0;
        if (!hold && waiting != '0) begin
          owner <= chosen_lane;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Macro pins
    // ------------------------------------------------------------------------

    // The filling and the searched buffer always differ while both are in
    // use, so a macro never sees a write and a read in one cycle.
    logic [6:0] bank_address;

    assign bank_address = read_address[owner];

    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
      logic write_select;
      logic read_select;

      assign write_select = write_valid[bank] && fill_buffer == 1'(buffer);
      assign read_select = active && search_buffer == 1'(buffer);

      assign memory_chip_enable[2 * bank + buffer] = write_select || read_select;
      assign memory_write_enable[2 * bank + buffer] = write_select;
      assign memory_address[2 * bank + buffer] = write_select ? write_address[bank] : bank_address;
      assign memory_write_data[2 * bank + buffer] = write_data[bank];
    end

    // ------------------------------------------------------------------------
    // Read registers
    // ------------------------------------------------------------------------

    // The lane and address of a read follow it for one cycle while the macro
    // reads, then go out with the data.
    logic        issue_clock;
    logic        issue_valid;
    logic [2:0]  issue_lane;
    logic [6:0]  issue_address;
    logic        return_clock;
    logic        return_valid;
    logic [2:0]  return_lane;
    logic [6:0]  return_address;
    logic [63:0] return_data;

    clock_gate u_gate_issue (
      .clk         (clk),
      .enable      (active),
      .test_enable (scan_en),
      .gated_clk   (issue_clock)
    );

    always_ff @(posedge issue_clock) begin
      issue_lane <= owner;
      issue_address <= bank_address;
    end

    clock_gate u_gate_return (
      .clk         (clk),
      .enable      (issue_valid),
      .test_enable (scan_en),
      .gated_clk   (return_clock)
    );

    always_ff @(posedge return_clock) begin
      return_lane <= issue_lane;
      return_address <= issue_address;
      return_data <= memory_read_data[2 * bank + search_buffer];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        issue_valid <= 1'b0;
        return_valid <= 1'b0;
      end else begin
        issue_valid <= active;
        return_valid <= issue_valid;
      end
    end

    assign bank_read_valid[bank] = return_valid;
    assign bank_read_lane[bank] = return_lane;
    assign bank_read_address[bank] = return_address;
    assign bank_read_data[bank] = return_data;
  end

  // --------------------------------------------------------------------------
  // Grants
  // --------------------------------------------------------------------------

  always_comb begin
    grant_next = '0;
    for (int bank = 0; bank < LAYERS; bank++) begin
      grant_next = grant_next | bank_grant_next[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant <= '0;
    end else begin
      grant <= grant_next;
    end
  end

endmodule
