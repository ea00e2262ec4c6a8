// Behavioural clock gate cell for simulation

module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  // Open while the clock is low, as the kit cell's latch does
  always_latch begin
    if (!CLK) enable = GATE || SCE;
  end

  assign GCLK = CLK && enable;

endmodule
