// Metal-programmable bit of the ID register's revision byte
//
// The bit is driven by a kit tie cell that synthesis keeps as it is written
// here, and the layout places a tie cell of the opposite value beside it.
// A later release can change the bit by moving one via or one short wire
// from one tie cell to the other, without new base layers.

module revision_tie #(
  parameter VALUE = 1'b0
) (
  output wire value
);

  generate
    if (VALUE) begin : g_high
      TIEHIx1_ASAP7_75t_L tie (.H(value));
    end else begin : g_low
      TIELOx1_ASAP7_75t_L tie (.L(value));
    end
  endgenerate

endmodule
