// ===========================================================================
// bit_synchronizer.sv : two-flop synchronizer for static or slow bits
// ===========================================================================

module bit_synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  // No reset on the first stage, to keep d its only input
  always_ff @(posedge clk) begin
    first_stage <= d;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second_stage <= '0;
    end else begin
      second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule
