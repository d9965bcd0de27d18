// ===========================================================================
// delay_line.sv : chain of kit delay cells
// ===========================================================================

module delay_line #(
  parameter int STAGES = 7
) (
  input  logic in,
  output logic out
);

  logic [STAGES:0] tap;

  assign tap[0] = in;

  for (genvar i = 0; i < STAGES; i++) begin : gen_stage
    HB4xp67_ASAP7_75t_R u_cell (
      .A (tap[i]),
      .Y (tap[i+1])
    );
  end

  assign out = tap[STAGES];

endmodule
