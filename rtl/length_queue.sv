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

  localparam int UW = $clog2(DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // One-hot pointers keep the write decode and the read select to an AND-OR
  // per entry, which is far smaller than a binary decoder and mux tree at 160
  // entries. Bytes in the last beat are kept modulo 16.
  logic [13:0]      entry [DEPTH];
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [UW-1:0]    used;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      read_select  <= {{(DEPTH-1){1'b0}}, 1'b1};
      used         <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (push & ~pop) begin
        used <= used + 1'b1;
      end else if (~push & pop) begin
        used <= used - 1'b1;
      end
    end
  end

  logic [DEPTH-1:0] load;

  assign load = write_select & {DEPTH{push}};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [13:0] value;

    always_ff @(posedge clk) begin
      if (load[i]) begin
        value <= {push_beats, push_count[3:0]};
      end
    end

    assign entry[i] = value;
  end

  // ---------------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------------

  logic [13:0] head;

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entry[i] & {14{read_select[i]}});
    end
  end

  assign head_beats = head[13:4];
  assign head_count = {(head[3:0] == 4'd0), head[3:0]};

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pop & (used == '0)));
      assert (!(push & ~pop & (used == UW'(DEPTH))));
      assert (!(push & ((push_count == 5'd0) | (push_count > 5'd16))));
    end
  end

endmodule
