// Step sequencer
module asp_step_sequencer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            frame_sync,
  output logic            done,
  input  logic [2:0]      cfg_scale_fwd,
  input  logic [2:0]      cfg_scale_inv,
  input  logic [19:0]     cfg_pitch,
  input  logic [47:0]     cfg_wavelength,
  input  logic [127:0]    cfg_dz,
  input  logic [71:0]     cfg_field_base,
  input  logic [23:0]     cfg_scratch_p,
  input  logic [23:0]     cfg_scratch_q,
  input  logic [287:0]    cfg_layer_base,
  input  logic [11:0]     cfg_steps,
  output logic            stat_busy,
  output logic            settings_locked,
  output logic            stat_held,
  output logic            stat_late_set,
  output logic [3:0]      stat_step,
  output logic [2:0]      stat_phase,
  input  logic            blocked,
  output logic            derive_start,
  output logic [15:0]     derive_lam,
  output logic [19:0]     derive_pitch,
  output logic [31:0]     derive_dz,
  input  logic            derive_ready,
  input  logic [15:0]     derive_frac_a,
  input  logic [31:0]     derive_coef_b,
  input  logic [33:0]     derive_coef_c,
  input  logic [9:0]      derive_k_limit,
  output logic            pass_start,
  output logic            pass_use_field,
  output logic            pass_use_layer,
  output logic [23:0]     pass_source_base,
  output logic [23:0]     pass_layer_base,
  output logic [23:0]     pass_destination_base,
  output logic            lane_inverse,
  output logic            lane_rotate,
  output logic [2:0]      lane_scale,
  output logic [15:0]     lane_frac_a,
  output logic [31:0]     lane_coef_b,
  output logic [33:0]     lane_coef_c,
  output logic [9:0]      lane_k_limit,
  input  logic [3:0][15:0] lane_accepted,
  output logic            turn_cmd_valid,
  input  logic            turn_cmd_ready,
  output logic [23:0]     turn_cmd_source,
  output logic [23:0]     turn_cmd_destination,
  output logic [4:0]      turn_cmd_tile_row,
  input  logic            turn_idle,
  input  logic            turn_write_pending
);

  typedef enum logic [3:0] {
    IDLE,
    FRAME,
    STEP,
    PASS_A,
    TURN_1,
    PASS_B,
    PASS_C,
    TURN_2,
    PASS_D
  } state_t;


  state_t      state;
  logic        sync_q;
  logic        sync_prev;
  logic        sync_earlier;
  logic        released;
  logic        sync_event;
  logic        held;
  logic        frame_start;
  logic [11:0] remaining;
  logic [3:0]  next_step;
  logic [3:0]  step;
  logic [1:0]  colour;
  logic [1:0]  layer;
  logic [23:0] field_base;
  logic [23:0] step_field_base;
  logic        pass_done;
  logic        pass_begin;
  logic        turn_active;
  logic [5:0]  turn_count;
  logic        turn_ready;
  logic        turn_done;
  logic        start_b;

  // Sample frame_sync without reset
  // The core reset still holds its flops at the edge that samples the first cycle after
  // rst_n rises, so in the first cycle out of reset an edge one sample further back counts
  // too, as long as frame_sync is still high. A level held through the reset makes no edge.
  always_ff @(posedge clk) begin
    sync_q <= frame_sync;
    sync_prev <= sync_q;
    sync_earlier <= sync_prev;
  end

  // Flag every cycle after the first one out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  assign sync_event = sync_q && (!sync_prev || (!released && !sync_earlier));

  // Hold one frame_sync while busy or in the reset window
  assign frame_start = state == IDLE && !blocked && (held || sync_event);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      stat_late_set <= 1'b0;
    end else begin
      if (frame_start) begin
        held <= 1'b0;
      end else if (sync_event && (state != IDLE || blocked)) begin
        held <= 1'b1;
      end
      stat_late_set <= sync_event && state != IDLE && !held;
    end
  end

  // next step of the frame
  always_comb begin
    next_step = 4'd0;
    for (int s = 11; s >= 0; s--) begin
      if (remaining[s]) begin
        next_step = 4'(s);
      end
    end
  end

  assign colour = step[3:2];
  assign layer = step[1:0];
  assign field_base = cfg_field_base[24*colour +: 24];

  // Derive the lane constants while phase A runs
  assign derive_start = state == STEP;
  assign derive_lam = cfg_wavelength[16*colour +: 16];
  assign derive_pitch = cfg_pitch;
  assign derive_dz = cfg_dz[32*layer +: 32];

  // phase completion
  // The write counts clear in the cycle of pass_start, so they are ignored in that cycle.
  assign pass_done = lane_accepted[0][15] && lane_accepted[1][15] && lane_accepted[2][15] && lane_accepted[3][15] && !pass_start;
  assign turn_done = turn_count == 6'd32 && turn_idle && !turn_write_pending;
  assign start_b = state == TURN_1 && turn_done && derive_ready;

  // Start a tile row of the corner turn once every lane write to it is accepted
  // A tile row is 32 rows, 1024 beats of each lane.
  assign turn_active = state == PASS_A || state == TURN_1 || state == PASS_C || state == TURN_2;
  assign turn_ready = lane_accepted[0][15:10] > turn_count
                   && lane_accepted[1][15:10] > turn_count
                   && lane_accepted[2][15:10] > turn_count
                   && lane_accepted[3][15:10] > turn_count;
  assign turn_cmd_valid = turn_active && !turn_count[5] && turn_ready && !pass_start;
  assign turn_cmd_tile_row = turn_count[4:0];
  assign turn_cmd_source = state == PASS_A || state == TURN_1 ? cfg_scratch_p : cfg_scratch_q;
  assign turn_cmd_destination = state == PASS_A || state == TURN_1 ? cfg_scratch_q : cfg_scratch_p;

  always_ff @(posedge clk) begin
    if (!rst_n || state == STEP || (state == PASS_B && pass_done)) begin
      turn_count <= 6'd0;
    end else if (turn_cmd_valid && turn_cmd_ready) begin
      turn_count <= turn_count + 6'd1;
    end
  end

  // Start each lane pass in the first cycle of its state
  // The start is a register, which keeps the wide restart of the units off the
  // completion logic. The pass settings load with it.
  assign pass_begin = state == STEP
                   || start_b
                   || (state == PASS_B && pass_done)
                   || (state == TURN_2 && turn_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
    end else begin
      pass_start <= pass_begin;
    end
  end

  // phase sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      remaining <= 12'd0;
      step <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (frame_start) begin
            remaining <= cfg_steps;
            state <= FRAME;
          end
        end
        FRAME: begin
          if (remaining == 12'd0) begin
            done <= 1'b1;
            state <= IDLE;
          end else begin
            step <= next_step;
            remaining[next_step] <= 1'b0;
            state <= STEP;
          end
        end
        STEP: begin
          state <= PASS_A;
        end
        PASS_A: begin
          if (pass_done) begin
            state <= TURN_1;
          end
        end
        TURN_1: begin
          if (start_b) begin
            state <= PASS_B;
          end
        end
        PASS_B: begin
          if (pass_done) begin
            state <= PASS_C;
          end
        end
        PASS_C: begin
          if (pass_done) begin
            state <= TURN_2;
          end
        end
        TURN_2: begin
          if (turn_done) begin
            state <= PASS_D;
          end
        end
        PASS_D: begin
          if (pass_done) begin
            state <= FRAME;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // field region of the step, for phase D
  always_ff @(posedge clk) begin
    if (state == STEP) begin
      step_field_base <= field_base;
    end
  end

  // pass settings and static lane inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_use_field <= 1'b0;
      pass_use_layer <= 1'b0;
      pass_source_base <= 24'd0;
      pass_layer_base <= 24'd0;
      pass_destination_base <= 24'd0;
      lane_inverse <= 1'b0;
      lane_rotate <= 1'b0;
      lane_scale <= 3'd0;
      lane_frac_a <= 16'd0;
      lane_coef_b <= 32'd0;
      lane_coef_c <= 34'd0;
      lane_k_limit <= 10'd0;
    end else if (pass_start) begin
      lane_frac_a <= derive_frac_a;
      lane_coef_b <= derive_coef_b;
      lane_coef_c <= derive_coef_c;
      lane_k_limit <= derive_k_limit;
      case (state)
        PASS_A: begin
          pass_use_field <= layer != 2'd0;
          pass_use_layer <= 1'b1;
          pass_source_base <= field_base;
          pass_layer_base <= cfg_layer_base[24*step +: 24];
          pass_destination_base <= cfg_scratch_p;
          lane_inverse <= 1'b0;
          lane_rotate <= 1'b0;
          lane_scale <= cfg_scale_fwd;
        end
        PASS_B: begin
          pass_use_field <= 1'b1;
          pass_use_layer <= 1'b0;
          pass_source_base <= cfg_scratch_q;
          pass_destination_base <= cfg_scratch_q;
          lane_inverse <= 1'b0;
          lane_rotate <= 1'b1;
          lane_scale <= cfg_scale_fwd;
        end
        PASS_C: begin
          pass_use_field <= 1'b1;
          pass_use_layer <= 1'b0;
          pass_source_base <= cfg_scratch_q;
          pass_destination_base <= cfg_scratch_q;
          lane_inverse <= 1'b1;
          lane_rotate <= 1'b0;
          lane_scale <= cfg_scale_inv;
        end
        default: begin
          pass_use_field <= 1'b1;
          pass_use_layer <= 1'b0;
          pass_source_base <= cfg_scratch_p;
          pass_destination_base <= step_field_base;
          lane_inverse <= 1'b1;
          lane_rotate <= 1'b0;
          lane_scale <= cfg_scale_inv;
        end
      endcase
    end
  end

  // Lock the settings while a frame takes them
  // STEPS is taken in the cycle of frame_start, which for a held frame is the cycle of the
  // previous frame's done, so the lock spans both besides the busy states.
  assign settings_locked = state != IDLE || frame_start || done;

  // status
  assign stat_busy = state != IDLE;
  assign stat_held = held;
  assign stat_step = step;

  always_comb begin
    case (state)
      STEP: stat_phase = 3'd0;
      PASS_A: stat_phase = 3'd0;
      TURN_1: stat_phase = 3'd1;
      PASS_B: stat_phase = 3'd2;
      PASS_C: stat_phase = 3'd3;
      TURN_2: stat_phase = 3'd4;
      PASS_D: stat_phase = 3'd5;
      default: stat_phase = 3'd7;
    endcase
  end

endmodule
