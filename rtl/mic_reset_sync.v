// ============================================================================
// mic_reset_sync.v  Reset synchronizer, asynchronous assert
// ============================================================================

module mic_reset_sync (
  input  wire clk,
  input  wire reset_in_n,
  output wire reset_out_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign reset_out_n = stage2;

endmodule
