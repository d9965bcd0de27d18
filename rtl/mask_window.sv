// ===========================================================================
// mask_window.sv : overwrite bits of the last four beats
// ===========================================================================

module mask_window #(
  parameter int BUFFER_BEATS = 1536
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         ms_valid,
  input  logic         ms_first,
  input  logic         ms_last,
  input  logic [9:0]   ms_beat,
  input  logic [10:0]  ms_addr,
  input  logic [8:0]   ms_flow,
  input  logic [5:0]   ms_cksum_word,
  input  logic         ms_eligible,
  input  logic         ms_udp,
  input  logic [15:0]  ms_cksum_old,
  input  logic [15:0]  ms_digit,
  input  logic [63:0]  ms_value,
  input  logic [95:0]  ms_ordinal,
  input  logic [1:0]   ms_match_valid,
  input  logic [11:0]  ms_match_first,
  input  logic [11:0]  ms_match_last,

  output logic         mw_valid,
  output logic         mw_first,
  output logic         mw_last,
  output logic         mw_eligible,
  output logic         mw_udp,
  output logic [15:0]  mw_cksum_old,
  output logic [47:0]  mw_delta_high,
  output logic [47:0]  mw_delta_low,
  output logic         mw_masked,
  output logic         mw_header,
  output logic [10:0]  mw_header_addr,

  output logic [3:0]   final_valid,
  output logic [10:0]  final_addr,
  output logic [63:0]  final_data,
  output logic         final_end
);

  // ---------------------------------------------------------------------------
  // Window slots
  // ---------------------------------------------------------------------------

  // Slot j holds beat k-j of the current frame while beat k is at the input.
  // A run's end is seen at the byte after it, which can follow a trailing
  // separator, so a 37-byte match starts up to 38 bytes before that byte.
  // The oldest slot therefore keeps digit flags, values and ordinals of
  // lanes 10 to 15 only.
  localparam int LOW_LANE = 10;

  logic [15:0] slot_digit   [1:3];
  logic [3:0]  slot_value   [1:3][16];
  logic [5:0]  slot_ordinal [1:3][16];
  logic [15:0] slot_mask    [1:3];

  logic [3:0]  cur_value   [0:3][16];
  logic [5:0]  cur_ordinal [0:3][16];
  logic [15:0] cur_present [0:3];
  logic [15:0] cur_mask    [0:3];
  logic [15:0] new_mask    [0:3];
  logic [15:0] newly       [0:3];
  logic [3:0]  slot_live;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      slot_live[j] = ms_valid & (ms_beat >= 10'(j));
    end
    for (int i = 0; i < 16; i++) begin
      cur_value[0][i]   = ms_value[4*i +: 4];
      cur_ordinal[0][i] = ms_ordinal[6*i +: 6];
      for (int j = 1; j < 4; j++) begin
        cur_value[j][i]   = slot_value[j][i];
        cur_ordinal[j][i] = slot_ordinal[j][i];
      end
    end
    cur_present[0] = ms_digit;
    cur_mask[0]    = '0;
    for (int j = 1; j < 4; j++) begin
      cur_present[j] = slot_digit[j];
      cur_mask[j]    = slot_mask[j];
    end
    cur_present[3][LOW_LANE-1:0] = '0;
  end

  // ---------------------------------------------------------------------------
  // Match ranges
  // ---------------------------------------------------------------------------

  logic [5:0] match_span [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      match_span[k] = ms_match_last[6*k +: 6] - ms_match_first[6*k +: 6];
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 16; i++) begin
        logic       hit;
        logic [5:0] offset;
        hit = 1'b0;
        for (int k = 0; k < 2; k++) begin
          offset = cur_ordinal[j][i] - ms_match_first[6*k +: 6];
          hit    = hit | (ms_match_valid[k] & (offset <= match_span[k]));
        end
        newly[j][i]    = slot_live[j] & cur_present[j][i] & hit & ~cur_mask[j][i];
        new_mask[j][i] = cur_mask[j][i] | newly[j][i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Masked byte sums
  // ---------------------------------------------------------------------------

  // Even lanes are even frame offsets (weight 256), odd lanes odd ones. Every
  // four lanes of one parity give a partial sum, and the checksum unit adds
  // the eight of each parity in carry-save form, so this stage keeps to two
  // adder levels.
  logic [3:0] term     [2][32];
  logic [4:0] level1   [2][16];
  logic [5:0] partial  [2][8];
  logic       any_newly;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int t = 0; t < 32; t++) begin
        term[h][t] = '0;
      end
      for (int j = 0; j < 4; j++) begin
        for (int n = 0; n < 8; n++) begin
          if (newly[j][2*n+h]) begin
            term[h][8*j+n] = cur_value[j][2*n+h] + 4'd6;
          end
        end
      end
      for (int t = 0; t < 16; t++) begin
        level1[h][t] = {1'b0, term[h][2*t]} + {1'b0, term[h][2*t+1]};
      end
      for (int t = 0; t < 8; t++) begin
        partial[h][t] = {1'b0, level1[h][2*t]} + {1'b0, level1[h][2*t+1]};
      end
    end
    any_newly = 1'b0;
    for (int j = 0; j < 4; j++) begin
      any_newly = any_newly | (|newly[j]);
    end
  end

  // ---------------------------------------------------------------------------
  // Final beats
  // ---------------------------------------------------------------------------

  // Position p of a departing group is beat k-3+p. The newest beat is final
  // only at the frame's last beat, and beat 1 is written later with the new
  // checksum, so it never departs here.
  logic [3:0]  depart;
  logic [63:0] depart_data;
  logic [10:0] oldest_addr;
  logic [10:0] header_addr;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      depart[p]             = slot_live[3-p] & (ms_last | (p == 0)) & (ms_beat != 10'(4 - p));
      depart_data[16*p +: 16] = new_mask[3-p];
      if (ms_beat == 10'(3 - p)) begin
        depart_data[16*p +: 16] = {1'b0, ms_cksum_word, ms_flow};
      end
    end
  end

  assign oldest_addr = (ms_addr < 11'd3) ? ms_addr + 11'(BUFFER_BEATS - 3) : ms_addr - 11'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_addr <= '0;
    end else if (ms_valid & (ms_beat == 10'd1)) begin
      header_addr <= ms_addr;
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (ms_valid) begin
      slot_digit[1] <= ms_digit;
      slot_digit[2] <= slot_digit[1];
      slot_digit[3] <= slot_digit[2];
      for (int i = 0; i < 16; i++) begin
        slot_value[1][i]   <= cur_value[0][i];
        slot_value[2][i]   <= slot_value[1][i];
        slot_ordinal[1][i] <= cur_ordinal[0][i];
        slot_ordinal[2][i] <= slot_ordinal[1][i];
      end
      for (int i = LOW_LANE; i < 16; i++) begin
        slot_value[3][i]   <= slot_value[2][i];
        slot_ordinal[3][i] <= slot_ordinal[2][i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 1; j < 4; j++) begin
        slot_mask[j] <= '0;
      end
      mw_valid       <= 1'b0;
      mw_first       <= 1'b0;
      mw_last        <= 1'b0;
      mw_eligible    <= 1'b0;
      mw_udp         <= 1'b0;
      mw_cksum_old   <= '0;
      mw_delta_high  <= '0;
      mw_delta_low   <= '0;
      mw_masked      <= 1'b0;
      mw_header      <= 1'b0;
      mw_header_addr <= '0;
      final_valid       <= '0;
      final_addr        <= '0;
      final_data        <= '0;
      final_end         <= 1'b0;
    end else begin
      if (ms_valid) begin
        slot_mask[1] <= new_mask[0];
        slot_mask[2] <= new_mask[1];
        slot_mask[3] <= new_mask[2];
      end
      mw_valid      <= ms_valid;
      mw_first      <= ms_valid & ms_first;
      mw_last       <= ms_valid & ms_last;
      for (int t = 0; t < 8; t++) begin
        mw_delta_high[6*t +: 6] <= partial[0][t];
        mw_delta_low[6*t +: 6]  <= partial[1][t];
      end
      mw_masked     <= any_newly;
      if (ms_valid & ms_last) begin
        mw_eligible    <= ms_eligible;
        mw_udp         <= ms_udp;
        mw_cksum_old   <= ms_cksum_old;
        mw_header      <= (ms_beat != 10'd0);
        mw_header_addr <= (ms_beat == 10'd1) ? ms_addr : header_addr;
      end
      final_valid <= depart;
      final_end   <= ms_valid & ms_last;
      if (ms_valid) begin
        final_addr <= oldest_addr;
        final_data <= depart_data;
      end
    end
  end

endmodule
