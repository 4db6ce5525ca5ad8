#!/bin/sh
# Build and run the sensor receiver testbenches from the repository root
set -e
out=build/sensor
mkdir -p $out

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_sensor_rx \
  -f tb/sensor/files.f tb/sensor/tb_sensor_rx.sv --Mdir $out/tb_short -o tb_sensor_rx
$out/tb_short/tb_sensor_rx

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_sensor_rx \
  -GROWS=128 -GBLANK_ROWS=0 -GSCENARIO=1 -f tb/sensor/files.f tb/sensor/tb_sensor_rx.sv --Mdir $out/tb_live_loss -o tb_sensor_rx
$out/tb_live_loss/tb_sensor_rx

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_sensor_rx \
  -GROWS=128 -GBLANK_ROWS=0 -GSCENARIO=2 -f tb/sensor/files.f tb/sensor/tb_sensor_rx.sv --Mdir $out/tb_head_swap -o tb_sensor_rx
$out/tb_head_swap/tb_sensor_rx

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_sensor_rx_columns \
  -f tb/sensor/files.f tb/sensor/tb_sensor_rx_columns.sv --Mdir $out/tb_columns -o tb_sensor_rx_columns
$out/tb_columns/tb_sensor_rx_columns

# The PHY reset released with the edge clock running must break the link in the models.
# The run ends with $finish whether it fails or not, so it is judged by its lines: the model
# error, the testbench failure and the end line, which a crash or a time-out never prints.
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_sensor_rx \
  -GROWS=4 -GWRONG_ORDER=1 -f tb/sensor/files.f tb/sensor/tb_sensor_rx.sv --Mdir $out/tb_wrong_order -o tb_sensor_rx
status=0
$out/tb_wrong_order/tb_sensor_rx > $out/wrong_order.log 2>&1 || status=$?
log=$out/wrong_order.log
if grep -q "^PASS sensor_rx_wrong_order" $log; then
  echo "FAIL sensor_rx_wrong_order: the link came up with the PHY reset released on a running edge clock"
  exit 1
fi
if grep -q "^ERROR IDDRX2F" $log && grep -q "^FAIL sensor_rx_wrong_order" $log \
   && grep -q "^END sensor_rx_wrong_order" $log; then
  echo "PASS sensor_rx_wrong_order (the run fails as it must: $(grep -m1 '^FAIL' $log))"
else
  echo "FAIL sensor_rx_wrong_order: no model error, no failure line or no end line (exit $status)"
  cat $log
  exit 1
fi

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_sensor_rx_head \
  -f tb/sensor/files_head.f --Mdir $out/tb_head -o tb_sensor_rx_head
$out/tb_head/tb_sensor_rx_head

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_link_monitor \
  -f tb/sensor/files_monitor.f --Mdir $out/tb_monitor -o tb_link_monitor
$out/tb_monitor/tb_link_monitor

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_fifo_guard \
  rtl/pkg/kinabalu_pkg.sv rtl/sensor/sensor_fifo_guard.sv tb/sensor/tb_fifo_guard.sv --Mdir $out/tb_guard -o tb_fifo_guard
$out/tb_guard/tb_fifo_guard
