module egress
  import catalpa_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic scan_enable,

  input  logic [1:0] drain_valid,
  input  logic [1:0][3:0] drain_index,
  input  logic [1:0][WORD_BITS-1:0] drain_word,
  input  logic [1:0][7:0] drain_verdict,
  input  logic [1:0][CORE_BITS-1:0] drain_core,

  output logic stream_valid,
  output logic [BEAT_BITS-1:0] stream_data,
  output logic stream_last
);

  logic unit_reset;

  always_ff @(posedge clock) begin
    unit_reset <= reset;
  end

  // lanes
  logic [1:0] first_ready;
  logic [1:0] second_ready;
  logic [1:0][BEAT_BITS-1:0] first_beat;
  logic [1:0][BEAT_BITS-1:0] second_beat;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    egress_lane u_lane (
      .clock(clock),
      .reset(unit_reset),
      .scan_enable(scan_enable),
      .drain_valid(drain_valid[l]),
      .drain_index(drain_index[l]),
      .drain_word(drain_word[l]),
      .drain_verdict(drain_verdict[l]),
      .drain_core(drain_core[l]),
      .first_ready(first_ready[l]),
      .second_ready(second_ready[l]),
      .first_beat(first_beat[l]),
      .second_beat(second_beat[l])
    );
  end

  // output register
  // the spacing rule keeps the lanes' beats in different cycles, so the
  // select below is one-hot
  logic load;
  logic [BEAT_BITS-1:0] beat_next;
  logic output_clock;

  assign load = |first_ready | |second_ready;

  always_comb begin
    beat_next = '0;
    for (int l = 0; l < 2; l++) begin
      beat_next = beat_next | ({BEAT_BITS{first_ready[l]}} & first_beat[l]) | ({BEAT_BITS{second_ready[l]}} & second_beat[l]);
    end
  end

  // the register also clocks in the cycle after a beat, so that the data
  // returns to 0 while no beat is sent
  clock_gate u_output_gate (
    .clock(clock),
    .enable(load | stream_valid),
    .test_enable(scan_enable),
    .reset(unit_reset),
    .gated_clock(output_clock)
  );

  always_ff @(posedge clock) begin
    if (unit_reset) begin
      stream_valid <= 1'b0;
      stream_last <= 1'b0;
    end else begin
      stream_valid <= load;
      stream_last <= |second_ready;
    end
  end

  always_ff @(posedge output_clock) begin
    if (unit_reset) begin
      stream_data <= '0;
    end else begin
      stream_data <= beat_next;
    end
  end

endmodule
