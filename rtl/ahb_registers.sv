// ===========================================================================
// ahb_registers.sv : AHB-Lite slave and core register requests
// ===========================================================================

module ahb_registers (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        s_ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_ahb_haddr,
  input  logic [1:0]  s_ahb_htrans,
  input  logic        s_ahb_hwrite,
  input  logic [2:0]  s_ahb_hsize,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] s_ahb_hwdata,
  input  logic        s_ahb_hready,
  output logic        s_ahb_hreadyout,
  output logic        s_ahb_hresp,
  output logic [31:0] s_ahb_hrdata,

  input  logic        core_in_reset,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  output logic        mask_enable,

  output logic        core_req,
  output logic        core_write,
  output logic [5:0]  core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5041_4E01;

  logic rst;

  assign rst = ~hresetn;

  // ---------------------------------------------------------------------------
  // Synchronizers from the core clock
  // ---------------------------------------------------------------------------

  logic core_in_reset_sync;
  logic mbist_done_sync;
  logic mbist_fail_sync;
  logic core_ack_sync;

  bit_synchronizer #(
    .WIDTH (3)
  ) u_status_sync (
    .clk (hclk),
    .rst (rst),
    .d   ({mbist_fail, mbist_done, core_in_reset}),
    .q   ({mbist_fail_sync, mbist_done_sync, core_in_reset_sync})
  );

  bit_synchronizer #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (hclk),
    .rst (rst),
    .d   (core_ack),
    .q   (core_ack_sync)
  );

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic        address_phase;
  logic [9:0]  word;
  logic        select_core;
  logic        control_write;
  logic        control;
  logic        control_next;
  logic [31:0] local_rdata;

  assign address_phase = s_ahb_hsel & s_ahb_htrans[1] & s_ahb_hready & s_ahb_hreadyout;
  assign word          = s_ahb_haddr[11:2];

  // Counters and COMMAND
  always_comb begin
    case (word)
      10'd4, 10'd5, 10'd6, 10'd7, 10'd8, 10'd9, 10'd10, 10'd16: select_core = 1'b1;
      default: select_core = 1'b0;
    endcase
  end

  // A read of CONTROL in the data phase of a CONTROL write sees the new value
  assign control_next = control_write ? s_ahb_hwdata[0] : control;

  always_comb begin
    case (word)
      10'd0:   local_rdata = ID_VALUE;
      10'd1:   local_rdata = {31'd0, control_next};
      10'd2:   local_rdata = {29'd0, mbist_fail_sync, mbist_done_sync, core_in_reset_sync};
      default: local_rdata = 32'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // CONTROL
  // ---------------------------------------------------------------------------

  always_ff @(posedge hclk) begin
    if (rst) begin
      control       <= 1'b1;
      control_write <= 1'b0;
    end else begin
      control_write <= address_phase & (word == 10'd1) & s_ahb_hwrite;
      if (control_write) begin
        control <= s_ahb_hwdata[0];
      end
    end
  end

  assign mask_enable = control;

  // ---------------------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------------------

  logic       core_busy;
  logic       error_first;
  logic       access_write;
  logic [5:0] access_addr;
  logic [1:0] idle_count;
  logic       request_idle;
  logic       request_start;

  // The request line stays low for two cycles before it rises again. A
  // request that has just dropped (abort, AHB reset, or a core side that left
  // its reset with the request still high) can still be taken up to two core
  // cycles later, and that late acknowledge must show through the
  // synchronizer before a new request is raised.
  assign request_idle  = idle_count[1];
  assign request_start = core_busy & ~core_req & request_idle & ~core_ack_sync & ~core_in_reset_sync;

  always_ff @(posedge hclk) begin
    if (rst) begin
      core_busy       <= 1'b0;
      core_req        <= 1'b0;
      error_first     <= 1'b0;
      access_write    <= 1'b0;
      access_addr     <= 6'd0;
      idle_count      <= 2'd0;
      s_ahb_hreadyout <= 1'b1;
      s_ahb_hresp     <= 1'b0;
      s_ahb_hrdata    <= 32'd0;
    end else begin
      // Request line idle time
      if (core_req) begin
        idle_count <= 2'd0;
      end else if (!request_idle) begin
        idle_count <= idle_count + 2'd1;
      end

      if (error_first) begin
        // Second cycle of ERROR
        error_first     <= 1'b0;
        s_ahb_hreadyout <= 1'b1;
      end else if (core_busy) begin
        // Core register data phase
        if (core_req && core_ack_sync) begin
          core_req        <= 1'b0;
          core_busy       <= 1'b0;
          s_ahb_hreadyout <= 1'b1;
          s_ahb_hrdata    <= core_rdata;
        end else if (core_in_reset_sync) begin
          core_req    <= 1'b0;
          core_busy   <= 1'b0;
          error_first <= 1'b1;
          s_ahb_hresp <= 1'b1;
        end else if (request_start) begin
          core_req <= 1'b1;
        end
      end else begin
        // Ready for an address phase
        s_ahb_hresp <= 1'b0;
        if (address_phase && select_core) begin
          access_write    <= s_ahb_hwrite;
          access_addr     <= s_ahb_haddr[7:2];
          s_ahb_hreadyout <= 1'b0;
          if (core_in_reset_sync) begin
            error_first <= 1'b1;
            s_ahb_hresp <= 1'b1;
          end else begin
            core_busy <= 1'b1;
          end
        end else if (address_phase && !s_ahb_hwrite) begin
          s_ahb_hrdata <= local_rdata;
        end
      end
    end
  end

  // Request fields, loaded only as a request starts. They have no reset and
  // hold through an AHB reset, because the core side can still take the
  // request that the reset dropped.
  always_ff @(posedge hclk) begin
    if (request_start) begin
      core_write <= access_write;
      core_addr  <= access_addr;
      core_wdata <= s_ahb_hwdata;
    end
  end

endmodule
