package gate_supply_pkg;

  // VDD_SW is off: every switched cell drives X
  logic off = 1'b0;

  // each change loses the state of every switched flop
  logic lost = 1'b0;

endpackage
