// ============================================================================
// mic_broadcast.v  Two register stages of the estimate broadcast
// ============================================================================

module mic_broadcast (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [15:0] in_value,
  input  wire [1:0]  in_level,
  input  wire        in_valid,
  output wire [15:0] out_value,
  output wire [1:0]  out_level,
  output wire        out_valid
);

  reg [15:0] relay_value_q;
  reg [1:0]  relay_level_q;
  reg        relay_valid_q;
  reg [15:0] out_value_q;
  reg [1:0]  out_level_q;
  reg        out_valid_q;

  // Estimate and level
  always @(posedge clk) begin
    relay_value_q <= in_value;
    relay_level_q <= in_level;
    out_value_q   <= relay_value_q;
    out_level_q   <= relay_level_q;
  end

  // Valid
  always @(posedge clk) begin
    if (!rst_n) begin
      relay_valid_q <= 1'b0;
      out_valid_q   <= 1'b0;
    end else begin
      relay_valid_q <= in_valid;
      out_valid_q   <= relay_valid_q;
    end
  end

  assign out_value = out_value_q;
  assign out_level = out_level_q;
  assign out_valid = out_valid_q;

endmodule
