`verilator_config
// ECP5 primitive models are simulation stand-ins, not design code
lint_off -file "sim/ecp5/*"
