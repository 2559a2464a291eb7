module map_valid
  import catalpa_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset,
  input  logic [BUCKET_BITS-1:0] bucket,
  input  logic                   update,
  input  logic [1:0]             update_way,
  input  logic                   update_set,
  output logic [WAYS-1:0]        ways_valid
);

  localparam int BUCKETS = 1 << BUCKET_BITS;

  logic [BUCKETS-1:0][WAYS-1:0] valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      valid <= '0;
    end else if (update) begin
      valid[bucket][update_way] <= update_set;
    end
  end

  assign ways_valid = valid[bucket];

endmodule
