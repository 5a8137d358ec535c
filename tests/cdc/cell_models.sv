// ----------------------------------------------------------------------------
// cell_models.sv : functional models of the kit cells that the RTL instantiates
// ----------------------------------------------------------------------------
//
// For scripts/cdc_jitter_sim only. Written from the cells' functions in the
// kit's Liberty (sg13g2_stdcell, sg13g2_io): the pads pass their signal
// through, the supply pads are empty, and sg13g2_slgcp_1 is a latch-based clock
// gate whose latch is open while CLK is low and holds GATE or SCE.

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIn (
  output wire p2c,
  input  wire pad
);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (
  output wire pad,
  input  wire c2p
);
  assign pad = c2p;
endmodule

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);
  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;
endmodule
