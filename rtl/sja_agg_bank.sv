// One aggregation bank with its survivor port, slot tables, update pipeline and result FIFO.
module sja_agg_bank
  import sja_pkg::*;
#(
  parameter int RECORD_W = SUM_W + COUNT_W + GROUP_TAG_W + SLOT_W + 2
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  // SURVIVOR PORT
  input  logic                   sv_valid,
  output logic                   sv_ready,
  input  logic                   sv_flush,
  input  logic [SLOT_W-1:0]      sv_slot,
  input  logic [GROUP_TAG_W-1:0] sv_tag,
  input  logic [VALUE_W-1:0]     sv_value,

  // CLEAR AND FLUSH
  input  logic                   hold,            // only invalidations issue
  input  logic                   hold_next,
  input  logic                   clear_write,
  input  logic [SLOT_W-1:0]      clear_slot,
  input  logic                   flush_start,
  input  logic                   flush_done,
  output logic                   flush_seen,
  output logic                   drained,
  output logic                   idle,

  // RECORDS
  output logic                   record_valid,
  output logic [RECORD_W-1:0]    record_data,
  input  logic                   record_pop
);

  localparam int FIFO_DEPTH = 4;
  localparam int TABLE_W = 64;
  localparam int OCCUPIED_BIT = COUNT_W + GROUP_TAG_W;

  typedef struct packed {
    logic                   flush;
    logic [SLOT_W-1:0]      slot;
    logic [GROUP_TAG_W-1:0] tag;
    logic [VALUE_W-1:0]     value;
  } survivor_t;

  typedef enum logic [1:0] {
    RUN,
    FLUSH_WAIT,
    DRAIN,
    DRAIN_END
  } state_t;

  state_t state;

  // SURVIVOR PIN REGISTER
  survivor_t pin;
  logic      pin_valid;
  logic      ready_last;  // sv_ready in the cycle of the transfer
  logic      pin_take;

  always_ff @(posedge clk) begin
    pin_valid <= sv_valid;
    pin.flush <= sv_flush;
    pin.slot <= sv_slot;
    pin.tag <= sv_tag;
    pin.value <= sv_value;
  end

  assign pin_take = pin_valid & ready_last;

  // SKID
  // Two entries are needed because sv_ready is a register and the pin register is
  // overwritten every cycle. A second transfer can land while the first is held.
  survivor_t skid [2];
  logic       skid_write_pointer;
  logic       skid_read_pointer;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic       skid_empty;
  logic       skid_push;
  logic       skid_pop;
  survivor_t  head;
  logic       head_valid;

  assign skid_empty = skid_count == 2'd0;
  assign head_valid = !skid_empty | pin_take;
  assign head = skid_empty ? pin : skid[skid_read_pointer];

  // ISSUE
  logic              record_room;
  logic              take_survivor;
  logic              take_token;
  logic              take_drain;
  logic              issue;
  logic [SLOT_W-1:0] issue_slot;
  logic [SLOT_W-1:0] drain_slot;
  logic              read_enable;
  logic [2:0]        fifo_count;
  logic              update_valid;
  logic              write_valid;
  logic              write_emit;

  // An update in flight may still evict, so it holds a FIFO place.
  assign record_room = ({1'b0, fifo_count} + 4'(update_valid) + 4'(write_valid & write_emit)) < 4'(FIFO_DEPTH);

  assign take_survivor = state == RUN & !hold & head_valid & !head.flush & record_room;
  assign take_token = state == RUN & !hold & head_valid & head.flush;
  assign take_drain = state == DRAIN & !hold & record_room;
  assign issue = take_survivor | take_drain | clear_write;
  assign read_enable = take_survivor | take_drain;

  always_comb begin
    if (clear_write) begin
      issue_slot = clear_slot;
    end else if (state == DRAIN) begin
      issue_slot = drain_slot;
    end else begin
      issue_slot = head.slot;
    end
  end

  // SKID CONTROL
  assign skid_pop = (take_survivor | take_token) & !skid_empty;
  assign skid_push = pin_take & !((take_survivor | take_token) & skid_empty);
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      skid_count <= 2'd0;
      sv_ready <= 1'b0;
      ready_last <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_write_pointer <= !skid_write_pointer;
      end
      if (skid_pop) begin
        skid_read_pointer <= !skid_read_pointer;
      end
      skid_count <= skid_count_next;
      sv_ready <= skid_count_next == 2'd0 & !hold_next;
      ready_last <= sv_ready;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_skid
    logic      skid_enable;
    logic      skid_clk;
    survivor_t stored;

    assign skid_enable = (skid_push & (skid_write_pointer == 1'(index))) | !reset_n;

    sja_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (skid_enable),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      stored <= pin;
    end

    assign skid[index] = stored;
  end

  // BANK STATE
  logic pipeline_empty;

  assign pipeline_empty = !update_valid & !write_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= RUN;
      drain_slot <= '0;
    end else begin
      case (state)
        RUN: begin
          if (take_token) begin
            state <= FLUSH_WAIT;
          end
        end
        FLUSH_WAIT: begin
          if (flush_start & pipeline_empty) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (take_drain) begin
            drain_slot <= drain_slot + 1'b1;
            if (drain_slot == '1) begin
              state <= DRAIN_END;
            end
          end
        end
        DRAIN_END: begin
          if (flush_done) begin
            state <= RUN;
          end
        end
      endcase
    end
  end

  assign flush_seen = state != RUN;
  assign drained = state == DRAIN_END & pipeline_empty;
  assign idle = !pin_take & skid_empty & pipeline_empty;

  // SLOT TABLES
  // The sum table holds the 64-bit sum. The state table holds the occupied bit,
  // the tag and the count of each slot.
  logic [SUM_W-1:0]       table_sum;
  logic [TABLE_W-1:0]     table_state;
  logic                   write_update;
  logic [SLOT_W-1:0]      write_slot;
  logic [GROUP_TAG_W-1:0] write_tag;
  logic [COUNT_W-1:0]     write_count;
  logic [SUM_W-1:0]       write_sum;

  sja_rf_128x64 u_sum_table (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (issue_slot),
    .read_data     (table_sum),
    .write_enable  (write_valid & write_update),
    .write_address (write_slot),
    .write_data    (write_sum)
  );

  sja_rf_128x64 u_state_table (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (issue_slot),
    .read_data     (table_state),
    .write_enable  (write_valid),
    .write_address (write_slot),
    .write_data    ({(TABLE_W-OCCUPIED_BIT-1)'(0), write_update, write_tag, write_count})
  );

  // UPDATE STAGE
  // Forwarding flags are compared at issue against the two operations ahead,
  // which will sit in the write and written registers during the update.
  logic                   update_survivor;
  logic                   update_drain;
  logic                   update_from_write;
  logic                   update_from_written;
  logic [SLOT_W-1:0]      update_slot;
  logic [GROUP_TAG_W-1:0] update_tag;
  logic [VALUE_W-1:0]     update_value;
  logic                   update_enable;
  logic                   update_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_valid <= 1'b0;
      update_survivor <= 1'b0;
      update_drain <= 1'b0;
      update_from_write <= 1'b0;
      update_from_written <= 1'b0;
    end else begin
      update_valid <= issue;
      update_survivor <= take_survivor;
      update_drain <= take_drain;
      update_from_write <= update_valid & (issue_slot == update_slot);
      update_from_written <= write_valid & (issue_slot == write_slot);
    end
  end

  assign update_enable = issue | !reset_n;

  sja_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update_enable),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_slot <= issue_slot;
    update_tag <= head.tag;
    update_value <= head.value;
  end

  // FORWARDING
  logic                   written_update;
  logic [GROUP_TAG_W-1:0] written_tag;
  logic [COUNT_W-1:0]     written_count;
  logic [SUM_W-1:0]       written_sum;
  logic                   old_occupied;
  logic [GROUP_TAG_W-1:0] old_tag;
  logic [COUNT_W-1:0]     old_count;
  logic [SUM_W-1:0]       old_sum;

  always_comb begin
    if (update_from_write) begin
      old_occupied = write_update;
      old_tag = write_tag;
      old_count = write_count;
      old_sum = write_sum;
    end else if (update_from_written) begin
      old_occupied = written_update;
      old_tag = written_tag;
      old_count = written_count;
      old_sum = written_sum;
    end else begin
      old_occupied = table_state[OCCUPIED_BIT];
      old_tag = table_state[COUNT_W +: GROUP_TAG_W];
      old_count = table_state[COUNT_W-1:0];
      old_sum = table_sum;
    end
  end

  // UPDATE
  // A slot at the largest count is evicted before the update, so a count never wraps.
  logic               keep;
  logic               emit;
  logic [SUM_W-1:0]   sum_added;
  logic [COUNT_W-1:0] count_added;
  logic [SUM_W-1:0]   new_sum;
  logic [COUNT_W-1:0] new_count;

  assign keep = old_occupied & (old_tag == update_tag) & !(&old_count);
  assign emit = update_survivor ? old_occupied & !keep : update_drain & old_occupied;
  assign sum_added = old_sum + SUM_W'(update_value);
  assign count_added = old_count + 1'b1;
  assign new_sum = keep ? sum_added : SUM_W'(update_value);
  assign new_count = keep ? count_added : COUNT_W'(1);

  // WRITE STAGE
  logic                   record_drain;
  logic [GROUP_TAG_W-1:0] record_tag;
  logic [COUNT_W-1:0]     record_count;
  logic [SUM_W-1:0]       record_sum;
  logic                   write_enable;
  logic                   write_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      write_update <= 1'b0;
      write_emit <= 1'b0;
    end else begin
      write_valid <= update_valid;
      write_update <= update_survivor;
      write_emit <= update_valid & emit;
    end
  end

  assign write_enable = update_valid | !reset_n;

  sja_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_slot <= update_slot;
    write_tag <= update_tag;
    write_count <= new_count;
    write_sum <= new_sum;
    record_drain <= update_drain;
    record_tag <= old_tag;
    record_count <= old_count;
    record_sum <= old_sum;
  end

  // WRITTEN STAGE
  // The table returns the old word when a read meets a write to the same slot,
  // so the last write is kept one more cycle for forwarding.
  logic written_enable;
  logic written_clk;

  assign written_enable = write_valid | !reset_n;

  sja_clock_gate u_written_gate (
    .clk         (clk),
    .enable      (written_enable),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_update <= write_update;
    written_tag <= write_tag;
    written_count <= write_count;
    written_sum <= write_sum;
  end

  // RESULT FIFO
  sja_agg_fifo #(
    .WIDTH (RECORD_W),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .push       (write_valid & write_emit),
    .push_data  ({record_sum, record_count, record_tag, write_slot, record_drain ? RECORD_DRAIN : RECORD_EVICT}),
    .pop        (record_pop),
    .head_valid (record_valid),
    .head_data  (record_data),
    .count      (fifo_count)
  );

  // CHECKS
  // The checks hold off until a clock edge with reset_n low has reset the registers that they
  // read, since from power-up those may hold any value. checks_armed is read by the checks
  // alone, so synthesis leaves it out.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  skid_overflow : assert property (@(posedge clk) disable iff (!checks_armed || reset_n !== 1'b1)
    !(skid_count == 2'd2 && skid_push && !skid_pop))
    else $error("sja_agg_bank: survivor taken while the skid buffer is full");

endmodule
