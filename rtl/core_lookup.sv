module core_lookup
  import catalpa_pkg::*;
(
  input  logic                clock,
  input  logic                reset,
  input  logic                scan_enable,
  input  logic                flush,
  input  logic [3:0]          generation,

  // issue
  input  logic                push,
  input  logic                candidate,
  input  logic [3:0]          destination,
  input  logic [127:0]        key,
  output logic                ready,

  // map engine
  output logic                lookup_valid,
  output logic [127:0]        lookup_key,
  output logic [TAG_BITS-1:0] lookup_tag,
  input  logic                lookup_credit,
  input  logic                result_valid,
  input  logic [TAG_BITS-1:0] result_tag,
  input  logic [63:0]         result_value,

  // register write
  output logic                write,
  output logic [3:0]          write_register,
  output logic [63:0]         write_data
);

  localparam int TAGS = 1 << TAG_BITS;
  localparam int DEPTH = 4;
  localparam int PENDING_BITS = 46;
  localparam int CREDIT_BITS = $clog2(LOOKUP_CREDITS + 1);

  typedef struct packed {
    logic [PENDING_BITS-9:0] unused;
    logic [3:0]              generation;
    logic [3:0]              destination;
  } pending_t;

  // tags
  logic [TAGS-1:0]     outstanding;
  logic [TAGS-1:0]     candidates;
  logic [TAGS-1:0]     freed;
  logic [TAG_BITS-1:0] offered;
  logic                offered_valid;
  logic [TAG_BITS-1:0] lowest;
  logic                lowest_valid;

  // queue
  logic [DEPTH-1:0]                    entry_valid;
  logic [DEPTH-1:0][127:0]             entry_key;
  logic [DEPTH-1:0][TAG_BITS-1:0]      entry_tag;
  logic [1:0]                          head;
  logic [1:0]                          tail;
  logic                                queued;
  logic                                send;
  logic                                from_queue;
  logic                                enqueue;
  logic [CREDIT_BITS-1:0]              credits;
  logic                                out_clock;

  // pending table
  logic                pending_write;
  logic [TAG_BITS-1:0] pending_address;
  pending_t            pending_data;
  pending_t            pending_entry;
  logic                result_seen;
  logic [TAG_BITS-1:0] result_seen_tag;
  logic [63:0]         result_seen_value;

  // tag offered to the next lookup, found one cycle ahead
  always_comb begin
    candidates = ~outstanding;
    if (offered_valid) begin
      candidates[offered] = 1'b0;
    end
    lowest = '0;
    lowest_valid = 1'b0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (candidates[t]) begin
        lowest = TAG_BITS'(t);
        lowest_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      offered_valid <= 1'b0;
      offered <= '0;
    end else if (push || !offered_valid) begin
      offered_valid <= lowest_valid;
      offered <= lowest;
    end
  end

  // a tag is outstanding from issue to its result; a flush frees the unsent ones
  always_comb begin
    freed = '0;
    if (result_seen) begin
      freed[result_seen_tag] = 1'b1;
    end
    for (int e = 0; e < DEPTH; e++) begin
      if (flush && entry_valid[e]) begin
        freed[entry_tag[e]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= (outstanding & ~freed) | (TAGS'(push) << offered);
    end
  end

  // queue of four
  assign queued = |entry_valid;
  assign send = credits != '0 && !flush && (queued || push);
  assign from_queue = send && queued;
  assign enqueue = push && !(send && !queued);
  assign ready = offered_valid && !entry_valid[tail];

  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic                entry_clock;
    logic [127:0]        stored_key;
    logic [TAG_BITS-1:0] stored_tag;

    clock_gate gate (
      .clock      (clock),
      .enable     (candidate && !entry_valid[e] && tail == 2'(e)),
      .test_enable(scan_enable),
      .reset      (reset),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_key <= key;
      stored_tag <= offered;
    end

    assign entry_key[e] = stored_key;
    assign entry_tag[e] = stored_tag;
  end

  always_ff @(posedge clock) begin
    if (reset || flush) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      if (enqueue) begin
        entry_valid[tail] <= 1'b1;
        tail <= tail + 2'd1;
      end
      if (from_queue) begin
        entry_valid[head] <= 1'b0;
        head <= head + 2'd1;
      end
    end
  end

  // the tail entry and the output register take the key of a lookup that
  // waits to issue, in every cycle until it does
  clock_gate out_gate (
    .clock      (clock),
    .enable     (credits != '0 && (queued || candidate)),
    .test_enable(scan_enable),
    .reset      (reset),
    .gated_clock(out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (queued) begin
      lookup_key <= entry_key[head];
      lookup_tag <= entry_tag[head];
    end else begin
      lookup_key <= key;
      lookup_tag <= offered;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      credits <= CREDIT_BITS'(LOOKUP_CREDITS);
    end else begin
      lookup_valid <= send;
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(lookup_credit);
    end
  end

  // pending table, written the cycle after issue
  always_ff @(posedge clock) begin
    if (reset) begin
      pending_write <= 1'b0;
    end else begin
      pending_write <= push;
    end
  end

  always_ff @(posedge clock) begin
    pending_address <= offered;
    pending_data <= '{unused: '0, generation: generation, destination: destination};
  end

  sram_1r1w #(
    .WORDS(TAGS),
    .BITS (PENDING_BITS)
  ) pending_memory (
    .clock        (clock),
    .read         (result_valid),
    .read_address (result_tag),
    .read_data    (pending_entry),
    .write        (pending_write),
    .write_address(pending_address),
    .write_data   (pending_data),
    .write_mask   ('1)
  );

  // results, read against the pending entry the cycle they arrive
  always_ff @(posedge clock) begin
    if (reset) begin
      result_seen <= 1'b0;
    end else begin
      result_seen <= result_valid;
    end
  end

  always_ff @(posedge clock) begin
    result_seen_tag <= result_tag;
    result_seen_value <= result_value;
  end

  assign write = result_seen && pending_entry.generation == generation;
  assign write_register = pending_entry.destination;
  assign write_data = result_seen_value;

  a_result_outstanding: assert property (@(posedge clock) disable iff (reset !== 1'b0)
      result_valid |-> outstanding[result_tag]);
  a_credit_bound: assert property (@(posedge clock) disable iff (reset !== 1'b0)
      credits <= CREDIT_BITS'(LOOKUP_CREDITS));
  a_push_ready: assert property (@(posedge clock) disable iff (reset !== 1'b0)
      push |-> offered_valid && !entry_valid[tail]);
  a_no_push_in_flush: assert property (@(posedge clock) disable iff (reset !== 1'b0)
      flush |-> !push);

endmodule
