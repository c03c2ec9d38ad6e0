module roc_pad_supply #(
  parameter KIND = "vdd"
) ();

  if (KIND == "vdd") begin : g_cell
    (* keep *) sg13g2_IOPadVdd u_cell ();
  end else if (KIND == "vss") begin : g_cell
    (* keep *) sg13g2_IOPadVss u_cell ();
  end else if (KIND == "iovdd") begin : g_cell
    (* keep *) sg13g2_IOPadIOVdd u_cell ();
  end else begin : g_cell
    (* keep *) sg13g2_IOPadIOVss u_cell ();
  end

endmodule
