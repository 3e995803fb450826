// ============================================================================
// mic_tile_window.v  Raw-sample slicing, error sums and accumulator bus
// ============================================================================

module mic_tile_window (
  input  wire        clk,
  input  wire        reset,
  input  wire [95:0] raw_sample,
  input  wire        raw_valid,
  input  wire        raw_last,
  input  wire [35:0] threshold,
  input  wire [47:0] level,
  output reg  [19:0] bus_sum,
  output reg  [7:0]  bus_count,
  output reg         bus_valid
);

  genvar i;
  genvar l;
  genvar h;

  wire [15:0]  decision_all;
  wire [103:0] error_all;

  // ==========================================================================
  // Slice and error
  // ==========================================================================

  reg decide_valid_q;
  reg decide_last_q;

  always @(posedge clk) begin
    if (reset) begin
      decide_valid_q <= 1'b0;
      decide_last_q  <= 1'b0;
    end else begin
      decide_valid_q <= raw_valid;
      decide_last_q  <= raw_last;
    end
  end

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_lane
      wire signed [11:0] sample = raw_sample[12*i +: 12];
      wire        [1:0]  decision;

      mic_tile_slicer u_slicer (
        .sample    (sample),
        .threshold (threshold),
        .decision  (decision)
      );

      wire signed [11:0] ideal = level[12*decision +: 12];

      reg        [1:0]  decide_decision_q;
      reg signed [12:0] decide_error_q;

      always @(posedge clk) begin
        decide_decision_q <= decision;
        decide_error_q    <= sample - ideal;
      end

      assign decision_all[2*i +: 2] = decide_decision_q;
      assign error_all[13*i +: 13]  = decide_error_q;
    end
  endgenerate

  // ==========================================================================
  // Lane sums by level
  // ==========================================================================

  reg half_last_q;
  reg tile_last_q;
  reg window_full_q;

  always @(posedge clk) begin
    if (reset) begin
      half_last_q <= 1'b0;
      tile_last_q <= 1'b0;
    end else begin
      half_last_q <= decide_last_q;
      tile_last_q <= half_last_q;
    end
  end

  // Set while the accumulators hold a whole window
  always @(posedge clk) begin
    if (reset) begin
      window_full_q <= 1'b0;
    end else begin
      window_full_q <= tile_last_q;
    end
  end

  wire [79:0] window_sum_all;
  wire [31:0] window_count_all;

  generate
    for (l = 0; l < 4; l = l + 1) begin : g_level
      wire [29:0] half_sum_all;
      wire [5:0]  half_count_all;

      // Four lanes a half
      for (h = 0; h < 2; h = h + 1) begin : g_half
        wire [3:0]  match;
        wire [59:0] term_all;

        for (i = 0; i < 4; i = i + 1) begin : g_term
          wire signed [12:0] error = error_all[13*(4*h+i) +: 13];
          wire signed [14:0] error_wide = {{2{error[12]}}, error};

          assign match[i]             = decide_valid_q & (decision_all[2*(4*h+i) +: 2] == l);
          assign term_all[15*i +: 15] = match[i] ? error_wide : 15'sd0;
        end

        reg [14:0] half_sum_q;
        reg [2:0]  half_count_q;

        always @(posedge clk) begin
          half_sum_q   <= term_all[14:0] + term_all[29:15] + term_all[44:30] + term_all[59:45];
          half_count_q <= {2'b00, match[0]} + {2'b00, match[1]} + {2'b00, match[2]} + {2'b00, match[3]};
        end

        assign half_sum_all[15*h +: 15] = half_sum_q;
        assign half_count_all[3*h +: 3] = half_count_q;
      end

      // Whole tile
      wire signed [14:0] half_sum0 = half_sum_all[14:0];
      wire signed [14:0] half_sum1 = half_sum_all[29:15];

      reg signed [15:0] tile_sum_q;
      reg        [3:0]  tile_count_q;

      always @(posedge clk) begin
        tile_sum_q   <= half_sum0 + half_sum1;
        tile_count_q <= {1'b0, half_count_all[2:0]} + {1'b0, half_count_all[5:3]};
      end

      // Window accumulators, restarted by the word after a window's last
      wire signed [19:0] tile_sum_wide   = {{4{tile_sum_q[15]}}, tile_sum_q};
      wire        [7:0]  tile_count_wide = {4'b0000, tile_count_q};

      reg signed [19:0] window_sum_q;
      reg        [7:0]  window_count_q;

      always @(posedge clk) begin
        if (reset) begin
          window_sum_q   <= 20'sd0;
          window_count_q <= 8'd0;
        end else if (window_full_q) begin
          window_sum_q   <= tile_sum_wide;
          window_count_q <= tile_count_wide;
        end else begin
          window_sum_q   <= window_sum_q + tile_sum_wide;
          window_count_q <= window_count_q + tile_count_wide;
        end
      end

      assign window_sum_all[20*l +: 20]  = window_sum_q;
      assign window_count_all[8*l +: 8]  = window_count_q;
    end
  endgenerate


  // ==========================================================================
  // Accumulator bus, level 0 first
  // ==========================================================================

  reg [59:0] bus_hold_sum_q;
  reg [23:0] bus_hold_count_q;
  reg [2:0]  bus_hold_valid_q;

  always @(posedge clk) begin
    if (reset) begin
      bus_sum          <= 20'd0;
      bus_count        <= 8'd0;
      bus_valid        <= 1'b0;
      bus_hold_sum_q   <= 60'd0;
      bus_hold_count_q <= 24'd0;
      bus_hold_valid_q <= 3'b000;
    end else if (window_full_q) begin
      bus_sum          <= window_sum_all[19:0];
      bus_count        <= window_count_all[7:0];
      bus_valid        <= 1'b1;
      bus_hold_sum_q   <= window_sum_all[79:20];
      bus_hold_count_q <= window_count_all[31:8];
      bus_hold_valid_q <= 3'b111;
    end else begin
      bus_sum          <= bus_hold_sum_q[19:0];
      bus_count        <= bus_hold_count_q[7:0];
      bus_valid        <= bus_hold_valid_q[0];
      bus_hold_sum_q   <= {20'd0, bus_hold_sum_q[59:20]};
      bus_hold_count_q <= {8'd0, bus_hold_count_q[23:8]};
      bus_hold_valid_q <= {1'b0, bus_hold_valid_q[2:1]};
    end
  end

endmodule
