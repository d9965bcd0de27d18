// ===========================================================================
// packet_buffer.sv : six-macro beat buffer and length queue
// ===========================================================================

module packet_buffer #(
  parameter int BUFFER_BEATS = 1536,
  parameter int QUEUE_FRAMES = 160
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_count,
  input  logic         in_last,
  input  logic [9:0]   in_beat,
  input  logic [10:0]  in_addr,

  output logic         rd_slot,
  input  logic         rd_valid,
  input  logic [10:0]  rd_addr,
  output logic [255:0] rd_data,

  input  logic         lq_pop,
  output logic [9:0]   lq_beats,
  output logic [4:0]   lq_count,

  input  logic         bist_active,
  input  logic         bist_clear,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_pattern,
  input  logic         bist_check,
  output logic [5:0]   bist_fail
);

  // ---------------------------------------------------------------------------
  // Write and read slots
  // ---------------------------------------------------------------------------

  // Writes use cycles with phase low and reads cycles with phase high
  logic phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  assign rd_slot = phase;

  // ---------------------------------------------------------------------------
  // Write staging
  // ---------------------------------------------------------------------------

  // The stage register sits beside the banks, and a beat that lands in a read
  // slot waits one cycle in the hold register.
  logic         stage_valid;
  logic [10:0]  stage_addr;
  logic [127:0] stage_data;
  logic         hold_valid;
  logic [10:0]  hold_addr;
  logic [127:0] hold_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_addr  <= '0;
      hold_valid  <= 1'b0;
      hold_addr   <= '0;
    end else begin
      stage_valid <= in_valid;
      if (in_valid) begin
        stage_addr <= in_addr;
      end
      hold_valid <= phase & stage_valid;
      if (phase & stage_valid) begin
        hold_addr <= stage_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage_data <= in_data;
    end
    if (phase & stage_valid) begin
      hold_data <= stage_data;
    end
  end

  // Both pending beats have consecutive addresses, so they never share a macro
  logic         write_valid [2];
  logic [10:0]  write_addr  [2];
  logic [127:0] write_data  [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      write_valid[p] = 1'b0;
      write_addr[p]  = stage_addr;
      write_data[p]  = stage_data;
      if (~phase & stage_valid & (stage_addr[0] == p[0])) begin
        write_valid[p] = 1'b1;
      end else if (~phase & hold_valid & (hold_addr[0] == p[0])) begin
        write_valid[p] = 1'b1;
        write_addr[p]  = hold_addr;
        write_data[p]  = hold_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read pair
  // ---------------------------------------------------------------------------

  // A read returns beats rd_addr and rd_addr + 1, which lie in different
  // macros, possibly in different banks.
  logic [10:0] next_addr;
  logic [10:0] read_addr [2];
  logic [1:0]  first_bank;
  logic        first_parity;
  logic [1:0]  second_bank;

  assign next_addr = (rd_addr == 11'(BUFFER_BEATS - 1)) ? '0 : rd_addr + 11'd1;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      read_addr[p] = (rd_addr[0] == p[0]) ? rd_addr : next_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_bank   <= '0;
      first_parity <= 1'b0;
      second_bank  <= '0;
    end else if (phase & rd_valid) begin
      first_bank   <= rd_addr[10:9];
      first_parity <= rd_addr[0];
      second_bank  <= next_addr[10:9];
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  logic [127:0] macro_rdata [3][2];

  for (genvar b = 0; b < 3; b++) begin : g_bank
    for (genvar p = 0; p < 2; p++) begin : g_macro
      logic       ce;
      logic       we;
      logic [7:0] addr;

      always_comb begin
        ce   = 1'b0;
        we   = 1'b0;
        addr = write_addr[p][8:1];
        if (~phase) begin
          ce = write_valid[p] & (write_addr[p][10:9] == 2'(b));
          we = 1'b1;
        end else begin
          ce   = rd_valid & (read_addr[p][10:9] == 2'(b));
          addr = read_addr[p][8:1];
        end
      end

      sram_256x128 u_sram (
        .clk          (clk),
        .rst          (rst),
        .test_mode    (test_mode),
        .ce           (ce),
        .we           (we),
        .addr         (addr),
        .wdata        (write_data[p]),
        .rdata        (macro_rdata[b][p]),
        .bist_active  (bist_active),
        .bist_clear   (bist_clear),
        .bist_ce      (bist_ce),
        .bist_we      (bist_we),
        .bist_addr    (bist_addr),
        .bist_pattern (bist_pattern),
        .bist_check   (bist_check),
        .bist_fail    (bist_fail[2*b+p])
      );
    end
  end

  assign rd_data[127:0]   = macro_rdata[first_bank][first_parity];
  assign rd_data[255:128] = macro_rdata[second_bank][~first_parity];

  // ---------------------------------------------------------------------------
  // Length queue
  // ---------------------------------------------------------------------------

  length_queue #(
    .DEPTH (QUEUE_FRAMES)
  ) u_length_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (in_valid & in_last),
    .push_beats (in_beat + 10'd1),
    .push_count (in_count),
    .pop        (lq_pop),
    .head_beats (lq_beats),
    .head_count (lq_count)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(phase & stage_valid & hold_valid));
      assert (!(~phase & stage_valid & hold_valid & (stage_addr[0] == hold_addr[0])));
    end
  end

endmodule
