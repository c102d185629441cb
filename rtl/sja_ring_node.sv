// Register ring node on ring_clk, with the request side of the crossing into the core.
module sja_ring_node
  import sja_pkg::*;
(
  input  logic               ring_clk,
  input  logic               ring_rst_n,
  input  logic               scan_en,
  input  logic               core_rst_n,            // clk domain

  // RING
  input  logic               ring_in_valid,
  input  logic [RING_W-1:0]  ring_in_data,
  output logic               ring_out_valid,
  output logic [RING_W-1:0]  ring_out_data,

  // CROSSING
  output logic               crossing_request,
  output logic               crossing_write,        // held while requested
  output logic [15:0]        crossing_address,      // held while requested
  output logic [INDEX_W-1:0] crossing_wdata,        // held while requested
  input  logic               crossing_acknowledge,  // clk domain
  input  logic [1:0]         crossing_result,       // held while acknowledged
  input  logic [RING_W-1:0]  crossing_rdata         // held while acknowledged
);

  // FRAME STATUS
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  // RING-SIDE REGISTERS
  localparam logic [15:0] ADDRESS_SNAPSHOT = 16'h8000;
  localparam logic [15:0] ADDRESS_NODE_STATUS = 16'h8001;

  // CORE ACCESS OUTCOME
  localparam logic [1:0] ACCESS_NONE = 2'd0;
  localparam logic [1:0] ACCESS_DONE = 2'd1;

  // REPLY IN THE DATA WORD
  localparam logic [1:0] REPLY_PASS = 2'd0;
  localparam logic [1:0] REPLY_SNAPSHOT = 2'd1;
  localparam logic [1:0] REPLY_NODE_STATUS = 2'd2;
  localparam logic [1:0] REPLY_CROSSING = 2'd3;

  // SYNCHRONIZERS
  logic core_running;
  logic acknowledge_sync;

  sja_sync u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_rst_n),
    .q   (core_running)
  );

  sja_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (crossing_acknowledge),
    .q   (acknowledge_sync)
  );

  logic crossing_pending;

  assign crossing_pending = crossing_request || acknowledge_sync;

  // FRAME TRACKING
  // After a ring reset the node waits for an idle cycle, so that it never takes a data
  // word for a header.
  logic previous_idle;
  logic previous_header;
  logic header_word;
  logic data_word;

  assign header_word = ring_in_valid && previous_idle;
  assign data_word = ring_in_valid && previous_header;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      previous_idle <= 1'b0;
      previous_header <= 1'b0;
    end else begin
      previous_idle <= !ring_in_valid;
      previous_header <= header_word;
    end
  end

  // HEADER DECODE
  logic [3:0]  header_hop;
  logic        header_write;
  logic [1:0]  header_status;
  logic [15:0] header_address;
  logic        frame_taken;
  logic [1:0]  frame_status;
  logic [1:0]  frame_reply;

  assign header_hop = ring_in_data[31:28];
  assign header_write = ring_in_data[27];
  assign header_status = ring_in_data[26:25];
  assign header_address = ring_in_data[15:0];
  assign frame_taken = header_word && header_hop == 4'd0 && header_status == 2'd0;

  always_comb begin
    frame_status = STATUS_ERROR;
    frame_reply = REPLY_PASS;
    if (!header_address[15]) begin
      if (!core_running) begin
        frame_status = STATUS_ERROR;
      end else if (crossing_pending) begin
        frame_status = STATUS_BUSY;
      end else begin
        frame_status = STATUS_DONE;
        frame_reply = REPLY_CROSSING;
      end
    end else if (header_address == ADDRESS_SNAPSHOT && !header_write) begin
      if (crossing_pending) begin
        frame_status = STATUS_BUSY;
      end else begin
        frame_status = STATUS_DONE;
        frame_reply = REPLY_SNAPSHOT;
      end
    end else if (header_address == ADDRESS_NODE_STATUS && !header_write) begin
      frame_status = STATUS_DONE;
      frame_reply = REPLY_NODE_STATUS;
    end
  end

  // OUTPUT WORD
  logic [1:0]        reply;
  logic [1:0]        last_access;
  logic [RING_W-1:0] snapshot;
  logic [RING_W-1:0] node_status;
  logic [RING_W-1:0] out_word;

  assign node_status = {29'd0, last_access, crossing_pending};

  always_comb begin
    out_word = ring_in_data;
    if (frame_taken) begin
      out_word[26:25] = frame_status;
    end else if (header_word && header_hop != 4'd0) begin
      out_word[31:28] = header_hop - 4'd1;
    end else if (data_word && reply == REPLY_SNAPSHOT) begin
      out_word = snapshot;
    end else if (data_word && reply == REPLY_NODE_STATUS) begin
      out_word = node_status;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
      reply <= REPLY_PASS;
    end else begin
      ring_out_valid <= header_word || data_word;
      ring_out_data <= out_word;
      reply <= frame_taken ? frame_reply : REPLY_PASS;
    end
  end

  // REQUEST
  // The request starts with the data word, when the outgoing header still holds the
  // address. An acknowledge still up from an abandoned crossing blocks the start.
  logic crossing_start;
  logic crossing_complete;

  assign crossing_start = data_word && reply == REPLY_CROSSING && !acknowledge_sync;
  assign crossing_complete = crossing_request && acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      crossing_request <= 1'b0;
      last_access <= ACCESS_NONE;
    end else if (crossing_start) begin
      crossing_request <= 1'b1;
    end else if (crossing_complete) begin
      crossing_request <= 1'b0;
      last_access <= crossing_result;
    end
  end

  // HELD REQUEST
  // The held request has no reset, so that a ring reset cannot change it under a core
  // access that has already started.
  logic held_clk;

  sja_clock_gate u_held_gate (
    .clk         (ring_clk),
    .enable      (crossing_start),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    crossing_write <= ring_out_data[27];
    crossing_address <= ring_out_data[15:0];
    crossing_wdata <= ring_in_data[INDEX_W-1:0];
  end

  // SNAPSHOT
  logic              snapshot_enable;
  logic [RING_W-1:0] snapshot_data;
  logic              snapshot_clk;

  assign snapshot_enable = !ring_rst_n || (crossing_complete && !crossing_write);
  assign snapshot_data = (ring_rst_n && crossing_result == ACCESS_DONE) ? crossing_rdata : '0;

  sja_clock_gate u_snapshot_gate (
    .clk         (ring_clk),
    .enable      (snapshot_enable),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= snapshot_data;
  end

endmodule
