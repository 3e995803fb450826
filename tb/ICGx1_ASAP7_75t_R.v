// ============================================================================
// ICGx1_ASAP7_75t_R.v  Four-state clock gate model for RTL simulation
// ============================================================================

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  // Enable latch, open while the clock is low
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latch = ENA | SE;
    end else if (CLK !== 1'b1) begin
      enable_latch = 1'bx;
    end
  end

  // An unknown enable passes no edge. The kit's model passes an unknown
  // pulse instead, which a register in simulation takes as a rising edge,
  // so a register group whose enable misses the reset would look reset.
  assign GCLK = CLK & (enable_latch === 1'b1);

  always @(posedge CLK) begin
    if (enable_latch !== 1'b0 && enable_latch !== 1'b1) begin
      $display("ICG UNKNOWN ENABLE %0t %m", $time);
    end
  end

endmodule
