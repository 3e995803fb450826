// ============================================================================
// mic_reset_pipe.v  Core reset synchronizer and distribution registers
// ============================================================================

module mic_reset_pipe (
  input  wire       clk,
  input  wire       rst_n,
  output wire       reset_sync_n,
  output reg  [7:0] tile_reset_n,
  output reg        core_reset_n
);

  reg reset_depth1_n;
  reg reset_depth2_n;

  mic_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (reset_sync_n)
  );

  // Depth 1
  always @(posedge clk) begin
    reset_depth1_n <= reset_sync_n;
  end

  // Depth 2, one copy per tile and one for the top
  // Each copy is a process of its own with keep, since synthesis would
  // otherwise merge the equal registers into one.
  genvar tile;
  generate
    for (tile = 0; tile < 8; tile = tile + 1) begin : g_tile_reset
      (* keep *)
      always @(posedge clk) begin
        tile_reset_n[tile] <= reset_depth1_n;
      end
    end
  endgenerate

  always @(posedge clk) begin
    reset_depth2_n <= reset_depth1_n;
  end

  // Depth 3
  always @(posedge clk) begin
    core_reset_n <= reset_depth2_n;
  end

endmodule
