rtl/sdram/sdram_channel.sv
rtl/sdram/sdram_io.sv
rtl/sdram/sdram_port.sv
