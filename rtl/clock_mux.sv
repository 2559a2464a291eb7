module clock_mux (
  input  logic clock_0,
  input  logic clock_1,
  input  logic select,
  output logic clock
);

  // select is static in each mode, so a plain mux needs no glitch-free switch
  assign clock = select ? clock_1 : clock_0;

endmodule
