`verilator_config
// ECP5 primitive models are simulation stand-ins, not design code
lint_off -file "sim/ecp5/*"

// package constants are shared by every unit, so most go unused in any one of them
lint_off -rule UNUSEDPARAM -file "rtl/pkg/*"
// "abort" is a C library name, harmless in a struct field
lint_off -rule SYMRSVDWORD -file "rtl/pkg/*"
