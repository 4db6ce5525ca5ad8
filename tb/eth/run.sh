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

# the model comparison must not find frames of an earlier run
rm -f "$build"/profile_tx_tb_*/profile_tx_*.hex

for cells in asic fpga; do
  run profile_store_tb "$cells" tb/eth/profile_store_tb.sv
  run profile_tx_tb "$cells" tb/eth/profile_tx_tb.sv
  run eth_link_tb "$cells" tb/models/rgmii_rx_model.sv tb/eth/eth_link_tb.sv
done

# a datagram of each kind against the encoder of the NumPy model
frames=$build/profile_tx_tb_asic
python3 tb/eth/check_frame_model.py "$frames/profile_tx_v2_frame0.hex" "$frames/profile_tx_v2_frame16.hex" \
  "$frames/profile_tx_v1_frame0.hex" || failures=$((failures + 1))

[ "$failures" -eq 0 ]
