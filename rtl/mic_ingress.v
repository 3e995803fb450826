// ============================================================================
// mic_ingress.v  Input port registers and window position
// ============================================================================

module mic_ingress (
  input  wire         clk,
  input  wire         reset_n,
  input  wire [767:0] eq_data,
  input  wire         eq_valid,
  output reg  [767:0] word_data,
  output reg          word_valid,
  output reg  [6:0]   word_index,
  output reg          word_first,
  output reg          word_last
);

  // Input port registers
  always @(posedge clk) begin
    word_data <= eq_data;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= eq_valid;
    end
  end

  // Cycle index of the held word, its low four bits being the window
  // position. Reset leaves it at position 15, so the first word accepted
  // after reset lands at position 0. The last flag stays low in reset, so
  // no empty window closes as the tiles leave it.
  always @(posedge clk) begin
    if (!reset_n) begin
      word_index <= 7'd127;
      word_first <= 1'b0;
      word_last  <= 1'b0;
    end else begin
      word_index <= word_index + 7'd1;
      word_first <= (word_index[3:0] == 4'd15);
      word_last  <= (word_index[3:0] == 4'd14);
    end
  end

endmodule
