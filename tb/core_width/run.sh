#!/usr/bin/env bash
# peak_width on both cell sets, at ROWS 128 and 16. One PASS or FAIL line each.
set -u
cd "$(dirname "$0")/../.."
out=${BUILD:-build/core_width}
unit=${PEAK_WIDTH:-rtl/core/peak_width.sv}
cases=tests/cases/width_unit
mkdir -p "$out"
status=0

# vectors against the model
${PYTHON:-python3} tb/core_width/gen_vectors.py --check $cases/vectors.hex $cases/vectors_rows16.hex \
  > "$out/vectors.log" 2>&1 || status=1
grep -E '^(PASS|FAIL)' "$out/vectors.log" || { echo "FAIL width_vectors: no result, see $out/vectors.log"; status=1; }

for rows in 128 16; do
  vectors=$cases/vectors.hex
  [ $rows = 128 ] || vectors=$cases/vectors_rows$rows.hex
  for cells in asic fpga; do
    name=peak_width_${cells}_rows$rows
    dir=$out/${cells}_rows$rows
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${JOBS:-2}" --top-module peak_width_tb \
         -GROWS=$rows -Mdir "$dir" rtl/pkg/kinabalu_pkg.sv $(cat rtl/cells/$cells.f) "$unit" \
         tb/core_width/peak_width_tb.sv > "$dir.log" 2>&1; then
      echo "FAIL $name: build, see $dir.log"
      status=1
      continue
    fi
    timeout 120 "$dir/Vpeak_width_tb" +vectors=$vectors +seed=$rows > "$dir.run.log" 2>&1
    result=$(grep -m1 -E '^(PASS|FAIL)' "$dir.run.log")
    case "$result" in
      PASS*) echo "PASS $name" ;;
      FAIL*) echo "FAIL $name: $(grep -m1 -E '^ERROR' "$dir.run.log" || echo "$result")"; status=1 ;;
      *)     echo "FAIL $name: no result, see $dir.run.log"; status=1 ;;
    esac
  done
done

exit $status
