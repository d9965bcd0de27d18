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
  input  logic [8:0]  mw_delta_high,
  input  logic [8:0]  mw_delta_low,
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

  // Both lane sums are kept modulo 0xFFFF. The weight of 256 on even lanes is
  // applied at the end as an 8-bit rotation, which is exact in one's complement.
  logic [15:0] sum_high;
  logic [15:0] sum_low;
  logic        masked_any;
  logic [16:0] add_high;
  logic [16:0] add_low;
  logic [15:0] base_high;
  logic [15:0] base_low;

  assign base_high = mw_first ? 16'd0 : sum_high;
  assign base_low  = mw_first ? 16'd0 : sum_low;
  assign add_high  = {1'b0, base_high} + {8'd0, mw_delta_high};
  assign add_low   = {1'b0, base_low} + {8'd0, mw_delta_low};

  logic        end_valid;
  logic        end_eligible;
  logic        end_udp;
  logic [15:0] end_cksum_old;
  logic        end_header;
  logic [10:0] end_header_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_high        <= '0;
      sum_low         <= '0;
      masked_any      <= 1'b0;
      end_valid       <= 1'b0;
      end_eligible    <= 1'b0;
      end_udp         <= 1'b0;
      end_cksum_old   <= '0;
      end_header      <= 1'b0;
      end_header_addr <= '0;
    end else begin
      if (mw_valid) begin
        sum_high   <= add_high[15:0] + {15'd0, add_high[16]};
        sum_low    <= add_low[15:0] + {15'd0, add_low[16]};
        masked_any <= (masked_any & ~mw_first) | mw_masked;
      end
      end_valid <= mw_valid & mw_last;
      if (mw_valid & mw_last) begin
        end_eligible    <= mw_eligible;
        end_udp         <= mw_udp;
        end_cksum_old   <= mw_cksum_old;
        end_header      <= mw_header;
        end_header_addr <= mw_header_addr;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // New checksum
  // ---------------------------------------------------------------------------

  // ~(~C + ~D) with D = low + (high rotated by 8), all in one's complement
  logic [17:0] triple;
  logic [16:0] fold;
  logic [15:0] total;
  logic [15:0] result;
  logic        rewrite;

  assign triple  = {2'b00, ~end_cksum_old} + {2'b00, ~sum_low} + {2'b00, ~{sum_high[7:0], sum_high[15:8]}};
  assign fold    = {1'b0, triple[15:0]} + {15'd0, triple[17:16]};
  assign total   = fold[15:0] + {15'd0, fold[16]};
  assign result  = (total == 16'hFFFF) ? 16'hFFFF : ~total;
  assign rewrite = masked_any & end_eligible & ~(end_udp & (end_cksum_old == 16'd0));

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
