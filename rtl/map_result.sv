module map_result
  import catalpa_pkg::*;
(
  input  logic                            clock,
  input  logic                            reset,
  input  logic                            scan_enable,
  input  logic                            hit_valid,
  input  logic [WAYS-1:0]                 hit,
  input  logic                            hit_second,
  input  logic [$clog2(CORES)-1:0]        hit_core,
  input  logic [TAG_BITS-1:0]             hit_tag,
  input  logic [WAYS-1:0][VALUE_BITS-1:0] value_read,
  output logic                            retry_request,
  output logic [CORES-1:0]                result_valid,
  output logic [TAG_BITS-1:0]             result_tag,
  output logic [VALUE_BITS-1:0]           result_value
);

  logic [WAYS-1:0]       first;
  logic [VALUE_BITS-1:0] value;
  logic                  done;
  logic                  result_clock;

  // lowest-numbered hit; none gives a value of 0
  always_comb begin
    first = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (hit[way]) begin
        first = '0;
        first[way] = 1'b1;
      end
    end
  end

  always_comb begin
    value = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (first[way]) begin
        value = value | value_read[way];
      end
    end
  end

  assign done = hit_valid && (hit_second || |hit);
  assign retry_request = hit_valid && !hit_second && !(|hit);

  // output register
  always_ff @(posedge clock) begin
    if (reset) begin
      result_valid <= '0;
    end else begin
      for (int core = 0; core < CORES; core++) begin
        result_valid[core] <= done && int'(hit_core) == core;
      end
    end
  end

  clock_gate u_gate (
    .clock(clock),
    .enable(done),
    .test_enable(scan_enable),
    .reset(reset),
    .gated_clock(result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_tag <= hit_tag;
    result_value <= value;
  end

  one_hot_hit: assert property (
    @(posedge clock) disable iff (reset !== 1'b0)
    hit_valid |-> $onehot0(first) && first == (hit & (~hit + 1'b1))
  );

endmodule
