#!/bin/sh
# Lint the whole design with both cell flavours; any warning not waived in flow/lint.vlt fails
set -eu
mkdir -p build/lint
status=0
for cells in asic fpga; do
  if verilator --lint-only -Wall --timescale 1ns/1ps --top-module kinabalu_top flow/lint.vlt \
       flow/ecp5_blackboxes.sv -f rtl/cells/$cells.f -f rtl/design.f \
       > build/lint/$cells.log 2>&1; then
    echo "lint $cells: clean"
  else
    status=1
    grep -E '^%(Warning|Error)' build/lint/$cells.log | head -40
    echo "lint $cells: $(grep -cE '^%(Warning|Error)' build/lint/$cells.log) messages"
  fi
done
exit $status
