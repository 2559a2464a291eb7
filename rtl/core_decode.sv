module core_decode
  import core_pkg::*;
(
  input  logic [63:0] instruction,
  input  logic [8:0]  pc,
  output lane_t       lane
);

  logic [7:0]  opcode;
  logic [2:0]  class_code;
  logic [3:0]  operation;
  logic        register_form;
  logic [3:0]  destination;
  logic [3:0]  source;
  logic [9:0]  offset;
  logic        below_frame;
  logic [31:0] immediate;
  logic [8:0]  target;
  logic        memory_mode;
  logic        legal;
  logic        bad_register;

  assign opcode = instruction[7:0];
  assign class_code = opcode[2:0];
  assign operation = opcode[7:4];
  assign register_form = opcode[3];
  assign destination = instruction[11:8];
  assign source = instruction[15:12];
  assign offset = instruction[25:16];
  assign below_frame = &instruction[31:25];
  assign immediate = instruction[63:32];
  assign target = pc + 9'd1 + offset[8:0];
  assign memory_mode = opcode[7:5] == 3'b011;

  always_comb begin
    lane = '0;
    legal = 1'b0;
    lane.reg_a = destination;
    lane.reg_b = source;
    lane.reg_write = destination;
    lane.imm = immediate;
    lane.offset = offset;
    lane.size = opcode[4:3];
    lane.wide = class_code == CLASS_ALU64 || class_code == CLASS_JMP;
    lane.muldiv_op = MULDIV_MUL;
    lane.alu_op.swap_width = WIDTH_64;
    case (class_code)

      // arithmetic
      CLASS_ALU, CLASS_ALU64: begin
        lane.alu = 1'b1;
        lane.read_a = 1'b1;
        lane.read_b = register_form;
        lane.write = 1'b1;
        legal = 1'b1;
        case (operation)
          4'h0: lane.alu_op.use_sum = 1'b1;
          4'h1: begin
            lane.alu_op.use_sum = 1'b1;
            lane.alu_op.subtract = 1'b1;
          end
          4'h2: begin
            lane.alu = 1'b0;
            lane.muldiv = 1'b1;
            lane.muldiv_op = MULDIV_MUL;
          end
          4'h3: begin
            lane.alu = 1'b0;
            lane.muldiv = 1'b1;
            lane.muldiv_op = MULDIV_DIV;
          end
          4'h4: lane.alu_op.use_or = 1'b1;
          4'h5: lane.alu_op.use_and = 1'b1;
          4'h6: begin
            lane.alu_op.use_shift = 1'b1;
            lane.alu_op.shift_left = 1'b1;
          end
          4'h7: lane.alu_op.use_shift = 1'b1;
          4'h8: begin
            lane.alu_op.use_sum = 1'b1;
            lane.alu_op.negate = 1'b1;
            lane.read_b = 1'b0;
            legal = !register_form;
          end
          4'h9: begin
            lane.alu = 1'b0;
            lane.muldiv = 1'b1;
            lane.muldiv_op = MULDIV_MOD;
          end
          4'ha: lane.alu_op.use_xor = 1'b1;
          4'hb: begin
            lane.alu_op.use_move = 1'b1;
            lane.read_a = 1'b0;
          end
          4'hc: begin
            lane.alu_op.use_shift = 1'b1;
            lane.alu_op.shift_arithmetic = 1'b1;
          end
          4'hd: begin
            lane.read_b = 1'b0;
            lane.wide = 1'b1;
            if (class_code == CLASS_ALU && !register_form) begin
              lane.alu_op.use_truncate = 1'b1;
            end else begin
              lane.alu_op.use_swap = 1'b1;
            end
            case (immediate)
              32'd16: lane.alu_op.swap_width = WIDTH_16;
              32'd32: lane.alu_op.swap_width = WIDTH_32;
              default: lane.alu_op.swap_width = WIDTH_64;
            endcase
            legal = !(class_code == CLASS_ALU64 && register_form)
                && (immediate == 32'd16 || immediate == 32'd32 || immediate == 32'd64);
          end
          default: legal = 1'b0;
        endcase
      end

      // jumps, calls, exit and lookup
      CLASS_JMP, CLASS_JMP32: begin
        lane.offset = {1'b0, target};
        lane.condition.signed_compare = operation inside {4'h6, 4'h7, 4'hc, 4'hd};
        lane.condition.on_less = operation inside {4'h5, 4'ha, 4'hb, 4'hc, 4'hd};
        lane.condition.on_equal = operation inside {4'h1, 4'h3, 4'h7, 4'hb, 4'hd};
        lane.condition.on_greater = operation inside {4'h2, 4'h3, 4'h5, 4'h6, 4'h7};
        lane.condition.test = operation == 4'h4;
        case (operation)
          4'h0: begin
            lane.branch = 1'b1;
            lane.condition.unconditional = 1'b1;
            legal = class_code == CLASS_JMP && !register_form;
          end
          4'h8: begin
            lane.alu = 1'b1;
            lane.ktime = 1'b1;
            lane.alu_op.use_move = 1'b1;
            lane.wide = 1'b1;
            lane.write = 1'b1;
            lane.reg_write = 4'd0;
            legal = class_code == CLASS_JMP && !register_form && immediate == HELPER_KTIME;
          end
          4'h9: begin
            lane.exit = 1'b1;
            lane.read_a = 1'b1;
            lane.reg_a = 4'd0;
            legal = class_code == CLASS_JMP && !register_form;
          end
          4'he: begin
            lane.lookup = 1'b1;
            lane.read_a = 1'b1;
            lane.read_b = 1'b1;
            lane.write = 1'b1;
            legal = opcode == 8'he5;
          end
          4'hf: legal = 1'b0;
          default: begin
            lane.branch = 1'b1;
            lane.read_a = 1'b1;
            lane.read_b = register_form;
            legal = 1'b1;
          end
        endcase
      end

      // memory
      CLASS_LDX: begin
        lane.load = 1'b1;
        lane.frame = below_frame;
        lane.read_a = 1'b1;
        lane.reg_a = source;
        lane.write = 1'b1;
        legal = memory_mode;
      end
      CLASS_ST: begin
        lane.store = 1'b1;
        lane.frame = below_frame;
        lane.read_a = 1'b1;
        legal = memory_mode;
      end
      CLASS_STX: begin
        lane.store = 1'b1;
        lane.frame = below_frame;
        lane.read_a = 1'b1;
        lane.read_b = 1'b1;
        legal = memory_mode;
      end
      default: legal = 1'b0;
    endcase

    // registers above r10 in a used field
    bad_register = (lane.read_a && lane.reg_a > 4'd10)
        || (lane.read_b && lane.reg_b > 4'd10)
        || (lane.write && lane.reg_write > 4'd10);
    lane.illegal = !legal || bad_register;
  end

endmodule
