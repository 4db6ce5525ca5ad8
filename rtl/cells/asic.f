rtl/cells/asic/gen_sram_1r1w.sv
rtl/cells/asic/gen_sram_dc.sv
rtl/cells/asic/gen_sram_dc_registered.sv
rtl/cells/asic/gen_rom_2r.sv
rtl/cells/asic/gen_clock_gate.sv
rtl/cells/asic/gen_clock_div2.sv
