// ===========================================================================
// flow_state.sv : saved run state of 512 flows
// ===========================================================================

module flow_state (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  output logic         clear_busy,

  input  logic         read_valid,
  input  logic [8:0]   read_flow,
  output logic [127:0] read_data,

  input  logic         write_valid,
  input  logic [8:0]   write_flow,
  input  logic [127:0] write_data,

  input  logic         bist_active,
  input  logic         bist_clear,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_pattern,
  input  logic         bist_check,
  output logic [1:0]   bist_fail
);

  // ---------------------------------------------------------------------------
  // Table clear after reset
  // ---------------------------------------------------------------------------

  logic       clearing;
  logic [7:0] clear_word;
  logic       clear_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing   <= 1'b1;
      clear_word <= 8'd0;
    end else if (clearing) begin
      clear_word <= clear_word + 8'd1;
      if (clear_word == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_busy  = clearing;
  assign clear_write = clearing & ~rst;

  // ---------------------------------------------------------------------------
  // Write register
  // ---------------------------------------------------------------------------

  logic         write_held;
  logic [8:0]   held_flow;
  logic [127:0] held_data;
  logic [1:0]   read_select;
  logic [1:0]   write_select;
  logic         write_issue;

  // Flow bit 0 selects the macro, and a read takes its macro first
  assign read_select  = {2{read_valid & ~clearing}} & {read_flow[0], ~read_flow[0]};
  assign write_select = {2{write_held & ~clearing}} & {held_flow[0], ~held_flow[0]} & ~read_select;
  assign write_issue  = |write_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_held <= 1'b0;
      held_flow  <= 9'd0;
    end else if (write_valid) begin
      write_held <= 1'b1;
      held_flow  <= write_flow;
    end else if (write_issue) begin
      write_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      held_data <= write_data;
    end
  end

  // A second write while the first is still held would be lost
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(write_valid && write_held && !write_issue));
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata [2];

  assign macro_wdata = clearing ? 128'd0 : held_data;

  for (genvar m = 0; m < 2; m++) begin : gen_macro
    logic       ce;
    logic       we;
    logic [7:0] addr;

    assign ce = clear_write | read_select[m] | write_select[m];
    assign we = clear_write | write_select[m];

    assign addr = clearing ? clear_word : (read_select[m] ? read_flow[8:1] : held_flow[8:1]);

    sram_256x128 u_sram (
      .clk          (clk),
      .rst          (rst),
      .test_mode    (test_mode),
      .ce           (ce),
      .we           (we),
      .addr         (addr),
      .wdata        (macro_wdata),
      .rdata        (macro_rdata[m]),
      .bist_active  (bist_active),
      .bist_clear   (bist_clear),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern),
      .bist_check   (bist_check),
      .bist_fail    (bist_fail[m])
    );
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic read_pending;
  logic read_macro;
  logic read_bypass;
  logic bypass;

  // A held write of the read flow, or one arriving with the read, is still in
  // the write register in the cycle after the read, so the data comes from
  // there.
  assign bypass = (write_held & (held_flow == read_flow)) | (write_valid & (write_flow == read_flow));

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_macro   <= 1'b0;
      read_bypass  <= 1'b0;
    end else begin
      read_pending <= read_valid & ~clearing;
      read_macro   <= read_flow[0];
      read_bypass  <= bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_data <= 128'd0;
    end else if (read_pending) begin
      read_data <= read_bypass ? held_data : macro_rdata[read_macro];
    end
  end

endmodule
