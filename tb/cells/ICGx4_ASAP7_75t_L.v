// Integrated clock gate of four times the drive (the macro clock gates), behaviour of the
// ASAP7 cell for four-state runs, the same as ICGx1_ASAP7_75t_L

module ICGx4_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latched;

  // latch the enable while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
