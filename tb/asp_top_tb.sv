// Top-level testbench
`timescale 1ns/1ps
module asp_top_tb;
  import asp_tb_data::*;

  localparam int SCAN_CHAINS = 20;
  localparam int FRAME_SYNC_CYCLES = 8;
  localparam int STALL_LIMIT = 20000;
  localparam int ERROR_LIMIT = 100;
  localparam int QUIET_CYCLES = 20;
  localparam int KINDS = 6;
  localparam int KIND_A = 0;
  localparam int KIND_CT1 = 1;
  localparam int KIND_B = 2;
  localparam int KIND_C = 3;
  localparam int KIND_CT2 = 4;
  localparam int KIND_D = 5;
  localparam int SYNC_PULSE = 0;
  localparam int SYNC_INSIDE = 1;
  localparam int SYNC_THROUGH = 2;
  localparam int SYNC_WATCH_CYCLES = 300;

  // Ports
  logic                   clk;
  logic                   rst_n;
  logic                   hclk;
  logic                   hresetn;
  logic                   frame_sync;
  logic                   done;
  logic                   fmr_req_valid;
  logic                   fmr_req_ready;
  logic [23:0]            fmr_req_addr;
  logic                   fmr_rsp_valid;
  logic [255:0]           fmr_rsp_data;
  logic                   fmw_valid;
  logic                   fmw_ready;
  logic [23:0]            fmw_addr;
  logic [255:0]           fmw_data;
  logic                   hsel;
  logic [11:0]            haddr;
  logic [1:0]             htrans;
  logic                   hwrite;
  logic [2:0]             hsize;
  logic [2:0]             hburst;
  logic [3:0]             hprot;
  logic [31:0]            hwdata;
  logic                   hready;
  logic                   hreadyout;
  logic                   hresp;
  logic [31:0]            hrdata;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  asp_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .frame_sync    (frame_sync),
    .done          (done),
    .fmr_req_valid (fmr_req_valid),
    .fmr_req_ready (fmr_req_ready),
    .fmr_req_addr  (fmr_req_addr),
    .fmr_rsp_valid (fmr_rsp_valid),
    .fmr_rsp_data  (fmr_rsp_data),
    .fmw_valid     (fmw_valid),
    .fmw_ready     (fmw_ready),
    .fmw_addr      (fmw_addr),
    .fmw_data      (fmw_data),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  asp_tb_memory u_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .fmr_req_valid (fmr_req_valid),
    .fmr_req_ready (fmr_req_ready),
    .fmr_req_addr  (fmr_req_addr),
    .fmr_rsp_valid (fmr_rsp_valid),
    .fmr_rsp_data  (fmr_rsp_data),
    .fmw_valid     (fmw_valid),
    .fmw_ready     (fmw_ready),
    .fmw_addr      (fmw_addr),
    .fmw_data      (fmw_data),
    .done          (done)
  );

  asp_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  // Run state
  string test_name;
  string case_name;
  real clk_half_ns;
  longint cycle;
  longint cycle_limit;
  bit stall_watch;
  bit monitor_enable;
  int errors;
  int error_reports;
  int rows_to_check;

  // Frame bookkeeping
  logic [11:0] frame_steps;
  bit frame_checked;
  int checkpoint_index [12][KINDS];
  longint frame_sync_cycle;
  longint done_cycle;
  int done_count;
  logic done_previous;
  longint reads_at_done;
  event done_event;

  // STATUS as last read by the poller
  bit poll_enable;
  int poll_gap;
  bit reset_tolerant;
  bit status_busy;
  bit status_held;
  bit status_late;
  int status_step;
  int status_phase;
  int status_key;
  int status_done_mark;
  longint status_count;
  event status_event;

  // Expected register contents, one word each
  logic [31:0] register_model [64];

  // Loop bounds held in variables, so that the simulator does not unroll the loops that wait
  int register_words;
  int step_count;
  int kind_count;
  int reset_delays;

  // Clocks
  initial begin
    real period_ns;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half_ns = period_ns / 2.0;
    clk = 1'b0;
    forever begin
      #(clk_half_ns);
      clk = 1'b1;
      #(clk_half_ns);
      clk = 1'b0;
    end
  end

  // Run hclk at 2.5 ns on the half-period grid of clk, where it costs no extra simulation steps.
  // Every 97th cycle is 0.5 ns longer, so the edges move between the rising and the falling edges of clk.
  initial begin
    int count;
    hclk = 1'b0;
    count = 0;
    #0.5;
    forever begin
      hclk = 1'b1;
      #1.0;
      hclk = 1'b0;
      #1.5;
      count++;
      if (count % 97 == 0) begin
        #0.5;
      end
    end
  end

  // Time of hclk rising edge number count, counted from 1 as the AHB master counts them
  function automatic real hclk_edge_time(input longint count);
    return 0.5 + 2.5 * real'(count - 1) + 0.5 * real'((count - 1) / 97);
  endfunction

  // Cycle that begins at the first clk edge strictly after a time
  function automatic longint cycle_after(input real time_ns);
    return longint'($floor((time_ns / clk_half_ns + 1.0) / 2.0)) + 1;
  endfunction

  // Cycle S in which the register file takes a transfer whose address phase is sampled at an hclk edge
  // With the handshake free the request rises at the next hclk edge, and S begins at the
  // third clk edge after it.
  function automatic longint register_cycle(input longint address_edge);
    return cycle_after(hclk_edge_time(address_edge + 1)) + 2;
  endfunction

  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    frame_sync = 1'b0;
    cycle = 0;
    cycle_limit = 100000;
    stall_watch = 0;
    monitor_enable = 0;
    errors = 0;
    error_reports = 0;
    frame_steps = 12'h0;
    frame_checked = 0;
    frame_sync_cycle = 0;
    done_cycle = 0;
    done_count = 0;
    done_previous = 1'b0;
    reads_at_done = 0;
    poll_enable = 0;
    poll_gap = 40;
    reset_tolerant = 0;
    status_busy = 0;
    status_held = 0;
    status_late = 0;
    status_step = 0;
    status_phase = PHASE_IDLE;
    status_key = 0;
    status_done_mark = 0;
    status_count = 0;
    register_words = 64;
    step_count = 12;
    kind_count = KINDS;
    reset_delays = 8;
    for (int step = 0; step < 12; step++) begin
      for (int kind = 0; kind < KINDS; kind++) begin
        checkpoint_index[step][kind] = -1;
      end
    end
    reset_register_model();
  end

  task automatic report_error(input string message);
    errors++;
    error_reports++;
    if (error_reports <= 40) begin
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int total_errors();
    return errors + u_memory.errors + u_ahb.errors;
  endfunction

  task automatic finish_bench();
    $display("SUMMARY cycles %0d, reads %0d, writes %0d, peak outstanding %0d, AHB transfers %0d (%0d ERROR)",
      cycle, u_memory.reads_accepted, u_memory.writes_accepted, u_memory.outstanding_peak, u_ahb.transfers, u_ahb.error_responses);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", total_errors());
    end
    $finish;
  endtask

  task automatic abort_bench(input string message);
    report_error(message);
    finish_bench();
  endtask

  // Count cycles and watch frame_sync and done
  always @(posedge clk) begin
    cycle++;
    if (monitor_enable && rst_n && done) begin
      if (done_previous) begin
        report_error("done high for more than one cycle");
      end
      done_count++;
      done_cycle = cycle;
      reads_at_done = u_memory.reads_accepted;
      $display("DONE cycle %0d", cycle);
      if (frame_checked) begin
        require_checkpoints("at done");
      end
      ->done_event;
    end
    done_previous = monitor_enable && rst_n && done;
  end

  // Watchdogs
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      abort_bench($sformatf("watchdog: %s did not finish in %0d cycles", test_name, cycle_limit));
    end
    if (stall_watch && cycle - u_memory.last_activity_cycle > STALL_LIMIT) begin
      abort_bench($sformatf("watchdog: no memory traffic for %0d cycles", STALL_LIMIT));
    end
    if (total_errors() > ERROR_LIMIT) begin
      abort_bench("too many errors");
    end
  end

  // Checkpoints
  function automatic string kind_name(input int kind);
    case (kind)
      KIND_A: return "a_p";
      KIND_CT1: return "ct1_q";
      KIND_B: return "b_q";
      KIND_C: return "c_q";
      KIND_CT2: return "ct2_p";
      default: return "d_f";
    endcase
  endfunction

  function automatic int kind_region(input int step, input int kind);
    if (kind == KIND_A || kind == KIND_CT2) return REGION_P;
    if (kind == KIND_D) return step / 4;
    return REGION_Q;
  endfunction

  // Register the expected hashes of a frame, up to the last kind of its last step
  task automatic setup_checkpoints(input logic [11:0] steps, input int last_kind, input bit open_ended);
    int last_step;
    int index;
    string label;
    u_memory.clear_tracking();
    for (int step = 0; step < 12; step++) begin
      for (int kind = 0; kind < KINDS; kind++) begin
        checkpoint_index[step][kind] = -1;
      end
      if (steps[step]) begin
        last_step = step;
      end
    end
    for (int step = 0; step < step_count; step++) begin
      if (steps[step]) begin
        for (int kind = 0; kind < kind_count; kind++) begin
          if (step < last_step || kind <= last_kind) begin
            label = $sformatf("s%0d_%s", step, kind_name(kind));
            u_memory.add_checkpoint(kind_region(step, kind), label, $sformatf("tests/cases/top/%s/%s.hash", case_name, label), index);
            checkpoint_index[step][kind] = index;
          end
        end
      end
    end
    u_memory.open_ended = open_ended;
    u_memory.tracking = 1;
    frame_steps = steps;
    frame_checked = 1;
  endtask

  task automatic require_checkpoint(input int step, input int kind, input string moment);
    int index;
    index = checkpoint_index[step][kind];
    if (index >= 0 && !u_memory.checkpoint_complete(index)) begin
      report_error($sformatf("%s: checkpoint s%0d_%s has %0d of 1024 rows", moment, step, kind_name(kind), u_memory.checkpoint_rows[index]));
    end
  endtask

  task automatic require_checkpoints(input string moment);
    for (int step = 0; step < step_count; step++) begin
      for (int kind = 0; kind < kind_count; kind++) begin
        require_checkpoint(step, kind, moment);
      end
    end
  endtask

  // A phase starts only after the writes that it reads are accepted
  task automatic check_progress(input int step, input int phase);
    string moment;
    moment = $sformatf("STATUS step %0d phase %s", step, phase_name(phase));
    for (int earlier = 0; earlier < step; earlier++) begin
      for (int kind = KIND_A; kind <= KIND_CT2; kind++) begin
        require_checkpoint(earlier, kind, moment);
      end
    end
    if (phase >= PHASE_B) begin
      require_checkpoint(step, KIND_A, moment);
      require_checkpoint(step, KIND_CT1, moment);
    end
    if (phase >= PHASE_C) begin
      require_checkpoint(step, KIND_B, moment);
    end
    if (phase >= PHASE_D) begin
      require_checkpoint(step, KIND_C, moment);
      require_checkpoint(step, KIND_CT2, moment);
    end
  endtask

  // STATUS poller
  task automatic observe_status(input logic [31:0] data, input int done_mark);
    bit busy;
    bit held;
    bit late;
    int step;
    int phase;
    int key;
    busy = data[0];
    held = data[1];
    late = data[2];
    step = int'(data[7:4]);
    phase = int'(data[10:8]);
    key = 8 * step + phase;
    if (busy && phase > PHASE_D) begin
      report_error($sformatf("STATUS busy with phase code %0d", phase));
    end
    if (!busy && phase != PHASE_IDLE) begin
      report_error($sformatf("STATUS idle with phase code %0d", phase));
    end
    if (busy && frame_checked && (step > 11 || !frame_steps[step])) begin
      report_error($sformatf("STATUS shows step %0d, which STEPS %03h does not run", step, frame_steps));
    end
    if (busy && status_busy && done_mark == status_done_mark && done_mark == done_count && key < status_key) begin
      report_error($sformatf("STATUS went back from step %0d phase %s to step %0d phase %s", status_step, phase_name(status_phase), step, phase_name(phase)));
    end
    if (busy && (!status_busy || key != status_key)) begin
      $display("STATUS cycle %0d: step %0d phase %s", cycle, step, phase_name(phase));
    end
    if (!busy && status_busy) begin
      $display("STATUS cycle %0d: idle", cycle);
    end
    status_busy = busy;
    status_held = held;
    status_late = late;
    status_step = step;
    status_phase = phase;
    status_key = key;
    status_done_mark = done_mark;
    status_count++;
    if (busy && frame_checked) begin
      check_progress(step, phase);
    end
    ->status_event;
  endtask

  initial begin
    logic [31:0] data;
    int response;
    int done_mark;
    forever begin
      @(negedge hclk);
      if (poll_enable && hresetn && !u_ahb.locked && u_ahb.waiting == 0) begin
        u_ahb.locked = 1;
        done_mark = done_count;
        u_ahb.run_transfer(1, 0, REGISTER_STATUS, 32'h0, 3'd2, 1, data, response);
        u_ahb.release_bus();
        if (response == RESPONSE_OKAY) begin
          observe_status(data, done_mark);
        end else if (!reset_tolerant) begin
          report_error($sformatf("STATUS read got response %0d", response));
        end
        #(2.5 * poll_gap);
      end
    end
  end

  // Wait until STATUS shows the step and phase, or a later one
  task automatic wait_phase(input int step, input int phase);
    while (!(status_busy && status_key >= 8 * step + phase)) begin
      @(status_event);
    end
  endtask

  // Wait for a fresh STATUS read that started after this call
  task automatic fresh_status();
    longint mark;
    mark = status_count;
    while (status_count < mark + 2) begin
      @(status_event);
    end
  endtask

  // Registers
  task automatic reset_register_model();
    for (int word = 0; word < register_words; word++) begin
      register_model[word] = setting_reset_value(12'(4 * word));
    end
    register_model[REGISTER_ID / 4] = ID_VALUE;
  endtask

  task automatic expect_write(input logic [11:0] offset, input logic [31:0] value);
    int response;
    u_ahb.write(offset, value, response);
    if (response != RESPONSE_OKAY) begin
      report_error($sformatf("write of %08h to %03h got response %0d", value, offset, response));
    end else if (is_setting(offset)) begin
      register_model[offset / 4] = value & register_mask(offset);
    end
  endtask

  task automatic expect_read(input logic [11:0] offset, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    int response;
    u_ahb.read(offset, data, response);
    if (response != RESPONSE_OKAY) begin
      report_error($sformatf("read of %03h got response %0d", offset, response));
    end else if ((data & mask) != (expected & mask)) begin
      report_error($sformatf("read of %03h gave %08h, expected %08h under mask %08h", offset, data, expected, mask));
    end
  endtask

  // A setting written while a frame runs gets ERROR and keeps its value
  task automatic expect_locked_write(input logic [11:0] offset, input logic [31:0] value);
    int response;
    u_ahb.write(offset, value, response);
    if (response != RESPONSE_ERROR) begin
      report_error($sformatf("write of %03h during a frame got response %0d instead of ERROR", offset, response));
    end
    expect_read(offset, register_model[offset / 4], 32'hFFFFFFFF);
  endtask

  task automatic read_status(output logic [31:0] data);
    int response;
    u_ahb.read(REGISTER_STATUS, data, response);
    if (response != RESPONSE_OKAY) begin
      report_error($sformatf("STATUS read got response %0d", response));
    end
  endtask

  task automatic expect_status(input bit busy, input bit held, input bit late);
    logic [31:0] data;
    read_status(data);
    if (data[0] != busy || data[1] != held || data[2] != late) begin
      report_error($sformatf("STATUS %08h, expected busy %0d held %0d late %0d", data, busy, held, late));
    end
  endtask

  // Read every register back; a mismatch is reported once, then the model follows the register
  task automatic check_registers();
    logic [31:0] data;
    int response;
    for (int word = 0; word < register_words; word++) begin
      if (12'(4 * word) != REGISTER_STATUS) begin
        u_ahb.read(12'(4 * word), data, response);
        if (response != RESPONSE_OKAY) begin
          report_error($sformatf("read of %03h got response %0d", 4 * word, response));
        end else if (data != register_model[word]) begin
          report_error($sformatf("read of %03h gave %08h, expected %08h", 4 * word, data, register_model[word]));
          register_model[word] = data;
        end
      end
    end
  endtask

  function automatic int case_geometry();
    case (case_name)
      "step1_divide": return GEOMETRY_DIVIDE;
      "step1_far": return GEOMETRY_FAR;
      "step1_wide_c": return GEOMETRY_WIDE_C;
      "step1_fine": return GEOMETRY_FINE;
      default: return GEOMETRY_BENCH;
    endcase
  endfunction

  task automatic program_settings(input logic [11:0] steps);
    for (int word = 0; word < register_words; word++) begin
      if (is_setting(12'(4 * word))) begin
        expect_write(12'(4 * word), bench_setting(12'(4 * word), steps, case_geometry()));
      end
    end
  endtask

  // Memory regions that a frame reads and writes
  task automatic set_regions(input logic [11:0] steps);
    int reads;
    int writes;
    reads = (1 << REGION_P) | (1 << REGION_Q);
    writes = (1 << REGION_P) | (1 << REGION_Q);
    for (int step = 0; step < 12; step++) begin
      if (steps[step]) begin
        reads |= 1 << (5 + step);
        writes |= 1 << (step / 4);
        if (step % 4 != 0) begin
          reads |= 1 << (step / 4);
        end
      end
    end
    u_memory.read_regions = reads;
    u_memory.write_regions = writes;
    u_memory.region_checks = 1;
  endtask

  // Stimulus
  task automatic pulse_frame_sync();
    @(negedge clk);
    frame_sync = 1'b1;
    frame_sync_cycle = cycle + 1;
    fork
      begin
        repeat (FRAME_SYNC_CYCLES) @(negedge clk);
        frame_sync = 1'b0;
      end
    join_none
  endtask

  task automatic start_bench();
    @(negedge clk);
    rst_n = 1'b0;
    fork
      begin
        @(negedge hclk);
        hresetn = 1'b0;
        repeat (6) @(negedge hclk);
        hresetn = 1'b1;
      end
    join_none
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    monitor_enable = 1;
    repeat (40) @(negedge clk);
    $display("RESET released at cycle %0d", cycle);
  endtask

  task automatic wait_reads(input longint count);
    longint target;
    target = u_memory.reads_accepted + count;
    while (u_memory.reads_accepted < target) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_region_reads(input int region, input longint count);
    longint target;
    target = u_memory.region_reads[region] + count;
    while (u_memory.region_reads[region] < target) begin
      @(posedge clk);
    end
  endtask

  // Wait until a checkpoint has the given number of rows checked
  task automatic wait_rows(input int step, input int kind, input int rows);
    while (u_memory.checkpoint_rows[checkpoint_index[step][kind]] < rows) begin
      repeat (256) @(posedge clk);
    end
    $display("CHECK s%0d_%s: %0d rows checked at cycle %0d, %0d mismatching", step, kind_name(kind), u_memory.checkpoint_rows[checkpoint_index[step][kind]], cycle,
      u_memory.checkpoint_mismatches[checkpoint_index[step][kind]]);
  endtask

  task automatic wait_done(input int count);
    while (done_count < count) begin
      @(done_event);
    end
  endtask

  // Tests
  task automatic test_workload();
    logic [31:0] data;
    longint first_delay;
    longint restart_delay;
    longint step_cycles;
    longint start_cycle;
    cycle_limit = 1500000;
    u_memory.fill_images(12'h002);
    set_regions(12'h002);
    start_bench();
    u_ahb.wait_check = 1;
    program_settings(12'h002);
    check_registers();
    setup_checkpoints(12'h002, KIND_D, 0);
    poll_enable = 1;
    stall_watch = 1;
    pulse_frame_sync();
    start_cycle = frame_sync_cycle;
    wait_phase(1, PHASE_A);
    expect_status(1, 0, 0);

    // settings stay locked during the frame
    expect_locked_write(REGISTER_SCALE, 32'h11);
    expect_locked_write(REGISTER_PITCH, 32'h1234);
    expect_locked_write(REGISTER_WAVELENGTH0, 32'h4321);
    expect_locked_write(REGISTER_DZ0 + 4, 32'h1111);
    expect_locked_write(REGISTER_FIELD0, 32'h2222);
    expect_locked_write(REGISTER_SCRATCHP, 32'h3333);
    expect_locked_write(REGISTER_SCRATCHQ, 32'h4444);
    expect_locked_write(REGISTER_STEPS, 32'h0);
    expect_locked_write(REGISTER_LAYER0 + 4, 32'h5555);

    // a second frame_sync is held and sets late, a third is ignored
    wait_phase(1, PHASE_B);
    pulse_frame_sync();
    repeat (FRAME_SYNC_CYCLES + 4) @(negedge clk);
    expect_status(1, 1, 1);
    expect_write(REGISTER_STATUS, 32'h0);
    expect_status(1, 1, 1);
    pulse_frame_sync();
    repeat (FRAME_SYNC_CYCLES + 4) @(negedge clk);
    expect_status(1, 1, 1);

    // figure of one step
    wait_done(1);
    step_cycles = done_cycle - start_cycle;
    first_delay = u_memory.first_read_cycle - start_cycle;
    frame_checked = 0;
    u_memory.tracking = 0;
    u_memory.first_read_cycle = -1;
    $display("FIGURE step_cycles %0d", step_cycles);

    // the held frame starts right after done, no later than a fresh frame_sync would
    while (u_memory.first_read_cycle < 0) begin
      @(posedge clk);
    end
    restart_delay = u_memory.first_read_cycle - done_cycle;
    $display("FIRST READ %0d cycles after frame_sync, %0d cycles after done for the held frame", first_delay, restart_delay);
    if (restart_delay > first_delay) begin
      report_error("the held frame did not start in the cycle after done");
    end
    fresh_status();
    if (!status_busy || status_held || !status_late || status_step != 1) begin
      report_error($sformatf("STATUS after done: busy %0d held %0d late %0d step %0d", status_busy, status_held, status_late, status_step));
    end
    expect_write(REGISTER_STATUS, 32'h4);
    expect_status(1, 0, 0);
  endtask

  // Run one step through CT1 under the memory's current settings and check P and Q
  task automatic run_to_phase_b(input bit burst_after_a, input bit stall_until_b);
    setup_checkpoints(12'h002, KIND_CT1, 1);
    set_regions(12'h002);
    poll_enable = 1;
    stall_watch = 1;
    if (stall_until_b) begin
      u_memory.phase_origin = cycle;
      u_memory.write_ready_mode = READY_STALL;
    end
    pulse_frame_sync();
    wait_phase(1, PHASE_A);
    if (burst_after_a) begin
      wait_phase(1, PHASE_CT1);
      $display("LATENCY bursts from cycle %0d", cycle);
      u_memory.phase_origin = cycle;
      u_memory.latency_mode = LATENCY_BURST;
    end
    wait_phase(1, PHASE_B);
    u_memory.write_ready_mode = READY_ALWAYS;
    require_checkpoints("STATUS phase B");
  endtask

  task automatic test_random_latency();
    cycle_limit = 900000;
    u_memory.latency_mode = LATENCY_RANDOM;
    u_memory.read_ready_mode = READY_RANDOM;
    u_memory.read_ready_percent = 80;
    u_memory.write_ready_mode = READY_RANDOM;
    u_memory.write_ready_percent = 80;
    u_memory.fill_images(12'h002);
    start_bench();
    program_settings(12'h002);
    run_to_phase_b(0, 0);
  endtask

  // Random latency with both readies high through the first rows of phase A
  // Every gap in a lane's writes of P is then a lane stall. Two returns in a row to one
  // lane hold its staging port for two cycles.
  task automatic test_random_pace();
    cycle_limit = 400000;
    if (rows_to_check == 0) begin
      rows_to_check = 256;
    end
    u_memory.latency_mode = LATENCY_RANDOM;
    u_memory.fill_images(12'h002);
    set_regions(12'h002);
    start_bench();
    program_settings(12'h002);
    setup_checkpoints(12'h002, KIND_A, 1);
    stall_watch = 1;
    poll_enable = 1;
    u_memory.start_pace_check();
    pulse_frame_sync();
    wait_rows(1, KIND_A, rows_to_check);
    $display("PACE %0d gaps in the lanes' writes of P over %0d rows", u_memory.pace_faults, rows_to_check);
  endtask

  // Random latency and ready with write stalls in A, latency bursts in the rest of CT1, write
  // stalls in B. A clk reset in the corner turn of an earlier frame goes first. The case's
  // geometry puts bins in six of the first 192 rows of B just above a step of the quotient,
  // where a quotient one too low moves their angle.
  task automatic test_traffic();
    cycle_limit = 800000;
    u_memory.fill_images(12'h002);
    set_regions(12'h002);
    start_bench();
    program_settings(12'h002);

    // reset clk once CT1 has read tile row 0, while it still drains that row and takes row 1
    // Only CT1 reads P and writes Q in phase A, so both counts place the reset between the
    // corner turn's acceptance of tile row 1 and the end of the drain of tile row 0. Half a
    // tile of writes to go keeps the drain's bank reads, not only its last writes, in progress.
    u_memory.latency_mode = LATENCY_FIXED1;
    poll_enable = 1;
    pulse_frame_sync();
    wait_phase(1, PHASE_A);
    wait_region_reads(REGION_P, 4096);
    repeat (16) @(posedge clk);
    $display("RESET with %0d reads of tile row 1 accepted and %0d writes of tile row 0 to go",
      u_memory.region_reads[REGION_P] - 4096, 4096 - u_memory.region_writes[REGION_Q]);
    if (u_memory.region_reads[REGION_P] <= 4096 || u_memory.region_writes[REGION_Q] > 4096 - 64) begin
      report_error("clk reset outside the corner turn's handoff from tile row 0 to tile row 1");
    end
    clk_reset_event(2, 0, 0, 1, 0);
    program_settings(12'h002);
    check_registers();

    setup_checkpoints(12'h002, KIND_B, 1);
    stall_watch = 1;
    u_memory.latency_mode = LATENCY_RANDOM;
    u_memory.read_ready_mode = READY_RANDOM;
    u_memory.read_ready_percent = 90;
    u_memory.write_ready_mode = READY_STALL;
    u_memory.write_ready_percent = 90;
    u_memory.phase_origin = cycle;
    pulse_frame_sync();
    wait_phase(1, PHASE_CT1);
    $display("LATENCY bursts from cycle %0d", cycle);
    u_memory.phase_origin = cycle;
    u_memory.latency_mode = LATENCY_BURST;
    u_memory.read_ready_mode = READY_ALWAYS;
    u_memory.write_ready_mode = READY_ALWAYS;
    wait_phase(1, PHASE_B);
    require_checkpoint(1, KIND_A, "STATUS phase B");
    require_checkpoint(1, KIND_CT1, "STATUS phase B");

    // hold fmw_ready low four cycles in seven during B and check its first rows
    u_memory.write_ready_mode = READY_STALL;
    u_memory.write_ready_percent = 100;
    u_memory.stall_low_cycles = 4;
    u_memory.stall_period = 7;
    wait_rows(1, KIND_B, 64);

    // raise fmw_ready at random in 30% of the cycles and check the next 128 rows
    // The lane feed then stops at random steps, many of them with the first sample of a row
    // and its row index in the feed registers. The periodic pattern above stops the feed only
    // at a few step positions of the row, set by the lane's latency, and can miss every row start.
    u_memory.write_ready_mode = READY_RANDOM;
    u_memory.write_ready_percent = 30;
    wait_rows(1, KIND_B, 192);
  endtask

  task automatic test_ct_burst();
    cycle_limit = 700000;
    u_memory.fill_images(12'h002);
    start_bench();
    program_settings(12'h002);
    run_to_phase_b(1, 0);
  endtask

  task automatic test_write_stall();
    cycle_limit = 900000;
    u_memory.fill_images(12'h002);
    start_bench();
    program_settings(12'h002);
    run_to_phase_b(0, 1);
  endtask

  // Reset clk alone in mid-traffic. Options: an AHB read caught in its handshake, transfers during
  // the reset, a transfer in the first hclk cycle after the AHB side clears, frame_sync in the first cycle.
  task automatic clk_reset_event(input int length, input bit caught, input bit bus_during_reset, input bit first_cycle, input bit sync_after);
    logic [31:0] data;
    logic [31:0] caught_data;
    int response;
    int caught_response;
    bit caught_done;
    longint caught_edge;
    longint fall_cycle;
    longint release_cycle;
    longint release_edge;
    longint writes_at_reset;
    longint reads_at_release;
    longint first_read_after;

    // put a read of ID into its handshake
    poll_enable = 0;
    reset_tolerant = 1;
    u_ahb.acquire();
    caught_done = 1;
    if (caught) begin
      caught_done = 0;
      fork
        begin
          @(negedge hclk);
          u_ahb.run_transfer(1, 0, REGISTER_ID, 32'h0, 3'd2, 1, caught_data, caught_response);
          caught_edge = u_ahb.edge_count;
          caught_done = 1;
        end
      join_none
      wait (u_ahb.slave_data_phase);
      @(posedge hclk);
    end

    // assert the reset right after a read was accepted, off the hclk edges
    wait_reads(1);
    @(negedge clk);
    #0.1;
    rst_n = 1'b0;
    fall_cycle = cycle;
    writes_at_reset = u_memory.writes_accepted;
    $display("RESET clk for %0d cycles at cycle %0d, %0d reads outstanding, write valid %0d", length, cycle,
      u_memory.reads_accepted - u_memory.reads_returned, fmw_valid);

    // new transfers during the reset get ERROR
    if (bus_during_reset) begin
      wait (caught_done);
      @(negedge hclk);
      u_ahb.run_transfer(1, 1, REGISTER_DZ0, 32'h1234, 3'd2, 1, data, response);
      if (response != RESPONSE_ERROR) begin
        report_error($sformatf("write during the clk reset got response %0d", response));
      end
      @(negedge hclk);
      u_ahb.run_transfer(1, 0, REGISTER_ID, 32'h0, 3'd2, 1, data, response);
      if (response != RESPONSE_ERROR) begin
        report_error($sformatf("read during the clk reset got response %0d", response));
      end
      if (cycle >= fall_cycle + length) begin
        report_error("clk reset ended before the transfers during it");
      end
    end
    while (cycle < fall_cycle + length) begin
      @(negedge clk);
    end
    #0.1;
    rst_n = 1'b1;
    release_cycle = cycle;
    release_edge = u_ahb.edge_count;
    reads_at_release = u_memory.reads_accepted;
    status_busy = 0;
    status_key = 0;
    reset_register_model();
    if (sync_after) begin
      frame_sync = 1'b1;
      frame_sync_cycle = cycle + 1;
      fork
        begin
          repeat (FRAME_SYNC_CYCLES) @(negedge clk);
          frame_sync = 1'b0;
        end
      join_none
    end

    // no write reaches the memory through the window, and reads resume after it
    first_read_after = -1;
    fork
      begin
        while (cycle <= release_cycle + QUIET_CYCLES) begin
          @(posedge clk);
        end
        if (u_memory.writes_accepted != writes_at_reset) begin
          report_error("memory written during the clk reset or the 20 cycles after it");
        end
      end
      begin
        while (u_memory.reads_accepted == reads_at_release && cycle < release_cycle + 5000) begin
          @(posedge clk);
        end
        first_read_after = cycle - release_cycle;
      end
    join_none

    // the transfer caught by the reset ends with OKAY or ERROR
    wait (caught_done);
    if (caught) begin
      $display("RESET caught transfer ended with response %0d at hclk edge %0d from the release", caught_response, caught_edge - release_edge);
      if (caught_response == RESPONSE_OKAY && caught_data != ID_VALUE) begin
        report_error($sformatf("transfer caught by the clk reset read ID as %08h", caught_data));
      end
      if (caught_response != RESPONSE_OKAY && caught_response != RESPONSE_ERROR) begin
        report_error($sformatf("transfer caught by the clk reset got response %0d", caught_response));
      end
    end

    // serve a transfer in the first hclk cycle after the AHB side clears, four edges after the release
    if (first_cycle) begin
      while (u_ahb.edge_count < release_edge + 4) begin
        @(negedge hclk);
      end
      if (u_ahb.edge_count != release_edge + 4) begin
        report_error("first hclk cycle after the clk reset missed");
      end
      u_ahb.run_transfer(1, 0, REGISTER_STEPS, 32'h0, 3'd2, 1, data, response);
      if (response != RESPONSE_OKAY || data != 32'hFFF) begin
        report_error($sformatf("STEPS read in the first hclk cycle after the clk reset: response %0d, %08h", response, data));
      end
    end
    u_ahb.release_bus();
    reset_tolerant = 0;
    check_registers();
    poll_enable = 1;

    // a frame_sync in the first cycle is held until the window ends
    while (cycle <= release_cycle + QUIET_CYCLES || (sync_after && first_read_after < 0)) begin
      @(posedge clk);
    end
    if (sync_after) begin
      if (u_memory.reads_accepted == reads_at_release) begin
        report_error("frame_sync in the first cycle after the clk reset started no frame");
      end else begin
        $display("FRAME after the clk reset: first read %0d cycles after the release", first_read_after);
      end
      fresh_status();
      if (!status_busy) begin
        report_error("STATUS not busy after a frame_sync held through the clk reset window");
      end
    end
  endtask

  // Reset clk alone from idle with frame_sync around the release, and find the first read request
  // rst_n falls fall_offset of a cycle into cycle fall_cycle and rises release_offset of a
  // cycle into cycle fall_cycle + length, so cycle R = fall_cycle + length + 1 is the first
  // cycle after the reset. frame_sync is high in cycle R + delay alone (SYNC_PULSE), from
  // the first whole cycle of the reset through cycle R - 1 (SYNC_INSIDE), or from two cycles
  // before the fall through cycle R + 40 (SYNC_THROUGH). first_read counts from R to the
  // first cycle with fmr_req_valid high, -1 if none comes in SYNC_WATCH_CYCLES.
  task automatic sync_reset_event(input longint fall_cycle, input int length, input real fall_offset, input real release_offset,
    input int sync_kind, input int delay, output longint first_read, output string described);
    longint first_cycle;
    real period;
    period = 2.0 * clk_half_ns;
    first_cycle = fall_cycle + length + 1;
    described = $sformatf("rst_n low from %0.2f into cycle %0d to %0.2f into cycle %0d", fall_offset, fall_cycle, release_offset, fall_cycle + length);
    if (cycle >= fall_cycle - 3) begin
      abort_bench($sformatf("clk reset at cycle %0d requested at cycle %0d", fall_cycle, cycle));
    end
    fork
      begin
        case (sync_kind)
          SYNC_PULSE: begin
            while (cycle < first_cycle + delay) begin
              @(negedge clk);
            end
            frame_sync = 1'b1;
            @(negedge clk);
            frame_sync = 1'b0;
          end
          SYNC_INSIDE: begin
            while (cycle < fall_cycle + 1) begin
              @(negedge clk);
            end
            frame_sync = 1'b1;
            while (cycle < first_cycle) begin
              @(negedge clk);
            end
            frame_sync = 1'b0;
          end
          default: begin
            while (cycle < fall_cycle - 2) begin
              @(negedge clk);
            end
            frame_sync = 1'b1;
            while (cycle < first_cycle + 40) begin
              @(negedge clk);
            end
            frame_sync = 1'b0;
          end
        endcase
      end
      begin
        while (cycle < fall_cycle - 1) begin
          @(negedge clk);
        end
        @(posedge clk);
        #(fall_offset * period);
        rst_n = 1'b0;
        while (cycle < fall_cycle + length - 1) begin
          @(negedge clk);
        end
        @(posedge clk);
        #(release_offset * period);
        rst_n = 1'b1;
      end
    join_none

    // watch for the frame from cycle R on
    while (cycle < first_cycle) begin
      @(negedge clk);
    end
    reset_register_model();
    status_busy = 0;
    status_key = 0;
    while (!fmr_req_valid && cycle < first_cycle + SYNC_WATCH_CYCLES) begin
      @(negedge clk);
    end
    first_read = fmr_req_valid ? cycle - first_cycle : -1;
    while (frame_sync || cycle < first_cycle + 41) begin
      @(negedge clk);
    end

    // end a frame that started, and let its reads return
    if (first_read >= 0) begin
      #0.1;
      rst_n = 1'b0;
      repeat (3) @(negedge clk);
      #0.1;
      rst_n = 1'b1;
    end
    repeat (40) @(negedge clk);
  endtask

  // Check that frame_sync in the first cycle after a clk reset or later in its window is held
  // A pulse one cycle after the window starts its frame at once, one cycle after a held frame
  // would start, so its first read less one is the expected first read of a held frame.
  // frame_sync high only during the reset, or held high through it, must start no frame.
  task automatic first_cycle_sync_cases();
    real offsets [4];
    longint fresh_read;
    longint held_read;
    longint first_read;
    string described;
    int held_cases;
    offsets = '{0.05, 0.5, 0.8, 0.99};
    held_cases = 0;
    u_memory.region_checks = 0;

    // a pulse after the window
    sync_reset_event(200, 5, 0.7, 0.8, SYNC_PULSE, 21, fresh_read, described);
    $display("SYNC after the clk reset window: first read request %0d cycles after the reset", fresh_read);
    if (fresh_read < 0) begin
      report_error($sformatf("frame_sync 21 cycles after the first cycle after a clk reset (%s) started no frame", described));
      return;
    end
    held_read = fresh_read - 1;

    // in the first cycle, then with other lengths and release points
    for (int index = 0; index <= 16; index++) begin
      longint fall_cycle;
      int length;
      real fall_offset;
      real release_offset;
      fall_cycle = index == 0 ? 356 : cycle + 10;
      length = index == 0 ? 5 : 3 + (index - 1) / 2;
      fall_offset = index == 0 ? 0.7 : offsets[(index + 1) % 4];
      release_offset = index == 0 ? 0.8 : offsets[index % 4];
      sync_reset_event(fall_cycle, length, fall_offset, release_offset, SYNC_PULSE, 0, first_read, described);
      held_cases++;
      if (first_read < 0) begin
        report_error($sformatf("frame_sync in cycle %0d, the first cycle after a clk reset (%s), started no frame: no read request in %0d cycles",
          fall_cycle + length + 1, described, SYNC_WATCH_CYCLES));
      end else if (first_read != held_read) begin
        report_error($sformatf("frame_sync in the first cycle after a clk reset (%s) gave the first read request %0d cycles after the reset, not %0d",
          described, first_read, held_read));
      end
    end

    // later in the window
    for (int delay = 1; delay <= 20; delay++) begin
      sync_reset_event(cycle + 10, 5, 0.7, 0.8, SYNC_PULSE, delay, first_read, described);
      held_cases++;
      if (first_read != held_read) begin
        report_error($sformatf("frame_sync %0d cycles after the first cycle after a clk reset (%s) gave the first read request %0d cycles after the reset, not %0d",
          delay, described, first_read, held_read));
      end
    end

    // only during the reset, and held high through it
    for (int length = 3; length <= 10; length += 7) begin
      sync_reset_event(cycle + 10, length, 0.7, 0.8, SYNC_INSIDE, 0, first_read, described);
      if (first_read >= 0) begin
        report_error($sformatf("frame_sync high only during a clk reset (%s) started a frame, first read request %0d cycles after the reset", described, first_read));
      end
      sync_reset_event(cycle + 10, length, 0.7, 0.8, SYNC_THROUGH, 0, first_read, described);
      if (first_read >= 0) begin
        report_error($sformatf("frame_sync held high through a clk reset (%s) started a frame, first read request %0d cycles after the reset", described, first_read));
      end
    end
    $display("SYNC %0d frame_syncs held through clk reset windows, expected first read request %0d cycles after each reset", held_cases, held_read);
  endtask

  // Write a setting whose request waits across a clk reset, then another one in the first hclk cycles after
  // The first write's request rises at the hclk edge that ends its START cycle, and rst_n
  // falls fall_delay ns later, before its S. The write gets ERROR, and the register file
  // takes it after the reset. rst_n rises release_offset ns after hclk edge E, and the
  // second write's address phase is sampled at edge E + edges, when the first request can
  // still be high with its acknowledge not yet seen on hclk. The second write must then wait
  // for that handshake to end and take effect, or get ERROR and have none before edge E + 4.
  task automatic waiting_write_reset(input int length, input real fall_delay, input real release_offset, input int edges,
    input logic [31:0] first_value, input logic [31:0] second_value);
    logic [11:0] first_offset;
    logic [11:0] second_offset;
    logic [31:0] unused;
    logic [31:0] data;
    int first_response;
    int second_response;
    int read_response;
    int second_waits;
    bit served;
    longint address_edge;
    longint access_cycle;
    longint fall_cycle;
    longint release_edge;
    string described;
    first_offset = REGISTER_PITCH;
    second_offset = REGISTER_DZ0 + 12'h008;
    served = edges >= 4;
    described = $sformatf("rst_n low %0.1f ns after the request, %0.1f ns after an hclk edge E for %0d cycles", fall_delay, release_offset, length);
    u_ahb.acquire();
    repeat (4) @(negedge hclk);
    address_edge = u_ahb.edge_count + 1;
    access_cycle = register_cycle(address_edge);

    // write the first setting and reset clk once its request has risen
    fork
      u_ahb.run_transfer(1, 1, first_offset, first_value, 3'd2, 1, unused, first_response);
      begin
        wait (u_ahb.slave_data_phase);
        if (u_ahb.edge_count != address_edge) begin
          report_error($sformatf("address phase to %03h at hclk edge %0d, not %0d", first_offset, u_ahb.edge_count, address_edge));
        end
        @(posedge hclk);
        #(fall_delay);
        rst_n = 1'b0;
        fall_cycle = cycle;
      end
    join
    if (fall_cycle >= access_cycle) begin
      report_error($sformatf("rst_n fell in cycle %0d, not before S = %0d of the write to %03h", fall_cycle, access_cycle, first_offset));
    end
    if (first_response != RESPONSE_ERROR) begin
      report_error($sformatf("write to %03h waiting across a clk reset (%s) got response %0d instead of ERROR", first_offset, described, first_response));
    end

    // hold the reset, then release it off the clock edges
    while (cycle < fall_cycle + length) begin
      @(negedge clk);
    end
    @(posedge hclk);
    #(release_offset);
    rst_n = 1'b1;
    release_edge = u_ahb.edge_count;
    reset_register_model();
    register_model[first_offset / 4] = first_value & register_mask(first_offset);
    status_busy = 0;
    status_key = 0;

    // write the second setting with its address phase at edge E + edges
    while (u_ahb.edge_count < release_edge + edges - 1) begin
      @(negedge hclk);
    end
    fork
      u_ahb.run_transfer(1, 1, second_offset, second_value, 3'd2, 1, unused, second_response);
      begin
        wait (u_ahb.slave_data_phase);
        if (u_ahb.edge_count != release_edge + edges) begin
          report_error($sformatf("address phase to %03h at hclk edge E + %0d, not E + %0d", second_offset, u_ahb.edge_count - release_edge, edges));
        end
      end
    join
    second_waits = u_ahb.last_wait_states;
    u_ahb.release_bus();
    $display("RESET clk across a write to %03h (%s): write to %03h at hclk edge E + %0d got response %0d after %0d wait states",
      first_offset, described, second_offset, edges, second_response, second_waits);
    if (served && second_response != RESPONSE_OKAY) begin
      report_error($sformatf("write to %03h at hclk edge E + %0d after a clk reset (%s) got response %0d instead of OKAY", second_offset, edges, described, second_response));
    end
    if (served && second_response == RESPONSE_OKAY && second_waits < HANDSHAKE_WAITS) begin
      report_error($sformatf("write to %03h at hclk edge E + %0d after a clk reset (%s) got OKAY after %0d wait states, fewer than a handshake takes",
        second_offset, edges, described, second_waits));
    end
    if (!served && second_response != RESPONSE_ERROR) begin
      report_error($sformatf("write to %03h at hclk edge E + %0d after a clk reset (%s) got response %0d instead of ERROR", second_offset, edges, described, second_response));
    end
    if (served && second_response == RESPONSE_OKAY) begin
      register_model[second_offset / 4] = second_value & register_mask(second_offset);
    end

    // read both settings back once the handshakes have ended
    repeat (4) @(negedge hclk);
    u_ahb.read(first_offset, data, read_response);
    if (read_response != RESPONSE_OKAY || data != register_model[first_offset / 4]) begin
      report_error($sformatf("%03h reads %08h (response %0d) after its write waited across a clk reset (%s) and a write at E + %0d, expected %08h",
        first_offset, data, read_response, described, edges, register_model[first_offset / 4]));
    end
    u_ahb.read(second_offset, data, read_response);
    if (read_response != RESPONSE_OKAY || data != register_model[second_offset / 4]) begin
      report_error($sformatf("%03h reads %08h (response %0d) after its write at hclk edge E + %0d behind a write that waited across a clk reset (%s), expected %08h",
        second_offset, data, read_response, edges, described, register_model[second_offset / 4]));
    end
  endtask

  // Sweep the second write over the first hclk edges after the reset and the release over the hclk cycle
  // Only a release late in the hclk cycle leaves the first request high, with its acknowledge
  // not yet seen, when a second write sampled at edge E + 4 ends its START cycle.
  task automatic waiting_write_reset_cases();
    real fall_delays [2];
    real release_offsets [5];
    int count;
    fall_delays = '{0.1, 2.1};
    release_offsets = '{0.3, 0.8, 1.3, 1.8, 2.3};
    count = 0;
    for (int fall = 0; fall < 2; fall++) begin
      for (int phase = 0; phase < 5; phase++) begin
        for (int edges = 3; edges <= 6; edges++) begin
          count++;
          waiting_write_reset(6, fall_delays[fall], release_offsets[phase], edges, 32'h000A_0000 + count, 32'hB000_0000 + count);
        end
      end
    end
    $display("RESET %0d writes after clk resets that a write waited across, at hclk edges E + 3 to E + 6", count);
  endtask

  task automatic test_clk_reset(input bit short_latency);
    cycle_limit = 800000;
    if (short_latency) begin
      u_memory.latency_mode = LATENCY_FIXED1;
    end
    u_memory.fill_images(12'h002);
    start_bench();
    first_cycle_sync_cases();
    waiting_write_reset_cases();
    set_regions(12'h002);
    program_settings(12'h002);
    poll_enable = 1;
    pulse_frame_sync();
    wait_reads(3000);

    // frames after these resets run with the reset settings, so the regions are not checked
    u_memory.region_checks = 0;
    clk_reset_event(40, 1, 1, 1, 1);
    wait_reads(2000);
    clk_reset_event(1, 0, 0, 1, 1);
    wait_reads(2000);
    clk_reset_event(2, 1, 0, 0, 1);
    wait_reads(2000);
    clk_reset_event(3, 0, 0, 1, 0);

    // reprogram, then run a checked frame, through CT1 or for the first rows of P
    u_memory.fill_field(0);
    program_settings(12'h002);
    check_registers();
    if (rows_to_check == 0) begin
      run_to_phase_b(0, 0);
    end else begin
      setup_checkpoints(12'h002, KIND_A, 1);
      set_regions(12'h002);
      stall_watch = 1;
      pulse_frame_sync();
      wait_rows(1, KIND_A, rows_to_check);
    end
  endtask

  // Reset hclk alone during a transfer, then start one in the first hclk cycle after
  task automatic hclk_reset_event(input bit write, input logic [11:0] offset, input logic [31:0] value, input int delay,
    input bit next_write, input logic [11:0] next_offset, input logic [31:0] next_value,
    output int response, output int next_response, output logic [31:0] next_data);
    logic [31:0] unused;
    poll_enable = 0;
    u_ahb.acquire();
    @(negedge hclk);
    fork
      u_ahb.run_transfer(1, write, offset, value, 3'd2, 1, unused, response);
      begin
        wait (u_ahb.slave_data_phase);
        repeat (delay) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b0;
      end
    join
    repeat (2) @(negedge hclk);
    hresetn = 1'b1;
    u_ahb.run_transfer(1, next_write, next_offset, next_value, 3'd2, 1, next_data, next_response);
    u_ahb.release_bus();
    poll_enable = 1;
  endtask

  // Reset hclk in the START cycle of a write, the first cycle of its data phase
  // The fall comes 10 ps after the edge that begins the cycle, or 10 ps before the edge that
  // ends it. The write then has no effect, except that a fall 10 ps before the edge lies
  // within the setup time and can count as a fall after it, which carries the write out.
  // unchanged and carried are the register's value in either case. data is the register as
  // read in the first hclk cycle after the reset, and a later read must give the same after
  // a free handshake.
  task automatic start_cycle_reset(input logic [11:0] offset, input logic [31:0] value, input logic [31:0] unchanged, input logic [31:0] carried,
    input bit fall_late, output logic [31:0] data);
    logic [31:0] unused;
    logic [31:0] again;
    int response;
    int read_response;
    longint address_edge;
    real end_time;
    string moment;
    string outcome;
    moment = fall_late ? "10 ps before the end of" : "10 ps into";
    poll_enable = 0;
    u_ahb.acquire();
    repeat (4) @(negedge hclk);
    address_edge = u_ahb.edge_count + 1;
    end_time = hclk_edge_time(address_edge + 1);
    fork
      u_ahb.run_transfer(1, 1, offset, value, 3'd2, 1, unused, response);
      begin
        wait (u_ahb.slave_data_phase);
        if (u_ahb.edge_count != address_edge) begin
          report_error($sformatf("address phase to %03h at hclk edge %0d, not %0d", offset, u_ahb.edge_count, address_edge));
        end
        if (fall_late) begin
          #(end_time - $realtime - 0.010);
        end else begin
          #0.010;
        end
        hresetn = 1'b0;
        @(posedge hclk);
        if ($realtime != end_time) begin
          report_error($sformatf("START cycle ended at %0.3f ns, not at %0.3f ns", $realtime, end_time));
        end
      end
    join
    repeat (2) @(negedge hclk);
    hresetn = 1'b1;

    // read in the first hclk cycle after the reset
    u_ahb.run_transfer(1, 0, offset, 32'h0, 3'd2, 1, data, read_response);
    outcome = data == unchanged ? "no effect" : data == carried ? "carried out" : "neither";
    $display("RESET hclk %s the START cycle of a write of %08h to %03h: response %0d, %08h read back (%s)", moment, value, offset, response, data, outcome);
    if (read_response != RESPONSE_OKAY) begin
      report_error($sformatf("read of %03h in the first hclk cycle after an hclk reset %s the START cycle of its write got response %0d", offset, moment, read_response));
    end else if (data != unchanged && !(fall_late && data == carried)) begin
      report_error($sformatf("%03h reads %08h after an hclk reset %s the START cycle of its write of %08h, expected %08h%s", offset, data, moment, value, unchanged,
        fall_late ? $sformatf(" or %08h", carried) : ": the write was not to take effect"));
    end
    u_ahb.release_bus();

    // the next transfer takes a free handshake
    repeat (4) @(negedge hclk);
    u_ahb.read(offset, again, read_response);
    if (read_response != RESPONSE_OKAY || u_ahb.last_wait_states != HANDSHAKE_WAITS || again != data) begin
      report_error($sformatf("read of %03h after an hclk reset %s the START cycle of a write: response %0d after %0d wait states, %08h then %08h",
        offset, moment, read_response, u_ahb.last_wait_states, data, again));
    end
    poll_enable = 1;
  endtask

  // Reset hclk at a random point of a write's START cycle while the master changes hwdata
  // The write's address phase is sampled at hclk edge k after at least ten idle clk cycles,
  // and hwdata carries the written value from edge k. hresetn falls fall_ps after edge k, and
  // the master drives IDLE and bus_value at that moment. The reset holds over four hclk
  // edges, and 30 clk cycles after its release the register must read its old value.
  // draw places the fall from 50 ps after edge k to 50 ps before edge k + 1.
  task automatic start_cycle_bus_reset(input logic [11:0] offset, input logic [31:0] value, input logic [31:0] bus_value, input logic [31:0] draw);
    logic [31:0] unused;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] mask;
    int response;
    int read_response;
    int period_ps;
    int fall_ps;
    longint address_edge;
    mask = register_mask(offset);
    old_value = register_model[offset / 4];
    u_ahb.acquire();
    repeat (5) @(negedge hclk);
    address_edge = u_ahb.edge_count + 1;
    period_ps = int'(1000.0 * (hclk_edge_time(address_edge + 1) - hclk_edge_time(address_edge)));
    fall_ps = 50 + int'(draw % (period_ps - 99));

    // write, then reset at the chosen point of the START cycle
    u_ahb.data_at_address_edge = 1;
    u_ahb.reset_data = bus_value;
    u_ahb.reset_data_armed = 1;
    fork
      u_ahb.run_transfer(1, 1, offset, value, 3'd2, 1, unused, response);
      begin
        wait (u_ahb.slave_data_phase);
        if (u_ahb.edge_count != address_edge) begin
          report_error($sformatf("address phase to %03h at hclk edge %0d, not %0d", offset, u_ahb.edge_count, address_edge));
        end
        #(hclk_edge_time(address_edge) + 0.001 * fall_ps - $realtime);
        if (hwdata != value) begin
          report_error($sformatf("hwdata %08h before the reset in the START cycle, not the written %08h", hwdata, value));
        end
        hresetn = 1'b0;
        @(posedge hclk);
        if (hwdata != bus_value || htrans != 2'b00) begin
          report_error($sformatf("master drove hwdata %08h and htrans %0d at the end of the START cycle, not %08h and IDLE", hwdata, htrans, bus_value));
        end
        repeat (3) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    u_ahb.data_at_address_edge = 0;
    u_ahb.reset_data_armed = 0;

    // read the register 30 clk cycles after the release
    repeat (30) @(negedge clk);
    u_ahb.run_transfer(0, 0, offset, 32'h0, 3'd2, 1, data, read_response);
    u_ahb.release_bus();
    $display("RESET hclk %0d ps into the START cycle of a write of %08h to %03h, hwdata %08h from the fall: %08h read back",
      fall_ps, value, offset, bus_value, data);
    if (read_response != RESPONSE_OKAY || u_ahb.last_wait_states != HANDSHAKE_WAITS) begin
      report_error($sformatf("read of %03h after an hclk reset in the START cycle of its write: response %0d after %0d wait states", offset, read_response, u_ahb.last_wait_states));
    end else if (data != old_value) begin
      if (data == (bus_value & mask)) begin
        report_error($sformatf("%03h holds %08h, the hwdata that the master drove in reset %0d ps into the START cycle, instead of its old %08h", offset, data, fall_ps, old_value));
      end else if (data == (value & mask)) begin
        report_error($sformatf("%03h holds the written %08h after an hclk reset %0d ps into the START cycle, instead of its old %08h", offset, data, fall_ps, old_value));
      end else begin
        report_error($sformatf("%03h holds %08h after an hclk reset %0d ps into the START cycle of a write of %08h, instead of its old %08h", offset, data, fall_ps, value, old_value));
      end

      // restore the old value for the next write
      expect_write(offset, old_value);
    end
  endtask

  // Write random settings with hclk resets at random points of their START cycles
  // Every write starts from the reset values, with no frame running.
  task automatic start_cycle_bus_cases(input int count);
    logic [11:0] settings [$];
    logic [11:0] offset;
    logic [31:0] mask;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] bus_value;
    logic [31:0] state;
    poll_enable = 0;
    state = 32'h6d2b79f5;
    for (int word = 0; word < register_words; word++) begin
      if (is_setting(12'(4 * word))) begin
        settings.push_back(12'(4 * word));
      end
    end
    for (int index = 0; index < count; index++) begin
      // choose a setting and two values that differ from each other and from the old one
      state = next_random(state);
      offset = settings[state % settings.size()];
      mask = register_mask(offset);
      old_value = register_model[offset / 4];
      do begin
        state = next_random(state);
        value = state;
      end while ((value & mask) == old_value);
      do begin
        state = next_random(state);
        bus_value = state;
      end while ((bus_value & mask) == old_value || (bus_value & mask) == (value & mask));

      state = next_random(state);
      start_cycle_bus_reset(offset, value, bus_value, state);
    end
    check_registers();
  endtask

  // Reset both domains while a write waits for its handshake
  // The request rises at the hclk edge that ends the write's START cycle, and rst_n falls
  // 100 ps after it, before S, so the clk side cannot answer. With hclk_first, hresetn falls
  // 10 ps into the START cycle, and the write still launches. Otherwise the write must end
  // with ERROR once the slave sees the clk reset, and hresetn falls after that. Both stay
  // low over eight hclk edges together, then one is released four hclk edges before the
  // other. No register may take the write after the resets.
  task automatic both_reset_event(input logic [11:0] offset, input logic [31:0] value, input logic [31:0] next_value,
    input bit hclk_first, input bit clk_released_first);
    logic [31:0] unused;
    logic [31:0] data;
    int response;
    int read_response;
    longint address_edge;
    longint release_edge;
    string described;
    described = hclk_first ? "hresetn asserted first" : "rst_n asserted first";
    described = {described, clk_released_first ? ", rst_n released first" : ", hresetn released first"};
    poll_enable = 0;
    u_ahb.acquire();
    repeat (4) @(negedge hclk);
    address_edge = u_ahb.edge_count + 1;

    // assert both resets around the rise of the request
    fork
      u_ahb.run_transfer(1, 1, offset, value, 3'd2, 1, unused, response);
      begin
        wait (u_ahb.slave_data_phase);
        if (u_ahb.edge_count != address_edge) begin
          report_error($sformatf("address phase to %03h at hclk edge %0d, not %0d", offset, u_ahb.edge_count, address_edge));
        end
        if (hclk_first) begin
          #0.010;
          hresetn = 1'b0;
        end
        @(posedge hclk);
        #0.100;
        rst_n = 1'b0;
      end
    join
    if (!hclk_first) begin
      if (response != RESPONSE_ERROR) begin
        report_error($sformatf("write of %08h to %03h waiting for its handshake in a clk reset got response %0d instead of ERROR", value, offset, response));
      end
      @(negedge hclk);
      hresetn = 1'b0;
    end
    $display("RESET both during a write of %08h to %03h, %s: response %0d", value, offset, described, response);

    // hold both, then release them in turn
    repeat (8) @(negedge hclk);
    if (clk_released_first) begin
      @(negedge clk);
      #0.1;
      rst_n = 1'b1;
      repeat (4) @(negedge hclk);
      hresetn = 1'b1;
    end else begin
      hresetn = 1'b1;
      repeat (4) @(negedge hclk);
      @(negedge clk);
      #0.1;
      rst_n = 1'b1;
    end
    release_edge = u_ahb.edge_count;
    reset_register_model();
    status_busy = 0;
    status_key = 0;

    // read the register in the first hclk cycle after both resets
    if (!clk_released_first) begin
      while (u_ahb.edge_count < release_edge + 4) begin
        @(negedge hclk);
      end
    end
    u_ahb.run_transfer(1, 0, offset, 32'h0, 3'd2, 1, data, read_response);
    if (read_response != RESPONSE_OKAY) begin
      report_error($sformatf("read of %03h in the first hclk cycle after a reset of both domains (%s) got response %0d", offset, described, read_response));
    end else if (data != register_model[offset / 4]) begin
      report_error($sformatf("%03h reads %08h after a reset of both domains (%s), not its reset value %08h: the write of %08h that waited for its handshake was carried out",
        offset, data, described, register_model[offset / 4], value));
    end
    u_ahb.release_bus();

    // the next write and read take a free handshake
    repeat (4) @(negedge hclk);
    u_ahb.write(offset, next_value, response);
    if (response != RESPONSE_OKAY || u_ahb.last_wait_states != HANDSHAKE_WAITS) begin
      report_error($sformatf("write of %03h after a reset of both domains (%s): response %0d after %0d wait states",
        offset, described, response, u_ahb.last_wait_states));
    end else begin
      register_model[offset / 4] = next_value;
    end
    u_ahb.read(offset, data, read_response);
    if (read_response != RESPONSE_OKAY || u_ahb.last_wait_states != HANDSHAKE_WAITS || data != register_model[offset / 4]) begin
      report_error($sformatf("read of %03h after a reset of both domains (%s): response %0d after %0d wait states, %08h instead of %08h",
        offset, described, read_response, u_ahb.last_wait_states, data, register_model[offset / 4]));
    end
    check_registers();
    poll_enable = 1;
  endtask

  task automatic test_hclk_reset();
    logic [11:0] settings [$];
    logic [11:0] first;
    logic [11:0] second;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] next_value;
    logic [31:0] data;
    int response;
    int next_response;
    int read_response;
    cycle_limit = 500000;
    u_memory.fill_images(12'h002);
    set_regions(12'h002);
    start_bench();

    // resets at random points of START cycles, from the reset values
    start_cycle_bus_cases(48);

    program_settings(12'h002);
    for (int word = 0; word < register_words; word++) begin
      if (is_setting(12'(4 * word))) begin
        settings.push_back(12'(4 * word));
      end
    end

    // while idle, a reset in the START cycle leaves the old value, and a later one the written
    for (int delay = 0; delay < reset_delays; delay++) begin
      first = settings[(3 * delay) % settings.size()];
      second = settings[(3 * delay + 7) % settings.size()];
      old_value = register_model[first / 4];
      new_value = (32'h5a5a0000 + delay) & register_mask(first);
      next_value = (32'h00a50000 + delay) & register_mask(second);
      hclk_reset_event(1, first, new_value, delay, 1, second, next_value, response, next_response, data);
      $display("RESET hclk %0d cycles into a write of %03h: response %0d", delay, first, response);
      if (next_response != RESPONSE_OKAY) begin
        report_error($sformatf("write in the first hclk cycle after the hclk reset got response %0d", next_response));
      end else begin
        register_model[second / 4] = next_value;
      end
      u_ahb.read(first, data, read_response);
      if (read_response != RESPONSE_OKAY) begin
        report_error($sformatf("read of %03h after the hclk reset got response %0d", first, read_response));
      end else begin
        if (delay == 0 && data != old_value) begin
          report_error($sformatf("%03h holds %08h after an hclk reset in the START cycle of its write, not the old %08h", first, data, old_value));
        end
        if (delay > 0 && data != new_value) begin
          report_error($sformatf("%03h holds %08h after an hclk reset %0d cycles into its write, not the written %08h", first, data, delay, new_value));
        end
        register_model[first / 4] = data;
      end
      check_registers();
    end

    // resets 10 ps after the start and 10 ps before the end of a START cycle
    start_cycle_reset(REGISTER_FIELD0, 32'h0012_3456, register_model[REGISTER_FIELD0 / 4], 32'h0012_3456, 0, data);
    register_model[REGISTER_FIELD0 / 4] = data;
    start_cycle_reset(REGISTER_FIELD0 + 12'h004, 32'h0065_4321, register_model[(REGISTER_FIELD0 + 12'h004) / 4], 32'h0065_4321, 1, data);
    register_model[(REGISTER_FIELD0 + 12'h004) / 4] = data;
    check_registers();

    // resets of both domains while a write waits for its handshake, in each order
    both_reset_event(REGISTER_FIELD0, 32'h00c3_5a10, 32'h003c_a5e0, 0, 1);
    both_reset_event(REGISTER_SCRATCHQ, 32'h00c3_5a11, 32'h003c_a5e1, 0, 0);
    both_reset_event(REGISTER_FIELD0, 32'h00c3_5a12, 32'h003c_a5e2, 1, 1);
    both_reset_event(REGISTER_SCRATCHQ, 32'h00c3_5a13, 32'h003c_a5e3, 1, 0);

    // restore the settings and run a frame through hclk resets, with latency bursts
    // Both readies stay high, so the lanes must not stall in phase A. The stall watch counts
    // from the frame_sync, because the memory has seen no traffic before it.
    program_settings(12'h002);
    setup_checkpoints(12'h002, KIND_A, 1);
    u_memory.last_activity_cycle = cycle;
    stall_watch = 1;
    poll_enable = 1;
    u_memory.phase_origin = cycle;
    u_memory.latency_mode = LATENCY_BURST;
    u_memory.start_pace_check();
    pulse_frame_sync();
    wait_phase(1, PHASE_A);
    wait_reads(20000);
    hclk_reset_event(1, REGISTER_DZ0 + 8, 32'h777, 2, 0, REGISTER_STATUS, 32'h0, response, next_response, data);
    if (response != RESPONSE_ABORTED && response != RESPONSE_ERROR) begin
      report_error($sformatf("locked write caught by the hclk reset got response %0d", response));
    end
    if (next_response != RESPONSE_OKAY || !data[0]) begin
      report_error($sformatf("STATUS read in the first hclk cycle after the hclk reset: response %0d, %08h", next_response, data));
    end
    wait_reads(20000);
    hclk_reset_event(0, REGISTER_ID, 32'h0, 3, 1, REGISTER_STATUS, 32'h0, response, next_response, data);
    if (next_response != RESPONSE_OKAY) begin
      report_error($sformatf("write in the first hclk cycle after the hclk reset got response %0d", next_response));
    end
    check_registers();

    // the clk side was not disturbed
    if (rows_to_check == 0) begin
      wait_rows(1, KIND_A, 1024);
      wait_phase(1, PHASE_CT1);
    end else begin
      wait_rows(1, KIND_A, rows_to_check);
    end
  endtask

  // Run a transfer so that its S lies a given number of cycles after a frame_sync in cycle n
  // frame_sync is high in cycle n alone. The master waits a few idle cycles first, so that
  // the handshake is free when the transfer starts, and longer when n lies further ahead of S.
  // done_seen is the first cycle after n with done high, -1 if there is none by 40 cycles
  // after S.
  task automatic timed_access(input bit write, input logic [11:0] offset, input logic [31:0] value, input int sync_to_access,
    output logic [31:0] read_data, output int response, output longint sync_cycle, output longint done_seen);
    longint address_edge;
    longint access_cycle;
    u_ahb.acquire();
    repeat (4) @(negedge hclk);
    address_edge = u_ahb.edge_count + 1;
    while (register_cycle(address_edge) - sync_to_access <= cycle) begin
      address_edge++;
    end
    access_cycle = register_cycle(address_edge);
    sync_cycle = access_cycle - sync_to_access;
    done_seen = -1;
    fork
      begin
        while (cycle < sync_cycle) begin
          @(negedge clk);
        end
        frame_sync = 1'b1;
        frame_sync_cycle = cycle + 1;
        @(negedge clk);
        frame_sync = 1'b0;
      end
      begin
        while (cycle <= sync_cycle) begin
          @(negedge clk);
        end
        while (!done && cycle < access_cycle + 40) begin
          @(negedge clk);
        end
        if (done) begin
          done_seen = cycle;
        end
      end
      begin
        while (u_ahb.edge_count < address_edge - 1) begin
          @(negedge hclk);
        end
        u_ahb.run_transfer(1, write, offset, value, 3'd2, 1, read_data, response);
      end
      begin
        wait (u_ahb.slave_data_phase);
        if (u_ahb.edge_count != address_edge) begin
          report_error($sformatf("address phase to %03h at hclk edge %0d, not %0d", offset, u_ahb.edge_count, address_edge));
        end
      end
    join
    u_ahb.release_bus();

    // Check the handshake's length, which would move S
    if (u_ahb.last_wait_states != HANDSHAKE_WAITS + (response == RESPONSE_ERROR ? 1 : 0)) begin
      report_error($sformatf("%s of %03h answered after %0d wait states, so its S was not cycle %0d", write ? "write" : "read", offset, u_ahb.last_wait_states, access_cycle));
    end
  endtask

  task automatic timed_write(input logic [11:0] offset, input logic [31:0] value, input int sync_to_access,
    output int response, output longint sync_cycle, output longint done_seen);
    logic [31:0] unused;
    timed_access(1, offset, value, sync_to_access, unused, response, sync_cycle, done_seen);
  endtask

  // Write a setting with S at frame_sync's cycle n plus an offset, around a frame without steps
  // The frame takes frame_sync in n + 1 and raises done in n + 3, so the settings are locked
  // from n + 1 to n + 3. A locked write to STEPS must also leave the frame without reads.
  task automatic lock_window_write(input logic [11:0] offset, input logic [31:0] value, input int sync_to_access);
    logic [31:0] data;
    int response;
    int read_response;
    bit locked;
    longint sync_cycle;
    longint done_seen;
    longint reads_before;
    string moment;
    locked = sync_to_access >= 1 && sync_to_access <= 3;
    if (sync_to_access == 0) begin
      moment = "S = n";
    end else begin
      moment = $sformatf("S = n %s %0d", sync_to_access < 0 ? "-" : "+", sync_to_access < 0 ? -sync_to_access : sync_to_access);
    end
    if (sync_to_access == 3) begin
      moment = {moment, " (the cycle of done)"};
    end
    reads_before = u_memory.reads_accepted;
    timed_write(offset, value, sync_to_access, response, sync_cycle, done_seen);
    if (done_seen != sync_cycle + 3) begin
      report_error($sformatf("frame without steps after frame_sync in cycle %0d raised done in cycle %0d, not n + 3", sync_cycle, done_seen));
    end
    if (locked && response != RESPONSE_ERROR) begin
      report_error($sformatf("write of %08h to %03h with %s got response %0d instead of ERROR", value, offset, moment, response));
    end
    if (!locked && response != RESPONSE_OKAY) begin
      report_error($sformatf("write of %08h to %03h with %s got response %0d instead of OKAY", value, offset, moment, response));
    end
    if (!locked && response == RESPONSE_OKAY) begin
      register_model[offset / 4] = value & register_mask(offset);
    end

    // the register holds its value, and a wrong one is put back before the next frame
    u_ahb.read(offset, data, read_response);
    if (read_response != RESPONSE_OKAY) begin
      report_error($sformatf("read of %03h got response %0d", offset, read_response));
    end else if (data != register_model[offset / 4]) begin
      report_error($sformatf("%03h reads %08h after a write of %08h with %s, expected %08h", offset, data, value, moment, register_model[offset / 4]));
      expect_write(offset, register_model[offset / 4]);
    end
    repeat (40) @(posedge clk);
    if (u_memory.reads_accepted != reads_before) begin
      report_error($sformatf("frame with STEPS %03h made %0d reads after a write of %08h to %03h with %s",
        register_model[REGISTER_STEPS / 4], u_memory.reads_accepted - reads_before, value, offset, moment));
    end
  endtask

  // Write one setting of each kind with S from n - 1 to n + 4 around a frame without steps
  // Locked writes to STEPS set step 0, which the frame must not run.
  task automatic lock_window_cases();
    logic [11:0] targets [9];
    logic [31:0] value;
    targets = '{REGISTER_SCALE, REGISTER_PITCH, REGISTER_WAVELENGTH0 + 12'h004, REGISTER_DZ0, REGISTER_FIELD0 + 12'h008,
                REGISTER_SCRATCHP, REGISTER_SCRATCHQ, REGISTER_STEPS, REGISTER_LAYER0 + 12'h02C};
    for (int index = 0; index < 9; index++) begin
      for (int sync_to_access = -1; sync_to_access <= 4; sync_to_access++) begin
        if (targets[index] == REGISTER_STEPS) begin
          value = sync_to_access >= 1 && sync_to_access <= 3 ? 32'h1 : 32'h0;
        end else begin
          value = 32'h5A00_0000 | (32'(index) << 8) | 32'(sync_to_access + 8);
        end
        lock_window_write(targets[index], value, sync_to_access);
      end
    end
    $display("LOCK %0d writes around frames without steps, with S from n - 1 to n + 4", 9 * 6);
  endtask

  // End the frame and its held frame_sync with a clk reset, then start a frame of step 0
  task automatic restart_frame();
    u_ahb.acquire();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    u_ahb.release_bus();
    reset_register_model();
    repeat (40) @(negedge clk);
    program_settings(12'h001);
    pulse_frame_sync();
    repeat (FRAME_SYNC_CYCLES + 4) @(negedge clk);
    expect_status(1, 0, 0);
  endtask

  // Check STATUS busy, held and late against the expected bits
  task automatic check_status_bits(input logic [31:0] data, input logic [2:0] expected, input string moment);
    if (data[2:0] != expected) begin
      report_error($sformatf("STATUS %08h %s, expected busy %0d held %0d late %0d", data, moment, expected[0], expected[1], expected[2]));
    end
  endtask

  // Write 1 to late, or read STATUS, with S from n + 1 to n + 3 after a frame_sync in cycle n during a frame
  // Every try starts from a clk reset, because a frame_sync while one is held sets no late.
  task automatic late_clear_cases();
    logic [31:0] data;
    int response;
    longint sync_cycle;
    longint done_seen;
    string moment;
    for (int sync_to_access = 1; sync_to_access <= 3; sync_to_access++) begin
      moment = $sformatf("with S = n + %0d", sync_to_access);

      // read STATUS as it stands in S
      if (sync_to_access <= 2) begin
        restart_frame();
        timed_access(0, REGISTER_STATUS, 32'h0, sync_to_access, data, response, sync_cycle, done_seen);
        if (response != RESPONSE_OKAY) begin
          report_error($sformatf("STATUS read %s got response %0d", moment, response));
        end
        check_status_bits(data, {1'b0, sync_to_access == 2, 1'b1}, {"read ", moment});
        expect_status(1, 1, 1);
        expect_write(REGISTER_STATUS, 32'h4);
        expect_status(1, 1, 0);
      end

      // write 1 to late, which clears it only from n + 3
      restart_frame();
      timed_access(1, REGISTER_STATUS, 32'h4, sync_to_access, data, response, sync_cycle, done_seen);
      if (response != RESPONSE_OKAY) begin
        report_error($sformatf("write of 1 to late %s got response %0d", moment, response));
      end
      read_status(data);
      check_status_bits(data, {sync_to_access <= 2, 1'b1, 1'b1}, {"after a write of 1 to late ", moment});
      expect_write(REGISTER_STATUS, 32'h4);
      expect_status(1, 1, 0);
    end
    $display("LATE STATUS read with S = n + 1 and n + 2, late written with S from n + 1 to n + 3, each after a clk reset");
  endtask

  task automatic test_regs();
    logic [11:0] unmapped [9];
    logic [2:0] sizes [3];
    logic [31:0] data;
    int response;
    longint reads_before;
    longint writes_before;
    longint sync_cycle;
    longint done_seen;
    unmapped = '{12'h01C, 12'h048, 12'h07C, 12'h0B0, 12'h0EC, 12'h0F4, 12'h100, 12'h800, 12'hFFC};
    sizes = '{3'd0, 3'd1, 3'd3};
    cycle_limit = 200000;
    u_memory.fill_images(12'h001);
    start_bench();
    u_ahb.wait_check = 1;

    // reset values
    check_registers();
    expect_read(REGISTER_STATUS, {21'h0, 3'(PHASE_IDLE), 8'h00}, 32'h0000_0707);
    expect_read(REGISTER_SATURATION, 32'h0, 32'hFFFFFFFF);

    // every setting holds exactly its fields
    for (int word = 0; word < register_words; word++) begin
      if (is_setting(12'(4 * word))) begin
        expect_write(12'(4 * word), 32'hFFFFFFFF);
        expect_read(12'(4 * word), register_model[word], 32'hFFFFFFFF);
        expect_write(12'(4 * word), 32'h5A5A5A5A ^ word);
        expect_read(12'(4 * word), register_model[word], 32'hFFFFFFFF);
      end
    end
    check_registers();

    // read-only and unlisted words complete with OKAY and change nothing
    expect_write(REGISTER_ID, 32'h0);
    expect_write(REGISTER_SATURATION, 32'hFFFFFFFF);
    expect_write(REGISTER_STATUS, 32'hFFFFFFFF);
    for (int index = 0; index < 9; index++) begin
      expect_write(unmapped[index], 32'hFFFFFFFF);
      expect_read(unmapped[index], 32'h0, 32'hFFFFFFFF);
    end
    expect_read(REGISTER_STATUS, {21'h0, 3'(PHASE_IDLE), 8'h00}, 32'h0000_0707);
    check_registers();

    // transfers other than words get ERROR and change nothing
    for (int index = 0; index < 3; index++) begin
      u_ahb.access(1, REGISTER_DZ0 + 4, 32'h0BAD0000 + index, sizes[index], 1, data, response);
      if (response != RESPONSE_ERROR) begin
        report_error($sformatf("write of size %0d got response %0d", sizes[index], response));
      end
      u_ahb.access(0, REGISTER_DZ0 + 4, 32'h0, sizes[index], 1, data, response);
      if (response != RESPONSE_ERROR) begin
        report_error($sformatf("read of size %0d got response %0d", sizes[index], response));
      end
    end

    // a transfer to another slave and an idle transfer are ignored
    u_ahb.access(1, REGISTER_DZ0 + 8, 32'h0BAD0001, 3'd2, 0, data, response);
    u_ahb.idle_selected(4);
    check_registers();

    // a frame with no step raises done at once and touches no memory
    expect_write(REGISTER_STEPS, 32'h0);
    reads_before = u_memory.reads_accepted;
    writes_before = u_memory.writes_accepted;
    pulse_frame_sync();
    sync_cycle = cycle;
    while (done_count == 0 && cycle < sync_cycle + 16) begin
      @(posedge clk);
    end
    if (done_count == 0) begin
      report_error("a frame without steps raised no done within 16 cycles of frame_sync");
    end else begin
      $display("DONE of an empty frame %0d cycles after frame_sync", done_cycle - frame_sync_cycle);
    end
    repeat (100) @(posedge clk);
    if (u_memory.reads_accepted != reads_before || u_memory.writes_accepted != writes_before) begin
      report_error("a frame without steps used the memory");
    end
    expect_read(REGISTER_STATUS, {21'h0, 3'(PHASE_IDLE), 8'h00}, 32'h0000_0707);

    // settings written in the cycles around a frame start
    lock_window_cases();
    check_registers();

    // STATUS bits during a frame, whose step is written in the cycle of its frame_sync
    program_settings(12'h000);
    set_regions(12'h001);
    poll_enable = 1;
    stall_watch = 1;
    timed_write(REGISTER_STEPS, 32'h001, 0, response, sync_cycle, done_seen);
    if (response != RESPONSE_OKAY) begin
      report_error($sformatf("write of STEPS with S in the cycle of frame_sync got response %0d", response));
    end else begin
      register_model[REGISTER_STEPS / 4] = 32'h001;
    end
    wait_phase(0, PHASE_A);
    expect_read(REGISTER_STATUS, {21'h0, 3'(PHASE_A), 4'h0, 4'b0001}, 32'h0000_07F7);
    pulse_frame_sync();
    repeat (FRAME_SYNC_CYCLES + 4) @(negedge clk);
    expect_status(1, 1, 1);
    expect_write(REGISTER_STATUS, 32'h3);
    expect_status(1, 1, 1);
    expect_write(REGISTER_STATUS, 32'h4);
    expect_status(1, 1, 0);
    for (int word = 0; word < register_words; word++) begin
      if (is_setting(12'(4 * word))) begin
        expect_locked_write(12'(4 * word), ~register_model[word]);
      end
    end
    expect_read(REGISTER_ID, ID_VALUE, 32'hFFFFFFFF);

    // late around a clearing write, on fresh frames
    poll_enable = 0;
    late_clear_cases();
  endtask

  // Raise a held frame_sync after the frame's first 1000 reads
  task automatic hold_next_frame();
    fork
      begin
        wait_reads(1000);
        pulse_frame_sync();
      end
    join_none
  endtask

  // Write STEPS = 0 with S in the cycle D of done, in which a held frame starts and takes STEPS
  // The ports do not tell D in advance, but the bench and its memory are deterministic at a
  // fixed latency. A first run of a one-step frame therefore measures D from frame_sync, and
  // a second run from the same state aims S at it. Step 0 reads no field, which makes it the
  // shortest step, and leaves its layer image unchanged, so the second run needs no new
  // preload.
  task automatic test_held_lock();
    int response;
    logic [31:0] data;
    longint sync_cycle;
    longint done_seen;
    longint lead;
    longint first_delay;
    longint held_done;
    longint held_read;
    cycle_limit = 2400000;
    u_memory.fill_images(12'h001);
    set_regions(12'h001);
    start_bench();
    u_ahb.wait_check = 1;
    program_settings(12'h001);
    stall_watch = 1;

    // measure D on the first run
    hold_next_frame();
    timed_write(REGISTER_STEPS, 32'h001, 0, response, sync_cycle, done_seen);
    if (response != RESPONSE_OKAY) begin
      report_error($sformatf("write of STEPS with S in the cycle of frame_sync got response %0d", response));
    end
    while (!done) begin
      @(negedge clk);
    end
    lead = cycle - sync_cycle;
    first_delay = u_memory.first_read_cycle - sync_cycle;
    $display("LOCK first run: frame_sync in cycle n = %0d, first read in n + %0d, done in D = n + %0d", sync_cycle, first_delay, lead);

    // end the held frame with a clk reset once it reads, then program the same settings
    wait_reads(1);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    reset_register_model();
    repeat (40) @(negedge clk);
    program_settings(12'h001);

    // watch for done and the held frame's first read
    held_done = -1;
    held_read = -1;
    fork
      begin
        longint reads_before;
        while (!done) begin
          @(negedge clk);
        end
        held_done = cycle;
        reads_before = u_memory.reads_accepted;
        while (u_memory.reads_accepted == reads_before && cycle < held_done + SYNC_WATCH_CYCLES) begin
          @(negedge clk);
        end
        if (u_memory.reads_accepted != reads_before) begin
          held_read = cycle;
        end
      end
    join_none

    // aim the write of STEPS = 0 at D on the second run
    hold_next_frame();
    timed_write(REGISTER_STEPS, 32'h000, int'(lead), response, sync_cycle, done_seen);
    if (done_seen != sync_cycle + lead) begin
      abort_bench($sformatf("second run: done in n + %0d, not in n + %0d as in the first run, so S missed D", done_seen - sync_cycle, lead));
    end
    $display("LOCK second run: frame_sync in cycle %0d, done and S in cycle %0d, response %0d", sync_cycle, done_seen, response);
    if (response != RESPONSE_ERROR) begin
      report_error($sformatf("write of STEPS = 0 with S = D, the cycle of done in which the held frame starts, got response %0d instead of ERROR", response));
    end
    u_ahb.read(REGISTER_STEPS, data, response);
    if (response != RESPONSE_OKAY || data != register_model[REGISTER_STEPS / 4]) begin
      report_error($sformatf("STEPS reads %08h (response %0d) after a write of 0 with S = D, expected %08h", data, response, register_model[REGISTER_STEPS / 4]));
    end

    // the held frame runs step 0 and reads one cycle sooner after D than a frame after n
    while (held_read < 0 && cycle < done_seen + SYNC_WATCH_CYCLES) begin
      @(negedge clk);
    end
    if (held_read < 0) begin
      report_error($sformatf("the held frame made no read in %0d cycles after done", SYNC_WATCH_CYCLES));
    end else begin
      $display("LOCK held frame: first read in D + %0d", held_read - held_done);
      if (held_read - held_done != first_delay - 1) begin
        report_error($sformatf("the held frame's first read came in D + %0d, not D + %0d", held_read - held_done, first_delay - 1));
      end
    end
    expect_read(REGISTER_STATUS, {21'h0, 3'(PHASE_A), 4'h0, 4'b0101}, 32'h0000_07F7);
  endtask

  // Run one step at a distance where G passes 32 bits, through the first rows of phase B
  // The band limit there is 6, so row 0 of B shows a wrong limit in the bins next to DC.
  task automatic test_far();
    cycle_limit = 700000;
    if (rows_to_check == 0) begin
      rows_to_check = 64;
    end
    u_memory.fill_images(12'h002);
    set_regions(12'h002);
    start_bench();
    program_settings(12'h002);
    check_registers();
    setup_checkpoints(12'h002, KIND_B, 1);
    stall_watch = 1;
    poll_enable = 1;
    pulse_frame_sync();
    wait_rows(1, KIND_B, rows_to_check);
  endtask

  // Run one step beyond C = 1/4, then one at a fine pitch, each through the first rows of phase B
  // At the first geometry the band limit is 1, and the bins next to DC in row 0 of B need
  // coef_c above 2**32. At the second, rows with abs(k2) from 342 to 511, such as rows 5 and
  // 6 (k2 = -384 and 384), hold evanescent bins inside the square band, which must be zeroed.
  // A clk reset ends the first frame in phase B.
  task automatic test_wide_c_fine();
    string cases [2];
    cases = '{"step1_wide_c", "step1_fine"};
    cycle_limit = 1400000;
    if (rows_to_check == 0) begin
      rows_to_check = 64;
    end
    u_memory.fill_images(12'h002);
    set_regions(12'h002);
    start_bench();
    for (int index = 0; index < 2; index++) begin
      case_name = cases[index];
      $display("CASE %s from cycle %0d", case_name, cycle);
      program_settings(12'h002);
      check_registers();
      setup_checkpoints(12'h002, KIND_B, 1);
      stall_watch = 1;
      poll_enable = 1;
      pulse_frame_sync();
      wait_rows(1, KIND_B, rows_to_check);
      if (index == 0) begin
        end_frame();
      end
    end
  endtask

  // End the running frame with a clk reset while the bus is idle
  task automatic end_frame();
    stall_watch = 0;
    poll_enable = 0;
    u_ahb.acquire();
    frame_checked = 0;
    u_memory.tracking = 0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    u_ahb.release_bus();
    reset_register_model();
    status_busy = 0;
    status_key = 0;
    repeat (40) @(negedge clk);
  endtask

  task automatic test_frame3();
    cycle_limit = 4200000;
    u_memory.fill_images(12'h888);
    set_regions(12'h888);
    start_bench();
    program_settings(12'h888);
    check_registers();
    setup_checkpoints(12'h888, KIND_D, 0);
    poll_enable = 1;
    poll_gap = 200;
    stall_watch = 1;
    pulse_frame_sync();
    wait_done(1);
    $display("FRAME of three steps in %0d cycles", done_cycle - frame_sync_cycle);
    expect_status(0, 0, 0);
  endtask

  // Test selection
  initial begin
    // let every block initialise its variables first
    #0.1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("rows=%d", rows_to_check)) begin
      rows_to_check = 0;
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case (test_name)
        "frame3": case_name = "frame3";
        "traffic": case_name = "step1_divide";
        "far": case_name = "step1_far";
        "wide_c_fine": case_name = "step1_wide_c";
        default: case_name = "step1";
      endcase
    end
    $display("TEST %s, clk period %0.3f ns, expected hashes from tests/cases/top/%s", test_name, 2.0 * clk_half_ns, case_name);
    case (test_name)
      "workload": test_workload();
      "traffic": test_traffic();
      "random_latency": test_random_latency();
      "random_pace": test_random_pace();
      "ct_burst": test_ct_burst();
      "write_stall": test_write_stall();
      "clk_reset_16": test_clk_reset(0);
      "clk_reset_1": test_clk_reset(1);
      "hclk_reset": test_hclk_reset();
      "held_lock": test_held_lock();
      "regs": test_regs();
      "far": test_far();
      "wide_c_fine": test_wide_c_fine();
      "frame3": test_frame3();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
