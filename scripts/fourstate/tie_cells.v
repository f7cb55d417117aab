// Models of the kit's tie cells for the four-state check
//
// The kit ships no Verilog model of TIEHIx1 and TIELOx1, which drive the
// revision bits (rtl/revision_tie.v). Their Liberty functions are H = 1 and
// L = 0.

module TIEHIx1_ASAP7_75t_L (
  output wire H
);
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_L (
  output wire L
);
  assign L = 1'b0;
endmodule
