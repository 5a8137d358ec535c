// ----------------------------------------------------------------------------
// cell_models.sv : functional models of the kit cells that the RTL instantiates
// ----------------------------------------------------------------------------
//
// For scripts/cdc_jitter_sim only. Written from the pads' functions in the
// kit's Liberty (sg13g2_io): the signal pads pass their signal through, the
// supply pads are empty. The clock gate sg13g2_slgcp_1 comes from
// scripts/power/clock_gates.sv.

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
