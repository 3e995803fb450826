// ============================================================================
// mic_tile.v  Canceller tile for eight symbol lanes
// ============================================================================

module mic_tile #(
  parameter INTERP_POINTS = 5
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [2:0]  tile_index,
  input  wire [95:0] raw_data,
  input  wire        raw_valid,
  input  wire        raw_last,
  input  wire [95:0] dly_data,
  input  wire        dly_valid,
  input  wire        dly_first,
  input  wire        dly_change,
  input  wire [35:0] cfg_threshold,
  input  wire [47:0] cfg_level,
  input  wire        cfg_enable,
  input  wire        cfg_change,
  output wire [19:0] acc_sum,
  output wire [7:0]  acc_count,
  output wire        acc_valid,
  input  wire [15:0] est_value,
  input  wire [1:0]  est_level,
  input  wire        est_valid,
  output wire [95:0] out_data,
  output wire [15:0] out_dec,
  output wire        out_valid,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  genvar i;

  // Chains are stitched after synthesis
  assign scan_out = 4'b0000;

  // ==========================================================================
  // Edge registers
  // ==========================================================================

  reg rst_n_q;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  wire reset = ~rst_n_q;

  reg [2:0] tile_index_q;

  always @(posedge clk) begin
    tile_index_q <= tile_index;
  end

  // Raw and delayed word flags
  reg raw_valid_q;
  reg raw_last_q;
  reg dly_valid_q;
  reg dly_first_q;
  reg dly_change_q;

  always @(posedge clk) begin
    if (reset) begin
      raw_valid_q  <= 1'b0;
      raw_last_q   <= 1'b0;
      dly_valid_q  <= 1'b0;
      dly_first_q  <= 1'b0;
      dly_change_q <= 1'b0;
    end else begin
      raw_valid_q  <= raw_valid;
      raw_last_q   <= raw_last;
      dly_valid_q  <= dly_valid;
      dly_first_q  <= dly_first;
      dly_change_q <= dly_change;
    end
  end

  // Estimate
  reg [15:0] est_value_q;
  reg [1:0]  est_level_q;
  reg        est_valid_q;

  always @(posedge clk) begin
    est_value_q <= est_value;
    est_level_q <= est_level;
  end

  always @(posedge clk) begin
    if (reset) begin
      est_valid_q <= 1'b0;
    end else begin
      est_valid_q <= est_valid;
    end
  end

  // ==========================================================================
  // Configuration sets
  // ==========================================================================

  // Front end, loaded from the ports, which carry the default set in reset
  wire       frontend_clk;
  reg [35:0] frontend_threshold_q;
  reg [47:0] frontend_level_q;
  reg        frontend_enable_q;

  mic_clock_gate u_frontend_gate (
    .clk       (clk),
    .enable    (cfg_change | reset),
    .scan_en   (scan_en),
    .gated_clk (frontend_clk)
  );

  always @(posedge frontend_clk) begin
    frontend_threshold_q <= cfg_threshold;
    frontend_level_q     <= cfg_level;
    frontend_enable_q    <= cfg_enable;
  end

  // Back end, switched by the change flag of the delayed word
  wire       backend_clk;
  reg [35:0] backend_threshold_q;
  reg        backend_enable_q;

  mic_clock_gate u_backend_gate (
    .clk       (clk),
    .enable    (dly_change_q | reset),
    .scan_en   (scan_en),
    .gated_clk (backend_clk)
  );

  always @(posedge backend_clk) begin
    backend_threshold_q <= frontend_threshold_q;
    backend_enable_q    <= frontend_enable_q;
  end

  // The preliminary slice runs on the delayed-sample register, a cycle
  // before the back end would hold the word's set, so it takes the set that
  // the back end loads at the end of that cycle.
  wire [35:0] backend_threshold_next = (dly_change_q | reset) ? frontend_threshold_q : backend_threshold_q;

  // The re-slice runs one cycle behind the back end, so it keeps its own
  // copy of the thresholds that switches one cycle later. Otherwise the
  // last word before a change would be re-sliced with the new set.
  wire       reslice_clk;
  reg [35:0] reslice_threshold_q;
  reg        interp_change_q;

  mic_clock_gate u_reslice_gate (
    .clk       (clk),
    .enable    (interp_change_q | reset),
    .scan_en   (scan_en),
    .gated_clk (reslice_clk)
  );

  always @(posedge reslice_clk) begin
    reslice_threshold_q <= backend_threshold_q;
  end

  // ==========================================================================
  // Window accumulators
  // ==========================================================================

  wire [95:0] raw_sample_all;

  mic_tile_window u_window (
    .clk        (clk),
    .reset      (reset),
    .raw_sample (raw_sample_all),
    .raw_valid  (raw_valid_q),
    .raw_last   (raw_last_q),
    .threshold  (frontend_threshold_q),
    .level      (frontend_level_q),
    .bus_sum    (acc_sum),
    .bus_count  (acc_count),
    .bus_valid  (acc_valid)
  );

  // ==========================================================================
  // Beat interpolation
  // ==========================================================================

  wire [52*INTERP_POINTS-1:0] beat_all;

  mic_tile_interpolate #(
    .INTERP_POINTS (INTERP_POINTS)
  ) u_interpolate (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .tile_index        (tile_index_q),
    .est_value         (est_value_q),
    .est_level         (est_level_q),
    .est_valid         (est_valid_q),
    .window_start      (dly_first_q),
    .window_start_next (dly_first),
    .beat              (beat_all)
  );

  // ==========================================================================
  // Sample lanes
  // ==========================================================================

  reg interp_valid_q;
  reg subtract_valid_q;
  reg reslice_valid_q;
  reg out_valid_q;

  always @(posedge clk) begin
    if (reset) begin
      interp_valid_q   <= 1'b0;
      interp_change_q  <= 1'b0;
      subtract_valid_q <= 1'b0;
      reslice_valid_q  <= 1'b0;
      out_valid_q      <= 1'b0;
    end else begin
      interp_valid_q   <= dly_valid_q;
      interp_change_q  <= dly_change_q;
      subtract_valid_q <= interp_valid_q;
      reslice_valid_q  <= subtract_valid_q;
      out_valid_q      <= reslice_valid_q;
    end
  end

  assign out_valid = out_valid_q;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_lane
      localparam integer POINT = (i * INTERP_POINTS) / 8;

      // Input registers
      reg [11:0] raw_sample_q;
      reg [11:0] dly_sample_q;

      always @(posedge clk) begin
        raw_sample_q <= raw_data[12*i +: 12];
        dly_sample_q <= dly_data[12*i +: 12];
      end

      assign raw_sample_all[12*i +: 12] = raw_sample_q;

      // Preliminary slice, beside the interpolation
      wire [1:0] preliminary;

      mic_tile_slicer u_preliminary (
        .sample    (dly_sample_q),
        .threshold (backend_threshold_next),
        .decision  (preliminary)
      );

      // Interpolation stage
      reg [11:0] interp_sample_q;
      reg [1:0]  preliminary_q;

      always @(posedge clk) begin
        interp_sample_q <= dly_sample_q;
        preliminary_q   <= preliminary;
      end

      // Beat select and subtract
      wire signed [11:0] sample     = interp_sample_q;
      wire signed [12:0] beat       = beat_all[52*POINT + 13*preliminary_q +: 13];
      wire signed [12:0] difference = sample - beat;
      wire               overflow   = difference[12] ^ difference[11];
      wire        [11:0] saturated  = overflow ? {difference[12], {11{~difference[12]}}} : difference[11:0];

      reg [11:0] subtract_q;

      always @(posedge clk) begin
        subtract_q <= backend_enable_q ? saturated : interp_sample_q;
      end

      // Re-slice
      wire [1:0] final_decision;

      mic_tile_slicer u_final (
        .sample    (subtract_q),
        .threshold (reslice_threshold_q),
        .decision  (final_decision)
      );

      reg [11:0] reslice_q;
      reg [1:0]  reslice_decision_q;

      always @(posedge clk) begin
        reslice_q          <= subtract_q;
        reslice_decision_q <= final_decision;
      end

      // Output registers, zero while not valid
      reg [11:0] out_sample_q;
      reg [1:0]  out_decision_q;

      always @(posedge clk) begin
        if (reset || !reslice_valid_q) begin
          out_sample_q   <= 12'd0;
          out_decision_q <= 2'd0;
        end else begin
          out_sample_q   <= reslice_q;
          out_decision_q <= reslice_decision_q;
        end
      end

      assign out_data[12*i +: 12] = out_sample_q;
      assign out_dec[2*i +: 2]    = out_decision_q;
    end
  endgenerate

endmodule
