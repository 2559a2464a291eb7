module core_regfile
  import core_pkg::*;
#(
  parameter int PORTS = 3
) (
  input  logic             clock,
  input  logic             reset,
  input  logic             scan_enable,
  input  logic             init,
  input  logic [PORTS-1:0]       write_enable,
  input  logic [PORTS-1:0][3:0]  write_register,
  input  logic [PORTS-1:0][63:0] write_data,
  input  logic [3:0][3:0]  read_register,
  output logic [3:0][63:0] read_data
);

  logic [REGISTERS-1:0][63:0] registers;

  for (genvar r = 0; r < REGISTERS; r++) begin : gen_register
    logic [PORTS-1:0] select;
    logic [63:0] value;
    logic [63:0] stored;
    logic        gated_clock;

    // write ports never name one register twice in a cycle
    for (genvar p = 0; p < PORTS; p++) begin : gen_select
      assign select[p] = write_enable[p] && write_register[p] == 4'(r) && !init;
    end

    always_comb begin
      value = '0;
      for (int p = 0; p < PORTS; p++) begin
        value = value | ({64{select[p]}} & write_data[p]);
      end
      if (r == 10) begin
        value = value | ({64{init}} & STACK_TOP);
      end
    end

    clock_gate gate (
      .clock      (clock),
      .enable     (init || |select),
      .test_enable(scan_enable),
      .reset      (reset),
      .gated_clock(gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      stored <= value;
    end

    assign registers[r] = stored;
  end

  // read ports
  for (genvar q = 0; q < 4; q++) begin : gen_read
    always_comb begin
      read_data[q] = '0;
      for (int r = 0; r < REGISTERS; r++) begin
        if (read_register[q] == 4'(r)) begin
          read_data[q] = registers[r];
        end
      end
    end
  end

endmodule
