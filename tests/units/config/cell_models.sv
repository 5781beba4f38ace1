// Kit cell models for unit benches

module sky130_fd_sc_hd__sdlclkp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  logic open;

  // Latch the enable while the clock is low
  always_latch
    if (!CLK)
      open = GATE | SCE;

  assign GCLK = CLK & open;

endmodule
