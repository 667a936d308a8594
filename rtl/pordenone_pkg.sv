package pordenone_pkg;

  // sizes
  localparam int NUM_CHANNELS = 8;
  localparam int MAX_CHANNELS = 12;
  localparam int NUM_ANTENNAS = 4;
  localparam int NUM_BASELINES = 3;
  localparam int NUM_SLOTS = 12;
  localparam int HISTORY_RAMS_PER_BASELINE = 3;
  localparam int ACC_WIDTH = 24;
  localparam int OFFSET_WIDTH = 24;
  localparam int SCORE_WIDTH = 20;
  localparam int RECORD_WORDS = 1 + 2 * NUM_CHANNELS;

  // dump gather pair index
  localparam int PAIR_P0 = 0;
  localparam int PAIR_P1 = 1;
  localparam int PAIR_P2 = 2;
  localparam int PAIR_P3 = 3;
  localparam int PAIR_EARLY = 4;
  localparam int PAIR_LATE = 5;
  localparam int PAIR_RATES = 6;
  localparam int PAIR_OFFSET12 = 7;
  localparam int PAIR_OFFSET3 = 8;
  localparam int NUM_PAIRS = 9;

  // channel register index (byte offset / 4 inside a channel's 32-byte window)
  localparam logic [2:0] CH_PRN = 3'd0;
  localparam logic [2:0] CH_CODE_RATE = 3'd1;
  localparam logic [2:0] CH_CODE_PHASE = 3'd2;
  localparam logic [2:0] CH_CARRIER_RATE = 3'd3;
  localparam logic [2:0] CH_OFFSET1 = 3'd4;
  localparam logic [2:0] CH_OFFSET2 = 3'd5;
  localparam logic [2:0] CH_OFFSET3 = 3'd6;
  localparam logic [2:0] CH_STATUS = 3'd7;

  // global register byte addresses
  localparam logic [15:0] ADDR_BLOCK_ID = 16'h0000;
  localparam logic [15:0] ADDR_BLOCK_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_CONTROL = 16'h0008;
  localparam logic [15:0] ADDR_CHANNEL_ENABLE = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0014;
  localparam logic [15:0] ADDR_LOOP_GAINS = 16'h0018;
  localparam logic [15:0] ADDR_EPOCH = 16'h001C;
  localparam logic [15:0] ADDR_DUMP_OVERRUN = 16'h0020;
  localparam logic [15:0] ADDR_STATE_VALID = 16'h0024;
  localparam logic [15:0] ADDR_SCORER_CONTROL = 16'h0028;
  localparam logic [15:0] ADDR_SCORER_STATUS = 16'h002C;
  localparam logic [15:0] ADDR_CANDIDATE_CYCLES = 16'h0030;
  localparam logic [15:0] ADDR_DUMP_CYCLES = 16'h0034;
  localparam logic [15:0] ADDR_MEAS_SKIPPED = 16'h0038;

  // windows
  localparam logic [15:0] BASE_CHANNEL = 16'h0100;
  localparam logic [15:0] BASE_PREDICTED = 16'h0800;
  localparam logic [15:0] BASE_SCORE = 16'h0900;
  localparam logic [15:0] BASE_FILTER_STATE = 16'h1000;
  localparam logic [15:0] BASE_HISTORY = 16'h4000;

  localparam logic [7:0] BLOCK_VERSION = 8'h01;
  localparam logic [7:0] RECORD_SYNC = 8'hA5;

endpackage
