// ===========================================================================
// core_registers.sv : event counters and core side of requests
// ===========================================================================

module core_registers (
  input  logic        clk,
  input  logic        rst,

  input  logic        mask_enable_hclk,
  output logic        mask_enable,

  input  logic        core_req,
  input  logic        core_write,
  input  logic [5:0]  core_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] core_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        core_ack,
  output logic [31:0] core_rdata,

  input  logic        ev_frame_in,
  input  logic        ev_frame_out,
  input  logic        ev_frame_passed,
  input  logic        ev_frame_rewritten,
  input  logic [1:0]  ev_pans,
  input  logic        ev_truncated,
  input  logic        ev_beat_dropped
);

  localparam int COUNTERS = 7;

  // ---------------------------------------------------------------------------
  // MASK_ENABLE
  // ---------------------------------------------------------------------------

  // Synchronized inverted, so that the core reset leaves it at 1
  logic mask_disable;

  bit_synchronizer #(
    .WIDTH (1)
  ) u_mask_sync (
    .clk (clk),
    .rst (rst),
    .d   (~mask_enable_hclk),
    .q   (mask_disable)
  );

  assign mask_enable = ~mask_disable;

  // ---------------------------------------------------------------------------
  // Request handshake
  // ---------------------------------------------------------------------------

  logic request_sync;
  logic request_take;
  logic counter_clear;

  bit_synchronizer #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (core_req),
    .q   (request_sync)
  );

  // The request fields are stable from before the request rose
  assign request_take  = request_sync & ~core_ack & ~rst;
  assign counter_clear = request_take & core_write & (core_addr == 6'd16) & core_wdata[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= request_sync;
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  logic [31:0] counter [COUNTERS];
  logic [1:0]  increment [COUNTERS];

  assign increment[0] = {1'b0, ev_frame_in};
  assign increment[1] = {1'b0, ev_frame_out};
  assign increment[2] = {1'b0, ev_frame_passed};
  assign increment[3] = {1'b0, ev_frame_rewritten};
  assign increment[4] = ev_pans;
  assign increment[5] = {1'b0, ev_truncated};
  assign increment[6] = {1'b0, ev_beat_dropped};

  // An event in the cycle of a clear is lost. Each counter is a register of
  // its own, so that synthesis and the RTL name its bits alike.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [31:0] count;
    logic [15:0] low_next;
    logic [2:0]  low_pair;
    logic        low_ones;
    logic        low_carry;

    // Carry into the upper half
    // low_ones is registered as bits 15 to 2 being all ones, so that the
    // event reaches the upper half through two gates. Through the carry of a
    // 32-bit increment, or a wide AND that synthesis chained, it missed setup.
    assign low_next  = count[15:0] + {14'd0, increment[i]};
    assign low_pair  = {1'b0, count[1:0]} + {1'b0, increment[i]};
    assign low_carry = low_pair[2] & low_ones;

    always_ff @(posedge clk) begin
      if (rst || counter_clear) begin
        count    <= 32'd0;
        low_ones <= 1'b0;
      end else begin
        count[15:0]  <= low_next;
        count[31:16] <= count[31:16] + {15'd0, low_carry};
        low_ones     <= &low_next[15:2];
      end
    end

    assign counter[i] = count;
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [31:0] selected;

  always_comb begin
    case (core_addr)
      6'd4:    selected = counter[0];
      6'd5:    selected = counter[1];
      6'd6:    selected = counter[2];
      6'd7:    selected = counter[3];
      6'd8:    selected = counter[4];
      6'd9:    selected = counter[5];
      6'd10:   selected = counter[6];
      default: selected = 32'd0;
    endcase
  end

  // Held without reset while the acknowledge is high. A core reset must not
  // change it, because the AHB side may be sampling it at that moment.
  always_ff @(posedge clk) begin
    if (request_take) begin
      core_rdata <= selected;
    end
  end

endmodule
