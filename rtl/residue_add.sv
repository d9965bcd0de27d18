// ===========================================================================
// residue_add.sv : modulo-10 sum in residue form
// ===========================================================================

// A value x modulo 10 is held as {x mod 5, x mod 2}, bits 3:1 and bit 0, so
// that zero is 4'b0000 and two values are equal exactly when their codes are.

module residue_add (
  input  logic [3:0] a,
  input  logic [3:0] b,
  output logic [3:0] sum
);

  logic [3:0] total;
  logic [2:0] reduced;

  assign total   = {1'b0, a[3:1]} + {1'b0, b[3:1]};
  assign reduced = total[2:0] - 3'd5;

  assign sum[0]   = a[0] ^ b[0];
  assign sum[3:1] = (total >= 4'd5) ? reduced : total[2:0];

endmodule
