// Input pad

module pad_in (
  input  wire pad,
  output wire core
);

  // Supply pins are left to the pad ring
  sg13g2_IOPadIn u_cell (
    .pad (pad),
    .p2c (core)
  );

endmodule
