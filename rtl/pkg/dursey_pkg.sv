// Shared constants and descriptor types
package dursey_pkg;

  // sizes and rates
  localparam int STREAMS = 12;
  localparam int CLUSTERS = 4;
  localparam int STREAMS_PER_CLUSTER = 3;
  localparam int FRAME_SAMPLES = 307200;
  localparam int SUBFRAME_SAMPLES = 30720;

  // size codes
  localparam logic [1:0] SIZE_512 = 2'd0;
  localparam logic [1:0] SIZE_1024 = 2'd1;
  localparam logic [1:0] SIZE_2048 = 2'd2;

  // cp codes
  localparam logic [1:0] CP_NORMAL = 2'd0;
  localparam logic [1:0] CP_LONG = 2'd1;
  localparam logic [1:0] CP_EXTENDED = 2'd2;

  // modulation codes
  localparam logic [2:0] MOD_BPSK = 3'd0;
  localparam logic [2:0] MOD_PI2_BPSK = 3'd1;
  localparam logic [2:0] MOD_QPSK = 3'd2;
  localparam logic [2:0] MOD_QAM16 = 3'd3;
  localparam logic [2:0] MOD_QAM64 = 3'd4;
  localparam logic [2:0] MOD_QAM256 = 3'd5;

  // Cycles from a symbol's first input point to its first output sample.
  // The engine owns the value; every other unit takes it from here.
  localparam int IFFT_LATENCY = 2102;

  // Sample periods from the commit of a playout start to the launch. Frame
  // timing commits that far ahead of a frame boundary, and the clusters start
  // their forecast then.
  localparam int COMMIT_SAMPLES = 32;

  // Sample periods from the sample_ce that carries a sample's position to the
  // sample_ce on which the cluster presents it. The playout stage owns it.
  localparam int PLAYOUT_DELAY = 5;

  localparam int RING_WORDS = 1024;
  localparam int DESC_ENTRIES = 4;
  localparam int DESC_WORDS = 20;
  localparam int BUFFER_WORDS = 4096;
  localparam int SUFFIX_SAMPLES = 128;

  typedef struct packed {
    logic valid;
    logic [6:0] first_block;
    logic [6:0] last_block;
    logic [1:0] stride;
    logic [2:0] modulation;
    logic [11:0] mask;
    logic [15:0] gain;
  } segment_t;

  typedef struct packed {
    logic [1:0] size;
    logic [1:0] cp_type;
    logic [2:0] window;
    logic phase_enable;
    logic [10:0] stage_scale;
    logic [15:0] output_gain;
    logic [15:0] phase_offset;
    logic [11:0] grid_bytes;
    logic [7:0] carrier_blocks;
    segment_t [7:0] segments;
  } symbol_desc_t;


  // Per-symbol parameters that travel from the head descriptor, through
  // the scheduler's playout queue, to the playout stage. Sizes and lengths
  // are the effective ones after the descriptor fault rules.
  typedef struct packed {
    logic [1:0] size;
    logic [7:0] cp_len;
    logic [7:0] window_len;
    logic [15:0] output_gain;
    logic phase_enable;
    logic [15:0] phase_offset;
    logic frame_end;
    logic [4:0] faults;
  } playout_params_t;

  // per-stream status bits
  localparam int STATUS_BAD_SIZE = 0;
  localparam int STATUS_BAD_GRID = 1;
  localparam int STATUS_BAD_SEGMENT = 2;
  localparam int STATUS_OVERLAP = 3;
  localparam int STATUS_BAD_WINDOW = 4;
  localparam int STATUS_FRAME_LENGTH = 5;
  localparam int STATUS_UNDERRUN = 6;

  function automatic symbol_desc_t unpack_descriptor(input logic [20*32-1:0] words);
    symbol_desc_t d;
    logic [8*$bits(segment_t)-1:0] flat;
    d.size = words[1:0];
    d.cp_type = words[3:2];
    d.window = words[6:4];
    d.phase_enable = words[7];
    d.stage_scale = words[18:8];
    d.output_gain = words[32+15:32];
    d.phase_offset = words[32+31:32+16];
    d.grid_bytes = words[64+11:64];
    d.carrier_blocks = words[64+23:64+16];
    for (int j = 0; j < 8; j++) begin
      segment_t segment;
      segment.first_block = words[(4+2*j)*32 +: 7];
      segment.last_block = words[(4+2*j)*32 + 8 +: 7];
      segment.stride = words[(4+2*j)*32 + 16 +: 2];
      segment.modulation = words[(4+2*j)*32 + 24 +: 3];
      segment.valid = words[(4+2*j)*32 + 31];
      segment.mask = words[(5+2*j)*32 +: 12];
      segment.gain = words[(5+2*j)*32 + 16 +: 16];
      flat[j*$bits(segment_t) +: $bits(segment_t)] = segment;
    end
    d.segments = flat;
    return d;
  endfunction

  function automatic int size_points(input logic [1:0] size);
    return size == SIZE_512 ? 512 : size == SIZE_1024 ? 1024 : 2048;
  endfunction

  function automatic int cp_samples(input logic [1:0] size, input logic [1:0] cp_type);
    if (cp_type == CP_EXTENDED) return 128;
    case (size)
      SIZE_512: return cp_type == CP_LONG ? 52 : 36;
      SIZE_1024: return cp_type == CP_LONG ? 88 : 72;
      default: return cp_type == CP_LONG ? 160 : 144;
    endcase
  endfunction

  function automatic int window_samples(input logic [2:0] code);
    case (code)
      3'd1: return 8;
      3'd2: return 16;
      3'd3: return 32;
      3'd4: return 64;
      3'd5: return 128;
      default: return 0;
    endcase
  endfunction

endpackage
