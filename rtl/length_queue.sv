// ===========================================================================
// length_queue.sv : frame lengths of stored frames, in order
// ===========================================================================

module length_queue #(
  parameter int DEPTH = 160
) (
  input  logic       clk,
  input  logic       rst,

  input  logic       push,
  input  logic [9:0] push_beats,
  input  logic [4:0] push_count,

  input  logic       pop,
  output logic [9:0] head_beats,
  output logic [4:0] head_count
);

  localparam int PW = $clog2(DEPTH);

  // Bytes in the last beat are kept modulo 16, since the count is 1 to 16
  logic [9:0]    beats_mem [DEPTH];
  logic [3:0]    count_mem [DEPTH];
  logic [PW-1:0] write_ptr;
  logic [PW-1:0] read_ptr;
  logic [PW:0]   used;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      used      <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PW'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PW'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (push & ~pop) begin
        used <= used + 1'b1;
      end else if (~push & pop) begin
        used <= used - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      beats_mem[write_ptr] <= push_beats;
      count_mem[write_ptr] <= push_count[3:0];
    end
  end

  assign head_beats = beats_mem[read_ptr];
  assign head_count = {(count_mem[read_ptr] == 4'd0), count_mem[read_ptr]};

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pop & (used == '0)));
      assert (!(push & ((push_count == 5'd0) | (push_count > 5'd16))));
      assert (!(push & ~pop & (used == (PW+1)'(DEPTH))));
    end
  end

endmodule
