// Output pad

module pad_out (
  input  wire core,
  output wire pad
);

  // Drive the 10 pF board load, supply pins are left to the pad ring
  sg13g2_IOPadOut30mA u_cell (
    .pad (pad),
    .c2p (core)
  );

endmodule
