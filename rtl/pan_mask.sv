// ===========================================================================
// pan_mask.sv : card-number masking engine, top level
// ===========================================================================

module pan_mask #(
  parameter int TRACKER_SLOTS = 36
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic [8:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic [8:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         s_ahb_hsel,
  input  logic [11:0]  s_ahb_haddr,
  input  logic [1:0]   s_ahb_htrans,
  input  logic         s_ahb_hwrite,
  input  logic [2:0]   s_ahb_hsize,
  input  logic [31:0]  s_ahb_hwdata,
  input  logic         s_ahb_hready,
  output logic         s_ahb_hreadyout,
  output logic         s_ahb_hresp,
  output logic [31:0]  s_ahb_hrdata,

  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         mbist_en,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic [3:0] clk_group;
  logic       hclk_group;
  logic [3:0] core_reset;

  clock_control u_clock_control (
    .clk        (clk),
    .hclk       (hclk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .clk_group  (clk_group),
    .hclk_group (hclk_group)
  );

  reset_control u_reset_control (
    .clk_group  (clk_group),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .core_reset (core_reset)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Memory BIST bus
  // ---------------------------------------------------------------------------

  logic        bist_active;
  logic        bist_clear;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_pattern;
  logic        bist_check;
  logic [5:0]  bist_fail_buffer;
  logic [2:0]  bist_fail_mask;
  logic [1:0]  bist_fail_flow;

  memory_bist u_memory_bist (
    .clk          (clk_group[0]),
    .rst          (core_reset[0]),
    .mbist_en     (mbist_en),
    .test_mode    (test_mode),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_fail    ({bist_fail_flow, bist_fail_mask, bist_fail_buffer}),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  // ---------------------------------------------------------------------------
  // Registers and counters
  // ---------------------------------------------------------------------------

  logic        mask_enable_hclk;
  logic        mask_enable;
  logic        core_req;
  logic        core_write;
  logic [5:0]  core_addr;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  logic        ev_frame_in;
  logic        ev_frame_out;
  logic        ev_frame_passed;
  logic        ev_frame_rewritten;
  logic [1:0]  ev_pans;
  logic        ev_truncated;
  logic        ev_beat_dropped;

  ahb_registers u_ahb_registers (
    .hclk            (hclk_group),
    .hresetn         (hresetn),
    .s_ahb_hsel      (s_ahb_hsel),
    .s_ahb_haddr     (s_ahb_haddr),
    .s_ahb_htrans    (s_ahb_htrans),
    .s_ahb_hwrite    (s_ahb_hwrite),
    .s_ahb_hsize     (s_ahb_hsize),
    .s_ahb_hwdata    (s_ahb_hwdata),
    .s_ahb_hready    (s_ahb_hready),
    .s_ahb_hreadyout (s_ahb_hreadyout),
    .s_ahb_hresp     (s_ahb_hresp),
    .s_ahb_hrdata    (s_ahb_hrdata),
    .core_in_reset   (core_reset[0]),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .mask_enable     (mask_enable_hclk),
    .core_req        (core_req),
    .core_write      (core_write),
    .core_addr       (core_addr),
    .core_wdata      (core_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata)
  );

  core_registers u_core_registers (
    .clk                (clk_group[0]),
    .rst                (core_reset[0]),
    .mask_enable_hclk   (mask_enable_hclk),
    .mask_enable        (mask_enable),
    .core_req           (core_req),
    .core_write         (core_write),
    .core_addr          (core_addr),
    .core_wdata         (core_wdata),
    .core_ack           (core_ack),
    .core_rdata         (core_rdata),
    .ev_frame_in        (ev_frame_in),
    .ev_frame_out       (ev_frame_out),
    .ev_frame_passed    (ev_frame_passed),
    .ev_frame_rewritten (ev_frame_rewritten),
    .ev_pans            (ev_pans),
    .ev_truncated       (ev_truncated),
    .ev_beat_dropped    (ev_beat_dropped)
  );

  // ---------------------------------------------------------------------------
  // Ingress and header walk
  // ---------------------------------------------------------------------------

  logic         flow_clear_busy;
  logic         beat_returned;
  logic         frame_returned;

  logic         in_valid;
  logic [127:0] in_data;
  logic [4:0]   in_count;
  logic         in_first;
  logic         in_last;
  logic [9:0]   in_beat;
  logic [10:0]  in_addr;
  logic [8:0]   in_flow;
  logic         in_mask_enable;

  ingress_port u_ingress_port (
    .clk             (clk_group[1]),
    .rst             (core_reset[1]),
    .rst_n           (rst_n),
    .flow_clear_busy (flow_clear_busy),
    .bist_active     (bist_active),
    .mask_enable     (mask_enable),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .beat_returned   (beat_returned),
    .frame_returned  (frame_returned),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_count        (in_count),
    .in_first        (in_first),
    .in_last         (in_last),
    .in_beat         (in_beat),
    .in_addr         (in_addr),
    .in_flow         (in_flow),
    .in_mask_enable  (in_mask_enable),
    .ev_frame_in     (ev_frame_in),
    .ev_truncated    (ev_truncated),
    .ev_beat_dropped (ev_beat_dropped)
  );

  logic         hw_valid;
  logic [127:0] hw_data;
  logic [4:0]   hw_count;
  logic         hw_first;
  logic         hw_last;
  logic [9:0]   hw_beat;
  logic [10:0]  hw_addr;
  logic [8:0]   hw_flow;
  logic         hw_mask_enable;
  logic [15:0]  hw_payload;
  logic         hw_payload_end;
  logic         hw_load;
  logic [5:0]   hw_cksum_word;
  logic         hw_eligible;
  logic         hw_udp;
  logic [15:0]  hw_cksum_old;
  logic         hw_passed;
  logic         flow_read_valid;
  logic [8:0]   flow_read_flow;

  header_walker u_header_walker (
    .clk             (clk_group[1]),
    .rst             (core_reset[1]),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_count        (in_count),
    .in_first        (in_first),
    .in_last         (in_last),
    .in_beat         (in_beat),
    .in_addr         (in_addr),
    .in_flow         (in_flow),
    .in_mask_enable  (in_mask_enable),
    .hw_valid        (hw_valid),
    .hw_data         (hw_data),
    .hw_count        (hw_count),
    .hw_first        (hw_first),
    .hw_last         (hw_last),
    .hw_beat         (hw_beat),
    .hw_addr         (hw_addr),
    .hw_flow         (hw_flow),
    .hw_mask_enable  (hw_mask_enable),
    .hw_payload      (hw_payload),
    .hw_payload_end  (hw_payload_end),
    .hw_load         (hw_load),
    .hw_cksum_word   (hw_cksum_word),
    .hw_eligible     (hw_eligible),
    .hw_udp          (hw_udp),
    .hw_cksum_old    (hw_cksum_old),
    .hw_passed       (hw_passed),
    .flow_read_valid (flow_read_valid),
    .flow_read_flow  (flow_read_flow)
  );

  assign ev_frame_passed = hw_valid & hw_last & hw_passed;

  // ---------------------------------------------------------------------------
  // Flow state
  // ---------------------------------------------------------------------------

  logic [127:0] flow_read_data;
  logic         flow_write_valid;
  logic [8:0]   flow_write_flow;
  logic [127:0] flow_write_data;

  flow_state u_flow_state (
    .clk          (clk_group[0]),
    .rst          (core_reset[0]),
    .test_mode    (test_mode),
    .clear_busy   (flow_clear_busy),
    .read_valid   (flow_read_valid),
    .read_flow    (flow_read_flow),
    .read_data    (flow_read_data),
    .write_valid  (flow_write_valid),
    .write_flow   (flow_write_flow),
    .write_data   (flow_write_data),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_fail    (bist_fail_flow)
  );

  // ---------------------------------------------------------------------------
  // Digit classification, tracking and match selection
  // ---------------------------------------------------------------------------

  logic         cl_valid;
  logic         cl_first;
  logic         cl_last;
  logic [9:0]   cl_beat;
  logic [10:0]  cl_addr;
  logic [8:0]   cl_flow;
  logic         cl_mask_enable;
  logic [5:0]   cl_cksum_word;
  logic         cl_eligible;
  logic         cl_udp;
  logic [15:0]  cl_cksum_old;
  logic         cl_payload_end;
  logic         cl_load;
  logic [15:0]  cl_digit;
  logic [63:0]  cl_value;
  logic [95:0]  cl_ordinal;
  logic [4:0]   cl_count;
  logic [63:0]  cl_ranked;
  logic [63:0]  cl_partial_even;
  logic [63:0]  cl_partial_odd;
  logic         cl_break_any;
  logic [4:0]   cl_break_first;
  logic [4:0]   cl_open_count;
  logic         cl_lead_clear;
  logic         cl_lead_separator;
  logic         cl_tail_digit;
  logic         cl_tail_separator;
  logic         cl_second_valid;
  logic         cl_second_break;
  logic [1:0]   cl_second_start;
  logic [4:0]   cl_second_end;
  logic [5:0]   cl_ordinal_base;
  logic [2:0]   cl_frame_digits;

  classifier u_classifier (
    .clk               (clk_group[1]),
    .rst               (core_reset[1]),
    .hw_valid          (hw_valid),
    .hw_data           (hw_data),
    .hw_first          (hw_first),
    .hw_last           (hw_last),
    .hw_beat           (hw_beat),
    .hw_addr           (hw_addr),
    .hw_flow           (hw_flow),
    .hw_mask_enable    (hw_mask_enable),
    .hw_payload        (hw_payload),
    .hw_payload_end    (hw_payload_end),
    .hw_load           (hw_load),
    .hw_cksum_word     (hw_cksum_word),
    .hw_eligible       (hw_eligible),
    .hw_udp            (hw_udp),
    .hw_cksum_old      (hw_cksum_old),
    .cl_valid          (cl_valid),
    .cl_first          (cl_first),
    .cl_last           (cl_last),
    .cl_beat           (cl_beat),
    .cl_addr           (cl_addr),
    .cl_flow           (cl_flow),
    .cl_mask_enable    (cl_mask_enable),
    .cl_cksum_word     (cl_cksum_word),
    .cl_eligible       (cl_eligible),
    .cl_udp            (cl_udp),
    .cl_cksum_old      (cl_cksum_old),
    .cl_payload_end    (cl_payload_end),
    .cl_load           (cl_load),
    .cl_digit          (cl_digit),
    .cl_value          (cl_value),
    .cl_ordinal        (cl_ordinal),
    .cl_count          (cl_count),
    .cl_ranked         (cl_ranked),
    .cl_partial_even   (cl_partial_even),
    .cl_partial_odd    (cl_partial_odd),
    .cl_break_any      (cl_break_any),
    .cl_break_first    (cl_break_first),
    .cl_open_count     (cl_open_count),
    .cl_lead_clear     (cl_lead_clear),
    .cl_lead_separator (cl_lead_separator),
    .cl_tail_digit     (cl_tail_digit),
    .cl_tail_separator (cl_tail_separator),
    .cl_second_valid   (cl_second_valid),
    .cl_second_break   (cl_second_break),
    .cl_second_start   (cl_second_start),
    .cl_second_end     (cl_second_end),
    .cl_ordinal_base   (cl_ordinal_base),
    .cl_frame_digits   (cl_frame_digits)
  );

  logic         tr_valid;
  logic         tr_first;
  logic         tr_last;
  logic [9:0]   tr_beat;
  logic [10:0]  tr_addr;
  logic [8:0]   tr_flow;
  logic [5:0]   tr_cksum_word;
  logic         tr_eligible;
  logic         tr_udp;
  logic [15:0]  tr_cksum_old;
  logic [15:0]  tr_digit;
  logic [63:0]  tr_value;
  logic [95:0]  tr_ordinal;
  logic [6:0]   tr_length_pass0;
  logic [5:0]   tr_last_ordinal0;
  logic [3:0]   tr_length_pass1;
  logic [5:0]   tr_last_ordinal1;

  tracker_ring #(
    .TRACKER_SLOTS (TRACKER_SLOTS)
  ) u_tracker_ring (
    .clk               (clk_group[2]),
    .rst               (core_reset[2]),
    .cl_valid          (cl_valid),
    .cl_first          (cl_first),
    .cl_last           (cl_last),
    .cl_beat           (cl_beat),
    .cl_addr           (cl_addr),
    .cl_flow           (cl_flow),
    .cl_mask_enable    (cl_mask_enable),
    .cl_cksum_word     (cl_cksum_word),
    .cl_eligible       (cl_eligible),
    .cl_udp            (cl_udp),
    .cl_cksum_old      (cl_cksum_old),
    .cl_payload_end    (cl_payload_end),
    .cl_load           (cl_load),
    .cl_digit          (cl_digit),
    .cl_value          (cl_value),
    .cl_ordinal        (cl_ordinal),
    .cl_count          (cl_count),
    .cl_ranked         (cl_ranked),
    .cl_partial_even   (cl_partial_even),
    .cl_partial_odd    (cl_partial_odd),
    .cl_break_any      (cl_break_any),
    .cl_break_first    (cl_break_first),
    .cl_open_count     (cl_open_count),
    .cl_lead_clear     (cl_lead_clear),
    .cl_lead_separator (cl_lead_separator),
    .cl_tail_digit     (cl_tail_digit),
    .cl_tail_separator (cl_tail_separator),
    .cl_second_valid   (cl_second_valid),
    .cl_second_break   (cl_second_break),
    .cl_second_start   (cl_second_start),
    .cl_second_end     (cl_second_end),
    .cl_ordinal_base   (cl_ordinal_base),
    .cl_frame_digits   (cl_frame_digits),
    .flow_read_data    (flow_read_data),
    .flow_write_valid  (flow_write_valid),
    .flow_write_flow   (flow_write_flow),
    .flow_write_data   (flow_write_data),
    .tr_valid          (tr_valid),
    .tr_first          (tr_first),
    .tr_last           (tr_last),
    .tr_beat           (tr_beat),
    .tr_addr           (tr_addr),
    .tr_flow           (tr_flow),
    .tr_cksum_word     (tr_cksum_word),
    .tr_eligible       (tr_eligible),
    .tr_udp            (tr_udp),
    .tr_cksum_old      (tr_cksum_old),
    .tr_digit          (tr_digit),
    .tr_value          (tr_value),
    .tr_ordinal        (tr_ordinal),
    .tr_length_pass0   (tr_length_pass0),
    .tr_last_ordinal0  (tr_last_ordinal0),
    .tr_length_pass1   (tr_length_pass1),
    .tr_last_ordinal1  (tr_last_ordinal1)
  );

  logic         ms_valid;
  logic         ms_first;
  logic         ms_last;
  logic [9:0]   ms_beat;
  logic [10:0]  ms_addr;
  logic [8:0]   ms_flow;
  logic [5:0]   ms_cksum_word;
  logic         ms_eligible;
  logic         ms_udp;
  logic [15:0]  ms_cksum_old;
  logic [15:0]  ms_digit;
  logic [63:0]  ms_value;
  logic [95:0]  ms_ordinal;
  logic [1:0]   ms_match_valid;
  logic [11:0]  ms_match_first;
  logic [11:0]  ms_match_last;

  match_select u_match_select (
    .clk               (clk_group[3]),
    .rst               (core_reset[3]),
    .tr_valid          (tr_valid),
    .tr_first          (tr_first),
    .tr_last           (tr_last),
    .tr_beat           (tr_beat),
    .tr_addr           (tr_addr),
    .tr_flow           (tr_flow),
    .tr_cksum_word     (tr_cksum_word),
    .tr_eligible       (tr_eligible),
    .tr_udp            (tr_udp),
    .tr_cksum_old      (tr_cksum_old),
    .tr_digit          (tr_digit),
    .tr_value          (tr_value),
    .tr_ordinal        (tr_ordinal),
    .tr_length_pass0   (tr_length_pass0),
    .tr_last_ordinal0  (tr_last_ordinal0),
    .tr_length_pass1   (tr_length_pass1),
    .tr_last_ordinal1  (tr_last_ordinal1),
    .ms_valid          (ms_valid),
    .ms_first          (ms_first),
    .ms_last           (ms_last),
    .ms_beat           (ms_beat),
    .ms_addr           (ms_addr),
    .ms_flow           (ms_flow),
    .ms_cksum_word     (ms_cksum_word),
    .ms_eligible       (ms_eligible),
    .ms_udp            (ms_udp),
    .ms_cksum_old      (ms_cksum_old),
    .ms_digit          (ms_digit),
    .ms_value          (ms_value),
    .ms_ordinal        (ms_ordinal),
    .ms_match_valid    (ms_match_valid),
    .ms_match_first    (ms_match_first),
    .ms_match_last     (ms_match_last)
  );

  assign ev_pans = {ms_valid & ms_match_valid[0] & ms_match_valid[1],
                    ms_valid & (ms_match_valid[0] ^ ms_match_valid[1])};

  // ---------------------------------------------------------------------------
  // Overwrite bits, checksum and mask store
  // ---------------------------------------------------------------------------

  logic         mw_valid;
  logic         mw_first;
  logic         mw_last;
  logic         mw_eligible;
  logic         mw_udp;
  logic [15:0]  mw_cksum_old;
  logic [47:0]  mw_delta_high;
  logic [47:0]  mw_delta_low;
  logic         mw_masked;
  logic         mw_header;
  logic [10:0]  mw_header_addr;
  logic [3:0]   mask_wr_valid;
  logic [10:0]  mask_wr_addr;
  logic [63:0]  mask_wr_data;
  logic         mask_wr_end;
  logic         ck_valid;
  logic [15:0]  ck_cksum_new;
  logic         ck_header;
  logic [10:0]  ck_header_addr;
  logic         mask_rd_valid;
  logic [8:0]   mask_rd_word;
  logic [63:0]  mask_rd_data;
  logic [3:0]   frame_released;

  mask_window u_mask_window (
    .clk             (clk_group[3]),
    .rst             (core_reset[3]),
    .ms_valid        (ms_valid),
    .ms_first        (ms_first),
    .ms_last         (ms_last),
    .ms_beat         (ms_beat),
    .ms_addr         (ms_addr),
    .ms_flow         (ms_flow),
    .ms_cksum_word   (ms_cksum_word),
    .ms_eligible     (ms_eligible),
    .ms_udp          (ms_udp),
    .ms_cksum_old    (ms_cksum_old),
    .ms_digit        (ms_digit),
    .ms_value        (ms_value),
    .ms_ordinal      (ms_ordinal),
    .ms_match_valid  (ms_match_valid),
    .ms_match_first  (ms_match_first),
    .ms_match_last   (ms_match_last),
    .mw_valid        (mw_valid),
    .mw_first        (mw_first),
    .mw_last         (mw_last),
    .mw_eligible     (mw_eligible),
    .mw_udp          (mw_udp),
    .mw_cksum_old    (mw_cksum_old),
    .mw_delta_high   (mw_delta_high),
    .mw_delta_low    (mw_delta_low),
    .mw_masked       (mw_masked),
    .mw_header       (mw_header),
    .mw_header_addr  (mw_header_addr),
    .final_valid        (mask_wr_valid),
    .final_addr         (mask_wr_addr),
    .final_data         (mask_wr_data),
    .final_end          (mask_wr_end)
  );

  checksum_unit u_checksum_unit (
    .clk                (clk_group[3]),
    .rst                (core_reset[3]),
    .mw_valid           (mw_valid),
    .mw_first           (mw_first),
    .mw_last            (mw_last),
    .mw_eligible        (mw_eligible),
    .mw_udp             (mw_udp),
    .mw_cksum_old       (mw_cksum_old),
    .mw_delta_high      (mw_delta_high),
    .mw_delta_low       (mw_delta_low),
    .mw_masked          (mw_masked),
    .mw_header          (mw_header),
    .mw_header_addr     (mw_header_addr),
    .ck_valid           (ck_valid),
    .ck_cksum_new       (ck_cksum_new),
    .ck_header          (ck_header),
    .ck_header_addr     (ck_header_addr),
    .ev_frame_rewritten (ev_frame_rewritten)
  );

  mask_store u_mask_store (
    .clk             (clk_group[3]),
    .rst             (core_reset[3]),
    .test_mode       (test_mode),
    .final_valid        (mask_wr_valid),
    .final_addr         (mask_wr_addr),
    .final_data         (mask_wr_data),
    .final_end          (mask_wr_end),
    .ck_valid        (ck_valid),
    .ck_cksum_new    (ck_cksum_new),
    .ck_header       (ck_header),
    .ck_header_addr  (ck_header_addr),
    .frame_released  (frame_released),
    .rd_valid        (mask_rd_valid),
    .rd_word         (mask_rd_word),
    .rd_data         (mask_rd_data),
    .bist_active     (bist_active),
    .bist_clear      (bist_clear),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_pattern    (bist_pattern),
    .bist_check      (bist_check),
    .bist_fail       (bist_fail_mask)
  );

  // ---------------------------------------------------------------------------
  // Packet buffer and egress
  // ---------------------------------------------------------------------------

  logic         buf_rd_slot;
  logic         buf_rd_valid;
  logic [10:0]  buf_rd_addr;
  logic [255:0] buf_rd_data;
  logic         lq_pop;
  logic [9:0]   lq_beats;
  logic [4:0]   lq_count;

  packet_buffer u_packet_buffer (
    .clk          (clk_group[3]),
    .rst          (core_reset[3]),
    .test_mode    (test_mode),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_count     (in_count),
    .in_last      (in_last),
    .in_beat      (in_beat),
    .in_addr      (in_addr),
    .rd_slot      (buf_rd_slot),
    .rd_valid     (buf_rd_valid),
    .rd_addr      (buf_rd_addr),
    .rd_data      (buf_rd_data),
    .lq_pop       (lq_pop),
    .lq_beats     (lq_beats),
    .lq_count     (lq_count),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_fail    (bist_fail_buffer)
  );

  egress_stage u_egress_stage (
    .clk            (clk_group[3]),
    .rst            (core_reset[3]),
    .rst_n          (rst_n),
    .frame_released (frame_released),
    .lq_pop         (lq_pop),
    .lq_beats       (lq_beats),
    .lq_count       (lq_count),
    .rd_slot        (buf_rd_slot),
    .buf_rd_valid   (buf_rd_valid),
    .buf_rd_addr    (buf_rd_addr),
    .buf_rd_data    (buf_rd_data),
    .mask_rd_valid  (mask_rd_valid),
    .mask_rd_word   (mask_rd_word),
    .mask_rd_data   (mask_rd_data),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .beat_returned  (beat_returned),
    .frame_returned (frame_returned),
    .ev_frame_out   (ev_frame_out)
  );

endmodule
