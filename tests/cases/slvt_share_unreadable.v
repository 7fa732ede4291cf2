// Netlist cut off before its first cell, so the SLVT share check must fail
module unreadable (input a, output y);
  wire n1;
