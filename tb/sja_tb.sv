module sja_tb;
  import sja_tb_pkg::*;

  // CLOCKS AND RESETS
  real    period_ns = 1.0;
  real    ring_period_ns = 10.0;
  real    ring_phase_ns = 3.37;
  logic   clk = 1'b0;
  logic   ring_clk = 1'b0;
  logic   rst_n = 1'b0;
  logic   ring_rst_n = 1'b0;
  longint cycle = 0;

  initial begin
    $timeformat(-9, 1, " ns", 1);
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0 * 1ns) clk = !clk;
  end

  // The ring clock starts at a fractional offset that +seed moves, so its edges never meet
  // the core clock's.
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) ring_phase_ns += 0.61 * (seed % 7);
    #(ring_phase_ns * 1ns);
    forever #(ring_period_ns / 2.0 * 1ns) ring_clk = !ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Outputs are judged only once a reset has had 16 edges to reach every register, because
  // the core registers reset synchronously behind the synchronizer and the partitions' own
  // reset registers.
  localparam int RESET_EDGES = 16;
  int   reset_edges = 0;
  bit   armed_once = 1'b0;
  logic reset_settled;
  logic armed;

  always @(posedge clk) begin
    if (!rst_n) reset_edges <= reset_edges + 1;
    else reset_edges <= 0;
    if (!rst_n && reset_edges >= RESET_EDGES) armed_once <= 1'b1;
  end

  assign reset_settled = !rst_n && reset_edges >= RESET_EDGES;
  assign armed = armed_once && (rst_n || reset_settled);

  // DESIGN UNDER TEST
  logic [7:0]   lane_valid;
  logic [255:0] lane_key;
  logic [367:0] lane_payload;
  logic [7:0]   lane_credit;
  logic         res_valid;
  logic [127:0] res_data;
  logic         res_ready;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;

  sja_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .lane_valid     (lane_valid),
    .lane_key       (lane_key),
    .lane_payload   (lane_payload),
    .lane_credit    (lane_credit),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // RESET WINDOW
  // The core leaves reset at the sixth rising edge after rst_n rises. lane_credit and
  // res_valid must be low at every edge from the second after rst_n falls up to that one,
  // and the first may still show the value from before. Edges are counted from the pin's
  // own transitions, so a pulse that falls between two edges is counted too. The outputs are
  // read at the falling edge for the rising edge that follows it.
  localparam int RELEASE_EDGES = 6;
  int           edges_after_fall = 0;      // rising edges since rst_n last fell
  int           edges_after_rise = 0;      // since it last rose, zero while it is low
  int           held_edges = 0;
  logic         resetting;
  logic         outputs_held;
  logic         valid_in_window = 1'b0;
  logic         valid_seen;
  logic [127:0] record_in_window;
  string        window_edge;

  always @(negedge rst_n) begin
    edges_after_fall = 0;
    edges_after_rise = 0;
  end

  always @(posedge rst_n) edges_after_rise = 0;

  always @(posedge clk) begin
    edges_after_fall <= edges_after_fall + 1;
    if (rst_n) edges_after_rise <= edges_after_rise + 1;
  end

  assign resetting = !rst_n || edges_after_rise < RELEASE_EDGES;
  assign outputs_held = resetting && edges_after_fall >= 1;

  function automatic string reset_edge_text();
    if (!rst_n) return $sformatf("edge %0d after rst_n fell, with rst_n low", edges_after_fall + 1);
    return $sformatf("edge %0d after rst_n fell and %0d after it rose", edges_after_fall + 1, edges_after_rise + 1);
  endfunction

  always @(negedge clk) begin
    valid_in_window = 1'b0;
    if (armed_once && outputs_held) begin
      held_edges++;
      if (lane_credit !== 8'h00) fail($sformatf("lane_credit %b at %s", lane_credit, reset_edge_text()));
      if (res_valid !== 1'b0) begin
        valid_in_window = 1'b1;
        valid_seen = res_valid;
        record_in_window = res_data;
        window_edge = reset_edge_text();
      end
    end
  end

  // res_ready comes from the bench, so whether the record is taken is read at the edge itself
  always @(posedge clk) begin
    if (valid_in_window)
      fail($sformatf("res_valid %b at %s%s", valid_seen, window_edge,
                     res_ready === 1'b1 ? $sformatf(", and record %h is taken there", record_in_window) : ""));
  end

  // AGENTS
  bit   idle_known = 1'b1;                 // IDLE is in force, so no credit may come
  logic credit_forbidden;

  // The first edge after rst_n falls may still show a credit from before
  assign credit_forbidden = armed && edges_after_fall != 0 && (rst_n ? idle_known : reset_settled);

  sja_tb_model model = new();

  sja_lane_sender sender (
    .clk              (clk),
    .rst_n            (rst_n),
    .cycle            (cycle),
    .resetting        (resetting),
    .credit_forbidden (credit_forbidden),
    .lane_credit      (lane_credit),
    .lane_valid       (lane_valid),
    .lane_key         (lane_key),
    .lane_payload     (lane_payload)
  );

  sja_result_monitor monitor (
    .clk       (clk),
    .rst_n     (rst_n),
    .cycle     (cycle),
    .armed     (armed),
    .resetting (resetting),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (res_ready)
  );

  sja_ring_master ring (
    .ring_clk       (ring_clk),
    .cycle          (cycle),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // RUN STATE
  string       test_name = "workload";
  string       case_folder = "tests/cases";
  logic [31:0] random_state = 32'h2545_f491;
  logic [1:0]  mode_now = MODE_IDLE;
  int          interval_start = 0;         // first accepted row not yet closed by a marker
  int          reset_base = 0;             // first accepted row since the last core reset
  longint      watchdog_cycles = 400000;
  longint      core_release_cycle = 0;     // cycle in which rst_n last rose

  longint unsigned expect_count [int];
  longint unsigned expect_sum [int];

  function automatic logic [31:0] random_word();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic logic [31:0] steered_key(logic [2:0] bank);
    logic [31:0] word;
    word = random_word();
    return {bank, word[28:0]};
  endfunction

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle));
      report();
    end
  end

  function automatic void report();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("run %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $fatal(1, "run %s failed", test_name);
    end
  endfunction

  task automatic give_up(string message);
    fail(message);
    report();
  endtask

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sent(int limit = 100000);
    int waited;
    waited = 0;
    while (sender.pending_rows() != 0) begin
      @(negedge clk);
      if (++waited == limit) give_up($sformatf("%0d rows still unsent after %0d cycles",
                                               sender.pending_rows(), limit));
    end
  endtask

  task automatic wait_credits_full(int limit = 2000);
    int waited;
    waited = 0;
    while (!sender.credits_full()) begin
      @(negedge clk);
      if (++waited == limit) begin
        fail($sformatf("credits of lanes 0-7 are %0d %0d %0d %0d %0d %0d %0d %0d, not %0d each, after %0d cycles",
                       sender.credits[0], sender.credits[1], sender.credits[2], sender.credits[3],
                       sender.credits[4], sender.credits[5], sender.credits[6], sender.credits[7],
                       LANE_CREDITS, limit));
        return;
      end
    end
  endtask

  // REGISTERS
  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    logic [1:0] result;
    ring.read_core(address, value, result);
    if (result != OUTCOME_DONE)
      fail($sformatf("read of %h ended with outcome %0d", address, result));
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] value);
    logic [1:0] result;
    ring.write_core(address, value, result);
    if (result != OUTCOME_DONE)
      fail($sformatf("write of %h to %h ended with outcome %0d", value, address, result));
  endtask

  task automatic wait_status(int status_bit, bit level, int limit = 400);
    logic [31:0] status;
    int          tries;
    tries = 0;
    do begin
      read_register(REG_STATUS, status);
      tries++;
    end while (status[status_bit] != level && tries < limit);
    if (status[status_bit] != level)
      give_up($sformatf("STATUS bit %0d did not become %0d (STATUS %h)", status_bit, level, status));
  endtask

  task automatic wait_drained();
    logic [31:0] status;
    int          tries;
    tries = 0;
    do begin
      read_register(REG_STATUS, status);
      tries++;
    end while ((!status[STATUS_DRAINED] || status[STATUS_PENDING]) && tries < 400);
    if (!status[STATUS_DRAINED] || status[STATUS_PENDING])
      give_up($sformatf("unit not drained (STATUS %h)", status));
  endtask

  task automatic set_mode(logic [1:0] mode);
    logic [1:0] result;
    wait_status(STATUS_PENDING, 1'b0);
    if (mode != MODE_IDLE) idle_known = 1'b0;
    ring.write_core(REG_MODE, 32'(mode), result);
    if (result != OUTCOME_DONE) begin
      fail($sformatf("mode %0d write ended with outcome %0d", mode, result));
      return;
    end
    mode_now = mode;
    if (mode == MODE_IDLE) idle_known = 1'b1;
  endtask

  task automatic write_seeds();
    logic [1:0] status;
    logic [1:0] result;
    for (int section = 0; section < SECTIONS; section++)
      for (int row = 0; row < SEED_ROWS; row++) begin
        ring.write(seed_address(section, row), 32'(model.seeds[section][row]), status);
        if (status != RING_DONE) fail($sformatf("seed write %0d/%0d answered status %0d", section, row, status));
      end
    ring.outcome(result);
    if (result != OUTCOME_DONE) fail($sformatf("last seed write ended with outcome %0d", result));
  endtask

  // RESETS
  // The node learns of the core's reset through a synchronizer, so core accesses may still be
  // answered with error for a few ring cycles after the core has left reset.
  task automatic wait_core_ready();
    logic [31:0] value;
    logic [1:0]  status;
    int          tries;
    tries = 0;
    do begin
      ring.read(REG_STATUS, value, status);
      tries++;
    end while (status == RING_ERROR && tries < 20);
    if (status != RING_DONE) give_up($sformatf("core accesses still answer status %0d after reset", status));
    wait_status(STATUS_AGG_READY, 1'b1);
  endtask

  task automatic after_core_reset();
    mode_now = MODE_IDLE;
    idle_known = 1'b1;
    interval_start = sender.accepted.size();
    reset_base = sender.accepted.size();
    monitor.forget();
  endtask

  task automatic start_unit();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    idle_known = 1'b1;
    wait_cycles(24);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_cycles(5);
    rst_n = 1'b1;
    after_core_reset();
    ring.idle_cycles(2);
    wait_core_ready();

    // The filter's power-up contents are unknown and a core reset keeps them
    write_register(REG_COMMAND, COMMAND_CLEAR);
    model.clear_filter();
    wait_status(STATUS_PENDING, 1'b0);
  endtask

  // The core reset is asserted away from the clock edges, as a pin would be.
  task automatic core_reset(int hold_cycles);
    @(negedge clk);
    #(period_ns * 0.3 * 1ns);
    rst_n = 1'b0;
    idle_known = 1'b1;
    mode_now = MODE_IDLE;
    sender.drop_pending();
    wait_cycles(hold_cycles);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    after_core_reset();
  endtask

  // ROWS
  function automatic void send_probe(int lane, logic [31:0] key, logic [13:0] group,
                                     logic [31:0] value, int unsigned gap = 0);
    sender.push(lane, key, group, value, model.probe(key), gap);
  endfunction

  function automatic void send_build(int lane, logic [31:0] key, int unsigned gap = 0);
    logic [31:0] word;
    word = random_word();
    model.build(key);
    sender.push(lane, key, word[13:0], ~word, 1'b0, gap);
  endfunction

  // TOTALS
  function automatic void expect_clear();
    expect_count.delete();
    expect_sum.delete();
  endfunction

  function automatic void expect_row(accepted_row_t row);
    int group;
    if (!row.survive) return;
    group = int'(row.group);
    if (!expect_count.exists(group)) begin
      expect_count[group] = 0;
      expect_sum[group] = 0;
    end
    expect_count[group] += 1;
    expect_sum[group] += longint'(row.value);
  endfunction

  function automatic int totals_mismatches(bit show);
    int mismatches;
    mismatches = 0;
    foreach (expect_count[group]) begin
      if (!monitor.closed_count.exists(group)) begin
        mismatches++;
        if (show && mismatches <= 6)
          $display("  group %h expected count %0d sum %0d, no record", group, expect_count[group], expect_sum[group]);
      end else if (monitor.closed_count[group] != expect_count[group] || monitor.closed_sum[group] != expect_sum[group]) begin
        mismatches++;
        if (show && mismatches <= 6)
          $display("  group %h expected count %0d sum %0d, records give %0d and %0d", group,
                   expect_count[group], expect_sum[group], monitor.closed_count[group], monitor.closed_sum[group]);
      end
    end
    foreach (monitor.closed_count[group]) begin
      if (!expect_count.exists(group)) begin
        mismatches++;
        if (show && mismatches <= 6)
          $display("  group %h has records (count %0d sum %0d) but no expected survivor", group,
                   monitor.closed_count[group], monitor.closed_sum[group]);
      end
    end
    return mismatches;
  endfunction

  // Compares the totals closed by the last marker with the survivors accepted since the last
  // one. Rows accepted between window_low and window_high may fall on either side of the
  // command, so every split at a cycle boundary inside the window is tried.
  function automatic void close_interval(string label, longint window_low, longint window_high);
    int first;
    int low_index;
    int high_index;
    int matched;
    first = interval_start;
    low_index = first;
    while (low_index < sender.accepted.size() && sender.accepted[low_index].cycle < window_low) low_index++;
    high_index = low_index;
    while (high_index < sender.accepted.size() && sender.accepted[high_index].cycle <= window_high) high_index++;

    expect_clear();
    for (int position = first; position < low_index; position++) expect_row(sender.accepted[position]);
    matched = -1;
    for (int position = low_index; position <= high_index; position++) begin
      if (position == low_index || position == high_index ||
          sender.accepted[position].cycle != sender.accepted[position - 1].cycle) begin
        if (totals_mismatches(1'b0) == 0) begin
          matched = position;
          break;
        end
      end
      if (position < high_index) expect_row(sender.accepted[position]);
    end

    if (matched < 0) begin
      fail($sformatf("%s: totals at the marker differ from the %0d rows accepted before it (%0d groups expected, %0d in %0d records)",
                     label, high_index - first, expect_count.num(), monitor.closed_count.num(), monitor.closed_records));
      void'(totals_mismatches(1'b1));
      interval_start = high_index;
    end else begin
      $display("%s: %0d groups in %0d records match %0d accepted rows%s", label, expect_count.num(),
               monitor.closed_records, matched - first,
               high_index > low_index ? $sformatf(" (%0d of %0d rows inside the command window before it)",
                                                  matched - low_index, high_index - low_index) : "");
      interval_start = matched;
    end
  endfunction

  // FLUSH and the check of its totals. The window is the span in which the command can land.
  task automatic flush_and_check(string label, int limit = 40000);
    logic [1:0] status;
    logic [1:0] result;
    longint     window_low;
    longint     window_high;
    int         markers_before;
    int         waited;
    wait_status(STATUS_PENDING, 1'b0);
    markers_before = monitor.markers;
    ring.write(REG_COMMAND, COMMAND_FLUSH, status);
    window_low = ring.last_frame_cycle;
    if (status != RING_DONE) begin
      fail($sformatf("%s: FLUSH write answered status %0d", label, status));
      return;
    end
    ring.outcome(result);
    window_high = cycle;
    if (result != OUTCOME_DONE) fail($sformatf("%s: FLUSH ended with outcome %0d", label, result));
    waited = 0;
    while (monitor.markers == markers_before) begin
      @(negedge clk);
      if (++waited == limit) give_up($sformatf("%s: no end marker %0d cycles after FLUSH", label, limit));
    end
    close_interval(label, window_low, window_high);
  endtask

  // END OF RUN
  // Every run ends drained in BUILD or PROBE, with all credits back, a last FLUSH whose
  // totals must match, and counters that agree with the rows and records seen at the pins.
  task automatic finish_run();
    logic [31:0] rows_in;
    logic [31:0] rows_out;
    logic [31:0] survivors;
    logic [31:0] records;
    longint      expected_survivors;
    wait_sent();
    if (mode_now == MODE_IDLE) fail("run ended in IDLE, so held rows could not be checked");
    wait_drained();
    wait_credits_full();
    wait_cycles(64);
    if (!sender.credits_full()) fail("credits did not stay at their full count");

    monitor.set_ready(0);
    flush_and_check("final FLUSH");
    wait_drained();

    expected_survivors = 0;
    for (int position = reset_base; position < sender.accepted.size(); position++)
      if (sender.accepted[position].survive) expected_survivors++;
    read_register(REG_ROWS_IN, rows_in);
    read_register(REG_ROWS_OUT, rows_out);
    read_register(REG_SURVIVORS, survivors);
    read_register(REG_RECORDS, records);
    $display("counters: ROWS_IN %0d ROWS_OUT %0d SURVIVORS %0d RECORDS %0d", rows_in, rows_out, survivors, records);
    if (rows_in != rows_out) fail($sformatf("ROWS_IN %0d differs from ROWS_OUT %0d after a drain", rows_in, rows_out));
    if (rows_in != 32'(sender.accepted_since_reset))
      fail($sformatf("ROWS_IN %0d, but %0d rows were sent on credits", rows_in, sender.accepted_since_reset));
    if (survivors != 32'(expected_survivors))
      fail($sformatf("SURVIVORS %0d, expected %0d", survivors, expected_survivors));
    if (records != 32'(monitor.records_since_reset))
      fail($sformatf("RECORDS %0d, but %0d records were taken", records, monitor.records_since_reset));
    if (!sender.credits_full()) fail("credits are not at their full count at the end");
  endtask

  // CASE FILES
  // A case holds its seeds, build keys, probe rows and totals; line 0 of each list is its length.
  logic [16:0]  case_seeds [128];
  logic [31:0]  case_build [0:4096];
  logic [77:0]  case_probe [0:16384];
  logic [109:0] case_totals [0:16400];
  int           case_build_count = 0;
  int           case_probe_count = 0;
  int           case_group_count = 0;
  int           case_survivor_count = 0;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit load_case(string name);
    string base;
    base = {case_folder, "/", name};
    foreach (case_seeds[row]) case_seeds[row] = 'x;
    case_build[0] = 'x;
    case_probe[0] = 'x;
    case_totals[0] = 'x;
    case_totals[1] = 'x;
    if (!file_exists({base, "_seeds.hex"}) || !file_exists({base, "_build.hex"}) ||
        !file_exists({base, "_probe.hex"}) || !file_exists({base, "_totals.hex"})) begin
      fail($sformatf("case %s is missing from %s", name, case_folder));
      return 1'b0;
    end
    $readmemh({base, "_seeds.hex"}, case_seeds);
    $readmemh({base, "_build.hex"}, case_build);
    $readmemh({base, "_probe.hex"}, case_probe);
    $readmemh({base, "_totals.hex"}, case_totals);
    if ($isunknown(case_build[0]) || $isunknown(case_probe[0]) || $isunknown(case_totals[0]) ||
        $isunknown(case_totals[1]) || $isunknown(case_seeds[127])) begin
      fail($sformatf("case %s did not read completely", name));
      return 1'b0;
    end
    case_build_count = int'(case_build[0]);
    case_probe_count = int'(case_probe[0]);
    case_group_count = int'(case_totals[0]);
    case_survivor_count = int'(case_totals[1]);
    if (case_build_count > 4096 || case_probe_count > 16384 || case_group_count > 16384) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      return 1'b0;
    end
    for (int section = 0; section < SECTIONS; section++)
      for (int row = 0; row < SEED_ROWS; row++) model.set_seed(section, row, case_seeds[32 * section + row]);
    $display("case %s: %0d build keys, %0d probe rows, %0d groups, %0d survivors", name,
             case_build_count, case_probe_count, case_group_count, case_survivor_count);
    return 1'b1;
  endfunction

  // Compares the totals closed by the last marker with the case's own totals.
  function automatic void check_case_totals(string name);
    int mismatches;
    int group;
    mismatches = 0;
    if (monitor.closed_count.num() != case_group_count) begin
      fail($sformatf("case %s: records hold %0d groups, the case %0d", name, monitor.closed_count.num(), case_group_count));
      mismatches++;
    end
    for (int line = 2; line < case_group_count + 2; line++) begin
      logic [13:0] case_group;
      logic [31:0] case_count;
      logic [63:0] case_sum;
      {case_group, case_count, case_sum} = case_totals[line];
      group = int'(case_group);
      if (!monitor.closed_count.exists(group) || monitor.closed_count[group] != longint'(case_count) ||
          monitor.closed_sum[group] != case_sum) begin
        mismatches++;
        if (mismatches <= 6)
          fail($sformatf("case %s: group %h totals %0d and %0d, records give %0d and %0d", name, group,
                         case_count, case_sum, monitor.closed_count.exists(group) ? monitor.closed_count[group] : 0,
                         monitor.closed_sum.exists(group) ? monitor.closed_sum[group] : 0));
      end
    end
    if (mismatches == 0) $display("case %s: totals of %0d groups match the case file", name, case_group_count);
    else fail($sformatf("case %s: %0d mismatches against the case file", name, mismatches));
  endfunction

  task automatic build_case();
    set_mode(MODE_BUILD);
    for (int position = 0; position < case_build_count; position++)
      send_build(position % LANES, case_build[position + 1]);
    wait_sent();
  endtask

  function automatic void queue_case_probes(int first, int last);
    for (int position = first; position < last; position++) begin
      logic [31:0] key;
      logic [13:0] group;
      logic [31:0] value;
      {key, group, value} = case_probe[position + 1];
      send_probe(position % LANES, key, group, value);
    end
  endfunction

  function automatic void check_case_survivors(string name, int first);
    int survivors;
    survivors = 0;
    for (int position = first; position < first + case_probe_count; position++)
      if (sender.accepted[position].survive) survivors++;
    if (survivors != case_survivor_count)
      fail($sformatf("case %s: the bench's hash gives %0d survivors, the case %0d", name, survivors,
                     case_survivor_count));
  endfunction

  // RUN: WORKLOAD
  task automatic test_workload();
    longint first_cycle;
    longint last_cycle;
    int     probe_start;
    int     low_mark;
    int     high_mark;
    watchdog_cycles = 60000;
    if (!load_case("workload")) give_up("workload case not available");
    start_unit();
    write_seeds();
    build_case();
    set_mode(MODE_PROBE);
    probe_start = sender.accepted.size();
    queue_case_probes(0, case_probe_count);
    wait_sent();

    // Rate over the middle three quarters of the probe rows
    low_mark = probe_start + case_probe_count / 8;
    high_mark = probe_start + case_probe_count - case_probe_count / 8;
    first_cycle = sender.accepted[low_mark].cycle;
    last_cycle = sender.accepted[high_mark].cycle;
    $display("probe rows %0d to %0d accepted in cycles %0d to %0d", low_mark - probe_start,
             high_mark - probe_start, first_cycle, last_cycle);
    $display("FIGURE keys_per_cycle %0.2f", real'(high_mark - low_mark) / real'(last_cycle - first_cycle));

    check_case_survivors("workload", probe_start);
    flush_and_check("workload FLUSH");
    check_case_totals("workload");
    measure_survivor_latency(case_build[1]);
  endtask

  // Latency of a lone survivor that evicts another group's aggregate, measured at the ports
  // on an idle unit, less the aggregation's fixed eviction latency.
  task automatic measure_survivor_latency(logic [31:0] key);
    logic [13:0] first_group;
    logic [13:0] second_group;
    logic [31:0] first_value;
    longint      sent_cycle;
    int          waited;
    int          position;
    if (!model.probe(key)) begin
      fail("latency measurement: its key does not hit the filter");
      return;
    end
    monitor.set_ready(0);
    wait_drained();
    first_group = 14'h0125;
    second_group = first_group ^ 14'h0200;  // same bank and slot, another tag
    first_value = 32'h0000_1234;
    send_probe(1, key, first_group, first_value);
    wait_sent();
    wait_cycles(60);
    monitor.log.delete();
    monitor.keep_log = 1'b1;

    position = sender.accepted.size();
    send_probe(4, key, second_group, 32'h0000_0042);
    wait_sent();
    sent_cycle = sender.accepted[position].cycle;
    waited = 0;
    while (monitor.log.size() == 0 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    monitor.keep_log = 1'b0;
    if (monitor.log.size() == 0) begin
      fail("latency measurement: no eviction record came");
      return;
    end
    if (record_kind(monitor.log[0].data) != KIND_EVICT || record_group(monitor.log[0].data) != first_group ||
        record_count(monitor.log[0].data) != 1 || record_sum(monitor.log[0].data) != 64'(first_value))
      fail($sformatf("latency measurement: record %h is not the eviction of group %h", monitor.log[0].data, first_group));
    $display("lone survivor: lane_valid in cycle %0d, eviction record valid in cycle %0d",
             sent_cycle, monitor.log[0].first_cycle);
    $display("FIGURE survivor_latency_cycles %0d", monitor.log[0].first_cycle - sent_cycle - longint'(EVICT_LATENCY));
  endtask

  // RUN: DOUBLE GRANT
  // With the steerable seeds the key's top bits name the bank in every section. A build
  // granted to bank 1 blocks that bank for one cycle, so lane 2's bank 1 entry waits a cycle
  // and meets its bank 6 entry, and both halves grant lane 2 at once.
  task automatic test_double_grant();
    logic [31:0] low_keys [$];
    logic [31:0] high_keys [$];
    logic [31:0] keys [$];
    watchdog_cycles = 60000;
    model.steerable_seeds(random_word());
    start_unit();
    write_seeds();
    set_mode(MODE_BUILD);
    wait_credits_full();

    for (int trial = 0; trial < 6; trial++) begin
      logic [31:0] blocker;
      low_keys.push_back(steered_key(3'd1));
      high_keys.push_back(steered_key(trial % 2 == 0 ? 3'd6 : 3'd5));
      blocker = steered_key(3'd1);
      keys.push_back(low_keys[trial]);
      keys.push_back(high_keys[trial]);
      keys.push_back(blocker);
      sender.set_hold(1'b1);
      send_build(5, blocker);
      send_build(2, low_keys[trial], trial / 2);
      send_build(2, high_keys[trial]);
      sender.set_hold(1'b0);
      wait_sent();
      wait_drained();
      wait_credits_full();
    end

    // Probes: a rival lane on bank 1 in the cycle of lane 2's bank 1 entry, one rival per trial
    set_mode(MODE_PROBE);
    wait_credits_full();
    for (int rival = 0; rival < LANES; rival++) begin
      if (rival == 2) continue;
      sender.set_hold(1'b1);
      send_probe(rival, keys[2], 14'(16 + rival), random_word());
      send_probe(2, low_keys[rival % 6], 14'(32 + rival), random_word());
      send_probe(2, high_keys[rival % 6], 14'(48 + rival), random_word());
      sender.set_hold(1'b0);
      wait_sent();
      wait_drained();
      wait_credits_full();
    end

    // Every lane alternates between the two halves under load
    for (int lane = 0; lane < LANES; lane++)
      for (int row = 0; row < 48; row++)
        send_probe(lane, (row % 2 == 0) ? low_keys[(row + lane) % 6] : high_keys[(row + lane) % 6],
                   14'(row * 8 + lane), random_word());
    wait_sent();
    wait_drained();
    set_mode(MODE_BUILD);
    for (int lane = 0; lane < LANES; lane++)
      for (int row = 0; row < 48; row++) begin
        logic [31:0] key;
        key = steered_key((row % 2 == 0) ? 3'(row % 4) : 3'(4 + (row + lane) % 4));
        keys.push_back(key);
        send_build(lane, key);
      end
    wait_sent();
    set_mode(MODE_PROBE);
    for (int lane = 0; lane < LANES; lane++)
      for (int row = 0; row < 48; row++) send_probe(lane, keys[(row * 7 + lane * 3) % keys.size()], 14'(lane), random_word());
  endtask

  // RUN: EPOCHS
  task automatic test_epoch();
    logic [31:0] built [$];
    logic [31:0] held [$];
    logic [31:0] after_clear [$];
    logic [31:0] status;
    logic [1:0]  result;
    watchdog_cycles = 80000;
    model.steerable_seeds(random_word());
    start_unit();
    write_seeds();

    // BUILD to PROBE with builds of one hot bank still queued
    set_mode(MODE_BUILD);
    for (int lane = 0; lane < LANES; lane++)
      for (int row = 0; row < 40; row++) begin
        logic [31:0] key;
        key = steered_key(3'd0);
        built.push_back(key);
        send_build(lane, key);
      end
    wait_sent();
    idle_known = 1'b0;
    ring.write_core(REG_MODE, 32'(MODE_PROBE), result);
    if (result != OUTCOME_DONE) fail($sformatf("PROBE write ended with outcome %0d", result));
    mode_now = MODE_PROBE;
    for (int position = 0; position < built.size(); position++) begin
      send_probe((position / 40 + 3) % LANES, built[position], 14'(position % 97), random_word());
      if (!model.probe(built[position])) fail("bench model lost a built key");
    end
    read_register(REG_STATUS, status);
    if (!status[STATUS_PENDING])
      fail($sformatf("the PROBE command had already ended (STATUS %h), so no build was still queued", status));
    wait_sent();
    flush_and_check("probes behind queued builds");

    // Rows accepted in IDLE on credits granted before it take the next mode's operation
    wait_drained();
    wait_credits_full();
    set_mode(MODE_IDLE);
    for (int lane = 0; lane < LANES; lane++)
      for (int row = 0; row < 4; row++)
        send_probe(lane, built[lane * 40 + row], 14'(200 + lane), random_word());
    wait_sent();
    wait_cycles(40);
    read_register(REG_STATUS, status);
    if (!status[STATUS_DRAINED]) fail($sformatf("rows held in IDLE count against drained (STATUS %h)", status));
    begin
      logic [31:0] rows_in;
      logic [31:0] rows_out;
      read_register(REG_ROWS_IN, rows_in);
      read_register(REG_ROWS_OUT, rows_out);
      if (rows_in - rows_out != 32)
        fail($sformatf("with 32 rows held in IDLE, ROWS_IN %0d and ROWS_OUT %0d", rows_in, rows_out));
    end
    set_mode(MODE_PROBE);
    wait_drained();
    wait_credits_full();

    set_mode(MODE_IDLE);
    for (int lane = 0; lane < LANES; lane++)
      for (int row = 0; row < 6; row++) begin
        logic [31:0] key;
        key = steered_key(3'(lane));
        held.push_back(key);
        send_build(lane, key);
      end
    wait_sent();
    set_mode(MODE_BUILD);
    wait_drained();
    set_mode(MODE_PROBE);
    foreach (held[position]) send_probe(position % LANES, held[position], 14'(300 + position % 5), random_word());
    wait_sent();
    flush_and_check("rows held in IDLE");

    // CLEAR with builds of one hot bank still queued: none of them may set a bit after it
    wait_drained();
    set_mode(MODE_BUILD);
    begin
      logic [31:0] before_clear [$];
      for (int lane = 0; lane < LANES; lane++)
        for (int row = 0; row < 40; row++) begin
          logic [31:0] key;
          key = steered_key(3'd0);
          before_clear.push_back(key);
          send_build(lane, key);
        end
      wait_sent();
      ring.write_core(REG_COMMAND, COMMAND_CLEAR, result);
      if (result != OUTCOME_DONE) fail($sformatf("CLEAR ended with outcome %0d", result));
      model.clear_filter();
      for (int lane = 0; lane < LANES; lane++)
        for (int row = 0; row < 3; row++) begin
          logic [31:0] key;
          key = steered_key(3'd0);
          after_clear.push_back(key);
          send_build(lane, key);
        end
      read_register(REG_STATUS, status);
      if (!status[STATUS_PENDING])
        fail($sformatf("CLEAR had already ended (STATUS %h) while builds were queued before it", status));
      wait_sent();
      set_mode(MODE_PROBE);
      foreach (before_clear[position])
        send_probe(position % LANES, before_clear[position], 14'(400 + position % 11), random_word());
      foreach (after_clear[position])
        send_probe(position % LANES, after_clear[position], 14'(500 + position % 7), random_word());
      wait_sent();
      flush_and_check("probes across CLEAR");
    end

    // FLUSH under continuous traffic ends, because the rows after it wait for the marker
    for (int lane = 0; lane < LANES; lane++)
      for (int row = 0; row < 400; row++) begin
        logic [31:0] key;
        key = (row % 3 == 0) ? steered_key(3'(row % 8)) : after_clear[(row * 7 + lane) % after_clear.size()];
        send_probe(lane, key, 14'(row % 61), random_word());
      end
    wait_cycles(100);
    flush_and_check("FLUSH under traffic", 20000);
    if (sender.pending_rows() == 0) fail("traffic had ended before the FLUSH under traffic did");
  endtask

  // RUN: FLUSH
  task automatic test_flush();
    logic [1:0]  status;
    logic [1:0]  result;
    logic [31:0] keys [$];
    longint      header_cycle;
    longint      landing_delay;
    int          markers_before;
    watchdog_cycles = 100000;
    if (!load_case("directed")) give_up("directed case not available");
    start_unit();
    write_seeds();

    // The delay from a frame's header to the core, from the first credit after the mode write
    // that follows reset, when the sender holds none. The ring clock is ten core clocks, so
    // later frames see the same delay.
    idle_known = 1'b0;
    begin
      longint first_credit;
      first_credit = 0;
      fork
        ring.write(REG_MODE, 32'(MODE_BUILD), status);
        begin
          @(negedge clk iff lane_credit != 8'h00);
          first_credit = cycle;
        end
      join
      header_cycle = ring.last_frame_cycle;
      ring.outcome(result);
      if (status != RING_DONE || result != OUTCOME_DONE)
        fail($sformatf("BUILD write answered status %0d, outcome %0d", status, result));
      mode_now = MODE_BUILD;
      landing_delay = first_credit - 1 - header_cycle;
      $display("mode write: header in cycle %0d, first credit in cycle %0d", header_cycle, first_credit);
    end
    for (int position = 0; position < case_build_count; position++) begin
      keys.push_back(case_build[position + 1]);
      send_build(position % LANES, case_build[position + 1]);
    end
    wait_sent();
    set_mode(MODE_PROBE);
    wait_credits_full();

    // The directed case, with its last rows (one survivor per lane where the case has them)
    // sent in the cycle before FLUSH lands, while the rest of the case is still in flight.
    begin
      int     case_first;
      int     last_rows [$];
      int     other_rows [$];
      longint flush_header;
      int     frames_before;
      for (int position = 0; position < case_probe_count; position++) begin
        logic [31:0] key;
        logic [13:0] group;
        logic [31:0] value;
        {key, group, value} = case_probe[position + 1];
        if (last_rows.size() < LANES && model.probe(key)) last_rows.push_back(position);
        else other_rows.push_back(position);
      end
      case_first = sender.accepted.size();
      foreach (other_rows[position]) begin
        logic [31:0] key;
        logic [13:0] group;
        logic [31:0] value;
        {key, group, value} = case_probe[other_rows[position] + 1];
        send_probe(position % LANES, key, group, value);
      end
      wait_sent();
      sender.set_hold(1'b1);
      foreach (last_rows[position]) begin
        logic [31:0] key;
        logic [13:0] group;
        logic [31:0] value;
        {key, group, value} = case_probe[last_rows[position] + 1];
        send_probe(position, key, group, value);
      end
      for (int lane = 0; lane < LANES; lane++)
        for (int row = 0; row < 5; row++)
          send_probe(lane, keys[(lane * 5 + row) % keys.size()], 14'(700 + lane), random_word(), row == 0 ? 8 : 1);
      while (sender.credits[0] < 2 || sender.credits[LANES - 1] < 2) @(negedge clk);

      markers_before = monitor.markers;
      frames_before = ring.frames_sent;
      fork
        ring.write(REG_COMMAND, COMMAND_FLUSH, status);
        begin
          wait (ring.frames_sent != frames_before);
          flush_header = ring.last_frame_cycle;
          wait (cycle >= flush_header + landing_delay - 1);
          sender.set_hold(1'b0);
        end
      join
      if (status != RING_DONE) fail($sformatf("FLUSH answered status %0d", status));
      ring.outcome(result);
      $display("FLUSH header in cycle %0d, expected at the core in cycle %0d, last case row in cycle %0d",
               flush_header, flush_header + landing_delay, sender.accepted[case_first + case_probe_count - 1].cycle);
      while (monitor.markers == markers_before) @(negedge clk);
      close_interval("FLUSH after the last probe row", flush_header, cycle);
      if (interval_start != case_first + case_probe_count)
        fail($sformatf("the FLUSH fell after %0d of the %0d case rows", interval_start - case_first, case_probe_count));
      else check_case_totals("directed");
      check_case_survivors("directed", case_first);
    end

    // CLEAR during a FLUSH is refused and loses nothing
    wait_sent();
    wait_drained();
    for (int row = 0; row < 96; row++) send_probe(row % LANES, keys[row % keys.size()], 14'(row * 5 + 3), random_word());
    wait_sent();
    wait_drained();
    monitor.set_ready(2);
    markers_before = monitor.markers;
    ring.write(REG_COMMAND, COMMAND_FLUSH, status);
    header_cycle = ring.last_frame_cycle;
    ring.outcome(result);
    if (result != OUTCOME_DONE) fail($sformatf("FLUSH ended with outcome %0d", result));
    ring.write_core(REG_COMMAND, COMMAND_CLEAR, result);
    if (result != OUTCOME_REFUSED) fail($sformatf("CLEAR during FLUSH ended with outcome %0d, not refused", result));
    if (monitor.markers != markers_before) fail("the FLUSH ended while res_ready was held low");
    wait_cycles(200);
    monitor.set_ready(4);
    while (monitor.markers == markers_before) @(negedge clk);
    monitor.set_ready(0);
    close_interval("FLUSH with a refused CLEAR", header_cycle, cycle);
    for (int row = 0; row < 64; row++) send_probe(row % LANES, keys[row % keys.size()], 14'(row), random_word());
    wait_sent();
    wait_drained();

    // Fill slots, reset without a FLUSH, and flush at once: the post-reset clear must have
    // emptied every slot, so the marker comes alone.
    for (int row = 0; row < 256; row++) send_probe(row % LANES, keys[row % keys.size()], 14'(row * 37), random_word());
    wait_sent();
    wait_drained();
    core_reset(20);
    markers_before = monitor.markers;
    begin
      int tries;
      tries = 0;
      do begin
        ring.write(REG_COMMAND, COMMAND_FLUSH, status);
        tries++;
      end while (status == RING_ERROR && tries < 50);
    end
    if (status != RING_DONE) fail($sformatf("FLUSH after reset answered status %0d", status));
    ring.outcome(result);
    if (result != OUTCOME_DONE) fail($sformatf("FLUSH after reset ended with outcome %0d", result));
    wait_status(STATUS_PENDING, 1'b0);
    if (monitor.markers == markers_before) fail("no end marker after the FLUSH that followed reset");
    else if (monitor.closed_records != 0)
      fail($sformatf("FLUSH after reset drained %0d records of slots the reset should have emptied",
                     monitor.closed_records));
    interval_start = sender.accepted.size();

    write_seeds();
    set_mode(MODE_PROBE);
    for (int row = 0; row < 64; row++) send_probe(row % LANES, keys[row % keys.size()], 14'(row + 40), random_word());
  endtask

  // RUN: RING
  task automatic test_ring();
    logic [1:0]  status;
    logic [1:0]  result;
    logic [31:0] value;
    logic [31:0] values [8];
    bit          written [8];
    logic [31:0] back_header;
    logic [31:0] back_data;
    bit          arrived;
    watchdog_cycles = 80000;
    model.steerable_seeds(random_word());
    start_unit();

    // Frames for other units pass with the hop count less one, and taken frames unchanged
    ring.forget_returns();
    ring.send_frame(header(4'd3, 1'b1, RING_UNTAKEN, REG_MODE), 32'h0000_0002);
    ring.collect(back_header, back_data, arrived);
    if (!arrived || back_header != header(4'd2, 1'b1, RING_UNTAKEN, REG_MODE) || back_data != 32'h2)
      fail($sformatf("hop 3 frame came back as %h %h", back_header, back_data));
    ring.forget_returns();
    ring.send_frame(header(4'd0, 1'b1, RING_DONE, REG_MODE), 32'h0000_0001);
    ring.collect(back_header, back_data, arrived);
    if (!arrived || back_header != header(4'd0, 1'b1, RING_DONE, REG_MODE) || back_data != 32'h1)
      fail($sformatf("frame taken upstream came back as %h %h", back_header, back_data));
    read_register(REG_MODE, value);
    if (value[1:0] != MODE_IDLE) fail($sformatf("a frame for another unit changed MODE to %0d", value[1:0]));

    // Unknown ring-side address
    ring.access(1'b0, 16'h8005, '0, status, value);
    if (status != RING_ERROR) fail($sformatf("read of 8005 answered status %0d, not error", status));

    // Back-to-back seed writes at full ring rate: busy frames change nothing, retries complete
    for (int row = 0; row < 8; row++) begin
      values[row] = 32'(random_word() & 32'h1_ffff | 32'h1);
      written[row] = 1'b0;
    end
    for (int round = 0; round < 12; round++) begin
      int pending_rows [$];
      for (int row = 0; row < 8; row++) if (!written[row]) pending_rows.push_back(row);
      if (pending_rows.size() == 0) break;
      foreach (pending_rows[position]) ring.burst_add(1'b1, seed_address(1, pending_rows[position]), values[pending_rows[position]]);
      ring.burst();
      foreach (pending_rows[position]) begin
        if (ring.burst_status[position] == RING_DONE) written[pending_rows[position]] = 1'b1;
        else if (ring.burst_status[position] != RING_BUSY)
          fail($sformatf("burst write answered status %0d", ring.burst_status[position]));
      end
      if (round == 0) begin
        int busy;
        busy = 0;
        foreach (ring.burst_status[position]) if (ring.burst_status[position] == RING_BUSY) busy++;
        $display("first burst of 8 seed writes: %0d answered busy", busy);
        if (ring.burst_status[0] != RING_DONE) fail("first frame of a burst to an idle unit was not done");
        if (busy == 0) fail("no frame of a full-rate burst answered busy, so retries were not exercised");
        ring.outcome(result);
        for (int row = 0; row < 8; row++) begin
          read_register(seed_address(1, row), value);
          if (value != (written[row] ? values[row] : 32'd0))
            fail($sformatf("seed row %0d reads %h after a burst that %s it", row, value,
                           written[row] ? "wrote" : "answered busy for"));
        end
      end
    end
    ring.outcome(result);
    for (int row = 0; row < 8; row++) begin
      read_register(seed_address(1, row), value);
      if (value != values[row]) fail($sformatf("seed row %0d reads %h, written %h", row, value, values[row]));
      model.set_seed(1, row, values[row][16:0]);
    end

    // A core read straight after another: the SNAPSHOT read waits for its crossing
    ring.burst_add(1'b0, seed_address(1, 3), '0);
    ring.burst_add(1'b0, REG_SNAPSHOT, '0);
    ring.burst();
    if (ring.burst_status[0] != RING_DONE) fail($sformatf("seed read answered status %0d", ring.burst_status[0]));
    if (ring.burst_status[1] == RING_DONE && ring.burst_read_data[1] != values[3])
      fail($sformatf("SNAPSHOT read without waiting returned %h, not %h", ring.burst_read_data[1], values[3]));
    ring.read(REG_SNAPSHOT, value, status);
    if (value != values[3]) fail($sformatf("SNAPSHOT holds %h, not seed row 3 %h", value, values[3]));

    // Refused accesses
    write_seeds();
    ring.write_core(REG_MODE, 32'd3, result);
    if (result != OUTCOME_REFUSED) fail($sformatf("mode 3 ended with outcome %0d, not refused", result));
    ring.write_core(REG_ROWS_IN, 32'd5, result);
    if (result != OUTCOME_REFUSED) fail($sformatf("write to ROWS_IN ended with outcome %0d, not refused", result));
    ring.write(16'h0050, 32'd5, status);
    if (status == RING_DONE) begin
      ring.outcome(result);
      if (result != OUTCOME_REFUSED) fail($sformatf("write to 0050 ended with outcome %0d", result));
    end else if (status != RING_ERROR) fail($sformatf("write to 0050 answered status %0d", status));

    begin
      logic [31:0] keys [$];
      set_mode(MODE_BUILD);
      for (int row = 0; row < 32; row++) begin
        keys.push_back(steered_key(3'(row % 8)));
        send_build(row % LANES, keys[row]);
      end
      wait_sent();
      set_mode(MODE_PROBE);
      ring.write_core(seed_address(2, 4), 32'h1_5555, result);
      if (result != OUTCOME_REFUSED) fail($sformatf("seed write in PROBE ended with outcome %0d", result));
      read_register(seed_address(2, 4), value);
      if (value[16:0] != model.seeds[2][4]) fail($sformatf("refused seed write changed the row to %h", value));

      // Two groups fighting for one slot give a record per survivor, so with res_ready low
      // the rows cannot retire and the change to IDLE stays pending.
      monitor.set_ready(2);
      for (int row = 0; row < 120; row++) send_probe(row % LANES, keys[row % 32], (row % 2 == 1) ? 14'h0011 : 14'h0211, random_word());
      wait_sent();
      wait_cycles(30);
      idle_known = 1'b0;
      ring.write_core(REG_MODE, 32'(MODE_IDLE), result);
      if (result != OUTCOME_DONE) fail($sformatf("IDLE write ended with outcome %0d", result));
      mode_now = MODE_IDLE;
      ring.read_core(REG_STATUS, value, result);
      if (!value[STATUS_PENDING] || value[STATUS_DRAINED])
        fail($sformatf("with records held back STATUS is %h, expected pending and not drained", value));
      ring.write_core(seed_address(2, 4), 32'h1_5555, result);
      if (result != OUTCOME_REFUSED) fail($sformatf("seed write while not drained ended with outcome %0d", result));
      ring.read_core(seed_address(2, 4), value, result);
      if (result != OUTCOME_REFUSED || value != 0)
        fail($sformatf("seed read during a command ended with outcome %0d and SNAPSHOT %h", result, value));
      ring.write_core(REG_MODE, 32'(MODE_PROBE), result);
      if (result != OUTCOME_REFUSED) fail($sformatf("mode change during a command ended with outcome %0d", result));
      ring.write_core(REG_COMMAND, COMMAND_FLUSH, result);
      if (result != OUTCOME_REFUSED) fail($sformatf("FLUSH during a command ended with outcome %0d", result));
      monitor.set_ready(0);
      wait_drained();
      idle_known = 1'b1;
      write_register(seed_address(2, 4), 32'(model.seeds[2][4]));

      // Counter reads while the counters run
      set_mode(MODE_PROBE);
      sender.set_idle_percent(80);
      for (int row = 0; row < 8000; row++) send_probe(row % LANES, keys[row % 32], 14'(row % 300), random_word());
      monitor.set_ready(1, 70);
      begin
        logic [31:0] previous;
        previous = 0;
        for (int read_number = 0; read_number < 8; read_number++) begin
          longint read_start;
          longint read_end;
          longint low_bound;
          longint high_bound;
          read_start = cycle;
          read_register(REG_ROWS_IN, value);
          read_end = cycle;
          low_bound = sender.accepted_by(read_start - 16) - longint'(reset_base);
          high_bound = sender.accepted_by(read_end) - longint'(reset_base);
          if (longint'(value) < low_bound || longint'(value) > high_bound)
            fail($sformatf("ROWS_IN read %0d, rows accepted were %0d to %0d over the read", value, low_bound, high_bound));
          if (value < previous) fail($sformatf("ROWS_IN went back from %0d to %0d", previous, value));
          previous = value;
          read_register(REG_ROWS_OUT, value);
          if (longint'(value) > sender.accepted_by(cycle) - longint'(reset_base))
            fail($sformatf("ROWS_OUT read %0d, more than the rows accepted", value));
        end
        if (sender.pending_rows() == 0) fail("traffic ended before the counter reads did");
        sender.drop_pending();
      end
      monitor.set_ready(0);
      sender.set_idle_percent(0);
    end
  endtask

  // ARBITRATION ORDER
  // A bank grants the first requesting lane at or after its pointer, and the pointer moves
  // on by one when the lane it points at is granted. After a core reset every pointer is
  // at lane 0. The runs use bursts in which a lane other than the pointer's is granted only
  // when it is the last one left, so the order is also that of an arbiter whose pointer
  // moves past any granted lane.
  function automatic void expect_grants(inout int pointer, input bit [7:0] requests, output int order [$]);
    order.delete();
    while (requests != 0) begin
      int granted;
      granted = -1;
      for (int step = 0; step < LANES && granted < 0; step++)
        if (requests[(pointer + step) % LANES]) granted = (pointer + step) % LANES;
      order.push_back(granted);
      requests[granted] = 1'b0;
      if (granted == pointer) pointer = (pointer + 1) % LANES;
    end
  endfunction

  // Lanes send probes of one bank in the same cycle, with groups that share one slot of an
  // aggregation bank. Each survivor evicts the one before it, so the evicted groups give the
  // lanes in the order their rows left the bank. Banks r and r + 4 are driven together,
  // one cycle apart, into aggregation banks 0 and 1.
  task automatic check_arbitration_order(logic [31:0] keys [$], bit [7:0] bursts [$]);
    int pointer [8];
    int checked;
    foreach (pointer[bank]) pointer[bank] = 0;
    checked = 0;
    wait_drained();
    wait_credits_full();
    for (int round = 0; round < 4; round++)
      foreach (bursts[burst]) begin
        int expected [2][$];
        int seen [2][$];
        int slot;
        slot = 1 + 2 * round + burst;
        for (int half = 0; half < 2; half++) begin
          int order [$];
          int bank_pointer;
          bank_pointer = pointer[round + 4 * half];
          expect_grants(bank_pointer, bursts[burst], order);
          pointer[round + 4 * half] = bank_pointer;
          expected[half] = order;
          if (!model.probe(keys[round + 4 * half])) fail("arbitration key does not hit the filter");
        end
        monitor.log.delete();
        monitor.keep_log = 1'b1;
        sender.set_hold(1'b1);
        for (int lane = 0; lane < LANES; lane++)
          if (bursts[burst][lane])
            for (int half = 0; half < 2; half++)
              send_probe(lane, keys[round + 4 * half], {5'(lane + 1), 7'(slot), 2'(half)}, random_word());
        sender.set_hold(1'b0);
        wait_sent();
        wait_drained();
        wait_cycles(40);
        monitor.keep_log = 1'b0;
        foreach (monitor.log[position]) begin
          logic [13:0] group;
          group = record_group(monitor.log[position].data);
          if (record_kind(monitor.log[position].data) == KIND_EVICT && group[8:2] == 7'(slot) && group[1] == 1'b0)
            seen[group[0]].push_back(int'(group[13:9]) - 1);
        end
        for (int half = 0; half < 2; half++) begin
          string expected_text;
          string seen_text;
          bit    match;
          expected_text = "";
          seen_text = "";
          match = seen[half].size() == expected[half].size() - 1;
          for (int position = 0; position < expected[half].size() - 1; position++) begin
            expected_text = {expected_text, $sformatf(" %0d", expected[half][position])};
            if (match && seen[half][position] != expected[half][position]) match = 1'b0;
          end
          foreach (seen[half][position]) seen_text = {seen_text, $sformatf(" %0d", seen[half][position])};
          if (!match)
            fail($sformatf("bank %0d, lanes %b at once: evictions in lane order%s, expected%s", round + 4 * half,
                           bursts[burst], seen_text, expected_text));
          else
            $display("bank %0d, lanes %b at once: evictions in lane order%s", round + 4 * half, bursts[burst],
                     seen_text);
          checked++;
        end
        wait_credits_full();
      end
    $display("arbitration order checked for %0d bursts", checked);
  endtask

  // The aggregation clears its slots for 128 cycles after a core reset, so a STATUS taken in
  // that time must not show it ready.
  task automatic check_aggregation_clear();
    logic [31:0] value;
    logic [1:0]  status;
    int          early;
    core_reset(8);
    early = 0;
    do begin
      ring.read(REG_STATUS, value, status);
      if (status == RING_DONE && ring.last_frame_cycle < core_release_cycle + 128) begin
        early++;
        if (value[STATUS_AGG_READY])
          fail($sformatf("STATUS %h shows the aggregation ready %0d cycles after the core reset ended",
                         value, ring.last_frame_cycle - core_release_cycle));
      end
    end while (ring.last_frame_cycle < core_release_cycle + 128);
    $display("STATUS read %0d times within 128 cycles of the core reset's end", early);
    if (early == 0) fail("no STATUS read landed within 128 cycles of the core reset's end");
    wait_core_ready();
  endtask

  // RUN: CORE RESET
  task automatic test_core_reset();
    logic [1:0]  status;
    logic [1:0]  result;
    logic [31:0] value;
    logic [31:0] keys [$];
    int          abandoned;
    logic [1:0]  short_outcome;
    int          errored;
    int          landed;
    watchdog_cycles = 150000;
    model.steerable_seeds(random_word());
    start_unit();
    write_seeds();
    set_mode(MODE_BUILD);
    for (int row = 0; row < 64; row++) begin
      keys.push_back(steered_key(3'(row % 8)));
      send_build(row % LANES, keys[row]);
    end
    wait_sent();
    set_mode(MODE_PROBE);

    // Core reset alone in the middle of traffic, with a ring access while it is held
    for (int row = 0; row < 1600; row++) send_probe(row % LANES, keys[(row * 5) % 64], 14'(row % 200), random_word());
    monitor.set_ready(1, 60);
    wait_cycles(300);
    fork
      core_reset(90);
      begin
        wait_cycles(40);
        ring.access(1'b0, REG_MODE, '0, status, value);
        if (status != RING_ERROR) fail($sformatf("core read during core reset answered status %0d, not error", status));
        ring.access(1'b0, REG_NODE_STATUS, '0, status, value);
        if (status != RING_DONE) fail($sformatf("NODE_STATUS read during core reset answered status %0d", status));
      end
    join
    monitor.set_ready(0);
    wait_core_ready();
    read_register(REG_MODE, value);
    if (value[1:0] != MODE_IDLE) fail($sformatf("MODE is %0d after core reset", value[1:0]));
    begin
      logic [15:0] counters [4];
      counters = '{REG_ROWS_IN, REG_ROWS_OUT, REG_SURVIVORS, REG_RECORDS};
      foreach (counters[position]) begin
        read_register(counters[position], value);
        if (value != 0) fail($sformatf("counter %h reads %0d after core reset", counters[position], value));
      end
    end
    // Every seed row, all written non-zero before the reset
    for (int section = 0; section < SECTIONS; section++)
      for (int row = 0; row < SEED_ROWS; row++) begin
        if (model.seeds[section][row] == 0) fail($sformatf("seed %0d/%0d was not written non-zero", section, row));
        read_register(seed_address(section, row), value);
        if (value != 0) fail($sformatf("seed %0d/%0d reads %h after core reset", section, row, value));
      end

    // Two lanes, then five with the pointer at lane 2 passing lane 4
    write_seeds();
    set_mode(MODE_PROBE);
    check_arbitration_order(keys, '{8'b0000_0011, 8'b0001_1111});

    // A core reset returns every pointer to lane 0, whatever the bursts left in them
    set_mode(MODE_IDLE);
    wait_drained();
    check_aggregation_clear();
    write_seeds();
    set_mode(MODE_PROBE);
    check_arbitration_order(keys, '{8'hff});

    // The filter survives: the same seeds find the same keys
    foreach (keys[position]) send_probe(position % LANES, keys[position], 14'(position), random_word());
    wait_sent();
    flush_and_check("probes after core reset");

    // Core reset inside a crossing: the write never lands after reset. Each reset start is
    // tried with a short and a long reset, since whether the crossing was still open when the
    // reset came cannot depend on how long the reset lasts.
    abandoned = 0;
    set_mode(MODE_IDLE);
    wait_drained();
    for (int trial = 0; trial < 8; trial++) begin
      longint header_cycle;
      int     delay;
      int     hold;
      delay = 30 + 6 * (trial / 2);
      hold = (trial % 2 == 0) ? 6 : 20;
      idle_known = 1'b0;
      ring.write(REG_MODE, 32'(MODE_BUILD), status);
      header_cycle = ring.last_frame_cycle;
      if (status != RING_DONE) fail($sformatf("MODE write answered status %0d", status));
      wait (cycle >= header_cycle + longint'(delay));
      core_reset(hold);
      ring.outcome(result);
      $display("MODE write header in cycle %0d, core reset %0d cycles later for %0d cycles: outcome %0d",
               header_cycle, delay, hold, result);
      if (result == OUTCOME_ABANDONED) abandoned++;
      else if (result != OUTCOME_DONE) fail($sformatf("reset %0d cycles after the header: outcome %0d", delay, result));
      if (trial % 2 == 0) short_outcome = result;
      else if (result != short_outcome)
        fail($sformatf("reset %0d cycles after the header: outcome %0d after a %0d-cycle reset, %0d after a 6-cycle one",
                       delay, result, hold, short_outcome));
      wait_core_ready();
      read_register(REG_MODE, value);
      if (value[1:0] != MODE_IDLE) fail($sformatf("reset %0d cycles after the header: MODE is %0d", delay, value[1:0]));
      wait_cycles(30);
    end
    // A crossing that opens while the core is held in reset ends abandoned and never runs.
    // The header may also meet a node that already knows of the reset, which answers error.
    for (int trial = 0; trial < 4; trial++) begin
      bit write_finished;
      write_finished = 1'b0;
      idle_known = 1'b0;
      fork
        begin
          ring.write(REG_MODE, 32'(MODE_BUILD), status);
          write_finished = 1'b1;
        end
      join_none
      wait_cycles(3 * trial);
      core_reset(60);
      wait (write_finished);
      if (status == RING_DONE) begin
        ring.outcome(result);
        $display("MODE write, core reset %0d cycles after the request for 60 cycles: outcome %0d", 3 * trial, result);
        if (result == OUTCOME_ABANDONED) abandoned++;
        else fail($sformatf("crossing opened in reset: outcome %0d", result));
      end else if (status != RING_ERROR) begin
        fail($sformatf("MODE write during reset answered status %0d", status));
      end
      wait_core_ready();
      read_register(REG_MODE, value);
      if (value[1:0] != MODE_IDLE) fail($sformatf("crossing opened in reset: MODE is %0d", value[1:0]));
      wait_cycles(30);
    end
    if (abandoned == 0) fail("no core reset fell inside a crossing, so abandonment was not seen");

    // A frame that reaches the node as the core leaves reset either errors or lands, never
    // half. The release moves from 40 ns before the frame's header to 23 ns after it.
    errored = 0;
    landed = 0;
    for (int delay = 0; delay < 8; delay++) begin
      logic [1:0] frame_status;
      longint     credits_before;
      rst_n = 1'b0;
      idle_known = 1'b1;
      wait_cycles(20);
      idle_known = 1'b0;
      credits_before = sender.credits_seen;
      @(negedge ring_clk);
      fork
        begin
          ring.idle_cycles(3);
          ring.write(REG_MODE, 32'(MODE_BUILD), frame_status);
        end
        begin
          #((delay * 9.0 + 0.5) * 1ns);
          rst_n = 1'b1;
        end
      join
      if (frame_status == RING_DONE) landed++;
      if (frame_status == RING_ERROR) errored++;
      after_core_reset();
      idle_known = frame_status != RING_DONE;
      wait_core_ready();
      if (frame_status == RING_DONE) begin
        ring.outcome(result);
        read_register(REG_MODE, value);
        if (result != OUTCOME_DONE || value[1:0] != MODE_BUILD)
          fail($sformatf("write done as reset ended: outcome %0d, MODE %0d", result, value[1:0]));
        mode_now = MODE_BUILD;
        wait_credits_full();
        set_mode(MODE_IDLE);
      end else if (frame_status == RING_ERROR) begin
        read_register(REG_MODE, value);
        if (value[1:0] != MODE_IDLE) fail($sformatf("write answered error in reset, MODE is %0d", value[1:0]));
        if (sender.credits_seen != credits_before) fail("write answered error in reset, yet credits came");
      end else begin
        fail($sformatf("write as reset ended answered status %0d", frame_status));
      end
    end

    $display("frames at the end of core reset: %0d answered error, %0d landed", errored, landed);
    if (errored == 0 || landed == 0) fail("the frames did not straddle the end of core reset");

    // A row on the first credit after reset. The seeds are zero again, so every key hashes to
    // index 0 of every section.
    model.clear_seeds();
    for (int row = 0; row < 64; row++) send_probe(row % LANES, keys[row], 14'(900 + row % 9), random_word());
    set_mode(MODE_PROBE);
    wait_sent();
  endtask

  // RUN: RING RESET
  task automatic test_ring_reset();
    logic [1:0]  status;
    logic [1:0]  result;
    logic [31:0] value;
    logic [31:0] keys [$];
    int          accepted_before;
    int          accepted_in_reset;
    int          streamed;
    bit          streaming;
    watchdog_cycles = 80000;
    model.steerable_seeds(random_word());
    start_unit();
    write_seeds();
    set_mode(MODE_BUILD);
    for (int row = 0; row < 64; row++) begin
      keys.push_back(steered_key(3'(row % 8)));
      send_build(row % LANES, keys[row]);
    end
    wait_sent();
    set_mode(MODE_PROBE);

    // The lanes stream rows until the last ring reset below has ended. A fixed row count would
    // run dry early at a faster core clock, because the rows taken while the ring resets depend
    // on the ratio of the two clocks.
    streamed = 0;
    streaming = 1'b1;
    fork
      begin
        while (streaming) begin
          while (sender.pending_rows() < 8 * LANES) begin
            send_probe(streamed % LANES, keys[(streamed * 3) % 64], 14'(streamed % 150), random_word());
            streamed++;
          end
          @(negedge clk);
        end
      end
      begin
        monitor.set_ready(1, 70);
        wait_cycles(100);

        // Ring reset in the middle of a frame while the core runs. Then a frame arrives around the
        // reset's end, its header before, at or after the release, with a data word that reads as
        // a MODE write; the next frame after an idle cycle is taken.
        ring.tolerate_loss = 1'b1;
        for (int offset = -1; offset <= 2; offset++) begin
          logic [31:0] back_header;
          logic [31:0] back_data;
          bit          arrived;
          fork
            ring.send_frame(header(4'd0, 1'b0, RING_UNTAKEN, REG_ROWS_IN), '0);
            begin
              repeat (2) @(negedge ring_clk);
              #(2.1ns);
              ring_rst_n = 1'b0;
            end
          join
          accepted_before = sender.accepted.size();
          ring.idle_cycles(3 + offset);
          ring.forget_returns();
          fork
            begin
              if (offset == 2) ring.idle_cycles(1);
              ring.send_frame(header(4'd0, 1'b0, RING_UNTAKEN, seed_address(0, 1)), header(4'd0, 1'b1, RING_UNTAKEN, REG_MODE));
            end
            begin
              if (offset < 0) @(negedge ring_clk);
              if (offset < 1) @(negedge ring_clk);
              accepted_in_reset = sender.accepted.size() - accepted_before;
              ring_rst_n = 1'b1;
            end
          join
          $display("ring reset at offset %0d: %0d rows taken in reset", offset, accepted_in_reset);
          if (accepted_in_reset == 0) fail("no row was accepted while the ring was in reset");
          ring.idle_cycles(2);
          ring.send_frame(header(4'd0, 1'b0, RING_UNTAKEN, REG_NODE_STATUS), '0);
          ring.idle_cycles(3);
          while (ring.returned_header.size() > 1) begin
            ring.collect(back_header, back_data, arrived);
            if (back_header[26:25] != RING_UNTAKEN)
              fail($sformatf("frame at the end of ring reset (offset %0d) came back as %h", offset, back_header));
          end
          ring.collect(back_header, back_data, arrived);
          if (!arrived || back_header[15:0] != REG_NODE_STATUS || back_header[26:25] != RING_DONE)
            fail($sformatf("frame after the idle cycle came back as %h (arrived %0d)", back_header, arrived));
          ring.idle_cycles(2);
        end
        // The last reset has ended: the stream stops, and the rows already queued drain below.
        streaming = 1'b0;
      end
    join
    $display("ring reset: %0d rows streamed across the four resets", streamed);
    ring.tolerate_loss = 1'b0;
    read_register(REG_MODE, value);
    if (value[1:0] != MODE_PROBE) fail($sformatf("MODE is %0d after the ring reset, not PROBE", value[1:0]));
    for (int row = 0; row < 4; row++) begin
      read_register(seed_address(3, row * 9), value);
      if (value[16:0] != model.seeds[3][row * 9]) fail($sformatf("seed 3/%0d changed across the ring reset", row * 9));
    end
    wait_sent();
    monitor.set_ready(0);
    flush_and_check("traffic across ring reset");

    // Ring reset during a seed write's crossing: the row holds the old or the new value
    set_mode(MODE_IDLE);
    wait_drained();
    for (int delay = 1; delay <= 6; delay++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      old_value = 32'(model.seeds[0][delay]);
      new_value = 32'(old_value ^ 17'h1_0f0f);
      ring.write(seed_address(0, delay), new_value, status);
      if (status != RING_DONE) fail($sformatf("seed write answered status %0d", status));
      ring.tolerate_loss = 1'b1;
      ring.idle_cycles(delay - 1);
      #(1.7ns);
      ring_rst_n = 1'b0;
      ring.idle_cycles(3);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      ring.idle_cycles(3);
      ring.tolerate_loss = 1'b0;
      read_register(seed_address(0, delay), value);
      if (value != old_value && value != new_value)
        fail($sformatf("seed row %0d reads %h after a ring reset, neither %h nor %h", delay, value, old_value, new_value));
      write_register(seed_address(0, delay), new_value);
      read_register(seed_address(0, delay), value);
      if (value != new_value) fail($sformatf("seed row %0d reads %h after rewriting %h", delay, value, new_value));
      model.set_seed(0, delay, new_value[16:0]);
    end
    set_mode(MODE_PROBE);
    for (int row = 0; row < 64; row++) send_probe(row % LANES, keys[row], 14'(row * 3), random_word());
  endtask

  // RUN: HOT GROUP
  task automatic test_hot_group();
    logic [31:0] keys [$];
    longint      evictions_before;
    watchdog_cycles = 60000;
    model.steerable_seeds(random_word());
    start_unit();
    write_seeds();
    set_mode(MODE_BUILD);
    for (int row = 0; row < 64; row++) begin
      keys.push_back(steered_key(3'(row % 8)));
      send_build(row % LANES, keys[row]);
    end
    wait_sent();
    set_mode(MODE_PROBE);

    // One group from every lane in every cycle, values near the top of the range
    for (int lane = 0; lane < LANES; lane++)
      for (int row = 0; row < 160; row++)
        send_probe(lane, keys[(row + lane * 8) % 64], 14'h1235, 32'hffff_ff00 | random_word() & 32'hff);
    wait_sent();
    flush_and_check("hot group");

    // Two groups alternating in one slot, random res_ready
    evictions_before = monitor.evictions;
    monitor.set_ready(1, 50);
    for (int lane = 0; lane < LANES; lane++)
      for (int row = 0; row < 120; row++)
        send_probe(lane, keys[(row * 3 + lane) % 64], (row + lane) % 2 == 1 ? 14'h0a4e : 14'h0c4e, random_word());
    wait_sent();
    flush_and_check("two groups in one slot");
    if (monitor.evictions == evictions_before) fail("two groups in one slot gave no eviction");

    // Hot and fighting groups together, res_ready in bursts and then toggling
    monitor.set_ready(4);
    for (int lane = 0; lane < LANES; lane++)
      for (int row = 0; row < 120; row++) begin
        logic [13:0] group;
        case ((row + lane) % 4)
          0: group = 14'h1235;
          1: group = 14'h0a4e;
          2: group = 14'h0c4e;
          default: group = 14'(row % 7 * 512 + 17);
        endcase
        send_probe(lane, keys[(row * 5 + lane) % 64], group, random_word());
      end
    wait_sent();
    monitor.set_ready(3);
    flush_and_check("mixed groups, bursty res_ready");

    // Every aggregation bank backed up at once, with a fighting pair and many slots in use
    // in each, then a flush drained against a slow receiver
    monitor.set_ready(1, 20);
    for (int lane = 0; lane < LANES; lane++)
      for (int row = 0; row < 96; row++) begin
        logic [1:0]  bank;
        logic [13:0] group;
        bank = 2'((row + lane) % 4);
        case ((row / 4 + lane) % 3)
          0: group = {5'd1, 7'd9, bank};
          1: group = {5'd2, 7'd9, bank};
          default: group = {5'd3, 7'(lane * 16 + row % 16), bank};
        endcase
        send_probe(lane, keys[(row * 7 + lane) % 64], group, random_word());
      end
    wait_sent();
    monitor.set_ready(1, 30);
    flush_and_check("every bank backed up, slow receiver");
    monitor.set_ready(0);
    for (int lane = 0; lane < LANES; lane++)
      for (int row = 0; row < 20; row++) send_probe(lane, keys[row], 14'h1235, random_word());
  endtask

  // RUN: CLEAR
  task automatic test_clear();
    logic [31:0] keys [$];
    logic [31:0] status;
    logic [1:0]  result;
    longint      header_cycle;
    longint      done_cycle;
    watchdog_cycles = 60000;
    model.steerable_seeds(random_word());
    start_unit();
    write_seeds();
    set_mode(MODE_BUILD);
    for (int row = 0; row < 128; row++) begin
      keys.push_back(steered_key(3'(row % 8)));
      send_build(row % LANES, keys[row]);
    end
    wait_sent();
    set_mode(MODE_PROBE);

    // Survivors in distinct slots, so that nothing is evicted before the CLEAR
    for (int row = 0; row < 200; row++) send_probe(row % LANES, keys[row % 128], 14'(row), random_word());
    wait_sent();
    wait_drained();
    if (monitor.open_count.num() != 0) fail("records came before the CLEAR, though every group had its own slot");

    ring.write_core(REG_COMMAND, COMMAND_CLEAR, result);
    header_cycle = ring.last_frame_cycle;
    if (result != OUTCOME_DONE) fail($sformatf("CLEAR ended with outcome %0d", result));
    model.clear_filter();
    read_register(REG_STATUS, status);
    if (!status[STATUS_PENDING]) fail($sformatf("CLEAR is not pending right after it started (STATUS %h)", status));
    wait_status(STATUS_PENDING, 1'b0);
    done_cycle = cycle;
    $display("CLEAR: header in cycle %0d, no longer pending by cycle %0d", header_cycle, done_cycle);
    if (done_cycle < header_cycle + 256) fail("CLEAR ended sooner than 256 bank writes allow");

    // The lost aggregates leave no record: a FLUSH now gives the marker alone
    interval_start = sender.accepted.size();
    flush_and_check("FLUSH after CLEAR");
    if (monitor.closed_records != 0) fail($sformatf("%0d records after CLEAR emptied the slots", monitor.closed_records));

    // The filter is empty: no probe survives
    foreach (keys[position]) begin
      send_probe(position % LANES, keys[position], 14'(position), random_word());
      if (model.probe(keys[position])) fail("bench model still holds a key after CLEAR");
    end
    wait_sent();
    flush_and_check("probes after CLEAR");

    // And fills again
    set_mode(MODE_BUILD);
    for (int row = 0; row < 32; row++) send_build(row % LANES, keys[row]);
    wait_sent();
    set_mode(MODE_PROBE);
    for (int row = 0; row < 64; row++) send_probe(row % LANES, keys[row % 48], 14'(row % 13), random_word());
  endtask

  // RUN: ALIASING
  // One section at a time hashes the key and the other three take all-zero seeds, so they
  // hit on every key once anything is built. The probed section alone then decides whether
  // a row survives. Its rows 0 to 16 put key bits [16:0] straight onto the index, and rows
  // 17 to 31 repeat some of them, so keys that differ in those bits share an index.
  task automatic write_changed_seeds(logic [16:0] previous [4][32]);
    logic [1:0] status;
    logic [1:0] result;
    for (int section = 0; section < SECTIONS; section++)
      for (int row = 0; row < SEED_ROWS; row++)
        if (model.seeds[section][row] != previous[section][row]) begin
          ring.write(seed_address(section, row), 32'(model.seeds[section][row]), status);
          if (status != RING_DONE) fail($sformatf("seed write %0d/%0d answered status %0d", section, row, status));
        end
    ring.outcome(result);
    if (result != OUTCOME_DONE) fail($sformatf("last seed write ended with outcome %0d", result));
  endtask

  task automatic test_aliasing();
    logic [16:0] previous [4][32];
    watchdog_cycles = 80000;
    start_unit();
    previous = model.seeds;

    for (int target = 0; target < SECTIONS; target++) begin
      logic [31:0] built [$];
      int          first_lane;

      // Seeds of this round
      for (int row = 0; row < SEED_ROWS; row++) begin
        if (target > 0) model.set_seed(target - 1, row, 17'd0);
        if (row < 17) model.set_seed(target, row, 17'(1) << row);
        else if (row < 31) model.set_seed(target, row, 17'(1) << (row - 17));
        else model.set_seed(target, row, 17'h1c000);
      end
      write_changed_seeds(previous);
      previous = model.seeds;

      // Two builds per bank, so every lane builds last in both halves
      set_mode(MODE_BUILD);
      for (int bank = 0; bank < 8; bank++)
        for (int copy = 0; copy < 2; copy++) begin
          logic [31:0] word;
          logic [16:0] index;
          logic [31:0] key;
          word = random_word();
          index = {3'(bank), word[13:0]} ^ model.index_of(target, {word[31:17], 17'd0});
          key = {word[31:17], index};
          index = model.index_of(target, key);
          if (index[16:14] != 3'(bank)) fail("aliasing key is not in its bank");
          built.push_back(key);
          send_build((bank + 4 * copy) % LANES, key);
        end
      wait_sent();
      set_mode(MODE_PROBE);

      // Every built key and every key one bit of [16:0] away from it, probed twice. The
      // lanes that stay idle in the first pass carried builds last, and the second pass
      // shows any bit that a probe set. The first pass also probes every other bit of the
      // word of one build per bank. Keys that the seeds map onto a built key's index must hit.
      first_lane = (target % 2 == 0) ? 4 : 0;
      for (int pass = 0; pass < 2; pass++) begin
        int count;
        count = 0;
        foreach (built[position]) begin
          for (int flip = 0; flip <= 17; flip++) begin
            logic [31:0] key;
            key = (flip == 17) ? built[position] : built[position] ^ (32'd1 << flip);
            send_probe((first_lane + 4 * pass + count % 4) % LANES, key, 14'(flip * 16 + position % 16),
                       random_word());
            count++;
          end
          if (pass == 0 && position % 2 == 0)
            for (int bit_number = 1; bit_number < 64; bit_number++)
              if ($countones(bit_number) > 1) begin
                send_probe((first_lane + count % 4) % LANES, built[position] ^ 32'(bit_number),
                           14'(1024 + bit_number), random_word());
                count++;
              end
          if (position < 2) begin
            for (int row = 17; row < SEED_ROWS; row++) begin
              logic [31:0] key;
              key = built[position] ^ (32'd1 << row) ^ ((row < 31) ? 32'd1 << (row - 17) : 32'h1c000);
              send_probe((first_lane + 4 * pass + count % 4) % LANES, key, 14'(512 + row), random_word());
              if (!model.probe(key)) fail("aliasing: a key that shares a built index does not hit the model");
              count++;
            end
          end
        end
        wait_sent();
        wait_drained();
      end
      flush_and_check($sformatf("keys near built keys in section %0d", target));
      set_mode(MODE_IDLE);
      wait_drained();
    end
    set_mode(MODE_PROBE);
  endtask

  // FAIRNESS AT THE CREDITS
  // Every credit pulse is one grant. A lane fails when the pulses of other lanes since its
  // own last one reach the bound.
  task automatic log_grants(int cycles);
    sender.grant_lanes.delete();
    sender.grant_cycles.delete();
    sender.log_grants = 1'b1;
    wait_cycles(cycles);
    sender.log_grants = 1'b0;
  endtask

  function automatic void check_grant_gaps(string label, bit [LANES-1:0] active, int bound);
    int    since [LANES];
    int    worst [LANES];
    int    violations;
    int    first_lane;
    int    last_lane;
    string worst_text;
    violations = 0;
    first_lane = -1;
    last_lane = -1;
    foreach (since[lane]) begin
      since[lane] = 0;
      worst[lane] = 0;
      if (active[lane]) begin
        if (first_lane < 0) first_lane = lane;
        last_lane = lane;
      end
    end
    foreach (sender.grant_lanes[position]) begin
      int granted;
      granted = sender.grant_lanes[position];
      for (int lane = 0; lane < LANES; lane++) begin
        if (!active[lane]) continue;
        if (lane == granted) since[lane] = 0;
        else begin
          since[lane]++;
          if (since[lane] > worst[lane]) worst[lane] = since[lane];
          if (since[lane] == bound) begin
            violations++;
            if (violations <= 5)
              fail($sformatf("%s: lane %0d had no credit in the %0d grants up to cycle %0d", label, lane, bound,
                             sender.grant_cycles[position]));
          end
        end
      end
    end

    worst_text = "";
    for (int lane = 0; lane < LANES; lane++)
      if (active[lane]) worst_text = {worst_text, $sformatf(" %0d", worst[lane])};
    $display("%s: %0d grants; longest run without a grant per lane %0d-%0d:%s", label, sender.grant_lanes.size(),
             first_lane, last_lane, worst_text);
    if (sender.grant_lanes.size() < 100) fail($sformatf("%s: too few grants to judge fairness", label));
    if (violations != 0) fail($sformatf("%s: %0d times an active lane waited %0d grants or more", label, violations, bound));
  endfunction

  // RUN: STARVATION
  // Lanes 1 to 7 hold bank 0 of every section and lane 0 stays idle. Every active lane must
  // get a credit within seven consecutive grants.
  task automatic test_starvation();
    watchdog_cycles = 60000;
    model.steerable_seeds(random_word());
    start_unit();
    write_seeds();
    set_mode(MODE_PROBE);
    for (int lane = 1; lane < LANES; lane++)
      for (int row = 0; row < 400; row++) send_probe(lane, steered_key(3'd0), 14'(lane), random_word());
    wait_cycles(300);
    log_grants(1200);
    check_grant_gaps("lanes 1-7 on bank 0", 8'hfe, 7);
  endtask

  // RUN: CONTENTION
  // Every lane sends probes of one bank, or of one bank and now and then another bank of the
  // same half. The grant log starts once the queues are full and ends before any lane runs
  // out of rows.
  task automatic contend(logic [2:0] held, logic [2:0] other, int bound);
    string label;
    label = (other == held) ? $sformatf("all lanes on bank %0d", held)
                            : $sformatf("all lanes on bank %0d, one row in eight on bank %0d", held, other);
    for (int lane = 0; lane < LANES; lane++)
      for (int row = 0; row < 96; row++)
        send_probe(lane, steered_key((row + lane) % 8 == 0 ? other : held), 14'(lane), random_word());
    wait_cycles(100);
    log_grants(300);
    for (int lane = 0; lane < LANES; lane++)
      if (sender.pending[lane].size() == 0)
        fail($sformatf("%s: lane %0d ran out of rows inside the grant log", label, lane));
    check_grant_gaps(label, 8'hff, bound);
    wait_sent();
    wait_drained();
  endtask

  task automatic test_contention();
    logic [16:0] reset_seeds [4][32];
    watchdog_cycles = 60000;
    start_unit();

    // Only the seed rows of key bits [31:29] are written, so every key of a bank reaches
    // one word. Probes need no spread, and writing all 128 rows would nearly double the run.
    reset_seeds = model.seeds;
    for (int section = 0; section < SECTIONS; section++)
      for (int row = 29; row < SEED_ROWS; row++) model.set_seed(section, row, 17'(1) << (row - 15));
    write_changed_seeds(reset_seeds);
    set_mode(MODE_PROBE);

    // With all eight lanes on one bank the lane at the grant pointer is always requesting, so
    // the pointer steps on at every grant and every lane gets a credit within eight grants.
    for (int bank = 0; bank < 8; bank++) contend(3'(bank), 3'(bank), 8);

    // A row for the other bank leaves at the latest straight after the lane's next grant in
    // the held bank, because the dispatch port's pointer moves past the bank it served. The
    // other bank is uncontended, so this adds about one credit per lane and round, and the
    // frozen design stays at ten. A port that stays on the held bank leaves the row waiting,
    // its lane's ring slots fill behind it and its credits stop for over a hundred grants.
    contend(3'd4, 3'd6, 24);
    contend(3'd2, 3'd0, 24);
  endtask

  // RUN: RESET PULSE
  // A pulse starts a fraction of a period after a rising edge of clk. The phase moves by up
  // to 0.05 of a period with the seed, which keeps each pulse on the same side of every edge.
  int pulses = 0;

  task automatic reset_pulse(real phase, real width, bit ready_at_release = 1'b0);
    real start;
    start = phase + real'(random_word() % 50) / 1000.0;
    @(posedge clk);
    #(period_ns * start * 1ns);
    rst_n = 1'b0;
    idle_known = 1'b1;
    mode_now = MODE_IDLE;
    sender.drop_pending();
    model.clear_seeds();
    monitor.ready_from_release = ready_at_release;
    #(period_ns * width * 1ns);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    after_core_reset();
    pulses++;
    $display("rst_n low from %0.2f for %0.2f periods, released in cycle %0d", start, width, cycle);
  endtask

  // The ring node answers error until it sees the core out of reset, so the first core write
  // is repeated until it is taken.
  task automatic write_after_reset(logic [15:0] address, logic [31:0] value);
    logic [1:0] status;
    logic [1:0] result;
    int         tries;
    tries = 0;
    do begin
      ring.write(address, value, status);
      tries++;
    end while (status == RING_ERROR && tries < 50);
    if (status != RING_DONE) begin
      fail($sformatf("write of %h to %h after reset answered status %0d", value, address, status));
      return;
    end
    ring.outcome(result);
    if (result != OUTCOME_DONE)
      fail($sformatf("write of %h to %h after reset ended with outcome %0d", value, address, result));
  endtask

  // The key is drawn before the value, since simulators may evaluate arguments in any order
  function automatic void send_random_probe(int lane, logic [13:0] group);
    logic [31:0] key;
    key = random_word();
    send_probe(lane, key, group, random_word());
  endfunction

  task automatic mode_after_reset(logic [1:0] mode);
    idle_known = 1'b0;
    write_after_reset(REG_MODE, 32'(mode));
    mode_now = mode;
  endtask

  // Rows 29 to 31 alone steer key bits [31:29] to the bank, so lane l can keep bank l busy
  task automatic write_bank_seeds();
    logic [16:0] previous [4][32];
    previous = model.seeds;
    for (int section = 0; section < SECTIONS; section++)
      for (int row = 29; row < SEED_ROWS; row++) model.set_seed(section, row, 17'(1) << (row - 15));
    write_after_reset(seed_address(0, 29), 32'(model.seeds[0][29]));
    previous[0][29] = model.seeds[0][29];
    write_changed_seeds(previous);
  endtask

  task automatic wait_rows_sent(string label, int limit);
    int waited;
    waited = 0;
    while (sender.pending_rows() != 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (sender.pending_rows() != 0) begin
      string unsent;
      unsent = "";
      for (int lane = 0; lane < LANES; lane++) unsent = {unsent, $sformatf(" %0d", sender.pending[lane].size())};
      fail($sformatf("%s: rows of lanes 0-7 still unsent after %0d cycles:%s", label, limit, unsent));
      sender.drop_pending();
    end
  endtask

  // Every row sent since the reset must retire, and the counters must agree with the sender
  task automatic check_rows_retired(string label);
    logic [31:0] status;
    logic [31:0] rows_in;
    logic [31:0] rows_out;
    int          tries;
    wait_credits_full(1000);
    tries = 0;
    do begin
      read_register(REG_STATUS, status);
      tries++;
    end while ((!status[STATUS_DRAINED] || status[STATUS_PENDING]) && tries < 20);
    read_register(REG_ROWS_IN, rows_in);
    read_register(REG_ROWS_OUT, rows_out);
    $display("%s: ROWS_IN %0d ROWS_OUT %0d, %0d rows sent since the reset", label, rows_in, rows_out,
             sender.accepted_since_reset);
    if (!status[STATUS_DRAINED] || status[STATUS_PENDING]) fail($sformatf("%s: unit not drained (STATUS %h)", label, status));
    if (rows_in != rows_out) fail($sformatf("%s: ROWS_IN %0d differs from ROWS_OUT %0d", label, rows_in, rows_out));
    if (rows_in != 32'(sender.accepted_since_reset))
      fail($sformatf("%s: ROWS_IN %0d, but %0d rows were sent since the reset", label, rows_in, sender.accepted_since_reset));
  endtask

  // After a failed check a long reset brings the unit back, so that the next pulse is
  // judged alone.
  task automatic recover(logic [1:0] mode);
    $display("long core reset after a failed check");
    core_reset(24);
    model.clear_seeds();
    wait_core_ready();
    set_mode(mode);
  endtask

  task automatic test_reset_pulse();
    real         queued_phase [4] = '{0.10, 0.55, 0.20, 0.70};
    real         queued_width [4] = '{0.30, 0.30, 0.70, 0.60};
    real         waiting_phase [6] = '{0.58, 0.12, 0.40, 0.80, 0.30, 0.45};
    real         waiting_width [6] = '{0.33, 0.60, 1.00, 1.40, 2.00, 4.50};
    real         flowing_phase [4] = '{0.70, 0.10, 0.55, 0.30};
    logic [31:0] value;
    watchdog_cycles = cycle + 80000;
    start_unit();

    // The seeds stay zero, so every key has index 0 in every section and one build makes
    // every probe survive.
    set_mode(MODE_BUILD);
    send_build(0, random_word());
    wait_sent();
    set_mode(MODE_PROBE);

    // ROWS QUEUED FOR BANK 0
    foreach (queued_phase[trial]) begin
      string label;
      int    errors_before;
      label = $sformatf("pulse %0d, rows queued for bank 0", pulses + 1);
      for (int lane = 0; lane < LANES; lane++)
        for (int row = 0; row < 260; row++) send_random_probe(lane, 14'(random_word()));
      wait_cycles(150 + int'(random_word() % 101));
      errors_before = errors;
      reset_pulse(queued_phase[trial], queued_width[trial]);
      mode_after_reset(MODE_PROBE);
      for (int lane = 0; lane < LANES; lane++)
        for (int row = 0; row < 80; row++) send_random_probe(lane, 14'((row % 8) * 8 + lane));
      wait_rows_sent(label, 3000);
      check_rows_retired(label);
      if (errors == errors_before) flush_and_check(label);
      else recover(MODE_PROBE);
    end

    // A RECORD WAITING ON THE RESULT STREAM
    // The second survivor evicts the first from their shared slot, and the eviction record
    // waits with res_ready low until the reset. res_ready then rises with rst_n.
    foreach (waiting_phase[trial]) begin
      string       label;
      logic [13:0] first;
      logic [13:0] second;
      int          waited;
      int          errors_before;
      label = $sformatf("pulse %0d, record waiting", pulses + 1);
      first = {5'(1 + trial), 7'(40 + trial), 2'(trial)};
      second = {5'(17 + trial), 7'(40 + trial), 2'(trial)};
      monitor.set_ready(2);
      send_random_probe(trial % LANES, first);
      wait_rows_sent(label, 200);
      wait_cycles(60);
      send_random_probe((trial + 3) % LANES, second);
      wait_rows_sent(label, 200);
      waited = 0;
      while (res_valid !== 1'b1 && waited < 400) begin
        @(negedge clk);
        waited++;
      end
      if (res_valid !== 1'b1 || record_group(res_data) != first)
        fail($sformatf("%s: no eviction record of group %h waits on the result stream (res_valid %b, res_data %h)",
                       label, first, res_valid, res_data));
      wait_cycles(3 + trial);
      monitor.log.delete();
      monitor.keep_log = 1'b1;
      errors_before = errors;
      reset_pulse(waiting_phase[trial], waiting_width[trial], 1'b1);
      monitor.set_ready(0);
      mode_after_reset(MODE_PROBE);
      read_register(REG_RECORDS, value);
      if (value != 0) fail($sformatf("%s: RECORDS reads %0d after the reset, before any new record", label, value));
      foreach (monitor.log[position])
        fail($sformatf("%s: record %h of group %h taken in cycle %0d, %0d cycles after rst_n rose, before any row was sent",
                       label, monitor.log[position].data, record_group(monitor.log[position].data),
                       monitor.log[position].cycle, monitor.log[position].cycle - core_release_cycle));
      monitor.keep_log = 1'b0;
      monitor.ready_from_release = 1'b0;

      // The slot's groups again, and a group of another slot from every lane
      send_random_probe(0, first);
      send_random_probe(1, second);
      for (int lane = 0; lane < LANES; lane++) send_random_probe(lane, 14'(600 + lane * 4 + trial % 4));
      wait_rows_sent(label, 400);
      if (errors == errors_before) flush_and_check(label);
      else recover(MODE_PROBE);
    end

    // CREDITS FLOWING
    // Lane l builds keys of bank l, so credits come back on several lanes in every cycle
    set_mode(MODE_IDLE);
    wait_drained();
    write_bank_seeds();
    set_mode(MODE_BUILD);
    foreach (flowing_phase[trial]) begin
      string  label;
      longint credits_before;
      int     traffic;
      int     errors_before;
      label = $sformatf("pulse %0d, credits flowing", pulses + 1);
      for (int lane = 0; lane < LANES; lane++)
        for (int row = 0; row < 200; row++) send_build(lane, steered_key(3'(lane)));
      wait_cycles(40);
      credits_before = sender.credits_seen;
      traffic = 40 + int'(random_word() % 40);
      wait_cycles(traffic);
      $display("%s: %0d credits in %0d cycles before the reset", label, sender.credits_seen - credits_before, traffic);
      if (sender.credits_seen - credits_before < longint'(traffic))
        fail($sformatf("%s: fewer credits than cycles before the reset", label));
      errors_before = errors;
      reset_pulse(flowing_phase[trial], 0.5);
      write_bank_seeds();
      mode_after_reset(MODE_BUILD);
      for (int lane = 0; lane < LANES; lane++)
        for (int row = 0; row < 16; row++) send_build(lane, steered_key(3'(lane + row)));
      wait_rows_sent(label, 400);
      check_rows_retired(label);
      if (errors != errors_before) begin
        recover(MODE_IDLE);
        write_bank_seeds();
        set_mode(MODE_BUILD);
      end
    end
    $display("reset pulses: %0d, edges with lane_credit and res_valid held low: %0d", pulses, held_edges);
  endtask

  // RUN SELECTION
  // Each run has its own process, which keeps every process small enough for the
  // simulators' compilers.
  bit configured = 1'b0;
  bit run_ended = 1'b0;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) random_state = xorshift(32'(seed) ^ 32'h2545_f491);
    sender.random_state = xorshift(random_state ^ 32'h0bad_cafe);
    monitor.random_state = xorshift(random_state ^ 32'h5eed_1234);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    $display("run %s", test_name);
    if (!(test_name inside {"workload", "double_grant", "epoch", "flush", "ring", "core_reset", "ring_reset",
                            "hot_group", "clear", "aliasing", "contention", "starvation", "reset_pulse"}))
      give_up($sformatf("unknown run %s", test_name));
    configured = 1'b1;
    wait (run_ended);
    finish_run();
    report();
  end

  initial begin
    wait (configured);
    if (test_name == "workload") begin
      test_workload();
      run_ended = 1'b1;
    end
  end

  initial begin
    wait (configured);
    if (test_name == "double_grant") begin
      test_double_grant();
      run_ended = 1'b1;
    end
  end

  initial begin
    wait (configured);
    if (test_name == "epoch") begin
      test_epoch();
      run_ended = 1'b1;
    end
  end

  initial begin
    wait (configured);
    if (test_name == "flush") begin
      test_flush();
      run_ended = 1'b1;
    end
  end

  initial begin
    wait (configured);
    if (test_name == "ring") begin
      test_ring();
      run_ended = 1'b1;
    end
  end

  initial begin
    wait (configured);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_reset_pulse();
      run_ended = 1'b1;
    end
  end

  initial begin
    wait (configured);
    if (test_name == "ring_reset") begin
      test_ring_reset();
      run_ended = 1'b1;
    end
  end

  initial begin
    wait (configured);
    if (test_name == "hot_group") begin
      test_hot_group();
      run_ended = 1'b1;
    end
  end

  initial begin
    wait (configured);
    if (test_name == "clear") begin
      test_clear();
      run_ended = 1'b1;
    end
  end

  initial begin
    wait (configured);
    if (test_name == "aliasing") begin
      test_aliasing();
      run_ended = 1'b1;
    end
  end

  initial begin
    wait (configured);
    if (test_name == "starvation") begin
      test_starvation();
      run_ended = 1'b1;
    end
  end

  initial begin
    wait (configured);
    if (test_name == "contention") begin
      test_contention();
      run_ended = 1'b1;
    end
  end

  initial begin
    wait (configured);
    if (test_name == "reset_pulse") begin
      test_reset_pulse();
      run_ended = 1'b1;
    end
  end

endmodule
