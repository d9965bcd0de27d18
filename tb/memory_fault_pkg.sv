// ===========================================================================
// memory_fault_pkg.sv : stuck bits and clock check of the macro models
// ===========================================================================

`timescale 1ns/1ps

// Stuck bits, in every instance of the model
//   fakeram_256x128      word 37    bit 5    reads 1
//   fakeregfile_128x64   word 101   bit 42   reads 0
package memory_fault_pkg;
  bit ram_stuck     = 1'b0;
  bit regfile_stuck = 1'b0;

  // One stuck bit in one macro, found by its instance name. The models count
  // in single_hits the instances that applied the current fault, so that a
  // name that matches no macro, or more than one, is seen.
  bit    single_stuck  = 1'b0;
  string single_macro  = "";
  int    single_word   = 0;
  int    single_bit    = 0;
  bit    single_value  = 1'b0;
  int    single_serial = 0;
  int    single_hits   = 0;

  // Macro clock edges without an access. While idle_check is set, the models
  // count each clock edge that finds the port's access enable low, and the
  // first such edge names its macro, port and time.
  bit      idle_check      = 1'b0;
  int      checked_edges   = 0;
  int      idle_edges      = 0;
  string   idle_first      = "";
  realtime idle_first_time = 0.0;

  // Macro instances of pan_mask, in the order of the fault index
  function automatic string macro_name(input int index);
    case (index)
      0:       return "u_packet_buffer.g_bank[0].g_macro[0].u_sram.u_ram";
      1:       return "u_packet_buffer.g_bank[0].g_macro[1].u_sram.u_ram";
      2:       return "u_packet_buffer.g_bank[1].g_macro[0].u_sram.u_ram";
      3:       return "u_packet_buffer.g_bank[1].g_macro[1].u_sram.u_ram";
      4:       return "u_packet_buffer.g_bank[2].g_macro[0].u_sram.u_ram";
      5:       return "u_packet_buffer.g_bank[2].g_macro[1].u_sram.u_ram";
      6:       return "u_flow_state.gen_macro[0].u_sram.u_ram";
      7:       return "u_flow_state.gen_macro[1].u_sram.u_ram";
      8:       return "u_mask_store.g_bank[0].u_regfile.u_regfile";
      9:       return "u_mask_store.g_bank[1].u_regfile.u_regfile";
      10:      return "u_mask_store.g_bank[2].u_regfile.u_regfile";
      default: return "";
    endcase
  endfunction

  // Counts a macro that applied the current fault, and returns the current
  // selection. Icarus writes package variables only from inside the package.
  function automatic int count_hit();
    single_hits = single_hits + 1;
    return single_serial;
  endfunction

  // Counts a macro clock edge seen while idle_check is set, and returns the
  // count of edges without an access
  function automatic int count_edge(input string path, input string port, input bit access);
    checked_edges = checked_edges + 1;
    if (!access) begin
      if (idle_edges == 0) begin
        idle_first      = $sformatf("%s.%s", path, port);
        idle_first_time = $realtime;
      end
      idle_edges = idle_edges + 1;
    end
    return idle_edges;
  endfunction

  // True when the single fault is on and path holds the chosen name
  function automatic bit single_here(input string path);
    int length;
    length = single_macro.len();
    if (!single_stuck || length == 0) begin
      return 1'b0;
    end
    for (int start = 0; start + length <= path.len(); start++) begin
      if (path.substr(start, start + length - 1) == single_macro) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction
endpackage
