module core_alu
  import core_pkg::*;
(
  input  alu_op_t      op,
  input  logic         wide,
  input  logic [63:0]  a,
  input  logic [63:0]  b,
  output logic [63:0]  result
);

  logic [63:0] augend;
  logic [63:0] addend;
  logic [63:0] sum;
  logic [5:0]  amount;
  logic        fill;
  logic [63:0] shift_source;
  logic [63:0] shift_input;
  logic [63:0] shifted;
  logic [63:0] reversed;
  logic [63:0] swapped;
  logic [63:0] truncated;
  logic [63:0] full;

  // adder for add, sub and neg
  assign augend = op.negate ? 64'd0 : a;
  assign addend = op.negate ? ~a : op.subtract ? ~b : b;
  assign sum = augend + addend + 64'(op.subtract || op.negate);

  // one right shifter; left shifts reverse the bits around it
  assign amount = wide ? b[5:0] : {1'b0, b[4:0]};
  assign shift_source = wide ? a : {op.shift_arithmetic ? {32{a[31]}} : 32'd0, a[31:0]};
  assign fill = op.shift_arithmetic && shift_source[63];

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      shift_input[i] = op.shift_left ? shift_source[63-i] : shift_source[i];
    end
  end

  for (genvar k = 0; k < 6; k++) begin : gen_shift
    logic [63:0] stage_in;
    logic [63:0] stage_out;
    if (k == 0) begin : gen_first
      assign stage_in = shift_input;
    end else begin : gen_next
      assign stage_in = gen_shift[k-1].stage_out;
    end
    assign stage_out = amount[k] ? {{(1 << k){fill}}, stage_in[63:(1 << k)]} : stage_in;
  end
  assign shifted = gen_shift[5].stage_out;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      reversed[i] = shifted[63-i];
    end
  end

  // byte order
  always_comb begin
    case (op.swap_width)
      WIDTH_16: begin
        swapped = {48'd0, a[7:0], a[15:8]};
        truncated = {48'd0, a[15:0]};
      end
      WIDTH_32: begin
        swapped = {32'd0, a[7:0], a[15:8], a[23:16], a[31:24]};
        truncated = {32'd0, a[31:0]};
      end
      default: begin
        swapped = {a[7:0], a[15:8], a[23:16], a[31:24], a[39:32], a[47:40], a[55:48], a[63:56]};
        truncated = a;
      end
    endcase
  end

  // result select, one hot; 32-bit results clear the high word through the
  // selects, which settle long before the data
  for (genvar h = 0; h < 2; h++) begin : gen_half
    logic [8:0] use_term;
    assign use_term = {op.use_sum, op.use_or, op.use_and, op.use_xor, op.use_move,
        op.use_shift && !op.shift_left, op.use_shift && op.shift_left, op.use_swap,
        op.use_truncate} & {9{h == 0 || wide}};
    assign full[32*h+:32] = ({32{use_term[8]}} & sum[32*h+:32])
        | ({32{use_term[7]}} & (a[32*h+:32] | b[32*h+:32]))
        | ({32{use_term[6]}} & (a[32*h+:32] & b[32*h+:32]))
        | ({32{use_term[5]}} & (a[32*h+:32] ^ b[32*h+:32]))
        | ({32{use_term[4]}} & b[32*h+:32])
        | ({32{use_term[3]}} & shifted[32*h+:32])
        | ({32{use_term[2]}} & reversed[32*h+:32])
        | ({32{use_term[1]}} & swapped[32*h+:32])
        | ({32{use_term[0]}} & truncated[32*h+:32]);
  end

  assign result = full;

endmodule
