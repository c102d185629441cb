// Putney-SJA unit: Bloom-filtered semi-join of eight probe lanes with group aggregation.
module sja_top
  import sja_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          ring_clk,
  input  logic                          ring_rst_n,

  // PROBE AND BUILD LANES
  input  logic [LANES-1:0]              lane_valid,
  input  logic [LANES*KEY_W-1:0]        lane_key,
  input  logic [LANES*PAYLOAD_W-1:0]    lane_payload,
  output logic [LANES-1:0]              lane_credit,

  // RESULT STREAM
  output logic                          res_valid,
  output logic [RESULT_W-1:0]           res_data,
  input  logic                          res_ready,

  // REGISTER RING
  input  logic                          ring_in_valid,
  input  logic [RING_W-1:0]             ring_in_data,
  output logic                          ring_out_valid,
  output logic [RING_W-1:0]             ring_out_data,

  // SCAN
  input  logic                          scan_en,
  input  logic [UNIT_SCAN_CHAINS-1:0]   scan_in,
  output logic [UNIT_SCAN_CHAINS-1:0]   scan_out
);

endmodule
