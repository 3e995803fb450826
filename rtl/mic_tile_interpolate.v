// ============================================================================
// mic_tile_interpolate.v  Estimate hand-over and beat interpolation
// ============================================================================

module mic_tile_interpolate #(
  parameter INTERP_POINTS = 8
) (
  input  wire                        clk,
  input  wire                        reset,
  input  wire                        scan_en,
  input  wire [2:0]                  tile_index,
  input  wire [15:0]                 est_value,
  input  wire [1:0]                  est_level,
  input  wire                        est_valid,
  input  wire                        window_start,
  input  wire                        window_start_next,
  output wire [52*INTERP_POINTS-1:0] beat
);

  genvar l;
  genvar j;

  wire signed [15:0] estimate = est_value;

  wire [67:0] difference_all;
  wire [67:0] slope_all;
  wire [91:0] tile_part_all;
  wire [83:0] start_all;
  wire [3:0]  fresh_all;
  wire [3:0]  offset_clk;

  // ==========================================================================
  // Estimates of each level
  // ==========================================================================

  generate
    for (l = 0; l < 4; l = l + 1) begin : g_level
      wire load = est_valid & (est_level == l);

      // Pending estimate and difference
      wire pending_clk;
      reg signed [15:0] pending_q;
      reg signed [16:0] difference_q;
      reg signed [15:0] current_q;

      mic_clock_gate u_pending_gate (
        .clk       (clk),
        .enable    (load | reset),
        .scan_en   (scan_en),
        .gated_clk (pending_clk)
      );

      always @(posedge pending_clk) begin
        if (reset) begin
          pending_q    <= 16'sd0;
          difference_q <= 17'sd0;
        end else begin
          pending_q    <= estimate;
          difference_q <= estimate - current_q;
        end
      end

      // Fresh flag
      reg fresh_q;

      always @(posedge clk) begin
        if (reset) begin
          fresh_q <= 1'b0;
        end else if (load) begin
          fresh_q <= 1'b1;
        end else if (window_start) begin
          fresh_q <= 1'b0;
        end
      end

      // Offset load one cycle after the difference
      reg offset_load_q;

      always @(posedge clk) begin
        if (reset) begin
          offset_load_q <= 1'b0;
        end else begin
          offset_load_q <= load;
        end
      end

      mic_clock_gate u_offset_gate (
        .clk       (clk),
        .enable    (offset_load_q | reset),
        .scan_en   (scan_en),
        .gated_clk (offset_clk[l])
      );

      // Current estimate and slope, swapped at the window start
      wire window_clk;
      reg signed [16:0] slope_q;

      mic_clock_gate u_window_gate (
        .clk       (clk),
        .enable    (window_start | reset),
        .scan_en   (scan_en),
        .gated_clk (window_clk)
      );

      always @(posedge window_clk) begin
        if (reset) begin
          current_q <= 16'sd0;
        end else begin
          current_q <= pending_q;
        end
      end

      // The slope takes the difference that reset has already cleared
      always @(posedge window_clk) begin
        slope_q <= difference_q;
      end

      // Each level keeps its own copy of the tile index, so that no buffer
      // tree sits ahead of the offset adders. The index is tied, so the copy
      // needs no reset. Keep stops synthesis from merging the copies.
      reg [2:0] tile_index_copy_q;

      (* keep *)
      always @(posedge clk) begin
        tile_index_copy_q <= tile_index;
      end

      // Tile part of the offsets, 8T times the difference
      wire signed [22:0] difference_wide = {{6{difference_q[16]}}, difference_q};
      wire signed [22:0] tile_term0      = tile_index_copy_q[0] ? (difference_wide <<< 3) : 23'sd0;
      wire signed [22:0] tile_term1      = tile_index_copy_q[1] ? (difference_wide <<< 4) : 23'sd0;
      wire signed [22:0] tile_term2      = tile_index_copy_q[2] ? (difference_wide <<< 5) : 23'sd0;

      // Start value (1024 E + 8192) / 64
      wire signed [16:0] current_rounded = current_q + 17'sd8;

      assign difference_all[17*l +: 17] = difference_q;
      assign slope_all[17*l +: 17]      = slope_q;
      assign tile_part_all[23*l +: 23]  = tile_term0 + tile_term1 + tile_term2;
      assign start_all[21*l +: 21]      = {current_rounded, 4'b0000};
      assign fresh_all[l]               = fresh_q;
    end
  endgenerate

  // Every level must have its new estimate when the window starts. A
  // simulation may start from random register contents, and the five
  // registers from rst_n to this reset can then give a short false reset.
  // The check arms once reset has held for eight cycles, which only a real
  // reset of the specification's minimum length gives. The arming logic
  // feeds only the assertion, so synthesis removes it with the assertion.
  reg [3:0] check_reset_count_q;
  reg       check_armed_q;

  initial begin
    check_reset_count_q = 4'd0;
    check_armed_q       = 1'b0;
  end

  always @(posedge clk) begin
    if (!reset) begin
      check_reset_count_q <= 4'd0;
    end else if (check_reset_count_q != 4'd8) begin
      check_reset_count_q <= check_reset_count_q + 4'd1;
    end
    if (check_reset_count_q == 4'd8) begin
      check_armed_q <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (check_armed_q && !reset && window_start) begin
      fresh_at_window_start : assert (&fresh_all);
    end
  end

  // ==========================================================================
  // Interpolation points
  // ==========================================================================

  // The beat register holds (B + 8192) / 64 of each level. Every later step
  // adds a multiple of 64 in Q14, so the six bits below never carry into the
  // rounded beat and are not kept.
  generate
    for (j = 0; j < INTERP_POINTS; j = j + 1) begin : g_point
      localparam integer LOW_LANE  = (8 * j + INTERP_POINTS - 1) / INTERP_POINTS;
      localparam integer LANE_STEP = LOW_LANE + 1;

      wire signed [22:0] lane_step = LANE_STEP[22:0];

      reg  [83:0] interp_beat_q;
      wire [83:0] beat_next;

      for (l = 0; l < 4; l = l + 1) begin : g_level
        wire signed [16:0] difference = difference_all[17*l +: 17];
        wire signed [16:0] slope      = slope_all[17*l +: 17];
        wire signed [22:0] tile_part  = tile_part_all[23*l +: 23];
        wire signed [20:0] start      = start_all[21*l +: 21];
        wire signed [20:0] beat_now   = interp_beat_q[21*l +: 21];

        // Offset D (8T + lane + 1) of the next window
        wire signed [22:0] difference_wide = {{6{difference[16]}}, difference};
        wire signed [22:0] offset_full     = tile_part + difference_wide * lane_step;
        reg  signed [16:0] offset_next_q;

        always @(posedge offset_clk[l]) begin
          if (reset) begin
            offset_next_q <= 17'sd0;
          end else begin
            offset_next_q <= offset_full[22:6];
          end
        end

        // Each point and level keeps its own copy of window_start, loaded
        // from the same source, so that each copy drives only the 42 selects
        // below. Keep stops synthesis from merging the copies.
        reg window_start_copy_q;

        (* keep *)
        always @(posedge clk) begin
          if (reset) begin
            window_start_copy_q <= 1'b0;
          end else begin
            window_start_copy_q <= window_start_next;
          end
        end

        // Start of a window or one step of D
        wire signed [20:0] addend_base = window_start_copy_q ? start : beat_now;
        wire signed [20:0] offset_wide = {{4{offset_next_q[16]}}, offset_next_q};
        wire signed [20:0] slope_wide  = {{4{slope[16]}}, slope};
        wire signed [20:0] addend_step = window_start_copy_q ? offset_wide : slope_wide;

        assign beat_next[21*l +: 21] = addend_base + addend_step;
        assign beat[52*j + 13*l +: 13] = interp_beat_q[21*l + 8 +: 13];
      end

      // Loaded at every window start, so no reset
      always @(posedge clk) begin
        interp_beat_q <= beat_next;
      end
    end
  endgenerate

endmodule
