// ===========================================================================
// flow_expand.sv : saved digits expanded into carried starts
// ===========================================================================

// Carried digit j (1 is the newest) stands at position -j, and the running
// sums are zero after it. Start j therefore holds minus the sums of digits
// 1 to j, the odd-position sum doubling odd j and the even one even j.

module flow_expand (
  input  logic         clk,
  input  logic [71:0]  digits,
  output logic [143:0] starts
);

  logic [71:0] single;
  logic [71:0] double;
  logic [71:0] leaf_odd;
  logic [71:0] leaf_even;
  logic [71:0] early_odd;
  logic [71:0] early_even;
  logic [71:0] partial_odd;
  logic [71:0] partial_even;
  logic [71:0] sum_odd;
  logic [71:0] sum_even;

  for (genvar j = 0; j < 18; j++) begin : g_leaf
    logic [3:0] odd_term;
    logic [3:0] even_term;

    digit_residue u_residue (
      .digit  (digits[4*j +: 4]),
      .single (single[4*j +: 4]),
      .double (double[4*j +: 4])
    );

    // j counts from 0 here, so even j is digit j+1 at an odd position
    if ((j % 2) == 0) begin : g_odd_position
      assign odd_term  = double[4*j +: 4];
      assign even_term = single[4*j +: 4];
    end else begin : g_even_position
      assign odd_term  = single[4*j +: 4];
      assign even_term = double[4*j +: 4];
    end

    // Negate: the residue modulo 5 becomes 5 - x, the one modulo 2 stands
    assign leaf_odd[4*j +: 4]  = {(odd_term[3:1] == 3'd0) ? 3'd0 : 3'd5 - odd_term[3:1], odd_term[0]};
    assign leaf_even[4*j +: 4] = {(even_term[3:1] == 3'd0) ? 3'd0 : 3'd5 - even_term[3:1], even_term[0]};
  end

  // The first three levels run in the cycle the read data arrives (it comes
  // from a register in flow_state), the last two in the cycle that writes
  // the slots.
  residue_prefix #(
    .ENTRIES (18),
    .FIRST   (0),
    .COUNT   (3)
  ) u_early_odd (
    .leaf   (leaf_odd),
    .prefix (early_odd)
  );

  residue_prefix #(
    .ENTRIES (18),
    .FIRST   (0),
    .COUNT   (3)
  ) u_early_even (
    .leaf   (leaf_even),
    .prefix (early_even)
  );

  always_ff @(posedge clk) begin
    partial_odd  <= early_odd;
    partial_even <= early_even;
  end

  residue_prefix #(
    .ENTRIES (18),
    .FIRST   (3),
    .COUNT   (2)
  ) u_late_odd (
    .leaf   (partial_odd),
    .prefix (sum_odd)
  );

  residue_prefix #(
    .ENTRIES (18),
    .FIRST   (3),
    .COUNT   (2)
  ) u_late_even (
    .leaf   (partial_even),
    .prefix (sum_even)
  );

  // Slot 17 - j takes start j + 1
  for (genvar j = 0; j < 18; j++) begin : g_start
    assign starts[8*(17-j) +: 8] = {sum_even[4*j +: 4], sum_odd[4*j +: 4]};
  end

endmodule
