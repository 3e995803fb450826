// ============================================================================
// tucana_mic.v  Multipath interference canceller top level
// ============================================================================

module tucana_mic (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [767:0] eq_data,
  input  wire         eq_valid,
  output wire [767:0] fec_data,
  output wire [127:0] fec_dec,
  output wire         fec_valid,
  input  wire         pclk,
  input  wire         presetn,
  input  wire         psel,
  input  wire         penable,
  input  wire         pwrite,
  input  wire [11:0]  paddr,
  input  wire [31:0]  pwdata,
  output wire [31:0]  prdata,
  output wire         pready,
  output wire         pslverr,
  input  wire         scan_en,
  input  wire [39:0]  scan_in,
  output wire [39:0]  scan_out
);

  // Resets
  wire         core_reset_sync_n;
  wire [7:0]   tile_reset_n;
  wire         core_reset_n;
  wire         apb_reset_n;

  // Ingress
  wire [767:0] word_data;
  wire         word_valid;
  wire [6:0]   word_index;
  wire         word_first;
  wire         word_last;

  // Delayed samples
  wire [767:0] dly_data;
  wire         dly_valid;
  wire         dly_first;
  wire         dly_change;

  // Configuration
  wire         commit_request;
  wire         snapshot_request;
  wire         commit_ack;
  wire         snapshot_ack;
  wire [63:0]  snapshot;
  wire [35:0]  staging_threshold;
  wire [47:0]  staging_level;
  wire [11:0]  staging_gain_value;
  wire [11:0]  staging_gain_rate;
  wire         staging_enable;
  wire         staging_hold;
  wire [35:0]  cfg_threshold;
  wire [47:0]  cfg_level;
  wire [11:0]  cfg_gain_value;
  wire [11:0]  cfg_gain_rate;
  wire         cfg_enable;
  wire         cfg_hold;
  wire         cfg_change;

  // Accumulators and estimates
  wire [159:0] tile_sum;
  wire [63:0]  tile_count;
  wire [7:0]   tile_valid;
  wire [22:0]  total_sum;
  wire [10:0]  total_count;
  wire         total_valid;
  wire [1:0]   total_level;
  wire [15:0]  est_value;
  wire [1:0]   est_level;
  wire         est_valid;
  wire [63:0]  est_all;
  wire         level3_loaded;
  wire [15:0]  broadcast_value;
  wire [1:0]   broadcast_level;
  wire         broadcast_valid;

  // Tile outputs
  wire [767:0] tile_data;
  wire [127:0] tile_dec;
  wire         tile_out_valid;

  // Reset distribution
  mic_reset_pipe u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_sync_n (core_reset_sync_n),
    .tile_reset_n (tile_reset_n),
    .core_reset_n (core_reset_n)
  );

  // Input port registers
  mic_ingress u_ingress (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .eq_data    (eq_data),
    .eq_valid   (eq_valid),
    .word_data  (word_data),
    .word_valid (word_valid),
    .word_index (word_index),
    .word_first (word_first),
    .word_last  (word_last)
  );

  // Delay buffer
  mic_delay_buffer u_delay (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .word_data   (word_data),
    .word_valid  (word_valid),
    .word_first  (word_first),
    .word_change (cfg_change),
    .word_index  (word_index),
    .dly_data    (dly_data),
    .dly_valid   (dly_valid),
    .dly_first   (dly_first),
    .dly_change  (dly_change)
  );

  // Tile scan inputs
  // Each tile chain starts on a register beside its scan_in port, since the
  // port leaves half the period and a chain's first flop may sit at the far
  // end of the die. The layout keeps these registers out of the top's own
  // chains.
  reg [31:0] tile_scan_in_q;

  always @(posedge clk) begin
    tile_scan_in_q <= scan_in[31:0];
  end

  // Tile 0, lanes 0 to 7
  mic_tile u_tile0 (
    .clk           (clk),
    .rst_n         (tile_reset_n[0]),
    .tile_index    (3'd0),
    .raw_data      (word_data[95:0]),
    .raw_valid     (word_valid),
    .raw_last      (word_last),
    .dly_data      (dly_data[95:0]),
    .dly_valid     (dly_valid),
    .dly_first     (dly_first),
    .dly_change    (dly_change),
    .cfg_threshold (cfg_threshold),
    .cfg_level     (cfg_level),
    .cfg_enable    (cfg_enable),
    .cfg_change    (cfg_change),
    .acc_sum       (tile_sum[19:0]),
    .acc_count     (tile_count[7:0]),
    .acc_valid     (tile_valid[0]),
    .est_value     (broadcast_value),
    .est_level     (broadcast_level),
    .est_valid     (broadcast_valid),
    .out_data      (tile_data[95:0]),
    .out_dec       (tile_dec[15:0]),
    .out_valid     (tile_out_valid),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in_q[3:0]),
    .scan_out      (scan_out[3:0])
  );

  // Tile 1, lanes 8 to 15
  mic_tile u_tile1 (
    .clk           (clk),
    .rst_n         (tile_reset_n[1]),
    .tile_index    (3'd1),
    .raw_data      (word_data[191:96]),
    .raw_valid     (word_valid),
    .raw_last      (word_last),
    .dly_data      (dly_data[191:96]),
    .dly_valid     (dly_valid),
    .dly_first     (dly_first),
    .dly_change    (dly_change),
    .cfg_threshold (cfg_threshold),
    .cfg_level     (cfg_level),
    .cfg_enable    (cfg_enable),
    .cfg_change    (cfg_change),
    .acc_sum       (tile_sum[39:20]),
    .acc_count     (tile_count[15:8]),
    .acc_valid     (tile_valid[1]),
    .est_value     (broadcast_value),
    .est_level     (broadcast_level),
    .est_valid     (broadcast_valid),
    .out_data      (tile_data[191:96]),
    .out_dec       (tile_dec[31:16]),
    .out_valid     (),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in_q[7:4]),
    .scan_out      (scan_out[7:4])
  );

  // Tile 2, lanes 16 to 23
  mic_tile u_tile2 (
    .clk           (clk),
    .rst_n         (tile_reset_n[2]),
    .tile_index    (3'd2),
    .raw_data      (word_data[287:192]),
    .raw_valid     (word_valid),
    .raw_last      (word_last),
    .dly_data      (dly_data[287:192]),
    .dly_valid     (dly_valid),
    .dly_first     (dly_first),
    .dly_change    (dly_change),
    .cfg_threshold (cfg_threshold),
    .cfg_level     (cfg_level),
    .cfg_enable    (cfg_enable),
    .cfg_change    (cfg_change),
    .acc_sum       (tile_sum[59:40]),
    .acc_count     (tile_count[23:16]),
    .acc_valid     (tile_valid[2]),
    .est_value     (broadcast_value),
    .est_level     (broadcast_level),
    .est_valid     (broadcast_valid),
    .out_data      (tile_data[287:192]),
    .out_dec       (tile_dec[47:32]),
    .out_valid     (),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in_q[11:8]),
    .scan_out      (scan_out[11:8])
  );

  // Tile 3, lanes 24 to 31
  mic_tile u_tile3 (
    .clk           (clk),
    .rst_n         (tile_reset_n[3]),
    .tile_index    (3'd3),
    .raw_data      (word_data[383:288]),
    .raw_valid     (word_valid),
    .raw_last      (word_last),
    .dly_data      (dly_data[383:288]),
    .dly_valid     (dly_valid),
    .dly_first     (dly_first),
    .dly_change    (dly_change),
    .cfg_threshold (cfg_threshold),
    .cfg_level     (cfg_level),
    .cfg_enable    (cfg_enable),
    .cfg_change    (cfg_change),
    .acc_sum       (tile_sum[79:60]),
    .acc_count     (tile_count[31:24]),
    .acc_valid     (tile_valid[3]),
    .est_value     (broadcast_value),
    .est_level     (broadcast_level),
    .est_valid     (broadcast_valid),
    .out_data      (tile_data[383:288]),
    .out_dec       (tile_dec[63:48]),
    .out_valid     (),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in_q[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // Tile 4, lanes 32 to 39
  mic_tile u_tile4 (
    .clk           (clk),
    .rst_n         (tile_reset_n[4]),
    .tile_index    (3'd4),
    .raw_data      (word_data[479:384]),
    .raw_valid     (word_valid),
    .raw_last      (word_last),
    .dly_data      (dly_data[479:384]),
    .dly_valid     (dly_valid),
    .dly_first     (dly_first),
    .dly_change    (dly_change),
    .cfg_threshold (cfg_threshold),
    .cfg_level     (cfg_level),
    .cfg_enable    (cfg_enable),
    .cfg_change    (cfg_change),
    .acc_sum       (tile_sum[99:80]),
    .acc_count     (tile_count[39:32]),
    .acc_valid     (tile_valid[4]),
    .est_value     (broadcast_value),
    .est_level     (broadcast_level),
    .est_valid     (broadcast_valid),
    .out_data      (tile_data[479:384]),
    .out_dec       (tile_dec[79:64]),
    .out_valid     (),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in_q[19:16]),
    .scan_out      (scan_out[19:16])
  );

  // Tile 5, lanes 40 to 47
  mic_tile u_tile5 (
    .clk           (clk),
    .rst_n         (tile_reset_n[5]),
    .tile_index    (3'd5),
    .raw_data      (word_data[575:480]),
    .raw_valid     (word_valid),
    .raw_last      (word_last),
    .dly_data      (dly_data[575:480]),
    .dly_valid     (dly_valid),
    .dly_first     (dly_first),
    .dly_change    (dly_change),
    .cfg_threshold (cfg_threshold),
    .cfg_level     (cfg_level),
    .cfg_enable    (cfg_enable),
    .cfg_change    (cfg_change),
    .acc_sum       (tile_sum[119:100]),
    .acc_count     (tile_count[47:40]),
    .acc_valid     (tile_valid[5]),
    .est_value     (broadcast_value),
    .est_level     (broadcast_level),
    .est_valid     (broadcast_valid),
    .out_data      (tile_data[575:480]),
    .out_dec       (tile_dec[95:80]),
    .out_valid     (),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in_q[23:20]),
    .scan_out      (scan_out[23:20])
  );

  // Tile 6, lanes 48 to 55
  mic_tile u_tile6 (
    .clk           (clk),
    .rst_n         (tile_reset_n[6]),
    .tile_index    (3'd6),
    .raw_data      (word_data[671:576]),
    .raw_valid     (word_valid),
    .raw_last      (word_last),
    .dly_data      (dly_data[671:576]),
    .dly_valid     (dly_valid),
    .dly_first     (dly_first),
    .dly_change    (dly_change),
    .cfg_threshold (cfg_threshold),
    .cfg_level     (cfg_level),
    .cfg_enable    (cfg_enable),
    .cfg_change    (cfg_change),
    .acc_sum       (tile_sum[139:120]),
    .acc_count     (tile_count[55:48]),
    .acc_valid     (tile_valid[6]),
    .est_value     (broadcast_value),
    .est_level     (broadcast_level),
    .est_valid     (broadcast_valid),
    .out_data      (tile_data[671:576]),
    .out_dec       (tile_dec[111:96]),
    .out_valid     (),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in_q[27:24]),
    .scan_out      (scan_out[27:24])
  );

  // Tile 7, lanes 56 to 63
  mic_tile u_tile7 (
    .clk           (clk),
    .rst_n         (tile_reset_n[7]),
    .tile_index    (3'd7),
    .raw_data      (word_data[767:672]),
    .raw_valid     (word_valid),
    .raw_last      (word_last),
    .dly_data      (dly_data[767:672]),
    .dly_valid     (dly_valid),
    .dly_first     (dly_first),
    .dly_change    (dly_change),
    .cfg_threshold (cfg_threshold),
    .cfg_level     (cfg_level),
    .cfg_enable    (cfg_enable),
    .cfg_change    (cfg_change),
    .acc_sum       (tile_sum[159:140]),
    .acc_count     (tile_count[63:56]),
    .acc_valid     (tile_valid[7]),
    .est_value     (broadcast_value),
    .est_level     (broadcast_level),
    .est_valid     (broadcast_valid),
    .out_data      (tile_data[767:672]),
    .out_dec       (tile_dec[127:112]),
    .out_valid     (),
    .scan_en       (scan_en),
    .scan_in       (tile_scan_in_q[31:28]),
    .scan_out      (scan_out[31:28])
  );

  // Reduction of the tile accumulators
  mic_reduce u_reduce (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .tile_sum    (tile_sum),
    .tile_count  (tile_count),
    .tile_valid  (tile_valid),
    .total_sum   (total_sum),
    .total_count (total_count),
    .total_valid (total_valid),
    .total_level (total_level)
  );

  // Estimator
  mic_kalman u_kalman (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .in_sum          (total_sum),
    .in_count        (total_count),
    .in_valid        (total_valid),
    .in_level        (total_level),
    .window_boundary (word_last),
    .set_gain_value  (cfg_gain_value),
    .set_gain_rate   (cfg_gain_rate),
    .set_enable      (cfg_enable),
    .set_hold        (cfg_hold),
    .est_value       (est_value),
    .est_level       (est_level),
    .est_valid       (est_valid),
    .est_all         (est_all),
    .level3_loaded   (level3_loaded)
  );

  // Estimate broadcast to the tiles
  mic_broadcast u_broadcast (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .in_value  (est_value),
    .in_level  (est_level),
    .in_valid  (est_valid),
    .out_value (broadcast_value),
    .out_level (broadcast_level),
    .out_valid (broadcast_valid)
  );

  // Core end of the handshakes and shadow set
  mic_config u_config (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .apb_reset_n        (apb_reset_n),
    .commit_request     (commit_request),
    .snapshot_request   (snapshot_request),
    .staging_threshold  (staging_threshold),
    .staging_level      (staging_level),
    .staging_gain_value (staging_gain_value),
    .staging_gain_rate  (staging_gain_rate),
    .staging_enable     (staging_enable),
    .staging_hold       (staging_hold),
    .window_boundary    (word_last),
    .level3_loaded      (level3_loaded),
    .est_all            (est_all),
    .commit_ack         (commit_ack),
    .snapshot_ack       (snapshot_ack),
    .snapshot           (snapshot),
    .cfg_threshold      (cfg_threshold),
    .cfg_level          (cfg_level),
    .cfg_gain_value     (cfg_gain_value),
    .cfg_gain_rate      (cfg_gain_rate),
    .cfg_enable         (cfg_enable),
    .cfg_hold           (cfg_hold),
    .cfg_change         (cfg_change)
  );

  // APB block
  mic_apb u_apb (
    .pclk               (pclk),
    .presetn            (presetn),
    .scan_en            (scan_en),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .paddr              (paddr),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .core_reset_sync_n  (core_reset_sync_n),
    .commit_ack         (commit_ack),
    .snapshot_ack       (snapshot_ack),
    .snapshot           (snapshot),
    .apb_reset_n        (apb_reset_n),
    .commit_request     (commit_request),
    .snapshot_request   (snapshot_request),
    .staging_threshold  (staging_threshold),
    .staging_level      (staging_level),
    .staging_gain_value (staging_gain_value),
    .staging_gain_rate  (staging_gain_rate),
    .staging_enable     (staging_enable),
    .staging_hold       (staging_hold)
  );

  // Output port registers, valid from tile 0 since every tile's is equal
  mic_egress u_egress (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .tile_data  (tile_data),
    .tile_dec   (tile_dec),
    .tile_valid (tile_out_valid),
    .fec_data   (fec_data),
    .fec_dec    (fec_dec),
    .fec_valid  (fec_valid)
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[39:32] = 8'd0;

endmodule
