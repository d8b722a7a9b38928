package meltwater_pkg;

  // decode width: 4 or 5, since a width of 3 misses the 18-cycle landing bound
  localparam int DECODE_WIDTH = 4;

  // lane and frame format
  localparam int LANE_BITS = 32;
  localparam int WINDOW_BITS = 2 * LANE_BITS;
  localparam int MAX_CODEWORD_BITS = 29;
  localparam int ESCAPE_ONES = 16;
  localparam int RAW_GAP_BITS = 12;

  // partition address space
  localparam int PARTITION_PIXELS = 4096;
  localparam int ADDRESS_BITS = 15;
  localparam int PIXEL_BITS = 12;

  // accumulate banks
  localparam int BANKS = 4;
  localparam int BANK_WORDS = 512;
  localparam int BANK_WORD_BITS = 9;
  localparam int BANK_DATA_BITS = 32;
  localparam int COUNT_BITS = 16;
  localparam int BANK_QUEUE_DEPTH = 8;

  // lane credit count, in words held by the parser and the pipeline ahead of it
  localparam int CREDIT_LIMIT = 6;

  // readout
  localparam int READOUT_BITS = 64;
  localparam int PARTITION_BEATS = PARTITION_PIXELS / 4;

  // partition commands
  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_RUN = 3'd1;
  localparam logic [2:0] OP_READOUT = 3'd2;
  localparam logic [2:0] OP_CLEAR = 3'd3;
  localparam logic [2:0] OP_BIST = 3'd4;

  // scan chains
  localparam int PARTITION_CHAINS = 4;
  localparam int PARTITIONS = 4;
  localparam int TOP_CHAINS = PARTITIONS * PARTITION_CHAINS + 2;

  // front end
  localparam int RICE_K_BITS = 3;
  localparam int FRAME_COUNT_BITS = 16;
  localparam int WINDOW_COUNT_BITS = 7;
  localparam int POSITION_BITS = 6;
  localparam int GROUP_WINDOW_BITS = LANE_BITS + MAX_CODEWORD_BITS - 1;

endpackage
