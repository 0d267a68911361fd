// Lane testbench
`timescale 1ns / 1ps

module asp_lane_tb;

  localparam int ROW_LENGTH = 1024;
  localparam int MAX_ROWS = 64;
  localparam int CONFIG_WORDS = 8;
  localparam int LATENCY_LIMIT = 1100;
  localparam int REPORT_LIMIT = 10;
  localparam int RESET_CYCLES = 10;
  localparam int ABORT_STEP = 1724;
  localparam int ABORT_RESET_CYCLES = 3;
  localparam int SETUP_CYCLES = 8;
  localparam int FLUSH_LIMIT = 4096;
  localparam int TRAILING_STEPS = 1200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic [31:0] in_data = '0;
  logic [9:0] row_index = '0;
  logic out_valid;
  logic out_first;
  logic [31:0] out_data;
  logic inverse = 1'b0;
  logic rotate = 1'b0;
  logic [2:0] scale = '0;
  logic [15:0] frac_a = '0;
  logic [31:0] coef_b = '0;
  logic [33:0] coef_c = '0;
  logic [9:0] k_limit = '0;
  logic [3:0] scan_out;
  logic [1:0] spare_out;

  asp_lane dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_first (in_first),
    .in_data  (in_data),
    .row_index(row_index),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_data (out_data),
    .inverse  (inverse),
    .rotate   (rotate),
    .scale    (scale),
    .frac_a   (frac_a),
    .coef_b   (coef_b),
    .coef_c   (coef_c),
    .k_limit  (k_limit),
    .scan_en  (1'b0),
    .scan_in  (4'b0000),
    .scan_out (scan_out),
    .spare_in (2'b00),
    .spare_out(spare_out)
  );

  // Run options
  string case_list = "";
  string case_names [$];
  string case_directory = "tests/cases/lane";
  string test_name = "";
  int gaps = 0;
  int seed = 1;
  real period_ns = 1.0;

  // Case data
  string case_name = "";
  int case_number = 0;
  logic [33:0] config_words [CONFIG_WORDS];
  logic [31:0] row_numbers [MAX_ROWS];
  logic [31:0] input_words [MAX_ROWS * ROW_LENGTH];
  logic [31:0] expected_words [MAX_ROWS * ROW_LENGTH];
  int rows = 0;

  // Stimulus state
  int cycle = 0;
  int watchdog_cycles = 0;
  logic [31:0] random_state = 32'h1;
  int gap_left = 0;

  // Checker state
  bit monitor_on = 1'b0;
  bit quiet = 1'b0;
  int pass_number = 0;
  int expected_total = 0;
  int out_count = 0;
  int rows_presented = 0;
  int in_cycle [MAX_ROWS];
  int last_out_cycle = 0;
  int first_latency = -1;
  int error_count = 0;
  int case_error_start = 0;
  int report_count = 0;
  int figure_latency = -1;
  logic valid_delay1 = 1'b0;
  logic valid_delay2 = 1'b0;
  logic [2:0] reset_history = '0;
  logic [31:0] previous_data = '0;

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // Draw a random number (xorshift32)
  // The bench keeps its own generator, because gate-level runs reseed $urandom.
  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Decide whether this cycle is a gap
  function automatic bit take_gap();
    logic [31:0] value;
    if (gaps == 0) begin
      return 1'b0;
    end
    if (gap_left > 0) begin
      gap_left = gap_left - 1;
      return 1'b1;
    end
    value = next_random();
    if (value[5:0] == 6'd0) begin
      gap_left = int'(value[12:8]);
      return 1'b1;
    end
    return value[17:16] == 2'd0;
  endfunction

  // Count the words of a file, -1 if missing
  function automatic int count_words(string path);
    int file;
    int count;
    logic [63:0] word;
    file = $fopen(path, "r");
    if (file == 0) begin
      return -1;
    end
    count = 0;
    while ($fscanf(file, "%h", word) == 1) begin
      count = count + 1;
    end
    $fclose(file);
    return count;
  endfunction

  // Record an error, printing the first few
  function automatic void report(string text);
    error_count = error_count + 1;
    if (report_count < REPORT_LIMIT) begin
      $display("lane bench: error in case %s at cycle %0d: %s", case_name, cycle, text);
      report_count = report_count + 1;
      if (report_count == REPORT_LIMIT) begin
        $display("lane bench: further errors are counted but not printed");
      end
    end
  endfunction

  // Stop the run with a failure
  task automatic abandon(string text);
    $display("lane bench: %s", text);
    $display("BENCH FAIL");
    $finish;

    // Hold here, because $finish takes effect only at the end of the time step.
    wait (1'b0);
  endtask

  // Check one output sample against the expected file
  function automatic void check_sample();
    int row;
    int position;
    int latency;
    logic [31:0] expected;
    row = out_count / ROW_LENGTH;
    position = out_count % ROW_LENGTH;
    expected = expected_words[out_count];
    if (row >= rows_presented) begin
      report($sformatf("pass %0d row %0d position %0d is out before the row was presented", pass_number, row, position));
    end
    if (out_first != (position == 0)) begin
      report($sformatf("pass %0d row %0d position %0d: out_first is %0b", pass_number, row, position, out_first));
    end
    if (out_data != expected) begin
      report($sformatf("pass %0d row %0d (index 0x%03h) position %0d: expected %08h got %08h", pass_number, row, row_numbers[row][9:0], position, expected, out_data));
    end
    if (position == 0 && row < rows_presented) begin
      latency = cycle - in_cycle[row];
      $display("lane bench: pass %0d row %0d (index 0x%03h) out at cycle %0d, %0d cycles after its first sample, %0d errors so far", pass_number, row, row_numbers[row][9:0], cycle, latency, error_count);
      if (gaps == 0) begin
        if (latency > LATENCY_LIMIT) begin
          report($sformatf("pass %0d row %0d: latency %0d is above %0d cycles", pass_number, row, latency, LATENCY_LIMIT));
        end
        if (first_latency < 0) begin
          first_latency = latency;
        end else if (latency != first_latency) begin
          report($sformatf("pass %0d row %0d: latency %0d differs from the first row's %0d", pass_number, row, latency, first_latency));
        end
      end
    end
    if (position != 0 && gaps == 0 && cycle != last_out_cycle + 1) begin
      report($sformatf("pass %0d row %0d position %0d: the row is not out on consecutive cycles", pass_number, row, position));
    end
    last_out_cycle = cycle;
    out_count = out_count + 1;
  endfunction

  // Check the outputs seen in this cycle
  function automatic void monitor();
    if (!monitor_on) begin
      return;
    end

    // A step shows at the pins two cycles after in_valid at the port, and out_valid lasts one cycle.
    if (reset_history == 3'b111 && !valid_delay2) begin
      if (out_valid) begin
        report($sformatf("out_valid without a step (out_first %0b, data %08h)", out_first, out_data));
      end
      if (out_data != previous_data) begin
        report($sformatf("out_data changed from %08h to %08h without a step", previous_data, out_data));
      end
    end
    previous_data = out_data;
    if (!out_valid) begin
      return;
    end

    // Classify the output sample
    if (quiet) begin
      report($sformatf("out_valid during reset (out_first %0b, data %08h)", out_first, out_data));
    end else if (rows_presented == 0) begin
      report($sformatf("out_valid before any row was presented (data %08h)", out_data));
    end else if (out_count >= expected_total) begin
      report($sformatf("pass %0d: out_valid after all %0d rows were out (data %08h)", pass_number, rows, out_data));
      out_count = out_count + 1;
    end else begin
      check_sample();
    end
  endfunction

  // Advance to the next cycle and check its outputs
  task automatic tick();
    valid_delay2 = valid_delay1;
    valid_delay1 = in_valid;
    reset_history = {reset_history[1:0], rst_n};
    @(negedge clk);
    cycle = cycle + 1;
    if (cycle > watchdog_cycles) begin
      abandon($sformatf("watchdog: case %s has no end at cycle %0d (pass %0d, %0d of %0d samples out)", case_name, cycle, pass_number, out_count, expected_total));
    end
    monitor();
  endtask

  // Drive a cycle without a step, with junk on the data inputs
  task automatic drive_idle();
    logic [31:0] junk;
    junk = next_random();
    in_valid = 1'b0;
    in_first = 1'b0;
    in_data = next_random();
    row_index = junk[9:0];
  endtask

  // Drive a step
  task automatic drive_step(logic [31:0] data, logic first, logic [9:0] index);
    logic [31:0] junk;
    junk = next_random();
    in_valid = 1'b1;
    in_first = first;
    in_data = data;
    row_index = first ? index : junk[9:0];
  endtask

  // Set the static controls, or their complement as junk
  task automatic drive_controls(bit junk);
    logic [33:0] mask;
    mask = junk ? 34'h3_ffff_ffff : 34'h0;
    inverse = config_words[0][0] ^ mask[0];
    rotate = config_words[1][0] ^ mask[0];
    scale = config_words[2][2:0] ^ mask[2:0];
    frac_a = config_words[3][15:0] ^ mask[15:0];
    coef_b = config_words[4][31:0] ^ mask[31:0];
    coef_c = config_words[5] ^ mask;
    k_limit = config_words[6][9:0] ^ mask[9:0];
  endtask

  // Begin checking a new pass
  function automatic void start_pass();
    pass_number = pass_number + 1;
    expected_total = rows * ROW_LENGTH;
    out_count = 0;
    rows_presented = 0;
    quiet = 1'b0;
  endfunction

  // Split the case list at its commas
  task automatic split_cases();
    int start;
    start = 0;
    for (int i = 0; i <= case_list.len(); i++) begin
      if (i == case_list.len() || case_list.getc(i) == ",") begin
        if (i == start) begin
          abandon($sformatf("empty name in the case list %s", case_list));
        end
        case_names.push_back(case_list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endtask

  // Read the case files
  task automatic load_case();
    string base;
    int count;
    base = {case_directory, "/", case_name};
    count = count_words({base, ".cfg"});
    if (count != CONFIG_WORDS) begin
      abandon($sformatf("%s.cfg has %0d words, expected %0d", base, count, CONFIG_WORDS));
    end
    $readmemh({base, ".cfg"}, config_words);
    rows = int'(config_words[7]);
    if (rows < 1 || rows > MAX_ROWS) begin
      abandon($sformatf("%s.cfg gives %0d rows, the bench takes 1 to %0d", base, rows, MAX_ROWS));
    end
    if (config_words[0] > 1 || config_words[1] > 1 || config_words[2] > 7 || config_words[3] > 34'hffff || config_words[4] > 34'hffff_ffff || config_words[6] > 511) begin
      abandon($sformatf("%s.cfg holds a control out of range", base));
    end
    count = count_words({base, ".rows"});
    if (count != rows) begin
      abandon($sformatf("%s.rows has %0d words, expected %0d", base, count, rows));
    end
    count = count_words({base, ".in"});
    if (count != rows * ROW_LENGTH) begin
      abandon($sformatf("%s.in has %0d words, expected %0d", base, count, rows * ROW_LENGTH));
    end
    count = count_words({base, ".out"});
    if (count != rows * ROW_LENGTH) begin
      abandon($sformatf("%s.out has %0d words, expected %0d", base, count, rows * ROW_LENGTH));
    end
    $readmemh({base, ".rows"}, row_numbers);
    $readmemh({base, ".in"}, input_words);
    $readmemh({base, ".out"}, expected_words);
  endtask

  // Stream every row, stopping after a number of steps when asked
  task automatic stream_rows(int abort_step, output bit aborted);
    int steps;
    steps = 0;
    aborted = 1'b0;
    for (int row = 0; row < rows; row++) begin
      for (int position = 0; position < ROW_LENGTH; position++) begin
        while (!(pass_number > 1 && row == 0 && position == 0) && take_gap()) begin
          drive_idle();
          tick();
        end
        drive_step(input_words[row * ROW_LENGTH + position], position == 0, row_numbers[row][9:0]);
        if (position == 0) begin
          in_cycle[row] = cycle;
          rows_presented = rows_presented + 1;
        end
        tick();
        steps = steps + 1;
        if (steps == abort_step) begin
          aborted = 1'b1;
          return;
        end
      end
    end
  endtask

  // Flush until every row is out, then go on stepping to catch extra output
  task automatic flush_rows();
    int steps;
    steps = 0;
    while (out_count < expected_total && steps < FLUSH_LIMIT) begin
      if (take_gap()) begin
        drive_idle();
      end else begin
        drive_step(32'h0, 1'b0, 10'h0);
        steps = steps + 1;
      end
      tick();
    end
    if (out_count < expected_total) begin
      report($sformatf("pass %0d: %0d of %0d samples out after %0d flush steps", pass_number, out_count, expected_total, steps));
    end else begin
      $display("lane bench: pass %0d: all %0d rows out after %0d flush steps", pass_number, rows, steps);
    end
    steps = 0;
    while (steps < TRAILING_STEPS) begin
      if (take_gap()) begin
        drive_idle();
      end else begin
        drive_step(32'h0, 1'b0, 10'h0);
        steps = steps + 1;
      end
      tick();
    end
    repeat (16) begin
      drive_idle();
      tick();
    end
    if (out_count > expected_total) begin
      report($sformatf("pass %0d: %0d samples out, expected %0d", pass_number, out_count, expected_total));
    end
    $display("lane bench: pass %0d ends at cycle %0d with %0d samples out, %0d errors so far", pass_number, cycle, out_count, error_count);
  endtask

  // Reset in mid-traffic, with junk steps and in_first while the reset is low
  task automatic reset_mid_pass();
    logic [31:0] junk;
    $display("lane bench: reset for %0d cycles at cycle %0d, %0d of %0d samples out", ABORT_RESET_CYCLES, cycle, out_count, expected_total);
    for (int i = 0; i < ABORT_RESET_CYCLES; i++) begin
      junk = next_random();
      rst_n = 1'b0;
      drive_step(next_random(), i == 0 || i == ABORT_RESET_CYCLES - 1, junk[9:0]);
      tick();

      // Outputs of steps taken before the reset acted may still show in the cycle after it is presented.
      quiet = 1'b1;
    end
    rst_n = 1'b1;
  endtask

  // Run one case from its own reset to its last check
  task automatic run_case();
    bit aborted;
    case_error_start = error_count;
    report_count = 0;
    pass_number = 0;
    first_latency = -1;
    gap_left = 0;
    random_state = (32'(seed) * 32'h9e37_79b9) | 32'h1;
    load_case();
    watchdog_cycles = cycle + 2 * (rows * ROW_LENGTH + FLUSH_LIMIT + TRAILING_STEPS + 100) * (gaps != 0 ? 4 : 1) + 1000;
    $display("lane bench: case %s (%0d of %0d), %0d rows, inverse %0d, rotate %0d, scale %0d, k_limit %0d, gaps %0d, seed %0d, test %s, period %.3f ns",
             case_name, case_number, case_names.size(), rows, config_words[0], config_words[1], config_words[2], config_words[6], gaps, seed, test_name == "" ? "stream" : test_name, period_ns);

    // Flag any output in a later case's reset, since the case before it ended idle
    if (monitor_on) begin
      quiet = 1'b1;
    end

    // Hold reset, checking out_valid once the reset has acted
    drive_controls(1'b1);
    rst_n = 1'b0;
    for (int i = 0; i < RESET_CYCLES; i++) begin
      drive_idle();
      tick();
      if (i == RESET_CYCLES / 2) begin
        monitor_on = 1'b1;
        quiet = 1'b1;
      end
    end
    rst_n = 1'b1;
    start_pass();
    $display("lane bench: reset released at cycle %0d", cycle);

    // Idle, then set the controls and step junk before the first row
    repeat (4) begin
      drive_idle();
      tick();
    end
    drive_controls(1'b0);
    repeat (SETUP_CYCLES) begin
      if (take_gap()) begin
        drive_idle();
      end else begin
        drive_step(next_random(), 1'b0, 10'h0);
      end
      tick();
    end

    // Stream the case, aborting it with a reset in the reset test
    stream_rows(test_name == "reset" ? ABORT_STEP : 0, aborted);
    if (aborted) begin
      reset_mid_pass();
      start_pass();
      $display("lane bench: new pass starts at cycle %0d, the first cycle after the reset", cycle);
      stream_rows(0, aborted);
    end
    flush_rows();

    // Keep the first gapless case's latency for the figure
    if (gaps == 0 && figure_latency < 0) begin
      figure_latency = first_latency;
    end
    $display("lane bench: case %s ends at cycle %0d with %0d errors", case_name, cycle, error_count - case_error_start);
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("case=%s", case_list));
    void'($value$plusargs("case_dir=%s", case_directory));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("gaps=%d", gaps));
    void'($value$plusargs("seed=%d", seed));
    if (case_list == "") begin
      abandon("no case given, use +case=NAME or +case=NAME,NAME");
    end
    if (test_name != "" && test_name != "reset") begin
      abandon($sformatf("unknown test %s", test_name));
    end
    split_cases();

    // Check that every case exists before the first one runs
    foreach (case_names[n]) begin
      if (count_words({case_directory, "/", case_names[n], ".cfg"}) < 0) begin
        abandon($sformatf("case %s has no file %s/%s.cfg", case_names[n], case_directory, case_names[n]));
      end
    end

    // Run the cases in order
    foreach (case_names[n]) begin
      case_name = case_names[n];
      case_number = n + 1;
      run_case();
    end

    // Report
    if (figure_latency >= 0) begin
      $display("FIGURE lane_latency_cycles %0d", figure_latency);
    end
    $display("lane bench: %0d cases, %0d cycles, %0d errors", case_names.size(), cycle, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
