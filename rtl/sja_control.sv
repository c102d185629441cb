// Core registers, counters, seed access and the command sequencer with its epochs.
module sja_control
  import sja_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // CORE ACCESS
  input  logic                        access_valid,
  input  logic                        access_write,
  input  logic [15:0]                 access_address,
  input  logic [INDEX_W-1:0]          access_wdata,
  output logic                        access_done,
  output logic                        access_refused,
  output logic [RING_W-1:0]           access_rdata,

  // UNIT CONTROL
  output logic [1:0]                  mode,
  output logic                        accept_epoch,
  output logic                        issue_epoch,
  output logic                        command_pending,
  output logic                        flush_request,
  input  logic [1:0]                  epoch_busy,
  input  logic                        survivors_busy,
  input  logic [3:0]                  rows_in,
  input  logic [3:0]                  rows_out,
  input  logic [3:0]                  survivors,
  input  logic                        record_taken,

  // SECTION CONFIGURATION
  output logic [SECTIONS-1:0]         section_cfg_valid,
  output logic [1:0]                  section_cfg_op,
  output logic [4:0]                  section_cfg_row,
  output logic [INDEX_W-1:0]          section_cfg_wdata,
  input  logic [SECTIONS*INDEX_W-1:0] section_cfg_rdata,
  input  logic [SECTIONS-1:0]         section_cfg_done,

  // AGGREGATION CONFIGURATION
  output logic                        agg_cfg_valid,
  output logic [1:0]                  agg_cfg_op,
  input  logic                        agg_cfg_done
);

  // REGISTER ADDRESSES
  localparam logic [15:0] ADDRESS_MODE = 16'h0000;
  localparam logic [15:0] ADDRESS_COMMAND = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [13:0] ADDRESS_COUNTERS = 14'h0004;  // 0x0010 to 0x0013
  localparam logic [8:0]  SEED_PAGE = 9'h002;         // 0x0100 to 0x017F

  // COMMAND VALUES
  localparam logic [1:0] COMMAND_CLEAR = 2'd1;
  localparam logic [1:0] COMMAND_FLUSH = 2'd2;
  localparam logic [1:0] MODE_UNUSED = 2'd3;

  typedef enum logic [1:0] {
    KIND_MODE,
    KIND_CLEAR,
    KIND_FLUSH
  } command_kind_t;

  typedef enum logic [2:0] {
    COMMAND_IDLE,
    COMMAND_DRAIN,
    COMMAND_SURVIVORS,
    COMMAND_CLEARING,
    COMMAND_FLUSHING
  } command_state_t;

  // COUNTERS
  logic [RING_W-1:0] rows_in_total;
  logic [RING_W-1:0] rows_out_total;
  logic [RING_W-1:0] survivors_total;
  logic [RING_W-1:0] records_total;

  sja_event_counter #(.STEP_W(4)) u_rows_in_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (rows_in),
    .value (rows_in_total)
  );

  sja_event_counter #(.STEP_W(4)) u_rows_out_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (rows_out),
    .value (rows_out_total)
  );

  sja_event_counter #(.STEP_W(4)) u_survivors_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (survivors),
    .value (survivors_total)
  );

  sja_event_counter #(.STEP_W(1)) u_records_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (record_taken),
    .value (records_total)
  );

  // STATUS
  logic [1:0] rows_busy;
  logic       survivors_left;
  logic       agg_ready;
  logic       drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_busy <= '0;
      survivors_left <= 1'b0;
      agg_ready <= 1'b0;
    end else begin
      rows_busy <= epoch_busy;
      survivors_left <= survivors_busy;
      if (agg_cfg_done) begin
        agg_ready <= 1'b1;
      end
    end
  end

  assign drained = !command_pending && rows_busy == 2'b00;

  // ACCESS DECODE
  // The address is decoded one cycle ahead of the access check, to keep the wide compares
  // off the paths into the refusal and the read data.
  logic       access_checked;
  logic       select_mode;
  logic       select_command;
  logic       select_status;
  logic       select_counter;
  logic       select_seed;
  logic [1:0] counter_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_checked <= 1'b0;
    end else begin
      access_checked <= access_valid;
    end
    select_mode <= access_address == ADDRESS_MODE;
    select_command <= access_address == ADDRESS_COMMAND;
    select_status <= access_address == ADDRESS_STATUS;
    select_counter <= access_address[15:2] == ADDRESS_COUNTERS;
    select_seed <= access_address[15:7] == SEED_PAGE;
    counter_index <= access_address[1:0];
  end

  // ACCESS CHECK
  logic [1:0]        seed_section;
  logic              mode_change;
  logic              refuse;
  logic [RING_W-1:0] counter_value;
  logic [RING_W-1:0] read_value;

  assign seed_section = access_address[6:5];
  assign mode_change = access_wdata[1:0] != mode;

  always_comb begin
    refuse = 1'b1;
    if (access_write) begin
      if (select_mode) begin
        refuse = access_wdata[1:0] == MODE_UNUSED || (command_pending && mode_change);
      end else if (select_command) begin
        refuse = command_pending || !(access_wdata[1:0] == COMMAND_CLEAR || access_wdata[1:0] == COMMAND_FLUSH);
      end else if (select_seed) begin
        refuse = !(mode == MODE_IDLE && drained);
      end
    end else if (select_seed) begin
      refuse = command_pending;
    end else begin
      refuse = !(select_mode || select_status || select_counter);
    end
  end

  always_comb begin
    case (counter_index)
      2'd0: counter_value = rows_in_total;
      2'd1: counter_value = rows_out_total;
      2'd2: counter_value = survivors_total;
      default: counter_value = records_total;
    endcase
  end

  always_comb begin
    read_value = '0;
    if (select_mode) begin
      read_value[1:0] = mode;
    end else if (select_status) begin
      read_value[2:0] = {agg_ready, drained, command_pending};
    end else if (select_counter) begin
      read_value = counter_value;
    end
  end

  // ACCESS SEQUENCE
  // Register accesses finish in the cycle after the check. Seed accesses wait for the
  // section's cfg_done.
  logic seed_start;
  logic seed_waiting;
  logic seed_done;
  logic register_done;

  assign seed_start = access_checked && select_seed && !refuse;
  assign seed_done = seed_waiting && section_cfg_done[seed_section];
  assign register_done = access_checked && !seed_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_waiting <= 1'b0;
      access_done <= 1'b0;
      access_refused <= 1'b0;
    end else begin
      access_done <= register_done || seed_done;
      if (seed_start) begin
        seed_waiting <= 1'b1;
      end else if (seed_done) begin
        seed_waiting <= 1'b0;
      end
      if (register_done) begin
        access_refused <= refuse;
      end else if (seed_done) begin
        access_refused <= 1'b0;
      end
    end
  end

  // The read data has no reset and changes only as an access finishes, because the ring
  // side may still sample it after a short core reset.
  always_ff @(posedge clk) begin
    if (rst_n && register_done) begin
      access_rdata <= refuse ? '0 : read_value;
    end else if (rst_n && seed_done) begin
      access_rdata <= RING_W'(section_cfg_rdata[seed_section*INDEX_W +: INDEX_W]);
    end
  end

  // COMMAND START
  logic command_start;

  assign command_start = register_done && !refuse && access_write && (select_command || (select_mode && mode_change));

  // COMMAND SEQUENCE
  // Each wait starts seven cycles after its state is entered, so that a row accepted with the
  // old epoch, or the survivor of the last retired row, has reached the registered busy flags.
  command_kind_t          command_kind;
  command_state_t         command_state;
  logic [2:0]             settle;
  logic                   settled;
  logic                   old_epoch_drained;
  logic [SECTIONS:0]      clear_done;
  logic [SECTIONS:0]      clear_done_next;
  logic                   clear_start;

  assign settled = settle == 3'd7;
  assign old_epoch_drained = settled && !rows_busy[issue_epoch] && (command_kind == KIND_MODE || agg_ready);
  assign clear_done_next = clear_done | {agg_cfg_done, section_cfg_done};
  assign clear_start = command_state == COMMAND_SURVIVORS && settled && !survivors_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      accept_epoch <= 1'b0;
      issue_epoch <= 1'b0;
      command_pending <= 1'b0;
      command_kind <= KIND_MODE;
      command_state <= COMMAND_IDLE;
      settle <= '0;
      flush_request <= 1'b0;
      clear_done <= '0;
    end else begin
      flush_request <= 1'b0;
      if (!settled) begin
        settle <= settle + 3'd1;
      end

      case (command_state)
        COMMAND_IDLE: begin
          if (command_start) begin
            if (select_mode) begin
              mode <= access_wdata[1:0];
              command_kind <= KIND_MODE;
            end else if (access_wdata[1:0] == COMMAND_CLEAR) begin
              command_kind <= KIND_CLEAR;
            end else begin
              command_kind <= KIND_FLUSH;
            end
            accept_epoch <= !accept_epoch;
            command_pending <= 1'b1;
            settle <= '0;
            command_state <= COMMAND_DRAIN;
          end
        end
        COMMAND_DRAIN: begin
          if (old_epoch_drained) begin
            case (command_kind)
              KIND_CLEAR: begin
                settle <= '0;
                command_state <= COMMAND_SURVIVORS;
              end
              KIND_FLUSH: begin
                flush_request <= 1'b1;
                command_state <= COMMAND_FLUSHING;
              end
              default: begin
                issue_epoch <= accept_epoch;
                command_pending <= 1'b0;
                command_state <= COMMAND_IDLE;
              end
            endcase
          end
        end
        COMMAND_SURVIVORS: begin
          if (clear_start) begin
            clear_done <= '0;
            command_state <= COMMAND_CLEARING;
          end
        end
        COMMAND_CLEARING: begin
          clear_done <= clear_done_next;
          if (&clear_done_next) begin
            issue_epoch <= accept_epoch;
            command_pending <= 1'b0;
            command_state <= COMMAND_IDLE;
          end
        end
        default: begin
          if (agg_cfg_done) begin
            issue_epoch <= accept_epoch;
            command_pending <= 1'b0;
            command_state <= COMMAND_IDLE;
          end
        end
      endcase
    end
  end

  // CONFIGURATION PORTS
  // The seed row and value come straight from the held access, which is stable until the
  // access has finished.
  assign section_cfg_row = access_address[4:0];
  assign section_cfg_wdata = access_wdata;
  assign agg_cfg_op = section_cfg_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      section_cfg_valid <= '0;
      section_cfg_op <= CFG_SEED_WRITE;
      agg_cfg_valid <= 1'b0;
    end else begin
      section_cfg_valid <= '0;
      agg_cfg_valid <= 1'b0;
      if (seed_start) begin
        section_cfg_valid[seed_section] <= 1'b1;
        section_cfg_op <= access_write ? CFG_SEED_WRITE : CFG_SEED_READ;
      end else if (clear_start) begin
        section_cfg_valid <= '1;
        section_cfg_op <= CFG_CLEAR;
        agg_cfg_valid <= 1'b1;
      end
    end
  end

endmodule
