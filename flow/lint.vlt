`verilator_config
// ECP5 primitives are empty declarations here
lint_off -rule UNUSEDSIGNAL -file "*flow/ecp5_blackboxes.sv"
lint_off -rule UNUSEDPARAM -file "*flow/ecp5_blackboxes.sv"
lint_off -rule UNDRIVEN -file "*flow/ecp5_blackboxes.sv"
lint_off -rule DECLFILENAME -file "*flow/ecp5_blackboxes.sv"

// package constants are shared by every unit, so most go unused in any one of them
lint_off -rule UNUSEDPARAM -file "rtl/pkg/*"
// "abort" is a C library name, harmless in a struct field
lint_off -rule SYMRSVDWORD -file "rtl/pkg/*"
// an output left open with .name() is a deliberate choice, not a slip
lint_off -rule PINCONNECTEMPTY
