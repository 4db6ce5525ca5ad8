#!/usr/bin/env bash
# Self-tests of the verification models, all or the benches named; every planted fault (+bad=<n>) must be caught
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/tb_top/models
mkdir -p "$build"
cd "$root"

declare -A bad_runs=([tb_sdram_model]="1 2 3 4 5" [tb_sensor_head_model]="1 2" [tb_rgmii_rx_model]="1 2 3 4 5 6 7"
                     [tb_usb_fifo_model]="1")
passed=0
failed=0

benches=("$@")
[ $# -eq 0 ] && benches=(tb_sdram_model tb_sensor_head_model tb_rgmii_rx_model tb_usb_fifo_model)

for bench in "${benches[@]}"; do
  model=tb/models/${bench#tb_}.sv
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" \
       -Mdir "$build/$bench" -o "$bench" rtl/pkg/kinabalu_pkg.sv "$model" "tb/models/$bench.sv" \
       > "$build/$bench.build.log" 2>&1; then
    echo "FAIL $bench: does not build"
    failed=$((failed + 1))
    continue
  fi
  for bad in 0 ${bad_runs[$bench]}; do
    name=$bench
    [ "$bad" -ne 0 ] && name=${bench}_bad$bad
    result=$(timeout 120 "$build/$bench/$bench" +bad="$bad" | grep -E "^(PASS|FAIL) $name\b" | tail -1)
    [ -z "$result" ] && result="FAIL $name: no result line"
    echo "$result"
    case $result in
      PASS*) passed=$((passed + 1)) ;;
      *)     failed=$((failed + 1)) ;;
    esac
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
