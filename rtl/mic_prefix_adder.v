// ============================================================================
// mic_prefix_adder.v  Kogge-Stone adder of up to 32 bits
// ============================================================================

module mic_prefix_adder #(
  parameter WIDTH = 21
) (
  input  wire [WIDTH-1:0] a,
  input  wire [WIDTH-1:0] b,
  output wire [WIDTH-1:0] sum
);

  // Each prefix level is kept as its own net. Flat synthesis otherwise maps
  // an adder whose inputs come from a tile as a ripple chain, since it
  // cannot see that those inputs arrive late in the cycle.
  (* keep *) wire [WIDTH-2:0] generate0;
  (* keep *) wire [WIDTH-1:0] propagate0;
  (* keep *) wire [WIDTH-2:0] generate1;
  (* keep *) wire [WIDTH-2:0] propagate1;
  (* keep *) wire [WIDTH-2:0] generate2;
  (* keep *) wire [WIDTH-2:0] propagate2;
  (* keep *) wire [WIDTH-2:0] generate3;
  (* keep *) wire [WIDTH-2:0] propagate3;
  (* keep *) wire [WIDTH-2:0] generate4;
  (* keep *) wire [WIDTH-2:0] propagate4;
  (* keep *) wire [WIDTH-2:0] generate5;

  assign generate0  = a[WIDTH-2:0] & b[WIDTH-2:0];
  assign propagate0 = a ^ b;

  // The top bit's carry out is not needed. A group propagate is formed
  // only where a later level reads it.
  genvar index;
  generate
    for (index = 0; index < WIDTH - 1; index = index + 1) begin : g_bit
      if (index >= 1) begin : g_generate1
        assign generate1[index] = generate0[index] | (propagate0[index] & generate0[index-1]);
      end else begin : g_generate_pass1
        assign generate1[index] = generate0[index];
      end
      if (index >= 2) begin : g_propagate1
        assign propagate1[index] = propagate0[index] & propagate0[index-1];
      end else begin : g_propagate_pass1
        assign propagate1[index] = propagate0[index];
      end

      if (index >= 2) begin : g_generate2
        assign generate2[index] = generate1[index] | (propagate1[index] & generate1[index-2]);
      end else begin : g_generate_pass2
        assign generate2[index] = generate1[index];
      end
      if (index >= 4) begin : g_propagate2
        assign propagate2[index] = propagate1[index] & propagate1[index-2];
      end else begin : g_propagate_pass2
        assign propagate2[index] = propagate1[index];
      end

      if (index >= 4) begin : g_generate4
        assign generate3[index] = generate2[index] | (propagate2[index] & generate2[index-4]);
      end else begin : g_generate_pass4
        assign generate3[index] = generate2[index];
      end
      if (index >= 8) begin : g_propagate4
        assign propagate3[index] = propagate2[index] & propagate2[index-4];
      end else begin : g_propagate_pass4
        assign propagate3[index] = propagate2[index];
      end

      if (index >= 8) begin : g_generate8
        assign generate4[index] = generate3[index] | (propagate3[index] & generate3[index-8]);
      end else begin : g_generate_pass8
        assign generate4[index] = generate3[index];
      end
      if (index >= 16) begin : g_propagate8
        assign propagate4[index] = propagate3[index] & propagate3[index-8];
      end else begin : g_propagate_pass8
        assign propagate4[index] = propagate3[index];
      end

      if (index >= 16) begin : g_generate16
        assign generate5[index] = generate4[index] | (propagate4[index] & generate4[index-16]);
      end else begin : g_generate_pass16
        assign generate5[index] = generate4[index];
      end
    end
  endgenerate

  // Carry into each bit
  assign sum = propagate0 ^ {generate5, 1'b0};

endmodule
