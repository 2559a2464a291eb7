module egress_lane
  import catalpa_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic scan_enable,

  input  logic drain_valid,
  input  logic [3:0] drain_index,
  input  logic [WORD_BITS-1:0] drain_word,
  input  logic [7:0] drain_verdict,
  input  logic [CORE_BITS-1:0] drain_core,

  output logic first_ready,
  output logic second_ready,
  output logic [BEAT_BITS-1:0] first_beat,
  output logic [BEAT_BITS-1:0] second_beat
);

  localparam int BEAT_WORDS = BEAT_BITS / WORD_BITS;
  localparam int VERDICT_LOW = 16;
  localparam int CORE_LOW = 24;

  // lane register
  logic lane_valid;
  logic [3:0] lane_index;
  logic [WORD_BITS-1:0] lane_word;
  logic [7:0] lane_verdict;
  logic [CORE_BITS-1:0] lane_core;

  always_ff @(posedge clock) begin
    if (reset) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= drain_valid;
    end
    lane_index <= drain_index;
    lane_word <= drain_word;
    lane_verdict <= drain_verdict;
    lane_core <= drain_core;
  end

  // verdict and core into word 0
  logic [WORD_BITS-1:0] lane_word_stamped;

  always_comb begin
    lane_word_stamped = lane_word;
    if (lane_index == 4'd0) begin
      lane_word_stamped[VERDICT_LOW +: 8] = lane_verdict;
      lane_word_stamped[CORE_LOW +: CORE_BITS] = lane_core;
    end
  end

  // context buffer, words 0 to 14
  logic [CONTEXT_WORDS-2:0][WORD_BITS-1:0] buffer;

  for (genvar w = 0; w < CONTEXT_WORDS - 1; w++) begin : g_word
    logic word_enable;
    logic word_clock;
    logic [WORD_BITS-1:0] word;

    assign word_enable = lane_valid & (lane_index == 4'(w));

    clock_gate u_gate (
      .clock(clock),
      .enable(word_enable),
      .test_enable(scan_enable),
      .reset(reset),
      .gated_clock(word_clock)
    );

    always_ff @(posedge word_clock) begin
      word <= lane_word_stamped;
    end

    assign buffer[w] = word;
  end

  // beat 1 takes word 15 straight from the lane register
  assign first_ready = lane_valid & (lane_index == 4'(CONTEXT_WORDS - 2));
  assign second_ready = lane_valid & (lane_index == 4'(CONTEXT_WORDS - 1));
  assign first_beat = buffer[BEAT_WORDS-1:0];
  assign second_beat = {lane_word, buffer[CONTEXT_WORDS-2:BEAT_WORDS]};

endmodule
