// ===========================================================================
// sram_256x128.sv : single-port RAM wrapper with BIST collar
// ===========================================================================

module sram_256x128 (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,

  input  logic         bist_active,
  input  logic         bist_clear,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_pattern,
  input  logic         bist_check,
  output logic         bist_fail
);

  // ---------------------------------------------------------------------------
  // Port select
  // ---------------------------------------------------------------------------

  logic         access;
  logic         write;
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;
  logic         macro_clk;
  logic         gate_enable;

  assign access = bist_active ? bist_ce : ce;
  assign write  = bist_active ? bist_we : we;

  // The macro is idle whenever test_mode is high
  assign macro_ce    = access & ~test_mode;
  assign macro_we    = write & ~test_mode;
  assign macro_addr  = bist_active ? bist_addr : addr;
  assign macro_wdata = bist_active ? {128{bist_pattern}} : wdata;

  // ---------------------------------------------------------------------------
  // Macro and its clock gate
  // ---------------------------------------------------------------------------

  // Open during reset, like every gate. The test enable is tied low to keep
  // the macro idle in shift.
  assign gate_enable = (access | rst) & ~test_mode;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gclk        (macro_clk)
  );

  fakeram_256x128 u_ram (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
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
      check_pending <= bist_active & bist_check & macro_ce & ~macro_we;
      expected      <= bist_pattern;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= bist_fail | (check_pending & (|(macro_rdata ^ {128{expected}})));
    end
  end

endmodule
