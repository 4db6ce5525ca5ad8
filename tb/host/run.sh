#!/usr/bin/env bash
# host_bridge, regfile and domain_link unit test with the ASIC cell models and the FPGA wrappers
set -u
cd "$(dirname "$0")/../.."

build=build/host/sim
mkdir -p "$build"
failures=0

for cells in asic fpga; do
  dir=$build/host_tb_$cells
  mkdir -p "$dir"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module host_tb -o sim -Mdir "$dir" \
       rtl/pkg/kinabalu_pkg.sv $(cat rtl/cells/common.f rtl/cells/$cells.f) $(cat rtl/host/files.f) \
       tb/models/usb_fifo_model.sv tb/host/host_tb.sv > "$dir.build.log" 2>&1; then
    echo "FAIL host_tb: build failed with $cells cells, see $dir.build.log"
    failures=$((failures + 1))
    continue
  fi
  (cd "$dir" && timeout 120 ./sim > run.log 2>&1)
  grep -E '^(PASS|FAIL)' "$dir/run.log" | sed "s/\$/ ($cells cells)/"
  grep -q '^PASS' "$dir/run.log" || failures=$((failures + 1))
done

[ "$failures" -eq 0 ]
