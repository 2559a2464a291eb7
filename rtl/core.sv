module core
  import catalpa_pkg::*;
  import core_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                clock,
  input  logic                reset,
  input  logic                scan_enable,

  // deal
  input  logic                deal_valid,
  input  logic                deal_last,
  input  logic [511:0]        deal_data,
  input  logic [1:0]          deal_mode,
  input  logic [8:0]          deal_entry,
  input  logic [7:0]          deal_verdict,
  input  logic                deal_lane,

  // drain
  output logic                drain_valid,
  output logic                drain_lane,
  output logic [3:0]          drain_index,
  output logic [63:0]         drain_word,
  output logic [7:0]          drain_verdict,

  // map engine
  output logic                lookup_valid,
  output logic [127:0]        lookup_key,
  output logic [TAG_BITS-1:0] lookup_tag,
  input  logic                lookup_credit,
  input  logic                result_valid,
  input  logic [TAG_BITS-1:0] result_tag,
  input  logic [63:0]         result_value
);

  logic                 unit_reset;

  // slot control
  logic                 beat0;
  logic                 beat1;
  logic                 start;
  logic [5:0]           slot;
  logic                 live;
  logic                 running;
  logic                 header_loads;
  logic                 fetch_start;
  logic [8:0]           entry;
  logic [1:0]           context_index;
  logic [3:0]           generation;
  logic                 program_mode;
  logic                 drain_start;
  logic                 lane;
  logic [7:0]           verdict;

  // header buffer
  logic                 copy_write;
  logic [3:0]           copy_index;
  logic                 copy_done;
  logic                 header_next;
  logic [3:0]           header_next_word;
  logic [63:0]          header_word;
  logic                 program_write;
  logic [7:0]           program_address;
  logic [127:0]         program_data;

  // fetch and issue
  lane_t                lane0;
  lane_t                lane1;
  logic                 issue0;
  logic                 early0;
  logic                 early1;
  logic                 pair_ready;
  logic                 illegal;
  logic [REGISTERS-1:0] busy;
  logic [REGISTERS-1:0] busy_set;
  logic [3:0][3:0]      read_register;
  logic [3:0][63:0]     read_data;
  logic                 lookup_push;
  logic                 lookup_candidate;
  logic [3:0]           lookup_destination;
  logic [127:0]         issue_key;
  logic                 lookup_ready;

  // execute
  alu_control_t [1:0]   execute_alu;
  logic [1:0][63:0]     execute_a;
  logic [1:0][63:0]     execute_b;
  memory_op_t           execute_memory;
  control_op_t          execute_control;
  muldiv_control_t      execute_muldiv;
  logic [1:0][63:0]     alu_result;
  logic                 redirect;
  logic [8:0]           target;
  logic                 exit;
  logic [7:0]           exit_verdict;
  logic                 kill;
  logic                 memory_split;

  // writeback
  logic                 load_write;
  logic [3:0]           load_register;
  logic [63:0]          load_data;
  logic                 muldiv_busy;
  logic                 muldiv_write;
  logic [3:0]           muldiv_register;
  logic [63:0]          muldiv_data;
  logic                 lookup_write;
  logic [3:0]           lookup_register;
  logic [63:0]          lookup_data;
  logic [2:0]           write_enable;
  logic [2:0][3:0]      write_register;
  logic [2:0][63:0]     write_data;

  // drain
  logic                 drain_read;
  logic [5:0]           drain_address;
  logic [63:0]          context_data;

  // unit reset register
  always_ff @(posedge clock) begin
    unit_reset <= reset;
  end

  core_slot slot_control (
    .clock              (clock),
    .reset              (unit_reset),
    .deal_valid         (deal_valid),
    .deal_last          (deal_last),
    .deal_mode          (deal_mode),
    .deal_entry         (deal_entry),
    .deal_verdict       (deal_verdict),
    .deal_lane          (deal_lane),
    .beat0              (beat0),
    .beat1              (beat1),
    .start              (start),
    .exit               (exit),
    .exit_verdict       (exit_verdict),
    .illegal            (illegal),
    .slot               (slot),
    .live               (live),
    .running            (running),
    .header_loads       (header_loads),
    .fetch_start        (fetch_start),
    .entry              (entry),
    .context_index      (context_index),
    .generation         (generation),
    .program_mode       (program_mode),
    .drain_start        (drain_start),
    .lane               (lane),
    .verdict            (verdict)
  );

  core_header header (
    .clock          (clock),
    .reset          (unit_reset),
    .scan_enable    (scan_enable),
    .beat0          (beat0),
    .beat1          (beat1),
    .deal_data      (deal_data),
    .copy_start     (start),
    .copy_write     (copy_write),
    .copy_index     (copy_index),
    .copy_done      (copy_done),
    .read_next      (header_next),
    .read_next_word (header_next_word),
    .word           (header_word),
    .program_mode   (program_mode),
    .program_write  (program_write),
    .program_address(program_address),
    .program_data   (program_data)
  );

  core_fetch fetch (
    .clock          (clock),
    .reset          (unit_reset),
    .live           (live),
    .start          (fetch_start),
    .entry          (entry),
    .redirect       (redirect),
    .target         (target),
    .scan_enable    (scan_enable),
    .issue0         (early0),
    .issue1         (early1),
    .lane1_ready    (pair_ready),
    .program_write  (program_write),
    .program_address(program_address),
    .program_data   (program_data),
    .lane0          (lane0),
    .lane1          (lane1)
  );

  core_regfile register_file (
    .clock         (clock),
    .reset         (unit_reset),
    .scan_enable   (scan_enable),
    .init          (start),
    .write_enable  (write_enable),
    .write_register(write_register),
    .write_data    (write_data),
    .read_register (read_register),
    .read_data     (read_data)
  );

  core_scoreboard scoreboard (
    .clock           (clock),
    .reset           (unit_reset),
    .init            (start),
    .set             (busy_set),
    .release_valid   ({write_enable[2], lookup_write}),
    .release_register({write_register[2], lookup_register}),
    .busy            (busy)
  );

  assign kill = redirect || exit;

  core_issue issue (
    .clock           (clock),
    .reset           (unit_reset),
    .start           (start),
    .lane0           (lane0),
    .lane1           (lane1),
    .running         (running),
    .header_loads    (header_loads),
    .copy_done       (copy_done),
    .result_arriving (result_valid),
    .slot            (slot),
    .kill            (kill),
    .memory_split    (memory_split),
    .muldiv_busy     (muldiv_busy),
    .lookup_ready    (lookup_ready),
    .busy            (busy),
    .read_register   (read_register),
    .read_data       (read_data),
    .alu_result      (alu_result),
    .issue0          (issue0),
    .early0          (early0),
    .early1          (early1),
    .pair_ready      (pair_ready),
    .illegal         (illegal),
    .busy_set        (busy_set),
    .lookup_push     (lookup_push),
    .lookup_candidate(lookup_candidate),
    .lookup_destination(lookup_destination),
    .lookup_key      (issue_key),
    .execute_alu     (execute_alu),
    .execute_a       (execute_a),
    .execute_b       (execute_b),
    .execute_memory  (execute_memory),
    .execute_control (execute_control),
    .execute_muldiv  (execute_muldiv)
  );

  // execute
  for (genvar l = 0; l < 2; l++) begin : gen_alu
    core_alu alu (
      .op        (execute_alu[l].op),
      .wide      (execute_alu[l].wide),
      .a         (execute_a[l]),
      .b         (execute_b[l]),
      .result    (alu_result[l])
    );
  end

  core_branch branch (
    .control (execute_control),
    .a       (execute_a),
    .b       (execute_b),
    .redirect(redirect),
    .target  (target),
    .exit    (exit),
    .verdict (exit_verdict)
  );

  core_muldiv muldiv (
    .clock         (clock),
    .reset         (unit_reset),
    .scan_enable   (scan_enable),
    .abort         (start),
    .control       (execute_muldiv),
    .a             (execute_a),
    .b             (execute_b),
    .grant         (!load_write),
    .busy          (muldiv_busy),
    .write         (muldiv_write),
    .write_register(muldiv_register),
    .write_data    (muldiv_data)
  );

  core_memory memory (
    .clock        (clock),
    .reset        (unit_reset),
    .operation    (execute_memory),
    .a            (execute_a),
    .b            (execute_b),
    .context_index(context_index),
    .split        (memory_split),
    .copy_valid   (copy_write),
    .copy_index   (copy_index),
    .copy_word    (header_word),
    .header_next  (header_next),
    .header_next_word(header_next_word),
    .header_word  (header_word),
    .drain_read   (drain_read),
    .drain_address(drain_address),
    .context_data (context_data),
    .load_write   (load_write),
    .load_register(load_register),
    .load_data    (load_data)
  );

  core_lookup lookup (
    .clock         (clock),
    .reset         (unit_reset),
    .scan_enable   (scan_enable),
    .flush         (start),
    .generation    (generation),
    .push          (lookup_push),
    .candidate     (lookup_candidate),
    .destination   (lookup_destination),
    .key           (issue_key),
    .ready         (lookup_ready),
    .lookup_valid  (lookup_valid),
    .lookup_key    (lookup_key),
    .lookup_tag    (lookup_tag),
    .lookup_credit (lookup_credit),
    .result_valid  (result_valid),
    .result_tag    (result_tag),
    .result_value  (result_value),
    .write         (lookup_write),
    .write_register(lookup_register),
    .write_data    (lookup_data)
  );

  // register write ports: the lane 0 alu, the lane 1 alu or a lookup result,
  // and loads before the multiply-divide
  assign write_enable[0] = execute_alu[0].valid;
  assign write_register[0] = execute_alu[0].destination;
  assign write_data[0] = alu_result[0];
  assign write_enable[1] = execute_alu[1].valid || lookup_write;
  assign write_register[1] = lookup_write ? lookup_register : execute_alu[1].destination;
  assign write_data[1] = lookup_write ? lookup_data : alu_result[1];
  assign write_enable[2] = load_write || muldiv_write;
  assign write_register[2] = load_write ? load_register : muldiv_register;
  assign write_data[2] = load_write ? load_data : muldiv_data;

  core_drain drain (
    .clock        (clock),
    .reset        (unit_reset),
    .start        (drain_start),
    .context_index(context_index),
    .lane         (lane),
    .verdict      (verdict),
    .read         (drain_read),
    .read_address (drain_address),
    .read_data    (context_data),
    .drain_valid  (drain_valid),
    .drain_lane   (drain_lane),
    .drain_index  (drain_index),
    .drain_word   (drain_word),
    .drain_verdict(drain_verdict)
  );

  // rules
  for (genvar p = 0; p < 3; p++) begin : gen_port_rule
    for (genvar q = p + 1; q < 3; q++) begin : gen_pair
      a_one_writer: assert property (@(posedge clock) disable iff (unit_reset !== 1'b0)
          !(write_enable[p] && write_enable[q] && write_register[p] == write_register[q]));
    end
  end

  a_no_issue_after_stop: assert property (@(posedge clock) disable iff (unit_reset !== 1'b0)
      issue0 |-> running);

  a_lookup_port_free: assert property (@(posedge clock) disable iff (unit_reset !== 1'b0)
      !(lookup_write && execute_alu[1].valid));

endmodule
