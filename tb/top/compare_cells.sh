#!/usr/bin/env bash
# Runs one top-level test on the ASIC cell models and on the FPGA wrappers and compares the
# received profile streams bit for bit, headers and widths included: compare_cells.sh [test]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
test=${1:-tb_top_live_basic}
rows=${ROWS:-16}
name=tb_top_cells_match

# Both cell sets side by side, so the check takes about as long as one run
status=0
mkdir -p "$root/build/tb_top"
for cells in asic fpga; do
  CELLS=$cells "$root/tb/top/run.sh" "$test" > "$root/build/tb_top/cells-$cells-rows$rows-$test.out" 2>&1 &
done
for cells in asic fpga; do
  wait -n || status=1
done
for cells in asic fpga; do
  sed "s/^/$cells: /" "$root/build/tb_top/cells-$cells-rows$rows-$test.out"
done
if [ "$status" -ne 0 ]; then
  echo "FAIL $name: $test did not pass on both cell sets"
  exit 1
fi

asic=$root/build/tb_top/asic-rows$rows/$test
fpga=$root/build/tb_top/fpga-rows$rows/$test
count=$(find "$asic" -name 'received_*.hex' | wc -l)
if [ "$count" -eq 0 ]; then
  echo "FAIL $name: no profiles received"
  exit 1
fi
for file in "$asic"/received_*.hex; do
  if ! cmp -s "$file" "$fpga/$(basename "$file")"; then
    echo "FAIL $name: $(basename "$file") differs between the ASIC and FPGA cells"
    exit 1
  fi
done
if [ "$(find "$fpga" -name 'received_*.hex' | wc -l)" -ne "$count" ]; then
  echo "FAIL $name: the two runs received different numbers of profiles"
  exit 1
fi
# the dump holds the widths of every version 2 profile, so they must be among the compared lines
wide=$(grep -l '^// .* version 2 ' "$asic"/received_*.hex | wc -l)
if [ "$wide" -eq 0 ]; then
  echo "FAIL $name: no version 2 profile, so no widths were compared"
  exit 1
fi
echo "PASS $name: $count profiles of $test identical, $wide of them with widths"
