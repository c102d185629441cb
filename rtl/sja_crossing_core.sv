// Core side of the ring crossing: takes a held request, runs it and acknowledges it.
module sja_crossing_core
  import sja_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // CROSSING
  input  logic               crossing_request,      // ring_clk domain
  input  logic               crossing_write,        // held while requested
  input  logic [15:0]        crossing_address,      // held while requested
  input  logic [INDEX_W-1:0] crossing_wdata,        // held while requested
  output logic               crossing_acknowledge,
  output logic [1:0]         crossing_result,

  // CORE ACCESS
  output logic               access_valid,
  output logic               access_write,
  output logic [15:0]        access_address,
  output logic [INDEX_W-1:0] access_wdata,
  input  logic               access_done,
  input  logic               access_refused
);

  // CORE ACCESS OUTCOME
  localparam logic [1:0] ACCESS_DONE = 2'd1;
  localparam logic [1:0] ACCESS_REFUSED = 2'd2;
  localparam logic [1:0] ACCESS_ABANDONED = 2'd3;

  typedef enum logic [1:0] {
    STATE_START,
    STATE_IDLE,
    STATE_ACCESS,
    STATE_RELEASE
  } state_t;

  // SYNCHRONIZER
  logic request_sync;

  sja_sync u_request_sync (
    .clk (clk),
    .d   (crossing_request),
    .q   (request_sync)
  );

  // HANDSHAKE
  // A request that is up in the first cycle after a core reset was raised before it, so
  // it is acknowledged without running again.
  state_t state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_START;
      crossing_acknowledge <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (state)
        STATE_START: begin
          if (request_sync) begin
            crossing_acknowledge <= 1'b1;
            state <= STATE_RELEASE;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (request_sync) begin
            access_valid <= 1'b1;
            state <= STATE_ACCESS;
          end
        end
        STATE_ACCESS: begin
          if (access_done) begin
            crossing_acknowledge <= 1'b1;
            state <= STATE_RELEASE;
          end
        end
        default: begin
          if (!request_sync) begin
            crossing_acknowledge <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // RESULT
  // The result has no reset and changes only as the acknowledge rises, because the ring
  // side may still sample it after a short core reset has dropped the acknowledge.
  // An access that ran before the reset keeps its outcome, so the ring side gets the same
  // answer however long the reset lasts.
  logic performed;  // the request now up has run

  always_ff @(posedge clk) begin
    if (rst_n && state == STATE_RELEASE && !request_sync) begin
      performed <= 1'b0;
    end else if (rst_n && state == STATE_ACCESS && access_done) begin
      performed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && state == STATE_START && request_sync && !performed) begin
      crossing_result <= ACCESS_ABANDONED;
    end else if (rst_n && state == STATE_ACCESS && access_done) begin
      crossing_result <= access_refused ? ACCESS_REFUSED : ACCESS_DONE;
    end
  end

  // REQUEST CAPTURE
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && request_sync) begin
      access_write <= crossing_write;
      access_address <= crossing_address;
      access_wdata <= crossing_wdata;
    end
  end

endmodule
