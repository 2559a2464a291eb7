module ingress
  import catalpa_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic scan_enable,

  input  logic stream_valid,
  input  logic [BEAT_BITS-1:0] stream_data,
  input  logic stream_last,

  output logic [CORES-1:0] deal_valid,
  output logic deal_last,
  output logic [BEAT_BITS-1:0] deal_data,
  output logic [1:0] deal_mode,
  output logic [8:0] deal_entry,
  output logic [7:0] deal_verdict,
  output logic deal_lane,

  output logic write_valid,
  output logic write_set,
  output logic [BUCKET_BITS-1:0] write_bucket,
  output logic [1:0] write_way,
  output logic [KEY_BITS-1:0] write_key,
  output logic [VALUE_BITS-1:0] write_value,

  output logic [7:0] read_address,
  input  logic [31:0] read_data,
  output logic register_write,
  output logic [7:0] register_address,
  output logic [8:0] register_data,

  output logic count_accepted,
  output logic count_dropped,
  output logic count_discarded,

  input  logic run,
  input  logic [7:0] default_verdict,
  input  logic [7:0][8:0] entry
);

  // descriptor fields
  localparam int CONFIG_BIT = 63;
  localparam int KIND_LOW = 60;
  localparam int ADDRESS_LOW = 32;
  localparam int COUNT_LOW = 40;
  localparam int PROGRAM_LOW = 0;

  localparam logic [2:0] KIND_PROGRAM = 3'd0;
  localparam logic [2:0] KIND_MAP_SET = 3'd1;
  localparam logic [2:0] KIND_MAP_CLEAR = 3'd2;
  localparam logic [2:0] KIND_REGISTER_WRITE = 3'd3;
  localparam logic [2:0] KIND_REGISTER_READ = 3'd4;

  localparam int AGE_BITS = $clog2(SLOT_CYCLES + 1);
  localparam logic [AGE_BITS-1:0] HEADER_AGE_FULL = AGE_BITS'(SPACING);
  localparam logic [AGE_BITS-1:0] CORE_AGE_FULL = AGE_BITS'(SLOT_CYCLES);
  // acceptance comes with beat 1, so the header is two cycles old in the
  // cycle after it
  localparam logic [AGE_BITS-1:0] AGE_AFTER_ACCEPT = AGE_BITS'(2);

  logic unit_reset;

  always_ff @(posedge clock) begin
    unit_reset <= reset;
  end

  // input register
  logic input_clock;
  logic in_valid;
  logic in_last;
  logic [BEAT_BITS-1:0] in_data;

  clock_gate u_input_gate (
    .clock(clock),
    .enable(stream_valid),
    .test_enable(scan_enable),
    .reset(unit_reset),
    .gated_clock(input_clock)
  );

  always_ff @(posedge clock) begin
    if (unit_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= stream_valid;
    end
    in_last <= stream_last;
  end

  always_ff @(posedge input_clock) begin
    in_data <= stream_data;
  end

  // header detection
  logic beat_start;
  logic beat_second;
  logic previous_start;
  logic previous_dealt;
  logic accept;

  assign beat_start = in_valid & ~in_last;
  assign beat_second = in_valid & in_last & previous_start;
  assign accept = beat_second & previous_dealt;

  assign count_accepted = accept;
  assign count_dropped = beat_second & ~previous_dealt;
  assign count_discarded = (previous_start & ~beat_second) | (in_valid & in_last & ~previous_start);

  // spacing rule
  // spacing_met is computed a cycle early to keep the ages and the turn off
  // the path from beat 0 to the deal gate
  logic [AGE_BITS-1:0] header_age;
  logic [CORES-1:0][AGE_BITS-1:0] core_age;
  logic [CORES-1:0] turn;
  logic [CORES-1:0] turn_next;
  logic header_ready_next;
  logic [CORES-1:0] core_ready_next;
  logic spacing_met;
  logic deal_first;
  logic lane;

  assign turn_next = accept ? {turn[CORES-2:0], turn[CORES-1]} : turn;
  assign header_ready_next = ~accept & (header_age >= HEADER_AGE_FULL - 1'b1);

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      core_ready_next[c] = ~(accept & turn[c]) & (core_age[c] >= CORE_AGE_FULL - 1'b1);
    end
  end

  assign deal_first = beat_start & spacing_met;

  always_ff @(posedge clock) begin
    if (unit_reset) begin
      previous_start <= 1'b0;
      previous_dealt <= 1'b0;
      spacing_met <= 1'b1;
    end else begin
      previous_start <= beat_start;
      previous_dealt <= deal_first;
      spacing_met <= header_ready_next & |(core_ready_next & turn_next);
    end
  end

  always_ff @(posedge clock) begin
    if (unit_reset) begin
      header_age <= HEADER_AGE_FULL;
    end else if (accept) begin
      header_age <= AGE_AFTER_ACCEPT;
    end else if (header_age < HEADER_AGE_FULL) begin
      header_age <= header_age + 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    for (int c = 0; c < CORES; c++) begin
      if (unit_reset) begin
        core_age[c] <= CORE_AGE_FULL;
      end else if (accept & turn[c]) begin
        core_age[c] <= AGE_AFTER_ACCEPT;
      end else if (core_age[c] < CORE_AGE_FULL) begin
        core_age[c] <= core_age[c] + 1'b1;
      end
    end
  end

  // turn and lane
  always_ff @(posedge clock) begin
    if (unit_reset) begin
      turn <= CORES'(1);
      lane <= 1'b0;
    end else begin
      turn <= turn_next;
      lane <= lane ^ accept;
    end
  end

  // register read
  logic register_read;
  logic [BEAT_BITS-1:0] deal_next;

  assign read_address = in_data[ADDRESS_LOW +: 8];
  assign register_read = ~in_last & in_data[CONFIG_BIT] & (in_data[KIND_LOW +: 3] == KIND_REGISTER_READ);

  always_comb begin
    deal_next = in_data;
    if (register_read) begin
      deal_next[2*WORD_BITS-1:WORD_BITS] = {32'b0, read_data};
    end
  end

  // deal bus
  logic deal_enable;
  logic deal_clock;

  assign deal_enable = deal_first | accept;

  clock_gate u_deal_gate (
    .clock(clock),
    .enable(deal_enable),
    .test_enable(scan_enable),
    .reset(unit_reset),
    .gated_clock(deal_clock)
  );

  always_ff @(posedge deal_clock) begin
    deal_data <= deal_next;
  end

  always_ff @(posedge clock) begin
    if (unit_reset) begin
      deal_valid <= '0;
      deal_last <= 1'b0;
    end else begin
      deal_valid <= turn & {CORES{deal_enable}};
      deal_last <= accept;
    end
  end

  // sideband with beat 0
  logic packet_config;
  logic [2:0] packet_kind;

  assign packet_config = in_data[CONFIG_BIT];
  assign packet_kind = in_data[KIND_LOW +: 3];

  always_ff @(posedge clock) begin
    if (deal_first) begin
      if (packet_config) begin
        deal_mode <= (packet_kind == KIND_PROGRAM) ? DEAL_PROGRAM : DEAL_PASS;
        deal_verdict <= VERDICT_ACK;
      end else begin
        deal_mode <= run ? DEAL_RUN : DEAL_PASS;
        deal_verdict <= default_verdict;
      end
      deal_entry <= entry[in_data[PROGRAM_LOW +: 3]];
      deal_lane <= lane;
    end
  end

  // configuration at acceptance, beat 0 still in the deal register
  logic held_config;
  logic [2:0] held_kind;
  logic map_write;

  assign held_config = deal_data[CONFIG_BIT];
  assign held_kind = deal_data[KIND_LOW +: 3];
  assign map_write = accept & held_config & ((held_kind == KIND_MAP_SET) | (held_kind == KIND_MAP_CLEAR));

  assign register_write = accept & held_config & (held_kind == KIND_REGISTER_WRITE);
  assign register_address = deal_data[ADDRESS_LOW +: 8];
  assign register_data = deal_data[WORD_BITS +: 9];

  // map write
  logic write_clock;

  clock_gate u_write_gate (
    .clock(clock),
    .enable(map_write),
    .test_enable(scan_enable),
    .reset(unit_reset),
    .gated_clock(write_clock)
  );

  always_ff @(posedge clock) begin
    if (unit_reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= map_write;
    end
  end

  always_ff @(posedge write_clock) begin
    write_set <= held_kind == KIND_MAP_SET;
    write_bucket <= deal_data[ADDRESS_LOW +: BUCKET_BITS];
    write_way <= deal_data[COUNT_LOW +: 2];
    write_key <= deal_data[WORD_BITS +: KEY_BITS];
    write_value <= deal_data[3*WORD_BITS +: VALUE_BITS];
  end

endmodule
