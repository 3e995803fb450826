// ============================================================================
// mic_egress.v  Output port registers
// ============================================================================

module mic_egress (
  input  wire         clk,
  input  wire         reset_n,
  input  wire [767:0] tile_data,
  input  wire [127:0] tile_dec,
  input  wire         tile_valid,
  output reg  [767:0] fec_data,
  output reg  [127:0] fec_dec,
  output reg          fec_valid
);

  // The data is reset with the valid bit, so the outputs read zero in
  // every cycle in which fec_valid is low, also while the tiles reset.
  always @(posedge clk) begin
    if (!reset_n) begin
      fec_data  <= 768'd0;
      fec_dec   <= 128'd0;
      fec_valid <= 1'b0;
    end else begin
      fec_data  <= tile_data;
      fec_dec   <= tile_dec;
      fec_valid <= tile_valid;
    end
  end

endmodule
