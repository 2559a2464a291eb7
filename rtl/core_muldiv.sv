module core_muldiv
  import core_pkg::*;
(
  input  logic             clock,
  input  logic             reset,
  input  logic             scan_enable,
  input  logic             abort,
  input  muldiv_control_t  control,
  input  logic [1:0][63:0] a,
  input  logic [1:0][63:0] b,
  input  logic             grant,
  output logic             busy,
  output logic             write,
  output logic [3:0]       write_register,
  output logic [63:0]      write_data
);

  // the execute cycle sets up, then eight or thirty-two steps follow; a
  // product takes one more cycle to resolve its carry-save form
  localparam logic [4:0] MULTIPLY_STEPS = 5'd8;
  localparam logic [4:0] DIVIDE_STEPS = 5'd31;

  logic        start;
  logic        active;
  logic        done;
  logic [4:0]  count;
  logic        multiply;
  logic        modulo;
  logic        wide;
  logic        divide_by_zero;
  logic        gated_clock;
  logic [63:0] width_mask;
  logic [63:0] first;
  logic [63:0] second;

  // multiplicand or divisor and three times it, multiplier or dividend and
  // quotient, and the product in carry-save form or the remainder
  logic [63:0] factor;
  logic [65:0] triple;
  logic [63:0] digits;
  logic [63:0] sum;
  logic [63:0] carry;

  // multiply: four rows of 0, x, 2x or 3x and the carry-save product
  logic [5:0][63:0] rows;
  logic [63:0] level1 [4];
  logic [63:0] level2 [2];
  logic [63:0] level3 [2];
  logic [65:0] addend;
  logic [65:0] augend;
  logic [65:0] total;

  // divide: two quotient bits a step from three trial subtractions
  logic [65:0] partial;
  logic [66:0] minus_one;
  logic [66:0] minus_two;
  logic [66:0] minus_three;
  logic [1:0]  quotient_bits;
  logic [63:0] remainder;

  function automatic logic [127:0] compress(logic [63:0] x, logic [63:0] y, logic [63:0] z);
    logic [63:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    compress = {majority[62:0], 1'b0, x ^ y ^ z};
  endfunction

  // set-up: operands to 64 or 32 bits
  assign start = control.valid;
  assign width_mask = control.wide ? '1 : {32'd0, 32'hffffffff};
  assign first = (control.op == MULDIV_MUL ? a[control.lane] : b[control.lane]) & width_mask;
  assign second = (control.op == MULDIV_MUL ? b[control.lane] : a[control.lane]) & width_mask;

  // multiply step
  always_comb begin
    rows[0] = sum;
    rows[1] = carry;
    for (int k = 0; k < 4; k++) begin
      case (digits[2*k+1-:2])
        2'd1: rows[2+k] = factor << (2 * k);
        2'd2: rows[2+k] = factor << (2 * k + 1);
        2'd3: rows[2+k] = triple[63:0] << (2 * k);
        default: rows[2+k] = '0;
      endcase
    end
  end

  assign {level1[0], level1[1]} = compress(rows[0], rows[1], rows[2]);
  assign {level1[2], level1[3]} = compress(rows[3], rows[4], rows[5]);
  assign {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
  assign {level3[0], level3[1]} = compress(level2[0], level2[1], level1[3]);

  // one adder makes 3x = x + 2x in the set-up and resolves the product in the last cycle
  assign augend = start ? {2'b00, first} : {2'b00, sum};
  assign addend = start ? {1'b0, first, 1'b0} : {2'b00, carry};
  assign total = augend + addend;

  // divide step
  assign partial = {sum, digits[63:62]};
  assign minus_one = {1'b0, partial} - {3'b000, factor};
  assign minus_two = {1'b0, partial} - {2'b00, factor, 1'b0};
  assign minus_three = {1'b0, partial} - {1'b0, triple};

  always_comb begin
    if (!minus_three[66]) begin
      quotient_bits = 2'd3;
      remainder = minus_three[63:0];
    end else if (!minus_two[66]) begin
      quotient_bits = 2'd2;
      remainder = minus_two[63:0];
    end else if (!minus_one[66]) begin
      quotient_bits = 2'd1;
      remainder = minus_one[63:0];
    end else begin
      quotient_bits = 2'd0;
      remainder = partial[63:0];
    end
  end

  // control
  always_ff @(posedge clock) begin
    if (reset || abort) begin
      active <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (active) begin
      if (count == 5'd0) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end else if (grant) begin
      done <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (start) begin
      count <= control.op == MULDIV_MUL ? MULTIPLY_STEPS : DIVIDE_STEPS;
      multiply <= control.op == MULDIV_MUL;
      modulo <= control.op == MULDIV_MOD;
      wide <= control.wide;
      write_register <= control.destination;
      divide_by_zero <= first == 64'd0;
    end else if (active) begin
      count <= count - 5'd1;
    end
  end

  // datapath
  clock_gate gate (
    .clock      (clock),
    .enable     (start || active),
    .test_enable(scan_enable),
    .reset      (reset),
    .gated_clock(gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    if (start) begin
      factor <= first;
      triple <= total;
      digits <= second;
      sum <= '0;
      carry <= '0;
    end else if (multiply && count == 5'd0) begin
      sum <= total[63:0];
    end else if (multiply) begin
      factor <= {factor[55:0], 8'd0};
      triple <= {triple[57:0], 8'd0};
      digits <= {8'd0, digits[63:8]};
      sum <= level3[1];
      carry <= level3[0];
    end else begin
      digits <= {digits[61:0], quotient_bits};
      sum <= remainder;
    end
  end

  // result
  assign busy = active || done || start;
  assign write = done;

  always_comb begin
    if (multiply) begin
      write_data = wide ? sum : {32'd0, sum[31:0]};
    end else if (modulo) begin
      write_data = sum;
    end else begin
      write_data = divide_by_zero ? 64'd0 : digits;
    end
  end

endmodule
