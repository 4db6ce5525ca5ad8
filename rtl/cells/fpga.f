rtl/cells/fpga/gen_sram_1r1w.sv
rtl/cells/fpga/gen_sram_dc.sv
rtl/cells/fpga/gen_sram_dc_registered.sv
rtl/cells/fpga/gen_rom_2r.sv
rtl/cells/fpga/DP16KD.sv
rtl/cells/fpga/gen_clock_gate.sv
rtl/cells/fpga/gen_clock_div2.sv
