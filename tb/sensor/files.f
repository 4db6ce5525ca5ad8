sim/ecp5/ECLKSYNCB.v
sim/ecp5/CLKDIVF.v
sim/ecp5/DELAYF.v
sim/ecp5/IDDRX2F.v
rtl/pkg/kinabalu_pkg.sv
rtl/cells/common/sync_bits.sv
rtl/cells/common/reset_sync.sv
rtl/sensor/sensor_phy.sv
rtl/sensor/sensor_gearbox.sv
rtl/sensor/sensor_deskew.sv
rtl/sensor/sensor_aligner.sv
rtl/sensor/sensor_decoder.sv
rtl/sensor/sensor_link.sv
rtl/sensor/sensor_rx.sv
rtl/sensor/link_monitor.sv
rtl/sensor/sensor_phy_start.sv
tb/sensor/transport_delay.sv
tb/sensor/aligner_checks.sv
tb/sensor/link_source.sv
tb/sensor/rx_harness.sv
