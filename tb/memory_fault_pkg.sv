// ===========================================================================
// memory_fault_pkg.sv : stuck-bit switches for the macro models
// ===========================================================================

`timescale 1ns/1ps

// Stuck bits, in every instance of the model
//   fakeram_256x128      word 37    bit 5    reads 1
//   fakeregfile_128x64   word 101   bit 42   reads 0
package memory_fault_pkg;
  bit ram_stuck     = 1'b0;
  bit regfile_stuck = 1'b0;
endpackage
