#!/usr/bin/env bash
# Top-level testbench: run.sh [--build | --list] [--full | test ...], the list for the frame height when
# none are named.
# CELLS=asic or fpga picks the cell set, ROWS the frame height and its case (16, 32, 40 or 128), and
# VFLAGS adds Verilator options (for example -G overrides or --threads), OPTIMIZE the C++ optimization
# and PLUSARGS options of the simulation. --full takes the full-frame list, --list prints the tests.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${CELLS:-fpga}
rows=${ROWS:-16}
vflags=${VFLAGS:-}
opt_default="OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"
opt=${OPTIMIZE:-$opt_default}
case_name=top_sequence
[ "$rows" -ne 16 ] && case_name=top_sequence_rows$rows
if [ ! -f "$root/tests/cases/$case_name/case.txt" ]; then
  echo "FAIL tb_top: no case tests/cases/$case_name for ROWS=$rows"
  exit 1
fi
tag=$cells-rows$rows
[ -n "$vflags" ] && tag=$tag-$(echo "$vflags" | md5sum | cut -c1-8)
[ "$opt" != "$opt_default" ] && tag=$tag-$(echo "$opt" | md5sum | cut -c1-8)
vflags="-GROWS=$rows $vflags"
build=$root/build/tb_top/$tag
mkdir -p "$build"
cd "$root"

# Back-to-back replay needs frames of more than 32 rows (solver time), so the replay tests
# form their own list for ROWS 40
short_tests=(
  tb_top_live_basic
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
  tb_top_host_clock_stop
  tb_top_eth_rx_clock_stop
  tb_top_phy_100m
  tb_top_capture_commit_live
  tb_top_live_recovery
  tb_top_live_reenter
  tb_top_registers
  tb_top_registers_domains
  tb_top_registers_count_upper_bits
  tb_top_trace_event
  tb_top_trace_short_pre
  tb_top_trace_rearm
  tb_top_trace_rearm_triggered
  tb_top_trace_rearm_done
  tb_top_trace_core_reset
  tb_top_trace_settings_in_capture
  tb_top_first_cycle_sensor tb_top_first_cycle_mem tb_top_first_cycle_core
  tb_top_first_cycle_eth tb_top_first_cycle_eth_rx tb_top_first_cycle_host
  tb_top_decide_cfg_race_live
  tb_top_decide_cfg_race_capture
  tb_top_ring_relocation
  tb_top_live_wait
  tb_top_sensor_fifo_overflow
  tb_top_sensor_state_clock_loss
  tb_top_mem_reset_eth_rx
  tb_top_gaps_link_losses
  tb_top_replay_capture_idle_head
  tb_top_format_switch_live
  tb_top_format_v1
  tb_top_kernels_widths_off
  tb_top_width_slant
  tb_top_width_saturated
  tb_top_link_edge_column
)
replay_tests=(
  tb_top_capture_replay
  tb_top_mode_change_held_slot
  tb_top_capture_live_replay
  tb_top_replay_to_idle
  tb_top_core_reset
  tb_top_mem_reset_after_row
  tb_top_replay_to_capture
  tb_top_format_switch_replay
)
# Full-frame tests, run at ROWS 128 outside CI by `make full-frame`
full_tests=(tb_top_full_capture_replay tb_top_full_latency)
for kind in clock decode pair swap; do
  for position in 0 1 2 3; do full_tests+=("tb_top_full_loss_${kind}_$position"); done
done
build_only=0
list_only=0
if [ "${1:-}" = --build ]; then build_only=1; shift; fi
if [ "${1:-}" = --list ]; then list_only=1; shift; fi
if [ "${1:-}" = --full ]; then tests=("${full_tests[@]}")
elif [ $# -gt 0 ]; then tests=("$@")
elif [ "$rows" -ge 32 ]; then tests=("${replay_tests[@]}")
else tests=("${short_tests[@]}"); fi

if [ "$list_only" -eq 1 ]; then printf '%s\n' "${tests[@]}"; exit 0; fi

# File list in compile order, each file once
expand() {
  grep -v '^\s*\(#\|//\|$\)' "$1" | while read -r line; do
    case $line in
      -f\ *) expand "${line#-f }" ;;
      *) echo "$line" ;;
    esac
  done
}
{
  echo rtl/pkg/kinabalu_pkg.sv
  expand rtl/cells/common.f
  expand "rtl/cells/$cells.f"
  expand sim/ecp5/files.f
  expand rtl/design.f
  echo tb/models/sdram_model.sv
  echo tb/models/sensor_head_model.sv
  echo tb/models/rgmii_rx_model.sv
  echo tb/models/usb_fifo_model.sv
  echo tb/top/port_reset_checks.sv
  echo tb/top/tb_top.sv
} | awk '!seen[$0]++' > "$build/files.new"

# One build per cell set, shared by parallel runs and redone only when a source or option changes.
# A short output split keeps each C++ file small, which cuts the compile time far more than it
# costs at run time.
stamp=$( (cat "$build/files.new" | xargs cat tb/top/*.svh; echo "$vflags$opt") | md5sum | cut -d' ' -f1)
(
  flock 9
  if [ "$(cat "$build/stamp" 2>/dev/null)" != "$stamp" ] || [ ! -x "$build/obj/tb_top" ]; then
    mv "$build/files.new" "$build/files.f"
    rm -f "$build/stamp"
    start=$SECONDS
    # a build that stops part way leaves the previous binary, so the exit status decides
    # shellcheck disable=SC2086
    if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
         --top-module tb_top -Itb/top -Irtl/pkg --build-jobs "${BUILD_JOBS:-3}" --output-split 4000 \
         -MAKEFLAGS "$opt" $vflags \
         -Mdir "$build/obj" -o tb_top -f "$build/files.f" > "$build/build.log" 2>&1 \
       && [ -x "$build/obj/tb_top" ] && ! grep -q '^%Error' "$build/build.log"; then
      echo "$stamp" > "$build/stamp"
      echo "built tb_top ($tag) in $((SECONDS - start)) s"
    fi
  fi
) 9> "$build/lock"

if [ ! -f "$build/stamp" ]; then
  grep '^%Error' "$build/build.log" | head -20
  for test in "${tests[@]}"; do echo "FAIL $test: testbench does not build"; done
  echo "0 passed, ${#tests[@]} failed"
  exit 1
fi
[ "$build_only" -eq 1 ] && exit 0

# The line of top_sequence is saturated, so its widths are all 0 at 16 rows. The width tests
# take cases of their own.
test_case() {
  case $1 in
    tb_top_width_slant | tb_top_kernels_widths_off | tb_top_format_switch_live) name=top_sequence_slant ;;
    tb_top_width_saturated) name=top_sequence_saturated ;;
    *)                      echo "$case_name"; return ;;
  esac
  [ "$rows" -ne 16 ] && name=${name}_rows$rows
  echo "$name"
}

passed=0
failed=0
for test in "${tests[@]}"; do
  log=$build/$test.log
  this_case=$(test_case "$test")
  if [ ! -f "tests/cases/$this_case/case.txt" ]; then
    echo "FAIL $test: no case tests/cases/$this_case for ROWS=$rows"
    failed=$((failed + 1))
    continue
  fi
  rm -rf "${build:?}/$test"
  mkdir -p "$build/$test"
  start=$SECONDS
  timeout "${TEST_TIMEOUT:-900}" "$build/obj/tb_top" +test="$test" +case="tests/cases/$this_case" \
    +dump="$build/$test" ${PLUSARGS:-} > "$log" 2>&1
  result=$(grep -E "^(PASS|FAIL) $test\b" "$log" | tail -1)
  if [ -z "$result" ]; then
    result="FAIL $test: no result line ($(tail -n 3 "$log" | tr '\n' ' '))"
  fi

  # every dumped profile must also be the model's profile of some case frame
  if [[ $result == PASS* ]]; then
    # register, trace and edge-column tests take no profiles
    min_profiles=1
    [[ $test == tb_top_registers* || $test == tb_top_trace* || $test == tb_top_link_edge_column ]] && min_profiles=0
    if ! check=$(python3 tb/top/check_profiles.py --case "tests/cases/$this_case" --received "$build/$test" \
                   --min-profiles $min_profiles 2>&1); then
      result="FAIL $test: $(echo "$check" | tail -1)"
    fi
    echo "$check" >> "$log"
  fi
  echo "$result ($((SECONDS - start)) s)"
  case $result in
    PASS*) passed=$((passed + 1)) ;;
    *)     failed=$((failed + 1)) ;;
  esac
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
