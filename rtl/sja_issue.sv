// Section queue credits and the issue registers broadcast to the four sections.
module sja_issue
  import sja_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  // LANE CANDIDATES
  input  logic [LANES-1:0]            candidate_ready,
  input  logic [LANES*KEY_W-1:0]      candidate_key,
  input  logic [LANES*TAG_W-1:0]      candidate_tag,
  input  logic [LANES-1:0]            candidate_op,
  input  logic [LANES-1:0]            candidate_epoch,
  input  logic [LANES-1:0]            candidate_held,
  output logic [LANES-1:0]            issue,

  // SECTION QUEUE CREDITS
  input  logic [SECTIONS*2*LANES-1:0] section_credit,   // section s in [16s+15:16s]

  // ISSUE REGISTERS
  output logic [LANES-1:0]            req_valid,
  output logic [LANES*KEY_W-1:0]      req_key,
  output logic [LANES*TAG_W-1:0]      req_tag,
  output logic [LANES-1:0]            req_op,
  output logic [LANES-1:0]            req_epoch,
  output logic [LANES-1:0]            req_held
);

  localparam int CREDIT_W = $clog2(LANE_QUEUE_DEPTH + 1);

  logic [CREDIT_W-1:0] credit_count [SECTIONS][LANES];
  logic [SECTIONS-1:0] credit_open [LANES];
  logic [1:0]          credit_return [SECTIONS][LANES];

  // ISSUE DECISION
  // A credit that arrives in this cycle may be used at once, so the section credit bits meet
  // only an OR and the final AND.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int section = 0; section < SECTIONS; section++) begin
        credit_return[section][lane] = section_credit[2*LANES*section + 2*lane +: 2];
        credit_open[lane][section] = (credit_count[section][lane] != 0) || (|credit_return[section][lane]);
      end
      issue[lane] = candidate_ready[lane] && (&credit_open[lane]);
    end
  end

  // CREDIT COUNTERS
  always_ff @(posedge clk) begin
    for (int section = 0; section < SECTIONS; section++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!rst_n) begin
          credit_count[section][lane] <= CREDIT_W'(LANE_QUEUE_DEPTH);
        end else begin
          credit_count[section][lane] <= credit_count[section][lane]
                                         + CREDIT_W'(credit_return[section][lane][0])
                                         + CREDIT_W'(credit_return[section][lane][1])
                                         - CREDIT_W'(issue[lane]);
        end
      end
    end
  end

  // ISSUE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
    end else begin
      req_valid <= issue;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic             issue_clk;
    logic [KEY_W-1:0] key;
    logic [TAG_W-1:0] tag;
    logic             op;
    logic             epoch;
    logic             held;

    sja_clock_gate u_gate (
      .clk         (clk),
      .enable      (issue[lane]),
      .test_enable (test_enable),
      .gated_clk   (issue_clk)
    );

    always_ff @(posedge issue_clk) begin
      key <= candidate_key[KEY_W*lane +: KEY_W];
      tag <= candidate_tag[TAG_W*lane +: TAG_W];
      op <= candidate_op[lane];
      epoch <= candidate_epoch[lane];
      held <= candidate_held[lane];
    end

    assign req_key[KEY_W*lane +: KEY_W] = key;
    assign req_tag[TAG_W*lane +: TAG_W] = tag;
    assign req_op[lane] = op;
    assign req_epoch[lane] = epoch;
    assign req_held[lane] = held;
  end

endmodule
