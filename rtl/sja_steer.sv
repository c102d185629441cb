// Survivor steering from the lane heads to the four aggregation ports, with flush tokens.
module sja_steer
  import sja_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,

  // LANE HEADS
  input  logic [LANES-1:0]             survivor_request,
  input  logic [2*LANES-1:0]           survivor_port,
  input  logic [LANES*PAYLOAD_W-1:0]   survivor_payload,
  output logic [LANES-1:0]             survivor_grant,

  // FLUSH
  input  logic                         flush_request,
  output logic                         survivors_busy,

  // AGGREGATION PORTS
  output logic [AGG_BANKS-1:0]         sv_valid,
  input  logic [AGG_BANKS-1:0]         sv_ready,
  output logic [AGG_BANKS-1:0]         sv_flush,
  output logic [AGG_BANKS*GROUP_W-1:0] sv_group,
  output logic [AGG_BANKS*VALUE_W-1:0] sv_value
);

  localparam int QUEUE_DEPTH = 3;      // survivor register and the buffer behind it
  localparam int BUFFER_DEPTH = QUEUE_DEPTH - 1;
  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);

  logic [LANES-1:0]     port_grant [AGG_BANKS];
  logic [AGG_BANKS-1:0] port_busy;

  always_comb begin
    survivor_grant = '0;
    for (int port = 0; port < AGG_BANKS; port++) begin
      survivor_grant = survivor_grant | port_grant[port];
    end
  end

  assign survivors_busy = |port_busy;

  for (genvar port = 0; port < AGG_BANKS; port++) begin : g_port

    // PORT CREDITS AND FLUSH TOKEN
    // The lanes sit far from the survivor register, so the choice of lane rests on credits
    // kept beside the lanes. A credit comes back one cycle after its entry has gone to the
    // aggregation partition, and three entries cover that loop at one survivor a cycle.
    logic [CREDIT_W-1:0] credit;
    logic                credit_return;
    logic                flush_pending;
    logic                token_push;
    logic                open_port;

    assign token_push = flush_pending && (credit != '0);
    assign open_port = !flush_pending && (credit != '0);

    // ROUND-ROBIN CHOICE OF LANE
    logic [LANES-1:0]     request;
    logic [LANES-1:0]     priority_mask;      // lanes after the last one granted
    logic [LANES-1:1]     mask_register;
    logic [LANES-1:0]     masked_request;
    logic [LANES-1:0]     candidates;
    logic [LANES-1:0]     grant;
    logic [LANES-1:1]     mask_next;
    logic                 earlier;
    logic [PAYLOAD_W-1:0] granted_payload;

    assign priority_mask = {mask_register, 1'b0};

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        request[lane] = open_port && survivor_request[lane] && (survivor_port[2*lane +: 2] == 2'(port));
      end
      masked_request = request & priority_mask;
      candidates = (masked_request != '0) ? masked_request : request;
      earlier = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        grant[lane] = candidates[lane] && !earlier;
        earlier = earlier || candidates[lane];
        if (lane < LANES - 1) begin
          mask_next[lane+1] = earlier;
        end
      end
    end

    always_comb begin
      granted_payload = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant[lane]) begin
          granted_payload = granted_payload | survivor_payload[PAYLOAD_W*lane +: PAYLOAD_W];
        end
      end
    end

    assign port_grant[port] = grant;

    logic                 push;
    logic                 push_flush;
    logic [PAYLOAD_W-1:0] push_payload;

    assign push = (grant != '0) || token_push;
    assign push_flush = token_push;
    assign push_payload = token_push ? '0 : granted_payload;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mask_register <= '0;
        credit <= CREDIT_W'(QUEUE_DEPTH);
        flush_pending <= 1'b0;
      end else begin
        if (grant != '0) begin
          mask_register <= mask_next;
        end
        credit <= credit - CREDIT_W'(push) + CREDIT_W'(credit_return);
        flush_pending <= flush_request || (flush_pending && !token_push);
      end
    end

    assign port_busy[port] = (credit != CREDIT_W'(QUEUE_DEPTH)) || flush_pending;

    // SURVIVOR REGISTER
    // An entry goes straight to the survivor register when nothing waits before it.
    logic                 out_valid;
    logic                 out_flush;
    logic [PAYLOAD_W-1:0] out_payload;
    logic                 pop;
    logic                 out_free;
    logic                 buffer_empty;
    logic                 buffer_push;
    logic                 buffer_pop;
    logic [1:0]           buffer_write_pointer;
    logic [1:0]           buffer_read_pointer;
    logic [BUFFER_DEPTH-1:0] buffer_flush;
    logic [PAYLOAD_W-1:0]    buffer_payload [BUFFER_DEPTH];
    logic                 head_flush;
    logic [PAYLOAD_W-1:0] head_payload;
    logic                 out_load;
    logic                 out_clk;

    assign pop = out_valid && sv_ready[port];
    assign out_free = !out_valid || pop;
    assign buffer_empty = (buffer_write_pointer == buffer_read_pointer);
    assign buffer_pop = out_free && !buffer_empty;
    assign buffer_push = push && !(out_free && buffer_empty);
    assign head_flush = buffer_flush[buffer_read_pointer[0]];
    assign head_payload = buffer_payload[buffer_read_pointer[0]];
    assign out_load = out_free && (!buffer_empty || push);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
        out_flush <= 1'b0;
        buffer_write_pointer <= '0;
        buffer_read_pointer <= '0;
        credit_return <= 1'b0;
      end else begin
        if (out_free) begin
          out_valid <= !buffer_empty || push;
          out_flush <= buffer_empty ? push_flush : head_flush;
        end
        if (buffer_push) begin
          buffer_write_pointer <= buffer_write_pointer + 1;
        end
        if (buffer_pop) begin
          buffer_read_pointer <= buffer_read_pointer + 1;
        end
        credit_return <= pop;
      end
    end

    sja_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (out_load),
      .test_enable (test_enable),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_payload <= buffer_empty ? push_payload : head_payload;
    end

    for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_entry
      logic                 entry_clk;
      logic                 entry_flush;
      logic [PAYLOAD_W-1:0] entry_payload;

      sja_clock_gate u_gate (
        .clk         (clk),
        .enable      (buffer_push && (buffer_write_pointer[0] == 1'(entry))),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_flush <= push_flush;
        entry_payload <= push_payload;
      end

      assign buffer_flush[entry] = entry_flush;
      assign buffer_payload[entry] = entry_payload;
    end

    assign sv_valid[port] = out_valid;
    assign sv_flush[port] = out_flush;
    assign sv_group[GROUP_W*port +: GROUP_W] = out_payload[VALUE_W +: GROUP_W];
    assign sv_value[VALUE_W*port +: VALUE_W] = out_payload[VALUE_W-1:0];

  end

endmodule
