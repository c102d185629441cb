// Result FIFO of one aggregation bank, with one clock gate per entry.
module sja_agg_fifo #(
  parameter int WIDTH = 110,
  parameter int DEPTH = 4,
  localparam int POINTER_W = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 push,
  input  logic [WIDTH-1:0]     push_data,
  input  logic                 pop,
  output logic                 head_valid,
  output logic [WIDTH-1:0]     head_data,
  output logic [POINTER_W:0]   count
);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [WIDTH-1:0]     entry [DEPTH];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_W+1)'(push) - (POINTER_W+1)'(pop);
    end
  end

  // ENTRIES
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_enable;
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    assign entry_enable = (push & (write_pointer == POINTER_W'(index))) | !reset_n;

    sja_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[index] = stored;
  end

  // HEAD
  assign head_valid = count != '0;
  assign head_data = entry[read_pointer];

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

  fifo_overflow : assert property (@(posedge clk) disable iff (!checks_armed || reset_n !== 1'b1)
    !(count == (POINTER_W+1)'(DEPTH) && push && !pop))
    else $error("sja_agg_fifo: push while the FIFO is full");
  fifo_underflow : assert property (@(posedge clk) disable iff (!checks_armed || reset_n !== 1'b1)
    !(count == '0 && pop))
    else $error("sja_agg_fifo: pop while the FIFO is empty");

endmodule
