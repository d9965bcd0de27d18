// ===========================================================================
// xcheck_tb.sv : four-state check of the control outputs after reset
// ===========================================================================

`timescale 1ns/1ps

module xcheck_tb;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;

  logic [127:0] s_axis_tdata = '0;
  logic [15:0]  s_axis_tkeep = '0;
  logic [8:0]   s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [127:0] m_axis_tdata;
  wire  [15:0]  m_axis_tkeep;
  wire  [8:0]   m_axis_tuser;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b1;

  logic         s_ahb_hsel = 1'b0;
  logic [11:0]  s_ahb_haddr = '0;
  logic [1:0]   s_ahb_htrans = '0;
  logic         s_ahb_hwrite = 1'b0;
  logic [2:0]   s_ahb_hsize = 3'd2;
  logic [31:0]  s_ahb_hwdata = '0;
  wire          s_ahb_hreadyout;
  wire          s_ahb_hresp;
  wire  [31:0]  s_ahb_hrdata;
  wire  [15:0]  scan_out;
  wire          mbist_done;
  wire          mbist_fail;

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
    .s_ahb_hready    (s_ahb_hreadyout),
    .s_ahb_hreadyout (s_ahb_hreadyout),
    .s_ahb_hresp     (s_ahb_hresp),
    .s_ahb_hrdata    (s_ahb_hrdata),
    .scan_clk        (1'b0),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out),
    .mbist_en        (1'b0),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  // ---------------------------------------------------------------------------
  // Clocks, checks and verdict
  // ---------------------------------------------------------------------------

  always #0.4445 clk = ~clk;

  initial begin
    #0.3;
    forever #1.0 hclk = ~hclk;
  end

  integer errors = 0;
  integer core_edges = 0;
  integer ahb_edges = 0;
  integer frames_out = 0;
  bit     core_checked = 1'b0;
  bit     ahb_checked = 1'b0;

  realtime last_unknown = 0.0;

  task report(input [8*48-1:0] what);
    begin
      if (errors < 20) begin
        $display("XCHECK unknown %0s at %t", what, $realtime);
      end
      errors = errors + 1;
      last_unknown = $realtime;
    end
  endtask

  // Core outputs from four cycles after rst_n rises; AHB outputs from the
  // second edge of hresetn on, when the slave has been reset
  always @(posedge clk) begin
    core_edges = rst_n === 1'b1 ? core_edges + 1 : 0;
    if (core_checked || core_edges >= 4) begin
      core_checked = 1'b1;
      if ($isunknown(s_axis_tready)) report("s_axis_tready");
      if ($isunknown(m_axis_tvalid)) report("m_axis_tvalid");
      if ($isunknown(m_axis_tlast)) report("m_axis_tlast");
      if ($isunknown(mbist_done)) report("mbist_done");
      if ($isunknown(mbist_fail)) report("mbist_fail");
      if ($isunknown(scan_out)) report("scan_out");
      if (m_axis_tvalid === 1'b1) begin
        if ($isunknown(m_axis_tdata)) report("m_axis_tdata of a valid beat");
        if ($isunknown(m_axis_tkeep)) report("m_axis_tkeep of a valid beat");
        if ($isunknown(m_axis_tuser)) report("m_axis_tuser of a valid beat");
        if (m_axis_tready && m_axis_tlast === 1'b1) frames_out = frames_out + 1;
      end
    end
  end

  always @(posedge hclk) begin
    ahb_edges = ahb_edges + 1;
    if (ahb_checked || (ahb_edges >= 2 && hresetn === 1'b0)) begin
      ahb_checked = 1'b1;
      if ($isunknown(s_ahb_hreadyout)) report("s_ahb_hreadyout");
      if ($isunknown(s_ahb_hresp)) report("s_ahb_hresp");
    end
  end

  initial begin
    #200000;
    $display("XCHECK FAIL no verdict after 200 us");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Ingress frames
  // ---------------------------------------------------------------------------

  reg [7:0] frame [0:1023];
  integer   frame_length;

  task put(input integer at, input [7:0] value);
    frame[at] = value;
  endtask

  // Ethernet, IPv4 and UDP or TCP headers, then the payload text
  task build(input bit tcp, input integer payload_length, input integer seed);
    integer i;
    integer header;
    begin
      header = tcp ? 54 : 42;
      for (i = 0; i < 1024; i = i + 1) frame[i] = 8'h00;
      for (i = 0; i < 12; i = i + 1) frame[i] = 8'h02 + i;
      put(12, 8'h08); put(13, 8'h00);
      put(14, 8'h45); put(16, (header - 14 + payload_length) >> 8); put(17, (header - 14 + payload_length) & 8'hFF);
      put(20, 8'h40); put(22, 8'h40); put(23, tcp ? 8'd6 : 8'd17);
      put(26, 8'd10); put(29, 8'd1); put(30, 8'd10); put(33, 8'd2);
      put(34, 8'h9C); put(35, 8'h40); put(36, 8'h01); put(37, 8'hBB);
      if (tcp) begin
        put(46, 8'h50); put(47, 8'h18); put(48, 8'h20); put(50, 8'h12); put(51, 8'h34);
      end else begin
        put(38, (8 + payload_length) >> 8); put(39, (8 + payload_length) & 8'hFF); put(40, 8'h56); put(41, 8'h78);
      end
      for (i = 0; i < payload_length; i = i + 1) begin
        frame[header + i] = 8'h61 + ((i + seed) % 26);
      end
      // A known card number, so that the masking and checksum paths run
      for (i = 0; i < 16; i = i + 1) begin
        frame[header + 3 + i] = i == 0 ? 8'h34 : 8'h31;
      end
      frame_length = header + payload_length;
      if (frame_length < 60) frame_length = 60;
    end
  endtask

  task send_frame(input [8:0] flow);
    integer at;
    integer i;
    integer waits;
    begin
      for (at = 0; at < frame_length; at = at + 16) begin
        @(negedge clk);
        for (i = 0; i < 16; i = i + 1) s_axis_tdata[8*i +: 8] = frame[at + i];
        s_axis_tkeep = frame_length - at >= 16 ? 16'hFFFF : (16'h1 << (frame_length - at)) - 1;
        s_axis_tuser = flow;
        s_axis_tlast = at + 16 >= frame_length;
        s_axis_tvalid = 1'b1;
        @(posedge clk);
        waits = 0;
        while (s_axis_tready !== 1'b1 && waits < 2000) begin
          waits = waits + 1;
          @(posedge clk);
        end
        // A beat that is never taken ends the run here, because the 200 us
        // watchdog is hours of run time away on the final netlist
        if (waits >= 2000) begin
          $display("XCHECK FAIL s_axis_tready not high for 2000 cycles at %t", $realtime);
          $finish;
        end
      end
      @(negedge clk);
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // AHB reads
  // ---------------------------------------------------------------------------

  task ahb_read(input [11:0] address);
    integer waits;
    begin
      @(negedge hclk);
      s_ahb_hsel = 1'b1;
      s_ahb_htrans = 2'b10;
      s_ahb_haddr = address;
      s_ahb_hwrite = 1'b0;
      @(posedge hclk);
      @(negedge hclk);
      s_ahb_hsel = 1'b0;
      s_ahb_htrans = 2'b00;
      waits = 0;
      @(posedge hclk);
      while (s_ahb_hreadyout !== 1'b1 && waits < 100) begin
        waits = waits + 1;
        @(posedge hclk);
      end
      if (waits >= 100) report("s_ahb_hreadyout (never high)");
      if (s_ahb_hresp === 1'b0 && $isunknown(s_ahb_hrdata)) report("s_ahb_hrdata");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  integer n;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;

    ahb_read(12'h000);
    ahb_read(12'h004);
    ahb_read(12'h008);
    n = 0;
    while (s_axis_tready !== 1'b1 && n < 2000) begin
      @(posedge clk);
      n = n + 1;
    end
    if (n >= 2000) begin
      $display("XCHECK FAIL s_axis_tready never rose");
      $finish;
    end

    // A dropped frame after the reset, then traffic with stalls
    build(1'b0, 20, 0);
    send_frame(9'd1);
    for (n = 0; n < 8; n = n + 1) begin
      build(n % 2, 20 + 37 * n, n);
      send_frame(n[8:0]);
      if (n == 4) m_axis_tready = 1'b0;
      if (n == 6) m_axis_tready = 1'b1;
    end
    repeat (300) @(negedge clk);
    ahb_read(12'h010);
    ahb_read(12'h014);
    ahb_read(12'h020);
    ahb_read(12'h028);
    repeat (20) @(negedge clk);

    if (frames_out != 8) begin
      $display("XCHECK FAIL %0d of 8 frames left the block", frames_out);
    end else if (errors != 0) begin
      $display("XCHECK FAIL %0d unknown values, the last at %t", errors, last_unknown);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
