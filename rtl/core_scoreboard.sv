module core_scoreboard
  import core_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset,
  input  logic                 init,
  input  logic [REGISTERS-1:0] set,
  input  logic [1:0]           release_valid,
  input  logic [1:0][3:0]      release_register,
  output logic [REGISTERS-1:0] busy
);

  logic [REGISTERS-1:0] cleared;

  always_comb begin
    cleared = '0;
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < REGISTERS; r++) begin
        if (release_valid[p] && release_register[p] == 4'(r)) begin
          cleared[r] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset || init) begin
      busy <= '0;
    end else begin
      busy <= (busy & ~cleared) | set;
    end
  end

  // a register is claimed by one long operation at a time
  a_set_free: assert property (@(posedge clock) disable iff (reset !== 1'b0)
      (set & busy) == '0);

endmodule
