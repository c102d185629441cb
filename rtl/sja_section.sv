// Section partition: hashes the lane keys and serves them from eight filter banks.
module sja_section
  import sja_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // SCAN
  input  logic                         scan_en,
  input  logic [SECTION_SCAN_CHAINS-1:0] scan_in,
  output logic [SECTION_SCAN_CHAINS-1:0] scan_out,

  // REQUESTS FROM THE TOP
  input  logic [LANES-1:0]             req_valid,
  input  logic [LANES*KEY_W-1:0]       req_key,
  input  logic [LANES*TAG_W-1:0]       req_tag,
  input  logic [LANES-1:0]             req_op,
  output logic [2*LANES-1:0]           req_credit,

  // RESPONSES, ONE SLOT PER LANE AND BANK HALF
  output logic [2*LANES-1:0]           rsp_valid,
  output logic [2*LANES*TAG_W-1:0]     rsp_tag,
  output logic [2*LANES-1:0]           rsp_hit,

  // CONFIGURATION
  input  logic                         cfg_valid,
  input  logic [1:0]                   cfg_op,
  input  logic [4:0]                   cfg_row,
  input  logic [INDEX_W-1:0]           cfg_wdata,
  output logic [INDEX_W-1:0]           cfg_rdata,
  output logic                         cfg_done
);

  localparam int LANE_W = $clog2(LANES);

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // RESET
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // REQUEST REGISTER
  logic [LANES-1:0]       request_valid;
  logic [LANES*KEY_W-1:0] request_key;
  logic [LANES*TAG_W-1:0] request_tag;
  logic [LANES-1:0]       request_op;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= req_valid;
    end
    request_key <= req_key;
    request_tag <= req_tag;
    request_op <= req_op;
  end

  // CONFIGURATION REGISTER
  logic               config_valid;
  logic [1:0]         config_op;
  logic [4:0]         config_row;
  logic [INDEX_W-1:0] config_data;
  logic               seed_write;
  logic               seed_read;
  logic               clear_start;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= cfg_valid;
    end
    config_op <= cfg_op;
    config_row <= cfg_row;
    config_data <= cfg_wdata;
  end

  assign seed_write = config_valid && config_op == CFG_SEED_WRITE;
  assign seed_read = config_valid && config_op == CFG_SEED_READ;
  assign clear_start = config_valid && config_op == CFG_CLEAR;

  // SEEDS
  logic [SEED_ROWS*INDEX_W-1:0] seeds;
  logic [INDEX_W-1:0]           seed_rows [SEED_ROWS];

  sja_section_seeds u_seeds (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (scan_en),
    .write       (seed_write),
    .row         (config_row),
    .write_data  (config_data),
    .seeds       (seeds)
  );

  always_comb begin
    for (int row = 0; row < SEED_ROWS; row++) begin
      seed_rows[row] = seeds[row*INDEX_W +: INDEX_W];
    end
  end

  // CLEAR SEQUENCE
  logic              clearing;
  logic [WORD_W-1:0] clear_address;
  logic              clear_last;
  logic              clear_finished;

  assign clear_last = clearing && clear_address == WORD_W'(WORDS - 1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing <= 1'b0;
      clear_finished <= 1'b0;
    end else begin
      clear_finished <= clear_last;
      if (clear_start) begin
        clearing <= 1'b1;
      end else if (clear_last) begin
        clearing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + WORD_W'(1);
    end
  end

  // CONFIGURATION RESULT
  // The last clear write reaches the banks one cycle after it is issued, and the
  // done pulse waits for it.
  logic               done;
  logic [INDEX_W-1:0] read_row;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done <= 1'b0;
    end else begin
      done <= seed_write || seed_read || clear_finished;
    end
    if (seed_read) begin
      read_row <= seed_rows[config_row];
    end
  end

  assign cfg_done = done;
  assign cfg_rdata = read_row;

  // HASH REGISTER
  logic [LANES-1:0]         hash_valid;
  logic [BANKS-1:0]         hash_bank [LANES];    // one-hot
  logic [WORD_W-1:0]        hash_word [LANES];
  logic [BIT_W-1:0]         hash_bit [LANES];
  logic [TAG_W-1:0]         hash_tag [LANES];
  logic [LANES-1:0]         hash_op;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hash
    logic [INDEX_W-1:0] index;

    sja_section_hash u_hash (
      .key   (request_key[lane*KEY_W +: KEY_W]),
      .seeds (seeds),
      .index (index)
    );

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        hash_valid[lane] <= 1'b0;
      end else begin
        hash_valid[lane] <= request_valid[lane];
      end
      hash_bank[lane] <= BANKS'(1) << index[INDEX_W-1 -: BANK_W];
      hash_word[lane] <= index[BIT_W +: WORD_W];
      hash_bit[lane] <= index[BIT_W-1:0];
      hash_tag[lane] <= request_tag[lane*TAG_W +: TAG_W];
      hash_op[lane] <= request_op[lane];
    end
  end

  // LANE QUEUES
  logic [BANKS-1:0]    lane_request [LANES];
  logic [BANKS-1:0]    lane_grant [LANES];
  logic [2*WORD_W-1:0] port_word [LANES];
  logic [2*BIT_W-1:0]  port_bit [LANES];
  logic [2*TAG_W-1:0]  port_tag [LANES];
  logic [1:0]          port_op [LANES];
  logic [2*LANES-1:0]  dequeued;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    sja_section_queue u_queue (
      .clk          (clk),
      .rst_n        (reset_n),
      .enqueue      (hash_valid[lane]),
      .enqueue_bank (hash_bank[lane]),
      .enqueue_word (hash_word[lane]),
      .enqueue_bit  (hash_bit[lane]),
      .enqueue_tag  (hash_tag[lane]),
      .enqueue_op   (hash_op[lane]),
      .request      (lane_request[lane]),
      .grant        (lane_grant[lane]),
      .port_word    (port_word[lane]),
      .port_bit     (port_bit[lane]),
      .port_tag     (port_tag[lane]),
      .port_op      (port_op[lane]),
      .dequeued     (dequeued[2*lane +: 2])
    );
  end

  // ARBITERS AND BANKS
  logic [BANKS-1:0]  hit_valid;
  logic [LANE_W-1:0] hit_lane [BANKS];
  logic [TAG_W-1:0]  hit_tag [BANKS];
  logic [BANKS-1:0]  hit;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int HALF = bank / HALF_BANKS;

    logic [LANES-1:0]        request;
    logic [LANES-1:0]        grant;
    logic                    available;
    logic [LANES*WORD_W-1:0] lane_word;
    logic [LANES*BIT_W-1:0]  lane_bit;
    logic [LANES*TAG_W-1:0]  lane_tag;
    logic [LANES-1:0]        lane_op;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_cross
      assign request[lane] = lane_request[lane][bank];
      assign lane_grant[lane][bank] = grant[lane];
      assign lane_word[lane*WORD_W +: WORD_W] = port_word[lane][HALF*WORD_W +: WORD_W];
      assign lane_bit[lane*BIT_W +: BIT_W] = port_bit[lane][HALF*BIT_W +: BIT_W];
      assign lane_tag[lane*TAG_W +: TAG_W] = port_tag[lane][HALF*TAG_W +: TAG_W];
      assign lane_op[lane] = port_op[lane][HALF];
    end

    sja_bank_arbiter u_arbiter (
      .clk     (clk),
      .rst_n   (reset_n),
      .enable  (available),
      .request (request),
      .grant   (grant)
    );

    sja_section_bank u_bank (
      .clk           (clk),
      .rst_n         (reset_n),
      .clearing      (clearing),
      .clear_address (clear_address),
      .grant         (grant),
      .lane_word     (lane_word),
      .lane_bit      (lane_bit),
      .lane_tag      (lane_tag),
      .lane_op       (lane_op),
      .available     (available),
      .hit_valid     (hit_valid[bank]),
      .hit_lane      (hit_lane[bank]),
      .hit_tag       (hit_tag[bank]),
      .hit           (hit[bank])
    );
  end

  // CREDIT REGISTER
  logic [2*LANES-1:0] credit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit <= '0;
    end else begin
      credit <= dequeued;
    end
  end

  assign req_credit = credit;

  // RESPONSE REGISTER
  // A lane port is granted at most once a cycle and every bank has the same latency,
  // so at most one bank of a half answers a lane in any cycle.
  logic [2*LANES-1:0]       response_valid;
  logic [2*LANES*TAG_W-1:0] response_tag;
  logic [2*LANES-1:0]       response_hit;
  logic [2*LANES-1:0]       select_valid;
  logic [TAG_W-1:0]         select_tag [2*LANES];
  logic [2*LANES-1:0]       select_hit;
  logic                     matched;

  always_comb begin
    select_valid = '0;
    select_hit = '0;
    for (int lane_half = 0; lane_half < 2*LANES; lane_half++) begin
      select_tag[lane_half] = '0;
    end
    for (int lane_half = 0; lane_half < 2*LANES; lane_half++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        matched = hit_valid[bank] && hit_lane[bank] == LANE_W'(lane_half / 2)
                  && bank / HALF_BANKS == lane_half % 2;
        select_valid[lane_half] = select_valid[lane_half] | matched;
        select_tag[lane_half] = select_tag[lane_half] | (hit_tag[bank] & {TAG_W{matched}});
        select_hit[lane_half] = select_hit[lane_half] | (hit[bank] & matched);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= '0;
    end else begin
      response_valid <= select_valid;
    end
    for (int lane_half = 0; lane_half < 2*LANES; lane_half++) begin
      response_tag[lane_half*TAG_W +: TAG_W] <= select_tag[lane_half];
    end
    response_hit <= select_hit;
  end

  assign rsp_valid = response_valid;
  assign rsp_tag = response_tag;
  assign rsp_hit = response_hit;

endmodule
