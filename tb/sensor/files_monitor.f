rtl/cells/common/sync_bits.sv
rtl/sensor/link_monitor.sv
tb/sensor/tb_link_monitor.sv
