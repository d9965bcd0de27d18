// ===========================================================================
// reset_control.sv : core reset synchronizer and group reset registers
// ===========================================================================

module reset_control (
  input  logic [3:0] clk_group,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic [3:0] core_reset
);

  logic rst_n_sync;

  reset_synchronizer u_reset_synchronizer (
    .clk        (clk_group[0]),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  // One reset register a group, each the root of that group's reset tree
  for (genvar k = 0; k < 4; k++) begin : gen_group
    logic reset_q;

    always_ff @(posedge clk_group[k]) begin
      reset_q <= ~rst_n_sync;
    end

    assign core_reset[k] = reset_q;
  end

endmodule
