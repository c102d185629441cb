module sja_result_monitor
  import sja_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic         armed,             // outputs are judged once reset has acted
  input  logic         resetting,         // the next edge comes before the core leaves reset
  input  logic         res_valid,
  input  logic [127:0] res_data,
  output logic         res_ready
);

  // READY PATTERNS
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_TOGGLE = 3;
  localparam int READY_BURSTS = 4;

  int          ready_mode = READY_ALWAYS;
  int unsigned ready_percent = 50;
  logic [31:0] random_state = 32'h9e37_79b9;
  int          burst_left = 0;
  bit          burst_on = 1'b1;
  bit          ready_from_release = 1'b0; // res_ready rises with rst_n
  logic        ready_register;

  // Totals since the last marker, and those that the last marker closed
  longint unsigned open_count [int];
  longint unsigned open_sum [int];
  longint unsigned closed_count [int];
  longint unsigned closed_sum [int];

  int          markers = 0;
  longint      records_since_reset = 0;
  longint      evictions = 0;
  int          records_before_marker = 0;
  int          closed_records = 0;
  int          last_drain_slot [4] = '{-1, -1, -1, -1};  // per aggregation bank, since the last marker

  bit          keep_log = 1'b0;
  record_t     log [$];

  bit           waiting = 1'b0;
  logic [127:0] held_data = '0;
  bit           was_valid = 1'b0;
  longint       valid_since = 0;

  initial ready_register = 1'b0;

  assign res_ready = ready_register || (ready_from_release && rst_n);

  function automatic void set_ready(int mode, int unsigned percent = 50);
    ready_mode = mode;
    ready_percent = percent;
  endfunction

  function automatic void forget();
    open_count.delete();
    open_sum.delete();
    closed_count.delete();
    closed_sum.delete();
    records_before_marker = 0;
    closed_records = 0;
    last_drain_slot = '{-1, -1, -1, -1};
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_LOW: return 1'b0;
      READY_TOGGLE: return !ready_register;
      READY_RANDOM: begin
        random_state = xorshift(random_state);
        return (random_state % 100) < ready_percent;
      end
      default: begin
        if (burst_left == 0) begin
          random_state = xorshift(random_state);
          burst_on = !burst_on;
          burst_left = 1 + int'(random_state % 40);
        end
        burst_left--;
        return burst_on;
      end
    endcase
  endfunction

  // RECORDS
  function automatic void take(logic [127:0] record);
    logic [1:0]  kind;
    int          group;
    record_t     entry;
    kind = record_kind(record);
    group = int'(record_group(record));
    records_since_reset++;
    if (keep_log) begin
      entry.first_cycle = valid_since;
      entry.cycle = cycle;
      entry.data = record;
      log.push_back(entry);
    end

    if (record[17:2] != 16'd0)
      fail($sformatf("record %h has reserved bits [17:2] set", record));

    case (kind)
      KIND_EVICT, KIND_DRAIN: begin
        if (kind == KIND_EVICT) evictions++;

        // A flush empties each bank's slots in slot order
        if (kind == KIND_DRAIN) begin
          int bank;
          int slot;
          bank = group % 4;
          slot = (group / 4) % 128;
          if (slot <= last_drain_slot[bank])
            fail($sformatf("drain record of group %h (bank %0d slot %0d) after slot %0d of the same flush",
                           group, bank, slot, last_drain_slot[bank]));
          last_drain_slot[bank] = slot;
        end
        if (record_count(record) == 0)
          fail($sformatf("record %h of group %h has a zero count", record, group));
        if (!open_count.exists(group)) begin
          open_count[group] = 0;
          open_sum[group] = 0;
        end
        open_count[group] += longint'(record_count(record));
        open_sum[group] += record_sum(record);
        records_before_marker++;
      end
      KIND_MARKER: begin
        if (record[127:2] != '0) fail($sformatf("end marker %h carries data", record));
        closed_count = open_count;
        closed_sum = open_sum;
        closed_records = records_before_marker;
        open_count.delete();
        open_sum.delete();
        records_before_marker = 0;
        last_drain_slot = '{-1, -1, -1, -1};
        markers++;
      end
      default: fail($sformatf("record %h has kind 0", record));
    endcase
  endfunction

  // HANDSHAKE
  // res_ready is driven at the falling edge, so a record is taken at the next rising edge
  // when res_valid is high now and the new res_ready is high. No record is taken until the
  // core has left reset, though the first edge after rst_n falls may still show one.
  always @(negedge clk) begin
    bit ready;
    ready = next_ready();

    if (resetting) begin
      open_count.delete();
      open_sum.delete();
      records_since_reset = 0;
      records_before_marker = 0;
      last_drain_slot = '{-1, -1, -1, -1};
      waiting = 1'b0;
      was_valid = 1'b0;
      if (!rst_n && armed && res_valid !== 1'b0) fail("res_valid is high while the core is in reset");
    end else if (armed) begin
      if (res_valid !== 1'b0 && res_valid !== 1'b1) fail("res_valid is unknown");
      if (waiting) begin
        if (res_valid !== 1'b1) fail("res_valid fell before its record was taken");
        else if (res_data !== held_data)
          fail($sformatf("res_data changed from %h to %h while the record waited", held_data, res_data));
      end
      if (res_valid === 1'b1 && !was_valid) valid_since = cycle;
      if (res_valid === 1'b1 && (ready || ready_from_release)) begin
        take(res_data);
        was_valid = 1'b0;
      end else begin
        was_valid = res_valid === 1'b1;
      end
      waiting = res_valid === 1'b1 && !(ready || ready_from_release);
      held_data = res_data;
    end

    ready_register <= ready;
  end

endmodule
