module map_issue
  import catalpa_pkg::*;
(
  input  logic                           clock,
  input  logic                           reset,
  input  logic                           scan_enable,
  input  logic                           grant_retry,
  input  logic                           grant_write,
  input  logic [CORES-1:0]               pick_core,
  input  logic [CORES-1:0]               grant_core,
  input  logic [CORES-1:0][KEY_BITS-1:0] head_key,
  input  logic [CORES-1:0][TAG_BITS-1:0] head_tag,
  input  logic [KEY_BITS-1:0]            retry_key,
  input  logic [TAG_BITS-1:0]            retry_tag,
  input  logic [$clog2(CORES)-1:0]       retry_core,
  input  logic [BUCKET_BITS-1:0]         retry_bucket,
  input  logic                           held_set,
  input  logic [BUCKET_BITS-1:0]         held_bucket,
  input  logic [1:0]                     held_way,
  output logic                           probe_valid,
  output logic                           probe_write,
  output logic                           probe_set,
  output logic [1:0]                     probe_way,
  output logic                           probe_second,
  output logic [$clog2(CORES)-1:0]       probe_core,
  output logic [TAG_BITS-1:0]            probe_tag,
  output logic [KEY_BITS-1:0]            probe_key,
  output logic [BUCKET_BITS-1:0]         probe_bucket
);

  localparam int INDEX_BITS = $clog2(CORES);

  logic                   issue;
  logic [KEY_BITS-1:0]    core_key;
  logic [TAG_BITS-1:0]    core_tag;
  logic [INDEX_BITS-1:0]  core_index;
  logic [BUCKET_BITS-1:0] first_bucket;
  logic                   stage_clock;

  assign issue = grant_retry || grant_write || |grant_core;

  // the picked core's head, as an and-or over the one-hot pick
  always_comb begin
    core_key = '0;
    core_tag = '0;
    core_index = '0;
    for (int core = 0; core < CORES; core++) begin
      if (pick_core[core]) begin
        core_key = core_key | head_key[core];
        core_tag = core_tag | head_tag[core];
        core_index = core_index | INDEX_BITS'(core);
      end
    end
  end

  map_hash #(
    .SECOND(1'b0)
  ) u_first (
    .key(core_key),
    .bucket(first_bucket)
  );

  // probe register, its bucket straight onto the key macros
  clock_gate u_gate (
    .clock(clock),
    .enable(issue),
    .test_enable(scan_enable),
    .reset(reset),
    .gated_clock(stage_clock)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      probe_valid <= 1'b0;
    end else begin
      probe_valid <= issue;
    end
  end

  always_ff @(posedge stage_clock) begin
    probe_write <= grant_write;
    probe_set <= held_set;
    probe_way <= held_way;
    probe_second <= grant_retry;
    probe_key <= grant_retry ? retry_key : core_key;
    probe_tag <= grant_retry ? retry_tag : core_tag;
    probe_core <= grant_retry ? retry_core : core_index;
    if (grant_retry) begin
      probe_bucket <= retry_bucket;
    end else if (grant_write) begin
      probe_bucket <= held_bucket;
    end else begin
      probe_bucket <= first_bucket;
    end
  end

endmodule
