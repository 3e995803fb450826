// ============================================================================
// mic_reduce.v  Sum of the eight tiles' window accumulators
// ============================================================================

module mic_reduce (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [159:0] tile_sum,
  input  wire [63:0]  tile_count,
  input  wire [7:0]   tile_valid,
  output wire [22:0]  total_sum,
  output wire [10:0]  total_count,
  output wire         total_valid,
  output wire [1:0]   total_level
);

  // Tile accumulators, sign extended by one bit
  wire [20:0] tile0_sum = {tile_sum[19],  tile_sum[19:0]};
  wire [20:0] tile1_sum = {tile_sum[39],  tile_sum[39:20]};
  wire [20:0] tile2_sum = {tile_sum[59],  tile_sum[59:40]};
  wire [20:0] tile3_sum = {tile_sum[79],  tile_sum[79:60]};
  wire [20:0] tile4_sum = {tile_sum[99],  tile_sum[99:80]};
  wire [20:0] tile5_sum = {tile_sum[119], tile_sum[119:100]};
  wire [20:0] tile6_sum = {tile_sum[139], tile_sum[139:120]};
  wire [20:0] tile7_sum = {tile_sum[159], tile_sum[159:140]};

  wire [8:0] tile0_count = {1'b0, tile_count[7:0]};
  wire [8:0] tile1_count = {1'b0, tile_count[15:8]};
  wire [8:0] tile2_count = {1'b0, tile_count[23:16]};
  wire [8:0] tile3_count = {1'b0, tile_count[31:24]};
  wire [8:0] tile4_count = {1'b0, tile_count[39:32]};
  wire [8:0] tile5_count = {1'b0, tile_count[47:40]};
  wire [8:0] tile6_count = {1'b0, tile_count[55:48]};
  wire [8:0] tile7_count = {1'b0, tile_count[63:56]};

  // ==========================================================================
  // Pairs of tiles
  // ==========================================================================

  reg [20:0] pair0_sum_q;
  reg [20:0] pair1_sum_q;
  reg [20:0] pair2_sum_q;
  reg [20:0] pair3_sum_q;
  reg [8:0]  pair0_count_q;
  reg [8:0]  pair1_count_q;
  reg [8:0]  pair2_count_q;
  reg [8:0]  pair3_count_q;
  reg        pair0_valid_q;
  reg        pair1_valid_q;
  reg        pair2_valid_q;
  reg        pair3_valid_q;

  wire [20:0] pair0_sum;
  wire [20:0] pair1_sum;
  wire [20:0] pair2_sum;
  wire [20:0] pair3_sum;

  mic_prefix_adder #(.WIDTH(21)) u_pair0_adder (
    .a   (tile0_sum),
    .b   (tile1_sum),
    .sum (pair0_sum)
  );

  mic_prefix_adder #(.WIDTH(21)) u_pair1_adder (
    .a   (tile2_sum),
    .b   (tile3_sum),
    .sum (pair1_sum)
  );

  mic_prefix_adder #(.WIDTH(21)) u_pair2_adder (
    .a   (tile4_sum),
    .b   (tile5_sum),
    .sum (pair2_sum)
  );

  mic_prefix_adder #(.WIDTH(21)) u_pair3_adder (
    .a   (tile6_sum),
    .b   (tile7_sum),
    .sum (pair3_sum)
  );


  always @(posedge clk) begin
    pair0_sum_q   <= pair0_sum;
    pair1_sum_q   <= pair1_sum;
    pair2_sum_q   <= pair2_sum;
    pair3_sum_q   <= pair3_sum;
    pair0_count_q <= tile0_count + tile1_count;
    pair1_count_q <= tile2_count + tile3_count;
    pair2_count_q <= tile4_count + tile5_count;
    pair3_count_q <= tile6_count + tile7_count;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pair0_valid_q <= 1'b0;
      pair1_valid_q <= 1'b0;
      pair2_valid_q <= 1'b0;
      pair3_valid_q <= 1'b0;
    end else begin
      pair0_valid_q <= tile_valid[0] | tile_valid[1];
      pair1_valid_q <= tile_valid[2] | tile_valid[3];
      pair2_valid_q <= tile_valid[4] | tile_valid[5];
      pair3_valid_q <= tile_valid[6] | tile_valid[7];
    end
  end

  // ==========================================================================
  // Fours of tiles
  // ==========================================================================

  reg [21:0] four0_sum_q;
  reg [21:0] four1_sum_q;
  reg [9:0]  four0_count_q;
  reg [9:0]  four1_count_q;
  reg        four0_valid_q;
  reg        four1_valid_q;

  wire [21:0] four0_sum;
  wire [21:0] four1_sum;

  mic_prefix_adder #(.WIDTH(22)) u_four0_adder (
    .a   ({pair0_sum_q[20], pair0_sum_q}),
    .b   ({pair1_sum_q[20], pair1_sum_q}),
    .sum (four0_sum)
  );

  mic_prefix_adder #(.WIDTH(22)) u_four1_adder (
    .a   ({pair2_sum_q[20], pair2_sum_q}),
    .b   ({pair3_sum_q[20], pair3_sum_q}),
    .sum (four1_sum)
  );

  always @(posedge clk) begin
    four0_sum_q   <= four0_sum;
    four1_sum_q   <= four1_sum;
    four0_count_q <= {1'b0, pair0_count_q} + {1'b0, pair1_count_q};
    four1_count_q <= {1'b0, pair2_count_q} + {1'b0, pair3_count_q};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      four0_valid_q <= 1'b0;
      four1_valid_q <= 1'b0;
    end else begin
      four0_valid_q <= pair0_valid_q | pair1_valid_q;
      four1_valid_q <= pair2_valid_q | pair3_valid_q;
    end
  end

  // ==========================================================================
  // All eight tiles
  // ==========================================================================

  reg [22:0] total_sum_q;
  reg [10:0] total_count_q;
  reg        total_valid_q;
  reg [1:0]  total_level_q;

  wire four_valid = four0_valid_q | four1_valid_q;

  wire [22:0] total_sum_next;

  mic_prefix_adder #(.WIDTH(23)) u_total_adder (
    .a   ({four0_sum_q[21], four0_sum_q}),
    .b   ({four1_sum_q[21], four1_sum_q}),
    .sum (total_sum_next)
  );

  always @(posedge clk) begin
    total_sum_q   <= total_sum_next;
    total_count_q <= {1'b0, four0_count_q} + {1'b0, four1_count_q};
  end

  // Level restarts at 0 with each burst
  always @(posedge clk) begin
    if (!rst_n) begin
      total_valid_q <= 1'b0;
      total_level_q <= 2'd0;
    end else begin
      total_valid_q <= four_valid;
      total_level_q <= (four_valid & total_valid_q) ? total_level_q + 2'd1 : 2'd0;
    end
  end

  assign total_sum   = total_sum_q;
  assign total_count = total_count_q;
  assign total_valid = total_valid_q;
  assign total_level = total_level_q;

endmodule
