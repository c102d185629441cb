`timescale 1ns/1ps
module scan_shift_tb;
  import scan_plan::*;

  localparam realtime PERIOD = 10.0;       // shift clock, 100 MHz

  logic [CLOCKS-1:0] clocks = '0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  int                errors = 0;

  scan_harness dut (
    .clocks   (clocks),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // The output is sampled ahead of the rising edge, so a chain of N flops shows in cycle k
  // the bit that went in at cycle k - N.
  task automatic shift(input logic [CLOCKS-1:0] running, input logic [CHAINS-1:0] bits,
                       output logic [CHAINS-1:0] sampled);
    scan_in = bits;
    #(PERIOD / 4);
    sampled = scan_out;
    #(PERIOD / 4);
    clocks = running;
    #(PERIOD / 2);
    clocks = '0;
  endtask

  function automatic logic [CHAINS-1:0] random_bits();
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits[chain] = 1'($urandom);
    end
    return bits;
  endfunction

  task automatic run_phase(input logic [CLOCKS-1:0] running, input string label, input int random_bits_count,
                           input bit walking_one);
    logic [CHAINS-1:0] active;
    logic [CHAINS-1:0] sampled;
    logic [CHAINS-1:0] resting;
    logic [CHAINS-1:0] history [$];
    int                measured [CHAINS];
    int                changes [CHAINS];
    int                wrong [CHAINS];
    bit                unknown [CHAINS];
    int                window;

    // Cycles to pass the longest chain that shifts in this phase, with room for one longer
    // than traced.
    window = 16;
    for (int chain = 0; chain < CHAINS; chain++) begin
      active[chain] = running[CLOCK[chain]];
      if (active[chain] && LENGTH[chain] + 16 > window) begin
        window = LENGTH[chain] + 16;
      end
      measured[chain] = -1;
      changes[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
    end

    // FLUSH
    // Without the walking one, the chains keep what the last phase left, and the output
    // at the start is only the reference for the chains whose clock is stopped.
    if (walking_one) begin
      repeat (window) shift(running, '0, sampled);
    end
    shift(running, '0, resting);

    // WALKING ONE
    for (int cycle = 0; walking_one && cycle <= window; cycle++) begin
      shift(running, cycle == 0 ? active : '0, sampled);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ($isunknown(sampled[chain]) || $isunknown(resting[chain])) begin
          unknown[chain] = 1;
        end else if (sampled[chain] !== resting[chain]) begin
          changes[chain]++;
          if (measured[chain] < 0) begin
            measured[chain] = cycle;
          end
        end
      end
    end

    // RANDOM WORD
    history.delete();
    for (int cycle = 0; cycle < window + random_bits_count; cycle++) begin
      history.push_back(random_bits());
      shift(running, history[cycle], sampled);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!active[chain]) begin
          if (sampled[chain] !== resting[chain] && LENGTH[chain] > 0) begin
            wrong[chain]++;
          end
        end else if (LENGTH[chain] >= 0 && cycle >= LENGTH[chain]) begin
          if (sampled[chain] !== (history[cycle - LENGTH[chain]][chain] ^ INVERTED[chain])) begin
            wrong[chain]++;
          end
        end
      end
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      string state;
      bit failed;
      if (!active[chain]) begin
        failed = wrong[chain] != 0;
        if (failed) begin
          $display("error chain %0d moved %0d times while its clock %s was stopped (%s)",
                   chain, wrong[chain], CLOCK_NAMES[CLOCK[chain]], label);
        end
        errors += int'(failed);
        continue;
      end
      state = unknown[chain] ? "unknown" : (resting[chain] ? "inverting" : "not-inverting");
      failed = wrong[chain] != 0;
      if (walking_one) begin
        failed = failed || unknown[chain] || resting[chain] !== INVERTED[chain] || measured[chain] != LENGTH[chain]
                 || changes[chain] != 1;
        $display("chain %0d %s: length %0d (traced %0d), %s, %0d errors in %0d random bits%s",
                 chain, label, measured[chain], LENGTH[chain], state, wrong[chain], random_bits_count,
                 changes[chain] > 1 ? $sformatf(", the walking one changed the output %0d times", changes[chain]) : "");
      end
      if (failed) begin
        $display("error chain %0d %s: shifted %0d flops %s, traced %0d %s, %0d wrong bits",
                 chain, label, measured[chain], state, LENGTH[chain],
                 INVERTED[chain] ? "inverting" : "not-inverting", wrong[chain]);
      end
      errors += int'(failed);
    end
  endtask

  initial begin
    void'($urandom(1));

    // Every clock at the shift period, then each clock alone with a shorter word, which shows
    // that no chain crosses into another clock.
    run_phase('1, "all-clocks", RANDOM_BITS, 1);
    if (CLOCKS > 1) begin
      for (int clock = 0; clock < CLOCKS; clock++) begin
        run_phase(CLOCKS'(1) << clock, {CLOCK_NAMES[clock], "-alone"}, RANDOM_BITS / 4, 0);
      end
    end

    $display("SCAN SHIFT %s: %0d errors", errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end

endmodule
