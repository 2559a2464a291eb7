package core_pkg;

  // instruction classes
  localparam logic [2:0] CLASS_LDX = 3'd1;
  localparam logic [2:0] CLASS_ST = 3'd2;
  localparam logic [2:0] CLASS_STX = 3'd3;
  localparam logic [2:0] CLASS_ALU = 3'd4;
  localparam logic [2:0] CLASS_JMP = 3'd5;
  localparam logic [2:0] CLASS_JMP32 = 3'd6;
  localparam logic [2:0] CLASS_ALU64 = 3'd7;

  // registers
  localparam int REGISTERS = 11;
  localparam logic [63:0] STACK_TOP = 64'h400;

  // helper calls
  localparam logic [31:0] HELPER_KTIME = 32'd5;

  typedef enum logic [1:0] {
    MULDIV_MUL,
    MULDIV_DIV,
    MULDIV_MOD
  } muldiv_op_e;

  // byte order width of the end operation
  typedef enum logic [1:0] {
    WIDTH_16,
    WIDTH_32,
    WIDTH_64
  } swap_width_e;

  // alu operation, one result select hot
  typedef struct packed {
    logic        subtract;
    logic        negate;
    logic        shift_left;
    logic        shift_arithmetic;
    logic        use_sum;
    logic        use_or;
    logic        use_and;
    logic        use_xor;
    logic        use_move;
    logic        use_shift;
    logic        use_swap;
    logic        use_truncate;
    swap_width_e swap_width;
  } alu_op_t;

  // branch condition as the outcomes of one compare that take it
  typedef struct packed {
    logic unconditional;
    logic test;
    logic signed_compare;
    logic on_less;
    logic on_equal;
    logic on_greater;
  } condition_t;

  // one decoded instruction in the issue stage
  typedef struct packed {
    logic        valid;
    logic        illegal;
    logic        alu;
    logic        ktime;
    alu_op_t     alu_op;
    logic        wide;
    logic        muldiv;
    muldiv_op_e  muldiv_op;
    logic        branch;
    condition_t  condition;
    logic        exit;
    logic        lookup;
    logic        load;
    logic        store;
    logic        frame;
    logic [1:0]  size;
    logic        read_a;
    logic [3:0]  reg_a;
    logic        read_b;
    logic [3:0]  reg_b;
    logic        write;
    logic [3:0]  reg_write;
    logic [9:0]  offset;
    logic [31:0] imm;
  } lane_t;

  // lane alu in the execute stage
  typedef struct packed {
    logic       valid;
    alu_op_t    op;
    logic       wide;
    logic [3:0] destination;
  } alu_control_t;

  // memory operation in the execute stage
  typedef struct packed {
    logic       valid;
    logic       lane;
    logic       store;
    logic       header;
    logic [1:0] size;
    logic [9:0] offset;
    logic [3:0] destination;
  } memory_op_t;

  // branch or exit in the execute stage
  typedef struct packed {
    logic       branch;
    logic       exit;
    logic       lane;
    logic       wide;
    condition_t condition;
    logic [8:0] target;
  } control_op_t;

  // multiply or divide in the execute stage
  typedef struct packed {
    logic       valid;
    logic       lane;
    muldiv_op_e op;
    logic       wide;
    logic [3:0] destination;
  } muldiv_control_t;

endpackage
