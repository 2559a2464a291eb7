module map_engine
  import catalpa_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset,
  input  logic                    scan_enable,
  input  logic [CORES-1:0]        lookup_valid,
  input  logic [CORES-1:0][127:0] lookup_key,
  input  logic [CORES-1:0][4:0]   lookup_tag,
  output logic [CORES-1:0]        lookup_credit,
  output logic [CORES-1:0]        result_valid,
  output logic [4:0]              result_tag,
  output logic [63:0]             result_value,
  input  logic                    write_valid,
  input  logic                    write_set,
  input  logic [7:0]              write_bucket,
  input  logic [1:0]              write_way,
  input  logic [127:0]            write_key,
  input  logic [63:0]             write_value
);

  localparam int INDEX_BITS = $clog2(CORES);

  logic                            unit_reset;
  logic [CORES-1:0]                head_valid;
  logic [CORES-1:0][KEY_BITS-1:0]  head_key;
  logic [CORES-1:0][TAG_BITS-1:0]  head_tag;
  logic                            write_pending;
  logic                            held_set;
  logic [BUCKET_BITS-1:0]          held_bucket;
  logic [1:0]                      held_way;
  logic [KEY_BITS-1:0]             held_key;
  logic [VALUE_BITS-1:0]           held_value;
  logic                            grant_retry;
  logic                            grant_write;
  logic [CORES-1:0]                pick_core;
  logic [CORES-1:0]                grant_core;
  logic                            probe_valid;
  logic                            probe_write;
  logic                            probe_set;
  logic [1:0]                      probe_way;
  logic                            probe_second;
  logic [INDEX_BITS-1:0]           probe_core;
  logic [TAG_BITS-1:0]             probe_tag;
  logic [KEY_BITS-1:0]             probe_key;
  logic [BUCKET_BITS-1:0]          probe_bucket;
  logic                            check_valid;
  logic                            check_write;
  logic                            hit_valid;
  logic [WAYS-1:0]                 hit;
  logic                            hit_second;
  logic [INDEX_BITS-1:0]           hit_core;
  logic [TAG_BITS-1:0]             hit_tag;
  logic [KEY_BITS-1:0]             hit_key;
  logic [BUCKET_BITS-1:0]          hit_bucket;
  logic [WAYS-1:0][VALUE_BITS-1:0] value_read;
  logic                            retry_request;

  // unit reset register
  always_ff @(posedge clock) begin
    unit_reset <= reset;
  end

  // lookup buffers
  for (genvar core = 0; core < CORES; core++) begin : g_core
    map_buffer u_buffer (
      .clock(clock),
      .reset(unit_reset),
      .scan_enable(scan_enable),
      .push(lookup_valid[core]),
      .push_key(lookup_key[core]),
      .push_tag(lookup_tag[core]),
      .pop(grant_core[core]),
      .head_valid(head_valid[core]),
      .head_key(head_key[core]),
      .head_tag(head_tag[core]),
      .credit(lookup_credit[core])
    );
  end

  map_write u_write (
    .clock(clock),
    .reset(unit_reset),
    .scan_enable(scan_enable),
    .write_valid(write_valid),
    .write_set(write_set),
    .write_bucket(write_bucket),
    .write_way(write_way),
    .write_key(write_key),
    .write_value(write_value),
    .served(grant_write),
    .busy((probe_valid && probe_write) || (check_valid && check_write)),
    .pending(write_pending),
    .held_set(held_set),
    .held_bucket(held_bucket),
    .held_way(held_way),
    .held_key(held_key),
    .held_value(held_value)
  );

  map_arbiter u_arbiter (
    .clock(clock),
    .reset(unit_reset),
    .retry_request(retry_request),
    .write_request(write_pending),
    .core_request(head_valid),
    .grant_retry(grant_retry),
    .grant_write(grant_write),
    .pick_core(pick_core),
    .grant_core(grant_core)
  );

  map_issue u_issue (
    .clock(clock),
    .reset(unit_reset),
    .scan_enable(scan_enable),
    .grant_retry(grant_retry),
    .grant_write(grant_write),
    .pick_core(pick_core),
    .grant_core(grant_core),
    .head_key(head_key),
    .head_tag(head_tag),
    .retry_key(hit_key),
    .retry_tag(hit_tag),
    .retry_core(hit_core),
    .retry_bucket(hit_bucket),
    .held_set(held_set),
    .held_bucket(held_bucket),
    .held_way(held_way),
    .probe_valid(probe_valid),
    .probe_write(probe_write),
    .probe_set(probe_set),
    .probe_way(probe_way),
    .probe_second(probe_second),
    .probe_core(probe_core),
    .probe_tag(probe_tag),
    .probe_key(probe_key),
    .probe_bucket(probe_bucket)
  );

  map_probe u_probe (
    .clock(clock),
    .reset(unit_reset),
    .scan_enable(scan_enable),
    .probe_valid(probe_valid),
    .probe_write(probe_write),
    .probe_set(probe_set),
    .probe_way(probe_way),
    .probe_second(probe_second),
    .probe_core(probe_core),
    .probe_tag(probe_tag),
    .probe_key(probe_key),
    .probe_bucket(probe_bucket),
    .held_key(held_key),
    .held_value(held_value),
    .check_valid(check_valid),
    .check_write(check_write),
    .hit_valid(hit_valid),
    .hit(hit),
    .hit_second(hit_second),
    .hit_core(hit_core),
    .hit_tag(hit_tag),
    .hit_key(hit_key),
    .hit_bucket(hit_bucket),
    .value_read(value_read)
  );

  map_result u_result (
    .clock(clock),
    .reset(unit_reset),
    .scan_enable(scan_enable),
    .hit_valid(hit_valid),
    .hit(hit),
    .hit_second(hit_second),
    .hit_core(hit_core),
    .hit_tag(hit_tag),
    .value_read(value_read),
    .retry_request(retry_request),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_value(result_value)
  );

  // a first miss comes back as the next probe, whatever else is waiting
  retry_kept: assert property (
    @(posedge clock) disable iff (unit_reset !== 1'b0)
    retry_request |=> probe_valid && probe_second && !probe_write
      && probe_core == $past(hit_core) && probe_tag == $past(hit_tag) && probe_key == $past(hit_key)
      && probe_bucket == $past(hit_bucket)
  );

  // with nothing else queued, a lookup is retried after 4 cycles or answered after 5
  localparam int RETRY_CYCLES = 4;
  localparam int ANSWER_CYCLES = 5;

  logic             idle;
  logic [CORES-1:0] alone;

  assign idle = !(|head_valid) && !write_pending && !write_valid && !probe_valid && !check_valid && !hit_valid;

  always_comb begin
    for (int core = 0; core < CORES; core++) begin
      alone[core] = idle && lookup_valid == CORES'(1) << core;
    end
  end

  for (genvar core = 0; core < CORES; core++) begin : g_latency
    first_hit_latency: assert property (
      @(posedge clock) disable iff (unit_reset !== 1'b0)
      $past(alone[core], ANSWER_CYCLES) && !$past(retry_request, ANSWER_CYCLES - RETRY_CYCLES)
      |-> result_valid[core] && result_tag == $past(lookup_tag[core], ANSWER_CYCLES)
    );

    first_miss_latency: assert property (
      @(posedge clock) disable iff (unit_reset !== 1'b0)
      $past(alone[core], RETRY_CYCLES) && retry_request
      |-> int'(hit_core) == core && hit_tag == $past(lookup_tag[core], RETRY_CYCLES)
    );
  end

endmodule
