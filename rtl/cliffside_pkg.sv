package cliffside_pkg;

  // sizing
  localparam int LANES = 6;
  localparam int TAG_BITS = 4;
  localparam int TAGS = 2 ** TAG_BITS;
  localparam int SUM_BITS = 34;
  localparam int FRONT_LATENCY = 9;
  localparam int SCAN_CHAINS = 16;

  // window schedule
  localparam int A1 = 9;
  localparam int A2 = 266;
  localparam int A3 = 515;
  localparam int WINDOW = 2048;
  localparam int SLOT_BITS = 11;
  localparam int AGE_MARGIN = 128;
  localparam int AGE_LIMIT = WINDOW - AGE_MARGIN;

  // age of the target of each update
  function automatic logic [SLOT_BITS-1:0] target_age(input logic [1:0] stage);
    case (stage)
      2'd0: target_age = SLOT_BITS'(A1);
      2'd1: target_age = SLOT_BITS'(A2);
      default: target_age = SLOT_BITS'(A3);
    endcase
  endfunction

  // window store
  localparam int BANKS = 8;
  localparam int BANK_BITS = 3;
  localparam int ROW_BITS = 8;

  // bins
  localparam int BIN_CAPACITY = 11;
  localparam int BIN_COUNT_BITS = 4;
  localparam int LAG_RANGE = 32;

  // terms read from one pair of bin rows
  localparam int PAIR_SLOTS = 2 * BIN_CAPACITY;
  localparam int PAIR_BUFFERS = 7;
  localparam int POOL_COUNT_BITS = $clog2(PAIR_BUFFERS + 1);
  localparam int BANK_QUEUE_DEPTH = 8;

  // dose loop
  localparam int DOSE_LOOP = 12;
  localparam int DEPENDENT_DISTANCE = 10;
  localparam int DOSE_OFFSET = FRONT_LATENCY;

  // epochs in flight: producers are looked up among the last 2 ** PRODUCER_BITS epochs, and
  // epochs are compared modulo 2 ** EPOCH_BITS
  localparam int PRODUCER_BITS = 4;
  localparam int RANK_BITS = PRODUCER_BITS;
  localparam int EPOCH_BITS = PRODUCER_BITS + 1;
  localparam int BYPASS_ENTRIES = 24;
  localparam int BYPASS_COUNT_BITS = $clog2(BYPASS_ENTRIES + 1);
  localparam int EMIT_ENTRIES = 8;

  // other window store accesses: source and update tag
  localparam int ACCESS_ID_BITS = 2 + TAG_BITS;
  localparam logic [1:0] SOURCE_TARGET = 2'd0;
  localparam logic [1:0] SOURCE_REMOVAL = 2'd1;
  localparam logic [1:0] SOURCE_ENTRY = 2'd2;
  localparam logic [1:0] SOURCE_WRITE_BACK = 2'd3;

  // stored dose word
  localparam int DOSE_WORD_BITS = 26;

endpackage
