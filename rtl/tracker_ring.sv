// ===========================================================================
// tracker_ring.sv : ring of candidate starts and flow-state carry
// ===========================================================================

module tracker_ring #(
  parameter int TRACKER_SLOTS = 40
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         cl_valid,
  input  logic         cl_first,
  input  logic         cl_last,
  input  logic [9:0]   cl_beat,
  input  logic [10:0]  cl_addr,
  input  logic [8:0]   cl_flow,
  input  logic         cl_mask_enable,
  input  logic [5:0]   cl_cksum_word,
  input  logic         cl_eligible,
  input  logic         cl_udp,
  input  logic [15:0]  cl_cksum_old,
  input  logic         cl_payload_end,
  input  logic         cl_load,
  input  logic [15:0]  cl_digit,
  input  logic [63:0]  cl_value,
  input  logic [95:0]  cl_ordinal,
  input  logic [4:0]   cl_count,
  input  logic [63:0]  cl_ranked,
  input  logic [63:0]  cl_partial_even,
  input  logic [63:0]  cl_partial_odd,
  input  logic         cl_break_any,
  input  logic [4:0]   cl_break_first,
  input  logic [4:0]   cl_open_count,
  input  logic         cl_lead_clear,
  input  logic         cl_lead_separator,
  input  logic         cl_tail_digit,
  input  logic         cl_tail_separator,
  input  logic         cl_second_valid,
  input  logic         cl_second_break,
  input  logic [1:0]   cl_second_start,
  input  logic [4:0]   cl_second_end,
  input  logic [5:0]   cl_ordinal_base,
  input  logic [2:0]   cl_frame_digits,

  input  logic [127:0] flow_read_data,
  output logic         flow_write_valid,
  output logic [8:0]   flow_write_flow,
  output logic [127:0] flow_write_data,

  output logic         tr_valid,
  output logic         tr_first,
  output logic         tr_last,
  output logic [9:0]   tr_beat,
  output logic [10:0]  tr_addr,
  output logic [8:0]   tr_flow,
  output logic [5:0]   tr_cksum_word,
  output logic         tr_eligible,
  output logic         tr_udp,
  output logic [15:0]  tr_cksum_old,
  output logic [15:0]  tr_digit,
  output logic [63:0]  tr_value,
  output logic [95:0]  tr_ordinal,
  output logic [6:0]   tr_length_pass0,
  output logic [5:0]   tr_last_ordinal0,
  output logic [3:0]   tr_length_pass1,
  output logic [5:0]   tr_last_ordinal1
);

  localparam int SLOTS = TRACKER_SLOTS;

  // ---------------------------------------------------------------------------
  // Saved state of the flow to load
  // ---------------------------------------------------------------------------

  // Sampled in the cycle before the load beat is expanded, which is the first
  // cycle the read data is valid for a payload that starts in beat 2.
  logic [4:0]  read_count;
  logic [1:0]  saved_state;
  logic [4:0]  saved_live;
  logic [71:0] saved_digits;
  logic        unused_read;

  assign read_count  = (flow_read_data[6:2] > 5'd18) ? 5'd18 : flow_read_data[6:2];
  assign unused_read = ^{flow_read_data[127:80], flow_read_data[7]};

  always_ff @(posedge clk) begin
    saved_state  <= {flow_read_data[1] & flow_read_data[0], flow_read_data[0]};
    saved_live   <= flow_read_data[0] ? read_count : 5'd0;
    saved_digits <= flow_read_data[79:8];
  end

  // ---------------------------------------------------------------------------
  // Run state at the beat start
  // ---------------------------------------------------------------------------

  logic [1:0] run_state;
  logic [5:0] pointer;
  logic [5:0] window_base;
  logic       parity;
  logic [3:0] running_odd;
  logic [3:0] running_even;
  logic [4:0] live;

  logic       load_now;
  logic [1:0] state_in;
  logic [5:0] pointer_in;
  logic [5:0] window_base_in;
  logic       parity_in;
  logic [3:0] running_odd_in;
  logic [3:0] running_even_in;
  logic [4:0] live_in;
  logic       open_in;
  logic       separator_in;

  assign load_now        = cl_valid & cl_load;
  assign state_in        = load_now ? saved_state : run_state;
  assign pointer_in      = load_now ? 6'd18 : pointer;
  assign window_base_in  = load_now ? 6'd5 : window_base;
  assign parity_in       = load_now ? 1'b0 : parity;
  assign running_odd_in  = load_now ? 4'd0 : running_odd;
  assign running_even_in = load_now ? 4'd0 : running_even;
  assign live_in         = load_now ? saved_live : live;
  assign open_in         = state_in[0];
  assign separator_in    = state_in[1];

  // ---------------------------------------------------------------------------
  // Running sums at each rank boundary
  // ---------------------------------------------------------------------------

  // Last two levels of the classifier's prefix network
  logic [63:0] sum_even;
  logic [63:0] sum_odd;

  residue_prefix #(
    .ENTRIES (16),
    .FIRST   (2),
    .COUNT   (2)
  ) u_prefix_even (
    .leaf   (cl_partial_even),
    .prefix (sum_even)
  );

  residue_prefix #(
    .ENTRIES (16),
    .FIRST   (2),
    .COUNT   (2)
  ) u_prefix_odd (
    .leaf   (cl_partial_odd),
    .prefix (sum_odd)
  );

  // sum_* hold the beat's prefix sums for ranks k = 1 to 16 at bits 4k-1 to
  // 4k-4; position_* the same sums doubling odd or even absolute positions.
  logic [63:0] position_odd;
  logic [63:0] position_even;
  logic [67:0] start_odd;
  logic [67:0] start_even;

  assign position_odd  = parity_in ? sum_even : sum_odd;
  assign position_even = parity_in ? sum_odd : sum_even;

  assign start_odd[3:0]  = running_odd_in;
  assign start_even[3:0] = running_even_in;

  for (genvar k = 1; k < 17; k++) begin : g_start_sum
    residue_add u_add_odd (
      .a   (running_odd_in),
      .b   (position_odd[4*(k-1) +: 4]),
      .sum (start_odd[4*k +: 4])
    );

    residue_add u_add_even (
      .a   (running_even_in),
      .b   (position_even[4*(k-1) +: 4]),
      .sum (start_even[4*k +: 4])
    );
  end

  // ---------------------------------------------------------------------------
  // Test events and next state
  // ---------------------------------------------------------------------------

  logic       break_start;
  logic       event0;
  logic       continues;
  logic [4:0] length0;
  logic [1:0] state_after;
  logic [5:0] live_sum;
  logic [4:0] live_after;
  logic [6:0] pointer_sum;
  logic [5:0] pointer_after;
  logic [6:0] window_base_sum;
  logic [5:0] window_base_after;

  // The run open at the beat start ends ahead of the first digit when the
  // leading bytes close it
  assign break_start = ~open_in |
                       (~separator_in & ~cl_lead_clear & ~cl_lead_separator) |
                       (separator_in & ~cl_lead_clear);
  assign event0      = open_in & (break_start | cl_break_any | cl_payload_end);
  assign continues   = open_in & ~break_start & ~cl_break_any;
  assign length0     = break_start ? 5'd0 : cl_break_first;

  always_comb begin
    if (cl_count != 5'd0) begin
      state_after = {cl_tail_separator, cl_tail_digit | cl_tail_separator};
    end else if (~open_in) begin
      state_after = 2'b00;
    end else if (~separator_in) begin
      state_after = cl_lead_clear ? 2'b01 : (cl_lead_separator ? 2'b11 : 2'b00);
    end else begin
      state_after = cl_lead_clear ? 2'b11 : 2'b00;
    end
  end

  assign live_sum      = {1'b0, live_in} + {1'b0, cl_count};
  assign live_after    = continues ? ((live_sum > 6'd19) ? 5'd19 : live_sum[4:0]) : cl_open_count;
  assign pointer_sum   = {1'b0, pointer_in} + {2'b00, cl_count};
  assign pointer_after = (pointer_sum >= 7'(SLOTS)) ? 6'(pointer_sum - 7'(SLOTS)) : pointer_sum[5:0];

  // The pointer less 13 modulo the ring size, kept in its own register
  assign window_base_sum   = {1'b0, window_base_in} + {2'b00, cl_count};
  assign window_base_after = (window_base_sum >= 7'(SLOTS)) ? 6'(window_base_sum - 7'(SLOTS)) :
                                                              window_base_sum[5:0];

  // Ranks at and above the count hold zero, so the sum at rank 16 is the
  // sum of the whole beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      run_state    <= 2'b00;
      pointer      <= 6'd0;
      window_base  <= 6'(SLOTS - 13);
      parity       <= 1'b0;
      running_odd  <= 4'd0;
      running_even <= 4'd0;
      live         <= 5'd0;
    end else if (cl_valid) begin
      run_state    <= state_after;
      pointer      <= pointer_after;
      window_base  <= window_base_after;
      parity       <= parity_in ^ cl_count[0];
      running_odd  <= start_odd[67:64];
      running_even <= start_even[67:64];
      live         <= live_after;
    end
  end

  logic [71:0] history;

  digit_history u_digit_history (
    .clk     (clk),
    .advance (cl_valid),
    .load    (load_now),
    .carried (saved_digits),
    .ranked  (cl_ranked),
    .count   (cl_count),
    .history (history)
  );

  // ---------------------------------------------------------------------------
  // New starts and carried starts onto the ring
  // ---------------------------------------------------------------------------

  // New starts are written at edge 5, together with the test that reads the
  // slots as they were; carried starts at edge 4, ahead of the test of the
  // load beat. The beat ahead of a load beat has no payload, so both writes
  // never fall on one slot at one edge.
  logic [127:0]       start_sums;
  logic [4:0]         start_count;
  logic [5:0]         start_pointer;
  logic [143:0]       new_starts;
  logic [9*SLOTS-1:0] rotated;
  logic [143:0]       carried_starts;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_count <= 5'd0;
    end else begin
      start_count <= cl_valid ? cl_count : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    start_pointer <= pointer_in;
    for (int r = 0; r < 16; r++) begin
      start_sums[8*r +: 8] <= {start_even[4*r +: 4], start_odd[4*r +: 4]};
    end
  end

  for (genvar r = 0; r < 16; r++) begin : g_new_start
    assign new_starts[9*r +: 9] = {start_count > 5'(r), start_sums[8*r +: 8]};
  end

  start_rotator #(
    .SLOTS (SLOTS),
    .WIDTH (9)
  ) u_start_rotator (
    .offset (start_pointer),
    .starts (new_starts),
    .slots  (rotated)
  );

  flow_expand u_flow_expand (
    .clk    (clk),
    .digits (flow_read_data[79:8]),
    .starts (carried_starts)
  );

  // ---------------------------------------------------------------------------
  // Broadcast and window registers (edge 4)
  // ---------------------------------------------------------------------------

  logic       select_now;
  logic [3:0] compare_now;
  logic [6:0] window_sum;
  logic [5:0] window_first;
  logic [5:0] window_now;
  logic       accept0;
  logic       accept1;
  logic [6:0] window_valid_now;

  // Test sums at the end of the run open at the beat start: the running sums
  // when it ends ahead of the first digit, else the sums at its first break.
  // The beat's own sum for an end at rank k doubles ranks of the parity of k,
  // so it needs no parity swap.
  logic [67:0] end_sums;
  logic        select_first;
  logic [3:0]  compare_first;
  logic [3:0]  compare_start;

  assign end_sums[3:0] = 4'd0;

  for (genvar k = 1; k < 17; k++) begin : g_end_sum
    if ((k % 2) == 0) begin : g_even_end
      assign end_sums[4*k +: 4] = sum_even[4*(k-1) +: 4];
    end else begin : g_odd_end
      assign end_sums[4*k +: 4] = sum_odd[4*(k-1) +: 4];
    end
  end

  assign select_first  = parity_in ^ cl_break_first[0];
  assign compare_start = parity_in ? running_odd_in : running_even_in;
  assign select_now    = break_start ? parity_in : select_first;
  assign compare_now   = break_start ? compare_start : compare_first;

  residue_add u_add_compare (
    .a   (select_first ? running_odd_in : running_even_in),
    .b   (end_sums[4*cl_break_first +: 4]),
    .sum (compare_first)
  );

  // Slot of the start that gives length 13
  assign window_sum   = {1'b0, window_base_in} + {2'b00, cl_break_first};
  assign window_first = (window_sum >= 7'(SLOTS)) ? 6'(window_sum - 7'(SLOTS)) : window_sum[5:0];
  assign window_now   = break_start ? window_base_in : window_first;

  assign accept0 = cl_valid & event0 & cl_mask_enable &
                   (({3'd0, cl_frame_digits} + {1'b0, length0}) >= 6'd5);
  assign accept1 = cl_valid & cl_second_valid & (cl_second_break | break_start) & cl_mask_enable;

  for (genvar l = 0; l < 7; l++) begin : g_window_valid
    assign window_valid_now[l] = accept0 & (5'(13 + l) > length0) &
                                 ({1'b0, 5'(13 + l)} <= ({1'b0, length0} + {1'b0, live_in}));
  end

  // Starts of this beat: at most four, at ranks 0 to 3
  logic [3:0] first_sum;
  logic [3:0] second_sum;
  logic [3:0] first_hit;
  logic [3:0] second_hit;
  logic [3:0] inbeat0_now;
  logic [3:0] inbeat1_now;

  // Only ends at ranks 13 to 16 can close a 13-digit start of this beat;
  // entry k mod 4 holds the sum for end k
  logic [15:0] late_sums;

  assign late_sums  = {sum_odd[59:56], sum_even[55:52], sum_odd[51:48], sum_even[63:60]};
  assign first_sum  = late_sums[4*cl_break_first[1:0] +: 4];
  assign second_sum = late_sums[4*cl_second_end[1:0] +: 4];

  // Sums ahead of ranks 0 to 3
  logic [15:0] head_even;
  logic [15:0] head_odd;

  assign head_even = {sum_even[11:0], 4'd0};
  assign head_odd  = {sum_odd[11:0], 4'd0};

  for (genvar r = 0; r < 4; r++) begin : g_inbeat_hit
    logic second_equal;

    assign first_hit[r] = first_sum == (cl_break_first[0] ? head_odd[4*r +: 4] : head_even[4*r +: 4]);
    assign second_equal = second_sum == (cl_second_end[0] ? head_odd[4*r +: 4] : head_even[4*r +: 4]);

    if (r == 3) begin : g_last_rank
      assign second_hit[r] = second_equal;
    end else begin : g_rank
      assign second_hit[r] = second_equal & (cl_second_start <= 2'(r));
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_inbeat_length
    logic [3:0] first_length;
    logic [3:0] second_length;

    for (genvar r = 0; r < 4; r++) begin : g_rank
      assign first_length[r]  = first_hit[r] & (cl_break_first == 5'(13 + l + r));
      assign second_length[r] = second_hit[r] & (cl_second_end == 5'(13 + l + r));
    end

    assign inbeat0_now[l] = accept0 & ~break_start & |first_length;
    assign inbeat1_now[l] = accept1 & |second_length;
  end

  logic [5:0]          window_index;
  logic [6:0]          window_valid;
  logic [3:0]          inbeat0;
  logic [3:0]          inbeat1;
  logic [5:0]          last_ordinal0;
  logic [5:0]          last_ordinal1;
  logic [3:0]          compare_sum;
  logic                select_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 7'd0;
      inbeat0      <= 4'd0;
      inbeat1      <= 4'd0;
    end else begin
      window_valid <= window_valid_now;
      inbeat0      <= inbeat0_now;
      inbeat1      <= inbeat1_now;
    end
  end

  always_ff @(posedge clk) begin
    window_index  <= window_now;
    last_ordinal0 <= cl_ordinal_base + {1'b0, length0} - 6'd1;
    last_ordinal1 <= cl_ordinal_base + {1'b0, cl_second_end} - 6'd1;
    compare_sum   <= compare_now;
    select_odd    <= select_now;
  end

  // ---------------------------------------------------------------------------
  // Slots and candidate test (edge 5)
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0] slot_match;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic       load_enable;
    logic [7:0] load_sums;

    if (s < 18) begin : g_loadable
      assign load_enable = load_now;
      assign load_sums   = carried_starts[8*s +: 8];
    end else begin : g_plain
      assign load_enable = 1'b0;
      assign load_sums   = 8'd0;
    end

    tracker_slot u_slot (
      .clk          (clk),
      .start_enable (rotated[9*s+8]),
      .start_sums   (rotated[9*s +: 8]),
      .load_enable  (load_enable),
      .load_sums    (load_sums),
      .select_odd   (select_odd),
      .compare      (compare_sum),
      .match        (slot_match[s])
    );
  end

  // Length 13 + l is the start l slots behind the window slot
  logic [SLOTS-1:0] window_onehot;
  logic [6:0]       slot_pass;

  for (genvar s = 0; s < SLOTS; s++) begin : g_window
    assign window_onehot[s] = window_index == 6'(s);
  end

  for (genvar l = 0; l < 7; l++) begin : g_length
    logic [SLOTS-1:0] behind;

    for (genvar s = 0; s < SLOTS; s++) begin : g_behind
      assign behind[s] = window_onehot[s] & slot_match[(s - l + SLOTS) % SLOTS];
    end

    assign slot_pass[l] = |behind;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tr_length_pass0 <= 7'd0;
      tr_length_pass1 <= 4'd0;
    end else begin
      tr_length_pass0 <= (slot_pass & window_valid) | {3'd0, inbeat0};
      tr_length_pass1 <= inbeat1;
    end
  end

  always_ff @(posedge clk) begin
    tr_last_ordinal0 <= last_ordinal0;
    tr_last_ordinal1 <= last_ordinal1;
  end

  // ---------------------------------------------------------------------------
  // Flow-state write (edge 5)
  // ---------------------------------------------------------------------------

  logic         write_pending;
  logic [8:0]   write_flow;
  logic [4:0]   write_count;
  logic [71:0]  write_digits;
  logic [127:0] write_word;

  assign write_count = (live > 5'd18) ? 5'd18 : live;

  for (genvar j = 0; j < 18; j++) begin : g_write_digit
    assign write_digits[4*j +: 4] = history[4*j +: 4] & {4{write_count > 5'(j)}};
  end

  assign write_word = run_state[0] ? {48'd0, write_digits, 1'b0, write_count, run_state[1], 1'b1} :
                                     128'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending    <= 1'b0;
      flow_write_valid <= 1'b0;
    end else begin
      write_pending    <= cl_valid & cl_payload_end;
      flow_write_valid <= write_pending;
    end
  end

  always_ff @(posedge clk) begin
    write_flow      <= cl_flow;
    flow_write_flow <= write_flow;
    flow_write_data <= write_word;
  end

  // ---------------------------------------------------------------------------
  // Beat pipeline (edges 4 and 5)
  // ---------------------------------------------------------------------------

  logic        stage_valid;
  logic        stage_first;
  logic        stage_last;
  logic [9:0]  stage_beat;
  logic [10:0] stage_addr;
  logic [8:0]  stage_flow;
  logic [5:0]  stage_cksum_word;
  logic        stage_eligible;
  logic        stage_udp;
  logic [15:0] stage_cksum_old;
  logic [15:0] stage_digit;
  logic [63:0] stage_value;
  logic [95:0] stage_ordinal;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_last  <= 1'b0;
      tr_valid    <= 1'b0;
      tr_first    <= 1'b0;
      tr_last     <= 1'b0;
    end else begin
      stage_valid <= cl_valid;
      stage_first <= cl_first;
      stage_last  <= cl_last;
      tr_valid    <= stage_valid;
      tr_first    <= stage_first;
      tr_last     <= stage_last;
    end
  end

  always_ff @(posedge clk) begin
    stage_beat       <= cl_beat;
    stage_addr       <= cl_addr;
    stage_flow       <= cl_flow;
    stage_cksum_word <= cl_cksum_word;
    stage_eligible   <= cl_eligible;
    stage_udp        <= cl_udp;
    stage_cksum_old  <= cl_cksum_old;
    stage_digit      <= cl_digit;
    stage_value      <= cl_value;
    stage_ordinal    <= cl_ordinal;
    tr_beat          <= stage_beat;
    tr_addr          <= stage_addr;
    tr_flow          <= stage_flow;
    tr_cksum_word    <= stage_cksum_word;
    tr_eligible      <= stage_eligible;
    tr_udp           <= stage_udp;
    tr_cksum_old     <= stage_cksum_old;
    tr_digit         <= stage_digit;
    tr_value         <= stage_value;
    tr_ordinal       <= stage_ordinal;
  end

endmodule
