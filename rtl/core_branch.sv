module core_branch
  import core_pkg::*;
(
  input  control_op_t      control,
  input  logic [1:0][63:0] a,
  input  logic [1:0][63:0] b,
  output logic             redirect,
  output logic [8:0]       target,
  output logic             exit,
  output logic [7:0]       verdict
);

  logic [63:0] left;
  logic [63:0] right;
  logic        high_equal;
  logic        low_equal;
  logic        high_below;
  logic        low_below;
  logic        equal;
  logic        below;
  logic        left_negative;
  logic        right_negative;
  logic        less;
  logic        tested;
  logic        taken;

  assign left = a[control.lane];
  assign right = b[control.lane];

  // compare as two halves; jmp32 takes the low half alone, with bit 31 as the sign
  assign high_equal = left[63:32] == right[63:32];
  assign low_equal = left[31:0] == right[31:0];
  assign high_below = left[63:32] < right[63:32];
  assign low_below = left[31:0] < right[31:0];
  assign equal = low_equal && (high_equal || !control.wide);
  assign below = control.wide ? high_below || (high_equal && low_below) : low_below;
  assign left_negative = control.wide ? left[63] : left[31];
  assign right_negative = control.wide ? right[63] : right[31];
  assign less = control.condition.signed_compare && left_negative != right_negative ? left_negative : below;
  assign tested = |(left[31:0] & right[31:0]) || (control.wide && |(left[63:32] & right[63:32]));

  assign taken = control.condition.unconditional
      || (control.condition.test && tested)
      || (control.condition.on_equal && equal)
      || (control.condition.on_less && less)
      || (control.condition.on_greater && !less && !equal);

  assign redirect = control.branch && taken;
  assign target = control.target;
  assign exit = control.exit;
  assign verdict = a[control.lane][7:0];

endmodule
