// Register ring node, its crossing into the core clock, and the command and status registers.
module sja_config
  import sja_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,            // core, synchronous
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,       // ring, synchronous
  input  logic                        scan_en,

  // REGISTER RING
  input  logic                        ring_in_valid,
  input  logic [RING_W-1:0]           ring_in_data,
  output logic                        ring_out_valid,
  output logic [RING_W-1:0]           ring_out_data,

  // UNIT CONTROL
  output logic [1:0]                  mode,
  output logic                        accept_epoch,     // epoch given to rows accepted now
  output logic                        issue_epoch,      // epoch whose rows may issue
  output logic                        command_pending,
  output logic                        flush_request,    // one token on each survivor port
  input  logic [1:0]                  epoch_busy,       // rows of that epoch waiting or in flight
  input  logic                        survivors_busy,   // survivor or token still in the top
  input  logic [3:0]                  rows_in,          // rows accepted this cycle
  input  logic [3:0]                  rows_out,         // rows retired this cycle
  input  logic [3:0]                  survivors,        // survivors retired this cycle
  input  logic                        record_taken,     // result record taken this cycle

  // SECTION CONFIGURATION
  output logic [SECTIONS-1:0]         section_cfg_valid,
  output logic [1:0]                  section_cfg_op,
  output logic [4:0]                  section_cfg_row,
  output logic [INDEX_W-1:0]          section_cfg_wdata,
  input  logic [SECTIONS*INDEX_W-1:0] section_cfg_rdata,
  input  logic [SECTIONS-1:0]         section_cfg_done,

  // AGGREGATION CONFIGURATION
  output logic                        agg_cfg_valid,
  output logic [1:0]                  agg_cfg_op,
  input  logic                        agg_cfg_done
);

endmodule
