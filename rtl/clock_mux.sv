// ===========================================================================
// clock_mux.sv : static clock select built from kit cells
// ===========================================================================

module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no MUX2 cell. The select must stay static while either
  // clock runs.
  INVx1_ASAP7_75t_R u_select_n (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_and_or (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
