#!/usr/bin/env bash
# Compares the netlist run's DP16KD model with rtl/cells/fpga/DP16KD.sv in the configurations of
# gen_sram_dc_registered (widths 1 to 18, port B registered or not), clock by clock.
# MODEL names another model in place of tb/netlist/DP16KD.sv.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
name=dp16kd_compare
build=${NETLIST_BUILD:-build/netlist}/dp16kd
model=${MODEL:-tb/netlist/DP16KD.sv}
mkdir -p "$build"

fail() {
  echo "FAIL $name: $*"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
[ -f "$model" ] || fail "no model $model"

for side in project netlist; do
  source=rtl/cells/fpga/DP16KD.sv
  [ $side = netlist ] && source=$model
  rm -rf "${build:?}/$side"
  mkdir -p "$build/$side/out"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module dp16kd_compare_tb \
    -Mdir "$build/$side/obj" -o compare "$source" tb/netlist/dp16kd_compare_tb.sv > "$build/$side/build.log" 2>&1 \
    || fail "the bench does not build with $source, see $build/$side/build.log"
  "$build/$side/obj/compare" +out="$build/$side/out" > "$build/$side/run.log" 2>&1 \
    || fail "the bench stopped with $source, see $build/$side/run.log"
  grep -q '%Error' "$build/$side/run.log" && fail "$source reported an error, see $build/$side/run.log"
done

files=0
for file in "$build"/project/out/*.txt; do
  other=$build/netlist/out/$(basename "$file")
  [ "$(wc -l < "$file")" -eq 20000 ] || fail "$(basename "$file") holds $(wc -l < "$file") of 20000 reads"
  if ! cmp -s "$file" "$other"; then
    first=$(diff "$file" "$other" | sed -n '2p;4p' | tr '\n' ' ')
    fail "the models differ in $(basename "$file" .txt): $first"
  fi
  files=$((files + 1))
done
[ "$files" -eq 10 ] || fail "$files of 10 configurations compared"
echo "PASS $name: 10 configurations, 20000 port B reads each, identical"
