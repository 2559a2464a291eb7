module map_hash
  import catalpa_pkg::*;
#(
  parameter bit SECOND = 1'b0
) (
  input  logic [KEY_BITS-1:0]    key,
  output logic [BUCKET_BITS-1:0] bucket
);

  always_comb begin
    bucket = SECOND ? 8'h5a : 8'h00;
    for (int i = 0; i < KEY_BITS / 8; i++) begin
      logic [15:0] twice;
      twice = {key[8*i +: 8], key[8*i +: 8]};
      if (SECOND) begin
        twice = twice << (i % 8);
      end
      bucket = bucket ^ twice[15:8];
    end
  end

endmodule
