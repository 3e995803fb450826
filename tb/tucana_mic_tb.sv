`timescale 1ps/1ps
// ============================================================================
// tucana_mic_tb.sv  Self-checking top-level testbench of Tucana-MIC
// ============================================================================

module tucana_mic_tb;

  // Time base in picoseconds
  localparam integer CLK_RISE       = 470;
  localparam integer CLK_HIGH       = 471;
  localparam integer CLK_LOW        = 470;
  localparam integer CLK_PERIOD     = 941;
  localparam integer PCLK_RISE      = 5250;
  localparam integer PCLK_DRIVE     = 250;
  localparam integer PCLK_HALF      = 5000;
  localparam integer PCLK_PERIOD    = 10000;
  localparam real    PERIOD_NS      = 0.941176;
  localparam real    PERIOD_MARGIN  = 0.01;

  // Vector sizes and limits
  localparam integer STIMULUS_WORDS = 2048;
  localparam integer MAX_EDGES      = 262144;
  localparam integer MAX_LINES      = 8192;
  localparam integer MAX_ERRORS     = 10;
  localparam integer WATCHDOG_SLACK = 2000000;

  // APB line kinds
  localparam integer KIND_PRESETN   = 0;
  localparam integer KIND_WRITE     = 1;
  localparam integer KIND_READ      = 2;

  // Latency measurement by matching words
  localparam integer HISTORY        = 256;
  localparam integer TAGGED_WORDS   = 8;
  localparam integer LANE_TOLERANCE = 256;
  localparam integer MIN_WINDOW     = 256;

  // Estimate in use, counted as in the design specification, section 2
  localparam integer WINDOW_CYCLES   = 16;
  localparam integer MAX_WINDOWS     = MAX_EDGES / WINDOW_CYCLES;
  localparam integer TILES           = 8;
  localparam integer FIRST_WORD_EDGE = 5;
  localparam integer USE_TO_OUTPUT   = 5;
  localparam integer OUTPUT_SEARCH   = 128;
  localparam integer MIN_USE_WINDOWS = 64;

  // Register word addresses that the hold checks follow
  localparam [9:0]   WORD_ENABLE     = 10'd0;
  localparam [9:0]   WORD_COMMIT     = 10'd10;
  localparam [9:0]   WORD_SNAPSHOT   = 10'd11;
  localparam [9:0]   WORD_HOLD       = 10'd13;
  localparam [9:0]   WORD_ESTIMATE0  = 10'd16;

  // Applied set as the hold checks know it
  localparam integer SET_UNKNOWN     = 0;
  localparam integer SET_HELD        = 1;
  localparam integer SET_DISABLED    = 2;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  reg          clk;
  reg          rst_n;
  reg  [767:0] eq_data;
  reg          eq_valid;
  wire [767:0] fec_data;
  wire [127:0] fec_dec;
  wire         fec_valid;
  reg          pclk;
  reg          presetn;
  reg          psel;
  reg          penable;
  reg          pwrite;
  reg  [11:0]  paddr;
  reg  [31:0]  pwdata;
  wire [31:0]  prdata;
  wire         pready;
  wire         pslverr;
  reg          scan_en;
  reg  [39:0]  scan_in;
  wire [39:0]  scan_out;

  tucana_mic dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .eq_data   (eq_data),
    .eq_valid  (eq_valid),
    .fec_data  (fec_data),
    .fec_dec   (fec_dec),
    .fec_valid (fec_valid),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Vectors and run state
  // ==========================================================================

  reg [767:0] stimulus    [0:STIMULUS_WORDS-1];

  reg         core_valid  [0:MAX_EDGES-1];
  reg         core_reset  [0:MAX_EDGES-1];
  reg         core_check  [0:MAX_EDGES-1];
  reg [31:0]  core_crc    [0:MAX_EDGES-1];
  integer     core_edges;

  integer     apb_edge    [0:MAX_LINES-1];
  integer     apb_kind    [0:MAX_LINES-1];
  reg [11:0]  apb_addr    [0:MAX_LINES-1];
  reg [31:0]  apb_data    [0:MAX_LINES-1];
  integer     apb_waits   [0:MAX_LINES-1];
  reg         apb_lost    [0:MAX_LINES-1];
  integer     apb_abandon [0:MAX_LINES-1];
  reg         apb_error   [0:MAX_LINES-1];
  reg [31:0]  apb_rdata   [0:MAX_LINES-1];
  integer     apb_lines;

  // Responses of the design, for the hold checks
  reg         apb_done    [0:MAX_LINES-1];
  reg         apb_seen_error [0:MAX_LINES-1];
  reg [31:0]  apb_seen_rdata [0:MAX_LINES-1];
  integer     held_pairs_needed;
  integer     disabled_snapshots_needed;

  string      test_name;
  string      case_dir;
  real        period_ns;
  time        end_time;

  integer     crc_errors;
  integer     apb_errors;
  integer     protocol_errors;
  integer     setup_errors;
  integer     port_errors;
  integer     checked_cycles;
  integer     checked_transfers;
  reg         outputs_armed;
  reg         run_finished;
  integer     drivers_done;

  // Values for the next drive instant of each clock
  event       core_drive;
  event       apb_drive;
  event       reset_drive;
  reg         next_rst_n;
  reg         next_eq_valid;
  reg [767:0] next_eq_data;
  reg         next_presetn;
  reg         next_psel;
  reg         next_penable;
  reg         next_pwrite;
  reg [11:0]  next_paddr;
  reg [31:0]  next_pwdata;

  // Figures
  reg         output_valid  [0:MAX_EDGES-1];
  reg [767:0] input_history [0:HISTORY-1];
  integer     latency_score [0:HISTORY-1];
  integer     release_edge;
  integer     tagged_words;
  reg         measure_estimate;
  integer     window_count;
  integer     oldest_window;
  integer     measure_end;
  integer     first_output_edge [0:MAX_WINDOWS-1][0:TILES-1];
  reg         first_corrected   [0:MAX_WINDOWS-1][0:TILES-1];
  integer     tiles_unfound     [0:MAX_WINDOWS-1];
  integer     sampled_edge;
  event       outputs_sampled;
  reg [767:0] previous_output;
  reg         previous_valid;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    #(CLK_RISE);
    forever begin
      clk = 1'b1;
      #(CLK_HIGH);
      clk = 1'b0;
      #(CLK_LOW);
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_RISE);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF);
      pclk = 1'b0;
      #(PCLK_HALF);
    end
  end

  // ==========================================================================
  // Drives
  // ==========================================================================

  // A drive acts after any edge of the other clock at the same instant, as a
  // nonblocking assignment does, which Verilator gives only outside initial blocks
  always @(core_drive) begin
    rst_n    <= next_rst_n;
    eq_valid <= next_eq_valid;
    eq_data  <= next_eq_data;
  end

  always @(reset_drive) begin
    presetn <= next_presetn;
  end

  always @(apb_drive) begin
    psel    <= next_psel;
    penable <= next_penable;
    pwrite  <= next_pwrite;
    paddr   <= next_paddr;
    pwdata  <= next_pwdata;
  end

  // ==========================================================================
  // Time helpers
  // ==========================================================================

  function automatic time clk_drive_time(input integer edge_number);
    return time'(edge_number) * CLK_PERIOD;
  endfunction

  // Outputs are read one picosecond before the edge that would capture them
  function automatic time clk_sample_time(input integer edge_number);
    return time'(edge_number) * CLK_PERIOD + CLK_RISE - 1;
  endfunction

  function automatic time pclk_drive_time(input integer edge_number);
    return time'(edge_number) * PCLK_PERIOD + PCLK_DRIVE;
  endfunction

  function automatic time pclk_sample_time(input integer edge_number);
    return time'(edge_number) * PCLK_PERIOD + PCLK_RISE - 1;
  endfunction

  task automatic wait_until(input time instant);
    if (instant > $time) begin
      #(instant - $time);
    end
  endtask

  // ==========================================================================
  // Errors and the verdict
  // ==========================================================================

  function automatic integer error_count();
    return crc_errors + apb_errors + protocol_errors + setup_errors + port_errors;
  endfunction

  // The calling process, and others at the same instant, go on after $finish,
  // so nothing is printed once the verdict is out
  task automatic finish_run;
    if (run_finished) begin
      return;
    end
    run_finished = 1'b1;
    $display("checked %0d core cycles and %0d APB transfers", checked_cycles, checked_transfers);
    if (error_count() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL crc_errors=%0d apb_errors=%0d protocol_errors=%0d setup_errors=%0d port_errors=%0d",
               crc_errors, apb_errors, protocol_errors, setup_errors, port_errors);
    end
    $finish;
    wait (1'b0);
  endtask

  task automatic check_error_limit;
    if (error_count() >= MAX_ERRORS) begin
      $display("stopping after %0d errors", error_count());
      finish_run();
    end
  endtask

  task automatic setup_error(input string message);
    if (run_finished) begin
      return;
    end
    $display("ERROR setup: %s", message);
    setup_errors = setup_errors + 1;
  endtask

  task automatic protocol_error(input string message);
    if (run_finished) begin
      return;
    end
    $display("ERROR protocol at %0t ps: %s", $time, message);
    protocol_errors = protocol_errors + 1;
    check_error_limit();
  endtask

  // ==========================================================================
  // Vector reading
  // ==========================================================================

  // Blank lines and the generator's header lines carry no vector
  function automatic bit is_vector_line(input string line);
    for (int i = 0; i < line.len(); i++) begin
      byte character;
      character = line.getc(i);
      if (character == "#") begin
        return 1'b0;
      end
      if (character != " " && character != "\t" && character != "\n" && character != "\r") begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic integer hex_digits(input string line);
    integer count;
    count = 0;
    for (int i = 0; i < line.len(); i++) begin
      byte character;
      character = line.getc(i);
      if ((character >= "0" && character <= "9") ||
          (character >= "a" && character <= "f") ||
          (character >= "A" && character <= "F")) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  task automatic load_stimulus(input string path);
    integer     file;
    integer     words;
    string      line;
    reg [767:0] word;

    file = $fopen(path, "r");
    if (file == 0) begin
      setup_error({"cannot open ", path});
      return;
    end

    words = 0;
    while ($fgets(line, file) > 0) begin
      if (!is_vector_line(line)) begin
        continue;
      end
      if (hex_digits(line) != 192 || $sscanf(line, "%h", word) != 1) begin
        setup_error($sformatf("%s line %0d is not a 192-digit word", path, words + 1));
        break;
      end
      if (words < STIMULUS_WORDS) begin
        stimulus[words] = word;
      end
      words = words + 1;
    end
    $fclose(file);

    if (words != STIMULUS_WORDS) begin
      setup_error($sformatf("%s holds %0d words, not %0d", path, words, STIMULUS_WORDS));
    end
  endtask

  task automatic load_core_vectors(input string path);
    integer    file;
    string     line;
    integer    valid;
    integer    reset;
    integer    check;
    reg [31:0] crc;

    file = $fopen(path, "r");
    if (file == 0) begin
      setup_error({"cannot open ", path});
      return;
    end

    core_edges = 0;
    while ($fgets(line, file) > 0) begin
      if (!is_vector_line(line)) begin
        continue;
      end
      if ($sscanf(line, "%d %d %d %h", valid, reset, check, crc) != 4 ||
          valid < 0 || valid > 1 || reset < 0 || reset > 1 || check < 0 || check > 1) begin
        setup_error($sformatf("%s edge %0d cannot be read: %s", path, core_edges, line));
        break;
      end
      if (core_edges == MAX_EDGES) begin
        setup_error($sformatf("%s has more than %0d edges", path, MAX_EDGES));
        break;
      end
      core_valid[core_edges] = valid[0];
      core_reset[core_edges] = reset[0];
      core_check[core_edges] = check[0];
      core_crc[core_edges]   = crc;
      core_edges = core_edges + 1;
    end
    $fclose(file);

    if (core_edges == 0) begin
      setup_error({path, " holds no edge"});
    end
  endtask

  task automatic load_apb_vectors(input string path);
    integer    file;
    string     line;
    integer    edge_number;
    string     kind;
    string     waits_text;
    integer    fields;
    integer    level;
    integer    error_flag;
    reg [31:0] address;
    reg [31:0] data;
    reg [31:0] read_data;

    file = $fopen(path, "r");
    if (file == 0) begin
      setup_error({"cannot open ", path});
      return;
    end

    apb_lines = 0;
    while ($fgets(line, file) > 0) begin
      if (!is_vector_line(line)) begin
        continue;
      end
      if (apb_lines == MAX_LINES) begin
        setup_error($sformatf("%s has more than %0d lines", path, MAX_LINES));
        break;
      end

      fields = $sscanf(line, "%d %s", edge_number, kind);
      apb_edge[apb_lines]    = edge_number;
      apb_addr[apb_lines]    = 12'h000;
      apb_data[apb_lines]    = 32'h0;
      apb_waits[apb_lines]   = 0;
      apb_lost[apb_lines]    = 1'b0;
      apb_abandon[apb_lines] = 0;
      apb_error[apb_lines]   = 1'b0;
      apb_rdata[apb_lines]   = 32'h0;

      if (fields == 2 && kind == "presetn") begin
        fields = $sscanf(line, "%d %s %d", edge_number, kind, level);
        apb_kind[apb_lines] = KIND_PRESETN;
        apb_data[apb_lines] = level;
        if (fields != 3 || level < 0 || level > 1) begin
          fields = -1;
        end
      end else if (fields == 2 && (kind == "write" || kind == "read")) begin
        // $sscanf gives -1, not a count, for a line shorter than its format
        read_data = 32'h0;
        fields = $sscanf(line, "%d %s %h %h %s %d", edge_number, kind, address, data,
                         waits_text, error_flag);
        if (fields == 6 && kind == "read" && waits_text != "lost") begin
          fields = $sscanf(line, "%d %s %h %h %s %d %h", edge_number, kind, address, data,
                           waits_text, error_flag, read_data);
        end
        apb_kind[apb_lines]  = (kind == "write") ? KIND_WRITE : KIND_READ;
        apb_addr[apb_lines]  = address[11:0];
        apb_data[apb_lines]  = data;
        apb_lost[apb_lines]  = (waits_text == "lost");
        apb_waits[apb_lines] = waits_text.atoi();
        apb_error[apb_lines] = error_flag[0];
        apb_rdata[apb_lines] = read_data;
        if (fields < 6 || (kind == "read" && waits_text != "lost" && fields != 7) ||
            error_flag < 0 || error_flag > 1 ||
            (waits_text != "lost" && $sformatf("%0d", waits_text.atoi()) != waits_text)) begin
          fields = -1;
        end
      end else begin
        fields = -1;
      end

      if (fields < 0 || edge_number < 0 ||
          (apb_lines > 0 && edge_number < apb_edge[apb_lines - 1])) begin
        setup_error($sformatf("%s line cannot be read or is out of order: %s", path, line));
        break;
      end
      apb_lines = apb_lines + 1;
    end
    $fclose(file);

    check_apb_sequence(path);
  endtask

  // A lost transfer ends at the next presetn fall, and transfers never overlap
  task automatic check_apb_sequence(input string path);
    integer free_edge;
    free_edge = 0;
    for (int i = 0; i < apb_lines; i++) begin
      if (apb_kind[i] == KIND_PRESETN) begin
        continue;
      end
      if (apb_edge[i] < free_edge) begin
        setup_error($sformatf("%s transfer at edge %0d overlaps the one before", path, apb_edge[i]));
      end
      if (apb_lost[i]) begin
        apb_abandon[i] = -1;
        for (int j = i + 1; j < apb_lines && apb_abandon[i] < 0; j++) begin
          if (apb_kind[j] == KIND_PRESETN && apb_data[j] == 0) begin
            apb_abandon[i] = apb_edge[j];
          end
        end
        if (apb_abandon[i] <= apb_edge[i]) begin
          setup_error($sformatf("%s lost transfer at edge %0d has no later presetn fall", path, apb_edge[i]));
        end
        free_edge = apb_abandon[i];
      end else begin
        free_edge = apb_edge[i] + apb_waits[i] + 2;
      end
    end
  endtask

  // ==========================================================================
  // Output CRC
  // ==========================================================================

  // CRC-32 as zlib computes it, over the bytes of the word from byte 0
  function automatic [31:0] output_crc(input [903:0] word);
    reg [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < 904; i++) begin
      if (crc[0] ^ word[i]) begin
        crc = (crc >> 1) ^ 32'hEDB88320;
      end else begin
        crc = crc >> 1;
      end
    end
    return ~crc;
  endfunction

  // ==========================================================================
  // Core side
  // ==========================================================================

  task automatic run_core;
    for (int n = 0; n < core_edges; n++) begin
      wait_until(clk_drive_time(n));
      next_eq_valid = core_valid[n];
      next_rst_n    = core_reset[n];
      next_eq_data  = stimulus[n % STIMULUS_WORDS];
      -> core_drive;
      track_input(n);

      wait_until(clk_sample_time(n));
      check_outputs(n);
    end
  endtask

  task automatic check_outputs(input integer n);
    reg [903:0] word;
    reg [31:0]  actual;

    word = {7'b0, fec_valid, fec_dec, fec_data};
    if (core_check[n]) begin
      outputs_armed  = 1'b1;
      checked_cycles = checked_cycles + 1;
      actual = output_crc(word);
      if (actual !== core_crc[n] && !run_finished) begin
        $display("ERROR cycle %0d: CRC expected %08h actual %08h fec_valid %b",
                 n, core_crc[n], actual, fec_valid);
        crc_errors = crc_errors + 1;
        check_error_limit();
      end
    end

    // Interface specification: data and decisions are zero while fec_valid is low
    if (outputs_armed && fec_valid !== 1'b1 && (fec_data !== 768'b0 || fec_dec !== 128'b0)) begin
      protocol_error($sformatf("cycle %0d: fec_data or fec_dec not zero while fec_valid is low", n));
    end

    track_output(n);
    sampled_edge = n;
    -> outputs_sampled;
  endtask

  // ==========================================================================
  // APB side
  // ==========================================================================

  task automatic apb_idle;
    next_psel    = 1'b0;
    next_penable = 1'b0;
    next_pwrite  = 1'b0;
    next_paddr   = 12'h000;
    next_pwdata  = 32'h0;
    -> apb_drive;
  endtask

  task automatic run_apb_resets;
    for (int i = 0; i < apb_lines; i++) begin
      if (apb_kind[i] == KIND_PRESETN) begin
        wait_until(pclk_drive_time(apb_edge[i]));
        next_presetn = apb_data[i][0];
        -> reset_drive;
      end
    end
  endtask

  task automatic run_apb_transfers;
    for (int i = 0; i < apb_lines; i++) begin
      if (apb_kind[i] != KIND_PRESETN) begin
        apb_transfer(i);
      end
    end
  endtask

  task automatic apb_check(input integer line_index, input integer edge_number, input string what,
                           input [31:0] expected, input [31:0] actual);
    string direction;
    direction = (apb_kind[line_index] == KIND_WRITE) ? "write" : "read";
    if (actual !== expected && !run_finished) begin
      $display("ERROR APB transfer at edge %0d (%s 0x%03h): %s at edge %0d expected %0h actual %0h",
               apb_edge[line_index], direction, apb_addr[line_index], what, edge_number, expected, actual);
      apb_errors = apb_errors + 1;
      check_error_limit();
    end
  endtask

  task automatic apb_transfer(input integer line_index);
    integer setup_edge;
    integer ready_edge;

    // Setup phase
    setup_edge = apb_edge[line_index];
    wait_until(pclk_drive_time(setup_edge));
    next_psel    = 1'b1;
    next_penable = 1'b0;
    next_pwrite  = (apb_kind[line_index] == KIND_WRITE);
    next_paddr   = apb_addr[line_index];
    next_pwdata  = (apb_kind[line_index] == KIND_WRITE) ? apb_data[line_index] : 32'h0;
    -> apb_drive;

    // Access phase
    wait_until(pclk_drive_time(setup_edge + 1));
    next_penable = 1'b1;
    -> apb_drive;

    // A lost transfer waits without pready until presetn falls
    if (apb_lost[line_index]) begin
      for (int e = setup_edge + 1; e < apb_abandon[line_index]; e++) begin
        wait_until(pclk_sample_time(e));
        apb_check(line_index, e, "pready", 32'h0, {31'b0, pready});
      end
      wait_until(pclk_drive_time(apb_abandon[line_index]));
      apb_idle();
      checked_transfers = checked_transfers + 1;
      return;
    end

    // Wait states, then the response
    ready_edge = setup_edge + 1 + apb_waits[line_index];
    for (int e = setup_edge + 1; e < ready_edge; e++) begin
      wait_until(pclk_sample_time(e));
      apb_check(line_index, e, "pready", 32'h0, {31'b0, pready});
    end
    wait_until(pclk_sample_time(ready_edge));
    apb_check(line_index, ready_edge, "pready", 32'h1, {31'b0, pready});
    apb_check(line_index, ready_edge, "pslverr", {31'b0, apb_error[line_index]}, {31'b0, pslverr});
    if (apb_kind[line_index] == KIND_READ) begin
      apb_check(line_index, ready_edge, "prdata", apb_rdata[line_index], prdata);
    end
    apb_done[line_index]       = 1'b1;
    apb_seen_error[line_index] = pslverr;
    apb_seen_rdata[line_index] = prdata;
    checked_transfers = checked_transfers + 1;

    wait_until(pclk_drive_time(ready_edge + 1));
    apb_idle();
  endtask

  // Interface specification: pready only in an access phase, outputs zero without it
  task automatic watch_apb;
    reg reset_before;
    reset_before = 1'b0;
    for (int e = 0; ; e++) begin
      wait_until(pclk_sample_time(e));
      if (e >= 2) begin
        // The edge right after presetn falls may still show a response that the fall cut off
        if (pready === 1'b1 && !(psel === 1'b1 && penable === 1'b1) &&
            (presetn === 1'b1 || reset_before)) begin
          protocol_error($sformatf("pclk edge %0d: pready high outside an access phase", e));
        end
        if (pready !== 1'b1 && (prdata !== 32'h0 || pslverr !== 1'b0)) begin
          protocol_error($sformatf("pclk edge %0d: prdata or pslverr not zero while pready is low", e));
        end
      end
      reset_before = (presetn !== 1'b1);
    end
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  // Input words of the last few cycles, and the first edge after each reset
  task automatic track_input(input integer n);
    input_history[n % HISTORY] = stimulus[n % STIMULUS_WORDS];
    if (core_reset[n] && (n == 0 || !core_reset[n - 1])) begin
      release_edge = n;
      tagged_words = 0;
      for (int d = 0; d < HISTORY; d++) begin
        latency_score[d] = 0;
      end
      window_count  = 0;
      oldest_window = 0;
      measure_end   = core_edges;
    end
    if (!core_reset[n] && n > 0 && core_reset[n - 1] && measure_end > n) begin
      measure_end = n;
    end

    // A window opens with the word at its position 0
    if (core_reset[n] && n >= release_edge + FIRST_WORD_EDGE &&
        (n - release_edge - FIRST_WORD_EDGE) % WINDOW_CYCLES == 0 && window_count < MAX_WINDOWS) begin
      for (int t = 0; t < TILES; t++) begin
        first_output_edge[window_count][t] = -1;
        first_corrected[window_count][t]   = 1'b0;
      end
      tiles_unfound[window_count] = TILES;
      window_count = window_count + 1;
    end
  endtask

  function automatic integer matching_lanes(input [767:0] output_word, input [767:0] input_word);
    integer           count;
    reg signed [12:0] difference;
    count = 0;
    for (int lane = 0; lane < 64; lane++) begin
      difference = $signed(output_word[12 * lane +: 12]) - $signed(input_word[12 * lane +: 12]);
      if (difference > -LANE_TOLERANCE && difference < LANE_TOLERANCE) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  // The first words out after a reset are matched against every recent input word
  task automatic track_output(input integer n);
    output_valid[n] = (fec_valid === 1'b1);
    if (output_valid[n] && core_reset[n] && tagged_words < TAGGED_WORDS) begin
      for (int d = 1; d < HISTORY && n - d >= release_edge; d++) begin
        if (core_valid[n - d]) begin
          latency_score[d] = latency_score[d] + matching_lanes(fec_data, input_history[(n - d) % HISTORY]);
        end
      end
      tagged_words = tagged_words + 1;
    end
  endtask

  // ==========================================================================
  // Estimate in use
  // ==========================================================================

  // The design specification, section 2, puts E(k) in use for the first
  // symbol of window k in the cycle in which the tile's delayed-sample
  // register holds that symbol, 28 cycles after the window's last symbol at
  // eq_data, with the level 3 offsets ready one cycle before. The symbol
  // leaves at fec_* USE_TO_OUTPUT registers later (interpolation, subtract,
  // re-slice, tile output, output port), and its corrected value is the
  // first output that needs E(k). Sign-off's design check fails a bench
  // that reaches inside the design, so the tiles' est_* ports are not
  // watched and the use is seen at fec_*. Each tile's lanes of the first two
  // words of the window are found there, and the model's CRC of that cycle
  // holds the word to the one formed with E(k). An estimate that reaches a
  // tile later but still in time for that word gives the same outputs and
  // is not seen. Windows are counted from the reset release as section 4.2
  // states, the word of the sixth edge after the rise being position 0 of
  // window 0.
  function automatic integer window_first_edge(input integer window);
    return release_edge + FIRST_WORD_EDGE + WINDOW_CYCLES * window;
  endfunction

  function automatic bit tile_lanes_match(input [95:0] output_lanes, input [95:0] input_lanes);
    reg signed [12:0] difference;
    for (int lane = 0; lane < 8; lane++) begin
      difference = $signed(output_lanes[12 * lane +: 12]) - $signed(input_lanes[12 * lane +: 12]);
      if (difference <= -LANE_TOLERANCE || difference >= LANE_TOLERANCE) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Outputs n-1 and n against the first two words of each open window, one
  // tile's eight lanes at a time. Sixteen random PAM4 lanes match by chance
  // with a probability near 4^-16.
  function automatic void track_estimate_use(input integer n);
    integer     first;
    reg         current_valid;
    reg [767:0] first_word;
    reg [767:0] second_word;
    current_valid = (fec_valid === 1'b1);
    if (measure_estimate && previous_valid && current_valid && core_reset[n] && n - 1 < measure_end) begin
      for (int k = oldest_window; k < window_count; k++) begin
        first = window_first_edge(k);
        if (first > n - 2) begin
          break;
        end
        if (n - 1 - first > OUTPUT_SEARCH || tiles_unfound[k] == 0 ||
            !core_valid[first] || !core_valid[first + 1]) begin
          if (k == oldest_window) begin
            oldest_window = oldest_window + 1;
          end
          continue;
        end
        first_word  = input_history[first % HISTORY];
        second_word = input_history[(first + 1) % HISTORY];
        for (int t = 0; t < TILES; t++) begin
          if (first_output_edge[k][t] < 0 &&
              tile_lanes_match(previous_output[96 * t +: 96], first_word[96 * t +: 96]) &&
              tile_lanes_match(fec_data[96 * t +: 96], second_word[96 * t +: 96])) begin
            first_output_edge[k][t] = n - 1;
            first_corrected[k][t]   = (previous_output[96 * t +: 96] != first_word[96 * t +: 96]);
            tiles_unfound[k]        = tiles_unfound[k] - 1;
          end
        end
      end
    end
    previous_output = fec_data;
    previous_valid  = current_valid;
  endfunction

  // Run from the drivers' processes, the search doubled the time of every run
  always @(outputs_sampled) begin
    track_estimate_use(sampled_edge);
  end

  // Worst over every window and tile from the first window whose first word
  // shows a correction on any tile, the first that needs an estimate. Each
  // tile must show one. A window whose first words could still be on their
  // way at the end of the run is left out.
  task automatic report_estimate_use;
    integer first;
    integer first_use;
    integer last_use;
    integer latency;
    integer worst;
    integer best;
    integer counted;
    integer missing;
    integer corrected;
    reg     tile_corrected [0:TILES-1];

    first_use = -1;
    last_use  = -1;
    worst     = -1;
    best      = -1;
    counted   = 0;
    corrected = 0;
    missing   = 0;
    for (int t = 0; t < TILES; t++) begin
      tile_corrected[t] = 1'b0;
    end
    for (int k = 0; k < window_count; k++) begin
      first = window_first_edge(k);
      if (first + 1 + OUTPUT_SEARCH >= measure_end || !core_valid[first] || !core_valid[first + 1]) begin
        continue;
      end
      for (int t = 0; t < TILES; t++) begin
        if (first_use < 0 && first_output_edge[k][t] >= 0 && first_corrected[k][t]) begin
          first_use = k;
        end
      end
      for (int t = 0; t < TILES; t++) begin
        if (first_output_edge[k][t] < 0) begin
          if (missing == 0) begin
            protocol_error($sformatf("estimate in use not measured: first word of window %0d (edge %0d) not found on the lanes of tile %0d within %0d cycles",
                                     k, first, t, OUTPUT_SEARCH));
          end
          missing = missing + 1;
        end else if (first_use >= 0) begin
          if (!core_check[first_output_edge[k][t]]) begin
            protocol_error($sformatf("estimate in use not measured: edge %0d, first word of window %0d, is not checked against the model",
                                     first_output_edge[k][t], k));
          end
          latency = first_output_edge[k][t] - USE_TO_OUTPUT - (first + WINDOW_CYCLES - 1);
          if (latency > worst) begin
            worst = latency;
          end
          if (best < 0 || latency < best) begin
            best = latency;
          end
          tile_corrected[t] = tile_corrected[t] | first_corrected[k][t];
          corrected = corrected + first_corrected[k][t];
          counted   = counted + 1;
          last_use  = k;
        end
      end
    end

    if (missing > 0) begin
      protocol_error($sformatf("estimate in use not measured: %0d window and tile pairs not found", missing));
      return;
    end
    if (first_use < 0 || counted < MIN_USE_WINDOWS * TILES) begin
      protocol_error($sformatf("estimate in use not measured: %0d window and tile pairs with the canceller on, at least %0d needed",
                               counted, MIN_USE_WINDOWS * TILES));
      return;
    end
    for (int t = 0; t < TILES; t++) begin
      if (!tile_corrected[t]) begin
        protocol_error($sformatf("estimate in use not measured: tile %0d corrected no first word of a window", t));
        return;
      end
    end
    $display("estimate in use %0d to %0d cycles after the last symbol, windows %0d to %0d, %0d window and tile pairs, %0d with a corrected first word",
             best, worst, first_use, last_use, counted, corrected);
    $display("FIGURE estimate_latency_cycles %0d", worst);
  endtask

  task automatic report_figures;
    integer latency;
    integer first_output;
    integer window_cycles;
    integer window_words;
    integer n;

    // Latency: the input word that the first outputs match
    latency = 1;
    for (int d = 2; d < HISTORY; d++) begin
      if (latency_score[d] > latency_score[latency]) begin
        latency = d;
      end
    end
    if (tagged_words < TAGGED_WORDS || latency_score[latency] * 10 < TAGGED_WORDS * 64 * 9) begin
      protocol_error($sformatf("latency not measured: %0d words after the last reset, best match %0d lanes",
                               tagged_words, latency_score[latency]));
      return;
    end

    // Throughput over the outputs whose inputs were valid every cycle
    first_output = release_edge;
    while (first_output < core_edges && !output_valid[first_output]) begin
      first_output = first_output + 1;
    end
    window_cycles = 0;
    window_words  = 0;
    n = first_output;
    while (n < core_edges && n >= latency && core_valid[n - latency] && core_reset[n]) begin
      window_cycles = window_cycles + 1;
      window_words  = window_words + output_valid[n];
      n = n + 1;
    end
    if (window_cycles < MIN_WINDOW) begin
      protocol_error($sformatf("steady window of %0d cycles is too short", window_cycles));
      return;
    end

    $display("steady window from edge %0d to %0d", first_output, n - 1);
    $display("FIGURE symbols_per_cycle %0.3f", 64.0 * window_words / window_cycles);
    $display("FIGURE latency_cycles %0d", latency);
    report_estimate_use();
  endtask

  // ==========================================================================
  // Estimate hold
  // ==========================================================================

  // Interface specification, HOLD register: while a committed set with the
  // enable and HOLD set is applied, every estimate keeps its value, so two
  // snapshots taken after that commit read the same estimates. After a commit
  // with the enable clear every estimate is zero. An APB reset leaves the
  // applied set in force. These follow the design's own responses, apart from
  // the model's vectors; a later commit of any outcome or a core reset ends
  // what is known.
  function automatic bit core_reset_between(input time first, input time last);
    for (longint n = first / CLK_PERIOD; n <= last / CLK_PERIOD + 1 && n < core_edges; n++) begin
      if (!core_reset[n]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_hold;
    reg        staged_enable;
    reg        staged_hold;
    integer    applied;
    time       applied_time;
    integer    snapshot_line;
    reg [3:0]  snapshot_read;
    reg [15:0] snapshot_value [0:3];
    reg [15:0] held_value     [0:3];
    integer    held_line;
    integer    held_pairs;
    integer    disabled_snapshots;
    reg [9:0]  word;
    time       snapshot_time;

    staged_enable      = 1'b0;
    staged_hold        = 1'b0;
    applied            = SET_UNKNOWN;
    applied_time       = 0;
    snapshot_line      = -1;
    snapshot_read      = 4'b0000;
    held_line          = -1;
    held_pairs         = 0;
    disabled_snapshots = 0;
    for (int i = 0; i < apb_lines; i++) begin
      word = apb_addr[i][11:2];

      // APB reset: staging and ESTIMATE registers to their reset values
      if (apb_kind[i] == KIND_PRESETN) begin
        if (apb_data[i][0] == 1'b0) begin
          staged_enable = 1'b0;
          staged_hold   = 1'b0;
          snapshot_line = -1;
        end
        continue;
      end

      if (apb_kind[i] == KIND_WRITE && word == WORD_COMMIT) begin
        applied   = SET_UNKNOWN;
        held_line = -1;
        if (!apb_lost[i] && apb_done[i] && !apb_seen_error[i]) begin
          applied      = !staged_enable ? SET_DISABLED : staged_hold ? SET_HELD : SET_UNKNOWN;
          applied_time = pclk_drive_time(apb_edge[i]);
        end
        continue;
      end
      if (apb_lost[i] || !apb_done[i] || apb_seen_error[i]) begin
        if (word == WORD_SNAPSHOT) begin
          snapshot_line = -1;
        end
        continue;
      end

      // Staging copy of the enable and HOLD
      if (apb_kind[i] == KIND_WRITE && word == WORD_ENABLE) begin
        staged_enable = apb_data[i][0];
      end
      if (apb_kind[i] == KIND_WRITE && word == WORD_HOLD) begin
        staged_hold = apb_data[i][0];
      end
      if (apb_kind[i] == KIND_WRITE && word == WORD_SNAPSHOT) begin
        snapshot_line = i;
        snapshot_read = 4'b0000;
      end

      // The four ESTIMATE reads after a snapshot
      if (apb_kind[i] == KIND_READ && snapshot_line >= 0 &&
          word >= WORD_ESTIMATE0 && word < WORD_ESTIMATE0 + 4) begin
        snapshot_value[word - WORD_ESTIMATE0] = apb_seen_rdata[i][15:0];
        snapshot_read[word - WORD_ESTIMATE0]  = 1'b1;
        if (snapshot_read != 4'b1111) begin
          continue;
        end
        snapshot_time = pclk_drive_time(apb_edge[i]);
        if (applied != SET_UNKNOWN && core_reset_between(applied_time, snapshot_time)) begin
          applied   = SET_UNKNOWN;
          held_line = -1;
        end
        if (applied == SET_DISABLED) begin
          if ({snapshot_value[0], snapshot_value[1], snapshot_value[2], snapshot_value[3]} != 64'b0) begin
            protocol_error($sformatf("hold: snapshot at pclk edge %0d reads %04h %04h %04h %04h with the enable committed clear",
                                     apb_edge[snapshot_line], snapshot_value[0], snapshot_value[1],
                                     snapshot_value[2], snapshot_value[3]));
          end
          disabled_snapshots = disabled_snapshots + 1;
        end
        if (applied == SET_HELD) begin
          if (held_line >= 0) begin
            for (int l = 0; l < 4; l++) begin
              if (snapshot_value[l] != held_value[l]) begin
                protocol_error($sformatf("hold: level %0d of the snapshot at pclk edge %0d reads %04h, the snapshot at pclk edge %0d under the same held set %04h",
                                         l, apb_edge[snapshot_line], snapshot_value[l],
                                         apb_edge[held_line], held_value[l]));
              end
            end
            held_pairs = held_pairs + 1;
          end
          held_line = snapshot_line;
          for (int l = 0; l < 4; l++) begin
            held_value[l] = snapshot_value[l];
          end
        end
        snapshot_line = -1;
      end
    end

    $display("hold checks: %0d snapshot pairs under a held set, %0d snapshots with the enable clear",
             held_pairs, disabled_snapshots);
    if (held_pairs < held_pairs_needed || disabled_snapshots < disabled_snapshots_needed) begin
      protocol_error($sformatf("hold: %0d held pairs and %0d disabled snapshots, at least %0d and %0d needed",
                               held_pairs, disabled_snapshots, held_pairs_needed, disabled_snapshots_needed));
    end
  endtask

  // ==========================================================================
  // Tile port runs
  // ==========================================================================

  // Two tiles of the bench's own, outside the design, take one port sequence.
  // The varied tile also takes activity that the interface specification makes
  // a tile ignore, or another timing or reset length that it allows, so the
  // two tiles must show the same outputs in every cycle.
  localparam integer STEADY         = 0;
  localparam integer VARIED         = 1;
  localparam integer TILE_INDEX     = 7;
  localparam integer WINDOW         = 16;
  localparam integer TILE_HISTORY   = 64;

  // Port to port delays of the design specification, section 2
  localparam integer DLY_DELAY      = 41;
  localparam integer OUT_DELAY      = 5;
  localparam integer ACC_DELAY      = 6;

  // Run lengths
  localparam integer FIRST_ORIGIN   = 16;
  localparam integer INITIAL_RESET  = 12;
  localparam integer INPUT_WINDOWS  = 100;
  localparam integer RESET_EVENTS   = 16;
  localparam integer RESET_IDLE     = 32;
  localparam integer STEADY_RESET   = 12;
  localparam integer VARIED_RESET   = 8;
  localparam integer ESTIMATE_SPAN  = 6000;
  localparam integer NEVER          = -1000;

  // Default set of the design specification, section 3.1
  localparam [35:0]  DEFAULT_THRESHOLD = {12'sd1024, 12'sd0, -12'sd1024};
  localparam [47:0]  DEFAULT_LEVEL     = {12'sd1536, 12'sd512, -12'sd512, -12'sd1536};

  typedef struct packed {
    logic        rst_n;
    logic [95:0] raw_data;
    logic        raw_valid;
    logic        raw_last;
    logic [95:0] dly_data;
    logic        dly_valid;
    logic        dly_first;
    logic        dly_change;
    logic [35:0] cfg_threshold;
    logic [47:0] cfg_level;
    logic        cfg_enable;
    logic        cfg_change;
    logic [15:0] est_value;
    logic [1:0]  est_level;
    logic        est_valid;
  } tile_input_t;

  tile_input_t tile_input [0:1];
  tile_input_t tile_next  [0:1];
  event        tile_drive;

  wire [19:0]  port_acc_sum   [0:1];
  wire [7:0]   port_acc_count [0:1];
  wire         port_acc_valid [0:1];
  wire [95:0]  port_out_data  [0:1];
  wire [15:0]  port_out_dec   [0:1];
  wire         port_out_valid [0:1];
  wire [3:0]   port_scan_out  [0:1];

  always @(tile_drive) begin
    tile_input[STEADY] <= tile_next[STEADY];
    tile_input[VARIED] <= tile_next[VARIED];
  end

  for (genvar t = 0; t < 2; t++) begin : g_port_tile
    mic_tile u_tile (
      .clk           (clk),
      .rst_n         (tile_input[t].rst_n),
      .tile_index    (TILE_INDEX[2:0]),
      .raw_data      (tile_input[t].raw_data),
      .raw_valid     (tile_input[t].raw_valid),
      .raw_last      (tile_input[t].raw_last),
      .dly_data      (tile_input[t].dly_data),
      .dly_valid     (tile_input[t].dly_valid),
      .dly_first     (tile_input[t].dly_first),
      .dly_change    (tile_input[t].dly_change),
      .cfg_threshold (tile_input[t].cfg_threshold),
      .cfg_level     (tile_input[t].cfg_level),
      .cfg_enable    (tile_input[t].cfg_enable),
      .cfg_change    (tile_input[t].cfg_change),
      .acc_sum       (port_acc_sum[t]),
      .acc_count     (port_acc_count[t]),
      .acc_valid     (port_acc_valid[t]),
      .est_value     (tile_input[t].est_value),
      .est_level     (tile_input[t].est_level),
      .est_valid     (tile_input[t].est_valid),
      .out_data      (port_out_data[t]),
      .out_dec       (port_out_dec[t]),
      .out_valid     (port_out_valid[t]),
      .scan_en       (1'b0),
      .scan_in       (4'b0000),
      .scan_out      (port_scan_out[t])
    );
  end

  // Stream state
  reg [31:0]   random_state;
  integer      stream_origin;
  integer      stream_end;
  integer      stream_cut;
  reg          reset_low      [0:1];
  reg          vary_inputs;
  reg [35:0]   set_threshold;
  reg [47:0]   set_level;
  reg          set_enable;
  integer      estimate_cycle [0:1][0:3];
  reg [15:0]   estimate_value [0:3];

  // Per-cycle history, indexed by cycle modulo TILE_HISTORY
  reg [95:0]   history_raw_data   [0:TILE_HISTORY-1];
  reg          history_raw_valid  [0:TILE_HISTORY-1];
  reg          history_raw_first  [0:TILE_HISTORY-1];
  reg          history_raw_change [0:TILE_HISTORY-1];
  reg          history_raw_last   [0:TILE_HISTORY-1];
  reg          history_dly_valid  [0:TILE_HISTORY-1];
  reg [95:0]   history_dly_data   [0:TILE_HISTORY-1];
  reg          history_rst_n      [0:1][0:TILE_HISTORY-1];

  // Activity counts that show the run was not idle
  integer      varied_cycles;
  integer      output_words;
  integer      accumulator_words;
  integer      corrected_lanes;

  function automatic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // PAM4 symbols at the default levels with noise
  function automatic [95:0] random_word();
    reg [95:0] word;
    reg [31:0] draw;
    integer    value;
    for (int lane = 0; lane < 8; lane++) begin
      draw  = next_random();
      value = 1024 * int'(draw[1:0]) - 1536 + int'(draw[10:2]) - 256;
      word[12 * lane +: 12] = value[11:0];
    end
    return word;
  endfunction

  function automatic [11:0] near(input integer value, input integer spread);
    integer result;
    result = value + int'(next_random() % (2 * spread + 1)) - spread;
    return result[11:0];
  endfunction

  // A new set near the default, enabled or not
  task automatic choose_set(input reg enable);
    set_threshold = {near(1024, 200), near(0, 200), near(-1024, 200)};
    set_level     = {near(1536, 150), near(512, 150), near(-512, 150), near(-1536, 150)};
    set_enable    = enable;
  endtask

  task automatic tile_error(input string message);
    if (run_finished) begin
      return;
    end
    $display("ERROR tile ports at %0t ps: %s", $time, message);
    port_errors = port_errors + 1;
    check_error_limit();
  endtask

  // Estimates of one delayed window. The steady tile gets them at the top's
  // cycles, level 0 six cycles before dly_first and level 3 three cycles before.
  task automatic schedule_estimates(input integer first, input integer window);
    integer variant;
    integer value;
    for (int l = 0; l < 4; l++) begin
      value = int'(next_random() % (2 * ESTIMATE_SPAN + 1)) - ESTIMATE_SPAN;
      estimate_value[l]         = value[15:0];
      estimate_cycle[STEADY][l] = first - 6 + l;
      estimate_cycle[VARIED][l] = first - 6 + l;
    end
    if (!vary_inputs) begin
      return;
    end

    // Other orders, and one level at the latest cycle allowed
    variant = window % 8;
    case (variant)
      1: begin
        for (int l = 0; l < 4; l++) begin
          estimate_cycle[VARIED][l] = first - 3 - l;
        end
      end
      // Level 3, 2, 1 or 0 two cycles before dly_first
      2, 3, 4, 5: begin
        integer late;
        integer slot;
        late = 5 - variant;
        slot = 0;
        for (int l = 0; l < 4; l++) begin
          if (l == late) begin
            estimate_cycle[VARIED][l] = first - 2;
          end else begin
            estimate_cycle[VARIED][l] = first - 6 + slot;
            slot = slot + 1;
          end
        end
      end
      // Spread over 12 cycles
      6: begin
        estimate_cycle[VARIED][2] = first - 12;
        estimate_cycle[VARIED][0] = first - 10;
        estimate_cycle[VARIED][3] = first - 8;
        estimate_cycle[VARIED][1] = first - 3;
      end
      7: begin
        estimate_cycle[VARIED][2] = first - 6;
        estimate_cycle[VARIED][0] = first - 5;
        estimate_cycle[VARIED][3] = first - 4;
        estimate_cycle[VARIED][1] = first - 3;
      end
      default: begin
      end
    endcase
  endtask

  // Inputs of both tiles for edge n
  task automatic tile_cycle(input integer n, input integer change_window);
    tile_input_t steady;
    tile_input_t varied;
    integer      slot;
    integer      source;
    integer      position;
    integer      window;
    reg [31:0]   draw;

    slot   = n % TILE_HISTORY;
    steady = '0;

    // Raw stream and set changes at its window starts
    if (n >= stream_origin && n < stream_end) begin
      position         = (n - stream_origin) % WINDOW;
      window           = (n - stream_origin) / WINDOW;
      steady.raw_valid = (next_random() % WINDOW) < 13;
      steady.raw_data  = steady.raw_valid ? random_word() : 96'b0;
      steady.raw_last  = (position == WINDOW - 1);
      if (position == 0 && window == change_window) begin
        choose_set(window != 40);
        steady.cfg_change = 1'b1;
      end
    end else begin
      position = -1;
      window   = -1;
    end
    history_raw_data[slot]   = steady.raw_data;
    history_raw_valid[slot]  = steady.raw_valid;
    history_raw_first[slot]  = (position == 0);
    history_raw_change[slot] = steady.cfg_change;
    history_raw_last[slot]   = steady.raw_last;
    steady.cfg_threshold     = set_threshold;
    steady.cfg_level         = set_level;
    steady.cfg_enable        = set_enable;

    // Delayed stream, the raw stream of this segment 41 cycles later
    source = n - DLY_DELAY;
    if (source >= stream_origin && source < stream_end && n < stream_cut) begin
      steady.dly_data   = history_raw_data[source % TILE_HISTORY];
      steady.dly_valid  = history_raw_valid[source % TILE_HISTORY];
      steady.dly_first  = history_raw_first[source % TILE_HISTORY];
      steady.dly_change = history_raw_change[source % TILE_HISTORY];
    end
    history_dly_valid[slot] = steady.dly_valid;
    history_dly_data[slot]  = steady.dly_data;

    // Estimates for the delayed window that starts 12 cycles on
    source = n + 12 - DLY_DELAY;
    if (source >= stream_origin && source < stream_end && (source - stream_origin) % WINDOW == 0) begin
      schedule_estimates(n + 12, (source - stream_origin) / WINDOW);
    end

    varied = steady;
    for (int t = 0; t < 2; t++) begin
      tile_input_t tile;
      tile = (t == STEADY) ? steady : varied;
      tile.rst_n = !reset_low[t];
      for (int l = 0; l < 4; l++) begin
        if (estimate_cycle[t][l] == n && n < stream_cut) begin
          tile.est_valid = 1'b1;
          tile.est_level = l[1:0];
          tile.est_value = estimate_value[l];
        end
      end
      if (t == STEADY) begin
        steady = tile;
      end else begin
        varied = tile;
      end
      history_rst_n[t][slot] = tile.rst_n;
    end

    // Activity that the varied tile must ignore
    if (vary_inputs) begin
      if (!varied.raw_valid) begin
        varied.raw_data = random_word();
      end
      if (!varied.dly_valid) begin
        varied.dly_data = random_word();
      end
      if (!varied.est_valid) begin
        draw = next_random();
        varied.est_value = draw[15:0];
        varied.est_level = draw[17:16];
      end
      if (!varied.cfg_change && n >= stream_origin) begin
        varied.cfg_threshold = {next_random(), next_random()};
        varied.cfg_level     = {next_random(), next_random()};
        draw = next_random();
        varied.cfg_enable    = draw[0];
      end
    end
    if (steady != varied) begin
      varied_cycles = varied_cycles + 1;
    end

    tile_next[STEADY] = steady;
    tile_next[VARIED] = varied;
    -> tile_drive;
  endtask

  function automatic bit reset_free(input integer t, input integer from, input integer to);
    for (int c = from; c <= to; c++) begin
      if (c < 0 || !history_rst_n[t][c % TILE_HISTORY]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Outputs of both tiles just before edge n
  task automatic tile_check(input integer n);
    reg expected;
    if (n < INITIAL_RESET) begin
      return;
    end
    checked_cycles = checked_cycles + 1;

    for (int t = 0; t < 2; t++) begin
      string name;
      name = (t == STEADY) ? "steady" : "varied";

      // Interface specification: outputs are zero while their valid is low
      if (port_out_valid[t] !== 1'b1 && (port_out_data[t] !== 96'b0 || port_out_dec[t] !== 16'b0)) begin
        tile_error($sformatf("cycle %0d: %s tile out_data or out_dec not zero while out_valid is low", n, name));
      end
      if (port_acc_valid[t] !== 1'b1 && (port_acc_sum[t] !== 20'b0 || port_acc_count[t] !== 8'b0)) begin
        tile_error($sformatf("cycle %0d: %s tile acc_sum or acc_count not zero while acc_valid is low", n, name));
      end

      // Design specification, section 2: acc_valid in the four cycles from
      // six after raw_last, out_valid five cycles after dly_valid
      if (reset_free(t, n - ACC_DELAY - 5, n)) begin
        expected = 1'b0;
        for (int k = ACC_DELAY; k < ACC_DELAY + 4; k++) begin
          expected = expected | history_raw_last[(n - k) % TILE_HISTORY];
        end
        if (port_acc_valid[t] !== expected) begin
          tile_error($sformatf("cycle %0d: %s tile acc_valid %b, expected %b", n, name, port_acc_valid[t], expected));
        end
      end
      if (reset_free(t, n - OUT_DELAY - 2, n)) begin
        expected = history_dly_valid[(n - OUT_DELAY) % TILE_HISTORY];
        if (port_out_valid[t] !== expected) begin
          tile_error($sformatf("cycle %0d: %s tile out_valid %b, expected %b", n, name, port_out_valid[t], expected));
        end
      end
    end

    // Both tiles must show the same outputs
    if ({port_acc_sum[STEADY], port_acc_count[STEADY], port_acc_valid[STEADY]} !==
        {port_acc_sum[VARIED], port_acc_count[VARIED], port_acc_valid[VARIED]}) begin
      tile_error($sformatf("cycle %0d: acc_* differ, steady %0h %0h %b, varied %0h %0h %b", n,
                           port_acc_sum[STEADY], port_acc_count[STEADY], port_acc_valid[STEADY],
                           port_acc_sum[VARIED], port_acc_count[VARIED], port_acc_valid[VARIED]));
    end
    if ({port_out_data[STEADY], port_out_dec[STEADY], port_out_valid[STEADY]} !==
        {port_out_data[VARIED], port_out_dec[VARIED], port_out_valid[VARIED]}) begin
      tile_error($sformatf("cycle %0d: out_* differ, steady %b %024h, varied %b %024h", n,
                           port_out_valid[STEADY], port_out_data[STEADY],
                           port_out_valid[VARIED], port_out_data[VARIED]));
    end

    // Activity
    if (port_out_valid[STEADY] === 1'b1 && n >= OUT_DELAY) begin
      output_words = output_words + 1;
      for (int lane = 0; lane < 8; lane++) begin
        if (port_out_data[STEADY][12 * lane +: 12] !== history_dly_data[(n - OUT_DELAY) % TILE_HISTORY][12 * lane +: 12]) begin
          corrected_lanes = corrected_lanes + 1;
        end
      end
    end
    if (port_acc_valid[STEADY] === 1'b1) begin
      accumulator_words = accumulator_words + 1;
    end
  endtask

  task automatic tile_step(input integer n, input integer change_window);
    wait_until(clk_drive_time(n));
    tile_cycle(n, change_window);
    wait_until(clk_sample_time(n));
    tile_check(n);
  endtask

  // Set changes at raw windows 1, 20, 40, 45 and 70
  function automatic integer input_change(input integer n);
    integer window;
    window = (n - stream_origin) / WINDOW;
    if (window == 1 || window == 20 || window == 40 || window == 45 || window == 70) begin
      return window;
    end
    return -1;
  endfunction

  // Ignored inputs, other estimate orders and the latest estimate timing
  task automatic run_tile_inputs;
    integer last_cycle;
    vary_inputs   = 1'b1;
    stream_origin = FIRST_ORIGIN;
    stream_end    = FIRST_ORIGIN + INPUT_WINDOWS * WINDOW;
    stream_cut    = stream_end + DLY_DELAY + WINDOW;
    last_cycle    = stream_end + DLY_DELAY + WINDOW;
    for (int n = 0; n < last_cycle; n++) begin
      reset_low[STEADY] = (n < INITIAL_RESET);
      reset_low[VARIED] = (n < INITIAL_RESET);
      tile_step(n, input_change(n));
    end
  endtask

  // The steady tile's reset lasts twelve cycles and the varied tile's eight or
  // ten, from each of eight offsets to the last word of a window
  task automatic run_tile_resets;
    integer n;
    integer start;
    integer length;
    vary_inputs   = 1'b0;
    stream_origin = FIRST_ORIGIN;
    n = 0;
    for (int event_number = 0; event_number < RESET_EVENTS; event_number++) begin
      stream_end = stream_origin + 5 * WINDOW;
      start      = stream_end - 1 + event_number % 8;

      // The reset ends the delayed stream, as the top's reset clears the delay-buffer flags
      stream_cut = start;
      length     = VARIED_RESET + 2 * (event_number / 8);
      while (n < start + RESET_IDLE) begin
        reset_low[STEADY] = (n < INITIAL_RESET) || (n >= start && n < start + STEADY_RESET);
        reset_low[VARIED] = (n < INITIAL_RESET) || (n >= start && n < start + length);
        if (n == start) begin
          set_threshold = DEFAULT_THRESHOLD;
          set_level     = DEFAULT_LEVEL;
          set_enable    = 1'b0;
        end
        tile_step(n, (n >= stream_origin && n < stream_origin + WINDOW) ? 0 : -1);
        n = n + 1;
      end
      stream_origin = n;
    end
  endtask

  task automatic run_tile_test;
    random_state      = 32'h2545F491;
    varied_cycles     = 0;
    output_words      = 0;
    accumulator_words = 0;
    corrected_lanes   = 0;
    set_threshold     = DEFAULT_THRESHOLD;
    set_level         = DEFAULT_LEVEL;
    set_enable        = 1'b0;
    for (int t = 0; t < 2; t++) begin
      for (int l = 0; l < 4; l++) begin
        estimate_cycle[t][l] = NEVER;
      end
      for (int c = 0; c < TILE_HISTORY; c++) begin
        history_rst_n[t][c] = 1'b0;
      end
    end
    for (int c = 0; c < TILE_HISTORY; c++) begin
      history_raw_last[c]  = 1'b0;
      history_dly_valid[c] = 1'b0;
      history_dly_data[c]  = 96'b0;
    end

    if (test_name == "tile_inputs") begin
      run_tile_inputs();
    end else begin
      run_tile_resets();
    end

    // A run in which the tiles stayed idle or got the same inputs shows nothing
    $display("tile ports: %0d varied input cycles, %0d output words, %0d accumulator words, %0d corrected lanes",
             varied_cycles, output_words, accumulator_words, corrected_lanes);
    if (output_words < 300 || accumulator_words < 150 || corrected_lanes < 1000 || varied_cycles < 30) begin
      tile_error("the tiles were not exercised");
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    // Ports and drives
    rst_n             = 1'b0;
    eq_valid          = 1'b0;
    eq_data           = 768'b0;
    presetn           = 1'b0;
    psel              = 1'b0;
    penable           = 1'b0;
    pwrite            = 1'b0;
    paddr             = 12'h000;
    pwdata            = 32'h0;
    scan_en           = 1'b0;
    scan_in           = 40'b0;
    next_rst_n        = 1'b0;
    next_eq_valid     = 1'b0;
    next_eq_data      = 768'b0;
    next_presetn      = 1'b0;
    next_psel         = 1'b0;
    next_penable      = 1'b0;
    next_pwrite       = 1'b0;
    next_paddr        = 12'h000;
    next_pwdata       = 32'h0;
    tile_input[STEADY] = '0;
    tile_input[VARIED] = '0;
    tile_next[STEADY]  = '0;
    tile_next[VARIED]  = '0;

    // Run state
    core_edges        = 0;
    apb_lines         = 0;
    end_time          = 0;
    crc_errors        = 0;
    apb_errors        = 0;
    protocol_errors   = 0;
    setup_errors      = 0;
    port_errors       = 0;
    checked_cycles    = 0;
    checked_transfers = 0;
    outputs_armed     = 1'b0;
    run_finished      = 1'b0;
    drivers_done      = 0;
    release_edge      = 0;
    tagged_words      = 0;
    measure_estimate  = 1'b0;
    window_count      = 0;
    oldest_window     = 0;
    measure_end       = 0;
    previous_output   = 768'b0;
    previous_valid    = 1'b0;
    for (int d = 0; d < HISTORY; d++) begin
      latency_score[d] = 0;
      input_history[d] = 768'b0;
    end

    // The clk period is fixed by the time base and must match the one signoff states
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      setup_error("+period_ns is missing");
    end else if (period_ns < PERIOD_NS * (1.0 - PERIOD_MARGIN) ||
                 period_ns > PERIOD_NS * (1.0 + PERIOD_MARGIN)) begin
      setup_error($sformatf("+period_ns=%f is more than 1%% from the time base of %f ns",
                            period_ns, PERIOD_NS));
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      setup_error("+test is missing");
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    if (!$value$plusargs("held_pairs=%d", held_pairs_needed)) begin
      held_pairs_needed = 0;
    end
    if (!$value$plusargs("disabled_snapshots=%d", disabled_snapshots_needed)) begin
      disabled_snapshots_needed = 0;
    end
    if (error_count() != 0) begin
      finish_run();
    end

    // Tile port runs drive only the bench's own tiles and hold the design in reset
    if (test_name == "tile_inputs" || test_name == "tile_resets") begin
      $display("test %s: tiles driven at their ports", test_name);
      fork
        begin
          run_tile_test();
          drivers_done = drivers_done + 1;
        end
        begin
          wait_until(clk_drive_time(8192) + WATCHDOG_SLACK);
          protocol_error("watchdog: the run did not end in time");
          finish_run();
        end
      join_none
      wait (drivers_done == 1);
      finish_run();
    end

    load_stimulus({case_dir, "/stimulus.hex"});
    load_core_vectors({case_dir, "/", test_name, "/core.txt"});
    load_apb_vectors({case_dir, "/", test_name, "/apb.txt"});
    if (error_count() != 0) begin
      finish_run();
    end
    $display("test %s: %0d core edges, %0d APB lines", test_name, core_edges, apb_lines);
    for (int i = 0; i < apb_lines; i++) begin
      apb_done[i] = 1'b0;
    end
    measure_estimate = (test_name == "workload");

    // Watchdog on simulated time
    end_time = clk_drive_time(core_edges);
    for (int i = 0; i < apb_lines; i++) begin
      if (pclk_drive_time(apb_edge[i] + apb_waits[i] + 2) > end_time) begin
        end_time = pclk_drive_time(apb_edge[i] + apb_waits[i] + 2);
      end
    end

    // A plain join here fails to compile once Verilator splits the bench into
    // several functions, so the drivers count themselves out instead
    fork
      begin
        run_core();
        drivers_done = drivers_done + 1;
      end
      begin
        run_apb_resets();
        drivers_done = drivers_done + 1;
      end
      begin
        run_apb_transfers();
        drivers_done = drivers_done + 1;
      end
      begin
        wait_until(end_time + WATCHDOG_SLACK);
        protocol_error("watchdog: the run did not end in time");
        finish_run();
      end
      watch_apb();
    join_none
    wait (drivers_done == 3);
    check_hold();

    if (test_name == "workload") begin
      report_figures();
    end
    finish_run();
  end

endmodule
