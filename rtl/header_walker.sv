// ===========================================================================
// header_walker.sv : Ethernet, IP and L4 header walk
// ===========================================================================

module header_walker (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_count,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [9:0]   in_beat,
  input  logic [10:0]  in_addr,
  input  logic [8:0]   in_flow,
  input  logic         in_mask_enable,

  output logic         hw_valid,
  output logic [127:0] hw_data,
  output logic [4:0]   hw_count,
  output logic         hw_first,
  output logic         hw_last,
  output logic [9:0]   hw_beat,
  output logic [10:0]  hw_addr,
  output logic [8:0]   hw_flow,
  output logic         hw_mask_enable,
  output logic [15:0]  hw_payload,
  output logic         hw_payload_end,
  output logic         hw_load,
  output logic [5:0]   hw_cksum_word,
  output logic         hw_eligible,
  output logic         hw_udp,
  output logic [15:0]  hw_cksum_old,
  output logic         hw_passed,
  output logic         flow_read_valid,
  output logic [8:0]   flow_read_flow
);

  // ---------------------------------------------------------------------------
  // Field access
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] lane_byte(input logic [127:0] data, input int lane);
    lane_byte = data[8*lane +: 8];
  endfunction

  // Network byte order: the lower lane is the high byte
  function automatic logic [15:0] lane_word(input logic [127:0] data, input int lane);
    lane_word = {data[8*lane +: 8], data[8*lane+8 +: 8]};
  endfunction

  function automatic logic is_tpid(input logic [15:0] field);
    is_tpid = (field == 16'h8100) || (field == 16'h88A8);
  endfunction

  // ---------------------------------------------------------------------------
  // Beat position
  // ---------------------------------------------------------------------------

  logic       beat_small;
  logic       beat_one;

  assign beat_small = (in_beat[9:4] == 6'd0);
  assign beat_one   = (in_beat == 10'd1);

  // ---------------------------------------------------------------------------
  // Beat 0: bytes 12 to 14
  // ---------------------------------------------------------------------------

  logic       tag_outer_q;
  logic       type_ipv4_q;
  logic       type_ipv6_q;
  logic [7:0] version_ihl_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_outer_q   <= 1'b0;
      type_ipv4_q   <= 1'b0;
      type_ipv6_q   <= 1'b0;
      version_ihl_q <= 8'd0;
    end else if (in_valid && in_first) begin
      tag_outer_q   <= is_tpid(lane_word(in_data, 12));
      type_ipv4_q   <= (lane_word(in_data, 12) == 16'h0800);
      type_ipv6_q   <= (lane_word(in_data, 12) == 16'h86DD);
      version_ihl_q <= lane_byte(in_data, 14);
    end
  end

  // ---------------------------------------------------------------------------
  // Beat 1: IP header for each tag count
  // ---------------------------------------------------------------------------

  // Every field and offset is formed for 0, 1 and 2 tags at once, and the inner
  // tag compare selects one at the end, to keep it off the adders
  logic [2:0]  protocol_udp_each;
  logic [2:0]  candidate_each;
  logic [14:0] l4_quad_each;
  logic [14:0] offset_quad_each;
  logic [50:0] ip_last_each;
  logic [17:0] cksum_half_each;

  for (genvar t = 0; t < 3; t++) begin : g_tags
    logic        type_ipv4;
    logic        type_ipv6;
    logic [7:0]  version_ihl;
    logic [15:0] ipv4_length;
    logic [15:0] ipv4_fragment;
    logic [7:0]  ipv4_protocol;
    logic [15:0] ipv6_length;
    logic [7:0]  ipv6_next;
    logic [7:0]  protocol;
    logic        protocol_tcp;
    logic        protocol_udp;
    logic        ipv4_good;
    logic        ipv6_good;
    logic [4:0]  l4_quad;
    logic [5:0]  ip_base;

    // IP header at byte 14 + 4t
    if (t == 0) begin : g_untagged
      assign type_ipv4   = type_ipv4_q;
      assign type_ipv6   = type_ipv6_q;
      assign version_ihl = version_ihl_q;
    end else begin : g_tagged
      assign type_ipv4   = (lane_word(in_data, 4 * t - 4) == 16'h0800);
      assign type_ipv6   = (lane_word(in_data, 4 * t - 4) == 16'h86DD);
      assign version_ihl = lane_byte(in_data, 4 * t - 2);
    end

    assign ipv4_length   = lane_word(in_data, 4 * t);
    assign ipv4_fragment = lane_word(in_data, 4 * t + 4);
    assign ipv4_protocol = lane_byte(in_data, 4 * t + 7);
    assign ipv6_length   = lane_word(in_data, 4 * t + 2);
    assign ipv6_next     = lane_byte(in_data, 4 * t + 4);

    // Class checks
    assign protocol     = type_ipv4 ? ipv4_protocol : ipv6_next;
    assign protocol_tcp = (protocol == 8'd6);
    assign protocol_udp = (protocol == 8'd17);
    // MF and fragment offset, while DF and the reserved bit are ignored
    assign ipv4_good    = type_ipv4 & (version_ihl[7:4] == 4'd4) & (version_ihl[3:0] >= 4'd5) &
                          ((ipv4_fragment & 16'h3FFF) == 16'd0);
    assign ipv6_good    = type_ipv6 & (version_ihl[7:4] == 4'd6);

    // Offsets in 4-byte units, because every L4 and payload start is 2 modulo 4
    assign l4_quad = type_ipv4 ? 5'(3 + t) + {1'b0, version_ihl[3:0]} : 5'(13 + t);
    assign ip_base = type_ipv4 ? 6'(13 + 4 * t) : 6'(53 + 4 * t);

    assign protocol_udp_each[t]        = protocol_udp;
    assign candidate_each[t]           = (ipv4_good | ipv6_good) & (protocol_tcp | protocol_udp);
    assign l4_quad_each[5*t +: 5]      = l4_quad;
    assign offset_quad_each[5*t +: 5]  = l4_quad + 5'd3;
    assign ip_last_each[17*t +: 17]    = {11'd0, ip_base} + {1'b0, type_ipv4 ? ipv4_length : ipv6_length};
    assign cksum_half_each[6*t +: 6]   = {l4_quad, 1'b0} + (protocol_udp ? 6'd4 : 6'd9);
  end

  // Tag select
  logic        tag_inner;
  logic [1:0]  tag_select;
  logic        protocol_udp;
  logic        candidate;
  logic [4:0]  l4_quad;
  logic [4:0]  offset_quad;
  logic [16:0] ip_last;
  logic [5:0]  cksum_half;

  assign tag_inner    = tag_outer_q & is_tpid(lane_word(in_data, 0));
  assign tag_select   = tag_inner ? 2'd2 : {1'b0, tag_outer_q};
  assign protocol_udp = protocol_udp_each[tag_select];
  assign candidate    = candidate_each[tag_select];
  assign l4_quad      = l4_quad_each[5*tag_select +: 5];
  assign offset_quad  = offset_quad_each[5*tag_select +: 5];
  assign ip_last      = ip_last_each[17*tag_select +: 17];
  assign cksum_half   = cksum_half_each[6*tag_select +: 6];

  // ---------------------------------------------------------------------------
  // Frame state
  // ---------------------------------------------------------------------------

  logic        candidate_q;
  logic        start_known_q;
  logic [5:0]  start_quad_q;
  logic [4:0]  l4_quad_q;
  logic [4:0]  offset_quad_q;
  logic [16:0] ip_last_q;

  // ---------------------------------------------------------------------------
  // Beats 2 and later: TCP data offset, payload start
  // ---------------------------------------------------------------------------

  logic       offset_here;
  logic [3:0] data_offset;
  logic       offset_bad;
  logic       candidate_now;
  logic       start_known_now;
  logic [5:0] start_quad_now;

  // State left from the previous frame never matches in beats 0 and 1, since the
  // data offset and the payload start lie in beat 2 or later
  assign offset_here = candidate_q & ~start_known_q & beat_small &
                       (in_beat[3:0] == {1'b0, offset_quad_q[4:2]});

  // Data offset in the high nibble of lane 2, 6, 10 or 14
  assign data_offset = in_data[{offset_quad_q[1:0], 5'd20} +: 4];

  assign offset_bad      = offset_here & (data_offset < 4'd5);
  assign candidate_now   = candidate_q & ~offset_bad;
  assign start_known_now = start_known_q | offset_here;
  assign start_quad_now  = start_known_q ? start_quad_q : {1'b0, l4_quad_q} + {2'd0, data_offset};

  // ---------------------------------------------------------------------------
  // Payload lanes
  // ---------------------------------------------------------------------------

  logic        at_start;
  logic        past_start;
  logic        before_end;
  logic        at_end;

  assign at_start   = (in_beat[3:0] == start_quad_q[5:2]);
  assign past_start = ~beat_small | (in_beat[3:0] > start_quad_q[5:2]);
  assign before_end = ({3'd0, in_beat} < ip_last_q[16:4]);
  assign at_end     = ({3'd0, in_beat} == ip_last_q[16:4]);

  // A payload that starts in the data offset beat starts at lane 10 or 14. Decode
  // it from the offset directly to keep the start sum off the lane path.
  logic        offset_lane_two;
  logic        offset_lane_six;
  logic        offset_start_ten;
  logic        offset_start_fourteen;

  assign offset_lane_two       = offset_here & (offset_quad_q[1:0] == 2'd0);
  assign offset_lane_six       = offset_here & (offset_quad_q[1:0] == 2'd1);
  assign offset_start_ten      = offset_lane_two & (data_offset == 4'd5);
  assign offset_start_fourteen = (offset_lane_two & (data_offset == 4'd6)) |
                                 (offset_lane_six & (data_offset == 4'd5));

  logic [15:0] start_mask_known;
  logic [15:0] start_mask_offset;
  logic [15:0] start_mask;
  logic [15:0] end_mask;
  logic [15:0] count_mask;
  logic [15:0] payload;
  logic        payload_any;

  assign start_mask_known  = past_start ? 16'hFFFF :
                             at_start ? (16'hFFFF << {start_quad_q[1:0], 2'b10}) : 16'h0000;
  assign start_mask_offset = offset_start_ten ? 16'hFC00 : offset_start_fourteen ? 16'hC000 : 16'h0000;
  assign start_mask        = start_known_q ? start_mask_known : start_mask_offset;
  assign end_mask          = before_end ? 16'hFFFF : at_end ? ~(16'hFFFE << ip_last_q[3:0]) : 16'h0000;
  assign count_mask        = ~(16'hFFFF << in_count);
  assign payload           = {16{candidate_q}} & start_mask & end_mask & count_mask;

  assign payload_any = |payload;

  // ---------------------------------------------------------------------------
  // Eligibility
  // ---------------------------------------------------------------------------

  logic [3:0]  start_lane_now;
  logic        at_start_now;
  logic        past_start_now;
  logic        complete;
  logic        length_good;
  logic        eligible_now;

  assign start_lane_now = {start_quad_now[1:0], 2'b10};
  assign at_start_now   = (in_beat[3:0] == start_quad_now[5:2]);
  assign past_start_now = ~beat_small | (in_beat[3:0] > start_quad_now[5:2]);

  // L4 header inside the frame and inside the IP length
  assign complete     = past_start_now | (at_start_now & (in_count >= {1'b0, start_lane_now}));
  assign length_good  = (ip_last_q > {9'd0, start_quad_now, 2'b00});
  assign eligible_now = candidate_now & start_known_now & length_good & complete;

  // ---------------------------------------------------------------------------
  // Held flow
  // ---------------------------------------------------------------------------

  logic       held_valid_q;
  logic [8:0] held_flow_q;
  logic       flow_differs;

  // Later payload beats of a frame find their own flow held
  assign flow_differs = ~held_valid_q | (in_flow != held_flow_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid_q <= 1'b0;
      held_flow_q  <= 9'd0;
    end else if (in_valid && payload_any) begin
      held_valid_q <= 1'b1;
      held_flow_q  <= in_flow;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame state update
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_q   <= 1'b0;
      start_known_q <= 1'b0;
    end else if (in_valid) begin
      if (in_first) begin
        candidate_q   <= 1'b0;
        start_known_q <= 1'b0;
      end else if (beat_one) begin
        candidate_q   <= candidate;
        start_known_q <= protocol_udp;
      end else begin
        candidate_q   <= candidate_now;
        start_known_q <= start_known_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && beat_one) begin
      l4_quad_q     <= l4_quad;
      offset_quad_q <= offset_quad;
      ip_last_q     <= ip_last;
      start_quad_q  <= {1'b0, l4_quad} + 6'd2;
    end else if (in_valid && offset_here) begin
      start_quad_q  <= start_quad_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic [15:0] cksum_field;

  // Checksum field at an even lane
  assign cksum_field = {in_data[{hw_cksum_word[2:0], 4'd0} +: 8],
                        in_data[{hw_cksum_word[2:0], 4'd8} +: 8]};

  always_ff @(posedge clk) begin
    hw_data <= in_data;
    if (in_valid && beat_small && (in_beat[3:0] == {1'b0, hw_cksum_word[5:3]})) begin
      hw_cksum_old <= cksum_field;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hw_valid        <= 1'b0;
      hw_count        <= 5'd0;
      hw_first        <= 1'b0;
      hw_last         <= 1'b0;
      hw_beat         <= 10'd0;
      hw_addr         <= 11'd0;
      hw_flow         <= 9'd0;
      hw_mask_enable  <= 1'b0;
      hw_payload      <= 16'd0;
      hw_payload_end  <= 1'b0;
      hw_load         <= 1'b0;
      hw_cksum_word   <= 6'd0;
      hw_eligible     <= 1'b0;
      hw_udp          <= 1'b0;
      hw_passed       <= 1'b0;
      flow_read_valid <= 1'b0;
    end else begin
      hw_valid        <= in_valid;
      hw_count        <= in_count;
      hw_first        <= in_valid & in_first;
      hw_last         <= in_valid & in_last;
      hw_beat         <= in_beat;
      hw_addr         <= in_addr;
      hw_flow         <= in_flow;
      hw_mask_enable  <= in_mask_enable;
      hw_payload      <= in_valid ? payload : 16'd0;
      hw_payload_end  <= in_valid & payload_any & (in_last | ~before_end);
      hw_load         <= in_valid & payload_any & flow_differs;
      flow_read_valid <= in_valid & beat_one & ~in_last & candidate & flow_differs;
      if (in_valid) begin
        hw_eligible <= eligible_now;
        hw_passed   <= ~eligible_now;
      end
      if (in_valid && beat_one) begin
        hw_cksum_word <= cksum_half;
        hw_udp        <= protocol_udp;
      end
    end
  end

  assign flow_read_flow = hw_flow;

endmodule
