module core_issue
  import core_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset,
  input  logic                 start,

  // issue stage
  input  lane_t                lane0,
  input  lane_t                lane1,
  input  logic                 running,
  input  logic                 header_loads,
  input  logic                 copy_done,
  input  logic                 result_arriving,
  input  logic [5:0]           slot,
  input  logic                 kill,
  input  logic                 memory_split,
  input  logic                 muldiv_busy,
  input  logic                 lookup_ready,
  input  logic [REGISTERS-1:0] busy,
  output logic [3:0][3:0]      read_register,
  input  logic [3:0][63:0]     read_data,
  input  logic [1:0][63:0]     alu_result,
  output logic                 issue0,
  output logic                 early0,
  output logic                 early1,
  output logic                 pair_ready,
  output logic                 illegal,
  output logic [REGISTERS-1:0] busy_set,

  // lookups, sent from the issue stage
  output logic                 lookup_push,
  output logic                 lookup_candidate,
  output logic [3:0]           lookup_destination,
  output logic [127:0]         lookup_key,

  // execute stage
  output alu_control_t [1:0]   execute_alu,
  output logic [1:0][63:0]     execute_a,
  output logic [1:0][63:0]     execute_b,
  output memory_op_t           execute_memory,
  output control_op_t          execute_control,
  output muldiv_control_t      execute_muldiv
);

  lane_t [1:0]      lanes;
  logic  [3:0]      forward0;
  logic  [3:0]      forward1;
  logic  [3:0][63:0] value;
  logic  [1:0][63:0] operand_a;
  logic  [1:0][63:0] operand_b;
  logic  [1:0]      ready;
  logic  [1:0]      memory;
  logic  [1:0]      unit;
  logic  [1:0]      fire;
  logic  [1:0]      fire_early;
  logic             depends;
  logic             conflict;
  logic             open;
  logic             memory_lane;
  logic             unit_lane;
  logic             control_lane;
  logic [15:0]      busy_any;
  logic             frame_intact;

  assign lanes[0] = lane0;
  assign lanes[1] = lane1;
  assign busy_any = 16'(busy);

  // register reads and forwarding from the lane alus
  for (genvar l = 0; l < 2; l++) begin : gen_lane_read
    assign read_register[2*l] = lanes[l].reg_a;
    assign read_register[2*l+1] = lanes[l].reg_b;
  end

  for (genvar q = 0; q < 4; q++) begin : gen_forward
    assign forward0[q] = execute_alu[0].valid && execute_alu[0].destination == read_register[q];
    assign forward1[q] = execute_alu[1].valid && execute_alu[1].destination == read_register[q];

    always_comb begin
      if (forward0[q]) begin
        value[q] = alu_result[0];
      end else if (forward1[q]) begin
        value[q] = alu_result[1];
      end else begin
        value[q] = read_data[q];
      end
    end
  end

  // readiness of each lane
  for (genvar l = 0; l < 2; l++) begin : gen_lane
    logic busy_register;
    logic busy_unit;
    logic in_frame;
    logic early_context;

    assign operand_a[l] = value[2*l];
    assign operand_b[l] = lanes[l].ktime ? 64'(slot)
        : lanes[l].read_b ? value[2*l+1] : {{32{lanes[l].imm[31]}}, lanes[l].imm};

    assign memory[l] = lanes[l].load || lanes[l].store;
    assign unit[l] = lanes[l].muldiv || lanes[l].lookup;

    assign busy_register = (lanes[l].read_a && busy_any[lanes[l].reg_a])
        || (lanes[l].read_b && busy_any[lanes[l].reg_b])
        || (lanes[l].write && busy_any[lanes[l].reg_write]);
    // a lookup sends its key from the register file, so it waits out a
    // forward, and it waits out a branch in execute, so it is never cancelled
    assign busy_unit = (lanes[l].muldiv && muldiv_busy)
        || (lanes[l].lookup && (!lookup_ready || |forward0[2*l+:2] || |forward1[2*l+:2]
            || execute_control.branch || execute_control.exit))
        || (memory[l] && memory_split);

    // the context ram serves loads and stores once the header is copied, and
    // early loads read the header; the stack is known in time only below an
    // untouched r10, and other stack accesses wait with the context
    assign in_frame = lanes[l].frame && lanes[l].reg_a == 4'd10 && frame_intact;
    assign early_context = memory[l] && !copy_done && !(lanes[l].load && header_loads) && !in_frame;

    assign ready[l] = lanes[l].valid && !lanes[l].illegal && !busy_register && !busy_unit
        && !early_context;
  end

  // pairing
  assign depends = lane0.write && (
      (lane1.read_a && lane1.reg_a == lane0.reg_write)
      || (lane1.read_b && lane1.reg_b == lane0.reg_write)
      || (lane1.write && lane1.reg_write == lane0.reg_write));
  assign conflict = lane0.branch || lane0.exit || (memory[0] && memory[1]) || (unit[0] && unit[1]);

  // a branch or exit in execute cancels this cycle's issue; data captures
  // that nothing commits may go ahead without waiting for it
  assign open = running && !kill;
  assign fire_early[0] = running && ready[0];
  // a lookup result takes the write port of the lane 1 alu in the next cycle
  assign pair_ready = ready[1] && !depends && !conflict && !(lane1.alu && result_arriving);
  assign fire_early[1] = running && ready[0] && pair_ready;
  assign fire[0] = fire_early[0] && !kill;
  assign fire[1] = fire_early[1] && !kill;
  assign issue0 = fire[0];
  assign early0 = fire_early[0];
  assign early1 = fire_early[1];
  assign illegal = open && lane0.valid && lane0.illegal;

  // scoreboard claims of long operations
  always_comb begin
    busy_set = '0;
    for (int l = 0; l < 2; l++) begin
      if (fire[l] && (lanes[l].load || lanes[l].muldiv || lanes[l].lookup)) begin
        busy_set[lanes[l].reg_write] = 1'b1;
      end
    end
  end

  // shared units take the one lane that holds their kind
  assign memory_lane = !memory[0];
  assign unit_lane = !unit[0];
  assign control_lane = !(lane0.branch || lane0.exit);

  assign lookup_push = fire_early[unit_lane] && lanes[unit_lane].lookup;
  assign lookup_candidate = lanes[unit_lane].valid && lanes[unit_lane].lookup;
  assign lookup_destination = lanes[unit_lane].reg_write;
  assign lookup_key = {read_data[2*unit_lane], read_data[2*unit_lane+1]};

  // r10 holds the top of the stack until a write names it
  always_ff @(posedge clock) begin
    if (reset || start) begin
      frame_intact <= 1'b1;
    end else if ((fire[0] && lane0.write && lane0.reg_write == 4'd10)
        || (fire[1] && lane1.write && lane1.reg_write == 4'd10)) begin
      frame_intact <= 1'b0;
    end
  end

  // execute stage registers
  always_ff @(posedge clock) begin
    if (reset) begin
      execute_alu[0].valid <= 1'b0;
      execute_alu[1].valid <= 1'b0;
      execute_memory.valid <= 1'b0;
      execute_control.branch <= 1'b0;
      execute_control.exit <= 1'b0;
      execute_muldiv.valid <= 1'b0;
    end else begin
      execute_alu[0].valid <= fire[0] && lane0.alu;
      execute_alu[1].valid <= fire[1] && lane1.alu;
      execute_memory.valid <= fire[memory_lane] && memory[memory_lane];
      execute_control.branch <= fire[control_lane] && lanes[control_lane].branch;
      execute_control.exit <= fire[control_lane] && lanes[control_lane].exit;
      execute_muldiv.valid <= fire[unit_lane] && lanes[unit_lane].muldiv;
    end
  end

  always_ff @(posedge clock) begin
    for (int l = 0; l < 2; l++) begin
      execute_alu[l].op <= lanes[l].alu_op;
      execute_alu[l].wide <= lanes[l].wide;
      execute_alu[l].destination <= lanes[l].reg_write;
    end
    execute_a <= operand_a;
    execute_b <= operand_b;
    execute_memory.lane <= memory_lane;
    execute_memory.store <= lanes[memory_lane].store;
    execute_memory.header <= header_loads;
    execute_memory.size <= lanes[memory_lane].size;
    execute_memory.offset <= lanes[memory_lane].offset;
    execute_memory.destination <= lanes[memory_lane].reg_write;
    execute_control.lane <= control_lane;
    execute_control.wide <= lanes[control_lane].wide;
    execute_control.condition <= lanes[control_lane].condition;
    execute_control.target <= lanes[control_lane].offset[8:0];
    execute_muldiv.lane <= unit_lane;
    execute_muldiv.op <= lanes[unit_lane].muldiv_op;
    execute_muldiv.wide <= lanes[unit_lane].wide;
    execute_muldiv.destination <= lanes[unit_lane].reg_write;
  end

  // issue window
  a_window: assert property (@(posedge clock) disable iff (reset !== 1'b0)
      issue0 |-> slot >= 6'(catalpa_pkg::SLOT_FIRST_ISSUE) && slot <= 6'(catalpa_pkg::SLOT_LAST_ISSUE));

  a_lookup_not_cancelled: assert property (@(posedge clock) disable iff (reset !== 1'b0)
      lookup_push |-> !kill);

  a_pair_order: assert property (@(posedge clock) disable iff (reset !== 1'b0)
      fire[1] |-> fire[0]);

endmodule
