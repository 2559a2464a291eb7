module map_write
  import catalpa_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   scan_enable,
  input  logic                   write_valid,
  input  logic                   write_set,
  input  logic [BUCKET_BITS-1:0] write_bucket,
  input  logic [1:0]             write_way,
  input  logic [KEY_BITS-1:0]    write_key,
  input  logic [VALUE_BITS-1:0]  write_value,
  input  logic                   served,
  input  logic                   busy,
  output logic                   pending,
  output logic                   held_set,
  output logic [BUCKET_BITS-1:0] held_bucket,
  output logic [1:0]             held_way,
  output logic [KEY_BITS-1:0]    held_key,
  output logic [VALUE_BITS-1:0]  held_value
);

  logic hold_clock;

  always_ff @(posedge clock) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (write_valid) begin
      pending <= 1'b1;
    end else if (served) begin
      pending <= 1'b0;
    end
  end

  // the macros take key and value from here, so they stay until the next write
  clock_gate u_gate (
    .clock(clock),
    .enable(write_valid),
    .test_enable(scan_enable),
    .reset(reset),
    .gated_clock(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    held_set <= write_set;
    held_bucket <= write_bucket;
    held_way <= write_way;
    held_key <= write_key;
    held_value <= write_value;
  end

  // a new write may not replace one that is held or still in the pipeline
  write_spacing: assert property (
    @(posedge clock) disable iff (reset !== 1'b0)
    write_valid |-> !pending && !busy
  );

endmodule
