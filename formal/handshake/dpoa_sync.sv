// ----------------------------------------------------------------------------
// dpoa_sync.sv
// Synchronizer model with late first stages
// ----------------------------------------------------------------------------

// Stands in for rtl/dpoa_sync.sv in the handshake check. A first stage whose
// input moved since its previous edge may keep its old value for that edge,
// and then takes the input at the next edge. The choice is free for each
// stage and each edge, so one run covers every order in which a late stage
// can resolve.
module dpoa_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;
  logic [WIDTH-1:0] input_before;
  logic [WIDTH-1:0] late_before;
  logic [WIDTH-1:0] late;

  // Left undriven here. The script that reads this model makes it a free
  // input at every step.
  logic [WIDTH-1:0] resolve_late;

  assign late = resolve_late & (data_in ^ input_before) & ~late_before;

  always_ff @(posedge clk) begin
    input_before <= data_in;
    if (!reset_n) begin
      first_stage  <= RESET_VALUE;
      second_stage <= RESET_VALUE;
      late_before  <= '0;
    end else begin
      first_stage  <= (first_stage & late) | (data_in & ~late);
      second_stage <= first_stage;
      late_before  <= late;
    end
  end

  assign data_out = second_stage;

endmodule
