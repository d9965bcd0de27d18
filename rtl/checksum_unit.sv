// ===========================================================================
// checksum_unit.sv : one's-complement delta and new L4 checksum
// ===========================================================================

module checksum_unit (
  input  logic        clk,
  input  logic        rst,

  input  logic        mw_valid,
  input  logic        mw_first,
  input  logic        mw_last,
  input  logic        mw_eligible,
  input  logic        mw_udp,
  input  logic [15:0] mw_cksum_old,
  input  logic [47:0] mw_delta_high,
  input  logic [47:0] mw_delta_low,
  input  logic        mw_masked,
  input  logic        mw_header,
  input  logic [10:0] mw_header_addr,

  output logic        ck_valid,
  output logic [15:0] ck_cksum_new,
  output logic        ck_header,
  output logic [10:0] ck_header_addr,
  output logic        ev_frame_rewritten
);

  // ---------------------------------------------------------------------------
  // Delta accumulation
  // ---------------------------------------------------------------------------

  // The new checksum ~(~C + ~D) equals C + D in one's complement, so the
  // received checksum and every weighted lane sum go into one binary sum,
  // which is folded to 16 bits once at the frame end. A frame adds at most
  // 9,216 bytes of 15 each, so 25 bits cannot overflow. The sum is kept in
  // carry-save form, so that a beat adds no carry chain.
  localparam int OPERANDS = 19;

  logic [25:0] sum_save;
  logic [25:0] sum_carry;
  logic [25:0] next_save;
  logic [25:0] next_carry;
  logic        masked_any;

  function automatic logic [51:0] compress(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c);
    logic [24:0] majority;
    majority = (a[24:0] & b[24:0]) | (a[24:0] & c[24:0]) | (b[24:0] & c[24:0]);
    compress = {majority, 1'b0, a ^ b ^ c};
  endfunction

  always_comb begin
    logic [25:0] operand [OPERANDS];
    logic [25:0] reduced [OPERANDS];
    int          count;
    int          kept;
    operand[0] = mw_first ? 26'd0 : sum_save;
    operand[1] = mw_first ? 26'd0 : sum_carry;
    for (int t = 0; t < 8; t++) begin
      operand[2+t]  = {12'd0, mw_delta_high[6*t +: 6], 8'd0};
      operand[10+t] = {20'd0, mw_delta_low[6*t +: 6]};
    end
    operand[18] = mw_last ? {10'd0, mw_cksum_old} : 26'd0;

    // Three-to-two reduction, 19 operands down to 2 in six levels
    count = OPERANDS;
    for (int level = 0; level < 6; level++) begin
      kept = 0;
      for (int i = 0; i < OPERANDS; i++) begin
        reduced[i] = '0;
      end
      for (int i = 0; i < OPERANDS - 2; i += 3) begin
        if (i + 2 < count) begin
          {reduced[kept+1], reduced[kept]} = compress(operand[i], operand[i+1], operand[i+2]);
          kept = kept + 2;
        end
      end
      for (int i = 0; i < OPERANDS; i++) begin
        if ((i >= count - (count % 3)) & (i < count)) begin
          reduced[kept] = operand[i];
          kept = kept + 1;
        end
      end
      for (int i = 0; i < OPERANDS; i++) begin
        operand[i] = reduced[i];
      end
      count = kept;
    end
    next_save  = operand[0];
    next_carry = operand[1];
  end

  logic        end_valid;
  logic        end_eligible;
  logic        end_udp;
  logic        end_zero;
  logic        end_header;
  logic [10:0] end_header_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_save        <= '0;
      sum_carry       <= '0;
      masked_any      <= 1'b0;
      end_valid       <= 1'b0;
      end_eligible    <= 1'b0;
      end_udp         <= 1'b0;
      end_zero        <= 1'b0;
      end_header      <= 1'b0;
      end_header_addr <= '0;
    end else begin
      if (mw_valid) begin
        sum_save   <= next_save;
        sum_carry  <= next_carry;
        masked_any <= (masked_any & ~mw_first) | mw_masked;
      end
      end_valid <= mw_valid & mw_last;
      if (mw_valid & mw_last) begin
        end_eligible    <= mw_eligible;
        end_udp         <= mw_udp;
        end_zero        <= (mw_cksum_old == 16'd0);
        end_header      <= mw_header;
        end_header_addr <= mw_header_addr;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // New checksum
  // ---------------------------------------------------------------------------

  // Folded straight from the carry-save pair, since 2^16 is 1 modulo 0xFFFF.
  // The pair is zero only for a zero sum, which is sent as 0xFFFF.
  logic [17:0] fold;
  logic [16:0] wrap;
  logic [15:0] result;
  logic        sum_zero;
  logic        rewrite;

  assign fold     = {2'd0, sum_save[15:0]} + {2'd0, sum_carry[15:0]} +
                    {8'd0, sum_save[25:16]} + {8'd0, sum_carry[25:16]};
  assign wrap     = {1'b0, fold[15:0]} + {15'd0, fold[17:16]};
  assign sum_zero = (sum_save == 26'd0) & (sum_carry == 26'd0);
  assign result   = sum_zero ? 16'hFFFF : (wrap[16] ? wrap[15:0] + 16'd1 : wrap[15:0]);
  assign rewrite  = masked_any & end_eligible & ~(end_udp & end_zero);

  always_ff @(posedge clk) begin
    if (rst) begin
      ck_valid           <= 1'b0;
      ck_cksum_new       <= '0;
      ck_header          <= 1'b0;
      ck_header_addr     <= '0;
      ev_frame_rewritten <= 1'b0;
    end else begin
      ck_valid           <= end_valid;
      ck_cksum_new       <= rewrite ? result : 16'd0;
      ck_header          <= end_header;
      ck_header_addr     <= end_header_addr;
      ev_frame_rewritten <= end_valid & masked_any;
    end
  end

endmodule
