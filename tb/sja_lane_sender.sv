module sja_lane_sender
  import sja_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic         resetting,         // the next edge comes before the core leaves reset
  input  logic         credit_forbidden,  // reset or IDLE in force
  input  logic [7:0]   lane_credit,
  output logic [7:0]   lane_valid,
  output logic [255:0] lane_key,
  output logic [367:0] lane_payload
);

  lane_row_t     pending [LANES][$];
  accepted_row_t accepted [$];
  int            credits [LANES];
  bit            hold [LANES];
  int unsigned   idle_percent [LANES];
  logic [31:0]   random_state = 32'h1234_5678;

  longint        accepted_since_reset = 0;
  longint        credits_seen = 0;

  // Credit pulses in order, for the fairness check
  bit            log_grants = 1'b0;
  int            grant_lanes [$];
  longint        grant_cycles [$];

  initial begin
    lane_valid = '0;
    lane_key = '0;
    lane_payload = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      credits[lane] = 0;
      hold[lane] = 1'b0;
      idle_percent[lane] = 0;
    end
  end

  // CONTROL
  function automatic void push(int lane, logic [31:0] key, logic [13:0] group, logic [31:0] value,
                               logic survive, int unsigned gap = 0);
    lane_row_t row;
    row.gap = gap;
    row.key = key;
    row.group = group;
    row.value = value;
    row.survive = survive;
    pending[lane].push_back(row);
  endfunction

  function automatic int pending_rows();
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) total += pending[lane].size();
    return total;
  endfunction

  function automatic void drop_pending();
    for (int lane = 0; lane < LANES; lane++) pending[lane].delete();
  endfunction

  function automatic void set_hold(bit value);
    for (int lane = 0; lane < LANES; lane++) hold[lane] = value;
  endfunction

  function automatic void set_idle_percent(int unsigned percent);
    for (int lane = 0; lane < LANES; lane++) idle_percent[lane] = percent;
  endfunction

  function automatic bit credits_full();
    for (int lane = 0; lane < LANES; lane++)
      if (credits[lane] != LANE_CREDITS) return 1'b0;
    return 1'b1;
  endfunction

  function automatic longint accepted_by(longint last_cycle);
    longint total;
    total = 0;
    for (int position = accepted.size() - 1; position >= 0; position--)
      if (accepted[position].cycle <= last_cycle) begin
        total = longint'(position) + 1;
        break;
      end
    return total;
  endfunction

  // RESET
  // The counts are cleared as rst_n falls, because a pulse shorter than a period may fall
  // between two clock edges and never be sampled.
  always @(negedge rst_n) begin
    for (int lane = 0; lane < LANES; lane++) credits[lane] = 0;
    accepted_since_reset = 0;
  end

  // LANES
  // Rows and credits are handled at the falling edge: a row driven here is taken at the next
  // rising edge, and a pulse seen here is counted only after this cycle's row was chosen.
  // Nothing is sent or counted until the core has left reset.
  always @(negedge clk) begin
    logic [7:0]   valid;
    logic [255:0] keys;
    logic [367:0] payloads;
    valid = '0;
    keys = lane_key;
    payloads = lane_payload;

    if (!resetting) begin
      for (int lane = 0; lane < LANES; lane++) begin
        bit send;
        send = 1'b0;
        if (!hold[lane] && pending[lane].size() != 0 && credits[lane] > 0) begin
          if (pending[lane][0].gap != 0) begin
            pending[lane][0].gap = pending[lane][0].gap - 1;
          end else if (idle_percent[lane] != 0) begin
            random_state = xorshift(random_state);
            send = (random_state % 100) >= idle_percent[lane];
          end else begin
            send = 1'b1;
          end
        end

        if (send) begin
          lane_row_t     row;
          accepted_row_t entry;
          row = pending[lane].pop_front();
          valid[lane] = 1'b1;
          keys[32*lane +: 32] = row.key;
          payloads[46*lane +: 46] = {row.group, row.value};
          credits[lane]--;
          entry.cycle = cycle;
          entry.lane = 3'(lane);
          entry.key = row.key;
          entry.group = row.group;
          entry.value = row.value;
          entry.survive = row.survive;
          accepted.push_back(entry);
          accepted_since_reset++;
        end else begin
          random_state = xorshift(random_state);
          keys[32*lane +: 32] = random_state;
          payloads[46*lane +: 46] = {random_state[13:0], ~random_state};
        end
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_credit[lane] === 1'b1) begin
          credits[lane]++;
          credits_seen++;
          if (log_grants) begin
            grant_lanes.push_back(lane);
            grant_cycles.push_back(cycle);
          end
          if (credits[lane] > LANE_CREDITS)
            fail($sformatf("lane %0d holds %0d credits, more than its %0d key-queue entries",
                           lane, credits[lane], LANE_CREDITS));
        end
      end
    end

    if (credit_forbidden && lane_credit !== 8'h00)
      fail($sformatf("lane_credit %b while the core is in reset or IDLE", lane_credit));

    lane_valid <= valid;
    lane_key <= keys;
    lane_payload <= payloads;
  end

endmodule
