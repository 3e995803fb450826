// ============================================================================
// mic_kalman.v  Mean error and steady-state Kalman update by level
// ============================================================================

module mic_kalman (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [22:0] in_sum,
  input  wire [10:0] in_count,
  input  wire        in_valid,
  input  wire [1:0]  in_level,
  input  wire        window_boundary,
  input  wire [11:0] set_gain_value,
  input  wire [11:0] set_gain_rate,
  input  wire        set_enable,
  input  wire        set_hold,
  output wire [15:0] est_value,
  output wire [1:0]  est_level,
  output wire        est_valid,
  output wire [63:0] est_all,
  output wire        level3_loaded
);

  genvar l;

  // ==========================================================================
  // Gains, enable and hold
  // ==========================================================================

  // The pending copy takes the set that sliced the window ending at this
  // boundary, and the active copy takes it when that window's level 0 enters.
  // During reset both load the default set from the shadow.
  wire pending_load = window_boundary | ~rst_n;
  wire active_load  = (in_valid & (in_level == 2'd0)) | ~rst_n;
  wire pending_clk;
  wire active_clk;

  mic_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (pending_load),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  mic_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (active_load),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  reg [11:0] pending_gain_value_q;
  reg [11:0] pending_gain_rate_q;
  reg        pending_enable_q;
  reg        pending_hold_q;
  reg [11:0] active_gain_value_q;
  reg [11:0] active_gain_rate_q;
  reg        active_enable_q;
  reg        active_hold_q;

  always @(posedge pending_clk) begin
    pending_gain_value_q <= set_gain_value;
    pending_gain_rate_q  <= set_gain_rate;
    pending_enable_q     <= set_enable;
    pending_hold_q       <= set_hold;
  end

  always @(posedge active_clk) begin
    active_gain_value_q <= pending_gain_value_q;
    active_gain_rate_q  <= pending_gain_rate_q;
    active_enable_q     <= pending_enable_q;
    active_hold_q       <= pending_hold_q;
  end

  // ==========================================================================
  // Valid and level pipeline
  // ==========================================================================

  reg       prep_valid_q;
  reg       divide1_valid_q;
  reg       divide2_valid_q;
  reg       divide3_valid_q;
  reg       divide4_valid_q;
  reg       innovate_valid_q;
  reg       partial_valid_q;
  reg       product_valid_q;
  reg       est_valid_q;
  reg       level3_loaded_q;
  reg [1:0] prep_level_q;
  reg [1:0] divide1_level_q;
  reg [1:0] divide2_level_q;
  reg [1:0] divide3_level_q;
  reg [1:0] divide4_level_q;
  reg [1:0] innovate_level_q;
  reg [1:0] partial_level_q;
  reg [1:0] product_level_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      prep_valid_q     <= 1'b0;
      divide1_valid_q  <= 1'b0;
      divide2_valid_q  <= 1'b0;
      divide3_valid_q  <= 1'b0;
      divide4_valid_q  <= 1'b0;
      innovate_valid_q <= 1'b0;
      partial_valid_q  <= 1'b0;
      product_valid_q  <= 1'b0;
      est_valid_q      <= 1'b0;
      level3_loaded_q  <= 1'b0;
    end else begin
      prep_valid_q     <= in_valid;
      divide1_valid_q  <= prep_valid_q;
      divide2_valid_q  <= divide1_valid_q;
      divide3_valid_q  <= divide2_valid_q;
      divide4_valid_q  <= divide3_valid_q;
      innovate_valid_q <= divide4_valid_q;
      partial_valid_q  <= innovate_valid_q;
      product_valid_q  <= partial_valid_q;
      est_valid_q      <= product_valid_q;
      level3_loaded_q  <= product_valid_q & (product_level_q == 2'd3);
    end
  end

  always @(posedge clk) begin
    prep_level_q     <= in_level;
    divide1_level_q  <= prep_level_q;
    divide2_level_q  <= divide1_level_q;
    divide3_level_q  <= divide2_level_q;
    divide4_level_q  <= divide3_level_q;
    innovate_level_q <= divide4_level_q;
    partial_level_q  <= innovate_level_q;
    product_level_q  <= partial_level_q;
  end

  // ==========================================================================
  // Stage clock gates
  // ==========================================================================

  wire prep_clk;
  wire divide1_clk;
  wire divide2_clk;
  wire divide3_clk;
  wire divide4_clk;
  wire innovate_clk;
  wire partial_clk;
  wire product_clk;
  wire est_clk;

  mic_clock_gate u_prep_gate (
    .clk       (clk),
    .enable    (in_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (prep_clk)
  );

  mic_clock_gate u_divide1_gate (
    .clk       (clk),
    .enable    (prep_valid_q | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (divide1_clk)
  );

  mic_clock_gate u_divide2_gate (
    .clk       (clk),
    .enable    (divide1_valid_q | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (divide2_clk)
  );

  mic_clock_gate u_divide3_gate (
    .clk       (clk),
    .enable    (divide2_valid_q | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (divide3_clk)
  );

  mic_clock_gate u_divide4_gate (
    .clk       (clk),
    .enable    (divide3_valid_q | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (divide4_clk)
  );

  mic_clock_gate u_innovate_gate (
    .clk       (clk),
    .enable    (divide4_valid_q | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (innovate_clk)
  );

  mic_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (innovate_valid_q | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  mic_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (partial_valid_q | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  mic_clock_gate u_est_gate (
    .clk       (clk),
    .enable    (product_valid_q | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (est_clk)
  );

  // ==========================================================================
  // Division setup
  // ==========================================================================

  // floor((32S + N) / 2N) is floor(h / N) with h = 16S + floor(N / 2). A
  // negative h divides as ~h, which is not negative, and the quotient is
  // inverted back afterwards.
  wire [27:0] numerator = {in_sum[22], in_sum, 4'd0} + {18'd0, in_count[10:1]};
  wire        negative  = numerator[27];
  wire [26:0] dividend  = numerator[26:0] ^ {27{negative}};

  // Quotient of 2^15 or more saturates the mean
  wire overflow = dividend[26:15] >= {1'b0, in_count};

  reg [9:0]  prep_remainder_q;
  reg [14:0] prep_bits_q;
  reg [10:0] prep_count_q;
  reg [11:0] prep_triple_q;
  reg        prep_negative_q;
  reg        prep_overflow_q;
  reg        prep_empty_q;

  always @(posedge prep_clk) begin
    prep_remainder_q <= dividend[24:15];
    prep_bits_q      <= dividend[14:0];
    prep_count_q     <= in_count;
    prep_triple_q    <= {in_count, 1'b0} + {1'b0, in_count};
    prep_negative_q  <= negative;
    prep_overflow_q  <= overflow;
    prep_empty_q     <= (in_count == 11'd0);
  end

  // ==========================================================================
  // Division, quotient bits 14 to 0
  // ==========================================================================

  // Each bits register shifts dividend bits out at the top and quotient bits
  // in at the bottom.
  wire [9:0] divide1_remainder;
  wire [3:0] divide1_quotient;
  wire [9:0] divide2_remainder;
  wire [3:0] divide2_quotient;
  wire [9:0] divide3_remainder;
  wire [3:0] divide3_quotient;
  wire [9:0] divide4_remainder;
  wire [2:0] divide4_quotient;

  mic_kalman_divide #(
    .STEPS (4)
  ) u_divide1 (
    .remainder_in   (prep_remainder_q),
    .dividend       (prep_bits_q[14:11]),
    .divisor        (prep_count_q),
    .divisor_triple (prep_triple_q),
    .remainder_out  (divide1_remainder),
    .quotient       (divide1_quotient)
  );

  reg [9:0]  divide1_remainder_q;
  reg [14:0] divide1_bits_q;
  reg [10:0] divide1_count_q;
  reg [11:0] divide1_triple_q;
  reg        divide1_negative_q;
  reg        divide1_overflow_q;
  reg        divide1_empty_q;

  always @(posedge divide1_clk) begin
    divide1_remainder_q <= divide1_remainder;
    divide1_bits_q      <= {prep_bits_q[10:0], divide1_quotient};
    divide1_count_q     <= prep_count_q;
    divide1_triple_q    <= prep_triple_q;
    divide1_negative_q  <= prep_negative_q;
    divide1_overflow_q  <= prep_overflow_q;
    divide1_empty_q     <= prep_empty_q;
  end

  mic_kalman_divide #(
    .STEPS (4)
  ) u_divide2 (
    .remainder_in   (divide1_remainder_q),
    .dividend       (divide1_bits_q[14:11]),
    .divisor        (divide1_count_q),
    .divisor_triple (divide1_triple_q),
    .remainder_out  (divide2_remainder),
    .quotient       (divide2_quotient)
  );

  reg [9:0]  divide2_remainder_q;
  reg [14:0] divide2_bits_q;
  reg [10:0] divide2_count_q;
  reg [11:0] divide2_triple_q;
  reg        divide2_negative_q;
  reg        divide2_overflow_q;
  reg        divide2_empty_q;

  always @(posedge divide2_clk) begin
    divide2_remainder_q <= divide2_remainder;
    divide2_bits_q      <= {divide1_bits_q[10:0], divide2_quotient};
    divide2_count_q     <= divide1_count_q;
    divide2_triple_q    <= divide1_triple_q;
    divide2_negative_q  <= divide1_negative_q;
    divide2_overflow_q  <= divide1_overflow_q;
    divide2_empty_q     <= divide1_empty_q;
  end

  mic_kalman_divide #(
    .STEPS (4)
  ) u_divide3 (
    .remainder_in   (divide2_remainder_q),
    .dividend       (divide2_bits_q[14:11]),
    .divisor        (divide2_count_q),
    .divisor_triple (divide2_triple_q),
    .remainder_out  (divide3_remainder),
    .quotient       (divide3_quotient)
  );

  reg [9:0]  divide3_remainder_q;
  reg [14:0] divide3_bits_q;
  reg [10:0] divide3_count_q;
  reg [11:0] divide3_triple_q;
  reg        divide3_negative_q;
  reg        divide3_overflow_q;
  reg        divide3_empty_q;

  always @(posedge divide3_clk) begin
    divide3_remainder_q <= divide3_remainder;
    divide3_bits_q      <= {divide2_bits_q[10:0], divide3_quotient};
    divide3_count_q     <= divide2_count_q;
    divide3_triple_q    <= divide2_triple_q;
    divide3_negative_q  <= divide2_negative_q;
    divide3_overflow_q  <= divide2_overflow_q;
    divide3_empty_q     <= divide2_empty_q;
  end

  mic_kalman_divide #(
    .STEPS (3)
  ) u_divide4 (
    .remainder_in   (divide3_remainder_q),
    .dividend       (divide3_bits_q[14:12]),
    .divisor        (divide3_count_q),
    .divisor_triple (divide3_triple_q),
    .remainder_out  (divide4_remainder),
    .quotient       (divide4_quotient)
  );

  reg [14:0] divide4_quotient_q;
  reg        divide4_negative_q;
  reg        divide4_overflow_q;
  reg        divide4_empty_q;

  always @(posedge divide4_clk) begin
    divide4_quotient_q <= {divide3_bits_q[11:0], divide4_quotient};
    divide4_negative_q <= divide3_negative_q;
    divide4_overflow_q <= divide3_overflow_q;
    divide4_empty_q    <= divide3_empty_q;
  end

  // ==========================================================================
  // Value and rate of each level
  // ==========================================================================

  wire [63:0] value_all;
  wire [63:0] rate_all;
  wire [15:0] new_value;
  wire [15:0] new_rate;
  wire        state_write;

  generate
    for (l = 0; l < 4; l = l + 1) begin : g_level
      wire level_clk;

      mic_clock_gate u_level_gate (
        .clk       (clk),
        .enable    ((state_write & (product_level_q == l)) | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (level_clk)
      );

      reg [15:0] value_q;
      reg [15:0] rate_q;

      always @(posedge level_clk) begin
        if (!rst_n) begin
          value_q <= 16'd0;
          rate_q  <= 16'd0;
        end else begin
          value_q <= new_value;
          rate_q  <= new_rate;
        end
      end

      assign value_all[16*l +: 16] = value_q;
      assign rate_all[16*l +: 16]  = rate_q;
    end
  endgenerate

  // ==========================================================================
  // Prediction, vp = sat16(v + ((r + 8) >>> 4))
  // ==========================================================================

  wire [15:0] predict_old_value = value_all[16*divide3_level_q +: 16];
  wire [12:0] predict_old_rate  = rate_all[16*divide3_level_q+3 +: 13];

  wire [16:0] predict_sum = {predict_old_value[15], predict_old_value}
                          + {{5{predict_old_rate[12]}}, predict_old_rate[12:1]}
                          + {16'd0, predict_old_rate[0]};

  wire predict_clip = predict_sum[16] ^ predict_sum[15];

  wire [15:0] predict = predict_clip ? {predict_sum[16], {15{~predict_sum[16]}}} : predict_sum[15:0];

  reg [15:0] divide4_predict_q;

  always @(posedge divide4_clk) begin
    divide4_predict_q <= predict;
  end

  // ==========================================================================
  // Mean and innovation, i = m - vp
  // ==========================================================================

  wire [14:0] mean_magnitude = divide4_overflow_q ? {15{~divide4_negative_q}} : (divide4_quotient_q ^ {15{divide4_negative_q}});
  wire [15:0] mean           = {divide4_negative_q, mean_magnitude};
  wire [16:0] innovation     = {mean[15], mean} - {divide4_predict_q[15], divide4_predict_q};

  reg [16:0] innovate_value_innovation_q;
  reg [16:0] innovate_rate_innovation_q;
  reg [15:0] innovate_predict_q;
  reg        innovate_empty_q;

  // One innovation copy per product, to halve the fan-out into the
  // multipliers. Each copy is a process of its own with keep, since
  // synthesis would otherwise merge the equal registers.
  (* keep *)
  always @(posedge innovate_clk) begin
    innovate_value_innovation_q <= innovation;
  end

  (* keep *)
  always @(posedge innovate_clk) begin
    innovate_rate_innovation_q <= innovation;
  end

  always @(posedge innovate_clk) begin
    innovate_predict_q <= divide4_predict_q;
    innovate_empty_q   <= divide4_empty_q;
  end

  // ==========================================================================
  // Gain products
  // ==========================================================================

  // Each gain splits into three 4-bit digits. The partial stage multiplies
  // the innovation by each digit, and the product stage adds the three.
  wire signed [20:0] digit_value0;
  wire signed [20:0] digit_value1;
  wire signed [20:0] digit_value2;
  wire signed [20:0] digit_rate0;
  wire signed [20:0] digit_rate1;
  wire signed [20:0] digit_rate2;

  mic_digit_multiplier u_value_digit0 (
    .digit      (active_gain_value_q[3:0]),
    .innovation (innovate_value_innovation_q),
    .product    (digit_value0)
  );

  mic_digit_multiplier u_value_digit1 (
    .digit      (active_gain_value_q[7:4]),
    .innovation (innovate_value_innovation_q),
    .product    (digit_value1)
  );

  mic_digit_multiplier u_value_digit2 (
    .digit      (active_gain_value_q[11:8]),
    .innovation (innovate_value_innovation_q),
    .product    (digit_value2)
  );

  mic_digit_multiplier u_rate_digit0 (
    .digit      (active_gain_rate_q[3:0]),
    .innovation (innovate_rate_innovation_q),
    .product    (digit_rate0)
  );

  mic_digit_multiplier u_rate_digit1 (
    .digit      (active_gain_rate_q[7:4]),
    .innovation (innovate_rate_innovation_q),
    .product    (digit_rate1)
  );

  mic_digit_multiplier u_rate_digit2 (
    .digit      (active_gain_rate_q[11:8]),
    .innovation (innovate_rate_innovation_q),
    .product    (digit_rate2)
  );

  reg signed [20:0] partial_value0_q;
  reg signed [20:0] partial_value1_q;
  reg signed [20:0] partial_value2_q;
  reg signed [20:0] partial_rate0_q;
  reg signed [20:0] partial_rate1_q;
  reg signed [20:0] partial_rate2_q;
  reg        [15:0] partial_predict_q;
  reg               partial_empty_q;

  always @(posedge partial_clk) begin
    partial_value0_q  <= digit_value0;
    partial_value1_q  <= digit_value1;
    partial_value2_q  <= digit_value2;
    partial_rate0_q   <= digit_rate0;
    partial_rate1_q   <= digit_rate1;
    partial_rate2_q   <= digit_rate2;
    partial_predict_q <= innovate_predict_q;
    partial_empty_q   <= innovate_empty_q;
  end

  // Both products fit 29 bits
  wire signed [28:0] product_value = {{8{partial_value0_q[20]}}, partial_value0_q}
                                   + {{4{partial_value1_q[20]}}, partial_value1_q, 4'd0}
                                   + {partial_value2_q, 8'd0};
  wire signed [28:0] product_rate  = {{8{partial_rate0_q[20]}}, partial_rate0_q}
                                   + {{4{partial_rate1_q[20]}}, partial_rate1_q, 4'd0}
                                   + {partial_rate2_q, 8'd0};

  reg [27:11] product_value_q;
  reg [28:7]  product_rate_q;
  reg [15:0]  product_predict_q;
  reg         product_empty_q;

  always @(posedge product_clk) begin
    product_value_q   <= product_value[27:11];
    product_rate_q    <= product_rate[28:7];
    product_predict_q <= partial_predict_q;
    product_empty_q   <= partial_empty_q;
  end

  // ==========================================================================
  // Update, rounding and estimate
  // ==========================================================================

  wire [15:0] old_value = value_all[16*product_level_q +: 16];
  wire [15:0] old_rate  = rate_all[16*product_level_q +: 16];

  // v' = sat16(vp + ((Gv*i + 2048) >>> 12)). With Gv below 1 the sum lies
  // between vp and m, so it always fits 16 bits and the clamp is never used.
  wire [15:0] update_value = product_predict_q
                           + product_value_q[27:12]
                           + {15'd0, product_value_q[11]};

  // r' = sat16(r + ((Gr*i + 128) >>> 8))
  wire [21:0] rate_sum = {{6{old_rate[15]}}, old_rate}
                       + {product_rate_q[28], product_rate_q[28:8]}
                       + {21'd0, product_rate_q[7]};

  wire rate_clip = (rate_sum[21:15] != 7'b0000000) & (rate_sum[21:15] != 7'b1111111);

  wire [15:0] update_rate  = rate_clip ? {rate_sum[21], {15{~rate_sum[21]}}} : rate_sum[15:0];

  // Enable low clears every level, and an empty level or a hold keeps its state
  assign new_value   = active_enable_q ? update_value : 16'd0;
  assign new_rate    = active_enable_q ? update_rate : 16'd0;
  assign state_write = product_valid_q & ((~product_empty_q & ~active_hold_q) | ~active_enable_q);

  wire [15:0] estimate = state_write ? new_value : old_value;

  reg [15:0] est_value_q;
  reg [1:0]  est_level_q;

  always @(posedge est_clk) begin
    if (!rst_n) begin
      est_value_q <= 16'd0;
      est_level_q <= 2'd0;
    end else begin
      est_value_q <= estimate;
      est_level_q <= product_level_q;
    end
  end

  // Bits below the rounding bit, the value product's sign and the last
  // remainder are not needed
  wire unused_bits = &{product_value[28], product_value[10:0], product_rate[6:0], divide4_remainder};

  assign est_value     = est_value_q;
  assign est_level     = est_level_q;
  assign est_valid     = est_valid_q;
  assign est_all       = value_all;
  assign level3_loaded = level3_loaded_q;

endmodule
