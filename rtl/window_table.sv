// ============================================================================
// window_table.sv : window table wrapper, 64 x 28
// ============================================================================

module window_table (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [5:0]  address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
