#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run the named tests (all when none are named).
# CELLS=asic runs the core on the ASIC cell models instead of the FPGA wrappers.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${CELLS:-fpga}
build=$root/build/tb_top/$cells
mkdir -p "$build"
cd "$root"

all_tests=(
  tb_top_live_basic
  tb_top_capture_replay
  tb_top_stalls
  tb_top_lane_errors
  tb_top_link_loss
  tb_top_clock_drift
  tb_top_reset_sensor_alone
  tb_top_reset_mem_alone
  tb_top_reset_core_alone
  tb_top_reset_eth_alone
  tb_top_reset_eth_rx_alone
  tb_top_reset_host_alone
  tb_top_mode_change_held_slot
  tb_top_capture_live_replay
  tb_top_host_clock_stop
  tb_top_eth_rx_clock_stop
  tb_top_phy_100m
)
if [ $# -gt 0 ]; then tests=("$@"); else tests=("${all_tests[@]}"); fi

# File list in compile order, each unit list once
lists=(rtl/cells/common.f "rtl/cells/$cells.f" sim/ecp5/files.f rtl/sensor/files.f rtl/bridge/files.f
       rtl/sdram/files.f rtl/core/files.f rtl/core/front.f rtl/core/back.f rtl/eth/files.f rtl/host/files.f
       rtl/top/files.f)
{
  echo rtl/pkg/kinabalu_pkg.sv
  for list in "${lists[@]}"; do
    [ -f "$list" ] && grep -v '^\s*\(#\|//\|$\)' "$list"
  done
  echo tb/models/sdram_model.sv
  echo tb/models/sensor_head_model.sv
  echo tb/models/rgmii_rx_model.sv
  echo tb/models/usb_fifo_model.sv
  echo tb/top/tb_top.sv
} | awk '!seen[$0]++' > "$build/files.f"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module tb_top -Itb/top -Irtl/pkg --build-jobs 2 -O2 \
  -Mdir "$build/obj" -o tb_top -f "$build/files.f" > "$build/build.log" 2>&1
if [ ! -x "$build/obj/tb_top" ] || grep -q '^%Error' "$build/build.log"; then
  grep '^%Error' "$build/build.log" | head -20
  for test in "${tests[@]}"; do echo "FAIL $test: testbench does not build"; done
  echo "0 passed, ${#tests[@]} failed"
  exit 1
fi

passed=0
failed=0
for test in "${tests[@]}"; do
  log=$build/$test.log
  rm -rf "${build:?}/$test"
  mkdir -p "$build/$test"
  timeout "${TEST_TIMEOUT:-900}" "$build/obj/tb_top" +test="$test" +dump="$build/$test" > "$log" 2>&1
  result=$(grep -E "^(PASS|FAIL) $test\b" "$log" | tail -1)
  if [ -z "$result" ]; then
    result="FAIL $test: no result line ($(tail -n 3 "$log" | tr '\n' ' '))"
  fi

  # every dumped profile must also be the model's profile of some case frame
  if [[ $result == PASS* ]]; then
    if ! check=$(python3 tb/top/check_profiles.py --case tests/cases/top_sequence --received "$build/$test" 2>&1); then
      result="FAIL $test: $(echo "$check" | tail -1)"
    fi
    echo "$check" >> "$log"
  fi
  echo "$result"
  case $result in
    PASS*) passed=$((passed + 1)) ;;
    *)     failed=$((failed + 1)) ;;
  esac
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
