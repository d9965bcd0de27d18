// ===========================================================================
// pan_mask_tb.sv : self-checking top-level testbench of pan_mask
// ===========================================================================

`timescale 1ns/1ps

module pan_mask_tb;

  // ---------------------------------------------------------------------------
  // Stream formats, written by model/gen_cases.py
  // ---------------------------------------------------------------------------

  localparam int STIM_DEPTH   = 16384;
  localparam int RESULT_CYCLES = 4;
  localparam int EXPECT_DEPTH = 16384;
  localparam int AHB_DEPTH    = 2048;
  localparam int FRAME_DEPTH  = 4096;

  localparam logic [7:0] S_BEAT       = 8'd1;
  localparam logic [7:0] S_IDLE       = 8'd2;
  localparam logic [7:0] S_DRAIN      = 8'd3;
  localparam logic [7:0] S_CORE_RESET = 8'd4;
  localparam logic [7:0] S_SYNC       = 8'd5;
  localparam logic [7:0] S_EGRESS     = 8'd6;
  localparam logic [7:0] S_CHECKS     = 8'd7;
  localparam logic [7:0] S_MBIST      = 8'd8;
  localparam logic [7:0] S_MBIST_WAIT = 8'd9;
  localparam logic [7:0] S_WAIT_READY = 8'd10;
  localparam logic [7:0] S_FAULT      = 8'd11;
  localparam logic [7:0] S_SCAN       = 8'd12;
  localparam logic [7:0] S_SHIFT      = 8'd13;
  localparam logic [7:0] S_END        = 8'd15;

  localparam logic [7:0] A_WRITE          = 8'd1;
  localparam logic [7:0] A_READ           = 8'd2;
  localparam logic [7:0] A_IDLE           = 8'd3;
  localparam logic [7:0] A_RESET          = 8'd4;
  localparam logic [7:0] A_SYNC           = 8'd5;
  localparam logic [7:0] A_WAIT_CORE_LOW  = 8'd6;
  localparam logic [7:0] A_WAIT_CORE_HIGH = 8'd7;
  localparam logic [7:0] A_SWEEP_CORE     = 8'd8;
  localparam logic [7:0] A_SWEEP_AHB      = 8'd9;
  localparam logic [7:0] A_WAIT_STATUS    = 8'd10;
  localparam logic [7:0] A_PIPELINE       = 8'd11;
  localparam logic [7:0] A_END            = 8'd15;

  localparam int BEAT_NOT_STORED = 0;
  localparam int BEAT_FIRST      = 1;
  localparam int BEAT_WORKLOAD   = 2;
  localparam int BEAT_LAST       = 3;
  localparam int FRAME_LATENCY   = 0;
  localparam int FRAME_WORKLOAD  = 1;
  localparam int FRAME_END       = 15;

  localparam int READ_ALLOW_ERROR   = 0;
  localparam int READ_REQUIRE_ERROR = 1;
  localparam int READ_RANGE         = 2;
  localparam int WRITE_BYTE         = 3;
  localparam int PIPE_WRITE         = 4;
  localparam int PIPE_CANCEL        = 5;

  localparam int FAULT_RAM      = 0;
  localparam int FAULT_REGFILE  = 1;
  localparam int FAULT_SINGLE   = 2;
  localparam int FAULT_PLUSARG  = 7;

  localparam int CHECK_NO_STALL = 0;
  localparam int CHECK_CREDITS  = 1;

  localparam int BUFFER_BEATS  = 1536;
  localparam int LENGTH_QUEUE  = 160;
  localparam int CLEAR_CYCLES  = 256;

  // ---------------------------------------------------------------------------
  // Ports of the design
  // ---------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;

  logic [127:0] s_axis_tdata = '0;
  logic [15:0]  s_axis_tkeep = '0;
  logic [8:0]   s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;

  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic [8:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;

  logic         s_ahb_hsel = 1'b0;
  logic [11:0]  s_ahb_haddr = '0;
  logic [1:0]   s_ahb_htrans = '0;
  logic         s_ahb_hwrite = 1'b0;
  logic [2:0]   s_ahb_hsize = 3'd2;
  logic [31:0]  s_ahb_hwdata = '0;
  logic         s_ahb_hready;
  logic         s_ahb_hreadyout;
  logic         s_ahb_hresp;
  logic [31:0]  s_ahb_hrdata;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         mbist_en = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;

  // A single slave, so the bus ready is its own
  assign s_ahb_hready = s_ahb_hreadyout;

  pan_mask dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .hclk            (hclk),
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
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .mbist_en        (mbist_en),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  // ---------------------------------------------------------------------------
  // Run selection and failure
  // ---------------------------------------------------------------------------

  string       test_name = "";
  real         period_ns = 0.8889;
  longint      max_cycles = 60000;
  bit          trace = 1'b0;
  longint      cycle = 0;
  logic [255:0] stim_memory [0:STIM_DEPTH-1];
  logic [159:0] ahb_memory [0:AHB_DEPTH-1];
  logic [191:0] expect_memory [0:EXPECT_DEPTH-1];

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (run %s, cycle %0d, time %0t)", reason, test_name, cycle, $time);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8889;
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 60000;
    end
    trace = $test$plusargs("trace");
    memory_fault_pkg::ram_stuck = $test$plusargs("stuck=ram");
    memory_fault_pkg::regfile_stuck = $test$plusargs("stuck=regfile");
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Edges are placed on an absolute grid so that rounding to 1 ps never drifts.
  // With clock_hold set, clk stops low after its next falling edge, and a new
  // grid starts when it is released.
  bit clock_hold = 1'b0;
  bit clock_stopped = 1'b0;

  initial begin
    realtime next_edge;
    #0;
    if (period_ns < 0.1 || period_ns > 100.0) begin
      fail($sformatf("period_ns %f is out of range", period_ns));
    end
    next_edge = 0.0;
    forever begin
      next_edge = next_edge + period_ns / 2.0;
      #(next_edge - $realtime);
      clk = ~clk;
      if (!clk && clock_hold) begin
        clock_stopped = 1'b1;
        wait (!clock_hold);
        clock_stopped = 1'b0;
        next_edge = $realtime;
      end
    end
  end

  initial begin
    #0.3;
    forever begin
      #1.0;
      hclk = ~hclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: no verdict after %0d cycles", max_cycles));
    end
  end

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  int          resets_started = 0;
  int          resets_released = 0;
  int          stim_sync = 0;
  int          ahb_sync = 0;
  bit          sweep_done = 1'b0;
  bit          ahb_done = 1'b0;
  logic [7:0]  checks = '0;
  logic [7:0]  offer_flags = '0;

  int          egress_mode = 0;
  int          egress_stall_left = 0;
  logic [7:0]  egress_probability = 8'd128;
  logic [31:0] egress_lfsr = 32'h1;
  int          egress_stalled_for = 0;

  // Ingress accounting, for credits and latency
  int          stored_frames = 0;
  int          stored_beats = 0;
  int          held_frames = 0;
  int          held_beats = 0;
  longint      last_in_cycle [0:FRAME_DEPTH-1];
  longint      workload_in_first = -1;
  longint      workload_in_last = -1;
  longint      workload_in_beats = 0;

  // Egress checker
  int          checker_segment = 0;
  int          expect_pointer = 0;
  int          frame_pointer = 0;
  int          frame_index = 0;
  int          frame_beat = 0;
  int          frames_checked = 0;
  bit          latency_stamped = 1'b0;
  longint      latency_worst = -1;
  longint      workload_out_first = -1;
  longint      workload_out_last = -1;
  longint      workload_out_beats = 0;
  bit          waiting_beat = 1'b0;
  logic [154:0] waiting_value = '0;
  int          reset_low_edges = 0;

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  // Every input is driven between clock edges and every output is sampled at
  // the rising edge. Verilator runs a process resumed by an edge ahead of the
  // design's flops on that edge, so a drive at the edge would race them.
  task automatic core_reset_pulse(input int cycles);
    if (trace) begin
      $display("%0t core reset for %0d cycles", $time, cycles);
    end
    rst_n = 1'b0;
    resets_started = resets_started + 1;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    resets_released = resets_released + 1;
  endtask

  // ---------------------------------------------------------------------------
  // Shift mode without a shift
  // ---------------------------------------------------------------------------

  bit           shift_window = 1'b0;
  logic [207:0] held_outputs = '0;

  function automatic logic [207:0] outputs_now();
    return {m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata, s_axis_tready, mbist_done,
            mbist_fail, s_ahb_hreadyout, s_ahb_hresp, s_ahb_hrdata, scan_out};
  endfunction

  task automatic check_held(input string when);
    if (outputs_now() !== held_outputs) begin
      fail($sformatf("outputs changed %s, with no scan_clk pulse: %h, held %h", when, outputs_now(), held_outputs));
    end
  endtask

  // In shift every group clock is a delayed copy of scan_clk, which stays low
  // here, so no output may change while clk and hclk run. The mode pins change
  // with clk stopped low and hclk low, as the tester changes them, and the
  // traffic in flight must then go on as if nothing had happened.
  task automatic visit_shift(input int cycles);
    if (s_ahb_hsel !== 1'b0 || scan_en !== 1'b0) begin
      fail("shift mode visited with an AHB transfer in progress or scan_en high");
    end
    clock_hold = 1'b1;
    wait (clock_stopped);
    @(negedge hclk);
    #0.25;
    held_outputs = outputs_now();
    shift_window = 1'b1;
    test_mode = 1'b1;
    @(negedge hclk);
    #0.25;
    check_held("as test_mode rose");
    scan_en = 1'b1;
    @(negedge hclk);
    #0.25;
    check_held("as scan_en rose");

    // clk and hclk run in shift
    clock_hold = 1'b0;
    repeat (cycles) @(negedge clk);
    clock_hold = 1'b1;
    wait (clock_stopped);
    @(negedge hclk);
    #0.25;
    check_held("while clk ran in shift mode");

    scan_en = 1'b0;
    @(negedge hclk);
    #0.25;
    check_held("as scan_en fell");
    test_mode = 1'b0;
    @(negedge hclk);
    #0.25;
    check_held("as test_mode fell");
    shift_window = 1'b0;
    clock_hold = 1'b0;
    @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Macro clocks
  // ---------------------------------------------------------------------------

  // A macro clock pin may pulse only with its access enable high, or while
  // the core reset forces the gates open. That reset ends at the third clk
  // edge after rst_n rises (two synchronizer stages and the group's reset
  // register, specification section 4.3), so a gate that the reset holds open
  // passes that edge and no later one. With test_mode high the gates stay
  // closed, in a reset too. The macro models count the other edges while
  // idle_check is set.
  localparam int RESET_TAIL_EDGES = 3;

  int release_edges = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      release_edges <= 0;
    end else if (release_edges < RESET_TAIL_EDGES) begin
      release_edges <= release_edges + 1;
    end
  end

  always @(negedge clk or posedge test_mode or negedge test_mode or negedge rst_n) begin
    memory_fault_pkg::idle_check = test_mode === 1'b1 || (rst_n === 1'b1 && release_edges >= RESET_TAIL_EDGES);
  end

  always @(negedge clk) begin
    if (memory_fault_pkg::idle_edges != 0) begin
      fail($sformatf("macro clock edge without an access at %s (time %0t), %0d in all",
                     memory_fault_pkg::idle_first, memory_fault_pkg::idle_first_time,
                     memory_fault_pkg::idle_edges));
    end
  end

  // Capture cycles in a core reset, with the mode pin changed while clk is
  // stopped low and hclk is low. The block is empty, and the reset makes
  // every outcome but the macro clocks known.
  task automatic capture_in_reset(input int cycles);
    if (scan_en !== 1'b0 || mbist_en !== 1'b0 || s_ahb_hsel !== 1'b0) begin
      fail("capture cycles entered with scan_en, mbist_en or an AHB transfer active");
    end
    rst_n = 1'b0;
    resets_started = resets_started + 1;
    repeat (4) @(negedge clk);
    clock_hold = 1'b1;
    wait (clock_stopped);
    @(negedge hclk);
    #0.25;
    test_mode = 1'b1;
    @(negedge hclk);
    #0.25;
    clock_hold = 1'b0;
    repeat (cycles) @(negedge clk);
    clock_hold = 1'b1;
    wait (clock_stopped);
    @(negedge hclk);
    #0.25;
    test_mode = 1'b0;
    @(negedge hclk);
    #0.25;
    clock_hold = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    resets_released = resets_released + 1;
    repeat (8) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Ingress stream
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] stim_op(input int index);
    return stim_memory[index][255:248];
  endfunction

  task automatic send_beat(input logic [255:0] entry);
    int gap;
    gap = int'(entry[175:160]);
    if (gap > 0) begin
      s_axis_tvalid = 1'b0;
      repeat (gap) @(negedge clk);
    end
    s_axis_tdata  = entry[127:0];
    s_axis_tkeep  = entry[143:128];
    s_axis_tuser  = entry[152:144];
    s_axis_tlast  = entry[153];
    s_axis_tvalid = 1'b1;
    offer_flags   = entry[247:240];
    @(posedge clk);
    while (s_axis_tready !== 1'b1) begin
      @(posedge clk);
    end
    note_ingress(entry[247:240]);
    @(negedge clk);
  endtask

  task automatic note_ingress(input logic [7:0] flags);
    if (!flags[BEAT_NOT_STORED]) begin
      stored_beats = stored_beats + 1;
      held_beats = held_beats + 1;
      if (flags[BEAT_FIRST]) begin
        held_frames = held_frames + 1;
      end
      if (held_frames > LENGTH_QUEUE || held_beats > BUFFER_BEATS) begin
        fail($sformatf("ingress took a beat beyond its credits: %0d frames and %0d beats held",
                       held_frames, held_beats));
      end
      if (flags[BEAT_LAST]) begin
        if (stored_frames < FRAME_DEPTH) begin
          last_in_cycle[stored_frames] = cycle;
        end
        stored_frames = stored_frames + 1;
      end
    end
    if (flags[BEAT_WORKLOAD]) begin
      if (workload_in_first < 0) begin
        workload_in_first = cycle;
      end
      workload_in_last = cycle;
      workload_in_beats = workload_in_beats + 1;
    end
  endtask

  task automatic quiet_ingress();
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = '0;
    offer_flags   = '0;
  endtask

  task automatic wait_frames(input int frames, input int extra);
    longint start;
    start = cycle;
    while (frame_index < frames) begin
      @(negedge clk);
      if (cycle - start > 40000) begin
        fail($sformatf("drain: %0d of %0d frames left the block", frame_index, frames));
      end
    end
    repeat (extra) @(negedge clk);
  endtask

  task automatic run_mbist(input int timeout, input bit expect_fail);
    int waited;
    waited = 0;
    while (mbist_done !== 1'b1) begin
      @(posedge clk);
      waited = waited + 1;
      if (!expect_fail && mbist_fail !== 1'b0) begin
        fail("mbist_fail rose on fault-free memories");
      end
      if (waited > timeout) begin
        fail($sformatf("mbist_done not seen within %0d cycles", timeout));
      end
    end
    // A single-macro fault must have reached exactly one macro
    if (memory_fault_pkg::single_stuck && memory_fault_pkg::single_hits != 1) begin
      fail($sformatf("stuck bit of %s read in %0d macros, not one", memory_fault_pkg::single_macro,
                     memory_fault_pkg::single_hits));
    end
    if (mbist_fail !== expect_fail) begin
      fail($sformatf("BIST ended with mbist_fail %b, expected %b%s%s", mbist_fail, expect_fail,
                     memory_fault_pkg::single_stuck ? ", stuck bit in " : "",
                     memory_fault_pkg::single_stuck ? memory_fault_pkg::single_macro : ""));
    end
    if (memory_fault_pkg::single_stuck) begin
      $display("BIST done after %0d cycles, mbist_fail %b, bit %0d of word %0d stuck at %b in %s", waited,
               mbist_fail, memory_fault_pkg::single_bit, memory_fault_pkg::single_word,
               memory_fault_pkg::single_value, memory_fault_pkg::single_macro);
    end else begin
      $display("BIST done after %0d cycles, mbist_fail %b", waited, mbist_fail);
    end
    repeat (16) begin
      @(posedge clk);
      if (mbist_done !== 1'b1 || mbist_fail !== expect_fail) begin
        fail("BIST result did not hold while mbist_en was high");
      end
    end
    @(negedge clk);
  endtask

  initial begin : ingress
    logic [255:0] entry;
    int           index;
    int           arg0;
    int           arg1;
    longint       waited;

    #0;
    $readmemh({"tests/cases/", test_name, "/stim.hex"}, stim_memory);
    $readmemh({"tests/cases/", test_name, "/ahb.hex"}, ahb_memory);
    $readmemh({"tests/cases/", test_name, "/expect.hex"}, expect_memory);
    if (test_name == "" || stim_memory[0][255:248] !== S_CORE_RESET) begin
      fail($sformatf("no stimulus for run '%s' in tests/cases", test_name));
    end
    @(negedge clk);

    index = 0;
    forever begin
      if (index >= STIM_DEPTH) begin
        fail("stimulus has no end");
      end
      entry = stim_memory[index];
      arg0  = int'(entry[239:208]);
      arg1  = int'(entry[207:176]);
      index = index + 1;
      if (entry[255:248] != S_BEAT) begin
        quiet_ingress();
      end
      case (entry[255:248])
        S_BEAT: begin
          send_beat(entry);
        end
        S_IDLE: begin
          repeat (arg0) @(negedge clk);
        end
        S_DRAIN: begin
          wait_frames(arg0, arg1);
        end
        S_CORE_RESET: begin
          core_reset_pulse(arg0);
        end
        S_SYNC: begin
          stim_sync = arg0;
          while (ahb_sync < arg0) begin
            @(negedge clk);
          end
        end
        S_EGRESS: begin
          egress_mode = arg0;
          egress_probability = arg1[7:0];
          egress_lfsr = 32'h9E3779B9 ^ arg1;
          egress_stall_left = int'(entry[175:160]);
        end
        S_CHECKS: begin
          checks = arg0[7:0];
        end
        S_MBIST: begin
          mbist_en = arg0[0];
          @(negedge clk);
        end
        S_MBIST_WAIT: begin
          run_mbist(arg0, arg1[0]);
        end
        S_WAIT_READY: begin
          waited = 0;
          while (s_axis_tready !== 1'b1) begin
            @(posedge clk);
            waited = waited + 1;
            if (waited > 2000) begin
              fail("s_axis_tready never rose after reset");
            end
          end
          @(negedge clk);
        end
        S_FAULT: begin
          if (arg0[FAULT_PLUSARG]) begin
            if (!memory_fault_pkg::ram_stuck && !memory_fault_pkg::regfile_stuck) begin
              fail("run needs +stuck=ram or +stuck=regfile");
            end
          end else begin
            memory_fault_pkg::ram_stuck = arg0[FAULT_RAM];
            memory_fault_pkg::regfile_stuck = arg0[FAULT_REGFILE];
            memory_fault_pkg::single_stuck = arg0[FAULT_SINGLE];
            memory_fault_pkg::single_macro = memory_fault_pkg::macro_name(int'(arg1[3:0]));
            memory_fault_pkg::single_bit = int'(arg1[14:8]);
            memory_fault_pkg::single_value = arg1[16];
            memory_fault_pkg::single_word = int'(arg1[31:24]);
            memory_fault_pkg::single_serial = memory_fault_pkg::single_serial + 1;
            memory_fault_pkg::single_hits = 0;
            if (arg0[FAULT_SINGLE] && memory_fault_pkg::single_macro == "") begin
              fail($sformatf("no macro has fault index %0d", arg1[3:0]));
            end
          end
        end
        S_SCAN: begin
          scan_en = arg0[0];
          @(negedge clk);
        end
        S_SHIFT: begin
          visit_shift(arg0);
        end
        S_END: begin
          break;
        end
        default: begin
          fail($sformatf("unknown stimulus entry %0d: %h", index - 1, entry[255:240]));
        end
      endcase
    end

    while (!ahb_done) begin
      @(negedge clk);
    end
    repeat (64) @(negedge clk);
    if (expect_memory[expect_pointer][176 + FRAME_END] !== 1'b1) begin
      fail($sformatf("run ended with expected frame %0d not seen", frame_index));
    end

    // The workload run keeps its activity for power
    if (workload_in_beats == 0) begin
      capture_in_reset(8);
    end
    if (memory_fault_pkg::checked_edges == 0 || memory_fault_pkg::idle_edges != 0) begin
      fail($sformatf("macro clocks: %0d edges checked, %0d without an access", memory_fault_pkg::checked_edges,
                     memory_fault_pkg::idle_edges));
    end
    $display("macro clocks: %0d edges checked, none without an access", memory_fault_pkg::checked_edges);
    $display("%0d frames checked in %0d cycles", frames_checked, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (workload_in_beats > 0) begin
      longint in_rate;
      longint out_rate;
      in_rate = workload_in_beats * 1000 / (workload_in_last - workload_in_first + 1);
      out_rate = workload_out_beats * 1000 / (workload_out_last - workload_out_first + 1);
      $display("workload: %0d beats in over %0d cycles, %0d out over %0d cycles", workload_in_beats,
               workload_in_last - workload_in_first + 1, workload_out_beats,
               workload_out_last - workload_out_first + 1);
      $display("FIGURE sustained_beats_per_kcycle %0d", in_rate < out_rate ? in_rate : out_rate);
      $display("FIGURE latency_cycles %0d", latency_worst);
    end
    $display("BENCH PASS");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // AHB master
  // ---------------------------------------------------------------------------

  // One transfer, driven from the current falling edge of hclk. With
  // reset_at >= 0, hresetn falls at the falling edge that many cycles after
  // the address phase was driven and is held for two cycles; the task then
  // returns at the falling edge where hresetn rises.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input bit byte_size, input int reset_at,
                              output bit error, output logic [31:0] rdata, output bit aborted);
    int  edges;
    int  waits;
    bit  done;
    bit  data_phase;
    bit  error_first;
    error = 1'b0;
    rdata = '0;
    aborted = 1'b0;
    edges = 0;
    waits = 0;
    done = 1'b0;
    data_phase = 1'b0;
    error_first = 1'b0;
    s_ahb_hsel   = 1'b1;
    s_ahb_htrans = 2'b10;
    s_ahb_haddr  = address;
    s_ahb_hwrite = write;
    s_ahb_hsize  = byte_size ? 3'd0 : 3'd2;
    if (reset_at == 0) begin
      hresetn = 1'b0;
    end
    forever begin
      @(posedge hclk);
      edges = edges + 1;
      if (!done) begin
        if (hresetn !== 1'b1) begin
          aborted = 1'b1;
          done = 1'b1;
        end else if (!data_phase) begin
          if (s_ahb_hready !== 1'b1) begin
            fail("AHB address phase driven while HREADY was low");
          end
          data_phase = 1'b1;
        end else if (s_ahb_hreadyout === 1'b1) begin
          if (s_ahb_hresp === 1'b1) begin
            if (!error_first) begin
              fail($sformatf("AHB ERROR at %h without its first cycle of HREADYOUT low", address));
            end
            error = 1'b1;
          end else if (s_ahb_hresp !== 1'b0) begin
            fail("AHB HRESP unknown");
          end else begin
            if (error_first) begin
              fail($sformatf("AHB ERROR at %h not completed in its second cycle", address));
            end
            rdata = s_ahb_hrdata;
          end
          if (waits > 0 && !core_address(address)) begin
            fail($sformatf("AHB access to %h, a register of the hclk domain, took %0d wait states", address, waits));
          end
          done = 1'b1;
        end else if (s_ahb_hreadyout === 1'b0) begin
          if (s_ahb_hresp === 1'b1 && !error_first) begin
            error_first = 1'b1;
          end else if (error_first) begin
            fail($sformatf("AHB ERROR at %h not completed in its second cycle", address));
          end
          waits = waits + 1;
          if (waits > 400) begin
            fail($sformatf("AHB transfer at %h never completed", address));
          end
        end else begin
          fail("AHB HREADYOUT unknown");
        end
      end
      @(negedge hclk);
      if (data_phase || done) begin
        s_ahb_hsel   = 1'b0;
        s_ahb_htrans = 2'b00;
        s_ahb_hwdata = wdata;
      end
      if (reset_at >= 0) begin
        if (edges == reset_at) begin
          hresetn      = 1'b0;
          s_ahb_hsel   = 1'b0;
          s_ahb_htrans = 2'b00;
        end
        if (edges == reset_at + 2) begin
          hresetn = 1'b1;
        end
      end
      if (done && (reset_at < 0 || edges >= reset_at + 2)) begin
        break;
      end
    end
    if (trace) begin
      $display("%0t AHB %s %h data %h%s%s after %0d edges", $time, write ? "write" : "read", address,
               write ? wdata : rdata, error ? " ERROR" : "", aborted ? " aborted" : "", edges);
    end
  endtask

  // Counters and COMMAND answer through the core side, with wait states
  function automatic bit core_address(input logic [11:0] address);
    return (address[11:2] >= 10'd4 && address[11:2] <= 10'd10) || address[11:2] == 10'd16;
  endfunction

  // Two transfers as a manager pipelines them: the second address phase is
  // driven in the first one's data phase and held while HREADYOUT is low.
  // With PIPE_CANCEL the manager turns it to IDLE in the first cycle of an
  // ERROR, and the slave must then perform nothing of it. In the first data
  // phase HWDATA carries the second write's data when that write may be
  // cancelled, and its complement otherwise, so that a slave that takes the
  // second address phase while HREADYOUT is low writes a value that a later
  // read shows.
  task automatic ahb_pipelined(input logic [159:0] first, input logic [159:0] second);
    logic [159:0] entries [0:1];
    bit           write [0:1];
    logic [11:0]  address [0:1];
    logic [31:0]  wdata [0:1];
    bit           cancel;
    bit           cancelled;
    bit           finished;
    bit           complete;
    bit           error;
    bit           error_first;
    logic [31:0]  rdata;
    int           current;
    int           waits;

    entries[0] = first;
    entries[1] = second;
    write[0]   = first[112 + PIPE_WRITE];
    write[1]   = second[127:120] == A_WRITE;
    if (second[127:120] != A_WRITE && second[127:120] != A_READ) begin
      fail("a pipelined transfer must be followed by a write or a read");
    end
    for (int i = 0; i < 2; i++) begin
      address[i] = entries[i][75:64];
      wdata[i]   = entries[i][63:32];
    end
    cancel    = first[112 + PIPE_CANCEL];
    cancelled = 1'b0;

    // First address phase
    s_ahb_hsel   = 1'b1;
    s_ahb_htrans = 2'b10;
    s_ahb_haddr  = address[0];
    s_ahb_hwrite = write[0];
    s_ahb_hsize  = 3'd2;
    @(posedge hclk);
    if (s_ahb_hready !== 1'b1) begin
      fail("AHB address phase driven while HREADY was low");
    end
    @(negedge hclk);

    // Second address phase in the first data phase
    s_ahb_haddr  = address[1];
    s_ahb_hwrite = write[1];
    s_ahb_hwdata = write[0] ? wdata[0] : (cancel ? wdata[1] : ~wdata[1]);

    current     = 0;
    waits       = 0;
    error       = 1'b0;
    error_first = 1'b0;
    rdata       = '0;
    finished    = 1'b0;
    while (!finished) begin
      @(posedge hclk);
      complete = 1'b0;
      if (hresetn !== 1'b1) begin
        fail("hresetn fell during a pipelined transfer");
      end
      if (s_ahb_hreadyout === 1'b1) begin
        if (s_ahb_hresp === 1'b1) begin
          if (!error_first) begin
            fail($sformatf("AHB ERROR at %h without its first cycle of HREADYOUT low", address[current]));
          end
          error = 1'b1;
        end else if (s_ahb_hresp !== 1'b0) begin
          fail("AHB HRESP unknown");
        end else begin
          if (error_first) begin
            fail($sformatf("AHB ERROR at %h not completed in its second cycle", address[current]));
          end
          rdata = s_ahb_hrdata;
        end
        if (waits > 0 && !core_address(address[current])) begin
          fail($sformatf("AHB access to %h, a register of the hclk domain, took %0d wait states",
                         address[current], waits));
        end
        complete = 1'b1;
      end else if (s_ahb_hreadyout === 1'b0) begin
        if (s_ahb_hresp === 1'b1 && !error_first) begin
          error_first = 1'b1;
        end else if (error_first) begin
          fail($sformatf("AHB ERROR at %h not completed in its second cycle", address[current]));
        end
        waits = waits + 1;
        if (waits > 400) begin
          fail($sformatf("AHB transfer at %h never completed", address[current]));
        end
      end else begin
        fail("AHB HREADYOUT unknown");
      end
      @(negedge hclk);

      if (complete) begin
        if (trace) begin
          $display("%0t AHB pipelined %s %h data %h%s after %0d wait states", $time, write[current] ? "write" : "read",
                   address[current], write[current] ? wdata[current] : rdata, error ? " ERROR" : "", waits);
        end
        check_response(entries[current], write[current], error, rdata);
        if (current == 0 && !cancelled) begin
          // The second address phase was taken at this edge
          current      = 1;
          waits        = 0;
          error        = 1'b0;
          error_first  = 1'b0;
          s_ahb_hsel   = 1'b0;
          s_ahb_htrans = 2'b00;
          s_ahb_hwdata = wdata[1];
        end else begin
          finished     = 1'b1;
          s_ahb_hsel   = 1'b0;
          s_ahb_htrans = 2'b00;
        end
      end else if (current == 0 && error_first && cancel) begin
        s_ahb_htrans = 2'b00;
        cancelled    = 1'b1;
      end
    end

    if (cancel && !cancelled) begin
      fail($sformatf("pipelined access to %h was to be cancelled on ERROR, but gave none", address[0]));
    end

    // The IDLE that replaced the second transfer gets a zero-wait OKAY
    if (cancelled) begin
      @(posedge hclk);
      if (s_ahb_hreadyout !== 1'b1 || s_ahb_hresp !== 1'b0) begin
        fail("AHB IDLE after a cancelled transfer did not get a zero-wait OKAY");
      end
      @(negedge hclk);
    end
  endtask

  function automatic bit read_matches(input logic [159:0] entry, input logic [31:0] value);
    logic [31:0] mask;
    logic [31:0] first;
    logic [31:0] second;
    mask   = entry[159:128];
    first  = entry[63:32];
    second = entry[31:0];
    if (entry[112 + READ_RANGE]) begin
      return value >= first && value <= second;
    end
    return (value & mask) == (first & mask) || (value & mask) == (second & mask);
  endfunction

  task automatic check_response(input logic [159:0] entry, input bit write, input bit error, input logic [31:0] value);
    logic [11:0] address;
    logic [7:0]  flags;
    address = entry[75:64];
    flags = entry[119:112];
    if (write) begin
      if (error != flags[READ_REQUIRE_ERROR]) begin
        fail($sformatf("AHB write of %h gave %s", address, error ? "ERROR" : "OKAY"));
      end
    end else if (error) begin
      if (!flags[READ_ALLOW_ERROR] && !flags[READ_REQUIRE_ERROR]) begin
        fail($sformatf("AHB read of %h gave ERROR", address));
      end
    end else if (flags[READ_REQUIRE_ERROR]) begin
      fail($sformatf("AHB read of %h gave OKAY (%h) where ERROR was expected", address, value));
    end else if (!read_matches(entry, value)) begin
      fail($sformatf("AHB read of %h gave %h, expected %h or %h under mask %h%s", address, value,
                     entry[63:32], entry[31:0], entry[159:128], entry[112 + READ_RANGE] ? " (a range)" : ""));
    end
  endtask

  task automatic ahb_read_checked(input logic [159:0] entry, input bit sweep, input int reset_at);
    bit          error;
    bit          aborted;
    logic [31:0] value;
    ahb_transfer(1'b0, entry[75:64], '0, 1'b0, reset_at, error, value, aborted);

    // A reset swept over the read may end it with ERROR
    if (!aborted && !(error && sweep)) begin
      check_response(entry, 1'b0, error, value);
    end
  endtask

  initial begin : ahb
    logic [159:0] entry;
    int           index;
    int           arg;
    int           polls;
    bit           error;
    bit           aborted;
    logic [31:0]  value;

    #0;
    @(negedge hclk);
    index = 0;
    forever begin
      if (index >= AHB_DEPTH) begin
        fail("AHB stream has no end");
      end
      entry = ahb_memory[index];
      arg   = int'(entry[111:96]);
      index = index + 1;
      case (entry[127:120])
        A_WRITE: begin
          ahb_transfer(1'b1, entry[75:64], entry[63:32], entry[112 + WRITE_BYTE], -1, error, value, aborted);
          check_response(entry, 1'b1, error, value);
        end
        A_READ: begin
          ahb_read_checked(entry, 1'b0, -1);
        end
        A_IDLE: begin
          repeat (arg) @(negedge hclk);
        end
        A_RESET: begin
          hresetn      = 1'b0;
          s_ahb_hsel   = 1'b0;
          s_ahb_htrans = 2'b00;
          repeat (arg) @(negedge hclk);
          hresetn = 1'b1;
        end
        A_SYNC: begin
          ahb_sync = arg;
          while (stim_sync < arg) begin
            @(negedge hclk);
          end
        end
        A_WAIT_CORE_LOW: begin
          while (resets_started < int'(entry[95:64])) begin
            @(negedge hclk);
          end
          repeat (arg) @(negedge hclk);
        end
        A_WAIT_CORE_HIGH: begin
          while (resets_released < int'(entry[95:64]) || rst_n !== 1'b1) begin
            @(negedge hclk);
          end
        end
        A_SWEEP_CORE: begin
          // A flag stands in for wait fork, which Verilator's split output cannot compile
          sweep_done = 1'b0;
          fork
            begin
              repeat (arg) @(negedge hclk);
              core_reset_pulse(4);
              sweep_done = 1'b1;
            end
          join_none
          ahb_read_checked(entry, 1'b1, -1);
          while (!sweep_done) begin
            @(negedge hclk);
          end
          @(negedge hclk);
        end
        A_SWEEP_AHB: begin
          ahb_read_checked(entry, 1'b1, arg);
        end
        A_PIPELINE: begin
          if (index >= AHB_DEPTH) begin
            fail("AHB stream ends inside a pipelined pair");
          end
          ahb_pipelined(entry, ahb_memory[index]);
          index = index + 1;
        end
        A_WAIT_STATUS: begin
          repeat (6) @(negedge hclk);
          polls = 0;
          forever begin
            ahb_transfer(1'b0, 12'h008, '0, 1'b0, -1, error, value, aborted);
            if (error) begin
              fail("AHB read of STATUS gave ERROR");
            end
            if (value[0] == 1'b0) begin
              break;
            end
            polls = polls + 1;
            if (polls > 200) begin
              fail("STATUS still shows the core in reset");
            end
          end
        end
        A_END: begin
          ahb_done = 1'b1;
          break;
        end
        default: begin
          fail($sformatf("unknown AHB entry %0d: %h", index - 1, entry[127:112]));
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Egress ready
  // ---------------------------------------------------------------------------

  always @(negedge clk) begin
    egress_lfsr = {egress_lfsr[30:0], egress_lfsr[31] ^ egress_lfsr[21] ^ egress_lfsr[1] ^ egress_lfsr[0]};
    if (egress_mode == 1) begin
      m_axis_tready = 1'b0;
      if (egress_stall_left > 0) begin
        egress_stall_left = egress_stall_left - 1;
        if (egress_stall_left == 0) begin
          egress_mode = 0;
        end
      end
    end else if (egress_mode == 2) begin
      m_axis_tready = egress_lfsr[7:0] < egress_probability;
    end else begin
      m_axis_tready = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (m_axis_tready) begin
      egress_stalled_for <= 0;
    end else begin
      egress_stalled_for <= egress_stalled_for + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Egress checker
  // ---------------------------------------------------------------------------

  function automatic int next_frame(input int pointer);
    int at;
    at = pointer;
    while (expect_memory[at][176 + FRAME_END] !== 1'b1 && expect_memory[at][153] !== 1'b1) begin
      at = at + 1;
    end
    return expect_memory[at][176 + FRAME_END] === 1'b1 ? at : at + 1;
  endfunction

  always @(posedge clk) begin
    logic [191:0] expected;
    logic [154:0] seen;

    if (rst_n === 1'b0) begin
      reset_low_edges <= reset_low_edges + 1;
    end else begin
      reset_low_edges <= 0;
    end

    // A core reset loses every frame of its segment that has not left
    if (resets_released > checker_segment) begin
      checker_segment = resets_released;
      expect_pointer = frame_pointer;
      frame_beat = 0;
      latency_stamped = 1'b0;
      waiting_beat = 1'b0;
      while (expect_memory[expect_pointer][176 + FRAME_END] !== 1'b1
             && int'(expect_memory[expect_pointer][175:160]) < checker_segment) begin
        expect_pointer = next_frame(expect_pointer);
        frame_index = frame_index + 1;
      end
      frame_pointer = expect_pointer;
      held_frames = 0;
      held_beats = 0;
    end

    // The design takes no edge during a visit to shift mode
    if (checker_segment > 0 && !shift_window) begin
      seen = {m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata};
      expected = expect_memory[expect_pointer];

      if (reset_low_edges >= 3 && m_axis_tvalid !== 1'b0) begin
        fail("m_axis_tvalid high during a core reset");
      end
      if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) begin
        fail("m_axis_tvalid unknown");
      end

      // A waiting beat holds until it is taken
      if (waiting_beat && rst_n === 1'b1 && reset_low_edges == 0) begin
        if (m_axis_tvalid !== 1'b1) begin
          fail("m_axis_tvalid fell before its beat was taken");
        end
        if (seen !== waiting_value) begin
          fail("egress beat changed while it waited for m_axis_tready");
        end
      end
      waiting_beat = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      waiting_value = seen;

      if (m_axis_tvalid === 1'b1 && frame_beat == 0 && !latency_stamped
          && expected[176 + FRAME_END] !== 1'b1 && expected[176 + FRAME_LATENCY]) begin
        longint latency;
        latency_stamped = 1'b1;
        if (frame_index < FRAME_DEPTH && frame_index < stored_frames) begin
          latency = cycle - last_in_cycle[frame_index];
          if (latency > latency_worst) begin
            latency_worst = latency;
          end
        end
      end

      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        if (expected[176 + FRAME_END] === 1'b1) begin
          fail($sformatf("egress sent a beat beyond the expected frames: tdata %h tkeep %h", m_axis_tdata, m_axis_tkeep));
        end
        if (frame_index >= stored_frames) begin
          fail($sformatf("egress sent frame %0d before its last beat entered", frame_index));
        end
        if (seen !== expected[154:0]) begin
          $display("frame %0d beat %0d (segment %0d)", frame_index, frame_beat, expected[175:160]);
          $display("  seen     tlast %b tuser %h tkeep %h tdata %h", m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata);
          $display("  expected tlast %b tuser %h tkeep %h tdata %h", expected[153], expected[152:144], expected[143:128],
                   expected[127:0]);
          fail($sformatf("egress mismatch in frame %0d beat %0d", frame_index, frame_beat));
        end
        held_beats = held_beats - 1;
        if (expected[176 + FRAME_WORKLOAD]) begin
          if (workload_out_first < 0) begin
            workload_out_first = cycle;
          end
          workload_out_last = cycle;
          workload_out_beats = workload_out_beats + 1;
        end
        expect_pointer = expect_pointer + 1;
        frame_beat = frame_beat + 1;
        if (expected[153]) begin
          frame_index = frame_index + 1;
          frames_checked = frames_checked + 1;
          frame_pointer = expect_pointer;
          frame_beat = 0;
          latency_stamped = 1'b0;
          held_frames = held_frames - 1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port rules
  // ---------------------------------------------------------------------------

  longint released_at = -1;
  bit     ready_seen = 1'b1;
  int     bist_high = 0;
  int     bist_low = 0;
  int     fail_steady = 0;
  int     done_low = 0;
  logic   done_before = 1'b0;
  logic   fail_before = 1'b0;
  bit     hresetn_before = 1'b1;

  always @(posedge clk) begin
    if (rst_n !== 1'b1 && s_axis_tready !== 1'b0) begin
      fail("s_axis_tready high while rst_n is low");
    end

    // Flow-table clear after the reset
    if (rst_n === 1'b1 && resets_released > 0 && released_at < 0 && !ready_seen) begin
      released_at = cycle;
    end
    if (rst_n !== 1'b1) begin
      released_at = -1;
      ready_seen = 1'b0;
    end else if (!ready_seen && s_axis_tready === 1'b1 && mbist_en === 1'b0) begin
      ready_seen = 1'b1;
      if (cycle - released_at < CLEAR_CYCLES) begin
        fail($sformatf("s_axis_tready rose %0d cycles after rst_n, before the flow table was cleared",
                       cycle - released_at));
      end
      if (cycle - released_at > CLEAR_CYCLES + 40) begin
        fail($sformatf("s_axis_tready rose only %0d cycles after rst_n", cycle - released_at));
      end
    end

    // BIST owns the macros
    bist_high <= mbist_en === 1'b1 ? bist_high + 1 : 0;
    bist_low <= mbist_en === 1'b1 ? 0 : bist_low + 1;
    if (mbist_en === 1'b1 && mbist_done !== 1'b1 && bist_high >= 4 && s_axis_tready !== 1'b0) begin
      fail("s_axis_tready high while memory BIST runs");
    end
    if (resets_released > 0 && bist_low >= 16 && (mbist_done !== 1'b0 || mbist_fail !== 1'b0)) begin
      fail("mbist_done or mbist_fail high without mbist_en");
    end

    // BIST result order, which lets STATUS take both bits through separate synchronizers
    if (resets_released > 0) begin
      if (mbist_done === 1'b1 && done_before !== 1'b1
          && (mbist_fail !== fail_before ? 0 : fail_steady) < RESULT_CYCLES) begin
        fail($sformatf("mbist_done rose %0d cycles after mbist_fail settled, not %0d",
                       mbist_fail !== fail_before ? 0 : fail_steady, RESULT_CYCLES));
      end
      if (mbist_fail !== fail_before && (mbist_done !== 1'b0 || done_low < RESULT_CYCLES)) begin
        fail($sformatf("mbist_fail changed with mbist_done high or %0d cycles after it fell, not %0d",
                       done_low, RESULT_CYCLES));
      end
    end
    fail_steady <= mbist_fail === fail_before ? fail_steady + 1 : 1;
    done_low <= mbist_done === 1'b0 ? done_low + 1 : 0;
    done_before <= mbist_done;
    fail_before <= mbist_fail;

    // Credits
    if (rst_n === 1'b1 && s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1 && ready_seen) begin
      if (checks[CHECK_NO_STALL]) begin
        fail($sformatf("s_axis_tready low with space in the block (%0d frames, %0d beats held)",
                       held_frames, held_beats));
      end
      // A credit comes back two cycles after its beat leaves, so no beat may leave at this edge
      if (checks[CHECK_CREDITS] && egress_stalled_for >= 32 && m_axis_tready !== 1'b1 && !offer_flags[BEAT_NOT_STORED]
          && held_beats < BUFFER_BEATS && (held_frames < LENGTH_QUEUE || !offer_flags[BEAT_FIRST])) begin
        fail($sformatf("s_axis_tready low with credits left (%0d frames, %0d beats held)",
                       held_frames, held_beats));
      end
    end
  end

  always @(posedge clk) begin
    if (shift_window) begin
      check_held("at a clk edge in test mode");
    end
  end

  always @(posedge hclk) begin
    if (shift_window) begin
      check_held("at an hclk edge in test mode");
    end
  end

  always @(posedge hclk) begin
    if (hresetn_before === 1'b0 && hresetn === 1'b0) begin
      if (s_ahb_hreadyout !== 1'b1 || s_ahb_hresp !== 1'b0) begin
        fail("during hresetn the slave must drive HREADYOUT high and HRESP low");
      end
    end
    hresetn_before <= hresetn;
  end

endmodule
