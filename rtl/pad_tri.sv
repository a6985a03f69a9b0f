// Tri-state output pad

module pad_tri (
  input  wire core,
  input  wire enable,
  output wire pad
);

  // Supply pins are left to the pad ring
  sg13g2_IOPadTriOut16mA u_cell (
    .pad    (pad),
    .c2p    (core),
    .c2p_en (enable)
  );

endmodule
