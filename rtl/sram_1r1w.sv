module sram_1r1w #(
  parameter int WORDS = 64,
  parameter int BITS = 64
) (
  input  logic                     clock,
  input  logic                     read,
  input  logic [$clog2(WORDS)-1:0] read_address,
  output logic [BITS-1:0]          read_data,
  input  logic                     write,
  input  logic [$clog2(WORDS)-1:0] write_address,
  input  logic [BITS-1:0]          write_data,
  input  logic [BITS-1:0]          write_mask
);

  if (WORDS == 64 && BITS == 64) begin : g_64x64
    fakeregfile_64x64 u_macro (
      .rclk(clock),
      .wclk(clock),
      .ren_in(read),
      .raddr_in(read_address),
      .rdata_out(read_data),
      .wen_in(write),
      .waddr_in(write_address),
      .wdata_in(write_data),
      .wmask_in(write_mask)
    );
  end else if (WORDS == 32 && BITS == 46) begin : g_32x46
    fakeregfile_32x46 u_macro (
      .rclk(clock),
      .wclk(clock),
      .ren_in(read),
      .raddr_in(read_address),
      .rdata_out(read_data),
      .wen_in(write),
      .waddr_in(write_address),
      .wdata_in(write_data),
      .wmask_in(write_mask)
    );
  end else begin : g_unsupported
    assign read_data = '0;

    // no macro of this size in the kit
    size_supported: assert property (@(posedge clock) 1'b0);
  end

endmodule
