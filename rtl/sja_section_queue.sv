// Request queue of one lane with a list per bank and two dispatch ports.
module sja_section_queue
  import sja_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // ENQUEUE
  input  logic                    enqueue,
  input  logic [BANKS-1:0]        enqueue_bank,     // one-hot
  input  logic [WORD_W-1:0]       enqueue_word,
  input  logic [BIT_W-1:0]        enqueue_bit,
  input  logic [TAG_W-1:0]        enqueue_tag,
  input  logic                    enqueue_op,

  // DISPATCH PORTS, BANKS 0-3 AND 4-7
  output logic [BANKS-1:0]        request,
  input  logic [BANKS-1:0]        grant,
  output logic [2*WORD_W-1:0]     port_word,
  output logic [2*BIT_W-1:0]      port_bit,
  output logic [2*TAG_W-1:0]      port_tag,
  output logic [1:0]              port_op,
  output logic [1:0]              dequeued
);

  localparam int DEPTH = LANE_QUEUE_DEPTH;
  localparam int ENTRY_INDEX_W = $clog2(DEPTH);
  localparam int POINTER_W = $clog2(HALF_BANKS);

  // ENTRY STORAGE
  logic [WORD_W-1:0]              entry_word [DEPTH];
  logic [BIT_W-1:0]               entry_bit [DEPTH];
  logic [TAG_W-1:0]               entry_tag [DEPTH];
  logic                           entry_op [DEPTH];
  logic [DEPTH-1:0]               occupied;
  logic [ENTRY_INDEX_W-1:0]       next_slot [DEPTH];     // next younger entry of the same bank

  // BANK LISTS
  logic [BANKS-1:0]               holding;
  logic [ENTRY_INDEX_W-1:0]       head [BANKS];         // oldest entry of the bank
  logic [ENTRY_INDEX_W-1:0]       tail [BANKS];
  logic [BANKS-1:0]               single;
  logic [BANKS-1:0]               enqueue_here;
  logic [BANKS-1:0]               emptied;
  logic [DEPTH-1:0]               released;
  logic [ENTRY_INDEX_W-1:0]       link_slot;            // tail that the new entry joins

  logic [ENTRY_INDEX_W-1:0]       free_slot;
  logic [DEPTH-1:0]               free_onehot;

  // DISPATCH PORTS
  logic [POINTER_W-1:0]           request_pointer [2];
  logic [HALF_BANKS-1:0]          pick [2];             // bank each port requests
  logic [POINTER_W-1:0]           pick_index [2];
  logic [ENTRY_INDEX_W-1:0]       port_slot [2];

  function automatic logic [HALF_BANKS-1:0] first_set(input logic [HALF_BANKS-1:0] bits);
    logic [HALF_BANKS-1:0] below;
    below[0] = 1'b0;
    for (int bank = 1; bank < HALF_BANKS; bank++) begin
      below[bank] = below[bank-1] | bits[bank-1];
    end
    return bits & ~below;
  endfunction

  // First bank of bits at or after pointer, wrapping round.
  function automatic logic [HALF_BANKS-1:0] round_robin(input logic [HALF_BANKS-1:0] bits,
                                                        input logic [POINTER_W-1:0] pointer);
    logic [HALF_BANKS-1:0] upper;
    for (int bank = 0; bank < HALF_BANKS; bank++) begin
      upper[bank] = bits[bank] && POINTER_W'(bank) >= pointer;
    end
    return (|upper) ? first_set(upper) : first_set(bits);
  endfunction

  // FREE SLOT
  // The credit loop keeps a freed slot unused until well after it is released,
  // so the choice looks only at the registered occupancy.
  always_comb begin
    free_slot = '0;
    for (int slot = DEPTH - 1; slot >= 0; slot--) begin
      if (!occupied[slot]) begin
        free_slot = ENTRY_INDEX_W'(slot);
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      free_onehot[slot] = enqueue && free_slot == ENTRY_INDEX_W'(slot);
    end
  end

  // PORT REQUESTS
  // Each port's choice is registered. It is computed a cycle early for both outcomes
  // of the current grant, so that the arbiters see a request straight from a flop.
  for (genvar port = 0; port < 2; port++) begin : g_port
    logic [HALF_BANKS-1:0] holding_half;
    logic [HALF_BANKS-1:0] single_half;
    logic [HALF_BANKS-1:0] arriving_half;
    logic [HALF_BANKS-1:0] holding_idle;
    logic [HALF_BANKS-1:0] holding_served;
    logic [POINTER_W-1:0]  pointer_served;

    assign holding_half = holding[port*HALF_BANKS +: HALF_BANKS];
    assign single_half = single[port*HALF_BANKS +: HALF_BANKS];
    assign arriving_half = enqueue_here[port*HALF_BANKS +: HALF_BANKS];
    assign holding_idle = holding_half | arriving_half;
    assign holding_served = (holding_half & ~(pick[port] & single_half)) | arriving_half;
    assign pointer_served = pick_index[port] + POINTER_W'(1);
    assign request[port*HALF_BANKS +: HALF_BANKS] = pick[port];
    assign dequeued[port] = |grant[port*HALF_BANKS +: HALF_BANKS];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_pointer[port] <= '0;
        pick[port] <= '0;
      end else if (dequeued[port]) begin
        request_pointer[port] <= pointer_served;
        pick[port] <= round_robin(holding_served, pointer_served);
      end else begin
        pick[port] <= round_robin(holding_idle, request_pointer[port]);
      end
    end

    always_comb begin
      pick_index[port] = '0;
      port_slot[port] = '0;
      for (int bank = 0; bank < HALF_BANKS; bank++) begin
        if (pick[port][bank]) begin
          pick_index[port] = pick_index[port] | POINTER_W'(bank);
          port_slot[port] = port_slot[port] | head[port*HALF_BANKS + bank];
        end
      end
    end

    assign port_word[port*WORD_W +: WORD_W] = entry_word[port_slot[port]];
    assign port_bit[port*BIT_W +: BIT_W] = entry_bit[port_slot[port]];
    assign port_tag[port*TAG_W +: TAG_W] = entry_tag[port_slot[port]];
    assign port_op[port] = entry_op[port_slot[port]];
  end

  // LIST UPDATE
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      single[bank] = head[bank] == tail[bank];
      enqueue_here[bank] = enqueue && enqueue_bank[bank];
      emptied[bank] = grant[bank] && single[bank];
    end
  end

  always_comb begin
    released = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (grant[bank] && head[bank] == ENTRY_INDEX_W'(slot)) begin
          released[slot] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    link_slot = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      link_slot = link_slot | (tail[bank] & {ENTRY_INDEX_W{enqueue_here[bank]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      holding <= '0;
    end else begin
      occupied <= (occupied & ~released) | free_onehot;
      holding <= (holding & ~emptied) | enqueue_here;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (grant[bank] && !single[bank]) begin
        head[bank] <= next_slot[head[bank]];
      end else if (enqueue_here[bank] && (!holding[bank] || grant[bank])) begin
        head[bank] <= free_slot;
      end
      if (enqueue_here[bank]) begin
        tail[bank] <= free_slot;
      end
    end
  end

  // ENTRY WRITE
  always_ff @(posedge clk) begin
    if (|(enqueue_here & holding)) begin
      next_slot[link_slot] <= free_slot;
    end
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (free_onehot[slot]) begin
        entry_word[slot] <= enqueue_word;
        entry_bit[slot] <= enqueue_bit;
        entry_tag[slot] <= enqueue_tag;
        entry_op[slot] <= enqueue_op;
      end
    end
  end

  // CHECKS
  // The checks hold off until a clock edge with rst_n low has reset the registers that they
  // read, since from power-up those may hold any value. checks_armed is read by the checks
  // alone, so synthesis leaves it out.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // The top holds a credit for every entry that it sends, so an enqueue always finds a free slot.
  queue_overflow : assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    enqueue |-> !(&occupied))
    else $error("sja_section_queue: enqueue while every slot is occupied");

endmodule
