// ===========================================================================
// match_select.sv : longest passing length and mask range
// ===========================================================================

module match_select (
  input  logic         clk,
  input  logic         rst,

  input  logic         tr_valid,
  input  logic         tr_first,
  input  logic         tr_last,
  input  logic [9:0]   tr_beat,
  input  logic [10:0]  tr_addr,
  input  logic [8:0]   tr_flow,
  input  logic [5:0]   tr_cksum_word,
  input  logic         tr_eligible,
  input  logic         tr_udp,
  input  logic [15:0]  tr_cksum_old,
  input  logic [15:0]  tr_digit,
  input  logic [63:0]  tr_value,
  input  logic [95:0]  tr_ordinal,
  input  logic [6:0]   tr_length_pass0,
  input  logic [5:0]   tr_last_ordinal0,
  input  logic [3:0]   tr_length_pass1,
  input  logic [5:0]   tr_last_ordinal1,

  output logic         ms_valid,
  output logic         ms_first,
  output logic         ms_last,
  output logic [9:0]   ms_beat,
  output logic [10:0]  ms_addr,
  output logic [8:0]   ms_flow,
  output logic [5:0]   ms_cksum_word,
  output logic         ms_eligible,
  output logic         ms_udp,
  output logic [15:0]  ms_cksum_old,
  output logic [15:0]  ms_digit,
  output logic [63:0]  ms_value,
  output logic [95:0]  ms_ordinal,
  output logic [1:0]   ms_match_valid,
  output logic [11:0]  ms_match_first,
  output logic [11:0]  ms_match_last
);

  // ---------------------------------------------------------------------------
  // Longest passing length
  // ---------------------------------------------------------------------------

  // Bit l of a pass vector stands for length 13 + l
  logic [4:0] longest0;
  logic [4:0] longest1;

  always_comb begin
    longest0 = 5'd13;
    for (int l = 0; l < 7; l++) begin
      if (tr_length_pass0[l]) begin
        longest0 = 5'(13 + l);
      end
    end
  end

  always_comb begin
    longest1 = 5'd13;
    for (int l = 0; l < 4; l++) begin
      if (tr_length_pass1[l]) begin
        longest1 = 5'(13 + l);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Mask range, first = E - L + 1 and last = E - 4 modulo 64
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      ms_valid       <= 1'b0;
      ms_first       <= 1'b0;
      ms_last        <= 1'b0;
      ms_match_valid <= 2'b00;
    end else begin
      ms_valid       <= tr_valid;
      ms_first       <= tr_first;
      ms_last        <= tr_last;
      ms_match_valid <= {tr_valid & |tr_length_pass1, tr_valid & |tr_length_pass0};
    end
  end

  always_ff @(posedge clk) begin
    ms_match_first[5:0]  <= tr_last_ordinal0 - {1'b0, longest0} + 6'd1;
    ms_match_first[11:6] <= tr_last_ordinal1 - {1'b0, longest1} + 6'd1;
    ms_match_last[5:0]   <= tr_last_ordinal0 - 6'd4;
    ms_match_last[11:6]  <= tr_last_ordinal1 - 6'd4;
    ms_beat              <= tr_beat;
    ms_addr              <= tr_addr;
    ms_flow              <= tr_flow;
    ms_cksum_word        <= tr_cksum_word;
    ms_eligible          <= tr_eligible;
    ms_udp               <= tr_udp;
    ms_cksum_old         <= tr_cksum_old;
    ms_digit             <= tr_digit;
    ms_value             <= tr_value;
    ms_ordinal           <= tr_ordinal;
  end

endmodule
