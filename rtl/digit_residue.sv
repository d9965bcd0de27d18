// ===========================================================================
// digit_residue.sv : residues of a digit and of its Luhn double
// ===========================================================================

module digit_residue (
  input  logic [3:0] digit,
  output logic [3:0] single,
  output logic [3:0] double
);

  // Codes are {value mod 5, value mod 2}; the double is 2d, or 2d - 9 above 4
  always_comb begin
    case (digit)
      4'd1:    single = {3'd1, 1'b1};
      4'd2:    single = {3'd2, 1'b0};
      4'd3:    single = {3'd3, 1'b1};
      4'd4:    single = {3'd4, 1'b0};
      4'd5:    single = {3'd0, 1'b1};
      4'd6:    single = {3'd1, 1'b0};
      4'd7:    single = {3'd2, 1'b1};
      4'd8:    single = {3'd3, 1'b0};
      4'd9:    single = {3'd4, 1'b1};
      default: single = {3'd0, 1'b0};
    endcase
  end

  always_comb begin
    case (digit)
      4'd1:    double = {3'd2, 1'b0};
      4'd2:    double = {3'd4, 1'b0};
      4'd3:    double = {3'd1, 1'b0};
      4'd4:    double = {3'd3, 1'b0};
      4'd5:    double = {3'd1, 1'b1};
      4'd6:    double = {3'd3, 1'b1};
      4'd7:    double = {3'd0, 1'b1};
      4'd8:    double = {3'd2, 1'b1};
      4'd9:    double = {3'd4, 1'b1};
      default: double = {3'd0, 1'b0};
    endcase
  end

endmodule
