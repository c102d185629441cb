// One lane: input register, key queue, payload ring, lane credits, scoreboard and in-order retirement.
module sja_lane
  import sja_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  // LANE PORT
  input  logic                        lane_valid,
  input  logic [KEY_W-1:0]            lane_key,
  input  logic [PAYLOAD_W-1:0]        lane_payload,
  output logic                        lane_credit,

  // UNIT CONTROL
  input  logic [1:0]                  mode,
  input  logic                        accept_epoch,
  input  logic                        issue_epoch,
  input  logic                        command_pending,

  // ISSUE
  output logic                        candidate_ready,
  output logic [KEY_W-1:0]            candidate_key,
  output logic [TAG_W-1:0]            candidate_tag,
  output logic                        candidate_op,
  output logic                        candidate_epoch,
  output logic                        candidate_held,
  input  logic                        issue,
  input  logic                        issued,
  input  logic                        issued_op,

  // RESPONSES, BIT 2S+H FROM HALF H OF SECTION S
  input  logic [2*SECTIONS-1:0]       response_valid,
  input  logic [2*SECTIONS*TAG_W-1:0] response_tag,
  input  logic [2*SECTIONS-1:0]       response_hit,

  // SURVIVOR STEERING
  output logic                        survivor_request,
  output logic [1:0]                  survivor_port,
  output logic [PAYLOAD_W-1:0]        survivor_payload,
  input  logic                        survivor_grant,

  // ROW ACCOUNTING
  output logic                        accepted,
  output logic                        accepted_held,
  output logic                        accepted_epoch,
  output logic                        retired,
  output logic                        retired_survivor
);

  localparam int RESPONSES = 2 * SECTIONS;
  localparam int QUEUE_INDEX_W = $clog2(KEY_QUEUE_DEPTH);
  localparam int QUEUE_COUNT_W = $clog2(KEY_QUEUE_DEPTH + 1);
  localparam int RING_COUNT_W = $clog2(RING_DEPTH + 1);

  logic mode_active;

  assign mode_active = (mode == MODE_BUILD) || (mode == MODE_PROBE);

  // INPUT REGISTER
  // The key and the acceptance fields go straight into the key queue, which acts as the
  // input register for them. The payload waits here for the ring write.
  logic                 input_valid;
  logic [PAYLOAD_W-1:0] input_payload;
  logic                 input_epoch;
  logic                 input_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_payload <= lane_payload;
    input_epoch <= accept_epoch;
    input_held <= !mode_active;
  end

  assign accepted = input_valid;
  assign accepted_held = input_held;
  assign accepted_epoch = input_epoch;

  // KEY QUEUE
  logic [KEY_W-1:0]           queue_key [KEY_QUEUE_DEPTH];
  logic [KEY_QUEUE_DEPTH-1:0] queue_op;
  logic [KEY_QUEUE_DEPTH-1:0] queue_epoch;
  logic [KEY_QUEUE_DEPTH-1:0] queue_held;
  logic [QUEUE_INDEX_W:0]     queue_write_pointer;
  logic [QUEUE_INDEX_W:0]     queue_read_pointer;
  logic [QUEUE_INDEX_W-1:0]   queue_write_index;
  logic [QUEUE_INDEX_W-1:0]   queue_read_index;

  assign queue_write_index = queue_write_pointer[QUEUE_INDEX_W-1:0];
  assign queue_read_index = queue_read_pointer[QUEUE_INDEX_W-1:0];

  for (genvar entry = 0; entry < KEY_QUEUE_DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [KEY_W-1:0] key;
    logic             op;
    logic             epoch;
    logic             held;

    sja_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_valid && (queue_write_index == QUEUE_INDEX_W'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key <= lane_key;
      op <= (mode == MODE_BUILD);
      epoch <= accept_epoch;
      held <= !mode_active;
    end

    assign queue_key[entry] = key;
    assign queue_op[entry] = op;
    assign queue_epoch[entry] = epoch;
    assign queue_held[entry] = held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
    end else begin
      if (lane_valid) begin
        queue_write_pointer <= queue_write_pointer + 1;
      end
      if (issue) begin
        queue_read_pointer <= queue_read_pointer + 1;
      end
    end
  end

  // ISSUE CANDIDATE
  logic candidate_valid;
  logic stored_op;
  logic stored_epoch;
  logic epoch_open;
  logic [TAG_W-1:0] issue_pointer;

  assign candidate_valid = (queue_write_pointer != queue_read_pointer);
  assign candidate_key = queue_key[queue_read_index];
  assign stored_op = queue_op[queue_read_index];
  assign stored_epoch = queue_epoch[queue_read_index];
  assign candidate_held = queue_held[queue_read_index];

  // A row held since IDLE takes the operation and epoch in force when it issues.
  assign epoch_open = candidate_held ? (mode_active && !command_pending) : (stored_epoch == issue_epoch);
  assign candidate_op = candidate_held ? (mode == MODE_BUILD) : stored_op;
  assign candidate_epoch = candidate_held ? issue_epoch : stored_epoch;
  assign candidate_ready = candidate_valid && epoch_open;
  assign candidate_tag = issue_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pointer <= '0;
    end else if (issue) begin
      issue_pointer <= issue_pointer + 1;
    end
  end

  // LANE CREDITS
  logic [QUEUE_COUNT_W-1:0] queue_free;
  logic [RING_COUNT_W-1:0]  ring_free;
  logic                     credit_grant;
  logic                     retire;

  assign credit_grant = mode_active && (queue_free != 0) && (ring_free != 0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_credit <= 1'b0;
      queue_free <= QUEUE_COUNT_W'(KEY_QUEUE_DEPTH);
      ring_free <= RING_COUNT_W'(RING_DEPTH);
    end else begin
      lane_credit <= credit_grant;
      queue_free <= queue_free - QUEUE_COUNT_W'(credit_grant) + QUEUE_COUNT_W'(issue);
      ring_free <= ring_free - RING_COUNT_W'(credit_grant) + RING_COUNT_W'(retire);
    end
  end

  // PAYLOAD RING
  logic [TAG_W:0]     write_pointer;
  logic [TAG_W:0]     head_pointer;
  logic [TAG_W:0]     head_next;
  logic [TAG_W-1:0]   write_index;
  logic [TAG_W-1:0]   head_index;
  logic [TAG_W-1:0]   following_index;
  logic [TAG_W-1:0]   head_next_index;
  logic               ring_occupied;

  assign write_index = write_pointer[TAG_W-1:0];
  assign head_index = head_pointer[TAG_W-1:0];
  assign following_index = head_index + 1;
  assign head_next_index = retire ? following_index : head_index;
  assign ring_occupied = (write_pointer != head_pointer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (input_valid) begin
      write_pointer <= write_pointer + 1;
    end
  end

  // The read port follows the next head, so the head's payload is at the ring output when it retires.
  sja_rf_32x46 u_ring (
    .clk           (clk),
    .read_enable   (ring_occupied),
    .read_address  (head_next_index),
    .read_data     (survivor_payload),
    .write_enable  (input_valid),
    .write_address (write_index),
    .write_data    (input_payload)
  );

  // ROW ATTRIBUTES
  // Rows of one epoch share one operation, and no row issues until the rows of the previous
  // epoch have retired, so every row in flight has the operation of the last one issued.
  logic       flight_op;
  logic [1:0] slot_port [RING_DEPTH];

  always_ff @(posedge clk) begin
    if (issued) begin
      flight_op <= issued_op;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      slot_port[write_index] <= input_payload[VALUE_W +: 2];
    end
  end

  // RESPONSE REGISTERS
  logic [RESPONSES-1:0] captured_valid;
  logic [TAG_W-1:0]     captured_tag [RESPONSES];
  logic [RESPONSES-1:0] captured_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured_valid <= '0;
    end else begin
      captured_valid <= response_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int response = 0; response < RESPONSES; response++) begin
      captured_tag[response] <= response_tag[TAG_W*response +: TAG_W];
    end
    captured_hit <= response_hit;
  end

  // SCOREBOARD
  logic [SECTIONS-1:0]   slot_done [RING_DEPTH];
  logic [RING_DEPTH-1:0] slot_miss;
  logic [SECTIONS-1:0]   slot_done_next [RING_DEPTH];
  logic [RING_DEPTH-1:0] slot_miss_next;
  logic [RING_DEPTH-1:0] slot_complete_next;

  always_comb begin
    for (int slot = 0; slot < RING_DEPTH; slot++) begin
      slot_done_next[slot] = slot_done[slot];
      slot_miss_next[slot] = slot_miss[slot];
      for (int response = 0; response < RESPONSES; response++) begin
        if (captured_valid[response] && (captured_tag[response] == TAG_W'(slot))) begin
          slot_done_next[slot][response / 2] = 1'b1;
          if (!captured_hit[response]) begin
            slot_miss_next[slot] = 1'b1;
          end
        end
      end
      slot_complete_next[slot] = &slot_done_next[slot];
    end
  end

  // Responses of a slot all arrive before it retires, so the clear never meets a set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < RING_DEPTH; slot++) begin
        slot_done[slot] <= '0;
      end
      slot_miss <= '0;
    end else begin
      for (int slot = 0; slot < RING_DEPTH; slot++) begin
        if (retire && (head_index == TAG_W'(slot))) begin
          slot_done[slot] <= '0;
          slot_miss[slot] <= 1'b0;
        end else begin
          slot_done[slot] <= slot_done_next[slot];
          slot_miss[slot] <= slot_miss_next[slot];
        end
      end
    end
  end

  // IN-ORDER RETIREMENT
  logic             head_complete;
  logic             head_miss;
  logic             head_survives;
  logic [1:0]       head_port;

  assign head_survives = !head_miss && (flight_op == OP_PROBE);
  assign retire = head_complete && (!head_survives || survivor_grant);
  assign head_next = head_pointer + (TAG_W + 1)'(retire);
  assign survivor_request = head_complete && head_survives;
  assign survivor_port = head_port;

  // The state of the head and of the row after it are looked up in parallel and chosen by
  // the late retire decision, so that retirement starts from registers in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer <= '0;
      head_complete <= 1'b0;
    end else begin
      head_pointer <= head_next;
      head_complete <= retire ? slot_complete_next[following_index] : slot_complete_next[head_index];
    end
  end

  always_ff @(posedge clk) begin
    head_miss <= retire ? slot_miss_next[following_index] : slot_miss_next[head_index];
    head_port <= retire ? slot_port[following_index] : slot_port[head_index];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired <= 1'b0;
    end else begin
      retired <= retire;
    end
  end

  always_ff @(posedge clk) begin
    retired_survivor <= head_survives;
  end

endmodule
