// Section partition: hashes the lane keys and serves them from eight filter banks.
module sja_section
  import sja_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // SCAN
  input  logic                         scan_en,
  input  logic [SECTION_SCAN_CHAINS-1:0] scan_in,
  output logic [SECTION_SCAN_CHAINS-1:0] scan_out,

  // REQUESTS FROM THE TOP
  input  logic [LANES-1:0]             req_valid,
  input  logic [LANES*KEY_W-1:0]       req_key,
  input  logic [LANES*TAG_W-1:0]       req_tag,
  input  logic [LANES-1:0]             req_op,
  output logic [2*LANES-1:0]           req_credit,

  // RESPONSES, ONE SLOT PER LANE AND BANK HALF
  output logic [2*LANES-1:0]           rsp_valid,
  output logic [2*LANES*TAG_W-1:0]     rsp_tag,
  output logic [2*LANES-1:0]           rsp_hit,

  // CONFIGURATION
  input  logic                         cfg_valid,
  input  logic [1:0]                   cfg_op,
  input  logic [4:0]                   cfg_row,
  input  logic [INDEX_W-1:0]           cfg_wdata,
  output logic [INDEX_W-1:0]           cfg_rdata,
  output logic                         cfg_done
);

  assign scan_out = '0;

endmodule
