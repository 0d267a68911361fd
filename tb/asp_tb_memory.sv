// Frame-memory model
`timescale 1ns/1ps
module asp_tb_memory
  import asp_tb_data::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fmr_req_valid,
  output logic         fmr_req_ready,
  input  logic [23:0]  fmr_req_addr,
  output logic         fmr_rsp_valid,
  output logic [255:0] fmr_rsp_data,
  input  logic         fmw_valid,
  output logic         fmw_ready,
  input  logic [23:0]  fmw_addr,
  input  logic [255:0] fmw_data,
  input  logic         done
);

  localparam int BEATS = 2 ** 21;
  localparam int CREDITS = 16;
  localparam int MAX_LATENCY = 16;
  localparam int QUEUE_SIZE = 64;
  localparam int QUIET_CYCLES = 20;
  localparam int MAX_CHECKPOINTS = 72;
  localparam int MAX_SEQUENCE = 36;
  localparam int REPORT_LIMIT = 8;

  logic [255:0] beats [0:BEATS-1];

  // Settings that the bench changes while it runs
  int latency_mode;
  int burst_cycles;
  int read_ready_mode;
  int read_ready_percent;
  int write_ready_mode;
  int write_ready_percent;
  int stall_low_cycles;
  int stall_period;
  bit region_checks;
  int read_regions;
  int write_regions;
  bit tracking;
  bit open_ended;
  logic [31:0] random_state;

  // Statistics
  longint cycle;
  longint reads_accepted;
  longint reads_returned;
  longint writes_accepted;
  longint last_activity_cycle;
  longint first_read_cycle;
  longint release_cycle;
  int outstanding_peak;
  longint region_reads [5];
  longint region_writes [5];
  int errors;
  int error_reports;

  // Return queue in request order
  logic [255:0] queue_data [QUEUE_SIZE];
  longint queue_due [QUEUE_SIZE];
  int queue_head;
  int queue_count;
  longint last_due;
  longint phase_origin;

  // Drive values for the next cycle, applied at the falling edge
  logic read_ready_next;
  logic write_ready_next;
  logic response_valid_next;
  logic [255:0] response_data_next;

  // Handshake history for the stability and reset checks
  logic reset_previous;
  bit reset_seen;
  longint cycles_since_release;
  logic read_pending;
  logic [23:0] read_pending_address;
  logic write_pending;
  logic [23:0] write_pending_address;
  logic [255:0] write_pending_data;

  // Row tracking and checkpoints
  int row_writes [5][1024];
  int checkpoint_total;
  string checkpoint_label [MAX_CHECKPOINTS];
  int checkpoint_region [MAX_CHECKPOINTS];
  int checkpoint_rows [MAX_CHECKPOINTS];
  int checkpoint_mismatches [MAX_CHECKPOINTS];
  logic [63:0] expected_hash [MAX_CHECKPOINTS][1024];
  int region_sequence [5][MAX_SEQUENCE];
  int region_length [5];
  int unexpected_writes;

  // Lane pacing in phase A
  bit pace_check;
  longint lane_write_cycle [4];
  int pace_faults;

  initial begin
    latency_mode = LATENCY_FIXED16;
    burst_cycles = 128;
    read_ready_mode = READY_ALWAYS;
    read_ready_percent = 100;
    write_ready_mode = READY_ALWAYS;
    write_ready_percent = 100;
    stall_low_cycles = 600;
    stall_period = 2600;
    region_checks = 0;
    read_regions = 0;
    write_regions = 0;
    tracking = 0;
    open_ended = 0;
    random_state = 32'h1234567;
    cycle = 0;
    reads_accepted = 0;
    reads_returned = 0;
    writes_accepted = 0;
    last_activity_cycle = 0;
    first_read_cycle = -1;
    release_cycle = -1;
    outstanding_peak = 0;
    errors = 0;
    error_reports = 0;
    queue_head = 0;
    queue_count = 0;
    last_due = 0;
    phase_origin = 0;
    read_ready_next = 1'b0;
    write_ready_next = 1'b0;
    response_valid_next = 1'b0;
    response_data_next = '0;
    fmr_req_ready = 1'b0;
    fmw_ready = 1'b0;
    fmr_rsp_valid = 1'b0;
    fmr_rsp_data = '0;
    reset_previous = 1'b1;
    reset_seen = 0;
    cycles_since_release = 0;
    read_pending = 1'b0;
    read_pending_address = '0;
    write_pending = 1'b0;
    write_pending_address = '0;
    write_pending_data = '0;
    unexpected_writes = 0;
    pace_check = 0;
    pace_faults = 0;
    for (int region = 0; region < 5; region++) begin
      region_reads[region] = 0;
      region_writes[region] = 0;
    end
    clear_tracking();
  end

  task automatic report_error(input string message);
    errors++;
    error_reports++;
    if (error_reports <= 40) begin
      $display("BENCH ERROR cycle %0d memory: %s", cycle, message);
    end
  endtask

  function automatic logic [31:0] draw();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (draw() % 100) < percent;
  endfunction

  // Fill the test images, one sample or pixel an iteration
  task automatic fill_field(input int colour);
    logic [255:0] beat;
    int row;
    int column;
    for (int sample = 0; sample < 1024 * 1024; sample++) begin
      row = sample / 1024;
      column = sample % 1024;
      beat[32 * (column % 8) +: 32] = field_sample(colour, row, column);
      if (column % 8 == 7) begin
        beats[field_base(colour) + sample / 8] = beat;
      end
    end
  endtask

  task automatic fill_layer(input int step);
    logic [255:0] beat;
    int row;
    int column;
    for (int pixel = 0; pixel < 1024 * 1024; pixel++) begin
      row = pixel / 1024;
      column = pixel % 1024;
      beat[16 * (column % 16) +: 16] = layer_pixel(step, row, column);
      if (column % 16 == 15) begin
        beats[layer_base(step) + pixel / 16] = beat;
      end
    end
  endtask

  // Fill the images that a frame of the given steps reads
  task automatic fill_images(input logic [11:0] steps);
    for (int colour = 0; colour < 3; colour++) begin
      if (steps[4 * colour +: 4] & 4'b1110) begin
        fill_field(colour);
      end
    end
    for (int step = 0; step < 12; step++) begin
      if (steps[step]) begin
        fill_layer(step);
      end
    end
  endtask

  function automatic int region_of(input logic [23:0] address);
    int beat;
    beat = int'(address);
    if (beat < BASE_P) return beat / FIELD_SIZE;
    if (beat < BASE_Q) return REGION_P;
    if (beat < BASE_LAYER) return REGION_Q;
    if (beat < MAP_END) return 5 + (beat - BASE_LAYER) / LAYER_SIZE;
    return REGION_OUTSIDE;
  endfunction

  function automatic int region_base(input int region);
    if (region < 3) return field_base(region);
    if (region == REGION_P) return BASE_P;
    return BASE_Q;
  endfunction

  function automatic string region_name(input int region);
    if (region < 0) return "outside the map";
    if (region < 3) return $sformatf("F%0d", region);
    if (region == REGION_P) return "P";
    if (region == REGION_Q) return "Q";
    return $sformatf("layer %0d", region - 5);
  endfunction

  function automatic logic [63:0] row_hash(input int region, input int row);
    logic [63:0] hash;
    logic [255:0] beat;
    hash = 64'hcbf29ce484222325;
    for (int column = 0; column < 1024; column++) begin
      if (column % 8 == 0) begin
        beat = beats[region_base(region) + 128 * row + column / 8];
      end
      hash = hash_word(hash, beat[32 * (column % 8) +: 32]);
    end
    return hash;
  endfunction

  task automatic clear_tracking();
    for (int region = 0; region < 5; region++) begin
      region_length[region] = 0;
      for (int row = 0; row < 1024; row++) begin
        row_writes[region][row] = 0;
      end
    end
    checkpoint_total = 0;
  endtask

  // Load the expected row hashes of a region's next checkpoint
  task automatic add_checkpoint(input int region, input string label, input string path, output int index);
    int file;
    int count;
    int status;
    logic [63:0] value;
    index = checkpoint_total;
    checkpoint_total++;
    checkpoint_label[index] = label;
    checkpoint_region[index] = region;
    checkpoint_rows[index] = 0;
    checkpoint_mismatches[index] = 0;
    region_sequence[region][region_length[region]] = index;
    region_length[region]++;
    file = $fopen(path, "r");
    if (file == 0) begin
      report_error($sformatf("expected hashes %s cannot be opened", path));
      return;
    end
    count = 0;
    while (count < 1024) begin
      status = $fscanf(file, "%h", value);
      if (status != 1) begin
        break;
      end
      expected_hash[index][count] = value;
      count++;
    end
    $fclose(file);
    if (count != 1024) begin
      report_error($sformatf("%s holds %0d row hashes instead of 1024", path, count));
    end
  endtask

  function automatic bit checkpoint_complete(input int index);
    return index >= 0 && index < checkpoint_total && checkpoint_rows[index] == 1024;
  endfunction

  // Check from the next P write on that every lane writes a beat of P each eight cycles
  // In phase A only the lanes write P, lane k the rows 4n + k, one beat every eight steps.
  // With fmw_ready high throughout, a longer gap means that the lanes stalled.
  task automatic start_pace_check();
    for (int lane = 0; lane < 4; lane++) begin
      lane_write_cycle[lane] = -1;
    end
    pace_faults = 0;
    pace_check = 1;
  endtask

  task automatic check_pace(input int row);
    int lane;
    lane = row % 4;
    if (lane_write_cycle[lane] >= 0 && cycle - lane_write_cycle[lane] != 8) begin
      pace_faults++;
      if (pace_faults <= REPORT_LIMIT) begin
        report_error($sformatf("lane %0d wrote row %0d of P %0d cycles after its previous beat, not 8: the lanes stalled", lane, row, cycle - lane_write_cycle[lane]));
      end
    end
    lane_write_cycle[lane] = cycle;
  endtask

  // Count a write to a tracked row and check the row when a phase has written all of it
  task automatic track_write(input int region, input int row);
    int count;
    int order;
    int index;
    logic [63:0] hash;
    row_writes[region][row]++;
    count = row_writes[region][row];
    if (count > 128 * region_length[region]) begin
      if (!open_ended) begin
        unexpected_writes++;
        if (unexpected_writes <= REPORT_LIMIT) begin
          report_error($sformatf("write %0d to row %0d of %s, beyond its %0d checkpoints", count, row, region_name(region), region_length[region]));
        end
      end
      return;
    end
    if (count % 128 != 0) begin
      return;
    end
    order = count / 128 - 1;
    index = region_sequence[region][order];
    hash = row_hash(region, row);
    checkpoint_rows[index]++;
    if (hash != expected_hash[index][row]) begin
      checkpoint_mismatches[index]++;
      if (checkpoint_mismatches[index] <= REPORT_LIMIT) begin
        report_error($sformatf("%s row %0d hash %016h, expected %016h", checkpoint_label[index], row, hash, expected_hash[index][row]));
      end
    end
    if (checkpoint_rows[index] == 1024) begin
      $display("CHECK %s: 1024 rows at cycle %0d, %0d mismatching", checkpoint_label[index], cycle, checkpoint_mismatches[index]);
    end
  endtask

  function automatic int next_latency();
    case (latency_mode)
      LATENCY_FIXED1: return 1;
      LATENCY_RANDOM: return 1 + int'(draw() % MAX_LATENCY);
      LATENCY_BURST: return ((cycle - phase_origin) / burst_cycles) % 2 == 0 ? MAX_LATENCY : 1;
      default: return MAX_LATENCY;
    endcase
  endfunction

  function automatic logic next_ready(input int mode, input int percent);
    case (mode)
      READY_RANDOM: return chance(percent);
      READY_STALL: return (cycle + 1 - phase_origin) % stall_period >= stall_low_cycles && chance(percent);
      default: return 1'b1;
    endcase
  endfunction

  task automatic accept_read(input logic [23:0] address);
    int slot;
    int region;
    longint due;
    logic [255:0] data;
    if (reads_accepted - reads_returned + 1 > outstanding_peak) begin
      outstanding_peak = int'(reads_accepted - reads_returned + 1);
    end
    credit_limit: assert (reads_accepted - reads_returned + 1 <= CREDITS)
      else $error("read accepted with %0d requests outstanding at cycle %0d", reads_accepted - reads_returned + 1, cycle);
    reads_accepted++;
    last_activity_cycle = cycle;
    if (first_read_cycle < 0) begin
      first_read_cycle = cycle;
    end
    region = region_of(address);
    if (region >= 0 && region < 5) begin
      region_reads[region]++;
    end
    if (region_checks && (region < 0 || !read_regions[region])) begin
      report_error($sformatf("read of beat %06h in %s", address, region_name(region)));
    end
    if (int'(address) < BEATS) begin
      data = beats[address[20:0]];
    end else begin
      report_error($sformatf("read of beat %06h beyond the memory", address));
      data = '0;
    end
    due = cycle + next_latency();
    if (due <= last_due) begin
      due = last_due + 1;
    end
    last_due = due;
    slot = (queue_head + queue_count) % QUEUE_SIZE;
    queue_data[slot] = data;
    queue_due[slot] = due;
    queue_count++;
  endtask

  task automatic accept_write(input logic [23:0] address, input logic [255:0] data);
    int region;
    int row;
    writes_accepted++;
    last_activity_cycle = cycle;
    region = region_of(address);
    if (region >= 0 && region < 5) begin
      region_writes[region]++;
    end
    if (region_checks && (region < 0 || !write_regions[region])) begin
      report_error($sformatf("write of beat %06h in %s", address, region_name(region)));
    end
    if (int'(address) >= BEATS) begin
      report_error($sformatf("write of beat %06h beyond the memory", address));
      return;
    end
    beats[address[20:0]] = data;
    if (pace_check && region == REGION_P) begin
      check_pace((int'(address) - BASE_P) / 128);
    end
    if (tracking && region >= 0 && region < 5) begin
      row = (int'(address) - region_base(region)) / 128;
      track_write(region, row);
    end
  endtask

  // Check the ports and serve the handshakes of one cycle
  logic read_taken;
  logic write_taken;

  always @(posedge clk) begin
    cycle++;

    // reset rules
    if (!rst_n) begin
      reset_seen = 1;
      cycles_since_release = 0;
    end else if (reset_seen) begin
      cycles_since_release++;
      if (cycles_since_release == 1) begin
        release_cycle = cycle;
      end
    end
    if (reset_seen && ((!rst_n && !reset_previous) || (rst_n && cycles_since_release <= QUIET_CYCLES))) begin
      if (fmr_req_valid) begin
        report_error("read request during the reset or within 20 cycles after it");
      end
      if (fmw_valid) begin
        report_error("write during the reset or within 20 cycles after it");
      end
    end
    if (reset_seen && ((!rst_n && !reset_previous) || (rst_n && cycles_since_release == 1)) && done) begin
      report_error("done during the reset");
    end

    // stability until acceptance
    if (reset_seen && rst_n && reset_previous && read_pending) begin
      if (!fmr_req_valid || fmr_req_addr != read_pending_address) begin
        report_error($sformatf("read request of beat %06h withdrawn or changed before acceptance", read_pending_address));
      end
    end
    if (reset_seen && rst_n && reset_previous && write_pending) begin
      if (!fmw_valid || fmw_addr != write_pending_address || fmw_data != write_pending_data) begin
        report_error($sformatf("write of beat %06h withdrawn or changed before acceptance", write_pending_address));
      end
    end

    // accept requests, so that a read of a beat written in the same cycle gets the old data
    read_taken = reset_seen && rst_n && fmr_req_valid && fmr_req_ready;
    write_taken = reset_seen && rst_n && fmw_valid && fmw_ready;
    if (read_taken) begin
      accept_read(fmr_req_addr);
    end
    if (write_taken) begin
      accept_write(fmw_addr, fmw_data);
    end

    // return delivered in this cycle, counted after the credit check
    if (queue_count > 0 && queue_due[queue_head] == cycle) begin
      reads_returned++;
      queue_head = (queue_head + 1) % QUEUE_SIZE;
      queue_count--;
    end
    read_pending = rst_n && fmr_req_valid && !read_taken;
    read_pending_address = fmr_req_addr;
    write_pending = rst_n && fmw_valid && !write_taken;
    write_pending_address = fmw_addr;
    write_pending_data = fmw_data;
    reset_previous = rst_n;

    // next cycle's ready and return
    read_ready_next = next_ready(read_ready_mode, read_ready_percent);
    write_ready_next = next_ready(write_ready_mode, write_ready_percent);
    if (queue_count > 0 && queue_due[queue_head] == cycle + 1) begin
      response_valid_next = 1'b1;
      response_data_next = queue_data[queue_head];
    end else begin
      response_valid_next = 1'b0;
      response_data_next = {8{draw()}};
    end
  end

  always @(negedge clk) begin
    fmr_req_ready = read_ready_next;
    fmw_ready = write_ready_next;
    fmr_rsp_valid = response_valid_next;
    fmr_rsp_data = response_data_next;
  end

endmodule
