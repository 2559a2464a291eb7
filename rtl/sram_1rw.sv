module sram_1rw #(
  parameter int WORDS = 256,
  parameter int BITS = 128
) (
  input  logic                     clock,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(WORDS)-1:0] address,
  input  logic [BITS-1:0]          write_data,
  output logic [BITS-1:0]          read_data
);

  if (WORDS == 256 && BITS == 128) begin : g_256x128
    fakeram_256x128 u_macro (
      .clk(clock),
      .ce_in(enable),
      .we_in(write),
      .addr_in(address),
      .wd_in(write_data),
      .rd_out(read_data)
    );
  end else if (WORDS == 256 && BITS == 64) begin : g_256x64
    fakeram_256x64 u_macro (
      .clk(clock),
      .ce_in(enable),
      .we_in(write),
      .addr_in(address),
      .wd_in(write_data),
      .rd_out(read_data)
    );
  end else begin : g_unsupported
    assign read_data = '0;

    // no macro of this size in the kit
    size_supported: assert property (@(posedge clock) 1'b0);
  end

endmodule
