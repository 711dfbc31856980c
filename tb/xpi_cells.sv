// =============================================================================
// xpi_cells.sv
// Kit clock gate for Verilator runs outside sign-off
// =============================================================================

// The kit's own model takes its inputs through the delayed nets of a specify
// block, which Verilator ignores, so this one restates its function: a latch
// open while CLK is low on GATE or SCE, and CLK ANDed with it.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) enable = GATE || SCE;
  end

  assign GCLK = CLK && enable;

endmodule
