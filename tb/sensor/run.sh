#!/bin/sh
# Build and run the sensor receiver testbenches from the repository root
set -e
out=build/sensor
mkdir -p $out

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_sensor_rx \
  -f tb/sensor/files.f --Mdir $out/tb_short -o tb_sensor_rx
$out/tb_short/tb_sensor_rx

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_sensor_rx \
  -GROWS=128 -GBLANK_ROWS=0 -GSCENARIO=1 -f tb/sensor/files.f --Mdir $out/tb_live_loss -o tb_sensor_rx
$out/tb_live_loss/tb_sensor_rx

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_sensor_rx \
  -GROWS=128 -GBLANK_ROWS=0 -GSCENARIO=2 -f tb/sensor/files.f --Mdir $out/tb_head_swap -o tb_sensor_rx
$out/tb_head_swap/tb_sensor_rx

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_sensor_rx_head \
  -f tb/sensor/files_head.f --Mdir $out/tb_head -o tb_sensor_rx_head
$out/tb_head/tb_sensor_rx_head

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_link_monitor \
  -f tb/sensor/files_monitor.f --Mdir $out/tb_monitor -o tb_link_monitor
$out/tb_monitor/tb_link_monitor
