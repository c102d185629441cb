`timescale 1ns/1ps
module reset_x_tb;
  import sja_pkg::*;
  import reset_x_plan::*;

  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime RING_OFFSET = 0.3;   // keeps ring edges off the core edges
  localparam int RESET_RING_CYCLES = 4;
  localparam int CORE_SETTLE = 10;         // core cycles after release
  localparam int RING_SETTLE = 3;          // ring cycles after release
  localparam int WATCH = 300;              // core cycles after release

  logic                       clk = 1'b0;
  logic                       ring_clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic                       ring_rst_n = 1'b0;
  logic [LANES-1:0]           lane_credit;
  logic                       res_valid;
  logic [RESULT_W-1:0]        res_data;
  logic                       ring_out_valid;
  logic [RING_W-1:0]          ring_out_data;
  logic [UNIT_SCAN_CHAINS-1:0] scan_out;

  sja_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .lane_valid     ('0),
    .lane_key       ('0),
    .lane_payload   ('0),
    .lane_credit    (lane_credit),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  logic [CORE_PROBES-1:0] core_unknown;
  logic [RING_PROBES-1:0] ring_unknown;

  reset_x_probes probes (
    .core_unknown (core_unknown),
    .ring_unknown (ring_unknown)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // RESETS
  int core_cycles = -1;
  int ring_cycles = -1;

  // The design's assertions are held off until the resets have reached every register,
  // because a disable condition that is still unknown does not disable them.
  initial begin
    $assertoff;
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge clk);
    $asserton;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_cycles = 0;
    ring_cycles = 0;
  end

  always @(posedge clk) begin
    if (core_cycles >= 0) begin
      core_cycles <= core_cycles + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_cycles >= 0) begin
      ring_cycles <= ring_cycles + 1;
    end
  end

  // WATCH
  bit reported_core [CORE_PROBES];
  bit reported_ring [RING_PROBES];
  int unknown_count = 0;
  int unknown_at_start = -1;
  int clear_cycles = -1;

  always @(negedge clk) begin
    if (unknown_at_start < 0) begin
      unknown_at_start = $countones(core_unknown) + $countones(ring_unknown);
    end
    if (core_cycles >= CORE_SETTLE) begin
      for (int i = 0; i < CORE_PROBES; i++) begin
        if (core_unknown[i] && !reported_core[i]) begin
          $display("unknown %s at core cycle %0d after release", CORE_NAMES[i], core_cycles);
          reported_core[i] = 1;
          unknown_count++;
        end
      end
    end
    if (ring_cycles >= RING_SETTLE) begin
      for (int i = 0; i < RING_PROBES; i++) begin
        if (ring_unknown[i] && !reported_ring[i]) begin
          $display("unknown %s at ring cycle %0d after release", RING_NAMES[i], ring_cycles);
          reported_ring[i] = 1;
          unknown_count++;
        end
      end
    end
    if (core_cycles >= 0 && clear_cycles < 0 && dut.u_agg.cfg_done === 1'b1) begin
      clear_cycles = core_cycles;
    end
  end

  initial begin
    wait (core_cycles == WATCH);
    @(negedge clk);
    $display("FIGURE probes %0d", CORE_PROBES + RING_PROBES);
    $display("FIGURE unknown_at_start %0d", unknown_at_start);
    $display("FIGURE watched_cycles %0d", WATCH);
    $display("FIGURE agg_clear_cycles %0d", clear_cycles);
    $display("RESET X %s: %0d control signals unknown", unknown_count == 0 ? "PASS" : "FAIL", unknown_count);
    $finish;
  end

endmodule
