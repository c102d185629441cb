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

  // RING NODE
  logic               crossing_request;
  logic               crossing_write;
  logic [15:0]        crossing_address;
  logic [INDEX_W-1:0] crossing_wdata;
  logic               crossing_acknowledge;
  logic [1:0]         crossing_result;
  logic [RING_W-1:0]  access_rdata;

  sja_ring_node u_ring_node (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .scan_en              (scan_en),
    .core_rst_n           (rst_n),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .crossing_request     (crossing_request),
    .crossing_write       (crossing_write),
    .crossing_address     (crossing_address),
    .crossing_wdata       (crossing_wdata),
    .crossing_acknowledge (crossing_acknowledge),
    .crossing_result      (crossing_result),
    .crossing_rdata       (access_rdata)
  );

  // CORE SIDE OF THE CROSSING
  logic               access_valid;
  logic               access_write;
  logic [15:0]        access_address;
  logic [INDEX_W-1:0] access_wdata;
  logic               access_done;
  logic               access_refused;

  sja_crossing_core u_crossing_core (
    .clk                  (clk),
    .rst_n                (rst_n),
    .crossing_request     (crossing_request),
    .crossing_write       (crossing_write),
    .crossing_address     (crossing_address),
    .crossing_wdata       (crossing_wdata),
    .crossing_acknowledge (crossing_acknowledge),
    .crossing_result      (crossing_result),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_wdata         (access_wdata),
    .access_done          (access_done),
    .access_refused       (access_refused)
  );

  // CORE REGISTERS AND COMMANDS
  sja_control u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_refused    (access_refused),
    .access_rdata      (access_rdata),
    .mode              (mode),
    .accept_epoch      (accept_epoch),
    .issue_epoch       (issue_epoch),
    .command_pending   (command_pending),
    .flush_request     (flush_request),
    .epoch_busy        (epoch_busy),
    .survivors_busy    (survivors_busy),
    .rows_in           (rows_in),
    .rows_out          (rows_out),
    .survivors         (survivors),
    .record_taken      (record_taken),
    .section_cfg_valid (section_cfg_valid),
    .section_cfg_op    (section_cfg_op),
    .section_cfg_row   (section_cfg_row),
    .section_cfg_wdata (section_cfg_wdata),
    .section_cfg_rdata (section_cfg_rdata),
    .section_cfg_done  (section_cfg_done),
    .agg_cfg_valid     (agg_cfg_valid),
    .agg_cfg_op        (agg_cfg_op),
    .agg_cfg_done      (agg_cfg_done)
  );

endmodule
