module map_buffer
  import catalpa_pkg::*;
(
  input  logic                clock,
  input  logic                reset,
  input  logic                scan_enable,
  input  logic                push,
  input  logic [KEY_BITS-1:0] push_key,
  input  logic [TAG_BITS-1:0] push_tag,
  input  logic                pop,
  output logic                head_valid,
  output logic [KEY_BITS-1:0] head_key,
  output logic [TAG_BITS-1:0] head_tag,
  output logic                credit
);

  localparam int ENTRIES = LOOKUP_CREDITS;
  localparam int POINTER_BITS = $clog2(ENTRIES);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [ENTRIES-1:0]      entry_valid;
  logic [KEY_BITS-1:0]     entry_key [ENTRIES];
  logic [TAG_BITS-1:0]     entry_tag [ENTRIES];

  // pointers and occupancy
  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      entry_valid <= '0;
    end else begin
      if (push) begin
        write_pointer <= (int'(write_pointer) == ENTRIES - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (int'(read_pointer) == ENTRIES - 1) ? '0 : read_pointer + 1'b1;
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (push && int'(write_pointer) == entry) begin
          entry_valid[entry] <= 1'b1;
        end else if (pop && int'(read_pointer) == entry) begin
          entry_valid[entry] <= 1'b0;
        end
      end
    end
  end

  // entries, each behind its own gate
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                load;
    logic                entry_clock;
    logic [KEY_BITS-1:0] key;
    logic [TAG_BITS-1:0] tag;

    assign load = push && int'(write_pointer) == entry;

    clock_gate u_gate (
      .clock(clock),
      .enable(load),
      .test_enable(scan_enable),
      .reset(reset),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      key <= push_key;
      tag <= push_tag;
    end

    assign entry_key[entry] = key;
    assign entry_tag[entry] = tag;
  end

  assign head_valid = entry_valid[read_pointer];
  assign head_key = entry_key[read_pointer];
  assign head_tag = entry_tag[read_pointer];

  // credit returns as the entry leaves
  always_ff @(posedge clock) begin
    if (reset) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

  // entries and credits in flight stay within what the core was given
  credits_bounded: assert property (
    @(posedge clock) disable iff (reset !== 1'b0)
    $countones(entry_valid) + int'(credit) <= LOOKUP_CREDITS
  );

  push_has_room: assert property (
    @(posedge clock) disable iff (reset !== 1'b0)
    push |-> !entry_valid[write_pointer]
  );

  pop_has_entry: assert property (
    @(posedge clock) disable iff (reset !== 1'b0)
    pop |-> head_valid
  );

endmodule
