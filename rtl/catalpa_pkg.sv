package catalpa_pkg;

  // sizing
  localparam int CORES = 4;
  localparam int CORE_BITS = 3;
  localparam int SPACING = 64 / CORES;

  // stream and context
  localparam int BEAT_BITS = 512;
  localparam int WORD_BITS = 64;
  localparam int CONTEXT_WORDS = 16;

  // slot cycles, counted from the first input beat
  localparam int SLOT_CYCLES = 64;
  localparam int SLOT_DEAL = 2;
  localparam int SLOT_ENTRY = 4;
  localparam int SLOT_COPY = 4;
  localparam int SLOT_FIRST_ISSUE = 7;
  localparam int SLOT_CONTEXT_STORE = 20;
  localparam int SLOT_LAST_ISSUE = 59;
  localparam int SLOT_DRAIN = 64;
  localparam int LATENCY = 80;

  // lookups
  localparam int TAG_BITS = 5;
  localparam int KEY_BITS = 128;
  localparam int VALUE_BITS = 64;
  localparam int LOOKUP_CREDITS = 2;

  // map
  localparam int WAYS = 4;
  localparam int BUCKET_BITS = 8;

  // deal modes
  localparam logic [1:0] DEAL_PASS = 2'd0;
  localparam logic [1:0] DEAL_RUN = 2'd1;
  localparam logic [1:0] DEAL_PROGRAM = 2'd2;

  // verdicts
  localparam logic [7:0] VERDICT_ACK = 8'hff;

endpackage
