// H3 hash of one lane key: the XOR of the seed rows of its set bits.
module sja_section_hash
  import sja_pkg::*;
(
  input  logic [KEY_W-1:0]             key,
  input  logic [SEED_ROWS*INDEX_W-1:0] seeds,
  output logic [INDEX_W-1:0]           index
);

  always_comb begin
    index = '0;
    for (int row = 0; row < SEED_ROWS; row++) begin
      index = index ^ (seeds[row*INDEX_W +: INDEX_W] & {INDEX_W{key[row]}});
    end
  end

endmodule
