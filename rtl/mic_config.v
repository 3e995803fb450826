// ============================================================================
// mic_config.v  Core end of commit and snapshot handshakes
// ============================================================================

module mic_config (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,
  input  wire        apb_reset_n,
  input  wire        commit_request,
  input  wire        snapshot_request,
  input  wire [35:0] staging_threshold,
  input  wire [47:0] staging_level,
  input  wire [11:0] staging_gain_value,
  input  wire [11:0] staging_gain_rate,
  input  wire        staging_enable,
  input  wire        staging_hold,
  input  wire        window_boundary,
  input  wire        level3_loaded,
  input  wire [63:0] est_all,
  output reg         commit_ack,
  output reg         snapshot_ack,
  output reg  [63:0] snapshot,
  output reg  [35:0] cfg_threshold,
  output reg  [47:0] cfg_level,
  output reg  [11:0] cfg_gain_value,
  output reg  [11:0] cfg_gain_rate,
  output reg         cfg_enable,
  output reg         cfg_hold,
  output reg         cfg_change
);

  localparam [35:0] DEFAULT_THRESHOLD  = {12'h400, 12'h000, 12'hC00};
  localparam [47:0] DEFAULT_LEVEL      = {12'h600, 12'h200, 12'hE00, 12'hA00};
  localparam [11:0] DEFAULT_GAIN_VALUE = 12'h400;
  localparam [11:0] DEFAULT_GAIN_RATE  = 12'h040;
  localparam [5:0]  ACK_DELAY          = 6'd48;

  wire commit_sync;
  wire snapshot_sync;
  wire apb_running;
  wire active;
  wire load_next;
  wire apply;
  wire take_snapshot;
  wire next_clk;
  wire shadow_clk;
  wire snapshot_clk;

  reg        commit_seen;
  reg        commit_pending;
  reg  [5:0] ack_count;
  reg  [35:0] next_threshold;
  reg  [47:0] next_level;
  reg  [11:0] next_gain_value;
  reg  [11:0] next_gain_rate;
  reg         next_enable;
  reg         next_hold;

  // Crossings from the APB block
  mic_sync u_sync_commit (
    .clk      (clk),
    .data_in  (commit_request),
    .data_out (commit_sync)
  );

  mic_sync u_sync_snapshot (
    .clk      (clk),
    .data_in  (snapshot_request),
    .data_out (snapshot_sync)
  );

  mic_sync u_sync_apb_reset (
    .clk      (clk),
    .data_in  (apb_reset_n),
    .data_out (apb_running)
  );

  // Both handshakes idle while either reset is seen
  assign active        = reset_n & apb_running;
  assign load_next     = active & (commit_sync ^ commit_seen);
  assign apply         = active & commit_pending & window_boundary;
  assign take_snapshot = active & (snapshot_sync ^ snapshot_ack) & level3_loaded;

  // Commit handshake
  always @(posedge clk) begin
    if (!active) begin
      commit_seen    <= 1'b0;
      commit_pending <= 1'b0;
    end else if (load_next) begin
      commit_seen    <= commit_sync;
      commit_pending <= 1'b1;
    end else if (apply) begin
      commit_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!active) begin
      ack_count <= 6'd0;
    end else if (apply) begin
      ack_count <= ACK_DELAY;
    end else if (ack_count != 6'd0) begin
      ack_count <= ack_count - 6'd1;
    end
  end

  // Acknowledge 48 edges after the apply edge
  always @(posedge clk) begin
    if (!active) begin
      commit_ack <= 1'b0;
    end else if (ack_count == 6'd1) begin
      commit_ack <= commit_seen;
    end
  end

  // Next set, a qualified crossing of the staging registers. The APB bus
  // is stalled, so they hold still from the request toggle to this load.
  mic_clock_gate u_gate_next (
    .clk       (clk),
    .enable    (load_next),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always @(posedge next_clk) begin
    next_threshold  <= staging_threshold;
    next_level      <= staging_level;
    next_gain_value <= staging_gain_value;
    next_gain_rate  <= staging_gain_rate;
    next_enable     <= staging_enable;
    next_hold       <= staging_hold;
  end

  // Shadow set
  mic_clock_gate u_gate_shadow (
    .clk       (clk),
    .enable    (apply | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always @(posedge shadow_clk) begin
    if (!reset_n) begin
      cfg_threshold  <= DEFAULT_THRESHOLD;
      cfg_level      <= DEFAULT_LEVEL;
      cfg_gain_value <= DEFAULT_GAIN_VALUE;
      cfg_gain_rate  <= DEFAULT_GAIN_RATE;
      cfg_enable     <= 1'b0;
      cfg_hold       <= 1'b0;
    end else begin
      cfg_threshold  <= next_threshold;
      cfg_level      <= next_level;
      cfg_gain_value <= next_gain_value;
      cfg_gain_rate  <= next_gain_rate;
      cfg_enable     <= next_enable;
      cfg_hold       <= next_hold;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      cfg_change <= 1'b0;
    end else begin
      cfg_change <= apply;
    end
  end

  // Snapshot handshake
  always @(posedge clk) begin
    if (!active) begin
      snapshot_ack <= 1'b0;
    end else if (take_snapshot) begin
      snapshot_ack <= snapshot_sync;
    end
  end

  mic_clock_gate u_gate_snapshot (
    .clk       (clk),
    .enable    (take_snapshot),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always @(posedge snapshot_clk) begin
    snapshot <= est_all;
  end

endmodule
