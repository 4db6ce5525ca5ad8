// ECP5 I/O buffer for the netlist simulation
//
// The installed model tests its T pin against z, which Verilator rejects as a tristate in top-level
// I/O, so this one stands in for it with the same behaviour for a connected T.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);

  initial
    if (!(DIR inside {"INPUT", "OUTPUT", "BIDIR"})) $error("TRELLIS_IO %m: unknown direction %s", DIR);

  assign B = DIR == "INPUT" || T ? 1'bz : I;
  assign O = B;

endmodule
