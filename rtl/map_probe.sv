module map_probe
  import catalpa_pkg::*;
(
  input  logic                            clock,
  input  logic                            reset,
  input  logic                            scan_enable,
  input  logic                            probe_valid,
  input  logic                            probe_write,
  input  logic                            probe_set,
  input  logic [1:0]                      probe_way,
  input  logic                            probe_second,
  input  logic [$clog2(CORES)-1:0]        probe_core,
  input  logic [TAG_BITS-1:0]             probe_tag,
  input  logic [KEY_BITS-1:0]             probe_key,
  input  logic [BUCKET_BITS-1:0]          probe_bucket,
  input  logic [KEY_BITS-1:0]             held_key,
  input  logic [VALUE_BITS-1:0]           held_value,
  output logic                            check_valid,
  output logic                            check_write,
  output logic                            hit_valid,
  output logic [WAYS-1:0]                 hit,
  output logic                            hit_second,
  output logic [$clog2(CORES)-1:0]        hit_core,
  output logic [TAG_BITS-1:0]             hit_tag,
  output logic [KEY_BITS-1:0]             hit_key,
  output logic [BUCKET_BITS-1:0]          hit_bucket,
  output logic [WAYS-1:0][VALUE_BITS-1:0] value_read
);

  localparam int INDEX_BITS = $clog2(CORES);

  logic [WAYS-1:0][KEY_BITS-1:0] key_read;
  logic [WAYS-1:0]               ways_valid;
  logic                          check_set;
  logic [1:0]                    check_way;
  logic                          check_second;
  logic [INDEX_BITS-1:0]         check_core;
  logic [TAG_BITS-1:0]           check_tag;
  logic [KEY_BITS-1:0]           check_key;
  logic [BUCKET_BITS-1:0]        check_bucket;
  logic [WAYS-1:0]               check_ways;
  logic [WAYS-1:0]               match;
  logic [BUCKET_BITS-1:0]        second_bucket;
  logic                          check_lookup;
  logic                          check_clock;
  logic                          hit_clock;

  // key macros and valid flags, read with the probe register
  for (genvar way = 0; way < WAYS; way++) begin : g_key
    logic key_write;

    assign key_write = probe_valid && probe_write && probe_set && probe_way == way;

    sram_1rw #(
      .WORDS(1 << BUCKET_BITS),
      .BITS(KEY_BITS)
    ) u_key (
      .clock(clock),
      .enable((probe_valid && !probe_write) || key_write),
      .write(key_write),
      .address(probe_bucket),
      .write_data(held_key),
      .read_data(key_read[way])
    );
  end

  map_valid u_valid (
    .clock(clock),
    .reset(reset),
    .bucket(probe_bucket),
    .update(probe_valid && probe_write),
    .update_way(probe_way),
    .update_set(probe_set),
    .ways_valid(ways_valid)
  );

  // check register
  clock_gate u_check_gate (
    .clock(clock),
    .enable(probe_valid),
    .test_enable(scan_enable),
    .reset(reset),
    .gated_clock(check_clock)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= probe_valid;
    end
  end

  always_ff @(posedge check_clock) begin
    check_write <= probe_write;
    check_set <= probe_set;
    check_way <= probe_way;
    check_second <= probe_second;
    check_core <= probe_core;
    check_tag <= probe_tag;
    check_key <= probe_key;
    check_bucket <= probe_bucket;
    check_ways <= ways_valid;
  end

  // value macros one cycle behind the keys, writes too, so a probe never mixes entries
  for (genvar way = 0; way < WAYS; way++) begin : g_value
    logic value_write;

    assign value_write = check_valid && check_write && check_set && check_way == way;

    sram_1rw #(
      .WORDS(1 << BUCKET_BITS),
      .BITS(VALUE_BITS)
    ) u_value (
      .clock(clock),
      .enable((check_valid && !check_write) || value_write),
      .write(value_write),
      .address(check_bucket),
      .write_data(held_value),
      .read_data(value_read[way])
    );
  end

  // compare
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      match[way] = check_ways[way] && key_read[way] == check_key;
    end
  end

  // second bucket, ready for a retry
  map_hash #(
    .SECOND(1'b1)
  ) u_second (
    .key(check_key),
    .bucket(second_bucket)
  );

  // hit register
  assign check_lookup = check_valid && !check_write;

  clock_gate u_hit_gate (
    .clock(clock),
    .enable(check_lookup),
    .test_enable(scan_enable),
    .reset(reset),
    .gated_clock(hit_clock)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= check_lookup;
    end
  end

  always_ff @(posedge hit_clock) begin
    hit <= match;
    hit_second <= check_second;
    hit_core <= check_core;
    hit_tag <= check_tag;
    hit_key <= check_key;
    hit_bucket <= second_bucket;
  end

endmodule
