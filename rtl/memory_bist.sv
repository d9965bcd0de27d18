// ===========================================================================
// memory_bist.sv : March C- controller for all eleven macros
// ===========================================================================

module memory_bist (
  input  logic        clk,
  input  logic        rst,
  input  logic        mbist_en,
  input  logic        test_mode,

  output logic        bist_active,
  output logic        bist_clear,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_pattern,
  output logic        bist_check,
  input  logic [10:0] bist_fail,

  output logic        mbist_done,
  output logic        mbist_fail
);

  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] CLEAR = 3'd1;
  localparam logic [2:0] RUN   = 3'd2;
  localparam logic [2:0] DRAIN = 3'd3;
  localparam logic [2:0] DONE  = 3'd4;

  // March elements: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // ---------------------------------------------------------------------------
  // Enable pin
  // ---------------------------------------------------------------------------

  // Static pin, registered once
  logic enable_q;
  logic armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= mbist_en;
    end
  end

  assign armed = enable_q & ~test_mode;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic [2:0] state;
  logic [2:0] element;
  logic [7:0] count;
  logic       second_op;
  logic       single_op;
  logic       address_done;
  logic       element_done;

  assign single_op    = (element == 3'd0) || (element == LAST_ELEMENT);
  assign address_done = single_op || second_op;
  assign element_done = address_done && (count == 8'd255);

  always_ff @(posedge clk) begin
    if (rst || !armed) begin
      state     <= IDLE;
      element   <= 3'd0;
      count     <= 8'd0;
      second_op <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          state <= CLEAR;
        end

        CLEAR: begin
          state <= RUN;
        end

        RUN: begin
          second_op <= ~address_done;
          if (address_done) begin
            count <= count + 8'd1;
          end
          if (element_done) begin
            element <= element + 3'd1;
            if (element == LAST_ELEMENT) begin
              state <= DRAIN;
            end
          end
        end

        // Two cycles let the last read reach the collars' sticky fails
        DRAIN: begin
          count <= count + 8'd1;
          if (count == 8'd1) begin
            state <= DONE;
          end
        end

        default: begin
          state <= DONE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Operation decode
  // ---------------------------------------------------------------------------

  logic write_op;
  logic pattern_op;
  logic descending;

  assign write_op   = (element == 3'd0) || (!single_op && second_op);
  assign pattern_op = !single_op && (element[0] ? second_op : !second_op);
  assign descending = (element == 3'd3) || (element == 3'd4);

  // ---------------------------------------------------------------------------
  // BIST bus
  // ---------------------------------------------------------------------------

  // The bus stays with BIST until mbist_done rises, so that s_axis_tready
  // is low until then
  localparam int RESULT_CYCLES = 4;

  logic [RESULT_CYCLES-1:0] done_lead;
  logic [RESULT_CYCLES-1:0] done_trail;

  always_ff @(posedge clk) begin
    if (rst || !armed) begin
      bist_active  <= 1'b0;
      bist_clear   <= 1'b0;
      bist_ce      <= 1'b0;
      bist_we      <= 1'b0;
      bist_addr    <= 8'd0;
      bist_pattern <= 1'b0;
      bist_check   <= 1'b0;
    end else begin
      bist_active  <= (state == CLEAR) || (state == RUN) || (state == DRAIN) || ((state == DONE) && !(&done_lead));
      bist_clear   <= (state == CLEAR);
      bist_ce      <= (state == RUN);
      bist_we      <= (state == RUN) && write_op;
      bist_addr    <= descending ? ~count : count;
      bist_pattern <= pattern_op;
      bist_check   <= (state == RUN) && !write_op;
    end
  end

  // ---------------------------------------------------------------------------
  // Result order
  // ---------------------------------------------------------------------------

  // STATUS takes mbist_done and mbist_fail through separate synchronizer
  // flops on hclk. mbist_fail therefore settles four cycles (3.6 ns) before
  // mbist_done rises and keeps its value for four cycles after mbist_done
  // falls, which is more than one hclk period plus the crossing's skew, so a
  // read that shows done also shows the result.

  always_ff @(posedge clk) begin
    if (rst || !armed) begin
      done_lead  <= '0;
      mbist_done <= 1'b0;
    end else begin
      done_lead  <= {done_lead[RESULT_CYCLES-2:0], state == DONE};
      mbist_done <= &done_lead;
    end
  end

  // No reset, so that a core reset clears mbist_fail only after mbist_done
  // has been low for four cycles
  always_ff @(posedge clk) begin
    done_trail <= {done_trail[RESULT_CYCLES-2:0], mbist_done};
  end

  always_ff @(posedge clk) begin
    if (!rst && armed && (state == DONE)) begin
      mbist_fail <= |bist_fail;
    end else if (!mbist_done && !(|done_trail)) begin
      mbist_fail <= 1'b0;
    end
  end

endmodule
