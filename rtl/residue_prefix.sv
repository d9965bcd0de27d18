// ===========================================================================
// residue_prefix.sv : levels of a modulo-10 Sklansky prefix network
// ===========================================================================

// Applies levels FIRST to FIRST + COUNT - 1 of the network, so that a prefix
// sum can be split across a register. All levels give inclusive sums.

module residue_prefix #(
  parameter int ENTRIES = 16,
  parameter int FIRST   = 0,
  parameter int COUNT   = 4
) (
  input  logic [4*ENTRIES-1:0] leaf,
  output logic [4*ENTRIES-1:0] prefix
);

  logic [4*ENTRIES-1:0] level [COUNT+1];

  assign level[0] = leaf;

  for (genvar n = 0; n < COUNT; n++) begin : g_level
    localparam int L = FIRST + n;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      if (((i >> L) & 1) == 1) begin : g_add
        residue_add u_add (
          .a   (level[n][4*i +: 4]),
          .b   (level[n][4*(((i >> L) << L) - 1) +: 4]),
          .sum (level[n+1][4*i +: 4])
        );
      end else begin : g_pass
        assign level[n+1][4*i +: 4] = level[n][4*i +: 4];
      end
    end
  end

  assign prefix = level[COUNT];

endmodule
