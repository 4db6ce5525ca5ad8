#!/usr/bin/env bash
# profile store, profile_tx and eth_rx_status unit tests with the ASIC cell models and the FPGA wrappers
set -u
cd "$(dirname "$0")/../.."

build=build/eth/sim
mkdir -p "$build"
failures=0

run() {
  local test=$1 cells=$2
  shift 2
  local dir=$build/${test}_$cells
  mkdir -p "$dir"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module "$test" -o sim -Mdir "$dir" \
       rtl/pkg/kinabalu_pkg.sv $(cat rtl/cells/common.f rtl/cells/$cells.f) sim/ecp5/ODDRX1F.v sim/ecp5/IDDRX1F.v sim/ecp5/DELAYG.v \
       $(cat rtl/eth/files.f) "$@" > "$dir.build.log" 2>&1; then
    echo "FAIL $test: build failed with $cells cells, see $dir.build.log"
    failures=$((failures + 1))
    return
  fi
  (cd "$dir" && timeout 120 ./sim > run.log 2>&1)
  grep -E '^(PASS|FAIL)' "$dir/run.log" | sed "s/\$/ ($cells cells)/"
  grep -q '^PASS' "$dir/run.log" || failures=$((failures + 1))
}

for cells in asic fpga; do
  run profile_store_tb "$cells" tb/eth/profile_store_tb.sv
  run profile_tx_tb "$cells" tb/eth/profile_tx_tb.sv
  run eth_link_tb "$cells" tb/models/rgmii_rx_model.sv tb/eth/eth_link_tb.sv
done

# one datagram against the encoder of the NumPy model
python3 tb/eth/check_frame_model.py "$build/profile_tx_tb_asic/profile_tx_frame0.hex" || failures=$((failures + 1))

[ "$failures" -eq 0 ]
