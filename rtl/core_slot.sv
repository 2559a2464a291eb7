module core_slot
  import catalpa_pkg::*;
(
  input  logic        clock,
  input  logic        reset,

  // deal
  input  logic        deal_valid,
  input  logic        deal_last,
  input  logic [1:0]  deal_mode,
  input  logic [8:0]  deal_entry,
  input  logic [7:0]  deal_verdict,
  input  logic        deal_lane,
  output logic        beat0,
  output logic        beat1,
  output logic        start,

  // program
  input  logic        exit,
  input  logic [7:0]  exit_verdict,
  input  logic        illegal,
  output logic [5:0]  slot,
  output logic        live,
  output logic        running,
  output logic        header_loads,
  output logic        fetch_start,
  output logic [8:0]  entry,
  output logic [1:0]  context_index,
  output logic [3:0]  generation,

  output logic        program_mode,

  // drain
  output logic        drain_start,
  output logic        lane,
  output logic [7:0]  verdict
);

  localparam logic [5:0] ENTRY_SLOT = 6'(SLOT_ENTRY);
  localparam logic [5:0] FIRST_ISSUE = 6'(SLOT_FIRST_ISSUE);
  localparam logic [5:0] STORE_SLOT = 6'(SLOT_CONTEXT_STORE);
  localparam logic [5:0] LAST_ISSUE = 6'(SLOT_LAST_ISSUE);
  localparam logic [5:0] LAST_SLOT = 6'(SLOT_CYCLES - 1);

  // the drain reads the context two cycles ahead of its register
  localparam logic [5:0] DRAIN_READ = 6'(SLOT_DRAIN - 3);

  logic        beat0_seen;
  logic [1:0]  staged_mode;
  logic [8:0]  staged_entry;
  logic [7:0]  staged_verdict;
  logic        staged_lane;
  logic        slot_active;
  logic [1:0]  packets;

  // deal beats
  assign beat0 = deal_valid && !deal_last;
  assign beat1 = deal_valid && deal_last && beat0_seen;
  assign start = beat1;

  always_ff @(posedge clock) begin
    if (reset) begin
      beat0_seen <= 1'b0;
    end else begin
      beat0_seen <= beat0;
    end
  end

  always_ff @(posedge clock) begin
    if (beat0) begin
      staged_mode <= deal_mode;
      staged_entry <= deal_entry;
      staged_verdict <= deal_verdict;
      staged_lane <= deal_lane;
    end
  end

  // slot counter
  always_ff @(posedge clock) begin
    if (reset) begin
      slot <= '0;
      slot_active <= 1'b0;
    end else if (start) begin
      slot <= ENTRY_SLOT;
      slot_active <= 1'b1;
    end else if (slot_active) begin
      slot <= slot + 6'd1;
      slot_active <= slot != LAST_SLOT;
    end
  end

  // packet state
  always_ff @(posedge clock) begin
    if (reset) begin
      live <= 1'b0;
      packets <= '0;
      generation <= '0;
    end else if (start) begin
      live <= staged_mode == DEAL_RUN;
      packets <= packets + 2'd1;
      generation <= generation + 4'd1;
    end else if (exit || illegal || (slot_active && slot == LAST_ISSUE)) begin
      live <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (start) begin
      program_mode <= staged_mode == DEAL_PROGRAM;
      entry <= staged_entry;
      verdict <= staged_verdict;
      lane <= staged_lane;
      context_index <= packets;
    end else if (exit) begin
      verdict <= exit_verdict;
    end
  end

  assign running = live && slot >= FIRST_ISSUE;
  assign header_loads = slot < STORE_SLOT;
  assign fetch_start = live && slot == ENTRY_SLOT;
  assign drain_start = slot_active && slot == DRAIN_READ;

endmodule
