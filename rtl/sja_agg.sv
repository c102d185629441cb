// Aggregation partition: sums survivors per group code and streams partial aggregates.
module sja_agg
  import sja_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // SCAN
  input  logic                          scan_en,
  input  logic [AGG_SCAN_CHAINS-1:0]    scan_in,
  output logic [AGG_SCAN_CHAINS-1:0]    scan_out,

  // SURVIVORS, ONE PORT PER AGGREGATION BANK
  input  logic [AGG_BANKS-1:0]          sv_valid,
  output logic [AGG_BANKS-1:0]          sv_ready,
  input  logic [AGG_BANKS-1:0]          sv_flush,
  input  logic [AGG_BANKS*GROUP_W-1:0]  sv_group,
  input  logic [AGG_BANKS*VALUE_W-1:0]  sv_value,

  // RESULT STREAM
  output logic                          res_valid,
  input  logic                          res_ready,
  output logic [RESULT_W-1:0]           res_data,

  // CONFIGURATION
  input  logic                          cfg_valid,
  input  logic [1:0]                    cfg_op,
  output logic                          cfg_done
);

  assign scan_out = '0;

endmodule
