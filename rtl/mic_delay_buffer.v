// ============================================================================
// mic_delay_buffer.v  Two-bank SRAM delay line of 37 cycles
// ============================================================================

module mic_delay_buffer (
  input  wire         clk,
  input  wire         reset_n,
  input  wire [767:0] word_data,
  input  wire         word_valid,
  input  wire         word_first,
  input  wire         word_change,
  input  wire [6:0]   word_index,
  output reg  [767:0] dly_data,
  output reg          dly_valid,
  output reg          dly_first,
  output reg          dly_change
);

  localparam [6:0] DELAY = 7'd37;

  wire [6:0]   read_index;
  wire         bank0_write;
  wire         bank1_write;
  wire         read_valid;
  wire         bank0_enable;
  wire         bank1_enable;
  wire [5:0]   bank0_address;
  wire [5:0]   bank1_address;
  wire [767:0] bank0_data;
  wire [767:0] bank1_data;

  reg  [38:1]  valid_line;
  reg  [38:1]  first_line;
  reg  [38:1]  change_line;
  reg  [2:0]   read_bank;
  reg  [767:0] selected_data;
  reg          selected_valid;
  reg          selected_first;
  reg          selected_change;
  reg  [767:0] distributed_data;
  reg          distributed_valid;
  reg          distributed_first;
  reg          distributed_change;

  // Flag line, stage k holding the flags of the word k cycles after ingress
  always @(posedge clk) begin
    if (!reset_n) begin
      valid_line  <= 38'd0;
      first_line  <= 38'd0;
      change_line <= 38'd0;
    end else begin
      valid_line  <= {valid_line[37:1], word_valid};
      first_line  <= {first_line[37:1], word_first};
      change_line <= {change_line[37:1], word_change};
    end
  end

  // Bank control
  // Word index w goes to bank w[0], row w[6:1]. The other bank reads index
  // w - 37 in the same cycle, which is always of the opposite parity.
  assign read_index    = word_index - DELAY;
  assign read_valid    = valid_line[37];
  assign bank0_write   = ~word_index[0];
  assign bank1_write   = word_index[0];
  assign bank0_enable  = bank0_write ? word_valid : read_valid;
  assign bank1_enable  = bank1_write ? word_valid : read_valid;
  assign bank0_address = bank0_write ? word_index[6:1] : read_index[6:1];
  assign bank1_address = bank1_write ? word_index[6:1] : read_index[6:1];

  // Bank 0 SRAMs
  mic_sram u_bank0_col0 (
    .clk          (clk),
    .chip_enable  (bank0_enable),
    .write_enable (bank0_write),
    .address      (bank0_address),
    .write_data   (word_data[255:0]),
    .read_data    (bank0_data[255:0])
  );

  mic_sram u_bank0_col1 (
    .clk          (clk),
    .chip_enable  (bank0_enable),
    .write_enable (bank0_write),
    .address      (bank0_address),
    .write_data   (word_data[511:256]),
    .read_data    (bank0_data[511:256])
  );

  mic_sram u_bank0_col2 (
    .clk          (clk),
    .chip_enable  (bank0_enable),
    .write_enable (bank0_write),
    .address      (bank0_address),
    .write_data   (word_data[767:512]),
    .read_data    (bank0_data[767:512])
  );

  // Bank 1 SRAMs
  mic_sram u_bank1_col0 (
    .clk          (clk),
    .chip_enable  (bank1_enable),
    .write_enable (bank1_write),
    .address      (bank1_address),
    .write_data   (word_data[255:0]),
    .read_data    (bank1_data[255:0])
  );

  mic_sram u_bank1_col1 (
    .clk          (clk),
    .chip_enable  (bank1_enable),
    .write_enable (bank1_write),
    .address      (bank1_address),
    .write_data   (word_data[511:256]),
    .read_data    (bank1_data[511:256])
  );

  mic_sram u_bank1_col2 (
    .clk          (clk),
    .chip_enable  (bank1_enable),
    .write_enable (bank1_write),
    .address      (bank1_address),
    .write_data   (word_data[767:512]),
    .read_data    (bank1_data[767:512])
  );

  // Bank read last cycle, one copy per column
  // Each copy is a process of its own with keep, since synthesis would
  // otherwise merge the equal registers into one.
  genvar column;
  generate
    for (column = 0; column < 3; column = column + 1) begin : g_read_bank
      (* keep *)
      always @(posedge clk) begin
        read_bank[column] <= read_index[0];
      end
    end
  endgenerate

  // Bank select register
  always @(posedge clk) begin
    selected_data[255:0]   <= read_bank[0] ? bank1_data[255:0]   : bank0_data[255:0];
    selected_data[511:256] <= read_bank[1] ? bank1_data[511:256] : bank0_data[511:256];
    selected_data[767:512] <= read_bank[2] ? bank1_data[767:512] : bank0_data[767:512];
  end

  // Distribution register
  always @(posedge clk) begin
    distributed_data <= selected_data;
  end

  // Ingress-strip register
  always @(posedge clk) begin
    dly_data <= distributed_data;
  end

  // Flags beside the three data registers
  always @(posedge clk) begin
    if (!reset_n) begin
      selected_valid     <= 1'b0;
      selected_first     <= 1'b0;
      selected_change    <= 1'b0;
      distributed_valid  <= 1'b0;
      distributed_first  <= 1'b0;
      distributed_change <= 1'b0;
      dly_valid          <= 1'b0;
      dly_first          <= 1'b0;
      dly_change         <= 1'b0;
    end else begin
      selected_valid     <= valid_line[38];
      selected_first     <= first_line[38];
      selected_change    <= change_line[38];
      distributed_valid  <= selected_valid;
      distributed_first  <= selected_first;
      distributed_change <= selected_change;
      dly_valid          <= distributed_valid;
      dly_first          <= distributed_first;
      dly_change         <= distributed_change;
    end
  end

endmodule
