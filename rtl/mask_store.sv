// ===========================================================================
// mask_store.sv : mask writer, release order and mask macros
// ===========================================================================

module mask_store #(
  parameter int QUEUE_DEPTH = 4,
  parameter int CK_DEPTH    = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  input  logic [3:0]  final_valid,
  input  logic [10:0] final_addr,
  input  logic [63:0] final_data,
  input  logic        final_end,

  input  logic        ck_valid,
  input  logic [15:0] ck_cksum_new,
  input  logic        ck_header,
  input  logic [10:0] ck_header_addr,

  output logic [3:0]  frame_released,

  input  logic        rd_valid,
  input  logic [8:0]  rd_word,
  output logic [63:0] rd_data,

  input  logic        bist_active,
  input  logic        bist_clear,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_pattern,
  input  logic        bist_check,
  output logic [2:0]  bist_fail
);

  localparam int QW = $clog2(QUEUE_DEPTH);
  localparam int CW = $clog2(CK_DEPTH);
  localparam int WORDS = 384;

  // ---------------------------------------------------------------------------
  // Final beats as word entries
  // ---------------------------------------------------------------------------

  // A group of four consecutive beats spans at most two mask words. Slot s of
  // a word holds group position (s - offset) mod 4 in both of them.
  logic [1:0]  offset;
  logic [8:0]  word_a;
  logic [8:0]  word_b;
  logic [63:0] group_data;
  logic [3:0]  group_slots;
  logic [3:0]  slots_a;
  logic [3:0]  slots_b;
  logic        has_a;
  logic        has_b;

  assign offset = final_addr[1:0];
  assign word_a = final_addr[10:2];
  assign word_b = (word_a == 9'(WORDS - 1)) ? '0 : word_a + 9'd1;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [1:0] position;
      position               = 2'(s) - offset;
      group_data[16*s +: 16] = final_data[16*position +: 16];
      group_slots[s]         = final_valid[position];
      slots_a[s]             = group_slots[s] & (2'(s) >= offset);
      slots_b[s]             = group_slots[s] & (2'(s) < offset);
    end
  end

  assign has_a = |slots_a;
  assign has_b = |slots_b;

  // The frame end goes with the last entry of the group
  logic       first_valid;
  logic [8:0] first_word;
  logic [3:0] first_slots;
  logic       first_end;
  logic       second_valid;
  logic [3:0] second_slots;
  logic       second_end;

  assign first_valid  = has_a | has_b;
  assign first_word   = has_a ? word_a : word_b;
  assign first_slots  = has_a ? slots_a : slots_b;
  assign first_end    = final_end & ~(has_a & has_b);
  assign second_valid = has_a & has_b;
  assign second_slots = slots_b;
  assign second_end   = final_end;

  // ---------------------------------------------------------------------------
  // Pending queue
  // ---------------------------------------------------------------------------

  logic [8:0]    queue_word  [QUEUE_DEPTH];
  logic [3:0]    queue_slots [QUEUE_DEPTH];
  logic [63:0]   queue_data  [QUEUE_DEPTH];
  logic [2:0]    queue_ends  [QUEUE_DEPTH];
  logic [QW-1:0] queue_head;
  logic [QW-1:0] queue_tail;
  logic [QW:0]   queue_used;
  logic [QW-1:0] queue_last;

  assign queue_last = queue_tail - 1'b1;

  // ---------------------------------------------------------------------------
  // Checksum writes
  // ---------------------------------------------------------------------------

  // Every frame end gets a sequence number at the checksum stage. Frames
  // without beat 1 have no header write, so they need no entry.
  logic [10:0]   ck_fifo_addr  [CK_DEPTH];
  logic [15:0]   ck_fifo_value [CK_DEPTH];
  logic [7:0]    ck_fifo_seq   [CK_DEPTH];
  logic [CW-1:0] ck_head;
  logic [CW-1:0] ck_tail;
  logic [CW:0]   ck_used;
  logic [7:0]    ck_received;
  logic          ck_incoming;

  assign ck_incoming = ck_valid & ck_header;

  // ---------------------------------------------------------------------------
  // Writer
  // ---------------------------------------------------------------------------

  // The head of each source is its oldest queued entry, or the incoming one
  // when the queue is empty, so that an idle writer adds no cycle. An incoming
  // entry of the same word as a lone queued entry joins its write.
  logic        beat_ready;
  logic [8:0]  beat_word;
  logic [3:0]  beat_slots;
  logic [63:0] beat_data;
  logic [2:0]  beat_ends;
  logic        beat_bypass;
  logic        tail_match;
  logic        join_ready;

  logic        header_ready;
  logic [10:0] header_addr;
  logic [15:0] header_value;
  logic        header_bypass;

  assign beat_bypass = (queue_used == '0);
  assign tail_match  = first_valid & ~beat_bypass & (queue_word[queue_last] == first_word);
  assign join_ready  = tail_match & (queue_used == (QW+1)'(1));

  always_comb begin
    if (beat_bypass) begin
      beat_ready = first_valid;
      beat_word  = first_word;
      beat_slots = first_slots;
      beat_data  = group_data;
      beat_ends  = {2'b00, first_end};
    end else begin
      beat_ready = 1'b1;
      beat_word  = queue_word[queue_head];
      beat_slots = queue_slots[queue_head];
      beat_data  = queue_data[queue_head];
      beat_ends  = queue_ends[queue_head];
      if (join_ready) begin
        beat_slots = beat_slots | first_slots;
        beat_ends  = beat_ends + {2'b00, first_end};
        for (int s = 0; s < 4; s++) begin
          if (first_slots[s]) begin
            beat_data[16*s +: 16] = group_data[16*s +: 16];
          end
        end
      end
    end

    header_bypass = (ck_used == '0);
    if (header_bypass) begin
      header_ready = ck_incoming;
      header_addr  = ck_header_addr;
      header_value = ck_cksum_new;
    end else begin
      header_ready = 1'b1;
      header_addr  = ck_fifo_addr[ck_head];
      header_value = ck_fifo_value[ck_head];
    end
  end

  // A write waits while the egress reads the same word, because the macro
  // gives no defined read data then.
  logic        header_blocked;
  logic        beat_blocked;
  logic        write_header;
  logic        write_beat;
  logic [8:0]  write_word;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  assign header_blocked = rd_valid & (rd_word == header_addr[10:2]);
  assign beat_blocked   = rd_valid & (rd_word == beat_word);
  assign write_header   = header_ready & ~header_blocked;
  assign write_beat     = beat_ready & ~beat_blocked &
                          (~write_header | (beat_word == header_addr[10:2]));

  always_comb begin
    write_word = write_header ? header_addr[10:2] : beat_word;
    for (int s = 0; s < 4; s++) begin
      if (write_header & (header_addr[1:0] == 2'(s))) begin
        write_data[16*s +: 16] = header_value;
        write_mask[16*s +: 16] = 16'hFFFF;
      end else begin
        write_data[16*s +: 16] = beat_data[16*s +: 16];
        write_mask[16*s +: 16] = {16{write_beat & beat_slots[s]}};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queue update
  // ---------------------------------------------------------------------------

  // An incoming entry joins the newest queued one when both hold the same
  // word, in the queue or in this cycle's write.
  logic       take_first;
  logic       merge_first;
  logic       push_first;
  logic       push_second;
  logic       pop_queue;
  logic [1:0] push_count;

  always_comb begin
    take_first  = (beat_bypass | join_ready) & write_beat;
    pop_queue   = ~beat_bypass & write_beat;
    merge_first = tail_match & ~(pop_queue & (queue_used == (QW+1)'(1)));
    push_first  = first_valid & ~take_first & ~merge_first;
    push_second = second_valid;
    push_count  = {1'b0, push_first} + {1'b0, push_second};
  end

  logic [QW-1:0] second_index;

  assign second_index = push_first ? queue_tail + 1'b1 : queue_tail;

  always_ff @(posedge clk) begin
    if (merge_first) begin
      for (int s = 0; s < 4; s++) begin
        if (first_slots[s]) begin
          queue_data[queue_last][16*s +: 16] <= group_data[16*s +: 16];
        end
      end
      queue_slots[queue_last] <= queue_slots[queue_last] | first_slots;
      queue_ends[queue_last]  <= queue_ends[queue_last] + {2'b00, first_end};
    end
    if (push_first) begin
      queue_word[queue_tail]  <= first_word;
      queue_slots[queue_tail] <= first_slots;
      queue_data[queue_tail]  <= group_data;
      queue_ends[queue_tail]  <= {2'b00, first_end};
    end
    if (push_second) begin
      queue_word[second_index]  <= word_b;
      queue_slots[second_index] <= second_slots;
      queue_data[second_index]  <= group_data;
      queue_ends[second_index]  <= {2'b00, second_end};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_used <= '0;
    end else begin
      queue_head <= queue_head + QW'(pop_queue);
      queue_tail <= queue_tail + QW'(push_count);
      queue_used <= queue_used + (QW+1)'(push_count) - (QW+1)'(pop_queue);
    end
  end

  // ---------------------------------------------------------------------------
  // Checksum write update
  // ---------------------------------------------------------------------------

  logic ck_take;
  logic ck_pop;
  logic ck_push;

  assign ck_take = header_bypass & write_header;
  assign ck_pop  = ~header_bypass & write_header;
  assign ck_push = ck_incoming & ~ck_take;

  always_ff @(posedge clk) begin
    if (ck_push) begin
      ck_fifo_addr[ck_tail]  <= ck_header_addr;
      ck_fifo_value[ck_tail] <= ck_cksum_new;
      ck_fifo_seq[ck_tail]   <= ck_received;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ck_head     <= '0;
      ck_tail     <= '0;
      ck_used     <= '0;
      ck_received <= '0;
    end else begin
      ck_head     <= ck_head + CW'(ck_pop);
      ck_tail     <= ck_tail + CW'(ck_push);
      ck_used     <= ck_used + (CW+1)'(ck_push) - (CW+1)'(ck_pop);
      ck_received <= ck_received + 8'(ck_valid);
    end
  end

  // ---------------------------------------------------------------------------
  // Release
  // ---------------------------------------------------------------------------

  // A frame is released once its last beat entry and its header write are
  // both done, and frames are released in order. Counts are modulo 256. The
  // release is taken from the registered counts, a cycle after the write,
  // to keep the write decision and the release apart in timing.
  logic [7:0]  ends_written;
  logic [7:0]  headers_done;
  logic [7:0]  released;
  logic [7:0]  received_next;
  logic [7:0]  headers_next;
  logic [CW:0] ck_used_next;
  logic [7:0]  ready_ends;
  logic [7:0]  ready_headers;
  logic [7:0]  release_now;

  always_comb begin
    received_next = ck_received + 8'(ck_valid);
    ck_used_next  = ck_used + (CW+1)'(ck_push) - (CW+1)'(ck_pop);

    // Frames before the oldest header write still waiting are done
    if (ck_used_next == '0) begin
      headers_next = received_next;
    end else if (ck_pop & (ck_used == (CW+1)'(1))) begin
      headers_next = ck_received;
    end else if (ck_pop) begin
      headers_next = ck_fifo_seq[ck_head + 1'b1];
    end else if (ck_used == '0) begin
      headers_next = ck_received;
    end else begin
      headers_next = ck_fifo_seq[ck_head];
    end

    ready_ends    = ends_written - released;
    ready_headers = headers_done - released;
    release_now   = (ready_ends < ready_headers) ? ready_ends : ready_headers;
    if (release_now > 8'd15) begin
      release_now = 8'd15;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ends_written   <= '0;
      headers_done   <= '0;
      released       <= '0;
      frame_released <= '0;
    end else begin
      ends_written   <= ends_written + (write_beat ? {5'd0, beat_ends} : 8'd0);
      headers_done   <= headers_next;
      released       <= released + release_now;
      frame_released <= release_now[3:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Mask macros
  // ---------------------------------------------------------------------------

  logic [63:0] macro_rdata [3];
  logic [1:0]  read_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank <= '0;
    end else if (rd_valid) begin
      read_bank <= rd_word[8:7];
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_bank
    regfile_128x64 u_regfile (
      .clk          (clk),
      .rst          (rst),
      .test_mode    (test_mode),
      .wen          ((write_header | write_beat) & (write_word[8:7] == 2'(b))),
      .waddr        (write_word[6:0]),
      .wdata        (write_data),
      .wmask        (write_mask),
      .ren          (rd_valid & (rd_word[8:7] == 2'(b))),
      .raddr        (rd_word[6:0]),
      .rdata        (macro_rdata[b]),
      .bist_active  (bist_active),
      .bist_clear   (bist_clear),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern),
      .bist_check   (bist_check),
      .bist_fail    (bist_fail[b])
    );
  end

  assign rd_data = macro_rdata[read_bank];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (queue_used + (QW+1)'(push_count) - (QW+1)'(pop_queue) <= (QW+1)'(QUEUE_DEPTH));
      assert (ck_used_next <= (CW+1)'(CK_DEPTH));
      assert (!((write_header | write_beat) & rd_valid & (write_word == rd_word)));
      assert (!(first_valid & ~final_end & second_valid));
    end
  end

endmodule
