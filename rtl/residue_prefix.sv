// ===========================================================================
// residue_prefix.sv : inclusive modulo-10 prefix sums, Sklansky network
// ===========================================================================

module residue_prefix #(
  parameter int ENTRIES = 16
) (
  input  logic [4*ENTRIES-1:0] leaf,
  output logic [4*ENTRIES-1:0] prefix
);

  localparam int LEVELS = (ENTRIES > 16) ? 5 : (ENTRIES > 8) ? 4 : (ENTRIES > 4) ? 3 :
                          (ENTRIES > 2) ? 2 : 1;

  logic [4*ENTRIES-1:0] level [LEVELS+1];

  assign level[0] = leaf;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      if (((i >> l) & 1) == 1) begin : g_add
        residue_add u_add (
          .a   (level[l][4*i +: 4]),
          .b   (level[l][4*(((i >> l) << l) - 1) +: 4]),
          .sum (level[l+1][4*i +: 4])
        );
      end else begin : g_pass
        assign level[l+1][4*i +: 4] = level[l][4*i +: 4];
      end
    end
  end

  assign prefix = level[LEVELS];

endmodule
