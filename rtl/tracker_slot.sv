// ===========================================================================
// tracker_slot.sv : one start of the tracker ring
// ===========================================================================

// The slot holds both Luhn parity sums of the digits ahead of its start. A
// candidate passes when the running sum at the run end equals the slot's.

module tracker_slot (
  input  logic       clk,
  input  logic       start_enable,
  input  logic [7:0] start_sums,
  input  logic       load_enable,
  input  logic [7:0] load_sums,
  input  logic       select_odd,
  input  logic [3:0] compare,
  output logic       match
);

  logic [7:0] sums;

  always_ff @(posedge clk) begin
    if (load_enable) begin
      sums <= load_sums;
    end else if (start_enable) begin
      sums <= start_sums;
    end
  end

  assign match = (select_odd ? sums[3:0] : sums[7:4]) == compare;

endmodule
