module map_arbiter
  import catalpa_pkg::*;
(
  input  logic             clock,
  input  logic             reset,
  input  logic             retry_request,
  input  logic             write_request,
  input  logic [CORES-1:0] core_request,
  output logic             grant_retry,
  output logic             grant_write,
  output logic [CORES-1:0] pick_core,
  output logic [CORES-1:0] grant_core
);

  localparam int INDEX_BITS = $clog2(CORES);

  logic [INDEX_BITS-1:0] last;
  logic [INDEX_BITS-1:0] next;
  logic                  found;

  // fixed priority ahead of the cores
  assign grant_retry = retry_request;
  assign grant_write = write_request && !retry_request;

  // round robin: the lowest requester above the last one served, else the lowest
  always_comb begin
    next = '0;
    found = 1'b0;
    for (int core = CORES - 1; core >= 0; core--) begin
      if (core_request[core]) begin
        next = INDEX_BITS'(core);
        found = 1'b1;
      end
    end
    for (int core = CORES - 1; core >= 0; core--) begin
      if (core_request[core] && core > int'(last)) begin
        next = INDEX_BITS'(core);
      end
    end
  end

  // the pick steers the key mux early, the grant pops the buffer
  always_comb begin
    for (int core = 0; core < CORES; core++) begin
      pick_core[core] = found && int'(next) == core;
      grant_core[core] = pick_core[core] && !retry_request && !write_request;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      last <= INDEX_BITS'(CORES - 1);
    end else if (|grant_core) begin
      last <= next;
    end
  end

endmodule
