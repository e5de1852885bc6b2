// Rising-edge flop of the Liberty models as a flop of the single AIGER clock that loads only in steps where
// its clock input is high, and holds otherwise.
module \$_DFF_P_ (input C, input D, output Q);
  wire next = C ? D : Q;
  \$_FF_ _TECHMAP_REPLACE_ (.D(next), .Q(Q));
endmodule
