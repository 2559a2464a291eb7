module catalpa
  import catalpa_pkg::*;
(
  input  logic clk,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out,
  input  logic s_axis_tvalid,
  input  logic [511:0] s_axis_tdata,
  input  logic s_axis_tlast,
  output logic m_axis_tvalid,
  output logic [511:0] m_axis_tdata,
  output logic m_axis_tlast
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // clock
  logic clock;

  clock_mux u_clock_mux (
    .clock_0(clk),
    .clock_1(scan_clk),
    .select(scan_mode),
    .clock(clock)
  );

  // reset tree root
  logic reset_synced;
  logic reset_root;

  reset_sync u_reset_sync (
    .clock(clock),
    .reset_n(rst_n),
    .bypass(scan_mode),
    .reset(reset_synced)
  );

  always_ff @(posedge clock) begin
    reset_root <= reset_synced;
  end

  // ingress and registers
  logic [CORES-1:0] deal_valid;
  logic deal_last;
  logic [BEAT_BITS-1:0] deal_data;
  logic [1:0] deal_mode;
  logic [8:0] deal_entry;
  logic [7:0] deal_verdict;
  logic deal_lane;

  logic write_valid;
  logic write_set;
  logic [BUCKET_BITS-1:0] write_bucket;
  logic [1:0] write_way;
  logic [KEY_BITS-1:0] write_key;
  logic [VALUE_BITS-1:0] write_value;

  logic [7:0] read_address;
  logic [31:0] read_data;
  logic register_write;
  logic [7:0] register_address;
  logic [8:0] register_data;
  logic count_accepted;
  logic count_dropped;
  logic count_discarded;
  logic run;
  logic [7:0] default_verdict;
  logic [7:0][8:0] entry;

  ingress u_ingress (
    .clock(clock),
    .reset(reset_root),
    .scan_enable(scan_en),
    .stream_valid(s_axis_tvalid),
    .stream_data(s_axis_tdata),
    .stream_last(s_axis_tlast),
    .deal_valid(deal_valid),
    .deal_last(deal_last),
    .deal_data(deal_data),
    .deal_mode(deal_mode),
    .deal_entry(deal_entry),
    .deal_verdict(deal_verdict),
    .deal_lane(deal_lane),
    .write_valid(write_valid),
    .write_set(write_set),
    .write_bucket(write_bucket),
    .write_way(write_way),
    .write_key(write_key),
    .write_value(write_value),
    .read_address(read_address),
    .read_data(read_data),
    .register_write(register_write),
    .register_address(register_address),
    .register_data(register_data),
    .count_accepted(count_accepted),
    .count_dropped(count_dropped),
    .count_discarded(count_discarded),
    .run(run),
    .default_verdict(default_verdict),
    .entry(entry)
  );

  csr u_csr (
    .clock(clock),
    .reset(reset_root),
    .write_valid(register_write),
    .write_address(register_address),
    .write_data(register_data),
    .read_address(read_address),
    .read_data(read_data),
    .count_accepted(count_accepted),
    .count_dropped(count_dropped),
    .count_discarded(count_discarded),
    .run(run),
    .default_verdict(default_verdict),
    .entry(entry)
  );

  // cores
  logic [CORES-1:0] drain_valid;
  logic [CORES-1:0] drain_lane;
  logic [CORES-1:0][3:0] drain_index;
  logic [CORES-1:0][WORD_BITS-1:0] drain_word;
  logic [CORES-1:0][7:0] drain_verdict;

  logic [CORES-1:0] lookup_valid;
  logic [CORES-1:0][KEY_BITS-1:0] lookup_key;
  logic [CORES-1:0][TAG_BITS-1:0] lookup_tag;
  logic [CORES-1:0] lookup_credit;
  logic [CORES-1:0] result_valid;
  logic [TAG_BITS-1:0] result_tag;
  logic [VALUE_BITS-1:0] result_value;

  for (genvar c = 0; c < CORES; c++) begin : g_core
    core #(.INDEX(c)) u_core (
      .clock(clock),
      .reset(reset_root),
      .scan_enable(scan_en),
      .deal_valid(deal_valid[c]),
      .deal_last(deal_last),
      .deal_data(deal_data),
      .deal_mode(deal_mode),
      .deal_entry(deal_entry),
      .deal_verdict(deal_verdict),
      .deal_lane(deal_lane),
      .drain_valid(drain_valid[c]),
      .drain_lane(drain_lane[c]),
      .drain_index(drain_index[c]),
      .drain_word(drain_word[c]),
      .drain_verdict(drain_verdict[c]),
      .lookup_valid(lookup_valid[c]),
      .lookup_key(lookup_key[c]),
      .lookup_tag(lookup_tag[c]),
      .lookup_credit(lookup_credit[c]),
      .result_valid(result_valid[c]),
      .result_tag(result_tag),
      .result_value(result_value)
    );
  end

  // map engine
  map_engine u_map_engine (
    .clock(clock),
    .reset(reset_root),
    .scan_enable(scan_en),
    .lookup_valid(lookup_valid),
    .lookup_key(lookup_key),
    .lookup_tag(lookup_tag),
    .lookup_credit(lookup_credit),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_value(result_value),
    .write_valid(write_valid),
    .write_set(write_set),
    .write_bucket(write_bucket),
    .write_way(write_way),
    .write_key(write_key),
    .write_value(write_value)
  );

  // drain lanes
  // every core drives at most one lane in a cycle, and the spacing rule keeps
  // two cores off the same lane, so the lanes are plain or-merges
  logic [1:0] lane_valid;
  logic [1:0][3:0] lane_index;
  logic [1:0][WORD_BITS-1:0] lane_word;
  logic [1:0][7:0] lane_verdict;
  logic [1:0][CORE_BITS-1:0] lane_core;

  always_comb begin
    lane_valid = '0;
    lane_index = '0;
    lane_word = '0;
    lane_verdict = '0;
    lane_core = '0;
    for (int l = 0; l < 2; l++) begin
      for (int c = 0; c < CORES; c++) begin
        if (drain_valid[c] && drain_lane[c] == 1'(l)) begin
          lane_valid[l] = 1'b1;
          lane_index[l] = lane_index[l] | drain_index[c];
          lane_word[l] = lane_word[l] | drain_word[c];
          lane_verdict[l] = lane_verdict[l] | drain_verdict[c];
          lane_core[l] = lane_core[l] | CORE_BITS'(c);
        end
      end
    end
  end

  // egress
  egress u_egress (
    .clock(clock),
    .reset(reset_root),
    .scan_enable(scan_en),
    .drain_valid(lane_valid),
    .drain_index(lane_index),
    .drain_word(lane_word),
    .drain_verdict(lane_verdict),
    .drain_core(lane_core),
    .stream_valid(m_axis_tvalid),
    .stream_data(m_axis_tdata),
    .stream_last(m_axis_tlast)
  );

endmodule
