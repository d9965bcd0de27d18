// ===========================================================================
// egress_stage.sv : buffer and mask read, overwrite and output
// ===========================================================================

module egress_stage #(
  parameter int BUFFER_BEATS = 1536,
  parameter int OUT_DEPTH    = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,

  input  logic [3:0]   frame_released,

  output logic         lq_pop,
  input  logic [9:0]   lq_beats,
  input  logic [4:0]   lq_count,

  input  logic         rd_slot,
  output logic         buf_rd_valid,
  output logic [10:0]  buf_rd_addr,
  input  logic [255:0] buf_rd_data,

  output logic         mask_rd_valid,
  output logic [8:0]   mask_rd_word,
  input  logic [63:0]  mask_rd_data,

  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic [8:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  output logic         beat_returned,
  output logic         frame_returned,
  output logic         ev_frame_out
);

  localparam int OW = $clog2(OUT_DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Released frames
  // ---------------------------------------------------------------------------

  logic [7:0] pending_frames;
  logic [7:0] released_total;
  logic [7:0] released_known;
  logic       frame_ready;

  assign released_known = released_total + {4'd0, frame_released};
  assign frame_ready    = (pending_frames != 8'd0) | (frame_released != 4'd0);

  // ---------------------------------------------------------------------------
  // Read cursor
  // ---------------------------------------------------------------------------

  logic        in_frame;
  logic [10:0] cursor_addr;
  logic [9:0]  cursor_index;
  logic [9:0]  cursor_beats;
  logic [4:0]  cursor_count;
  logic [7:0]  cursor_frame;
  logic [7:0]  next_frame;
  logic        pair_ready;

  logic [OW-1:0] out_used;
  logic          proc_valid;

  logic        starting;
  logic        space;
  logic        go;
  logic [9:0]  beat_index;
  logic [9:0]  beat_total;
  logic [4:0]  beat_count;
  logic [7:0]  beat_frame;
  logic        beat_last;
  logic [10:0] addr_next;

  assign starting   = ~in_frame;
  assign space      = ({1'b0, out_used} + {{OW{1'b0}}, proc_valid}) < (OW+1)'(OUT_DEPTH);
  assign go         = (in_frame | frame_ready) & space & (rd_slot | pair_ready);
  assign beat_index = starting ? 10'd0 : cursor_index;
  assign beat_total = starting ? lq_beats : cursor_beats;
  assign beat_count = starting ? lq_count : cursor_count;
  assign beat_frame = starting ? next_frame : cursor_frame;
  assign beat_last  = (beat_index + 10'd1 == beat_total);
  assign addr_next  = (cursor_addr == 11'(BUFFER_BEATS - 1)) ? '0 : cursor_addr + 11'd1;

  assign lq_pop       = go & starting;
  assign buf_rd_valid = go & rd_slot;
  assign buf_rd_addr  = cursor_addr;

  // ---------------------------------------------------------------------------
  // Mask word reuse
  // ---------------------------------------------------------------------------

  // A mask read returns final bits for every frame released before it, so a
  // later beat of the same word reuses the held read data when its frame was
  // among them. This keeps reads, and so write stalls, to about one a word.
  logic       cache_valid;
  logic [8:0] cache_word;
  logic [7:0] cache_cover;
  logic [7:0] cover_next;
  logic       cover_two;
  logic       cache_hit;

  // cache_cover counts the covered frames from the cursor frame on. A beat
  // that continues a frame is always covered, because the held read was made
  // for its own frame or already covered it at the frame's first beat. A new
  // frame is covered from a count of two.
  assign cache_hit     = cache_valid & (cache_word == cursor_addr[10:2]) & (~starting | cover_two);
  assign mask_rd_valid = go & ~cache_hit;
  assign mask_rd_word  = cursor_addr[10:2];

  always_comb begin
    cover_next = cache_cover;
    if (mask_rd_valid) begin
      cover_next = released_known - beat_frame;
    end else if (lq_pop & (cache_cover != 8'd0)) begin
      cover_next = cache_cover - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cache_valid <= 1'b0;
      cache_word  <= '0;
      cache_cover <= '0;
      cover_two   <= 1'b0;
    end else begin
      cache_cover <= cover_next;
      cover_two   <= (cover_next >= 8'd2);
      if (mask_rd_valid) begin
        cache_valid <= 1'b1;
        cache_word  <= cursor_addr[10:2];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Cursor update
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame       <= 1'b0;
      cursor_addr    <= '0;
      cursor_index   <= '0;
      cursor_beats   <= '0;
      cursor_count   <= '0;
      cursor_frame   <= '0;
      next_frame     <= '0;
      pair_ready     <= 1'b0;
      pending_frames <= '0;
      released_total <= '0;
    end else begin
      pending_frames <= pending_frames + {4'd0, frame_released} - {7'd0, lq_pop};
      released_total <= released_known;
      pair_ready     <= go & rd_slot;
      if (go) begin
        in_frame     <= ~beat_last;
        cursor_addr  <= addr_next;
        cursor_index <= beat_index + 10'd1;
        cursor_beats <= beat_total;
        cursor_count <= beat_count;
        cursor_frame <= beat_frame;
      end
      if (lq_pop) begin
        next_frame <= next_frame + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Overwrite and checksum substitution
  // ---------------------------------------------------------------------------

  logic       proc_half;
  logic [1:0] proc_slot;
  logic [9:0] proc_index;
  logic       proc_last;
  logic [4:0] proc_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      proc_valid <= 1'b0;
      proc_half  <= 1'b0;
      proc_slot  <= '0;
      proc_index <= '0;
      proc_last  <= 1'b0;
      proc_count <= '0;
    end else begin
      proc_valid <= go;
      if (go) begin
        proc_half  <= ~rd_slot;
        proc_slot  <= cursor_addr[1:0];
        proc_index <= beat_index;
        proc_last  <= beat_last;
        proc_count <= beat_count;
      end
    end
  end

  // Beats 0 and 1 carry descriptor bits in their mask slots
  logic [127:0] beat_data;
  logic [15:0]  beat_bits;
  logic         is_beat0;
  logic         is_beat1;
  logic [8:0]   frame_flow;
  logic [5:0]   frame_cksum_word;
  logic [15:0]  frame_cksum_new;
  logic         cksum_here;

  logic [127:0] out_data;
  logic [15:0]  out_keep;
  logic [8:0]   out_user;

  assign beat_data  = proc_half ? buf_rd_data[255:128] : buf_rd_data[127:0];
  assign beat_bits  = mask_rd_data[16*proc_slot +: 16];
  assign is_beat0   = (proc_index == 10'd0);
  assign is_beat1   = (proc_index == 10'd1);
  assign cksum_here = (frame_cksum_new != 16'd0) & (proc_index == {7'd0, frame_cksum_word[5:3]});

  always_comb begin
    out_data = beat_data;
    for (int i = 0; i < 16; i++) begin
      if (~is_beat0 & ~is_beat1 & beat_bits[i]) begin
        out_data[8*i +: 8] = 8'h2A;
      end
    end
    if (cksum_here) begin
      for (int n = 0; n < 8; n++) begin
        if (frame_cksum_word[2:0] == 3'(n)) begin
          out_data[16*n +: 8]     = frame_cksum_new[15:8];
          out_data[16*n + 8 +: 8] = frame_cksum_new[7:0];
        end
      end
    end
    out_keep = 16'hFFFF;
    if (proc_last) begin
      for (int i = 0; i < 16; i++) begin
        out_keep[i] = (5'(i) < proc_count);
      end
    end
    out_user = is_beat0 ? beat_bits[8:0] : frame_flow;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_flow       <= '0;
      frame_cksum_word <= '0;
      frame_cksum_new  <= '0;
    end else if (proc_valid & is_beat0) begin
      frame_flow       <= beat_bits[8:0];
      frame_cksum_word <= beat_bits[14:9];
      frame_cksum_new  <= '0;
    end else if (proc_valid & is_beat1) begin
      frame_cksum_new  <= beat_bits;
    end
  end

  // ---------------------------------------------------------------------------
  // Output queue
  // ---------------------------------------------------------------------------

  // Entry 0 drives the port, so every output comes straight from a flop
  localparam int EW = 128 + 16 + 9 + 1;

  logic [EW-1:0] out_entry [OUT_DEPTH];
  logic [EW-1:0] out_new;
  logic          out_pop;
  logic [OW-1:0] out_slot;

  assign out_new  = {out_data, out_keep, out_user, proc_last};
  assign out_pop  = m_axis_tvalid & m_axis_tready;
  assign out_slot = out_used - OW'(out_pop);

  for (genvar i = 0; i < OUT_DEPTH; i++) begin : g_out_entry
    logic [EW-1:0] value;

    always_ff @(posedge clk) begin
      if (proc_valid & (out_slot == OW'(i))) begin
        value <= out_new;
      end else if (out_pop & (i < OUT_DEPTH - 1)) begin
        value <= out_entry[(i < OUT_DEPTH - 1) ? i + 1 : i];
      end
    end

    assign out_entry[i] = value;
  end

  logic [OW-1:0] out_used_next;

  assign out_used_next = out_used + OW'(proc_valid) - OW'(out_pop);

  // The raw rst_n gates the valid flop, so that no beat is offered in the
  // cycles before the core reset reaches this group.
  logic out_valid;

  assign m_axis_tvalid = out_valid & rst_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_used       <= '0;
      out_valid      <= 1'b0;
      beat_returned  <= 1'b0;
      frame_returned <= 1'b0;
      ev_frame_out   <= 1'b0;
    end else begin
      out_used       <= out_used_next;
      out_valid      <= (out_used_next != '0);
      beat_returned  <= out_pop;
      frame_returned <= out_pop & m_axis_tlast;
      ev_frame_out   <= out_pop & m_axis_tlast;
    end
  end

  assign m_axis_tdata  = out_entry[0][EW-1 -: 128];
  assign m_axis_tkeep  = out_entry[0][25:10];
  assign m_axis_tuser  = out_entry[0][9:1];
  assign m_axis_tlast  = out_valid & out_entry[0][0];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(proc_valid & (out_slot == OW'(OUT_DEPTH))));
      assert (!(lq_pop & (pending_frames == 8'd0) & (frame_released == 4'd0)));
    end
  end

endmodule
