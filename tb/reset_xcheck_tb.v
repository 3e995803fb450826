// ============================================================================
// reset_xcheck_tb.v  Control outputs known after each reset
// ============================================================================
`timescale 1ps/1ps

module reset_xcheck_tb;

  // Time base of the verification plan, section 1
  localparam CLK_PERIOD  = 941;
  localparam CLK_HIGH    = 471;
  localparam CLK_FIRST   = 470;
  localparam PCLK_HALF   = 5000;
  localparam PCLK_FIRST  = 250;
  localparam PCLK_PERIOD = 10000;

  // Minimum reset lengths of the design specification, section 4.3
  localparam RST_CYCLES     = 43;
  localparam PRESET_PERIODS = 3;

  // Checked span after each release
  localparam CHECK_CYCLES = 300;

  reg          clk;
  reg          pclk;
  reg          rst_n;
  reg          presetn;
  reg          checking;
  integer      unknown_count;
  integer      check_count;
  integer      edge_index;
  integer      unknown_at_start;

  wire [767:0] fec_data;
  wire [127:0] fec_dec;
  wire         fec_valid;
  wire [31:0]  prdata;
  wire         pready;
  wire         pslverr;
  wire [39:0]  scan_out;

  tucana_mic dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .eq_data   (768'd0),
    .eq_valid  (1'b0),
    .fec_data  (fec_data),
    .fec_dec   (fec_dec),
    .fec_valid (fec_valid),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .paddr     (12'd0),
    .pwdata    (32'd0),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (1'b0),
    .scan_in   (40'd0),
    .scan_out  (scan_out)
  );

  // Tile control outputs
  wire [7:0] tile_out_valid = {
    dut.u_tile7.out_valid, dut.u_tile6.out_valid, dut.u_tile5.out_valid, dut.u_tile4.out_valid,
    dut.u_tile3.out_valid, dut.u_tile2.out_valid, dut.u_tile1.out_valid, dut.u_tile0.out_valid
  };
  wire [7:0] tile_acc_valid = {
    dut.u_tile7.acc_valid, dut.u_tile6.acc_valid, dut.u_tile5.acc_valid, dut.u_tile4.acc_valid,
    dut.u_tile3.acc_valid, dut.u_tile2.acc_valid, dut.u_tile1.acc_valid, dut.u_tile0.acc_valid
  };

  // Clocks
  initial begin
    clk = 1'b0;
    #CLK_FIRST;
    forever begin
      clk = 1'b1;
      #CLK_HIGH;
      clk = 1'b0;
      #(CLK_PERIOD - CLK_HIGH);
    end
  end

  initial begin
    pclk = 1'b1;
    #PCLK_FIRST;
    forever begin
      pclk = 1'b0;
      #PCLK_HALF;
      pclk = 1'b1;
      #PCLK_HALF;
    end
  end

  // Unknown or floating bits of one output
  task check_output;
    input [8*16-1:0] name;
    input            known;
    begin
      check_count = check_count + 1;
      if (!known) begin
        unknown_count = unknown_count + 1;
        if (unknown_count <= 20) begin
          $display("XCHECK FAIL %0t %0s unknown", $time, name);
        end
      end
    end
  endtask

  task check_outputs;
    begin
      check_output("fec_valid", ^fec_valid !== 1'bx);
      check_output("pready", ^pready !== 1'bx);
      check_output("pslverr", ^pslverr !== 1'bx);
      check_output("prdata", ^prdata !== 1'bx);
      check_output("tile out_valid", ^tile_out_valid !== 1'bx);
      check_output("tile acc_valid", ^tile_acc_valid !== 1'bx);
    end
  endtask

  // Outputs just before every edge of either clock in a checked span
  always @(posedge clk) begin
    if (checking) begin
      check_outputs;
    end
  end

  always @(posedge pclk) begin
    if (checking) begin
      check_outputs;
    end
  end

  // Waits for the drive instant of clk edge n or pclk edge n
  task wait_clk_drive;
    input integer edge_number;
    begin
      #(edge_number * CLK_PERIOD - $time);
    end
  endtask

  task wait_pclk_drive;
    input integer edge_number;
    begin
      #(PCLK_FIRST + edge_number * PCLK_PERIOD - $time);
    end
  endtask

  task check_span;
    input [8*24-1:0] name;
    begin
      $display("XCHECK FROM %0t after %0s", $time, name);
      checking = 1'b1;
      #(CHECK_CYCLES * CLK_PERIOD);
      checking = 1'b0;
    end
  endtask

  initial begin
    rst_n         = 1'b1;
    presetn       = 1'b1;
    checking      = 1'b0;
    unknown_count = 0;
    check_count   = 0;

    // Both resets from the unknown start, clocks running
    wait_pclk_drive(2);
    unknown_at_start = (^fec_valid === 1'bx) + (^pready === 1'bx) + (^pslverr === 1'bx);
    unknown_at_start = unknown_at_start + (^prdata === 1'bx) + (^tile_out_valid === 1'bx);
    unknown_at_start = unknown_at_start + (^tile_acc_valid === 1'bx);
    $display("XCHECK START %0d of 6 outputs unknown before the first reset", unknown_at_start);
    presetn = 1'b0;
    edge_index = ($time + CLK_PERIOD - 1) / CLK_PERIOD;
    wait_clk_drive(edge_index);
    rst_n = 1'b0;
    wait_pclk_drive(2 + PRESET_PERIODS);
    presetn = 1'b1;
    wait_clk_drive(edge_index + RST_CYCLES);
    rst_n = 1'b1;
    check_span("both resets");

    // Core reset alone
    edge_index = ($time + CLK_PERIOD - 1) / CLK_PERIOD;
    wait_clk_drive(edge_index);
    rst_n = 1'b0;
    wait_clk_drive(edge_index + RST_CYCLES);
    rst_n = 1'b1;
    check_span("rst_n alone");

    // APB reset alone
    edge_index = ($time + PCLK_PERIOD - 1) / PCLK_PERIOD;
    wait_pclk_drive(edge_index);
    presetn = 1'b0;
    wait_pclk_drive(edge_index + PRESET_PERIODS);
    presetn = 1'b1;
    check_span("presetn alone");

    $display("XCHECK %0d checks, %0d unknown", check_count, unknown_count);
    if (unknown_count == 0 && check_count > 0) begin
      $display("XCHECK OUTPUTS PASS");
    end else begin
      $display("XCHECK OUTPUTS FAIL");
    end
    $finish;
  end

endmodule
