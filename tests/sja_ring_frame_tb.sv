// Ring frames around ring resets, at the ports of sja_top.
module sja_ring_frame_tb;

  // CLOCKS
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.37;

  real  period_ns = 1.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  int   ring_cycle = -1;                 // last rising edge of ring_clk

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0 * 1ns) clk = !clk;
  end

  initial begin
    #(RING_PHASE_NS * 1ns);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0 * 1ns) ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0 * 1ns);
    end
  end

  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // DESIGN UNDER TEST
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [7:0]   lane_valid = '0;
  logic [255:0] lane_key = '0;
  logic [367:0] lane_payload = '0;
  logic [7:0]   lane_credit;
  logic         res_valid;
  logic [127:0] res_data;
  logic         res_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [50:0]  scan_in = '0;
  logic [50:0]  scan_out;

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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RING PLAN
  // Index n stands for rising edge n of ring_clk: the word driven for it, the word expected
  // on ring_out after it, and whether the node is in ring reset there.
  localparam int CYCLES = 2048;
  localparam int FIRST_JUDGED = 2;       // the power-up reset has reached the node by then

  logic        drive_valid [CYCLES];
  logic [31:0] drive_data [CYCLES];
  logic        expect_valid [CYCLES];
  logic [31:0] expect_data [CYCLES];
  bit          in_ring_reset [CYCLES];
  int          trial_of [CYCLES];
  string       trial_text [$];
  real         fall_ns [$];
  real         rise_ns [$];
  int          last_cycle;
  int          errors = 0;

  function automatic real edge_ns(int n);
    return RING_PHASE_NS + RING_PERIOD_NS * n;
  endfunction

  // Reset pins move 0.31 ns plus whole tenths after an edge of ring_clk, which keeps them
  // off every edge of both clocks.
  function automatic real after_edge_ns(int n, int tenths);
    return edge_ns(n) + 0.31 + 0.1 * tenths;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s", message);
  endfunction

  // FRAMES
  localparam int PASS_ON = 0;            // hop above zero
  localparam int READ_NODE_STATUS = 1;   // hop 0, status 0, taken
  localparam int ANSWERED = 2;           // hop 0 with a status already set

  localparam logic [15:0] NODE_STATUS = 16'h8001;
  localparam logic [31:0] NODE_STATUS_AFTER_RING_RESET = 32'h0;

  function automatic string kind_text(int kind);
    case (kind)
      PASS_ON:          return "a pass-on frame";
      READ_NODE_STATUS: return "a NODE_STATUS read";
      default:          return "an answered frame";
    endcase
  endfunction

  task automatic make_frame(input int kind, output logic [31:0] header, output logic [31:0] data);
    logic [3:0]  hop;
    logic [1:0]  status;
    logic        write;
    logic [15:0] address;

    hop = 4'd0;
    status = 2'd0;
    write = 1'($urandom_range(1));
    address = 16'($urandom);
    case (kind)
      PASS_ON: hop = 4'($urandom_range(15, 1));
      READ_NODE_STATUS: begin
        write = 1'b0;
        address = NODE_STATUS;
      end
      default: status = 2'($urandom_range(3, 1));
    endcase
    header = {hop, write, status, 9'd0, address};
    data = $urandom;
  endtask

  function automatic logic [31:0] header_out(logic [31:0] header);
    if (header[31:28] != 4'd0) return {header[31:28] - 4'd1, header[27:0]};
    if (header[26:25] != 2'd0) return header;
    return {header[31:27], 2'd1, header[24:0]};
  endfunction

  function automatic logic [31:0] data_out(logic [31:0] header, logic [31:0] data);
    if (header[31:28] == 4'd0 && header[26:25] == 2'd0) return NODE_STATUS_AFTER_RING_RESET;
    return data;
  endfunction

  // Stream words mix hop-0 requests, which a node would take after an idle cycle, with
  // pass-on headers and plain data.
  function automatic logic [31:0] stream_word();
    logic [15:0] address;

    case ($urandom_range(3))
      0: begin
        case ($urandom_range(2))
          0:       address = NODE_STATUS;
          1:       address = 16'h8000;
          default: address = 16'($urandom_range(16'h7fff));
        endcase
        return {4'd0, 1'($urandom_range(1)), 2'd0, 9'd0, address};
      end
      1:       return {4'($urandom_range(15, 1)), 1'($urandom_range(1)), 2'd0, 9'd0, 16'($urandom)};
      default: return $urandom;
    endcase
  endfunction

  function automatic void put(int n, logic [31:0] word);
    drive_valid[n] = 1'b1;
    drive_data[n] = word;
  endfunction

  function automatic void want(int n, logic [31:0] word);
    expect_valid[n] = 1'b1;
    expect_data[n] = word;
  endfunction

  // TRIALS
  localparam int AFTER_IDLE = 0;
  localparam int AFTER_HEADER = 1;
  localparam int AFTER_DATA = 2;
  localparam int STREAM_THROUGH = -1;

  // A trial interrupts a frame with a ring reset that falls between two edges, holds it for
  // length ring cycles (0 for a pulse between two edges), and streams words across the
  // release. lead is the number of streamed words before the first edge after the release.
  task automatic plan_trial(input int position, input int lead, input int length, input int kind,
                            inout int cursor);
    int          trial;
    int          header_cycle;
    int          first_reset;
    int          first_released;
    int          stream_start;
    int          stream_end;
    int          tenths;
    logic [31:0] header;
    logic [31:0] data;
    string       place;
    string       held;
    string       stream;

    trial = trial_text.size();
    header_cycle = cursor + 2 + $urandom_range(2);
    first_reset = header_cycle + position;
    first_released = first_reset + length;

    // Interrupted frame
    make_frame($urandom_range(2), header, data);
    put(header_cycle, header);
    put(header_cycle + 1, data);
    if (header_cycle < first_reset) want(header_cycle, header_out(header));
    if (header_cycle + 1 < first_reset) want(header_cycle + 1, data_out(header, data));

    // Reset pulse
    if (length == 0) begin
      tenths = $urandom_range(92);
      fall_ns.push_back(after_edge_ns(first_reset - 1, tenths));
      rise_ns.push_back(after_edge_ns(first_reset - 1, tenths + $urandom_range(94 - tenths, 1)));
    end else begin
      fall_ns.push_back(after_edge_ns(first_reset - 1, $urandom_range(94)));
      rise_ns.push_back(after_edge_ns(first_released - 1, $urandom_range(94)));
    end
    for (int n = first_reset; n <= first_released + 1; n++) in_ring_reset[n] = 1'b1;

    // Words across the release
    stream_start = header_cycle + 2;
    if (lead != STREAM_THROUGH && first_released - lead > stream_start)
      stream_start = first_released - lead;
    stream_end = first_released + 2 + $urandom_range(4);
    for (int n = stream_start; n <= stream_end; n++) put(n, stream_word());

    // Frame after one idle cycle
    make_frame(kind, header, data);
    put(stream_end + 2, header);
    put(stream_end + 3, data);
    want(stream_end + 2, header_out(header));
    want(stream_end + 3, data_out(header, data));

    // Description
    case (position)
      AFTER_IDLE:   place = "after the idle cycle";
      AFTER_HEADER: place = "after the header";
      default:      place = "after the data word";
    endcase
    if (length == 0) held = "as a pulse between two edges";
    else if (length == 1) held = "for 1 ring cycle";
    else held = $sformatf("for %0d ring cycles", length);
    if (lead == STREAM_THROUGH) stream = "words streaming through";
    else if (lead == 1) stream = "1 streamed word before the release";
    else stream = $sformatf("%0d streamed words before the release", lead);
    for (int n = cursor; n <= stream_end + 3; n++) trial_of[n] = trial;
    trial_text.push_back($sformatf("trial %0d, reset %s %s, %s, then %s", trial, place, held,
                                   stream, kind_text(kind)));
    cursor = stream_end + 4;
  endtask

  task automatic plan_run();
    int cursor;
    int length;

    for (int n = 0; n < CYCLES; n++) begin
      drive_valid[n] = 1'b0;
      drive_data[n] = '0;
      expect_valid[n] = 1'b0;
      expect_data[n] = '0;
      in_ring_reset[n] = 1'b0;
      trial_of[n] = -1;
    end

    // Power-up reset, released between edges 3 and 4
    for (int n = 0; n <= 5; n++) in_ring_reset[n] = 1'b1;
    cursor = 10;

    for (int position = AFTER_IDLE; position <= AFTER_DATA; position++) begin
      for (int lead = STREAM_THROUGH; lead <= 3; lead++) begin
        for (int step = 0; step < 3; step++) begin
          case (step)
            0:       length = 0;
            1:       length = $urandom_range(3, 1);
            default: length = $urandom_range(9, 6);
          endcase
          plan_trial(position, lead, length, (position + lead + 1 + step) % 3, cursor);
        end
      end
    end

    last_cycle = cursor;
    if (last_cycle + 8 >= CYCLES) fail($sformatf("plan of %0d ring cycles does not fit", last_cycle));
  endtask

  // RING DRIVE
  // Words change at the falling edge, half a period from the edge that takes them.
  always @(negedge ring_clk) begin
    if (ring_cycle + 1 < CYCLES) begin
      ring_in_valid <= drive_valid[ring_cycle + 1];
      ring_in_data <= drive_valid[ring_cycle + 1] ? drive_data[ring_cycle + 1] : 32'h0;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 32'h0;
    end
  end

  // RING MONITOR
  // ring_out is read at the falling edge after the rising edge that launched it.
  function automatic string where(int n);
    if (trial_of[n] < 0) return $sformatf("ring cycle %0d, start-up", n);
    return $sformatf("ring cycle %0d, %s", n, trial_text[trial_of[n]]);
  endfunction

  always @(negedge ring_clk) begin
    if (ring_cycle >= FIRST_JUDGED && ring_cycle < CYCLES) begin
      if (in_ring_reset[ring_cycle]) begin
        if (ring_out_valid !== 1'b0)
          fail($sformatf("%s: ring_out_valid %b in ring reset", where(ring_cycle), ring_out_valid));
      end else if (!expect_valid[ring_cycle]) begin
        if (ring_out_valid !== 1'b0)
          fail($sformatf("%s: ring_out_valid %b with word %h, none expected", where(ring_cycle),
                         ring_out_valid, ring_out_data));
      end else if (ring_out_valid !== 1'b1) begin
        fail($sformatf("%s: ring_out_valid %b, expected word %h", where(ring_cycle), ring_out_valid,
                       expect_data[ring_cycle]));
      end else if (ring_out_data !== expect_data[ring_cycle]) begin
        fail($sformatf("%s: ring word %h, expected %h", where(ring_cycle), ring_out_data,
                       expect_data[ring_cycle]));
      end
    end
  end

  // RESETS
  task automatic drive_resets();
    #(24.68 * 1ns) rst_n = 1'b1;
    #((after_edge_ns(3, 20) - $realtime) * 1ns) ring_rst_n = 1'b1;

    foreach (fall_ns[pulse]) begin
      #((fall_ns[pulse] - $realtime) * 1ns) ring_rst_n = 1'b0;
      #((rise_ns[pulse] - $realtime) * 1ns) ring_rst_n = 1'b1;
    end
  endtask

  // RUN
  initial begin
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    plan_run();

    fork
      drive_resets();
    join_none

    fork
      wait (ring_cycle >= last_cycle + 4);
      begin
        #((edge_ns(last_cycle + 200) - $realtime) * 1ns);
        fail($sformatf("watchdog: ring cycle %0d at %0.2f ns", ring_cycle, $realtime));
      end
    join_any

    $display("%0d trials over %0d ring cycles, seed %0d", trial_text.size(), last_cycle, seed);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d ring checks failed", errors);
    $finish;
  end

endmodule
