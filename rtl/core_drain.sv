module core_drain (
  input  logic        clock,
  input  logic        reset,
  input  logic        start,
  input  logic [1:0]  context_index,
  input  logic        lane,
  input  logic [7:0]  verdict,
  output logic        read,
  output logic [5:0]  read_address,
  input  logic [63:0] read_data,
  output logic        drain_valid,
  output logic        drain_lane,
  output logic [3:0]  drain_index,
  output logic [63:0] drain_word,
  output logic [7:0]  drain_verdict
);

  logic [1:0] drained_context;
  logic [3:0] read_index;
  logic       arriving;

  // lane and verdict stay in their registers for the whole drain
  always_ff @(posedge clock) begin
    if (start) begin
      drained_context <= context_index;
      drain_lane <= lane;
      drain_verdict <= verdict;
    end
  end

  // context reads, one word a cycle
  always_ff @(posedge clock) begin
    if (reset) begin
      read <= 1'b0;
      read_index <= '0;
    end else if (start) begin
      read <= 1'b1;
      read_index <= '0;
    end else if (read) begin
      read <= read_index != 4'd15;
      read_index <= read_index + 4'd1;
    end
  end

  assign read_address = {drained_context, read_index};

  always_ff @(posedge clock) begin
    if (reset) begin
      arriving <= 1'b0;
      drain_valid <= 1'b0;
    end else begin
      arriving <= read;
      drain_valid <= arriving;
    end
  end

  // drain register; the word is read when drain_valid is high
  always_ff @(posedge clock) begin
    drain_index <= read_index - 4'd1;
    drain_word <= read_data;
  end

endmodule
