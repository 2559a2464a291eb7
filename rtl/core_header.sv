module core_header (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         beat0,
  input  logic         beat1,
  input  logic [511:0] deal_data,

  // copy into the context
  input  logic         copy_start,
  output logic         copy_write,
  output logic [3:0]   copy_index,
  output logic         copy_done,

  // header reads of loads, one word a cycle
  input  logic         read_next,
  input  logic [3:0]   read_next_word,
  output logic [63:0]  word,

  // program words
  input  logic         program_mode,
  output logic         program_write,
  output logic [7:0]   program_address,
  output logic [127:0] program_data
);

  logic [7:0][63:0]  low_words;
  logic [7:0][63:0]  high_words;
  logic [15:0][63:0] words;
  logic              low_clock;
  logic              high_clock;
  logic [3:0]        next_select;
  logic [15:0]       select;
  logic              loading;
  logic              copying;
  logic [63:0]       previous;
  logic [2:0]        program_index;

  clock_gate low_gate (
    .clock      (clock),
    .enable     (beat0),
    .test_enable(scan_enable),
    .reset      (reset),
    .gated_clock(low_clock)
  );

  clock_gate high_gate (
    .clock      (clock),
    .enable     (beat1),
    .test_enable(scan_enable),
    .reset      (reset),
    .gated_clock(high_clock)
  );

  always_ff @(posedge low_clock) begin
    low_words <= deal_data;
  end

  always_ff @(posedge high_clock) begin
    high_words <= deal_data;
  end

  assign words = {high_words, low_words};

  // one read port, through a registered one-hot select; loads own it over the copy
  always_comb begin
    word = '0;
    for (int w = 0; w < 16; w++) begin
      word = word | ({64{select[w]}} & words[w]);
    end
  end

  assign copy_write = copying && !loading;

  always_comb begin
    if (read_next) begin
      next_select = read_next_word;
    end else if (copy_start) begin
      next_select = '0;
    end else if (copy_write) begin
      next_select = copy_index + 4'd1;
    end else begin
      next_select = copy_index;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      loading <= 1'b0;
      copying <= 1'b0;
      copy_done <= 1'b0;
      copy_index <= '0;
      select <= 16'd1;
    end else begin
      loading <= read_next;
      if (copy_start) begin
        copying <= 1'b1;
        copy_done <= 1'b0;
        copy_index <= '0;
      end else if (copy_write) begin
        copying <= copy_index != 4'd15;
        copy_done <= copy_index == 4'd15;
        copy_index <= copy_index + 4'd1;
      end
      select <= 16'd1 << next_select;
    end
  end

  // program word j is written with context word 2j+2, after word 2j+1
  always_ff @(posedge clock) begin
    if (copy_write) begin
      previous <= word;
    end
  end

  assign program_index = 3'(copy_index[3:1] - 3'd1);
  assign program_write = program_mode && copy_write && !copy_index[0] && copy_index != 4'd0
      && program_index < low_words[0][42:40];
  assign program_address = low_words[0][39:32] + 8'(program_index);
  assign program_data = {word, previous};

endmodule
