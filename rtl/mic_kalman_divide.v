// ============================================================================
// mic_kalman_divide.v  Radix-4 restoring division steps of the mean
// ============================================================================

module mic_kalman_divide #(
  parameter STEPS = 4
) (
  input  wire [9:0]       remainder_in,
  input  wire [STEPS-1:0] dividend,
  input  wire [10:0]      divisor,
  input  wire [11:0]      divisor_triple,
  output wire [9:0]       remainder_out,
  output wire [STEPS-1:0] quotient
);

  localparam DIGITS = STEPS / 2;

  genvar digit;

  // Remainder after each digit, always below the divisor
  wire [10*DIGITS+9:0] remainder_all;

  assign remainder_all[9:0] = remainder_in;

  // ==========================================================================
  // Two quotient bits a digit
  // ==========================================================================

  // The three trial subtractions run side by side. The partial dividend is
  // below four times the divisor, so the chosen difference fits 10 bits.
  generate
    for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_digit
      wire [9:0]  remainder = remainder_all[10*digit +: 10];
      wire [11:0] shifted   = {remainder, dividend[STEPS-1-2*digit -: 2]};

      wire [12:0] difference1 = {1'b0, shifted} - {2'b00, divisor};
      wire [12:0] difference2 = {1'b0, shifted} - {1'b0, divisor, 1'b0};
      wire [12:0] difference3 = {1'b0, shifted} - {1'b0, divisor_triple};

      wire fits1 = ~difference1[12];
      wire fits2 = ~difference2[12];
      wire fits3 = ~difference3[12];

      wire [9:0] next = fits3 ? difference3[9:0]
                      : fits2 ? difference2[9:0]
                      : fits1 ? difference1[9:0]
                      : shifted[9:0];

      // High difference bits are zero whenever that difference is chosen
      wire unused_high = &{difference1[11:10], difference2[11:10], difference3[11:10]};

      assign quotient[STEPS-1-2*digit]         = fits2;
      assign quotient[STEPS-2-2*digit]         = fits3 | (fits1 & ~fits2);
      assign remainder_all[10*digit+10 +: 10] = next;
    end
  endgenerate

  // ==========================================================================
  // Last single bit of an odd count
  // ==========================================================================

  generate
    if (STEPS % 2 == 1) begin : g_single
      wire [9:0]  remainder  = remainder_all[10*DIGITS +: 10];
      wire [10:0] shifted    = {remainder, dividend[0]};
      wire [10:0] difference = shifted - divisor;

      // shifted is below twice the divisor, so bit 10 is the borrow
      wire fits = ~difference[10];

      assign quotient[0]   = fits;
      assign remainder_out = fits ? difference[9:0] : shifted[9:0];
    end else begin : g_even
      assign remainder_out = remainder_all[10*DIGITS +: 10];
    end
  endgenerate

endmodule
