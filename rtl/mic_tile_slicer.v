// ============================================================================
// mic_tile_slicer.v  PAM4 decision against three thresholds
// ============================================================================

module mic_tile_slicer (
  input  wire [11:0] sample,
  input  wire [35:0] threshold,
  output wire [1:0]  decision
);

  wire signed [11:0] value      = sample;
  wire signed [11:0] threshold0 = threshold[11:0];
  wire signed [11:0] threshold1 = threshold[23:12];
  wire signed [11:0] threshold2 = threshold[35:24];

  // Count of thresholds reached, so any order of thresholds gives 0 to 3
  wire reach0 = (value >= threshold0);
  wire reach1 = (value >= threshold1);
  wire reach2 = (value >= threshold2);

  assign decision = {1'b0, reach0} + {1'b0, reach1} + {1'b0, reach2};

endmodule
