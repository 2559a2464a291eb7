module core_fetch
  import core_pkg::*;
(
  input  logic         clock,
  input  logic         reset,
  input  logic         live,
  input  logic         start,
  input  logic [8:0]   entry,
  input  logic         redirect,
  input  logic [8:0]   target,
  input  logic         scan_enable,
  input  logic         issue0,
  input  logic         issue1,
  input  logic         lane1_ready,
  input  logic         program_write,
  input  logic [7:0]   program_address,
  input  logic [127:0] program_data,
  output lane_t        lane0,
  output lane_t        lane1
);

  logic [7:0]   fetched_word;
  logic         fetched_valid;
  logic         fetched_odd;
  logic         redirected;
  logic [8:0]   redirect_target;
  logic [7:0]   held_word;
  logic         held_odd;
  logic [7:0]   sequential_word;
  logic         sequential_odd;
  logic [7:0]   next_word;
  logic         next_odd;
  logic         consumed;
  logic         clear;
  logic         read;
  logic [127:0] read_data;
  lane_t        even_lane;
  lane_t        odd_lane;
  lane_t        lane0_body;
  lane_t        lane1_body;
  logic         lane0_valid;
  logic         lane1_valid;
  logic         lane0_clock;
  logic         lane1_clock;

  // the word on the ram output is taken when the issue stage empties
  assign consumed = !lane0_valid || (issue0 && (!lane1_valid || issue1));
  assign clear = !live || start || redirect;

  // a taken branch clears the issue stage at once and fetches its target in
  // the next cycle, which keeps the compare off the ram address
  assign held_word = start ? entry[8:1] : fetched_word;
  assign held_odd = start ? entry[0] : fetched_odd;
  assign sequential_word = consumed && fetched_valid && live ? fetched_word + 8'd1 : held_word;
  assign sequential_odd = consumed && fetched_valid && live ? 1'b0 : held_odd;
  assign next_word = redirected ? redirect_target[8:1] : sequential_word;
  assign next_odd = redirected ? redirect_target[0] : sequential_odd;

  // program memory
  assign read = live && !program_write;

  sram_1rw #(
    .WORDS(256),
    .BITS (128)
  ) program_memory (
    .clock     (clock),
    .enable    (read || program_write),
    .write     (program_write),
    .address   (program_write ? program_address : next_word),
    .write_data(program_data),
    .read_data (read_data)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      fetched_valid <= 1'b0;
      redirected <= 1'b0;
    end else begin
      fetched_valid <= read && !redirect;
      redirected <= redirect;
    end
  end

  always_ff @(posedge clock) begin
    redirect_target <= target;
  end

  always_ff @(posedge clock) begin
    fetched_word <= next_word;
    fetched_odd <= next_odd;
  end

  // predecode
  core_decode even_decode (
    .instruction(read_data[63:0]),
    .pc         ({fetched_word, 1'b0}),
    .lane       (even_lane)
  );

  core_decode odd_decode (
    .instruction(read_data[127:64]),
    .pc         ({fetched_word, 1'b1}),
    .lane       (odd_lane)
  );

  // issue lanes, oldest instruction in lane 0
  always_ff @(posedge clock) begin
    if (reset || clear) begin
      lane0_valid <= 1'b0;
      lane1_valid <= 1'b0;
    end else if (consumed) begin
      lane0_valid <= fetched_valid;
      lane1_valid <= fetched_valid && !fetched_odd;
    end else if (issue0) begin
      lane0_valid <= 1'b1;
      lane1_valid <= 1'b0;
    end
  end

  // the lane registers load whenever their lane moves on; what they take
  // does not wait for the issue decision, as lane 1 moves up only if it stays
  clock_gate lane0_gate (
    .clock      (clock),
    .enable     (!lane0_valid || issue0),
    .test_enable(scan_enable),
    .reset      (reset),
    .gated_clock(lane0_clock)
  );

  clock_gate lane1_gate (
    .clock      (clock),
    .enable     (consumed),
    .test_enable(scan_enable),
    .reset      (reset),
    .gated_clock(lane1_clock)
  );

  always_ff @(posedge lane0_clock) begin
    if (lane1_valid && !lane1_ready) begin
      lane0_body <= lane1_body;
    end else begin
      lane0_body <= fetched_odd ? odd_lane : even_lane;
    end
  end

  always_ff @(posedge lane1_clock) begin
    lane1_body <= odd_lane;
  end

  always_comb begin
    lane0 = lane0_body;
    lane0.valid = lane0_valid;
    lane1 = lane1_body;
    lane1.valid = lane1_valid;
  end

endmodule
