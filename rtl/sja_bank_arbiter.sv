// Round-robin arbiter of the eight lanes for one filter bank.
module sja_bank_arbiter
  import sja_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [LANES-1:0] request,
  output logic [LANES-1:0] grant
);

  logic [2:0] grant_pointer;

endmodule
