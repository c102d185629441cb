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

  // RESETS
  // The synchronizer's output is registered once (reset_stage) and once more for each
  // partition (section_rst_n, agg_rst_n), and each partition registers its pin once more, so
  // a partition takes the reset three edges after the synchronizer and leaves it on the same
  // edge as reset_mirror. core_rst_n, which resets the top's own logic, clears at once with
  // the synchronizer and follows reset_mirror, so the top is in reset whenever a partition is
  // and leaves it on the same edge: nothing that a partition launched before the reset
  // reaches the top after it, and the top sends nothing while a partition is still in reset.
  logic core_reset_n_sync;
  logic reset_stage;
  logic reset_mirror;
  logic core_rst_n;
  logic [SECTIONS-1:0] section_rst_n;
  logic agg_rst_n;
  logic ring_reset_n_sync;

  sja_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (core_reset_n_sync)
  );

  sja_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_n_in  (ring_rst_n),
    .reset_n_out (ring_reset_n_sync)
  );

  always_ff @(posedge clk) begin
    reset_stage <= core_reset_n_sync;
    section_rst_n <= {SECTIONS{reset_stage}};
    agg_rst_n <= reset_stage;
    reset_mirror <= reset_stage;
  end

  always_ff @(posedge clk or negedge core_reset_n_sync) begin
    if (!core_reset_n_sync) begin
      core_rst_n <= 1'b0;
    end else begin
      core_rst_n <= reset_mirror;
    end
  end

  // The result stream shows a record, and the aggregation partition sees it taken, only while
  // the top is out of reset: a record that waited before a reset is dropped there.
  logic result_enable;
  logic agg_res_valid;
  logic agg_res_ready;

  always_ff @(posedge clk) begin
    result_enable <= core_rst_n;
  end

  assign res_valid = agg_res_valid && result_enable;
  assign agg_res_ready = res_ready && result_enable;

  // UNIT CONTROL
  logic [1:0]                  mode;
  logic                        accept_epoch;
  logic                        issue_epoch;
  logic                        command_pending;
  logic                        flush_request;
  logic [1:0]                  epoch_busy;
  logic                        survivors_busy;
  logic [3:0]                  rows_in;
  logic [3:0]                  rows_out;
  logic [3:0]                  survivors;
  logic                        record_taken;
  logic [SECTIONS-1:0]         section_cfg_valid;
  logic [1:0]                  section_cfg_op;
  logic [4:0]                  section_cfg_row;
  logic [INDEX_W-1:0]          section_cfg_wdata;
  logic [SECTIONS*INDEX_W-1:0] section_cfg_rdata;
  logic [SECTIONS-1:0]         section_cfg_done;
  logic                        agg_cfg_valid;
  logic [1:0]                  agg_cfg_op;
  logic                        agg_cfg_done;

  assign record_taken = res_valid && res_ready;

  sja_config u_config (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_n_sync),
    .scan_en           (scan_en),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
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

  // LANES
  logic [LANES-1:0]               candidate_ready;
  logic [LANES*KEY_W-1:0]         candidate_key;
  logic [LANES*TAG_W-1:0]         candidate_tag;
  logic [LANES-1:0]               candidate_op;
  logic [LANES-1:0]               candidate_epoch;
  logic [LANES-1:0]               candidate_held;
  logic [LANES-1:0]               issue;
  logic [LANES-1:0]               req_valid;
  logic [LANES*KEY_W-1:0]         req_key;
  logic [LANES*TAG_W-1:0]         req_tag;
  logic [LANES-1:0]               req_op;
  logic [LANES-1:0]               req_epoch;
  logic [LANES-1:0]               req_held;
  logic [SECTIONS*2*LANES-1:0]    section_credit;
  logic [SECTIONS*2*LANES-1:0]    section_rsp_valid;
  logic [SECTIONS*2*LANES*TAG_W-1:0] section_rsp_tag;
  logic [SECTIONS*2*LANES-1:0]    section_rsp_hit;
  logic [LANES-1:0]               survivor_request;
  logic [2*LANES-1:0]             survivor_port;
  logic [LANES*PAYLOAD_W-1:0]     survivor_payload;
  logic [LANES-1:0]               survivor_grant;
  logic [LANES-1:0]               accepted;
  logic [LANES-1:0]               accepted_held;
  logic [LANES-1:0]               accepted_epoch;
  logic [LANES-1:0]               retired;
  logic [LANES-1:0]               retired_survivor;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [2*SECTIONS-1:0]       response_valid;
    logic [2*SECTIONS*TAG_W-1:0] response_tag;
    logic [2*SECTIONS-1:0]       response_hit;

    for (genvar section = 0; section < SECTIONS; section++) begin : g_response
      localparam int FIRST = 2 * LANES * section + 2 * lane;
      assign response_valid[2*section +: 2] = section_rsp_valid[FIRST +: 2];
      assign response_tag[2*TAG_W*section +: 2*TAG_W] = section_rsp_tag[TAG_W*FIRST +: 2*TAG_W];
      assign response_hit[2*section +: 2] = section_rsp_hit[FIRST +: 2];
    end

    sja_lane u_lane (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .test_enable      (scan_en),
      .lane_valid       (lane_valid[lane]),
      .lane_key         (lane_key[KEY_W*lane +: KEY_W]),
      .lane_payload     (lane_payload[PAYLOAD_W*lane +: PAYLOAD_W]),
      .lane_credit      (lane_credit[lane]),
      .mode             (mode),
      .accept_epoch     (accept_epoch),
      .issue_epoch      (issue_epoch),
      .command_pending  (command_pending),
      .candidate_ready  (candidate_ready[lane]),
      .candidate_key    (candidate_key[KEY_W*lane +: KEY_W]),
      .candidate_tag    (candidate_tag[TAG_W*lane +: TAG_W]),
      .candidate_op     (candidate_op[lane]),
      .candidate_epoch  (candidate_epoch[lane]),
      .candidate_held   (candidate_held[lane]),
      .issue            (issue[lane]),
      .issued           (req_valid[lane]),
      .issued_op        (req_op[lane]),
      .response_valid   (response_valid),
      .response_tag     (response_tag),
      .response_hit     (response_hit),
      .survivor_request (survivor_request[lane]),
      .survivor_port    (survivor_port[2*lane +: 2]),
      .survivor_payload (survivor_payload[PAYLOAD_W*lane +: PAYLOAD_W]),
      .survivor_grant   (survivor_grant[lane]),
      .accepted         (accepted[lane]),
      .accepted_held    (accepted_held[lane]),
      .accepted_epoch   (accepted_epoch[lane]),
      .retired          (retired[lane]),
      .retired_survivor (retired_survivor[lane])
    );
  end

  // ISSUE
  sja_issue u_issue (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .candidate_ready (candidate_ready),
    .candidate_key   (candidate_key),
    .candidate_tag   (candidate_tag),
    .candidate_op    (candidate_op),
    .candidate_epoch (candidate_epoch),
    .candidate_held  (candidate_held),
    .issue           (issue),
    .section_credit  (section_credit),
    .req_valid       (req_valid),
    .req_key         (req_key),
    .req_tag         (req_tag),
    .req_op          (req_op),
    .req_epoch       (req_epoch),
    .req_held        (req_held)
  );

  // SURVIVOR STEERING
  logic [AGG_BANKS-1:0]         sv_valid;
  logic [AGG_BANKS-1:0]         sv_ready;
  logic [AGG_BANKS-1:0]         sv_flush;
  logic [AGG_BANKS*GROUP_W-1:0] sv_group;
  logic [AGG_BANKS*VALUE_W-1:0] sv_value;

  sja_steer u_steer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .survivor_request (survivor_request),
    .survivor_port    (survivor_port),
    .survivor_payload (survivor_payload),
    .survivor_grant   (survivor_grant),
    .flush_request    (flush_request),
    .survivors_busy   (survivors_busy),
    .sv_valid         (sv_valid),
    .sv_ready         (sv_ready),
    .sv_flush         (sv_flush),
    .sv_group         (sv_group),
    .sv_value         (sv_value)
  );

  // ROW ACCOUNTING
  // Rows wait in the key queues under the epoch they were accepted in. Every row in flight
  // belongs to the issue epoch, because no row issues before the previous epoch has retired.
  // Rows in the acceptance and issue cycles are added directly, so that a command never
  // finds its old epoch empty while the counters catch up.
  localparam int WAITING_W = $clog2(LANES * KEY_QUEUE_DEPTH + 1);
  localparam int FLIGHT_W = $clog2(LANES * RING_DEPTH + 1);

  logic [WAITING_W-1:0] waiting_rows [2];
  logic [FLIGHT_W-1:0]  flight_rows;
  logic [LANES-1:0]     entering [2];
  logic [LANES-1:0]     leaving [2];
  logic [3:0]           entering_count [2];
  logic [3:0]           leaving_count [2];
  logic [3:0]           issued_count;
  logic [3:0]           rows_in_next;
  logic [3:0]           rows_out_next;
  logic [3:0]           survivors_next;
  logic                 flight_busy;

  always_comb begin
    rows_in_next = '0;
    rows_out_next = '0;
    survivors_next = '0;
    issued_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      rows_in_next = rows_in_next + 4'(accepted[lane]);
      rows_out_next = rows_out_next + 4'(retired[lane]);
      survivors_next = survivors_next + 4'(retired[lane] && retired_survivor[lane]);
      issued_count = issued_count + 4'(req_valid[lane]);
    end
    flight_busy = (flight_rows != '0) || (req_valid != '0);
    for (int epoch = 0; epoch < 2; epoch++) begin
      entering_count[epoch] = '0;
      leaving_count[epoch] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        entering[epoch][lane] = accepted[lane] && !accepted_held[lane] && (accepted_epoch[lane] == 1'(epoch));
        leaving[epoch][lane] = req_valid[lane] && !req_held[lane] && (req_epoch[lane] == 1'(epoch));
        entering_count[epoch] = entering_count[epoch] + 4'(entering[epoch][lane]);
        leaving_count[epoch] = leaving_count[epoch] + 4'(leaving[epoch][lane]);
      end
      epoch_busy[epoch] = (waiting_rows[epoch] != '0) || (entering[epoch] != '0) || (flight_busy && (issue_epoch == 1'(epoch)));
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      waiting_rows[0] <= '0;
      waiting_rows[1] <= '0;
      flight_rows <= '0;
      rows_in <= '0;
      rows_out <= '0;
      survivors <= '0;
    end else begin
      for (int epoch = 0; epoch < 2; epoch++) begin
        waiting_rows[epoch] <= waiting_rows[epoch] + WAITING_W'(entering_count[epoch]) - WAITING_W'(leaving_count[epoch]);
      end
      flight_rows <= flight_rows + FLIGHT_W'(issued_count) - FLIGHT_W'(rows_out_next);
      rows_in <= rows_in_next;
      rows_out <= rows_out_next;
      survivors <= survivors_next;
    end
  end

  // SECTION PARTITIONS
  sja_section u_section0 (
    .clk        (clk),
    .rst_n      (section_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_SCAN_CHAINS + 0*SECTION_SCAN_CHAINS +: SECTION_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_SCAN_CHAINS + 0*SECTION_SCAN_CHAINS +: SECTION_SCAN_CHAINS]),
    .req_valid  (req_valid),
    .req_key    (req_key),
    .req_tag    (req_tag),
    .req_op     (req_op),
    .req_credit (section_credit[0*2*LANES +: 2*LANES]),
    .rsp_valid  (section_rsp_valid[0*2*LANES +: 2*LANES]),
    .rsp_tag    (section_rsp_tag[0*2*LANES*TAG_W +: 2*LANES*TAG_W]),
    .rsp_hit    (section_rsp_hit[0*2*LANES +: 2*LANES]),
    .cfg_valid  (section_cfg_valid[0]),
    .cfg_op     (section_cfg_op),
    .cfg_row    (section_cfg_row),
    .cfg_wdata  (section_cfg_wdata),
    .cfg_rdata  (section_cfg_rdata[0*INDEX_W +: INDEX_W]),
    .cfg_done   (section_cfg_done[0])
  );

  sja_section u_section1 (
    .clk        (clk),
    .rst_n      (section_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_SCAN_CHAINS + 1*SECTION_SCAN_CHAINS +: SECTION_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_SCAN_CHAINS + 1*SECTION_SCAN_CHAINS +: SECTION_SCAN_CHAINS]),
    .req_valid  (req_valid),
    .req_key    (req_key),
    .req_tag    (req_tag),
    .req_op     (req_op),
    .req_credit (section_credit[1*2*LANES +: 2*LANES]),
    .rsp_valid  (section_rsp_valid[1*2*LANES +: 2*LANES]),
    .rsp_tag    (section_rsp_tag[1*2*LANES*TAG_W +: 2*LANES*TAG_W]),
    .rsp_hit    (section_rsp_hit[1*2*LANES +: 2*LANES]),
    .cfg_valid  (section_cfg_valid[1]),
    .cfg_op     (section_cfg_op),
    .cfg_row    (section_cfg_row),
    .cfg_wdata  (section_cfg_wdata),
    .cfg_rdata  (section_cfg_rdata[1*INDEX_W +: INDEX_W]),
    .cfg_done   (section_cfg_done[1])
  );

  sja_section u_section2 (
    .clk        (clk),
    .rst_n      (section_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_SCAN_CHAINS + 2*SECTION_SCAN_CHAINS +: SECTION_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_SCAN_CHAINS + 2*SECTION_SCAN_CHAINS +: SECTION_SCAN_CHAINS]),
    .req_valid  (req_valid),
    .req_key    (req_key),
    .req_tag    (req_tag),
    .req_op     (req_op),
    .req_credit (section_credit[2*2*LANES +: 2*LANES]),
    .rsp_valid  (section_rsp_valid[2*2*LANES +: 2*LANES]),
    .rsp_tag    (section_rsp_tag[2*2*LANES*TAG_W +: 2*LANES*TAG_W]),
    .rsp_hit    (section_rsp_hit[2*2*LANES +: 2*LANES]),
    .cfg_valid  (section_cfg_valid[2]),
    .cfg_op     (section_cfg_op),
    .cfg_row    (section_cfg_row),
    .cfg_wdata  (section_cfg_wdata),
    .cfg_rdata  (section_cfg_rdata[2*INDEX_W +: INDEX_W]),
    .cfg_done   (section_cfg_done[2])
  );

  sja_section u_section3 (
    .clk        (clk),
    .rst_n      (section_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_SCAN_CHAINS + 3*SECTION_SCAN_CHAINS +: SECTION_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_SCAN_CHAINS + 3*SECTION_SCAN_CHAINS +: SECTION_SCAN_CHAINS]),
    .req_valid  (req_valid),
    .req_key    (req_key),
    .req_tag    (req_tag),
    .req_op     (req_op),
    .req_credit (section_credit[3*2*LANES +: 2*LANES]),
    .rsp_valid  (section_rsp_valid[3*2*LANES +: 2*LANES]),
    .rsp_tag    (section_rsp_tag[3*2*LANES*TAG_W +: 2*LANES*TAG_W]),
    .rsp_hit    (section_rsp_hit[3*2*LANES +: 2*LANES]),
    .cfg_valid  (section_cfg_valid[3]),
    .cfg_op     (section_cfg_op),
    .cfg_row    (section_cfg_row),
    .cfg_wdata  (section_cfg_wdata),
    .cfg_rdata  (section_cfg_rdata[3*INDEX_W +: INDEX_W]),
    .cfg_done   (section_cfg_done[3])
  );

  // AGGREGATION PARTITION
  sja_agg u_agg (
    .clk       (clk),
    .rst_n     (agg_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in[TOP_SCAN_CHAINS + SECTIONS*SECTION_SCAN_CHAINS +: AGG_SCAN_CHAINS]),
    .scan_out  (scan_out[TOP_SCAN_CHAINS + SECTIONS*SECTION_SCAN_CHAINS +: AGG_SCAN_CHAINS]),
    .sv_valid  (sv_valid),
    .sv_ready  (sv_ready),
    .sv_flush  (sv_flush),
    .sv_group  (sv_group),
    .sv_value  (sv_value),
    .res_valid (agg_res_valid),
    .res_ready (agg_res_ready),
    .res_data  (res_data),
    .cfg_valid (agg_cfg_valid),
    .cfg_op    (agg_cfg_op),
    .cfg_done  (agg_cfg_done)
  );

  // SCAN
  // The top's own chains are stitched in layout.
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

endmodule
