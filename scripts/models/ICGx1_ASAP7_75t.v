// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t.v
// Simulation models of the ASAP7 integrated clock gate, in each flavour
// ----------------------------------------------------------------------------
// The Liberty view gives this cell no function that Yosys can read, so the
// latch is written out here. The enable is latched while CLK is low, and SE
// forces it, which passes the clock through in scan shift. The three
// flavours differ only in timing; the routed ECO may step a gate to any of
// them.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @*
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @*
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx1_ASAP7_75t_SL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @*
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
