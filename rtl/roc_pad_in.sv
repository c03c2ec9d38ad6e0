module roc_pad_in (
  input  wire  pad,
  output logic core
);

  // the cell's pad pin is inout, and the simulator refuses an input port
  // wired straight to it, so the port reaches the cell through a net alias
  wire pad_net;

  assign pad_net = pad;

  (* keep *) sg13g2_IOPadIn u_cell (
    .pad (pad_net),
    .p2c (core)
  );

endmodule
