// Seed matrix of the section hash, one clock-gated register per row.
module sja_section_seeds
  import sja_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,
  input  logic                         write,
  input  logic [4:0]                   row,
  input  logic [INDEX_W-1:0]           write_data,
  output logic [SEED_ROWS*INDEX_W-1:0] seeds
);

  logic [INDEX_W-1:0] row_data;

  // Every gate opens during reset, so the rows clear with it.
  assign row_data = rst_n ? write_data : '0;

  for (genvar seed_row = 0; seed_row < SEED_ROWS; seed_row++) begin : g_row
    logic               row_enable;
    logic               row_clk;
    logic [INDEX_W-1:0] seed;

    assign row_enable = !rst_n || (write && row == 5'(seed_row));

    sja_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_enable),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      seed <= row_data;
    end

    assign seeds[seed_row*INDEX_W +: INDEX_W] = seed;
  end

endmodule
