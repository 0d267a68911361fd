Respin bench: saturation flag and read-credit tests

--- a/tb/asp_lane_tb.sv
+++ b/tb/asp_lane_tb.sv
@@ -33,6 +33,7 @@
   logic [9:0] k_limit = '0;
   logic [3:0] scan_out;
   logic [1:0] spare_out;
+  logic [1:0] spare_in = 2'b00;
 
   asp_lane dut (
     .clk      (clk),
@@ -54,14 +55,14 @@
     .scan_en  (1'b0),
     .scan_in  (4'b0000),
     .scan_out (scan_out),
-    .spare_in (2'b00),
+    .spare_in (spare_in),
     .spare_out(spare_out)
   );
 
   // Run options
   string case_list = "";
   string case_names [$];
-  string case_directory = "tests/cases/lane";
+  string case_directory = "tests/cases/respin/lane";
   string test_name = "";
   int gaps = 0;
   int seed = 1;
@@ -101,6 +102,23 @@
   logic [2:0] reset_history = '0;
   logic [31:0] previous_data = '0;
 
+  // Saturation flag on spare_out[0], cleared by spare_in[0]
+  // Histories hold the pins of this tick and the two before it. A pin in tick x acts on the
+  // flag in cycle x + 2, which spare_out[0] shows in cycle x + 3, the monitor of tick x + 2.
+  string flag_test = "";
+  logic [31:0] flag_words [1];
+  logic flag_expected = 1'b0;
+  bit hold_clear = 1'b0;
+  logic [2:0] step_history = '0;
+  logic [2:0] clear_history = '0;
+  logic [2:0] reset_low_history = '0;
+  int step_number_history [3] = '{0, 0, 0};
+  int steps_total = 0;
+  int pass_origin = 0;
+  logic flag_previous = 1'b0;
+  int flag_events = 0;
+  int first_event_step = -1;
+
   // Clock
   initial begin
     void'($value$plusargs("period_ns=%f", period_ns));
@@ -248,17 +266,74 @@
     end
   endfunction
 
+  // Count an event that the flag shows, which needs a step in the tick two before
+  // Every event of a row lies between the row's first step and the cycle its last sample leaves.
+  function automatic void flag_event();
+    if (!step_history[2]) begin
+      report($sformatf("pass %0d: spare_out[0] high without a step three cycles before", pass_number));
+    end
+    if (rows_presented == 0 || step_number_history[2] < pass_origin) begin
+      report($sformatf("pass %0d: saturation event before the first row entered", pass_number));
+    end
+    if (out_count >= expected_total && cycle > last_out_cycle + 2) begin
+      report($sformatf("pass %0d: saturation event after the last row left", pass_number));
+    end
+    if (first_event_step < 0) begin
+      first_event_step = step_number_history[2] - pass_origin;
+    end
+    flag_events = flag_events + 1;
+  endfunction
+
+  // Check spare_out against the flag rules
+  function automatic void flag_monitor();
+    logic flag;
+    flag = spare_out[0];
+    if (!monitor_on) begin
+      flag_previous = flag;
+      return;
+    end
+    if (spare_out[1] != 1'b0) begin
+      report("spare_out[1] is high");
+    end
+    if (reset_low_history[2]) begin
+      if (flag) begin
+        report("spare_out[0] high three cycles after rst_n was low");
+      end
+    end else if (clear_history[2]) begin
+      if (flag) begin
+        flag_event();
+      end
+    end else if (flag && !flag_previous) begin
+      flag_event();
+    end else if (!flag && flag_previous) begin
+      report("spare_out[0] fell without a clear or a reset three cycles before");
+    end
+    flag_previous = flag;
+  endfunction
+
   // Advance to the next cycle and check its outputs
   task automatic tick();
+    logic [31:0] mixed;
     valid_delay2 = valid_delay1;
     valid_delay1 = in_valid;
     reset_history = {reset_history[1:0], rst_n};
+    spare_in[0] = hold_clear;
+    mixed = 32'(cycle) * 32'h9e37_79b9;
+    spare_in[1] = mixed[29];
+    step_history = {step_history[1:0], in_valid && rst_n};
+    clear_history = {clear_history[1:0], spare_in[0]};
+    reset_low_history = {reset_low_history[1:0], !rst_n};
+    step_number_history = '{steps_total, step_number_history[0], step_number_history[1]};
+    if (in_valid && rst_n) begin
+      steps_total = steps_total + 1;
+    end
     @(negedge clk);
     cycle = cycle + 1;
     if (cycle > watchdog_cycles) begin
       abandon($sformatf("watchdog: case %s has no end at cycle %0d (pass %0d, %0d of %0d samples out)", case_name, cycle, pass_number, out_count, expected_total));
     end
     monitor();
+    flag_monitor();
   endtask
 
   // Drive a cycle without a step, with junk on the data inputs
@@ -301,6 +376,8 @@
     out_count = 0;
     rows_presented = 0;
     quiet = 1'b0;
+    flag_events = 0;
+    first_event_step = -1;
   endfunction
 
   // Split the case list at its commas
@@ -347,6 +424,15 @@
     if (count != rows * ROW_LENGTH) begin
       abandon($sformatf("%s.out has %0d words, expected %0d", base, count, rows * ROW_LENGTH));
     end
+    count = count_words({base, ".flag"});
+    if (count != 1) begin
+      abandon($sformatf("%s.flag has %0d words, expected 1", base, count));
+    end
+    $readmemh({base, ".flag"}, flag_words);
+    if (flag_words[0] > 1) begin
+      abandon($sformatf("%s.flag holds %0d, not a flag", base, flag_words[0]));
+    end
+    flag_expected = flag_words[0][0];
     $readmemh({base, ".rows"}, row_numbers);
     $readmemh({base, ".in"}, input_words);
     $readmemh({base, ".out"}, expected_words);
@@ -368,6 +454,9 @@
           in_cycle[row] = cycle;
           rows_presented = rows_presented + 1;
         end
+        if (row == 0 && position == 0) begin
+          pass_origin = steps_total;
+        end
         tick();
         steps = steps + 1;
         if (steps == abort_step) begin
@@ -432,6 +521,67 @@
     rst_n = 1'b1;
   endtask
 
+  // Check the flag at the end of a pass
+  task automatic check_pass_flag();
+    if (hold_clear) begin
+      if ((flag_events > 0) != flag_expected) begin
+        report($sformatf("pass %0d with spare_in[0] held high: %0d saturation events, the model's flag is %0d", pass_number, flag_events, flag_expected));
+      end
+      $display("lane bench: pass %0d with spare_in[0] held high: %0d saturation events, the first at step %0d, model flag %0d",
+               pass_number, flag_events, first_event_step, flag_expected);
+    end else begin
+      if (flag_previous != flag_expected) begin
+        report($sformatf("pass %0d ends with spare_out[0] %0d, the model's flag is %0d", pass_number, flag_previous, flag_expected));
+      end
+      $display("lane bench: pass %0d ends with spare_out[0] %0d, model flag %0d, first event at step %0d",
+               pass_number, flag_previous, flag_expected, first_event_step);
+    end
+  endtask
+
+  // Clear the flag with one pulse of spare_in[0] after the last pass
+  task automatic clear_flag_pulse();
+    logic was_set;
+    int pulse_cycle;
+    was_set = flag_previous;
+    hold_clear = 1'b1;
+    drive_idle();
+    tick();
+    pulse_cycle = cycle;
+    hold_clear = 1'b0;
+    repeat (20) begin
+      drive_idle();
+      tick();
+    end
+    if (flag_previous) begin
+      report("spare_out[0] still high 20 cycles after a clear");
+    end
+    $display("lane bench: clear at cycle %0d, spare_out[0] was %0d and is %0d", pulse_cycle, was_set, flag_previous);
+  endtask
+
+  // Three passes: spare_in[0] held high, so that every event meets a clear, then a pass
+  // reset while its flag is set, then a whole pass that leaves the flag set
+  task automatic collide_passes();
+    bit aborted;
+    hold_clear = 1'b1;
+    stream_rows(0, aborted);
+    flush_rows();
+    check_pass_flag();
+    hold_clear = 1'b0;
+
+    // The first row's events come long before the reset, so the reset must meet a set flag.
+    start_pass();
+    stream_rows(ABORT_STEP, aborted);
+    if (flag_expected && !flag_previous) begin
+      report($sformatf("pass %0d: spare_out[0] low before the reset at step %0d", pass_number, ABORT_STEP));
+    end
+    reset_mid_pass();
+
+    start_pass();
+    stream_rows(0, aborted);
+    flush_rows();
+    check_pass_flag();
+  endtask
+
   // Run one case from its own reset to its last check
   task automatic run_case();
     bit aborted;
@@ -442,7 +592,7 @@
     gap_left = 0;
     random_state = (32'(seed) * 32'h9e37_79b9) | 32'h1;
     load_case();
-    watchdog_cycles = cycle + 2 * (rows * ROW_LENGTH + FLUSH_LIMIT + TRAILING_STEPS + 100) * (gaps != 0 ? 4 : 1) + 1000;
+    watchdog_cycles = cycle + 2 * (rows * ROW_LENGTH + FLUSH_LIMIT + TRAILING_STEPS + 100) * (gaps != 0 ? 4 : 1) * (flag_test != "" ? 2 : 1) + 1000;
     $display("lane bench: case %s (%0d of %0d), %0d rows, inverse %0d, rotate %0d, scale %0d, k_limit %0d, gaps %0d, seed %0d, test %s, period %.3f ns",
              case_name, case_number, case_names.size(), rows, config_words[0], config_words[1], config_words[2], config_words[6], gaps, seed, test_name == "" ? "stream" : test_name, period_ns);
 
@@ -482,14 +632,20 @@
     end
 
     // Stream the case, aborting it with a reset in the reset test
-    stream_rows(test_name == "reset" ? ABORT_STEP : 0, aborted);
-    if (aborted) begin
-      reset_mid_pass();
-      start_pass();
-      $display("lane bench: new pass starts at cycle %0d, the first cycle after the reset", cycle);
-      stream_rows(0, aborted);
+    if (flag_test == "collide") begin
+      collide_passes();
+    end else begin
+      stream_rows(test_name == "reset" ? ABORT_STEP : 0, aborted);
+      if (aborted) begin
+        reset_mid_pass();
+        start_pass();
+        $display("lane bench: new pass starts at cycle %0d, the first cycle after the reset", cycle);
+        stream_rows(0, aborted);
+      end
+      flush_rows();
+      check_pass_flag();
     end
-    flush_rows();
+    clear_flag_pulse();
 
     // Keep the first gapless case's latency for the figure
     if (gaps == 0 && figure_latency < 0) begin
@@ -505,12 +661,16 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("gaps=%d", gaps));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("flag=%s", flag_test));
     if (case_list == "") begin
       abandon("no case given, use +case=NAME or +case=NAME,NAME");
     end
     if (test_name != "" && test_name != "reset") begin
       abandon($sformatf("unknown test %s", test_name));
     end
+    if (flag_test != "" && (flag_test != "collide" || test_name != "")) begin
+      abandon($sformatf("unknown flag test %s, or one combined with test %s", flag_test, test_name));
+    end
     split_cases();
 
     // Check that every case exists before the first one runs
--- a/tb/asp_tb_data.sv
+++ b/tb/asp_tb_data.sv
@@ -16,6 +16,9 @@
   localparam logic [11:0] REGISTER_LAYER0 = 12'h080;
   localparam logic [11:0] REGISTER_SATURATION = 12'h0F0;
 
+  // SATURATION bit 31 reads 1 in the respin
+  localparam logic [31:0] RESPIN_MARK = 32'h8000_0000;
+
   localparam logic [31:0] ID_VALUE = 32'h41535031;
 
   // Bench memory map in beats
@@ -73,6 +76,7 @@
   localparam int LATENCY_FIXED1 = 1;
   localparam int LATENCY_RANDOM = 2;
   localparam int LATENCY_BURST = 3;
+  localparam int LATENCY_FIXED = 4;
   localparam int READY_ALWAYS = 0;
   localparam int READY_RANDOM = 1;
   localparam int READY_STALL = 2;
--- a/tb/asp_tb_memory.sv
+++ b/tb/asp_tb_memory.sv
@@ -18,7 +18,7 @@
 );
 
   localparam int BEATS = 2 ** 21;
-  localparam int CREDITS = 16;
+  localparam int CREDITS = 24;
   localparam int MAX_LATENCY = 16;
   localparam int QUEUE_SIZE = 64;
   localparam int QUIET_CYCLES = 20;
@@ -30,6 +30,7 @@
 
   // Settings that the bench changes while it runs
   int latency_mode;
+  int fixed_latency;
   int burst_cycles;
   int read_ready_mode;
   int read_ready_percent;
@@ -53,6 +54,11 @@
   longint first_read_cycle;
   longint release_cycle;
   int outstanding_peak;
+  longint credit_stops;
+  int accept_run;
+  int longest_run;
+  longint stop_cycle;
+  longint stops_in_pattern;
   longint region_reads [5];
   longint region_writes [5];
   int errors;
@@ -94,6 +100,9 @@
   int region_length [5];
   int unexpected_writes;
 
+  // A request at the credit limit waits for a return
+  bit credit_full;
+
   // Lane pacing in phase A
   bit pace_check;
   longint lane_write_cycle [4];
@@ -101,6 +110,7 @@
 
   initial begin
     latency_mode = LATENCY_FIXED16;
+    fixed_latency = MAX_LATENCY;
     burst_cycles = 128;
     read_ready_mode = READY_ALWAYS;
     read_ready_percent = 100;
@@ -122,6 +132,9 @@
     first_read_cycle = -1;
     release_cycle = -1;
     outstanding_peak = 0;
+    credit_stops = 0;
+    clear_credit_counts();
+    credit_full = 0;
     errors = 0;
     error_reports = 0;
     queue_head = 0;
@@ -357,9 +370,30 @@
     end
   endtask
 
+  // Statistics of the credit limit
+  // A run counts acceptances in consecutive cycles. A stop is an acceptance that reaches the
+  // limit with no beat returned in its cycle, and at a latency of 24 with a read wanted in
+  // every cycle the next stop comes exactly CREDITS + 1 cycles later.
+  function automatic void clear_credit_counts();
+    credit_stops = 0;
+    accept_run = 0;
+    longest_run = 0;
+    stop_cycle = -1;
+    stops_in_pattern = 0;
+  endfunction
+
+  function automatic void count_stop();
+    credit_stops++;
+    if (stop_cycle >= 0 && cycle - stop_cycle == CREDITS + 1) begin
+      stops_in_pattern++;
+    end
+    stop_cycle = cycle;
+  endfunction
+
   function automatic int next_latency();
     case (latency_mode)
       LATENCY_FIXED1: return 1;
+      LATENCY_FIXED: return fixed_latency;
       LATENCY_RANDOM: return 1 + int'(draw() % MAX_LATENCY);
       LATENCY_BURST: return ((cycle - phase_origin) / burst_cycles) % 2 == 0 ? MAX_LATENCY : 1;
       default: return MAX_LATENCY;
@@ -483,8 +517,21 @@
     // accept requests, so that a read of a beat written in the same cycle gets the old data
     read_taken = reset_seen && rst_n && fmr_req_valid && fmr_req_ready;
     write_taken = reset_seen && rst_n && fmw_valid && fmw_ready;
+
+    // no request while the limit is reached and no beat has returned since
+    if (!rst_n) begin
+      credit_full = 0;
+    end else if (credit_full && fmr_req_valid) begin
+      report_error($sformatf("read request with %0d reads outstanding and no beat returned since the last acceptance", CREDITS));
+    end
     if (read_taken) begin
       accept_read(fmr_req_addr);
+      accept_run++;
+      if (accept_run > longest_run) begin
+        longest_run = accept_run;
+      end
+    end else begin
+      accept_run = 0;
     end
     if (write_taken) begin
       accept_write(fmw_addr, fmw_data);
@@ -495,6 +542,10 @@
       reads_returned++;
       queue_head = (queue_head + 1) % QUEUE_SIZE;
       queue_count--;
+      credit_full = 0;
+    end else if (read_taken && reads_accepted - reads_returned == CREDITS) begin
+      credit_full = 1;
+      count_stop();
     end
     read_pending = rst_n && fmr_req_valid && !read_taken;
     read_pending_address = fmr_req_addr;
--- a/tb/asp_top_tb.sv
+++ b/tb/asp_top_tb.sv
@@ -20,6 +20,9 @@
   localparam int SYNC_THROUGH = 2;
   localparam int SYNC_WATCH_CYCLES = 300;
 
+  // The respin's vectors add the model's saturation flags to the base cases
+  localparam string CASE_ROOT = "tests/cases/respin/top";
+
   // Ports
   logic                   clk;
   logic                   rst_n;
@@ -353,7 +356,7 @@
         for (int kind = 0; kind < kind_count; kind++) begin
           if (step < last_step || kind <= last_kind) begin
             label = $sformatf("s%0d_%s", step, kind_name(kind));
-            u_memory.add_checkpoint(kind_region(step, kind), label, $sformatf("tests/cases/top/%s/%s.hash", case_name, label), index);
+            u_memory.add_checkpoint(kind_region(step, kind), label, $sformatf("%s/%s/%s.hash", CASE_ROOT, case_name, label), index);
             checkpoint_index[step][kind] = index;
           end
         end
@@ -492,6 +495,7 @@
       register_model[word] = setting_reset_value(12'(4 * word));
     end
     register_model[REGISTER_ID / 4] = ID_VALUE;
+    register_model[REGISTER_SATURATION / 4] = RESPIN_MARK;
   endtask
 
   task automatic expect_write(input logic [11:0] offset, input logic [31:0] value);
@@ -1844,7 +1848,7 @@
     // reset values
     check_registers();
     expect_read(REGISTER_STATUS, {21'h0, 3'(PHASE_IDLE), 8'h00}, 32'h0000_0707);
-    expect_read(REGISTER_SATURATION, 32'h0, 32'hFFFFFFFF);
+    expect_read(REGISTER_SATURATION, RESPIN_MARK, 32'hFFFFFFFF);
 
     // every setting holds exactly its fields
     for (int word = 0; word < register_words; word++) begin
@@ -2132,6 +2136,578 @@
     expect_status(0, 0, 0);
   endtask
 
+  // Respin: saturation flags and read credits
+  localparam int RESPIN_CREDITS = 24;
+  localparam int BOUND_OUTSTANDING = 17;
+  localparam int LONG_LATENCY = 40;
+  localparam int CREDIT_SETTLE_READS = 200;
+  localparam int CREDIT_WINDOW_READS = 2000;
+  localparam int WORKLOAD_LATENCY = 24;
+  localparam int FLAG_READ_GAP = 2000;
+  localparam int FLAG_RESET_CYCLES = 40;
+  localparam logic [11:0] FLAG_STEPS = 12'h888;
+
+  // Flags that the model leaves after each step, and the bench's view of them
+  logic [3:0] model_flags [12];
+  longint inverse_start [12];
+  longint inverse_end [12];
+  logic [3:0] flags_kept;
+  logic [3:0] flags_cleared;
+  int flag_reads;
+
+  initial begin
+    for (int step = 0; step < 12; step++) begin
+      model_flags[step] = 4'h0;
+      inverse_start[step] = -1;
+      inverse_end[step] = -1;
+    end
+    flags_kept = 4'h0;
+    flags_cleared = 4'h0;
+    flag_reads = 0;
+  end
+
+  // SATURATION as read with the given flags
+  function automatic logic [31:0] saturation_value(input logic [3:0] flags);
+    return RESPIN_MARK | {28'h0, flags};
+  endfunction
+
+  // Read the model's SATURATION after each step of the frame
+  task automatic load_model_flags(input logic [11:0] steps);
+    int file;
+    int status;
+    logic [31:0] value;
+    string path;
+    path = $sformatf("%s/%s/saturation.hex", CASE_ROOT, case_name);
+    file = $fopen(path, "r");
+    if (file == 0) begin
+      abort_bench($sformatf("model flags %s cannot be opened", path));
+      return;
+    end
+    for (int step = 0; step < step_count; step++) begin
+      model_flags[step] = 4'h0;
+      if (steps[step]) begin
+        status = $fscanf(file, "%h", value);
+        if (status != 1 || value > 32'hF) begin
+          abort_bench($sformatf("%s has no flags for step %0d", path, step));
+          return;
+        end
+        model_flags[step] = value[3:0];
+      end
+    end
+    $fclose(file);
+  endtask
+
+  // Mark the first read of phase C and the end of phase D of each step
+  // Phase C reads Q only once phase B has written all of it, so the first read of Q after
+  // that is phase C's. Every event of a row lies between its first read and its last write.
+  task automatic watch_inverse(input logic [11:0] steps);
+    fork
+      begin
+        longint reads;
+        for (int step = 0; step < step_count; step++) begin
+          if (steps[step]) begin
+            while (!u_memory.checkpoint_complete(checkpoint_index[step][KIND_B])) begin
+              @(posedge clk);
+            end
+            reads = u_memory.region_reads[REGION_Q];
+            while (u_memory.region_reads[REGION_Q] == reads) begin
+              @(posedge clk);
+            end
+            inverse_start[step] = cycle;
+            $display("FLAGS step %0d: first read of phase C at cycle %0d", step, cycle);
+            while (!u_memory.checkpoint_complete(checkpoint_index[step][KIND_D])) begin
+              @(posedge clk);
+            end
+            inverse_end[step] = cycle;
+            $display("FLAGS step %0d: phase D written at cycle %0d", step, cycle);
+          end
+        end
+      end
+    join_none
+  endtask
+
+  function automatic int first_step(input logic [11:0] steps);
+    for (int step = 0; step < 12; step++) begin
+      if (steps[step]) return step;
+    end
+    return 12;
+  endfunction
+
+  // Hold a SATURATION value, read between two cycles of a step, to the rules of the ports
+  task automatic check_flags(input int step, input logic [31:0] data, input longint start, input longint finish);
+    logic [3:0] flags;
+    flags = data[3:0];
+    if (data[31:4] != RESPIN_MARK[31:4]) begin
+      report_error($sformatf("SATURATION %08h, bits 31:4 are not those of %08h", data, RESPIN_MARK));
+    end
+    if ((flags & ~model_flags[step]) != 4'h0) begin
+      report_error($sformatf("SATURATION %08h sets a flag that the model never sets up to step %0d (model %x)", data, step, model_flags[step]));
+    end
+    if (step == first_step(frame_steps) && (inverse_start[step] < 0 || inverse_start[step] > finish) && flags != 4'h0) begin
+      report_error($sformatf("SATURATION %08h before the first inverse pass of the frame", data));
+    end
+    if ((flags_kept & ~flags) != 4'h0) begin
+      report_error($sformatf("SATURATION %08h lost flags %x without a clear", data, flags_kept & ~flags));
+    end
+    if (inverse_end[step] >= 0 && inverse_end[step] < start && ((flags ^ model_flags[step]) & ~flags_cleared) != 4'h0) begin
+      report_error($sformatf("SATURATION %08h after phase D of step %0d, model %x", data, step, model_flags[step]));
+    end
+    flags_kept |= flags;
+  endtask
+
+  task automatic read_flags(input int step, output logic [31:0] data);
+    int response;
+    longint start;
+    start = cycle;
+    u_ahb.read(REGISTER_SATURATION, data, response);
+    flag_reads++;
+    if (response != RESPONSE_OKAY) begin
+      report_error($sformatf("SATURATION read got response %0d", response));
+      data = 32'h0;
+      return;
+    end
+    check_flags(step, data, start, cycle);
+  endtask
+
+  // Write SATURATION, which is served during a frame too
+  task automatic clear_flags(input logic [31:0] value);
+    expect_write(REGISTER_SATURATION, value);
+    flags_kept &= ~value[3:0];
+    flags_cleared |= value[3:0];
+  endtask
+
+  // Read the flags every few thousand cycles until phase D of the step ends or a flag shows
+  // Writes of 0 and of the lanes that the model never sets go between the reads.
+  task automatic follow_flags(input int step, input bit stop_at_flag, output logic [31:0] data);
+    int turn;
+    turn = 0;
+    data = 32'h0;
+    while (inverse_end[step] < 0) begin
+      repeat (FLAG_READ_GAP) @(posedge clk);
+      read_flags(step, data);
+      if (stop_at_flag && data[3:0] != 4'h0) begin
+        $display("FLAGS step %0d: SATURATION %08h at cycle %0d", step, data, cycle);
+        return;
+      end
+      turn++;
+      if (turn % 4 == 1) begin
+        clear_flags(32'h0);
+      end else if (turn % 4 == 3) begin
+        clear_flags({28'h0, ~model_flags[step]});
+      end
+    end
+    read_flags(step, data);
+    $display("FLAGS step %0d: SATURATION %08h after phase D (model %x), %0d reads", step, data, model_flags[step], flag_reads);
+  endtask
+
+  // Lowest lane whose flag the model sets, when it sets at least two
+  function automatic int lane_to_clear(input logic [3:0] flags);
+    int count;
+    int lane;
+    count = 0;
+    lane = -1;
+    for (int index = 3; index >= 0; index--) begin
+      if (flags[index]) begin
+        count++;
+        lane = index;
+      end
+    end
+    return count >= 2 ? lane : -1;
+  endfunction
+
+  function automatic int highest_flag(input logic [3:0] flags);
+    for (int index = 3; index >= 0; index--) begin
+      if (flags[index]) return index;
+    end
+    return -1;
+  endfunction
+
+  // Run frame3 up to its first step's phase A, with the images of steps 3 and 7 in memory
+  task automatic start_flag_frame();
+    cycle_limit = 1600000;
+    u_memory.fill_field(0);
+    u_memory.fill_field(1);
+    u_memory.fill_layer(3);
+    u_memory.fill_layer(7);
+    set_regions(FLAG_STEPS);
+    start_bench();
+    load_model_flags(FLAG_STEPS);
+    program_settings(FLAG_STEPS);
+    check_registers();
+    expect_read(REGISTER_SATURATION, RESPIN_MARK, 32'hFFFFFFFF);
+    clear_flags(32'hF);
+    expect_read(REGISTER_SATURATION, RESPIN_MARK, 32'hFFFFFFFF);
+    setup_checkpoints(FLAG_STEPS, KIND_D, 1);
+    flags_kept = 4'h0;
+    flags_cleared = 4'h0;
+    watch_inverse(FLAG_STEPS);
+    poll_enable = 1;
+    stall_watch = 1;
+    pulse_frame_sync();
+  endtask
+
+  // Flags read and cleared while the frame runs
+  task automatic test_flags();
+    logic [31:0] data;
+    logic [31:0] expected;
+    int lane;
+    int response;
+    longint reads_before;
+    start_flag_frame();
+    follow_flags(3, 0, data);
+
+    // clear in phase A of step 7, where no flag can be set
+    wait_phase(7, PHASE_A);
+    lane = lane_to_clear(model_flags[3]);
+    if (lane < 0) begin
+      abort_bench($sformatf("the model sets flags %x in step 3, fewer than two lanes to clear one of", model_flags[3]));
+      return;
+    end
+    reads_before = u_memory.reads_accepted;
+    expected = saturation_value(model_flags[3]);
+    expect_read(REGISTER_SATURATION, expected, 32'hFFFFFFFF);
+    clear_flags(32'h1 << lane);
+    expected &= ~(32'h1 << lane);
+    expect_read(REGISTER_SATURATION, expected, 32'hFFFFFFFF);
+    clear_flags(32'h0);
+    expect_read(REGISTER_SATURATION, expected, 32'hFFFFFFFF);
+    clear_flags(32'hFFFFFFF0);
+    expect_read(REGISTER_SATURATION, expected, 32'hFFFFFFFF);
+    u_ahb.access(1, REGISTER_SATURATION, 32'hF, 3'd1, 1, data, response);
+    if (response != RESPONSE_ERROR) begin
+      report_error($sformatf("halfword write to SATURATION got response %0d", response));
+    end
+    u_ahb.access(0, REGISTER_SATURATION, 32'h0, 3'd0, 1, data, response);
+    if (response != RESPONSE_ERROR) begin
+      report_error($sformatf("byte read of SATURATION got response %0d", response));
+    end
+    expect_read(REGISTER_SATURATION, expected, 32'hFFFFFFFF);
+    clear_flags(32'hF);
+    expect_read(REGISTER_SATURATION, RESPIN_MARK, 32'hFFFFFFFF);
+    $display("FLAGS cleared lane %0d of %x, then all, with %0d reads accepted meanwhile", lane, model_flags[3], u_memory.reads_accepted - reads_before);
+    if (u_memory.reads_accepted == reads_before) begin
+      report_error("the frame made no reads while the flags were cleared");
+    end
+    if (inverse_start[7] >= 0) begin
+      report_error("step 7 reached phase C before the clears ended");
+    end
+  endtask
+
+  // Reset clk alone with a write of SATURATION in its handshake and a read during the reset
+  task automatic flag_clk_reset_event(input logic [3:0] clearing);
+    logic [31:0] data;
+    logic [31:0] caught_data;
+    int response;
+    int caught_response;
+    bit caught_done;
+    longint fall_cycle;
+    longint release_edge;
+    poll_enable = 0;
+    reset_tolerant = 1;
+    u_ahb.acquire();
+    caught_done = 0;
+    fork
+      begin
+        @(negedge hclk);
+        u_ahb.run_transfer(1, 1, REGISTER_SATURATION, {28'h0, clearing}, 3'd2, 1, caught_data, caught_response);
+        caught_done = 1;
+      end
+    join_none
+    wait (u_ahb.slave_data_phase);
+    @(posedge hclk);
+    @(negedge clk);
+    #0.1;
+    rst_n = 1'b0;
+    fall_cycle = cycle;
+    $display("RESET clk at cycle %0d with a write of %x to SATURATION in its handshake, %0d reads outstanding", cycle, clearing,
+      u_memory.reads_accepted - u_memory.reads_returned);
+
+    // a read during the reset gets ERROR
+    wait (caught_done);
+    @(negedge hclk);
+    u_ahb.run_transfer(1, 0, REGISTER_SATURATION, 32'h0, 3'd2, 1, data, response);
+    if (response != RESPONSE_ERROR) begin
+      report_error($sformatf("SATURATION read during the clk reset got response %0d", response));
+    end
+    if (cycle >= fall_cycle + FLAG_RESET_CYCLES) begin
+      report_error("clk reset ended before the transfers during it");
+    end
+    while (cycle < fall_cycle + FLAG_RESET_CYCLES) begin
+      @(negedge clk);
+    end
+    #0.1;
+    rst_n = 1'b1;
+    release_edge = u_ahb.edge_count;
+    status_busy = 0;
+    status_key = 0;
+    reset_register_model();
+    $display("RESET caught write ended with response %0d", caught_response);
+    if (caught_response != RESPONSE_OKAY && caught_response != RESPONSE_ERROR) begin
+      report_error($sformatf("write caught by the clk reset got response %0d", caught_response));
+    end
+
+    // the first transfer served reads no flag set
+    while (u_ahb.edge_count < release_edge + 4) begin
+      @(negedge hclk);
+    end
+    if (u_ahb.edge_count != release_edge + 4) begin
+      report_error("first hclk cycle after the clk reset missed");
+    end
+    u_ahb.run_transfer(1, 0, REGISTER_SATURATION, 32'h0, 3'd2, 1, data, response);
+    if (response != RESPONSE_OKAY || data != RESPIN_MARK) begin
+      report_error($sformatf("SATURATION read in the first hclk cycle after the clk reset: response %0d, %08h", response, data));
+    end
+    u_ahb.release_bus();
+    reset_tolerant = 0;
+    flags_kept = 4'h0;
+    check_registers();
+    poll_enable = 1;
+  endtask
+
+  // Reset clk alone while phase D sets flags, then run a frame at 24 credits
+  task automatic test_flag_clk_reset();
+    logic [31:0] data;
+    int rows;
+    rows = rows_to_check == 0 ? 32 : rows_to_check;
+    start_flag_frame();
+    follow_flags(3, 1, data);
+    if (data[3:0] == 4'h0 || inverse_end[3] >= 0) begin
+      report_error("no flag showed while phase D of step 3 ran");
+    end
+    // the write in the handshake names only lanes without events, so that the reset alone must clear the flags
+    flag_clk_reset_event(~model_flags[3]);
+
+    // no flag is set again before a frame
+    for (int read = 0; read < 5; read++) begin
+      repeat (1000) @(posedge clk);
+      expect_read(REGISTER_SATURATION, RESPIN_MARK, 32'hFFFFFFFF);
+    end
+
+    // the first frame after the reset reaches 24 reads outstanding
+    u_memory.fill_field(0);
+    u_memory.latency_mode = LATENCY_FIXED;
+    u_memory.fixed_latency = LONG_LATENCY;
+    u_memory.outstanding_peak = 0;
+    u_memory.clear_credit_counts();
+    program_settings(FLAG_STEPS);
+    check_registers();
+    setup_checkpoints(FLAG_STEPS, KIND_A, 1);
+    pulse_frame_sync();
+    wait_rows(3, KIND_A, rows);
+    $display("CREDITS after the clk reset: peak %0d outstanding at latency %0d, the limit reached %0d times", u_memory.outstanding_peak, LONG_LATENCY, u_memory.credit_stops);
+    if (u_memory.outstanding_peak != RESPIN_CREDITS) begin
+      report_error($sformatf("the frame after the clk reset had at most %0d reads outstanding at latency %0d, not %0d", u_memory.outstanding_peak, LONG_LATENCY, RESPIN_CREDITS));
+    end
+    expect_read(REGISTER_SATURATION, RESPIN_MARK, 32'hFFFFFFFF);
+  endtask
+
+  // Reset hclk alone around flag reads and a clearing write, while the frame runs
+  task automatic test_flag_hclk_reset();
+    logic [31:0] data;
+    logic [31:0] unchanged;
+    logic [31:0] written;
+    int lane;
+    int response;
+    int next_response;
+    longint start;
+    start_flag_frame();
+
+    // during a read before any inverse pass
+    wait_phase(3, PHASE_B);
+    start = cycle;
+    hclk_reset_event(0, REGISTER_SATURATION, 32'h0, 2, 0, REGISTER_SATURATION, 32'h0, response, next_response, data);
+    $display("RESET hclk in phase B of step 3: SATURATION %08h in the first hclk cycle after it, response %0d", data, next_response);
+    if (next_response != RESPONSE_OKAY) begin
+      report_error($sformatf("SATURATION read in the first hclk cycle after the hclk reset got response %0d", next_response));
+    end else begin
+      check_flags(3, data, start, cycle);
+    end
+
+    // during a read while phase D sets flags
+    follow_flags(3, 1, data);
+    if (data[3:0] == 4'h0 || inverse_end[3] >= 0) begin
+      report_error("no flag showed while phase D of step 3 ran");
+    end
+    start = cycle;
+    hclk_reset_event(0, REGISTER_SATURATION, 32'h0, 3, 0, REGISTER_SATURATION, 32'h0, response, next_response, data);
+    $display("RESET hclk in phase D of step 3: SATURATION %08h in the first hclk cycle after it, response %0d", data, next_response);
+    if (next_response != RESPONSE_OKAY) begin
+      report_error($sformatf("SATURATION read in the first hclk cycle after the hclk reset got response %0d", next_response));
+    end else begin
+      check_flags(3, data, start, cycle);
+    end
+
+    // the frame goes on setting flags
+    follow_flags(3, 0, data);
+
+    // Clearing writes cut short by the reset
+    // The reset falls half an hclk cycle before the request rises, then half a cycle after
+    // it. The written flag may read either value, and every other bit must be exact.
+    lane = lane_to_clear(model_flags[3]);
+    if (lane < 0) begin
+      abort_bench($sformatf("the model sets flags %x in step 3, fewer than two lanes to clear one of", model_flags[3]));
+      return;
+    end
+    written = 32'h1 << lane;
+    unchanged = saturation_value(model_flags[3]);
+    for (int delay = 0; delay < 2; delay++) begin
+      hclk_reset_event(1, REGISTER_SATURATION, written, delay, 0, REGISTER_SATURATION, 32'h0, response, next_response, data);
+      $display("RESET hclk %0d cycles into a clear of lane %0d: response %0d, then SATURATION %08h, %08h before", delay, lane, response, data, unchanged);
+      if (next_response != RESPONSE_OKAY || ((data ^ unchanged) & ~written) != 32'h0 || (data & ~unchanged) != 32'h0) begin
+        report_error($sformatf("SATURATION after an hclk reset %0d cycles into a clear of lane %0d: response %0d, %08h, %08h before",
+                               delay, lane, next_response, data, unchanged));
+      end
+      unchanged = data;
+    end
+
+    // a clearing write with the reset 10 ps into its START cycle has no effect
+    lane = highest_flag(unchanged[3:0]);
+    if (lane < 0) begin
+      abort_bench($sformatf("no flag left to clear in a START cycle, SATURATION %08h", unchanged));
+      return;
+    end
+    written = 32'h1 << lane;
+    start_cycle_reset(REGISTER_SATURATION, written, unchanged, unchanged & ~written, 0, data);
+
+    // one with the reset 10 ps before the end of that cycle clears the flag or leaves it
+    start_cycle_reset(REGISTER_SATURATION, written, unchanged, unchanged & ~written, 1, data);
+    unchanged = data;
+
+    // a read in the first hclk cycle after the reset gives the flags as they stood
+    hclk_reset_event(0, REGISTER_SATURATION, 32'h0, 4, 0, REGISTER_SATURATION, 32'h0, response, next_response, data);
+    if (next_response != RESPONSE_OKAY || data != unchanged) begin
+      report_error($sformatf("SATURATION in the first hclk cycle after an hclk reset: response %0d, %08h, expected %08h", next_response, data, unchanged));
+    end
+
+    // the credits are unchanged, 24 at a latency of 40 in phase A of step 7
+    u_memory.outstanding_peak = 0;
+    u_memory.clear_credit_counts();
+    u_memory.fixed_latency = LONG_LATENCY;
+    u_memory.latency_mode = LATENCY_FIXED;
+    wait_reads(4000);
+    u_memory.latency_mode = LATENCY_FIXED16;
+    $display("CREDITS after the hclk resets: peak %0d outstanding at latency %0d, the limit reached %0d times", u_memory.outstanding_peak, LONG_LATENCY, u_memory.credit_stops);
+    if (u_memory.outstanding_peak != RESPIN_CREDITS) begin
+      report_error($sformatf("at most %0d reads outstanding at latency %0d after the hclk resets, not %0d", u_memory.outstanding_peak, LONG_LATENCY, RESPIN_CREDITS));
+    end
+    wait_rows(7, KIND_A, 16);
+    clear_flags(32'hF);
+    expect_read(REGISTER_SATURATION, RESPIN_MARK, 32'hFFFFFFFF);
+    if (inverse_start[7] >= 0) begin
+      report_error("step 7 reached phase C before the test ended");
+    end
+  endtask
+
+  // Phase A reaches the limit of 24 reads outstanding at latencies of 40, 23 and 24 cycles
+  task automatic test_credits();
+    int rows;
+    cycle_limit = 400000;
+    rows = rows_to_check == 0 ? 64 : rows_to_check;
+    u_memory.latency_mode = LATENCY_FIXED;
+    u_memory.fixed_latency = LONG_LATENCY;
+    u_memory.fill_images(12'h002);
+    set_regions(12'h002);
+    start_bench();
+    program_settings(12'h002);
+    setup_checkpoints(12'h002, KIND_A, 1);
+    stall_watch = 1;
+    poll_enable = 1;
+    u_memory.outstanding_peak = 0;
+    u_memory.clear_credit_counts();
+    pulse_frame_sync();
+    wait_rows(1, KIND_A, rows);
+    $display("CREDITS peak %0d outstanding at latency %0d, the limit reached %0d times", u_memory.outstanding_peak, LONG_LATENCY, u_memory.credit_stops);
+    if (u_memory.outstanding_peak != RESPIN_CREDITS) begin
+      report_error($sformatf("at most %0d reads outstanding at latency %0d, not %0d", u_memory.outstanding_peak, LONG_LATENCY, RESPIN_CREDITS));
+    end
+
+    // the same with fmr_req_ready low at random
+    u_memory.read_ready_mode = READY_RANDOM;
+    u_memory.read_ready_percent = 70;
+    wait_rows(1, KIND_A, rows + 32);
+    u_memory.read_ready_mode = READY_ALWAYS;
+    $display("CREDITS with random ready: peak %0d, the limit reached %0d times", u_memory.outstanding_peak, u_memory.credit_stops);
+
+    // Phase A with the first corner turn wants a read in every cycle, so only the credits
+    // stop the port. At a latency of 23 they never do.
+    credit_window(23);
+    if (u_memory.credit_stops != 0 || u_memory.longest_run < CREDIT_WINDOW_READS) begin
+      report_error($sformatf("fmr_req_valid fell at latency 23: %0d stops, at most %0d acceptances in a row", u_memory.credit_stops, u_memory.longest_run));
+    end
+
+    // at 24, they stop it for one cycle in every 25
+    credit_window(24);
+    if (u_memory.longest_run != RESPIN_CREDITS || u_memory.credit_stops < CREDIT_WINDOW_READS / (RESPIN_CREDITS + 1)
+        || u_memory.stops_in_pattern != u_memory.credit_stops - 1) begin
+      report_error($sformatf("at latency 24, %0d acceptances in a row at most and %0d stops, of which %0d follow the one before by %0d cycles",
+                             u_memory.longest_run, u_memory.credit_stops, u_memory.stops_in_pattern, RESPIN_CREDITS + 1));
+    end
+  endtask
+
+  // Take a window of reads at a fixed latency, once the returns have settled to it
+  task automatic credit_window(input int latency);
+    u_memory.fixed_latency = latency;
+    wait_reads(CREDIT_SETTLE_READS);
+    u_memory.outstanding_peak = 0;
+    u_memory.clear_credit_counts();
+    wait_reads(CREDIT_WINDOW_READS);
+    $display("CREDITS at latency %0d: peak %0d outstanding, at most %0d acceptances in a row, the limit reached %0d times, %0d of them %0d cycles after the one before",
+             latency, u_memory.outstanding_peak, u_memory.longest_run, u_memory.credit_stops, u_memory.stops_in_pattern, RESPIN_CREDITS + 1);
+    if (u_memory.outstanding_peak != RESPIN_CREDITS) begin
+      report_error($sformatf("at most %0d reads outstanding at latency %0d, not %0d", u_memory.outstanding_peak, latency, RESPIN_CREDITS));
+    end
+  endtask
+
+  // The workload at latency 16, then the same step from a reset at latency 24
+  task automatic test_workload_respin();
+    longint start_cycle;
+    longint step_cycles;
+    int done_mark;
+    test_workload();
+    load_model_flags(12'h002);
+    $display("CREDITS peak %0d outstanding at latency 16", u_memory.outstanding_peak);
+    if (u_memory.outstanding_peak > BOUND_OUTSTANDING) begin
+      report_error($sformatf("%0d reads outstanding at latency 16, more than %0d", u_memory.outstanding_peak, BOUND_OUTSTANDING));
+    end
+    expect_read(REGISTER_SATURATION, saturation_value(model_flags[1]), 32'hFFFFFFFF);
+
+    // reset both clocks, which ends the held frame
+    poll_enable = 0;
+    reset_tolerant = 1;
+    stall_watch = 0;
+    frame_checked = 0;
+    u_memory.tracking = 0;
+    u_ahb.acquire();
+    start_bench();
+    status_busy = 0;
+    status_key = 0;
+    reset_register_model();
+    u_ahb.release_bus();
+    reset_tolerant = 0;
+
+    // one step at latency 24
+    cycle_limit = cycle + 1500000;
+    u_memory.fill_field(0);
+    u_memory.latency_mode = LATENCY_FIXED;
+    u_memory.fixed_latency = WORKLOAD_LATENCY;
+    u_memory.outstanding_peak = 0;
+    program_settings(12'h002);
+    check_registers();
+    setup_checkpoints(12'h002, KIND_D, 0);
+    poll_enable = 1;
+    stall_watch = 1;
+    done_mark = done_count;
+    pulse_frame_sync();
+    start_cycle = frame_sync_cycle;
+    wait_done(done_mark + 1);
+    step_cycles = done_cycle - start_cycle;
+    frame_checked = 0;
+    $display("FIGURE step_cycles_latency24 %0d", step_cycles);
+    $display("CREDITS peak %0d outstanding at latency %0d, the limit reached %0d times", u_memory.outstanding_peak, WORKLOAD_LATENCY, u_memory.credit_stops);
+    expect_read(REGISTER_SATURATION, saturation_value(model_flags[1]), 32'hFFFFFFFF);
+    expect_status(0, 0, 0);
+  endtask
+
   // Test selection
   initial begin
     // let every block initialise its variables first
@@ -2145,13 +2721,16 @@
     if (!$value$plusargs("case=%s", case_name)) begin
       case (test_name)
         "frame3": case_name = "frame3";
+        "flags": case_name = "frame3";
+        "flag_clk_reset": case_name = "frame3";
+        "flag_hclk_reset": case_name = "frame3";
         "traffic": case_name = "step1_divide";
         "far": case_name = "step1_far";
         "wide_c_fine": case_name = "step1_wide_c";
         default: case_name = "step1";
       endcase
     end
-    $display("TEST %s, clk period %0.3f ns, expected hashes from tests/cases/top/%s", test_name, 2.0 * clk_half_ns, case_name);
+    $display("TEST %s, clk period %0.3f ns, expected hashes from %s/%s", test_name, 2.0 * clk_half_ns, CASE_ROOT, case_name);
     case (test_name)
       "workload": test_workload();
       "traffic": test_traffic();
@@ -2167,6 +2746,11 @@
       "far": test_far();
       "wide_c_fine": test_wide_c_fine();
       "frame3": test_frame3();
+      "workload_respin": test_workload_respin();
+      "flags": test_flags();
+      "flag_clk_reset": test_flag_clk_reset();
+      "flag_hclk_reset": test_flag_hclk_reset();
+      "credits": test_credits();
       default: report_error($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
