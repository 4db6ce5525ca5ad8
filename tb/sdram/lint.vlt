`verilator_config
// primitive simulation models, not project RTL
lint_off -file "*/sim/ecp5/*"
lint_off -file "*/sim/ecp5/io_cells.v"
// the ODDRX1F model drives its output from both clock edges
lint_off -rule MULTIDRIVEN -file "*/rtl/sdram/sdram_port.sv" -match "*sdram_clk*"
