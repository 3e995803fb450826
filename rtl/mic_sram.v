// ============================================================================
// mic_sram.v  64 x 256 single-port SRAM wrapper
// ============================================================================

module mic_sram (
  input  wire         clk,
  input  wire         chip_enable,
  input  wire         write_enable,
  input  wire [5:0]   address,
  input  wire [255:0] write_data,
  output wire [255:0] read_data
);

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
