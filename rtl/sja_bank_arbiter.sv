// Round-robin arbiter of the eight lanes for one filter bank.
module sja_bank_arbiter
  import sja_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [LANES-1:0] request,
  output logic [LANES-1:0] grant
);

  logic [2:0] grant_pointer;
  logic [2:0] pointer_next;

  logic [LANES-1:0] from_pointer;    // lanes at or after the pointer
  logic [LANES-1:0] upper_request;
  logic [LANES-1:0] upper_first;
  logic [LANES-1:0] lower_first;

  function automatic logic [LANES-1:0] first_set(input logic [LANES-1:0] bits);
    logic [LANES-1:0] below;
    below[0] = 1'b0;
    for (int lane = 1; lane < LANES; lane++) begin
      below[lane] = below[lane-1] | bits[lane-1];
    end
    return bits & ~below;
  endfunction

  // GRANT
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      from_pointer[lane] = 3'(lane) >= grant_pointer;
    end
  end

  assign upper_request = request & from_pointer;
  assign upper_first = first_set(upper_request);
  assign lower_first = first_set(request);

  always_comb begin
    grant = '0;
    if (enable) begin
      grant = (|upper_request) ? upper_first : lower_first;
    end
  end

  // POINTER
  always_comb begin
    pointer_next = grant_pointer;
    if (grant[grant_pointer]) begin
      pointer_next = grant_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_pointer <= '0;
    end else begin
      grant_pointer <= pointer_next;
    end
  end

endmodule
