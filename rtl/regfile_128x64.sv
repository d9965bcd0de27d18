// ===========================================================================
// regfile_128x64.sv : 1R1W register-file wrapper with BIST collar
// ===========================================================================

module regfile_128x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,

  input  logic        bist_active,
  input  logic        bist_clear,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_pattern,
  input  logic        bist_check,
  output logic        bist_fail
);

  // ---------------------------------------------------------------------------
  // Port select
  // ---------------------------------------------------------------------------

  logic        bist_in_range;
  logic        write;
  logic        read;
  logic        macro_wen;
  logic        macro_ren;
  logic [6:0]  macro_waddr;
  logic [6:0]  macro_raddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic [63:0] macro_rdata;
  logic        macro_wclk;
  logic        macro_rclk;
  logic        write_gate_enable;
  logic        read_gate_enable;

  // BIST words 128 to 255 lie beyond this macro
  assign bist_in_range = bist_ce & ~bist_addr[7];

  assign write = bist_active ? (bist_in_range & bist_we) : wen;
  assign read  = bist_active ? (bist_in_range & ~bist_we) : ren;

  // The macro is idle whenever test_mode is high
  assign macro_wen   = write & ~test_mode;
  assign macro_ren   = read & ~test_mode;
  assign macro_waddr = bist_active ? bist_addr[6:0] : waddr;
  assign macro_raddr = bist_active ? bist_addr[6:0] : raddr;
  assign macro_wdata = bist_active ? {64{bist_pattern}} : wdata;
  assign macro_wmask = bist_active ? {64{1'b1}} : wmask;

  // ---------------------------------------------------------------------------
  // Macro and its clock gates
  // ---------------------------------------------------------------------------

  // Open during reset, like every gate. The test enables are tied low to
  // keep the macro idle in shift.
  assign write_gate_enable = (write | rst) & ~test_mode;
  assign read_gate_enable  = (read | rst) & ~test_mode;

  clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (write_gate_enable),
    .test_enable (1'b0),
    .gclk        (macro_wclk)
  );

  clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_gate_enable),
    .test_enable (1'b0),
    .gclk        (macro_rclk)
  );

  fakeregfile_128x64 u_regfile (
    .wclk      (macro_wclk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask),
    .rclk      (macro_rclk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rdata)
  );

  assign rdata = macro_rdata;

  // ---------------------------------------------------------------------------
  // BIST collar
  // ---------------------------------------------------------------------------

  logic check_pending;
  logic expected;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_pending <= 1'b0;
      expected      <= 1'b0;
    end else begin
      check_pending <= bist_active & bist_check & macro_ren;
      expected      <= bist_pattern;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= bist_fail | (check_pending & (|(macro_rdata ^ {64{expected}})));
    end
  end

endmodule
