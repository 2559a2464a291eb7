module fakeregfile_32x46 (
  input              rclk,
  input              ren_in,
  input      [4:0]   raddr_in,
  output reg [45:0]  rdata_out,
  input              wclk,
  input              wen_in,
  input      [4:0]   waddr_in,
  input      [45:0]  wdata_in,
  input      [45:0]  wmask_in
);

  reg [45:0] mem [0:31];
  integer word;

  // rdata_out holds its value while ren_in is low
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= mem[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= {46{1'bx}};
    end
  end

  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (word = 0; word < 32; word = word + 1) begin
        mem[word] <= {46{1'bx}};
      end
    end
  end

endmodule
