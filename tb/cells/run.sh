#!/bin/sh
# Cell testbenches: run.sh <testbench> [asic|fpga] [registered]
set -eu
tb=$1
cells=${2:-asic}
variant=${3:-}
build=build/cells/${tb}_$cells${variant:+_$variant}
params=
case "$variant" in
  "") ;;
  registered) params=-GREGISTERED_READ=1 ;;
  *) echo "FAIL $tb: unknown variant $variant"; exit 1 ;;
esac
mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert -j 2 $params \
  -f rtl/cells/$cells.f -f rtl/cells/common.f tb/cells/$tb.sv \
  --top-module "$tb" -Mdir "$build/obj" -o sim > "$build/compile.log" 2>&1 \
  || { echo "FAIL $tb: compile error, see $build/compile.log"; exit 1; }
"$build/obj/sim" > "$build/run.log" 2>&1 || true
grep -E '^(PASS|FAIL)' "$build/run.log" || { echo "FAIL $tb: no verdict"; tail -5 "$build/run.log"; exit 1; }
grep -q '^PASS' "$build/run.log"
