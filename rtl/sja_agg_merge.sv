// Round-robin merge of the bank result FIFOs onto the result stream.
module sja_agg_merge
  import sja_pkg::*;
#(
  parameter int RECORD_W = SUM_W + COUNT_W + GROUP_TAG_W + SLOT_W + 2
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,

  // BANK RECORDS
  input  logic [AGG_BANKS-1:0]         record_valid,
  input  logic [AGG_BANKS*RECORD_W-1:0] record_data,
  output logic [AGG_BANKS-1:0]         record_pop,

  // END MARKER
  input  logic                         marker_valid,
  output logic                         marker_pop,
  output logic                         marker_taken,

  // RESULT STREAM
  output logic                         res_valid,
  input  logic                         res_ready,
  output logic [RESULT_W-1:0]          res_data
);

  localparam int BANK_SELECT_W = $clog2(AGG_BANKS);
  localparam int FIELDS_W = SUM_W + COUNT_W + GROUP_W + 2;

  // ROUND-ROBIN CHOICE
  logic [BANK_SELECT_W-1:0] pointer;
  logic [BANK_SELECT_W-1:0] grant;
  logic [BANK_SELECT_W-1:0] candidate;
  logic                     any_record;

  always_comb begin
    grant = pointer;
    for (int offset = AGG_BANKS - 1; offset >= 0; offset--) begin
      candidate = pointer + BANK_SELECT_W'(offset);
      if (record_valid[candidate]) begin
        grant = candidate;
      end
    end
  end

  assign any_record = |record_valid;

  // MERGED WORD
  logic [RECORD_W-1:0] record;
  logic                skid_valid;
  logic                accept;
  logic [FIELDS_W-1:0]   merged_word;

  assign record = record_data[grant*RECORD_W +: RECORD_W];
  assign accept = (any_record | marker_valid) & !skid_valid;

  always_comb begin
    if (any_record) begin
      merged_word = {record[RECORD_W-1:2], grant, record[1:0]};
    end else begin
      merged_word = {(FIELDS_W-2)'(0), RECORD_MARKER};
    end
  end

  always_comb begin
    record_pop = '0;
    record_pop[grant] = accept & any_record;
  end

  assign marker_pop = accept & !any_record;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer <= '0;
    end else if (accept & any_record) begin
      pointer <= grant + 1'b1;
    end
  end

  // OUTPUT AND SKID REGISTERS
  // res_ready enters through the load enable of the output register, which is
  // the only way to keep res_valid and res_data on registers at full rate.
  logic [FIELDS_W-1:0] skid_word;
  logic [FIELDS_W-1:0] result_word;
  logic              result_load;
  logic              skid_enable;
  logic              skid_clk;
  logic              result_enable;
  logic              result_clk;

  assign result_load = !res_valid | res_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (result_load) begin
        res_valid <= skid_valid | accept;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
    end
  end

  assign skid_enable = accept | !reset_n;

  sja_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= merged_word;
  end

  assign result_enable = result_load | !reset_n;

  sja_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (skid_valid) begin
      result_word <= skid_word;
    end else begin
      result_word <= merged_word;
    end
  end

  assign marker_taken = res_valid & res_ready & (result_word[1:0] == RECORD_MARKER);
  assign res_data = {result_word[FIELDS_W-1:2], 16'd0, result_word[1:0]};

endmodule
