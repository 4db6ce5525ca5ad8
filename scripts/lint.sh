#!/bin/sh
# Lint the whole design with both cell flavours; any warning not waived in flow/lint.vlt fails
set -eu
mkdir -p build/lint
status=0
for cells in asic fpga; do
  if verilator --lint-only -Wall --top-module kinabalu_top flow/lint.vlt \
       -f rtl/cells/$cells.f -f rtl/design.f -f sim/ecp5/files.f \
       > build/lint/$cells.log 2>&1; then
    echo "lint $cells: clean"
  else
    status=1
    grep -E '^%(Warning|Error)' build/lint/$cells.log | head -40
    echo "lint $cells: $(grep -cE '^%(Warning|Error)' build/lint/$cells.log) messages"
  fi
done
exit $status
