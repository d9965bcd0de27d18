// ===========================================================================
// start_rotator.sv : places a beat's new starts onto the ring
// ===========================================================================

module start_rotator #(
  parameter int SLOTS = 40,
  parameter int WIDTH = 9
) (
  input  logic [5:0]           offset,
  input  logic [16*WIDTH-1:0]  starts,
  output logic [SLOTS*WIDTH-1:0] slots
);

  logic [SLOTS*WIDTH-1:0] stage [7];

  assign stage[0] = {{((SLOTS-16)*WIDTH){1'b0}}, starts};

  for (genvar b = 0; b < 6; b++) begin : g_stage
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      localparam int SOURCE = (s - (1 << b) + 2 * SLOTS) % SLOTS;

      assign stage[b+1][WIDTH*s +: WIDTH] = offset[b] ? stage[b][WIDTH*SOURCE +: WIDTH] :
                                                        stage[b][WIDTH*s +: WIDTH];
    end
  end

  assign slots = stage[6];

endmodule
