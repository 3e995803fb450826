// ============================================================================
// mic_digit_multiplier.v  Product of a 4-bit gain digit and the innovation
// ============================================================================

module mic_digit_multiplier (
  input  wire        [3:0]  digit,
  input  wire signed [16:0] innovation,
  output wire        [20:0] product
);

  // Shifted rows
  wire [20:0] innovation_wide = {{4{innovation[16]}}, innovation};
  wire [20:0] row0 = digit[0] ? innovation_wide        : 21'd0;
  wire [20:0] row1 = digit[1] ? {innovation_wide, 1'b0} : 21'd0;
  wire [20:0] row2 = digit[2] ? {innovation_wide, 2'b0} : 21'd0;
  wire [20:0] row3 = digit[3] ? {innovation_wide, 3'b0} : 21'd0;

  // Carry-save levels
  // The rows are added as two carry-save levels and a prefix adder, each
  // kept as its own nets, so that the product's depth does not rest on how
  // synthesis maps a multiplier. Run P7's synthesis mapped the product of
  // the plain expression 28 cells deep (-75 ps after the clock tree).
  (* keep *) wire [20:0] save_sum1;
  (* keep *) wire [20:0] save_carry1;
  (* keep *) wire [20:0] save_sum2;
  (* keep *) wire [20:0] save_carry2;

  assign save_sum1   = row0 ^ row1 ^ row2;
  assign save_carry1 = {(row0[19:0] & row1[19:0]) | (row0[19:0] & row2[19:0]) | (row1[19:0] & row2[19:0]), 1'b0};
  assign save_sum2   = save_sum1 ^ save_carry1 ^ row3;
  assign save_carry2 = {(save_sum1[19:0] & save_carry1[19:0]) | (save_sum1[19:0] & row3[19:0])
                        | (save_carry1[19:0] & row3[19:0]), 1'b0};

  // Carry-propagate sum
  mic_prefix_adder #(.WIDTH(21)) u_adder (
    .a   (save_sum2),
    .b   (save_carry2),
    .sum (product)
  );

endmodule
