// Top bench test data
`timescale 1ns/1ps
package asp_tb_data;

  // Register offsets
  localparam logic [11:0] REGISTER_ID = 12'h000;
  localparam logic [11:0] REGISTER_STATUS = 12'h004;
  localparam logic [11:0] REGISTER_SCALE = 12'h008;
  localparam logic [11:0] REGISTER_PITCH = 12'h00C;
  localparam logic [11:0] REGISTER_WAVELENGTH0 = 12'h010;
  localparam logic [11:0] REGISTER_DZ0 = 12'h020;
  localparam logic [11:0] REGISTER_FIELD0 = 12'h030;
  localparam logic [11:0] REGISTER_SCRATCHP = 12'h03C;
  localparam logic [11:0] REGISTER_SCRATCHQ = 12'h040;
  localparam logic [11:0] REGISTER_STEPS = 12'h044;
  localparam logic [11:0] REGISTER_LAYER0 = 12'h080;
  localparam logic [11:0] REGISTER_SATURATION = 12'h0F0;

  localparam logic [31:0] ID_VALUE = 32'h41535031;

  // Bench memory map in beats
  localparam int FIELD_SIZE = 32'h020000;
  localparam int LAYER_SIZE = 32'h010000;
  localparam int BASE_P = 32'h060000;
  localparam int BASE_Q = 32'h080000;
  localparam int BASE_LAYER = 32'h0A0000;
  localparam int MAP_END = 32'h160000;

  // Regions that the memory model tracks
  localparam int REGION_P = 3;
  localparam int REGION_Q = 4;
  localparam int REGION_OUTSIDE = -1;

  // Bench settings
  localparam logic [31:0] SETTING_SCALE = 32'h22;
  localparam logic [31:0] SETTING_PITCH = 59840;
  localparam logic [31:0] SETTING_WAVELENGTH [3] = '{8512, 8320, 7200};
  localparam logic [31:0] SETTING_DZ [4] = '{50000000, 20000000, 10000000, 5000000};

  // Geometry of case step1_divide, which puts bins of phase B just above a step of the quotient
  localparam logic [31:0] DIVIDE_WAVELENGTH0 = 8412;
  localparam logic [31:0] DIVIDE_DZ1 = 19999591;

  // Geometry of case step1_far, where G passes 32 bits and the band limit is 6
  localparam logic [31:0] FAR_DZ1 = 2190047353;

  // Geometry of case step1_wide_c, where C is 0.41 and the band limit is 1
  localparam logic [31:0] WIDE_C_PITCH = 16000;
  localparam logic [31:0] WIDE_C_DZ1 = 800000000;

  // Geometry of case step1_fine, where the corners of the square band are evanescent
  localparam logic [31:0] FINE_PITCH = 5107;
  localparam logic [31:0] FINE_DZ1 = 40000;

  // Geometries of the top cases
  localparam int GEOMETRY_BENCH = 0;
  localparam int GEOMETRY_DIVIDE = 1;
  localparam int GEOMETRY_FAR = 2;
  localparam int GEOMETRY_WIDE_C = 3;
  localparam int GEOMETRY_FINE = 4;

  // STATUS phase codes
  localparam int PHASE_A = 0;
  localparam int PHASE_CT1 = 1;
  localparam int PHASE_B = 2;
  localparam int PHASE_C = 3;
  localparam int PHASE_CT2 = 4;
  localparam int PHASE_D = 5;
  localparam int PHASE_IDLE = 7;

  // Memory model modes
  localparam int LATENCY_FIXED16 = 0;
  localparam int LATENCY_FIXED1 = 1;
  localparam int LATENCY_RANDOM = 2;
  localparam int LATENCY_BURST = 3;
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL = 2;

  // Wait states of a transfer served through a free handshake, with OKAY
  localparam int HANDSHAKE_WAITS = 6;

  // Responses of the AHB master
  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_ABORTED = 2;
  localparam int RESPONSE_TIMEOUT = 3;

  function automatic int field_base(input int colour);
    return colour * FIELD_SIZE;
  endfunction

  function automatic int layer_base(input int step);
    return BASE_LAYER + step * LAYER_SIZE;
  endfunction

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] field_sample(input int colour, input int row, input int column);
    logic [31:0] seed;
    logic [31:0] h;
    seed = 32'h9e3779b9 * (colour + 1);
    h = mix32(seed + row * 1024 + column);
    return {{4{h[11]}}, h[11:0], {4{h[27]}}, h[27:16]};
  endfunction

  function automatic logic [15:0] layer_pixel(input int step, input int row, input int column);
    logic [31:0] seed;
    logic [31:0] h;
    int radius;
    logic silhouette;
    logic [7:0] amplitude;
    seed = 32'h85ebca6b * (step + 1);
    h = mix32(seed + row * 1024 + column);
    radius = 100 + 50 * (step % 4);
    silhouette = (row - 512) * (row - 512) + (column - 512) * (column - 512) < radius * radius;
    amplitude = silhouette ? {2'b00, h[7:2]} : 8'h00;
    return {amplitude, h[14:8], silhouette};
  endfunction

  function automatic logic [63:0] hash_word(input logic [63:0] hash, input logic [31:0] word);
    return (hash ^ {32'h0, word}) * 64'h100000001b3;
  endfunction

  function automatic string phase_name(input int phase);
    case (phase)
      PHASE_A: return "A";
      PHASE_CT1: return "CT1";
      PHASE_B: return "B";
      PHASE_C: return "C";
      PHASE_CT2: return "CT2";
      PHASE_D: return "D";
      PHASE_IDLE: return "idle";
      default: return "reserved";
    endcase
  endfunction

  // Register map: width mask of each readable register, 0 for an unlisted address
  function automatic logic [31:0] register_mask(input logic [11:0] offset);
    if (offset == REGISTER_SCALE) return 32'h77;
    if (offset == REGISTER_PITCH) return 32'hFFFFF;
    if (offset >= REGISTER_WAVELENGTH0 && offset <= 12'h018) return 32'hFFFF;
    if (offset >= REGISTER_DZ0 && offset <= 12'h02C) return 32'hFFFFFFFF;
    if (offset >= REGISTER_FIELD0 && offset <= REGISTER_SCRATCHQ) return 32'hFFFFFF;
    if (offset == REGISTER_STEPS) return 32'hFFF;
    if (offset >= REGISTER_LAYER0 && offset <= 12'h0AC) return 32'hFFFFFF;
    return 32'h0;
  endfunction

  function automatic bit is_setting(input logic [11:0] offset);
    return register_mask(offset) != 0 && offset[1:0] == 2'b00;
  endfunction

  function automatic logic [31:0] setting_reset_value(input logic [11:0] offset);
    return offset == REGISTER_STEPS ? 32'hFFF : 32'h0;
  endfunction

  // Bench value of a setting for a frame that runs the given steps in one of the geometries
  function automatic logic [31:0] bench_setting(input logic [11:0] offset, input logic [11:0] steps, input int geometry);
    if (geometry == GEOMETRY_DIVIDE && offset == REGISTER_WAVELENGTH0) return DIVIDE_WAVELENGTH0;
    if (geometry == GEOMETRY_DIVIDE && offset == REGISTER_DZ0 + 12'h004) return DIVIDE_DZ1;
    if (geometry == GEOMETRY_FAR && offset == REGISTER_DZ0 + 12'h004) return FAR_DZ1;
    if (geometry == GEOMETRY_WIDE_C && offset == REGISTER_PITCH) return WIDE_C_PITCH;
    if (geometry == GEOMETRY_WIDE_C && offset == REGISTER_DZ0 + 12'h004) return WIDE_C_DZ1;
    if (geometry == GEOMETRY_FINE && offset == REGISTER_PITCH) return FINE_PITCH;
    if (geometry == GEOMETRY_FINE && offset == REGISTER_DZ0 + 12'h004) return FINE_DZ1;
    if (offset == REGISTER_SCALE) return SETTING_SCALE;
    if (offset == REGISTER_PITCH) return SETTING_PITCH;
    if (offset >= REGISTER_WAVELENGTH0 && offset <= 12'h018) return SETTING_WAVELENGTH[(offset - REGISTER_WAVELENGTH0) / 4];
    if (offset >= REGISTER_DZ0 && offset <= 12'h02C) return SETTING_DZ[(offset - REGISTER_DZ0) / 4];
    if (offset >= REGISTER_FIELD0 && offset <= 12'h038) return field_base((offset - REGISTER_FIELD0) / 4);
    if (offset == REGISTER_SCRATCHP) return BASE_P;
    if (offset == REGISTER_SCRATCHQ) return BASE_Q;
    if (offset == REGISTER_STEPS) return {20'h0, steps};
    if (offset >= REGISTER_LAYER0 && offset <= 12'h0AC) return layer_base((offset - REGISTER_LAYER0) / 4);
    return 32'h0;
  endfunction

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = state == 0 ? 32'h2545f491 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

endpackage
