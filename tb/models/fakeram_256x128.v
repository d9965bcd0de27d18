// ===========================================================================
// fakeram_256x128.v : behavioural model of the single-port fake RAM
// ===========================================================================

`timescale 1ns/1ps

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] memory [0:255];
  integer     i;

  // Own name and the fault selection last counted, for the single-macro fault
  string      instance_name;
  integer     counted_serial;
  integer     idle_count;

  initial begin
    instance_name  = $sformatf("%m");
    counted_serial = -1;
  end

  // Clock edges without an access, while the testbench asks
  always @(posedge clk) begin
    if (memory_fault_pkg::idle_check) begin
      idle_count = memory_fault_pkg::count_edge(instance_name, "clk", ce_in === 1'b1);
    end
  end

  // An unknown enable or address loses the whole array, as in the kit model
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in && (^{we_in, addr_in} === 1'bx))) begin
      for (i = 0; i < 256; i = i + 1) begin
        memory[i] <= {128{1'bx}};
      end
      rd_out <= {128{1'bx}};
    end else if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        if (memory_fault_pkg::ram_stuck && addr_in == 8'd37) begin
          rd_out <= memory[addr_in] | (128'd1 << 5);
        end else if (addr_in == memory_fault_pkg::single_word[7:0] && memory_fault_pkg::single_here(instance_name)) begin
          rd_out <= (memory[addr_in] & ~(128'd1 << memory_fault_pkg::single_bit))
                    | ({127'd0, memory_fault_pkg::single_value} << memory_fault_pkg::single_bit);
          if (counted_serial != memory_fault_pkg::single_serial) begin
            counted_serial = memory_fault_pkg::count_hit();
          end
        end else begin
          rd_out <= memory[addr_in];
        end
      end
    end
  end

endmodule
