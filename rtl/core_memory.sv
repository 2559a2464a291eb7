module core_memory
  import core_pkg::*;
(
  input  logic             clock,
  input  logic             reset,

  // execute stage
  input  memory_op_t       operation,
  input  logic [1:0][63:0] a,
  input  logic [1:0][63:0] b,
  input  logic [1:0]       context_index,
  output logic             split,

  // header copy and header reads
  input  logic             copy_valid,
  input  logic [3:0]       copy_index,
  input  logic [63:0]      copy_word,
  output logic             header_next,
  output logic [3:0]       header_next_word,
  input  logic [63:0]      header_word,

  // drain reads
  input  logic             drain_read,
  input  logic [5:0]       drain_address,
  output logic [63:0]      context_data,

  // load results
  output logic             load_write,
  output logic [3:0]       load_register,
  output logic [63:0]      load_data
);

  typedef enum logic [1:0] {
    SOURCE_CONTEXT,
    SOURCE_STACK,
    SOURCE_HEADER
  } source_e;

  logic [9:0]   base;
  logic [63:0]  store_data;
  logic [9:0]   address;
  logic         in_stack;
  logic [2:0]   byte_offset;
  logic [7:0]   size_mask;
  logic [15:0]  byte_mask;
  logic [63:0]  rotated;
  logic [5:0]   context_word;
  logic [5:0]   stack_word;
  logic         store_now;
  logic         load_now;

  // second access of a split operation
  logic         second_valid;
  logic         second_store;
  logic         second_stack;
  logic [5:0]   second_context_word;
  logic [5:0]   second_stack_word;
  logic [7:0]   second_mask;
  logic [63:0]  second_data;

  // load in flight
  logic         first_arrives;
  logic         second_arrives;
  logic         load_split;
  source_e      load_source;
  logic [2:0]   load_offset;
  logic [1:0]   load_size;
  logic [63:0]  held;
  logic [63:0]  arriving;
  logic [127:0] joined;
  logic [63:0]  aligned;

  // ram ports
  logic         stack_write;
  logic [5:0]   stack_write_address;
  logic [63:0]  stack_write_data;
  logic [63:0]  stack_write_mask;
  logic         stack_read;
  logic [5:0]   stack_read_address;
  logic [63:0]  stack_data;
  logic         context_write;
  logic [5:0]   context_write_address;
  logic [63:0]  context_write_data;
  logic [63:0]  context_write_mask;
  logic         context_read;
  logic [5:0]   context_read_address;

  // address, byte lanes and split
  assign base = operation.lane ? a[1][9:0] : a[0][9:0];
  assign store_data = operation.lane ? b[1] : b[0];
  assign address = base + operation.offset;
  assign in_stack = address[9];
  assign byte_offset = address[2:0];

  always_comb begin
    case (operation.size)
      2'b00: size_mask = 8'h0f;
      2'b01: size_mask = 8'h03;
      2'b10: size_mask = 8'h01;
      default: size_mask = 8'hff;
    endcase
  end

  assign byte_mask = {8'd0, size_mask} << byte_offset;
  assign split = operation.valid && |byte_mask[15:8];
  assign store_now = operation.valid && operation.store;
  assign load_now = operation.valid && !operation.store;

  // accesses wrap inside the context or the stack; only the write enables
  // wait for the top address bit
  assign context_word = {context_index, address[6:3]};
  assign stack_word = address[8:3];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rotated[8*i+:8] = store_data[8*((i-int'(byte_offset))&7)+:8];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= split;
    end
  end

  always_ff @(posedge clock) begin
    second_store <= operation.store;
    second_stack <= in_stack;
    second_context_word <= {context_index, address[6:3] + 4'd1};
    second_stack_word <= address[8:3] + 6'd1;
    second_mask <= byte_mask[15:8];
    second_data <= rotated;
  end

  // stack ram
  assign stack_write = (store_now && in_stack) || (second_valid && second_store && second_stack);
  assign stack_write_address = second_valid ? second_stack_word : stack_word;
  assign stack_write_data = rotated;
  assign stack_read = load_now || (second_valid && !second_store);
  assign stack_read_address = second_valid ? second_stack_word : stack_word;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      stack_write_mask[8*i+:8] = {8{second_valid ? second_mask[i] : byte_mask[i]}};
    end
  end

  sram_1r1w #(
    .WORDS(64),
    .BITS (64)
  ) stack_memory (
    .clock        (clock),
    .read         (stack_read),
    .read_address (stack_read_address),
    .read_data    (stack_data),
    .write        (stack_write),
    .write_address(stack_write_address),
    .write_data   (second_valid ? second_data : stack_write_data),
    .write_mask   (stack_write_mask)
  );

  // context ram; the copy, stores and drain reads never meet
  assign context_write = copy_valid || (store_now && !in_stack)
      || (second_valid && second_store && !second_stack);
  assign context_read = drain_read || load_now || (second_valid && !second_store);

  always_comb begin
    if (copy_valid) begin
      context_write_address = {context_index, copy_index};
      context_write_data = copy_word;
      context_write_mask = '1;
    end else begin
      context_write_address = second_valid ? second_context_word : context_word;
      context_write_data = second_valid ? second_data : rotated;
      context_write_mask = stack_write_mask;
    end
  end

  always_comb begin
    if (drain_read) begin
      context_read_address = drain_address;
    end else begin
      context_read_address = second_valid ? second_context_word : context_word;
    end
  end

  sram_1r1w #(
    .WORDS(64),
    .BITS (64)
  ) context_memory (
    .clock        (clock),
    .read         (context_read),
    .read_address (context_read_address),
    .read_data    (context_data),
    .write        (context_write),
    .write_address(context_write_address),
    .write_data   (context_write_data),
    .write_mask   (context_write_mask)
  );

  // loads
  always_ff @(posedge clock) begin
    if (reset) begin
      first_arrives <= 1'b0;
      second_arrives <= 1'b0;
    end else begin
      first_arrives <= load_now;
      second_arrives <= first_arrives && load_split;
    end
  end

  always_ff @(posedge clock) begin
    if (load_now) begin
      load_split <= split;
      load_offset <= byte_offset;
      load_size <= operation.size;
      load_register <= operation.destination;
      if (in_stack) begin
        load_source <= SOURCE_STACK;
      end else if (operation.header) begin
        load_source <= SOURCE_HEADER;
      end else begin
        load_source <= SOURCE_CONTEXT;
      end
    end
  end

  // header words arrive the cycle after their request, like ram words
  assign header_next = (load_now && !in_stack && operation.header)
      || (first_arrives && load_split && load_source == SOURCE_HEADER);
  assign header_next_word = load_now ? address[6:3] : second_context_word[3:0];

  always_comb begin
    case (load_source)
      SOURCE_STACK: arriving = stack_data;
      SOURCE_HEADER: arriving = header_word;
      default: arriving = context_data;
    endcase
  end

  always_ff @(posedge clock) begin
    if (first_arrives) begin
      held <= arriving;
    end
  end

  assign joined = {arriving, second_arrives ? held : arriving};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      aligned[8*i+:8] = joined[8*(i+int'(load_offset))+:8];
      if (i >= 1 && load_size == 2'b10) begin
        aligned[8*i+:8] = 8'd0;
      end
      if (i >= 2 && load_size == 2'b01) begin
        aligned[8*i+:8] = 8'd0;
      end
      if (i >= 4 && load_size == 2'b00) begin
        aligned[8*i+:8] = 8'd0;
      end
    end
  end

  assign load_write = (first_arrives && !load_split) || second_arrives;
  assign load_data = aligned;

  a_one_context_read: assert property (@(posedge clock) disable iff (reset !== 1'b0)
      drain_read |-> !(load_now && !in_stack && !operation.header)
      && !(second_valid && !second_store && !second_stack && load_source == SOURCE_CONTEXT));
  a_one_context_write: assert property (@(posedge clock) disable iff (reset !== 1'b0)
      copy_valid |-> !(store_now && !in_stack) && !(second_valid && second_store && !second_stack));
  a_split_alone: assert property (@(posedge clock) disable iff (reset !== 1'b0)
      second_valid |-> !operation.valid);

endmodule
