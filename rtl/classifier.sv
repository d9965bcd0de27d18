// ===========================================================================
// classifier.sv : payload digit classes, ranks and Luhn prefix sums
// ===========================================================================

module classifier (
  input  logic         clk,
  input  logic         rst,

  input  logic         hw_valid,
  input  logic [127:0] hw_data,
  input  logic         hw_first,
  input  logic         hw_last,
  input  logic [9:0]   hw_beat,
  input  logic [10:0]  hw_addr,
  input  logic [8:0]   hw_flow,
  input  logic         hw_mask_enable,
  input  logic [15:0]  hw_payload,
  input  logic         hw_payload_end,
  input  logic         hw_load,
  input  logic [5:0]   hw_cksum_word,
  input  logic         hw_eligible,
  input  logic         hw_udp,
  input  logic [15:0]  hw_cksum_old,

  output logic         cl_valid,
  output logic         cl_first,
  output logic         cl_last,
  output logic [9:0]   cl_beat,
  output logic [10:0]  cl_addr,
  output logic [8:0]   cl_flow,
  output logic         cl_mask_enable,
  output logic [5:0]   cl_cksum_word,
  output logic         cl_eligible,
  output logic         cl_udp,
  output logic [15:0]  cl_cksum_old,
  output logic         cl_payload_end,
  output logic         cl_load,
  output logic [15:0]  cl_digit,
  output logic [63:0]  cl_value,
  output logic [95:0]  cl_ordinal,
  output logic [4:0]   cl_count,
  output logic [63:0]  cl_ranked,
  output logic [63:0]  cl_partial_even,
  output logic [63:0]  cl_partial_odd,
  output logic         cl_break_any,
  output logic [4:0]   cl_break_first,
  output logic [4:0]   cl_open_count,
  output logic         cl_lead_clear,
  output logic         cl_lead_separator,
  output logic         cl_tail_digit,
  output logic         cl_tail_separator,
  output logic         cl_second_valid,
  output logic         cl_second_break,
  output logic [1:0]   cl_second_start,
  output logic [4:0]   cl_second_end,
  output logic [5:0]   cl_ordinal_base,
  output logic [2:0]   cl_frame_digits
);

  // ---------------------------------------------------------------------------
  // Lane classes (edge 2)
  // ---------------------------------------------------------------------------

  logic [15:0] lane_digit;
  logic [15:0] lane_separator;
  logic [15:0] lane_other;
  logic [63:0] lane_value;

  for (genvar i = 0; i < 16; i++) begin : g_lane
    logic [7:0] lane_byte;

    assign lane_byte         = hw_data[8*i +: 8];
    assign lane_digit[i]     = hw_payload[i] & (lane_byte[7:4] == 4'h3) & (lane_byte[3:0] <= 4'd9);
    assign lane_separator[i] = hw_payload[i] & ((lane_byte == 8'h20) | (lane_byte == 8'h2D));
    assign lane_other[i]     = hw_payload[i] & ~lane_digit[i] & ~lane_separator[i];
    assign lane_value[4*i +: 4] = lane_byte[3:0] & {4{lane_digit[i]}};
  end

  // Run end right after a digit lane. Payload lanes are contiguous, so the
  // two lanes above decide; an end that needs lanes of the next beat is seen
  // there, before its first digit.
  logic [16:0] ahead_other;
  logic [16:0] ahead_separator;
  logic [15:0] lane_break;

  assign ahead_other     = {2'b00, lane_other[15:1]};
  assign ahead_separator = {2'b00, lane_separator[15:1]};

  for (genvar i = 0; i < 16; i++) begin : g_break
    assign lane_break[i] = lane_digit[i] &
                           (ahead_other[i] |
                            (ahead_separator[i] & (ahead_separator[i+1] | ahead_other[i+1])));
  end

  // Digit ranks
  logic [79:0] count_level [5];
  logic [63:0] lane_rank;
  logic [4:0]  beat_count;

  for (genvar i = 0; i < 16; i++) begin : g_count_leaf
    assign count_level[0][5*i +: 5] = {4'd0, lane_digit[i]};
  end

  for (genvar l = 0; l < 4; l++) begin : g_count_level
    for (genvar i = 0; i < 16; i++) begin : g_count_entry
      if (((i >> l) & 1) == 1) begin : g_add
        assign count_level[l+1][5*i +: 5] = count_level[l][5*i +: 5] +
                                            count_level[l][5*(((i >> l) << l) - 1) +: 5];
      end else begin : g_pass
        assign count_level[l+1][5*i +: 5] = count_level[l][5*i +: 5];
      end
    end
  end

  assign lane_rank[3:0] = 4'd0;

  for (genvar i = 1; i < 16; i++) begin : g_rank
    assign lane_rank[4*i +: 4] = count_level[4][5*(i-1) +: 4];
  end

  assign beat_count = count_level[4][79:75];

  // Bytes ahead of the first digit and after the last one
  logic [15:0] digit_below;
  logic [15:0] payload_above;
  logic [15:0] lead_mark;
  logic [15:0] lead_rest;
  logic        lead_clear;
  logic        lead_separator;
  logic [14:0] tail_mark;
  logic        tail_digit;
  logic        tail_separator;

  assign digit_below[0]    = 1'b0;
  assign payload_above[15] = 1'b0;

  for (genvar i = 1; i < 16; i++) begin : g_below
    assign digit_below[i] = |lane_digit[i-1:0];
  end

  for (genvar i = 0; i < 15; i++) begin : g_above
    assign payload_above[i] = |hw_payload[15:i+1];
    assign tail_mark[i]     = lane_digit[i] & lane_separator[i+1] & ~payload_above[i+1];
  end

  assign lead_mark      = (lane_separator | lane_other) & ~digit_below;
  assign lead_rest      = lead_mark & (lead_mark - 16'd1);
  assign lead_clear     = ~|lead_mark;
  assign lead_separator = ~lead_clear & ~|lead_rest & ~|(lead_mark & lane_other);
  assign tail_digit     = |(lane_digit & ~payload_above);
  assign tail_separator = |tail_mark;

  // ---------------------------------------------------------------------------
  // Edge 2 registers
  // ---------------------------------------------------------------------------

  logic         class_valid;
  logic         class_first;
  logic         class_last;
  logic [9:0]   class_beat;
  logic [10:0]  class_addr;
  logic [8:0]   class_flow;
  logic         class_mask_enable;
  logic [5:0]   class_cksum_word;
  logic         class_eligible;
  logic         class_udp;
  logic [15:0]  class_cksum_old;
  logic         class_payload_end;
  logic         class_load;
  logic [15:0]  class_digit;
  logic [63:0]  class_value;
  logic [15:0]  class_break;
  logic [63:0]  class_rank;
  logic [4:0]   class_count;
  logic         class_lead_clear;
  logic         class_lead_separator;
  logic         class_tail_digit;
  logic         class_tail_separator;

  always_ff @(posedge clk) begin
    if (rst) begin
      class_valid       <= 1'b0;
      class_first       <= 1'b0;
      class_last        <= 1'b0;
      class_payload_end <= 1'b0;
      class_load        <= 1'b0;
    end else begin
      class_valid       <= hw_valid;
      class_first       <= hw_first;
      class_last        <= hw_last;
      class_payload_end <= hw_payload_end;
      class_load        <= hw_load;
    end
  end

  always_ff @(posedge clk) begin
    class_beat           <= hw_beat;
    class_addr           <= hw_addr;
    class_flow           <= hw_flow;
    class_mask_enable    <= hw_mask_enable;
    class_cksum_word     <= hw_cksum_word;
    class_eligible       <= hw_eligible;
    class_udp            <= hw_udp;
    class_cksum_old      <= hw_cksum_old;
    class_digit          <= lane_digit;
    class_value          <= lane_value;
    class_break          <= lane_break;
    class_rank           <= lane_rank;
    class_count          <= beat_count;
    class_lead_clear     <= lead_clear;
    class_lead_separator <= lead_separator;
    class_tail_digit     <= tail_digit;
    class_tail_separator <= tail_separator;
  end

  // ---------------------------------------------------------------------------
  // Digits in rank order (edge 3)
  // ---------------------------------------------------------------------------

  // A non-digit lane shares its rank with the next digit, but its value and
  // break bits are zero, so a plain OR over the lanes of one rank is enough.
  // Rank r can only sit in lane r or above.
  logic [63:0] ranked;
  logic [15:0] ranked_break;

  always_comb begin
    ranked       = 64'd0;
    ranked_break = 16'd0;
    for (int r = 0; r < 16; r++) begin
      for (int i = 0; i < 16; i++) begin
        if (i >= r) begin
          ranked[4*r +: 4] = ranked[4*r +: 4] |
                             (class_value[4*i +: 4] & {4{class_rank[4*i +: 4] == 4'(r)}});
          ranked_break[r]  = ranked_break[r] | (class_break[i] & (class_rank[4*i +: 4] == 4'(r)));
        end
      end
    end
  end

  // Luhn prefix sums by rank: even doubles ranks 0, 2, .., odd ranks 1, 3, ..
  // Only the first two levels run here, giving sums inside groups of four
  // ranks; tracker_ring adds the last two.
  logic [63:0] leaf_single;
  logic [63:0] leaf_double;
  logic [63:0] leaf_even;
  logic [63:0] leaf_odd;
  logic [63:0] partial_even;
  logic [63:0] partial_odd;

  for (genvar r = 0; r < 16; r++) begin : g_leaf
    digit_residue u_residue (
      .digit  (ranked[4*r +: 4]),
      .single (leaf_single[4*r +: 4]),
      .double (leaf_double[4*r +: 4])
    );

    if ((r % 2) == 0) begin : g_even_rank
      assign leaf_even[4*r +: 4] = leaf_double[4*r +: 4];
      assign leaf_odd[4*r +: 4]  = leaf_single[4*r +: 4];
    end else begin : g_odd_rank
      assign leaf_even[4*r +: 4] = leaf_single[4*r +: 4];
      assign leaf_odd[4*r +: 4]  = leaf_double[4*r +: 4];
    end
  end

  residue_prefix #(
    .ENTRIES (16),
    .FIRST   (0),
    .COUNT   (2)
  ) u_prefix_even (
    .leaf   (leaf_even),
    .prefix (partial_even)
  );

  residue_prefix #(
    .ENTRIES (16),
    .FIRST   (0),
    .COUNT   (2)
  ) u_prefix_odd (
    .leaf   (leaf_odd),
    .prefix (partial_odd)
  );

  // Run ends by rank: bit r set means a run ends after the digit of rank r
  logic [4:0]  break_first;
  logic [4:0]  break_last;
  logic [1:0]  second_start;
  logic [15:0] second_later;
  logic [4:0]  second_end;
  logic        second_valid;

  always_comb begin
    break_first = class_count;
    for (int b = 15; b >= 0; b--) begin
      if (ranked_break[b]) begin
        break_first = 5'(b + 1);
      end
    end
  end

  always_comb begin
    break_last = 5'd0;
    for (int b = 0; b < 16; b++) begin
      if (ranked_break[b]) begin
        break_last = 5'(b + 1);
      end
    end
  end

  // A run that starts in the beat and has 13 digits there starts at rank 2 or
  // below, since a start at rank 3 leaves room for 12. Only the last start
  // in ranks 0 to 2 can be long enough.
  assign second_start = ranked_break[1] ? 2'd2 : (ranked_break[0] ? 2'd1 : 2'd0);

  assign second_later = ranked_break & ~((16'd1 << second_start) - 16'd1);

  always_comb begin
    second_end = class_count;
    for (int b = 15; b >= 0; b--) begin
      if (second_later[b]) begin
        second_end = 5'(b + 1);
      end
    end
  end

  assign second_valid = (second_end >= ({3'd0, second_start} + 5'd13)) &
                        (|second_later | class_payload_end);

  // Ordinals and frame digit count
  logic [5:0] ordinal_base;
  logic [5:0] ordinal_base_now;
  logic [2:0] frame_digits;
  logic [2:0] frame_digits_now;
  logic [5:0] frame_digits_sum;
  logic [95:0] lane_ordinal;

  assign ordinal_base_now = class_first ? 6'd0 : ordinal_base;
  assign frame_digits_now = class_first ? 3'd0 : frame_digits;
  assign frame_digits_sum = {3'd0, frame_digits_now} + {1'b0, class_count};

  for (genvar i = 0; i < 16; i++) begin : g_ordinal
    assign lane_ordinal[6*i +: 6] = ordinal_base_now + {2'd0, class_rank[4*i +: 4]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ordinal_base <= 6'd0;
      frame_digits <= 3'd0;
    end else if (class_valid) begin
      ordinal_base <= ordinal_base_now + {1'b0, class_count};
      frame_digits <= (frame_digits_sum > 6'd5) ? 3'd5 : frame_digits_sum[2:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Edge 3 registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      cl_valid       <= 1'b0;
      cl_first       <= 1'b0;
      cl_last        <= 1'b0;
      cl_payload_end <= 1'b0;
      cl_load        <= 1'b0;
    end else begin
      cl_valid       <= class_valid;
      cl_first       <= class_first;
      cl_last        <= class_last;
      cl_payload_end <= class_payload_end;
      cl_load        <= class_load;
    end
  end

  always_ff @(posedge clk) begin
    cl_beat           <= class_beat;
    cl_addr           <= class_addr;
    cl_flow           <= class_flow;
    cl_mask_enable    <= class_mask_enable;
    cl_cksum_word     <= class_cksum_word;
    cl_eligible       <= class_eligible;
    cl_udp            <= class_udp;
    cl_cksum_old      <= class_cksum_old;
    cl_digit          <= class_digit;
    cl_value          <= class_value;
    cl_ordinal        <= lane_ordinal;
    cl_count          <= class_count;
    cl_ranked         <= ranked;
    cl_partial_even   <= partial_even;
    cl_partial_odd    <= partial_odd;
    cl_break_any      <= |ranked_break;
    cl_break_first    <= break_first;
    cl_open_count     <= class_count - break_last;
    cl_lead_clear     <= class_lead_clear;
    cl_lead_separator <= class_lead_separator;
    cl_tail_digit     <= class_tail_digit;
    cl_tail_separator <= class_tail_separator;
    cl_second_valid   <= second_valid;
    cl_second_break   <= |ranked_break[1:0];
    cl_second_start   <= second_start;
    cl_second_end     <= second_end;
    cl_ordinal_base   <= ordinal_base_now;
    cl_frame_digits   <= frame_digits_now;
  end

endmodule
