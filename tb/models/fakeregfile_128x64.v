// ===========================================================================
// fakeregfile_128x64.v : behavioural model of the 1R1W fake register file
// ===========================================================================

`timescale 1ns/1ps

module fakeregfile_128x64 (
  rdata_out,
  raddr_in,
  ren_in,
  rclk,
  wdata_in,
  wmask_in,
  waddr_in,
  wen_in,
  wclk
);

  output     [63:0] rdata_out;
  input      [6:0]  raddr_in;
  input             ren_in;
  input             rclk;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;
  input      [6:0]  waddr_in;
  input             wen_in;
  input             wclk;

  reg [63:0] memory [0:127];
  reg [63:0] read_data;
  integer    i;

  // Own name and the fault selection last counted, for the single-macro fault
  string     instance_name;
  integer    counted_serial;
  integer    idle_count;

  initial begin
    instance_name  = $sformatf("%m");
    counted_serial = -1;
  end

  // Edge times of the last read and write. The two clocks rise in the same
  // time step but in either order, so each port checks the other's stamp.
  // The stamps are set with blocking assignments to be seen at once.
  /* verilator lint_off BLKSEQ */
  real       read_stamp;
  real       write_stamp;
  reg  [6:0] read_stamp_addr;
  reg  [6:0] write_stamp_addr;
  real       read_time;
  real       clash_time;
  reg        read_clash;

  initial begin
    read_stamp  = -1.0;
    write_stamp = -1.0;
    read_time   = -2.0;
    clash_time  = -3.0;
    read_clash  = 1'b0;
  end

  // Clock edges without an access, while the testbench asks
  always @(posedge wclk) begin
    if (memory_fault_pkg::idle_check) begin
      idle_count = memory_fault_pkg::count_edge(instance_name, "wclk", wen_in === 1'b1);
    end
  end

  always @(posedge rclk) begin
    if (memory_fault_pkg::idle_check) begin
      idle_count = memory_fault_pkg::count_edge(instance_name, "rclk", ren_in === 1'b1);
    end
  end

  // Write port, bit mask
  always @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in && (^waddr_in === 1'bx))) begin
      for (i = 0; i < 128; i = i + 1) begin
        memory[i] <= {64{1'bx}};
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_stamp      = $realtime;
      write_stamp_addr = waddr_in;
      if (read_stamp == $realtime && read_stamp_addr == waddr_in) begin
        clash_time <= $realtime;
      end
    end
  end

  // Read port
  always @(posedge rclk) begin
    if (ren_in === 1'bx || (ren_in && (^raddr_in === 1'bx))) begin
      read_data  <= {64{1'bx}};
    end else if (ren_in) begin
      read_stamp      = $realtime;
      read_stamp_addr = raddr_in;
      if (memory_fault_pkg::regfile_stuck && raddr_in == 7'd101) begin
        read_data <= memory[raddr_in] & ~(64'd1 << 42);
      end else if (raddr_in == memory_fault_pkg::single_word[6:0] && memory_fault_pkg::single_here(instance_name)) begin
        read_data <= (memory[raddr_in] & ~(64'd1 << memory_fault_pkg::single_bit))
                     | ({63'd0, memory_fault_pkg::single_value} << memory_fault_pkg::single_bit);
        if (counted_serial != memory_fault_pkg::single_serial) begin
          counted_serial = memory_fault_pkg::count_hit();
        end
      end else begin
        read_data <= memory[raddr_in];
      end
      read_time  <= $realtime;
      read_clash <= (write_stamp == $realtime && write_stamp_addr == raddr_in);
    end
  end

  /* verilator lint_on BLKSEQ */

  // A read of the word that is written at the same edge is undefined
  assign rdata_out = (read_clash || clash_time == read_time) ? {64{1'bx}} : read_data;

endmodule
