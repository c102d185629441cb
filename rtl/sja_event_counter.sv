// Wrapping 32-bit event counter, built as two halves with a registered carry between them.
module sja_event_counter #(
  parameter int STEP_W = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [STEP_W-1:0] step,
  output logic [31:0]       value
);

  localparam int HALF_W = 16;

  logic [STEP_W-1:0] step_count;
  logic [HALF_W-1:0] low;
  logic [HALF_W-1:0] high;
  logic              carry;
  logic [HALF_W:0]   low_sum;

  assign low_sum = {1'b0, low} + (HALF_W + 1)'(step_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_count <= '0;
      low <= '0;
      high <= '0;
      carry <= 1'b0;
    end else begin
      step_count <= step;
      low <= low_sum[HALF_W-1:0];
      carry <= low_sum[HALF_W];
      high <= high + HALF_W'(carry);
    end
  end

  // A carry not yet added into the upper half still counts in the value.
  assign value = {high + HALF_W'(carry), low};

endmodule
