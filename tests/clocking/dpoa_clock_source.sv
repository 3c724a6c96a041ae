// ----------------------------------------------------------------------------
// dpoa_clock_source.sv
// Bench clock with a random start phase
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module dpoa_clock_source #(
  parameter int HALF = 500
) (
  input  logic run,
  output logic clk
);

  // A stopped clock parks low at the end of its high phase
  initial begin
    clk = 1'b0;
    #($urandom_range(2 * HALF, 1));
    forever begin
      #(HALF);
      if (run || clk) clk = ~clk;
    end
  end

endmodule
