// ============================================================================
// mic_apb.v  APB register block and handshake requests
// ============================================================================

module mic_apb (
  input  wire        pclk,
  input  wire        presetn,
  input  wire        scan_en,
  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  input  wire [11:0] paddr,
  input  wire [31:0] pwdata,
  output reg  [31:0] prdata,
  output reg         pready,
  output reg         pslverr,
  input  wire        core_reset_sync_n,
  input  wire        commit_ack,
  input  wire        snapshot_ack,
  input  wire [63:0] snapshot,
  output wire        apb_reset_n,
  output reg         commit_request,
  output reg         snapshot_request,
  output wire [35:0] staging_threshold,
  output wire [47:0] staging_level,
  output wire [11:0] staging_gain_value,
  output wire [11:0] staging_gain_rate,
  output wire        staging_enable,
  output wire        staging_hold
);

  // Register word addresses
  localparam [9:0] ADDRESS_ENABLE     = 10'd0;
  localparam [9:0] ADDRESS_THRESHOLD0 = 10'd1;
  localparam [9:0] ADDRESS_THRESHOLD1 = 10'd2;
  localparam [9:0] ADDRESS_THRESHOLD2 = 10'd3;
  localparam [9:0] ADDRESS_LEVEL0     = 10'd4;
  localparam [9:0] ADDRESS_LEVEL1     = 10'd5;
  localparam [9:0] ADDRESS_LEVEL2     = 10'd6;
  localparam [9:0] ADDRESS_LEVEL3     = 10'd7;
  localparam [9:0] ADDRESS_GAIN_VALUE = 10'd8;
  localparam [9:0] ADDRESS_GAIN_RATE  = 10'd9;
  localparam [9:0] ADDRESS_COMMIT     = 10'd10;
  localparam [9:0] ADDRESS_SNAPSHOT   = 10'd11;
  localparam [9:0] ADDRESS_STATUS     = 10'd12;
  localparam [9:0] ADDRESS_HOLD       = 10'd13;
  localparam [9:0] ADDRESS_ESTIMATE0  = 10'd16;
  localparam [9:0] ADDRESS_ESTIMATE1  = 10'd17;
  localparam [9:0] ADDRESS_ESTIMATE2  = 10'd18;
  localparam [9:0] ADDRESS_ESTIMATE3  = 10'd19;

  // Reset values
  localparam [11:0] RESET_THRESHOLD0 = 12'hC00;
  localparam [11:0] RESET_THRESHOLD1 = 12'h000;
  localparam [11:0] RESET_THRESHOLD2 = 12'h400;
  localparam [11:0] RESET_LEVEL0     = 12'hA00;
  localparam [11:0] RESET_LEVEL1     = 12'hE00;
  localparam [11:0] RESET_LEVEL2     = 12'h200;
  localparam [11:0] RESET_LEVEL3     = 12'h600;
  localparam [11:0] RESET_GAIN_VALUE = 12'h400;
  localparam [11:0] RESET_GAIN_RATE  = 12'h040;

  wire [9:0]  word_address;
  wire        core_running;
  wire        commit_ack_sync;
  wire        snapshot_ack_sync;
  wire        idle;
  wire        decode;
  wire        complete;
  wire        staging_hit;
  wire        commit_hit;
  wire        snapshot_hit;
  wire        status_hit;
  wire        hold_hit;
  wire        estimate_hit;
  wire        handshake_write;
  wire        access_error;
  wire        staging_write;
  wire        hold_write;
  wire        commit_done;
  wire        snapshot_done;
  wire        load_estimate;
  wire        prdata_clk;
  wire        estimate_clk;
  wire        hold_clk;
  wire [9:0]  staging_clk;
  reg  [31:0] read_data;

  reg         commit_wait;
  reg         snapshot_wait;
  reg         enable_register;
  reg         hold_register;
  reg  [11:0] threshold0;
  reg  [11:0] threshold1;
  reg  [11:0] threshold2;
  reg  [11:0] level0;
  reg  [11:0] level1;
  reg  [11:0] level2;
  reg  [11:0] level3;
  reg  [11:0] gain_value;
  reg  [11:0] gain_rate;
  reg  [15:0] estimate0;
  reg  [15:0] estimate1;
  reg  [15:0] estimate2;
  reg  [15:0] estimate3;

  // Reset synchronizer and crossings from the core
  mic_reset_sync u_reset_sync (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .reset_out_n (apb_reset_n)
  );

  mic_sync u_sync_core_reset (
    .clk      (pclk),
    .data_in  (core_reset_sync_n),
    .data_out (core_running)
  );

  mic_sync u_sync_commit_ack (
    .clk      (pclk),
    .data_in  (commit_ack),
    .data_out (commit_ack_sync)
  );

  mic_sync u_sync_snapshot_ack (
    .clk      (pclk),
    .data_in  (snapshot_ack),
    .data_out (snapshot_ack_sync)
  );

  // Decode
  assign word_address    = paddr[11:2];
  assign idle            = ~pready & ~commit_wait & ~snapshot_wait;
  assign decode          = apb_reset_n & psel & idle;
  assign complete        = psel & penable & pready;
  assign staging_hit     = (word_address <= ADDRESS_GAIN_RATE);
  assign commit_hit      = (word_address == ADDRESS_COMMIT);
  assign snapshot_hit    = (word_address == ADDRESS_SNAPSHOT);
  assign status_hit      = (word_address == ADDRESS_STATUS);
  assign hold_hit        = (word_address == ADDRESS_HOLD);
  assign estimate_hit    = (word_address[9:2] == ADDRESS_ESTIMATE0[9:2]);
  assign handshake_write = pwrite & (commit_hit | snapshot_hit);
  assign access_error    = ~(staging_hit | hold_hit | commit_hit | snapshot_hit | status_hit | estimate_hit)
                         | (pwrite & (status_hit | estimate_hit));
  assign staging_write   = decode & pwrite & staging_hit;
  assign hold_write      = decode & pwrite & hold_hit;

  // Handshake completion, a core reset taking precedence
  assign commit_done     = commit_wait & core_running & (commit_ack_sync == commit_request);
  assign snapshot_done   = snapshot_wait & core_running & (snapshot_ack_sync == snapshot_request);
  assign load_estimate   = snapshot_done;

  // Read data
  always @(*) begin
    case (word_address)
      ADDRESS_ENABLE:     read_data = {31'd0, enable_register};
      ADDRESS_THRESHOLD0: read_data = {20'd0, threshold0};
      ADDRESS_THRESHOLD1: read_data = {20'd0, threshold1};
      ADDRESS_THRESHOLD2: read_data = {20'd0, threshold2};
      ADDRESS_LEVEL0:     read_data = {20'd0, level0};
      ADDRESS_LEVEL1:     read_data = {20'd0, level1};
      ADDRESS_LEVEL2:     read_data = {20'd0, level2};
      ADDRESS_LEVEL3:     read_data = {20'd0, level3};
      ADDRESS_GAIN_VALUE: read_data = {20'd0, gain_value};
      ADDRESS_GAIN_RATE:  read_data = {20'd0, gain_rate};
      ADDRESS_STATUS:     read_data = {31'd0, ~core_running};
      ADDRESS_HOLD:       read_data = {31'd0, hold_register};
      ADDRESS_ESTIMATE0:  read_data = {16'd0, estimate0};
      ADDRESS_ESTIMATE1:  read_data = {16'd0, estimate1};
      ADDRESS_ESTIMATE2:  read_data = {16'd0, estimate2};
      ADDRESS_ESTIMATE3:  read_data = {16'd0, estimate3};
      default:            read_data = 32'd0;
    endcase
  end

  // Response
  always @(posedge pclk) begin
    if (!apb_reset_n) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else if (complete) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else if (decode & handshake_write) begin
      pready  <= ~core_running;
      pslverr <= ~core_running;
    end else if (decode) begin
      pready  <= 1'b1;
      pslverr <= access_error;
    end else if ((commit_wait | snapshot_wait) & ~core_running) begin
      pready  <= 1'b1;
      pslverr <= 1'b1;
    end else if (commit_done | snapshot_done) begin
      pready  <= 1'b1;
      pslverr <= 1'b0;
    end
  end

  mic_clock_gate u_gate_prdata (
    .clk       (pclk),
    .enable    (decode | complete | ~apb_reset_n),
    .scan_en   (scan_en),
    .gated_clk (prdata_clk)
  );

  always @(posedge prdata_clk) begin
    if (!apb_reset_n) begin
      prdata <= 32'd0;
    end else if (decode & ~pwrite & ~access_error) begin
      prdata <= read_data;
    end else begin
      prdata <= 32'd0;
    end
  end

  // Waits
  always @(posedge pclk) begin
    if (!apb_reset_n) begin
      commit_wait   <= 1'b0;
      snapshot_wait <= 1'b0;
    end else if (decode & handshake_write) begin
      commit_wait   <= core_running & commit_hit;
      snapshot_wait <= core_running & snapshot_hit;
    end else if (~core_running | commit_done | snapshot_done) begin
      commit_wait   <= 1'b0;
      snapshot_wait <= 1'b0;
    end
  end

  // Request toggles, idle while either reset is seen
  always @(posedge pclk) begin
    if (!apb_reset_n || !core_running) begin
      commit_request   <= 1'b0;
      snapshot_request <= 1'b0;
    end else if (decode & handshake_write) begin
      commit_request   <= commit_request ^ commit_hit;
      snapshot_request <= snapshot_request ^ snapshot_hit;
    end
  end

  // Staging registers
  mic_clock_gate u_gate_enable (
    .clk       (pclk),
    .enable    (~apb_reset_n | (staging_write & (word_address == ADDRESS_ENABLE))),
    .scan_en   (scan_en),
    .gated_clk (staging_clk[0])
  );

  mic_clock_gate u_gate_threshold0 (
    .clk       (pclk),
    .enable    (~apb_reset_n | (staging_write & (word_address == ADDRESS_THRESHOLD0))),
    .scan_en   (scan_en),
    .gated_clk (staging_clk[1])
  );

  mic_clock_gate u_gate_threshold1 (
    .clk       (pclk),
    .enable    (~apb_reset_n | (staging_write & (word_address == ADDRESS_THRESHOLD1))),
    .scan_en   (scan_en),
    .gated_clk (staging_clk[2])
  );

  mic_clock_gate u_gate_threshold2 (
    .clk       (pclk),
    .enable    (~apb_reset_n | (staging_write & (word_address == ADDRESS_THRESHOLD2))),
    .scan_en   (scan_en),
    .gated_clk (staging_clk[3])
  );

  mic_clock_gate u_gate_level0 (
    .clk       (pclk),
    .enable    (~apb_reset_n | (staging_write & (word_address == ADDRESS_LEVEL0))),
    .scan_en   (scan_en),
    .gated_clk (staging_clk[4])
  );

  mic_clock_gate u_gate_level1 (
    .clk       (pclk),
    .enable    (~apb_reset_n | (staging_write & (word_address == ADDRESS_LEVEL1))),
    .scan_en   (scan_en),
    .gated_clk (staging_clk[5])
  );

  mic_clock_gate u_gate_level2 (
    .clk       (pclk),
    .enable    (~apb_reset_n | (staging_write & (word_address == ADDRESS_LEVEL2))),
    .scan_en   (scan_en),
    .gated_clk (staging_clk[6])
  );

  mic_clock_gate u_gate_level3 (
    .clk       (pclk),
    .enable    (~apb_reset_n | (staging_write & (word_address == ADDRESS_LEVEL3))),
    .scan_en   (scan_en),
    .gated_clk (staging_clk[7])
  );

  mic_clock_gate u_gate_gain_value (
    .clk       (pclk),
    .enable    (~apb_reset_n | (staging_write & (word_address == ADDRESS_GAIN_VALUE))),
    .scan_en   (scan_en),
    .gated_clk (staging_clk[8])
  );

  mic_clock_gate u_gate_gain_rate (
    .clk       (pclk),
    .enable    (~apb_reset_n | (staging_write & (word_address == ADDRESS_GAIN_RATE))),
    .scan_en   (scan_en),
    .gated_clk (staging_clk[9])
  );

  always @(posedge staging_clk[0]) begin
    if (!apb_reset_n) begin
      enable_register <= 1'b0;
    end else begin
      enable_register <= pwdata[0];
    end
  end

  always @(posedge staging_clk[1]) begin
    if (!apb_reset_n) begin
      threshold0 <= RESET_THRESHOLD0;
    end else begin
      threshold0 <= pwdata[11:0];
    end
  end

  always @(posedge staging_clk[2]) begin
    if (!apb_reset_n) begin
      threshold1 <= RESET_THRESHOLD1;
    end else begin
      threshold1 <= pwdata[11:0];
    end
  end

  always @(posedge staging_clk[3]) begin
    if (!apb_reset_n) begin
      threshold2 <= RESET_THRESHOLD2;
    end else begin
      threshold2 <= pwdata[11:0];
    end
  end

  always @(posedge staging_clk[4]) begin
    if (!apb_reset_n) begin
      level0 <= RESET_LEVEL0;
    end else begin
      level0 <= pwdata[11:0];
    end
  end

  always @(posedge staging_clk[5]) begin
    if (!apb_reset_n) begin
      level1 <= RESET_LEVEL1;
    end else begin
      level1 <= pwdata[11:0];
    end
  end

  always @(posedge staging_clk[6]) begin
    if (!apb_reset_n) begin
      level2 <= RESET_LEVEL2;
    end else begin
      level2 <= pwdata[11:0];
    end
  end

  always @(posedge staging_clk[7]) begin
    if (!apb_reset_n) begin
      level3 <= RESET_LEVEL3;
    end else begin
      level3 <= pwdata[11:0];
    end
  end

  always @(posedge staging_clk[8]) begin
    if (!apb_reset_n) begin
      gain_value <= RESET_GAIN_VALUE;
    end else begin
      gain_value <= pwdata[11:0];
    end
  end

  always @(posedge staging_clk[9]) begin
    if (!apb_reset_n) begin
      gain_rate <= RESET_GAIN_RATE;
    end else begin
      gain_rate <= pwdata[11:0];
    end
  end

  assign staging_enable     = enable_register;
  assign staging_hold       = hold_register;
  assign staging_threshold  = {threshold2, threshold1, threshold0};
  assign staging_level      = {level3, level2, level1, level0};
  assign staging_gain_value = gain_value;
  assign staging_gain_rate  = gain_rate;

  // HOLD, a staging register at an offset of its own
  mic_clock_gate u_gate_hold (
    .clk       (pclk),
    .enable    (~apb_reset_n | hold_write),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always @(posedge hold_clk) begin
    if (!apb_reset_n) begin
      hold_register <= 1'b0;
    end else begin
      hold_register <= pwdata[0];
    end
  end

  // ESTIMATE copy, a qualified crossing of the core's snapshot register
  mic_clock_gate u_gate_estimate (
    .clk       (pclk),
    .enable    (~apb_reset_n | load_estimate),
    .scan_en   (scan_en),
    .gated_clk (estimate_clk)
  );

  always @(posedge estimate_clk) begin
    if (!apb_reset_n) begin
      estimate0 <= 16'd0;
      estimate1 <= 16'd0;
      estimate2 <= 16'd0;
      estimate3 <= 16'd0;
    end else begin
      estimate0 <= snapshot[15:0];
      estimate1 <= snapshot[31:16];
      estimate2 <= snapshot[47:32];
      estimate3 <= snapshot[63:48];
    end
  end

endmodule
