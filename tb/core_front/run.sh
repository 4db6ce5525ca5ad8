#!/usr/bin/env bash
# hessian_front unit tests with the ASIC cell models and the FPGA wrappers
set -u
cd "$(dirname "$0")/../.."

build=build/core_front
mkdir -p "$build"
failures=0

compile() {
  local cells=$1 cols=$2 rows=$3
  local dir=$build/${cells}_${cols}x${rows}
  [ -x "$dir/sim" ] && [ -z "$(find rtl/core tb/core_front rtl/cells/$cells -newer "$dir/sim" -name '*.sv')" ] && return 0
  verilator --binary --timing -Wno-fatal -j "${JOBS:-2}" -GCOLS="$cols" -GROWS="$rows" -Irtl/pkg \
    rtl/pkg/kinabalu_pkg.sv rtl/cells/$cells/gen_sram_1r1w.sv rtl/cells/$cells/gen_clock_gate.sv \
    $(cat rtl/core/front.f) tb/core_front/hessian_front_tb.sv \
    --top-module hessian_front_tb -Mdir "$dir" -o sim > "$dir.log" 2>&1 \
    || { echo "FAIL build $cells ${cols}x${rows}: see $dir.log"; exit 1; }
}

run() {
  local cols=$1 rows=$2 case=$3 scenario=$4 frames=$5
  local name
  name=$(basename "$case")_$scenario
  for cells in asic fpga; do
    compile "$cells" "$cols" "$rows"
    timeout 120 "$build/${cells}_${cols}x${rows}/sim" +case="$case" +scenario="$scenario" \
      +frames="$frames" +trace="$build/$name.$cells.trace" > "$build/$name.$cells.log" 2>&1
    grep -E '^(PASS|FAIL)' "$build/$name.$cells.log" | sed "s/\$/ ($cells cells)/"
    grep -q '^PASS' "$build/$name.$cells.log" || failures=$((failures + 1))
  done
  if cmp -s "$build/$name.asic.trace" "$build/$name.fpga.trace"; then
    echo "PASS hessian_front_cells_$name"
  else
    echo "FAIL hessian_front_cells_$name: ASIC and FPGA output traces differ"
    failures=$((failures + 1))
  fi
}

run 128 16 tests/cases/core_slant     replay 3
run 128 16 tests/cases/core_slant     live   3
run 128 16 tests/cases/core_slant     cut    3
run 128 16 tests/cases/core_flat_ramp replay 6
run 128 16 tests/cases/core_halfrow   replay 3
run 128 16 tests/cases/core_many      live   3
run 128 16 tests/cases/core_reflect   replay 3
run 128 16 tests/cases/core_sigma     cut    3
run 128 8  tests/cases/core_rows8     replay 3
run 128 8  tests/cases/core_rows8     cut    3
run 2048 16 tests/cases/core_wide     replay 2
run 128 16 tests/cases/core_saturate  replay 7
run 128 32 tests/cases/core_width_saturate replay 3
run 128 32 tests/cases/core_width_edges    cut    3

[ "$failures" -eq 0 ]
