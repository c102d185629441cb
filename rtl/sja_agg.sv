// Aggregation partition: sums survivors per group code and streams partial aggregates.
module sja_agg
  import sja_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // SCAN
  input  logic                          scan_en,
  input  logic [AGG_SCAN_CHAINS-1:0]    scan_in,
  output logic [AGG_SCAN_CHAINS-1:0]    scan_out,

  // SURVIVORS, ONE PORT PER AGGREGATION BANK
  input  logic [AGG_BANKS-1:0]          sv_valid,
  output logic [AGG_BANKS-1:0]          sv_ready,
  input  logic [AGG_BANKS-1:0]          sv_flush,
  input  logic [AGG_BANKS*GROUP_W-1:0]  sv_group,
  input  logic [AGG_BANKS*VALUE_W-1:0]  sv_value,

  // RESULT STREAM
  output logic                          res_valid,
  input  logic                          res_ready,
  output logic [RESULT_W-1:0]           res_data,

  // CONFIGURATION
  input  logic                          cfg_valid,
  input  logic [1:0]                    cfg_op,
  output logic                          cfg_done
);

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  localparam int RECORD_W = SUM_W + COUNT_W + GROUP_TAG_W + SLOT_W + 2;

  // RESET AND CONFIGURATION PIN REGISTERS
  logic       reset_n;
  logic       command_valid;
  logic [1:0] command_op;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    command_valid <= cfg_valid;
    command_op <= cfg_op;
  end

  // CLEAR
  // The slot clear runs after every core reset and on CLEAR. Banks finish the
  // survivors already taken, then all four invalidate one slot per cycle.
  typedef enum logic [1:0] {
    CLEAR_IDLE,
    CLEAR_WAIT,
    CLEAR_WRITE,
    CLEAR_FINISH
  } clear_state_t;

  clear_state_t           clear_state;
  clear_state_t           clear_state_next;
  logic [SLOT_W-1:0]      clear_slot;
  logic [AGG_BANKS-1:0]   bank_idle;
  logic                   clear_done;

  always_comb begin
    clear_state_next = clear_state;
    case (clear_state)
      CLEAR_IDLE: begin
        if (command_valid & (command_op == CFG_CLEAR)) begin
          clear_state_next = CLEAR_WAIT;
        end
      end
      CLEAR_WAIT: begin
        if (&bank_idle) begin
          clear_state_next = CLEAR_WRITE;
        end
      end
      CLEAR_WRITE: begin
        if (clear_slot == '1) begin
          clear_state_next = CLEAR_FINISH;
        end
      end
      CLEAR_FINISH: begin
        if (&bank_idle) begin
          clear_state_next = CLEAR_IDLE;
        end
      end
    endcase
  end

  assign clear_done = clear_state == CLEAR_FINISH & clear_state_next == CLEAR_IDLE;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_state <= CLEAR_WRITE;
      clear_slot <= '0;
    end else begin
      clear_state <= clear_state_next;
      if (clear_state == CLEAR_WRITE) begin
        clear_slot <= clear_slot + 1'b1;
      end
    end
  end

  // BANKS
  logic [AGG_BANKS-1:0]          bank_flush_seen;
  logic [AGG_BANKS-1:0]          bank_drained;
  logic [AGG_BANKS-1:0]          record_valid;
  logic [AGG_BANKS*RECORD_W-1:0] record_data;
  logic [AGG_BANKS-1:0]          record_pop;
  logic                          flush_done;

  for (genvar bank = 0; bank < AGG_BANKS; bank++) begin : g_bank
    sja_agg_bank u_bank (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .sv_valid      (sv_valid[bank]),
      .sv_ready      (sv_ready[bank]),
      .sv_flush      (sv_flush[bank]),
      .sv_slot       (sv_group[bank*GROUP_W+2 +: SLOT_W]),
      .sv_tag        (sv_group[bank*GROUP_W+2+SLOT_W +: GROUP_TAG_W]),
      .sv_value      (sv_value[bank*VALUE_W +: VALUE_W]),
      .hold          (clear_state == CLEAR_WRITE | clear_state == CLEAR_FINISH),
      .hold_next     (clear_state_next != CLEAR_IDLE),
      .clear_write   (clear_state == CLEAR_WRITE),
      .clear_slot    (clear_slot),
      .flush_start   (&bank_flush_seen),
      .flush_done    (flush_done),
      .flush_seen    (bank_flush_seen[bank]),
      .drained       (bank_drained[bank]),
      .idle          (bank_idle[bank]),
      .record_valid  (record_valid[bank]),
      .record_data   (record_data[bank*RECORD_W +: RECORD_W]),
      .record_pop    (record_pop[bank])
    );
  end

  // END MARKER
  // The marker is offered once every bank has drained. The merge sends it only
  // when no FIFO holds a record.
  logic marker_sent;
  logic marker_pop;
  logic marker_taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marker_sent <= 1'b0;
      flush_done <= 1'b0;
      cfg_done <= 1'b0;
    end else begin
      if (marker_pop) begin
        marker_sent <= 1'b1;
      end else if (flush_done) begin
        marker_sent <= 1'b0;
      end
      flush_done <= marker_taken;
      cfg_done <= clear_done | marker_taken;
    end
  end

  // RESULT STREAM
  sja_agg_merge u_merge (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_pop   (record_pop),
    .marker_valid (&bank_drained & !marker_sent),
    .marker_pop   (marker_pop),
    .marker_taken (marker_taken),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data)
  );

endmodule
