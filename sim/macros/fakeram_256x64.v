module fakeram_256x64 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [63:0]  wd_in,
  output reg [63:0]  rd_out
);

  reg [63:0] mem [0:255];
  integer word;

  // rd_out holds its value while ce_in is low
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1 && ^addr_in !== 1'bx) begin
        mem[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1) begin
          mem[word] <= {64{1'bx}};
        end
      end
      rd_out <= mem[addr_in];
    end else if (ce_in !== 1'b0) begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
