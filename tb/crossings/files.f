rtl/cells/common/sync_bits.sv
rtl/cells/common/reset_sync.sv
rtl/cells/common/pulse_sync.sv
rtl/cells/common/cdc_bundle.sv
rtl/cells/common/fifo_reset_side.sv
rtl/cells/common/async_fifo.sv
rtl/cells/fpga/gen_sram_dc.sv
tb/crossings/crossing_pair.sv
tb/crossings/crossing_trio.sv
tb/crossings/crossing_none.sv
