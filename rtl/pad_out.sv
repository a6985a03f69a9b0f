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

// Output pad of the packet bus, data, controls and the forwarded clock

module pad_out_bus (
  input  wire core,
  output wire pad
);

  // Drive the 10 pF board load with the 16 mA driver, which spends less of its own
  // energy on each edge than the 30 mA one; the supply pins are left to the pad ring
  sg13g2_IOPadOut16mA u_cell (
    .pad (pad),
    .c2p (core)
  );

endmodule
