// ===========================================================================
// digit_history.sv : last 18 digits of the open run
// ===========================================================================

// Digit j (1 is the newest) is held in bits 4j-1 to 4j-4, the order of the
// flow-state word.

module digit_history (
  input  logic        clk,
  input  logic        advance,
  input  logic        load,
  input  logic [71:0] carried,
  input  logic [63:0] ranked,
  input  logic [4:0]  count,
  output logic [71:0] history
);

  logic [71:0]  source;
  logic [135:0] queue;
  logic [135:0] shifted;

  assign source = load ? carried : history;

  // Oldest first: the old digits, then this beat's digits in rank order
  for (genvar e = 0; e < 18; e++) begin : g_old
    assign queue[4*e +: 4] = source[4*(17-e) +: 4];
  end

  assign queue[135:72] = ranked;
  assign shifted       = queue >> {count, 2'b00};

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int j = 0; j < 18; j++) begin
        history[4*j +: 4] <= shifted[4*(17-j) +: 4];
      end
    end
  end

endmodule
