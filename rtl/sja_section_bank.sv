// One filter bank with its crossbar leg, request register, read-modify-write and bit select.
module sja_section_bank
  import sja_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // CLEAR
  input  logic                           clearing,
  input  logic [WORD_W-1:0]              clear_address,

  // CROSSBAR, THE ENTRY OF EVERY LANE'S PORT FOR THIS HALF
  input  logic [LANES-1:0]               grant,
  input  logic [LANES*WORD_W-1:0]        lane_word,
  input  logic [LANES*BIT_W-1:0]         lane_bit,
  input  logic [LANES*TAG_W-1:0]         lane_tag,
  input  logic [LANES-1:0]               lane_op,
  output logic                           available,

  // BIT SELECT
  output logic                           hit_valid,
  output logic [$clog2(LANES)-1:0]       hit_lane,
  output logic [TAG_W-1:0]               hit_tag,
  output logic                           hit
);

  localparam int LANE_W = $clog2(LANES);

  // CROSSBAR
  logic [WORD_W-1:0] cross_word;
  logic [BIT_W-1:0]  cross_bit;
  logic [TAG_W-1:0]  cross_tag;
  logic              cross_op;
  logic [LANE_W-1:0] cross_lane;
  logic              granted;

  // BANK REQUEST REGISTER
  logic              macro_enable;
  logic              macro_write;
  logic [WORD_W-1:0] address;
  logic              read;           // read that returns a response
  logic              merge;          // write-back of a build, not a clear
  logic [BIT_W-1:0]  request_bit;
  logic [TAG_W-1:0]  request_tag;
  logic [LANE_W-1:0] request_lane;
  logic              request_op;
  logic              write_back;

  // READ STAGE
  logic              stage_valid;
  logic [BIT_W-1:0]  stage_bit;
  logic [TAG_W-1:0]  stage_tag;
  logic [LANE_W-1:0] stage_lane;
  logic [WORD_BITS-1:0] read_data;
  logic [WORD_BITS-1:0] write_data;

  // CROSSBAR
  always_comb begin
    cross_word = '0;
    cross_bit = '0;
    cross_tag = '0;
    cross_op = 1'b0;
    cross_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      cross_word = cross_word | (lane_word[lane*WORD_W +: WORD_W] & {WORD_W{grant[lane]}});
      cross_bit = cross_bit | (lane_bit[lane*BIT_W +: BIT_W] & {BIT_W{grant[lane]}});
      cross_tag = cross_tag | (lane_tag[lane*TAG_W +: TAG_W] & {TAG_W{grant[lane]}});
      cross_op = cross_op | (lane_op[lane] & grant[lane]);
      cross_lane = cross_lane | (LANE_W'(lane) & {LANE_W{grant[lane]}});
    end
  end

  assign granted = |grant;

  // BANK REQUEST REGISTER
  // A build read is followed by its write-back in the next cycle, and the arbiter
  // grants nobody meanwhile, so a later read of the word sees the update.
  assign write_back = read && request_op == OP_BUILD;
  assign available = !write_back && !clearing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      read <= 1'b0;
    end else if (clearing || write_back) begin
      macro_enable <= 1'b1;
      macro_write <= 1'b1;
      read <= 1'b0;
    end else begin
      macro_enable <= granted;
      macro_write <= 1'b0;
      read <= granted;
    end
  end

  always_ff @(posedge clk) begin
    merge <= write_back;
    if (clearing) begin
      address <= clear_address;
    end else if (!write_back) begin
      address <= cross_word;
    end
    if (!write_back) begin
      request_bit <= cross_bit;
      request_tag <= cross_tag;
      request_lane <= cross_lane;
      request_op <= cross_op;
    end
  end

  // MACRO
  sja_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // READ STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= read;
    end
    stage_bit <= request_bit;
    stage_tag <= request_tag;
    stage_lane <= request_lane;
  end

  // The write-back takes its data straight from the macro output, so it follows the
  // read in the next cycle and costs only one blocked grant. A clear writes zeros.
  always_comb begin
    for (int position = 0; position < WORD_BITS; position++) begin
      write_data[position] = merge && (read_data[position] || stage_bit == BIT_W'(position));
    end
  end

  // BIT SELECT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= stage_valid;
    end
    hit <= read_data[stage_bit];
    hit_lane <= stage_lane;
    hit_tag <= stage_tag;
  end

endmodule
